// Net store of a cluster: five copies of 128x64 written together
module ep_net_store (
  input  wire         clk,

  input  wire         operand_read,
  input  wire [27:0]  operand_addr,
  output wire [255:0] operand_data,

  input  wire         old_read,
  input  wire [6:0]   old_addr,
  output wire [63:0]  old_data,

  input  wire         write,
  input  wire [6:0]   write_addr,
  input  wire [63:0]  write_data,
  input  wire [63:0]  write_mask
);

  // Operand copies
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_operand
      ep_regfile_128x64 u_copy (
        .clk   (clk),
        .ren   (operand_read),
        .raddr (operand_addr[7*c+6:7*c]),
        .rdata (operand_data[64*c+63:64*c]),
        .wen   (write),
        .waddr (write_addr),
        .wdata (write_data),
        .wmask (write_mask)
      );
    end
  endgenerate

  // Old-value copy
  ep_regfile_128x64 u_copy4 (
    .clk   (clk),
    .ren   (old_read),
    .raddr (old_addr),
    .rdata (old_data),
    .wen   (write),
    .waddr (write_addr),
    .wdata (write_data),
    .wmask (write_mask)
  );

endmodule
