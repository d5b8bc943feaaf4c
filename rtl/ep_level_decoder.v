// One-hot decode of a half-word number
module ep_level_decoder (
  input  wire         enable,
  input  wire [7:0]   value,
  output wire [255:0] one_hot
);

  wire [15:0] high_hot;
  wire [15:0] low_hot;
  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_predecode
      localparam [3:0] DIGIT = g;
      assign high_hot[g] = enable & (value[7:4] == DIGIT);
      assign low_hot[g]  = (value[3:0] == DIGIT);
    end
  endgenerate

  genvar h;
  generate
    for (h = 0; h < 256; h = h + 1) begin : g_bit
      assign one_hot[h] = high_hot[h / 16] & low_hot[h % 16];
    end
  endgenerate

endmodule
