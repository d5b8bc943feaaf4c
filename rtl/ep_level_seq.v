// Level sequencer of a cluster. It follows the level of the step in RD with the level's
// mask and word in registers, and the next level's words wait on the macro outputs, read in
// the clock before they are needed. Step 0 of a cycle and a restart read level 0 from SEQ, so
// a cycle can follow the final level with no gap. The level gate is precomputed in RD from the
// tracker and corrected in EV for the change of the step in write-back.
module ep_level_seq (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         seq_valid,
  input  wire [7:0]   seq_step,
  input  wire         seq_first,
  input  wire         seq_full,
  input  wire         restart,
  input  wire         rd_valid,
  input  wire [7:0]   rd_dst,
  output wire         rd_read_en,
  input  wire         ev_valid,
  input  wire [7:0]   ev_dst,
  output wire         ev_gate_open,
  input  wire         wb_valid,
  input  wire [7:0]   wb_dst,
  input  wire         wb_change,
  input  wire         lvl_ld_en,
  input  wire         lvl_ld_write,
  input  wire         lvl_ld_sel_mask,
  input  wire [5:0]   lvl_ld_addr,
  input  wire [255:0] lvl_ld_mask_data,
  input  wire [27:0]  lvl_ld_word_data,
  output wire [255:0] lvl_rd_mask,
  output wire [27:0]  lvl_rd_word,
  output wire         work
);

  wire seq_cycle_first = seq_valid & seq_first;
  wire seq_start = seq_cycle_first | restart;

  // SCH and RD copies of the step
  reg       sch_valid;
  reg [7:0] sch_step;
  reg       sch_full;
  reg       sch_cycle_first;
  reg       sch_start;
  reg [7:0] rd_step;
  reg       rd_full;
  reg       rd_cycle_first;
  reg       ev_cycle_first;
  reg       wb_cycle_first;
  always @(posedge clk) begin
    if (!rst_n) begin
      sch_valid       <= 1'b0;
      sch_cycle_first <= 1'b0;
      sch_start       <= 1'b0;
      rd_cycle_first  <= 1'b0;
      ev_cycle_first  <= 1'b0;
      wb_cycle_first  <= 1'b0;
    end else begin
      sch_valid       <= seq_valid;
      sch_cycle_first <= seq_cycle_first;
      sch_start       <= seq_start;
      rd_cycle_first  <= sch_cycle_first;
      ev_cycle_first  <= rd_cycle_first;
      wb_cycle_first  <= ev_cycle_first;
    end
  end
  always @(posedge clk) begin
    sch_step <= seq_step;
    sch_full <= seq_full;
    rd_step  <= sch_step;
    rd_full  <= sch_full;
  end

  // level memories
  wire [255:0] mask_rdata;
  wire [27:0]  word_rdata;
  wire [7:0]   next_last     = word_rdata[15:8];
  wire [7:0]   next_first_dst = word_rdata[23:16];
  wire         next_final    = word_rdata[24];
  wire         next_always   = word_rdata[25];

  // current level, the level of the step in RD
  reg [255:0] level_mask;
  reg [5:0]   level_id;
  reg [7:0]   level_last;
  reg         level_final;
  reg         level_always;
  reg         outside;
  reg         fresh;

  wire load = sch_start;
  wire rd_in_level = rd_valid & ~outside;
  wire level_ends = rd_in_level & (rd_step == level_last);
  wire take = load | (level_ends & ~level_final);

  wire level_clock;
  ep_clock_gate u_level_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (level_clock)
  );
  always @(posedge level_clock) begin
    level_mask   <= mask_rdata;
    level_last   <= next_last;
    level_final  <= next_final;
    level_always <= next_always;
    level_id     <= load ? 6'd0 : level_id + 6'd1;
  end

  // After the final level no step belongs to a level until step 0 reloads level 0
  always @(posedge clk) begin
    if (!rst_n)
      outside <= 1'b1;
    else if (load)
      outside <= 1'b0;
    else if (level_ends && level_final)
      outside <= 1'b1;
  end
  always @(posedge clk) begin
    if (take)
      fresh <= 1'b1;
    else if (rd_in_level)
      fresh <= 1'b0;
  end

  wire rd_level_first = rd_in_level & fresh;

  // Prefetch: the level after the one that holds the step in RD next clock is read when the
  // step now in SCH is its last step, so it is on the macro outputs when that step is in RD.
  wire [7:0] coming_last  = take ? next_last : level_last;
  wire       coming_final = take ? next_final : level_final;
  wire       coming_live  = load | ~outside & ~(level_ends & level_final);
  wire [5:0] coming_id    = load ? 6'd0 : (take ? level_id + 6'd1 : level_id);
  wire       prefetch = ~seq_start & sch_valid & coming_live & ~coming_final & (sch_step == coming_last);

  // change tracker
  wire         tracker_clear = seq_cycle_first & seq_full;
  wire [255:0] wb_select;
  wire [255:0] changed;
  ep_change_tracker u_tracker (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (tracker_clear),
    .write   (wb_valid),
    .address (wb_dst),
    .change  (wb_change),
    .select  (wb_select),
    .changed (changed)
  );

  wire [255:0] ev_select;
  ep_level_decoder u_ev_decoder (
    .enable  (ev_valid),
    .value   (ev_dst),
    .one_hot (ev_select)
  );

  // Gate precompute for the step entering EV. Tracker bits that the steps in EV and WB are
  // about to rewrite are left out and replaced by their own change terms.
  wire settled = |(level_mask & changed & ~wb_select & ~ev_select);
  wire mask_wb = |(level_mask & wb_select);
  wire mask_ev = |(level_mask & ev_select);
  wire same_dst = ev_valid & (ev_dst == wb_dst);
  wire first_base = rd_full | level_always | settled | (mask_wb & wb_change & ~same_dst);

  reg gate_base;
  reg gate_wb;
  always @(posedge clk) begin
    if (!rst_n) begin
      gate_base <= 1'b0;
      gate_wb   <= 1'b0;
    end else begin
      gate_base <= rd_level_first ? first_base : (rd_in_level & ev_gate_open);
      gate_wb   <= rd_level_first & mask_ev;
    end
  end

  assign ev_gate_open = gate_base | (gate_wb & wb_change);

  // later steps of a level read when the level's gate may open
  assign rd_read_en = rd_level_first ? (rd_full | level_always | settled | mask_wb | mask_ev)
                                     : (rd_in_level & (gate_base | gate_wb));

  // level entry into EV
  reg       ev_level_first;
  reg [5:0] ev_level;
  reg       ev_level_final;
  always @(posedge clk) begin
    if (!rst_n)
      ev_level_first <= 1'b0;
    else
      ev_level_first <= rd_level_first;
  end
  always @(posedge clk) begin
    ev_level       <= level_id;
    ev_level_final <= level_final;
  end

  // work-left scan
  wire quiet = ~(seq_valid | sch_valid | rd_valid | ev_valid | wb_valid);
  wire scan_free = ~lvl_ld_en & ~seq_start & ~prefetch;
  wire scan_read;
  wire [5:0] scan_address;
  ep_level_scan u_scan (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (seq_cycle_first),
    .full           (seq_full),
    .stop           (restart | quiet),
    .rd_valid       (rd_valid),
    .rd_cycle_first (rd_cycle_first),
    .rd_full        (rd_full),
    .rd_dst         (rd_dst),
    .ev_level_first (ev_level_first),
    .ev_cycle_first (ev_cycle_first),
    .ev_level       (ev_level),
    .ev_level_final (ev_level_final),
    .wb_valid       (wb_valid),
    .wb_cycle_first (wb_cycle_first),
    .wb_dst         (wb_dst),
    .wb_change      (wb_change),
    .changed        (changed),
    .free           (scan_free),
    .read           (scan_read),
    .address        (scan_address),
    .mask_rdata     (mask_rdata),
    .first_dst      (next_first_dst),
    .level_final    (next_final),
    .level_always   (next_always),
    .work           (work)
  );

  // macro access: load port, level 0, prefetch, scan
  wire       sequencer_read = seq_start | prefetch | scan_read;
  wire [5:0] sequencer_address = seq_start ? 6'd0 : (prefetch ? coming_id + 6'd1 : scan_address);
  wire [5:0] macro_address = lvl_ld_en ? lvl_ld_addr : sequencer_address;
  wire       mask_ce = lvl_ld_en ? lvl_ld_sel_mask : sequencer_read;
  wire       word_ce = lvl_ld_en ? ~lvl_ld_sel_mask : sequencer_read;
  wire       load_write = lvl_ld_en & lvl_ld_write;

  ep_sram_64x256 u_mask_memory (
    .clk   (clk),
    .ce    (mask_ce),
    .we    (load_write),
    .addr  (macro_address),
    .wdata (lvl_ld_mask_data),
    .rdata (mask_rdata)
  );

  ep_sram_64x28 u_word_memory (
    .clk   (clk),
    .ce    (word_ce),
    .we    (load_write),
    .addr  (macro_address),
    .wdata (lvl_ld_word_data),
    .rdata (word_rdata)
  );

  assign lvl_rd_mask = mask_rdata;
  assign lvl_rd_word = word_rdata;

endmodule
