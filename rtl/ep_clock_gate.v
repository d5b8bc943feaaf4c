// Clock gate wrapper around the kit's ICG cell
module ep_clock_gate (
  input  wire clk,
  input  wire rst_n,
  input  wire enable,
  input  wire scan_en,
  output wire gclk
);

  // An active reset opens the gate, so registers behind it see their synchronous reset
  wire open_gate = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
