// Change tracker: one bit per net-store half-word, 1 when its last write changed it
module ep_change_tracker (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         clear,
  input  wire         write,
  input  wire [7:0]   address,
  input  wire         change,
  output wire [255:0] select,
  output wire [255:0] changed
);

  ep_level_decoder u_decoder (
    .enable  (write),
    .value   (address),
    .one_hot (select)
  );

  reg [255:0] bits;
  genvar h;
  generate
    for (h = 0; h < 256; h = h + 1) begin : g_bit
      always @(posedge clk) begin
        if (!rst_n || clear)
          bits[h] <= 1'b0;
        else if (select[h])
          bits[h] <= change;
      end
    end
  endgenerate

  assign changed = bits;

endmodule
