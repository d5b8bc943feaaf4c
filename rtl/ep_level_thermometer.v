// Thermometer code: bit h is 1 when h >= value
module ep_level_thermometer (
  input  wire [7:0]   value,
  output wire [255:0] at_or_above
);

  // split into a 16-way high digit and a 16-way low digit
  wire [15:0] high_equal;
  wire [15:0] low_equal;
  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_digit
      localparam [3:0] DIGIT = g;
      assign high_equal[g] = (value[7:4] == DIGIT);
      assign low_equal[g]  = (value[3:0] == DIGIT);
    end
  endgenerate

  // prefix ORs of the one-hot digits
  wire [15:0] high_above;
  wire [15:0] low_at_or_above;
  assign high_above[0]      = 1'b0;
  assign low_at_or_above[0] = low_equal[0];
  generate
    for (g = 1; g < 16; g = g + 1) begin : g_prefix
      assign high_above[g]      = high_above[g - 1] | high_equal[g - 1];
      assign low_at_or_above[g] = low_at_or_above[g - 1] | low_equal[g];
    end
  endgenerate

  genvar h;
  generate
    for (h = 0; h < 256; h = h + 1) begin : g_bit
      assign at_or_above[h] = high_above[h / 16] | (high_equal[h / 16] & low_at_or_above[h % 16]);
    end
  endgenerate

endmodule
