// Evaluation core of a cluster, from the read stage to the exchange registers.
// In RD we decide for every 32-bit half of the five net-store reads whether it comes from the
// macro, from the step one ahead (now in EV) or from the step two ahead (now in WB), and we
// register those picks so that EV sees only data. In EV the step two ahead and the received bits
// of the step one ahead are merged into the macro words, and only the result bits of the step
// one ahead bypass the 128:1 operand select, because they close the loop back to the result register.
module ep_eval_core #(
  parameter LANES = 16
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,

  input  wire                  rd_valid,
  input  wire [27:0]           rd_operands,
  input  wire [7:0]            rd_dst,
  input  wire [28*LANES-1:0]   rd_select,
  input  wire [16*LANES-1:0]   rd_truth,
  input  wire                  rd_receive_en,

  input  wire [16*LANES-1:0]   operand_data,
  input  wire [4*LANES-1:0]    old_data,
  input  wire                  ev_gate_open,

  input  wire [LANES-1:0]      rcv_in,

  output reg                   ev_valid,
  output reg  [7:0]            ev_dst,
  output reg                   wb_valid,
  output reg  [7:0]            wb_dst,
  output reg                   wb_open,
  output wire                  wb_change,
  output wire [4*LANES-1:0]    wb_data,
  output wire [4*LANES-1:0]    wb_mask,
  output reg  [LANES-1:0]      res_out
);

  localparam HALF = 2 * LANES;
  localparam WORD = 4 * LANES;
  localparam INPUTS = 4 * LANES;

  // Forwarding decode for the operand reads, index 2 * read + half
  wire [7:0] previous_half;
  wire [7:0] second_half;

  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_read
      wire [6:0] word = rd_operands[7*r+6:7*r];
      wire previous_hit = ev_valid & (ev_dst[7:1] == word);
      wire second_hit = wb_valid & (wb_dst[7:1] == word);

      assign previous_half[2*r] = previous_hit & ~ev_dst[0];
      assign previous_half[2*r+1] = previous_hit & ev_dst[0];
      assign second_half[2*r] = second_hit & ~wb_dst[0] & ~previous_half[2*r];
      assign second_half[2*r+1] = second_hit & wb_dst[0] & ~previous_half[2*r+1];
    end
  endgenerate

  // Result bits of the step one ahead, per LUT input
  wire [INPUTS-1:0] use_result;

  genvar k;
  generate
    for (k = 0; k < INPUTS; k = k + 1) begin : g_recode
      wire [2:0] field = rd_select[7*k+6:7*k+4];
      wire [3:0] pair_previous = ((k % 4) < 2) ? previous_half[3:0] : previous_half[7:4];

      assign use_result[k] = pair_previous[field[2:1]] & ~field[0];
    end
  endgenerate

  // Forwarding decode for the old value
  wire old_previous = ev_valid & (ev_dst == rd_dst);
  wire old_second = wb_valid & (wb_dst == rd_dst) & ~old_previous;

  // RD to EV register
  wire ev_clk;

  ep_clock_gate u_ev_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (rd_valid),
    .scan_en (scan_en),
    .gclk    (ev_clk)
  );

  reg [28*LANES-1:0] ev_select;
  reg [16*LANES-1:0] ev_truth;
  reg [INPUTS-1:0]   ev_use_result;
  reg [7:0]          ev_previous_half;
  reg [7:0]          ev_second_half;
  reg                ev_old_previous;
  reg                ev_old_second;
  reg                ev_receive_en;

  always @(posedge ev_clk) begin
    ev_dst <= rd_dst;
    ev_select <= rd_select;
    ev_truth <= rd_truth;
    ev_use_result <= use_result;
    ev_previous_half <= previous_half;
    ev_second_half <= second_half;
    ev_old_previous <= old_previous;
    ev_old_second <= old_second;
    ev_receive_en <= rd_receive_en;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      ev_valid <= rd_valid;
      wb_valid <= ev_valid;
    end
  end

  // Half-words of the steps one and two ahead
  reg  [LANES-1:0] wb_results;
  reg  [HALF-1:0]  wb_old;
  reg              wb_receive_en;
  reg  [LANES-1:0] received;
  reg  [HALF-1:0]  written_half;

  wire [LANES-1:0] wb_received = wb_receive_en ? received : wb_old[HALF-1:LANES];
  wire [HALF-1:0]  wb_half = {wb_received, wb_results};

  // Macro words with every forward merged in except the results of the step one ahead
  wire [8*HALF-1:0] operand_words;

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_merge
      wire [HALF-1:0] memory = operand_data[HALF*g+HALF-1:HALF*g];

      assign operand_words[HALF*g+LANES-1:HALF*g] =
        ev_second_half[g] ? written_half[LANES-1:0] : memory[LANES-1:0];
      assign operand_words[HALF*g+HALF-1:HALF*g+LANES] =
        ev_previous_half[g] ? wb_received :
        ev_second_half[g] ? written_half[HALF-1:LANES] : memory[HALF-1:LANES];
    end
  endgenerate

  // Old value of the destination
  wire [HALF-1:0] old_memory = ev_dst[0] ? old_data[WORD-1:HALF] : old_data[HALF-1:0];
  wire [HALF-1:0] old_half =
    ev_old_previous ? wb_half :
    ev_old_second ? written_half : old_memory;

  // LUT4 lanes
  wire [LANES-1:0] next_results;

  genvar i;
  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_lane
      ep_eval_lane u_lane (
        .pair_a      (operand_words[4*HALF-1:0]),
        .pair_b      (operand_words[8*HALF-1:4*HALF]),
        .results     (wb_results),
        .select      (ev_select[28*i+27:28*i]),
        .use_result  (ev_use_result[4*i+3:4*i]),
        .truth       (ev_truth[16*i+15:16*i]),
        .gate_open   (ev_gate_open),
        .old_result  (old_half[i]),
        .next_result (next_results[i])
      );
    end
  endgenerate

  // EV to WB register, the result register among it
  wire wb_clk;

  ep_clock_gate u_wb_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (ev_valid),
    .scan_en (scan_en),
    .gclk    (wb_clk)
  );

  always @(posedge wb_clk) begin
    wb_results <= next_results;
    wb_old <= old_half;
    wb_dst <= ev_dst;
    wb_receive_en <= ev_receive_en;
    wb_open <= ev_gate_open;
  end

  // Write-back
  wire [LANES-1:0] receive_mask = {LANES{wb_receive_en}};
  wire [HALF-1:0]  half_mask = {receive_mask, {LANES{1'b1}}};

  assign wb_data = {wb_half, wb_half};
  assign wb_mask = wb_dst[0] ? {half_mask, {HALF{1'b0}}} : {{HALF{1'b0}}, half_mask};

  // Unwritten received bits equal the old ones, so the whole half can be compared
  assign wb_change = |(wb_half ^ wb_old);

  // Half written by the step that just left WB
  wire written_clk;

  ep_clock_gate u_written_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (wb_valid),
    .scan_en (scan_en),
    .gclk    (written_clk)
  );

  always @(posedge written_clk) begin
    written_half <= wb_half;
  end

  // Transmit register
  always @(posedge written_clk) begin
    if (!rst_n)
      res_out <= {LANES{1'b0}};
    else
      res_out <= wb_results;
  end

  // Receive register, loaded for the step entering WB
  wire receive_clk;

  ep_clock_gate u_receive_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (ev_valid & ev_receive_en),
    .scan_en (scan_en),
    .gclk    (receive_clk)
  );

  always @(posedge receive_clk) begin
    if (!rst_n)
      received <= {LANES{1'b0}};
    else
      received <= rcv_in;
  end

endmodule
