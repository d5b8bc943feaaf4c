// One LUT4 lane: operand picks, truth table lookup and level gate
module ep_eval_lane (
  input  wire [127:0] pair_a,
  input  wire [127:0] pair_b,
  input  wire [15:0]  results,
  input  wire [27:0]  select,
  input  wire [3:0]   use_result,
  input  wire [15:0]  truth,
  input  wire         gate_open,
  input  wire         old_result,
  output wire         next_result
);

  wire [3:0] operand;

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_input
      wire [6:0] field = select[7*j+6:7*j];
      wire [127:0] pair = (j < 2) ? pair_a : pair_b;

      // The result pick of the previous step is the only late input, so it enters last
      wire from_memory = pair[field];
      wire from_result = results[field[3:0]];

      assign operand[j] = use_result[j] ? from_result : from_memory;
    end
  endgenerate

  wire lut_out = truth[operand];

  assign next_result = gate_open ? lut_out : old_result;

endmodule
