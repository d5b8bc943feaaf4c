// One stage of the trace ring, no reset and no enable
module ep_ring (
  input  wire         clk,
  input  wire [511:0] d,
  output wire [511:0] q
);

  reg [511:0] stage;

  always @(posedge clk) begin
    stage <= d;
  end

  assign q = stage;

endmodule
