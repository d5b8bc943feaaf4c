`timescale 1ns/1ps

// AHB-Lite slave response checks, sampled on the falling edge of the bus clock
module ep_tb_ahb_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic armed,
  input  logic hsel,
  input  logic htrans,
  input  logic hreadyout,
  input  logic hresp,
  input  int   wait_limit,
  output int   errors
);

  logic data_phase;
  logic last_ready;
  logic last_resp;
  int   reset_edges;
  int   waits;

  initial begin
    errors      = 0;
    data_phase  = 1'b0;
    last_ready  = 1'b1;
    last_resp   = 1'b0;
    reset_edges = 0;
    waits       = 0;
  end

  task automatic complain(input string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("BENCH FAIL at %0.3f ns: AHB %s (hreadyout %b hresp %b)", $realtime, text,
               hreadyout, hresp);
  endtask

  // Rising edges seen with the reset pin low. The pin passes two synchronizer flops, so the
  // slave takes the reset at the third edge.
  always @(posedge clk)
    if (rst_n)
      reset_edges <= 0;
    else if (reset_edges < 4)
      reset_edges <= reset_edges + 1;

  // The inputs read here are still the ones taken at the last rising edge, because the master
  // updates them with nonblocking assignments on this same falling edge.
  always @(negedge clk) begin : check
    if (!armed) begin
      data_phase = 1'b0;
      last_ready = 1'b1;
      last_resp  = 1'b0;
    end else if (!rst_n) begin
      if (reset_edges >= 3 && !(hreadyout && !hresp))
        complain("slave not at idle during its reset");
      data_phase = 1'b0;
      last_ready = 1'b1;
      last_resp  = 1'b0;
      waits      = 0;
    end else begin
      if ($isunknown({hreadyout, hresp}))
        complain("response is X or Z");
      if (last_ready)
        data_phase = hsel & htrans;
      if (!data_phase && !(hreadyout && !hresp))
        complain("no zero-wait OKAY outside a data phase");
      if (last_resp && !last_ready && !(hresp && hreadyout))
        complain("first ERROR cycle not followed by the second");
      if (hresp && hreadyout && !(last_resp && !last_ready))
        complain("second ERROR cycle without the first");
      if (data_phase && !hreadyout) begin
        waits = waits + 1;
        if (waits == wait_limit)
          complain($sformatf("data phase stretched beyond %0d clocks", wait_limit));
      end else begin
        waits = 0;
      end
      last_ready = hreadyout;
      last_resp  = hresp;
    end
  end

endmodule
