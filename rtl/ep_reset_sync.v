// Reset synchronizer: the reset pin is taken by two flops, so both its assertion and its
// release reach the logic at an edge of clk, two or three clocks after the pin changes
module ep_reset_sync (
  input  wire clk,
  input  wire arst_n,
  input  wire test_mode,
  output wire rst_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= arst_n;
    stage2 <= stage1;
  end

  // In test mode the reset pin drives the logic directly, so scan controls it
  assign rst_n = test_mode ? arst_n : stage2;

endmodule
