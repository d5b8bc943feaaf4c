`timescale 1ns/1ps

// Trace ring stimulus and two-clock delay check
module ep_tb_ring (
  input  logic         clk,
  input  logic [31:0]  seed,
  output logic [511:0] ring_in,
  input  logic [511:0] ring_out,
  output int           errors
);

  logic [31:0]  state;
  logic [511:0] sent1;
  logic [511:0] sent2;
  int           driven;

  function automatic logic [31:0] next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  initial begin
    state   = seed | 32'h1;
    driven  = 0;
    errors  = 0;
    ring_in = '0;
  end

  // Drive on the falling edge, so each value is taken at the next rising edge; ring_out must
  // show it two falling edges later.
  always @(negedge clk) begin : ring_step
    logic [511:0] value;
    if (driven >= 2 && ring_out !== sent2) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("BENCH FAIL at %0.3f ns: ring_out differs from ring_in two clocks earlier (bits %h...)",
                 $realtime, ring_out[511:448] ^ sent2[511:448]);
    end
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = next_random();
    sent2   = sent1;
    sent1   = value;
    ring_in <= value;
    if (driven < 2)
      driven = driven + 1;
  end

endmodule
