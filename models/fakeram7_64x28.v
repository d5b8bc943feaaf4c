// Simulation model of fakeram7_64x28: plain overwrite, read data holds while ce_in is low
module fakeram7_64x28 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [27:0] wd_in,
  output reg  [27:0] rd_out
);

  reg [27:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
