// Work-left scan of the level sequencer. It reads the levels still to come, one a clock in the
// clocks that the prefetch leaves free, and flags work while it runs, while a level it found
// has work and through a full-evaluation cycle. The levels still to come start after the level
// whose first step was last in EV, and there are none once the final level got there. Every set
// change bit counts, unless the last full-evaluation cycle saw the destinations increase from
// step to step: then a bit above the latest write-back and below the level's first destination
// belongs to a step that will rewrite it first. A write-back that sets a change bit restarts the
// scan, and so does one that clears a bit in a schedule not seen in order. A hit is held until
// its level reaches EV or the scan restarts.
module ep_level_scan (
  input  wire         clk,
  input  wire         rst_n,
  // cycle events
  input  wire         start,
  input  wire         full,
  input  wire         stop,
  // step in RD
  input  wire         rd_valid,
  input  wire         rd_cycle_first,
  input  wire         rd_full,
  input  wire [7:0]   rd_dst,
  // level entry in EV
  input  wire         ev_level_first,
  input  wire         ev_cycle_first,
  input  wire [5:0]   ev_level,
  input  wire         ev_level_final,
  // write-back
  input  wire         wb_valid,
  input  wire         wb_cycle_first,
  input  wire [7:0]   wb_dst,
  input  wire         wb_change,
  input  wire [255:0] changed,
  // level memories
  input  wire         free,
  output wire         read,
  output wire [5:0]   address,
  input  wire [255:0] mask_rdata,
  input  wire [7:0]   first_dst,
  input  wire         level_final,
  input  wire         level_always,
  // status
  output wire         work
);

  // steps of the previous cycle still ahead of step 0 in EV and WB
  reg ev_pending;
  reg wb_pending;
  always @(posedge clk) begin
    if (!rst_n || start || stop)
      ev_pending <= 1'b1;
    else if (ev_cycle_first)
      ev_pending <= 1'b0;
  end
  always @(posedge clk) begin
    if (!rst_n || start || stop)
      wb_pending <= 1'b1;
    else if (wb_valid && wb_cycle_first)
      wb_pending <= 1'b0;
  end

  wire entry      = ev_level_first & (~ev_pending | ev_cycle_first);
  wire wb_current = wb_valid & (~wb_pending | wb_cycle_first);

  // latest write-back of this cycle
  reg       written;
  reg [7:0] latest;
  always @(posedge clk) begin
    if (!rst_n || start || stop)
      written <= 1'b0;
    else if (wb_current)
      written <= 1'b1;
  end
  always @(posedge clk) begin
    if (wb_current)
      latest <= wb_dst;
  end

  // Destination order of the last full-evaluation cycle, checked as its steps pass RD and
  // taken at step 0 of the next cycle
  reg       checking;
  reg       rising;
  reg       ordered;
  reg [7:0] rd_last;
  wire      rd_start = rd_valid & rd_cycle_first;
  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b0;
      ordered  <= 1'b0;
    end else if (rd_start) begin
      checking <= rd_full;
      ordered  <= ~rd_full & (checking ? rising : ordered);
    end
  end
  always @(posedge clk) begin
    if (rd_start)
      rising <= 1'b1;
    else if (rd_valid && (rd_dst <= rd_last))
      rising <= 1'b0;
  end
  always @(posedge clk) begin
    if (rd_valid)
      rd_last <= rd_dst;
  end

  // counted change bits of the level on the macro outputs
  wire [255:0] above_first;
  wire [255:0] above_inverse;
  ep_level_thermometer u_first_thermometer (
    .value       (first_dst),
    .at_or_above (above_first)
  );
  ep_level_thermometer u_latest_thermometer (
    .value       (~latest),
    .at_or_above (above_inverse)
  );

  // h <= latest is the mirror image of (255 - h) >= (255 - latest)
  wire [255:0] counted;
  genvar h;
  generate
    for (h = 0; h < 256; h = h + 1) begin : g_counted
      assign counted[h] = ~ordered | above_first[h] | (written & above_inverse[255 - h]);
    end
  endgenerate

  // scan state
  reg       running;
  reg [5:0] pointer;
  reg       inflight;
  reg       hit;
  reg [5:0] hit_level;
  reg       floor_valid;
  reg [5:0] floor;
  reg       full_cycle;

  wire [6:0] entry_next = {1'b0, ev_level} + 7'd1;
  wire       floor_now_valid = entry ? ~ev_level_final : floor_valid;
  wire [5:0] floor_now = entry ? entry_next[5:0] : floor;

  // The read of the last clock is of level pointer - 1. If that level has reached EV,
  // the result is dropped and the pointer moves past it.
  wire skip = entry & ({1'b0, pointer} <= entry_next);
  wire [5:0] base = skip ? entry_next[5:0] : pointer;
  wire       evaluate = inflight & ~skip;
  wire       level_work = level_always | (|(mask_rdata & changed & counted));
  wire       found = evaluate & level_work;
  wire       done = evaluate & level_final;
  wire       reached = hit & entry & (hit_level == ev_level);

  assign read = running & free;
  assign address = base;

  // A clear matters only where every set bit counts, since a stale bit holds a hit there
  wire rescan = wb_valid & (wb_change | ~ordered & changed[wb_dst]);

  always @(posedge clk) begin
    if (!rst_n || stop) begin
      running     <= 1'b0;
      inflight    <= 1'b0;
      hit         <= 1'b0;
      floor_valid <= 1'b0;
      full_cycle  <= 1'b0;
    end else if (start) begin
      running     <= 1'b1;
      pointer     <= 6'd0;
      inflight    <= 1'b0;
      hit         <= 1'b0;
      floor_valid <= 1'b1;
      floor       <= 6'd0;
      full_cycle  <= full;
    end else begin
      floor_valid <= floor_now_valid;
      floor       <= floor_now;
      if (!floor_now_valid) begin
        running  <= 1'b0;
        inflight <= 1'b0;
        hit      <= 1'b0;
      end else if (rescan || reached) begin
        running  <= 1'b1;
        pointer  <= floor_now;
        inflight <= 1'b0;
        hit      <= 1'b0;
      end else begin
        running  <= running & ~found & ~done;
        inflight <= read & ~found & ~done;
        pointer  <= base + {5'd0, read};
        if (found) begin
          hit       <= 1'b1;
          hit_level <= pointer - 6'd1;
        end
      end
    end
  end

  // work flag
  reg work_flag;
  always @(posedge clk) begin
    if (!rst_n || stop)
      work_flag <= 1'b0;
    else if (start)
      work_flag <= 1'b1;
    else
      work_flag <= full_cycle | (floor_now_valid & (rescan | running & ~done | hit | found));
  end

  assign work = work_flag;

endmodule
