// Evaluation cluster: one step of 16 LUT4s a clock through SEQ, SCH, RD, EV and WB.
// The registered ctl_ inputs address the schedule, the schedule register drives the net-store
// reads and the evaluation core, and the level sequencer gates the levels that need no work.
// Host loads reach every memory through the load unit while the tile is halted.
module ep_cluster #(
  parameter LANES = 16
) (
  input  wire              eval_clk,
  input  wire              eval_rst_n,

  input  wire              scan_en,
  input  wire              test_mode,
  input  wire [3:0]        scan_in,
  output wire [3:0]        scan_out,

  input  wire              ctl_issue,
  input  wire [7:0]        ctl_step,
  input  wire              ctl_first,
  input  wire              ctl_full,
  input  wire              ctl_restart,

  input  wire              ld_req,
  input  wire              ld_write,
  input  wire [13:0]       ld_addr,
  input  wire [31:0]       ld_wdata,
  output wire              sts_rvalid,
  output wire [31:0]       sts_rdata,

  output reg               sts_work,
  output wire              sts_eval,
  output reg               sts_busy,
  output wire [LANES-1:0]  res_out,
  input  wire [LANES-1:0]  rcv_in
);

  wire clk = eval_clk;
  wire rst_n = eval_rst_n;

  // Chains are stitched by the flow
  assign scan_out = 4'd0;

  // Control input register (SEQ)
  reg       seq_valid;
  reg [7:0] seq_step;
  reg       seq_first;
  reg       seq_full;
  reg       seq_restart;

  always @(posedge clk) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
      seq_restart <= 1'b0;
    end else begin
      seq_valid <= ctl_issue;
      seq_restart <= ctl_restart;
    end
  end

  always @(posedge clk) begin
    seq_step <= ctl_step;
    seq_first <= ctl_first;
    seq_full <= ctl_full;
  end

  // Step valid through SCH and RD
  reg sch_valid;
  reg rd_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      sch_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      sch_valid <= seq_valid;
      rd_valid <= sch_valid;
    end
  end

  // Load unit
  wire         load_sched_active;
  wire [5:0]   load_sched_access;
  wire         load_write;
  wire [7:0]   load_index;
  wire [255:0] load_staged;
  wire         load_net_read;
  wire         load_net_write;
  wire [63:0]  load_net_mask;
  wire         lvl_ld_en;
  wire         lvl_ld_sel_mask;
  wire [255:0] lvl_rd_mask;
  wire [27:0]  lvl_rd_word;
  wire [767:0] sched_rdata;
  wire [63:0]  old_data;

  ep_load_unit u_load (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ld_req          (ld_req),
    .ld_write        (ld_write),
    .ld_addr         (ld_addr),
    .ld_wdata        (ld_wdata),
    .sts_rvalid      (sts_rvalid),
    .sts_rdata       (sts_rdata),
    .sched_active    (load_sched_active),
    .sched_access    (load_sched_access),
    .access_write    (load_write),
    .access_index    (load_index),
    .staged          (load_staged),
    .sched_rdata     (sched_rdata),
    .net_read        (load_net_read),
    .net_write       (load_net_write),
    .net_mask        (load_net_mask),
    .net_rdata       (old_data),
    .lvl_ld_en       (lvl_ld_en),
    .lvl_ld_sel_mask (lvl_ld_sel_mask),
    .lvl_rd_mask     (lvl_rd_mask),
    .lvl_rd_word     (lvl_rd_word)
  );

  // Schedule (SEQ and SCH)
  wire [740:0] schedule;

  ep_sched_store u_sched (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .seq_valid    (seq_valid),
    .seq_step     (seq_step),
    .sch_valid    (sch_valid),
    .load_active  (load_sched_active),
    .load_access  (load_sched_access),
    .load_write   (load_write),
    .load_step    (load_index),
    .load_data    (load_staged[127:0]),
    .macro_data   (sched_rdata),
    .schedule     (schedule)
  );

  wire [27:0]          rd_operands = schedule[27:0];
  wire [7:0]           rd_dst = schedule[35:28];
  wire [28*LANES-1:0]  rd_select = schedule[36+28*LANES-1:36];
  wire [16*LANES-1:0]  rd_truth = schedule[36+44*LANES-1:36+28*LANES];
  wire                 rd_receive_en = schedule[36+44*LANES];

  // Net store
  wire         rd_read_en;
  wire [255:0] operand_data;
  wire         ev_valid;
  wire [7:0]   ev_dst;
  wire         wb_valid;
  wire [7:0]   wb_dst;
  wire         wb_open;
  wire         wb_change;
  wire [63:0]  wb_data;
  wire [63:0]  wb_mask;

  ep_net_store u_net (
    .clk          (clk),
    .operand_read (rd_valid & rd_read_en),
    .operand_addr (rd_operands),
    .operand_data (operand_data),
    .old_read     (rd_valid | load_net_read),
    .old_addr     (load_net_read ? load_index[6:0] : rd_dst[7:1]),
    .old_data     (old_data),
    .write        (wb_valid | load_net_write),
    .write_addr   (load_net_write ? load_index[6:0] : wb_dst[7:1]),
    .write_data   (load_net_write ? {2{load_staged[255:224]}} : wb_data),
    .write_mask   (load_net_write ? load_net_mask : wb_mask)
  );

  // Evaluation core (RD, EV, WB)
  wire ev_gate_open;

  ep_eval_core #(
    .LANES (LANES)
  ) u_core (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rd_valid      (rd_valid),
    .rd_operands   (rd_operands),
    .rd_dst        (rd_dst),
    .rd_select     (rd_select),
    .rd_truth      (rd_truth),
    .rd_receive_en (rd_receive_en),
    .operand_data  (operand_data),
    .old_data      (old_data),
    .ev_gate_open  (ev_gate_open),
    .rcv_in        (rcv_in),
    .ev_valid      (ev_valid),
    .ev_dst        (ev_dst),
    .wb_valid      (wb_valid),
    .wb_dst        (wb_dst),
    .wb_open       (wb_open),
    .wb_change     (wb_change),
    .wb_data       (wb_data),
    .wb_mask       (wb_mask),
    .res_out       (res_out)
  );

  // Level sequencer
  wire level_work;

  ep_level_seq u_level_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .seq_valid        (seq_valid),
    .seq_step         (seq_step),
    .seq_first        (seq_first),
    .seq_full         (seq_full),
    .restart          (seq_restart),
    .rd_valid         (rd_valid),
    .rd_dst           (rd_dst),
    .rd_read_en       (rd_read_en),
    .ev_valid         (ev_valid),
    .ev_dst           (ev_dst),
    .ev_gate_open     (ev_gate_open),
    .wb_valid         (wb_valid),
    .wb_dst           (wb_dst),
    .wb_change        (wb_change),
    .lvl_ld_en        (lvl_ld_en),
    .lvl_ld_write     (load_write),
    .lvl_ld_sel_mask  (lvl_ld_sel_mask),
    .lvl_ld_addr      (load_index[5:0]),
    .lvl_ld_mask_data (load_staged),
    .lvl_ld_word_data (load_staged[251:224]),
    .lvl_rd_mask      (lvl_rd_mask),
    .lvl_rd_word      (lvl_rd_word),
    .work             (level_work)
  );

  // Status
  reg [3:0] flight;

  wire wb_ungated = wb_valid & wb_open;
  wire ev_ungated = ev_valid & ev_gate_open;

  // An ungated result is in exchange flight for the four clocks after its write-back
  always @(posedge clk) begin
    if (!rst_n) begin
      flight <= 4'd0;
      sts_work <= 1'b0;
      sts_busy <= 1'b0;
    end else begin
      flight <= {flight[2:0], wb_ungated};
      sts_work <= level_work | ev_ungated | wb_ungated | (|flight);
      sts_busy <= seq_valid | sch_valid | rd_valid | ev_valid | wb_valid;
    end
  end

  assign sts_eval = flight[0];

endmodule
