// Emulated-cycle controller: issues steps 0 to STEPS, one a clock, to every partition.
// A cycle that starts after a halt or an early end sends ctl_restart first and issues step 0
// three clocks later, while a cycle that follows a normal end starts with no gap. The ctl_
// registers here are the only register stage in the top, so every partition sees a step at
// the same clock. The counters, the hold-off count, HALTED and the cyc_ port registers are
// kept here as well.
module ep_cycle_ctrl (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        cyc_run,
  input  wire        cyc_end_req,
  output wire        cyc_active,
  output wire        cyc_idle,
  output wire [7:0]  cyc_step,

  input  wire        enable,
  input  wire        clear,
  input  wire [7:0]  steps,
  input  wire [7:0]  holdoff,
  input  wire [7:0]  endguard,
  input  wire        mem_write,
  output wire        halted,
  output wire        full,
  output wire [31:0] cycles,
  output wire [31:0] evals,
  output wire [31:0] clocks,

  input  wire [3:0]  sts_work,
  input  wire [3:0]  sts_eval,
  input  wire [4:0]  sts_busy,

  output wire        ctl_issue,
  output wire [7:0]  ctl_step,
  output wire        ctl_first,
  output wire        ctl_full,
  output wire        ctl_restart
);

  // West edge inputs
  reg run_q;
  reg end_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      end_q <= 1'b0;
    end else begin
      run_q <= cyc_run;
      end_q <= cyc_end_req;
    end
  end

  // Step issue
  reg       issue_q;
  reg [7:0] step_q;
  reg       first_q;
  reg       full_cycle_q;
  reg       restart_q;
  reg       starting_q;
  reg [1:0] start_count;
  reg [2:0] issue_history;
  reg       full_q;

  wire last_step   = (step_q >= steps);
  // A request can only be meant for this cycle once the chip's round trip from cyc_idle has
  // passed, so requests seen at steps below ENDGUARD are ignored
  wire guard_ok    = (step_q > endguard);
  wire early_end   = end_q & ~first_q & ~full_cycle_q & ~last_step & guard_ok;
  wire cycle_done  = issue_q & (last_step | early_end);
  wire chain       = issue_q & last_step & enable & run_q;
  wire launch      = starting_q & (start_count == 2'd0);
  wire quiet       = ~issue_q & ~(|issue_history);
  wire begin_start = ~starting_q & quiet & enable & run_q;
  wire new_cycle   = chain | launch;
  wire issue_next  = (issue_q & ~cycle_done) | new_cycle;
  wire full_next   = new_cycle ? full_q : full_cycle_q;
  wire settled     = ~new_cycle & (step_q >= 8'd3);

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_q       <= 1'b0;
      step_q        <= 8'd0;
      first_q       <= 1'b0;
      full_cycle_q  <= 1'b0;
      restart_q     <= 1'b0;
      starting_q    <= 1'b0;
      start_count   <= 2'd0;
      issue_history <= 3'd0;
    end else begin
      issue_q       <= issue_next;
      first_q       <= new_cycle;
      full_cycle_q  <= full_next;
      restart_q     <= begin_start;
      issue_history <= {issue_history[1:0], issue_q};
      if (new_cycle)
        step_q <= 8'd0;
      else if (issue_next)
        step_q <= step_q + 8'd1;
      if (begin_start) begin
        starting_q  <= 1'b1;
        start_count <= 2'd2;
      end else if (launch) begin
        starting_q <= 1'b0;
      end else if (starting_q) begin
        start_count <= start_count - 2'd1;
      end
    end
  end

  // Full-evaluation flag
  always @(posedge clk) begin
    if (!rst_n)
      full_q <= 1'b1;
    else if (mem_write)
      full_q <= 1'b1;
    else if (new_cycle)
      full_q <= 1'b0;
  end

  // Hold-off count
  reg [7:0] holdoff_count;

  always @(posedge clk) begin
    if (!rst_n)
      holdoff_count <= 8'd0;
    else if (|sts_eval)
      holdoff_count <= holdoff;
    else if (holdoff_count != 8'd0)
      holdoff_count <= holdoff_count - 8'd1;
  end

  // Cycle port registers
  reg       active_q;
  reg       idle_q;
  reg [7:0] cyc_step_q;
  reg       halted_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      active_q   <= 1'b0;
      idle_q     <= 1'b0;
      cyc_step_q <= 8'd0;
      halted_q   <= 1'b1;
    end else begin
      active_q <= issue_next;
      // The clusters' work of a new cycle reaches here by its step 4, so idle waits for it
      idle_q   <= issue_next & settled & ~full_next & ~(|sts_work) & (holdoff_count == 8'd0);
      halted_q <= ~enable & ~starting_q & quiet & ~(|sts_busy);
      if (issue_q)
        cyc_step_q <= step_q;
    end
  end

  // Counters
  reg  [31:0] cycles_q;
  reg  [31:0] evals_q;
  reg  [31:0] clocks_q;
  reg  [2:0]  eval_lanes;
  wire        cycles_clk;
  wire        evals_clk;
  wire        clocks_clk;

  always @(posedge clk) begin
    if (!rst_n)
      eval_lanes <= 3'd0;
    else
      eval_lanes <= {2'd0, sts_eval[0]} + {2'd0, sts_eval[1]} + {2'd0, sts_eval[2]} + {2'd0, sts_eval[3]};
  end

  ep_clock_gate u_cycles_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (cycle_done | clear),
    .scan_en (scan_en),
    .gclk    (cycles_clk)
  );

  ep_clock_gate u_evals_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  ((|eval_lanes) | clear),
    .scan_en (scan_en),
    .gclk    (evals_clk)
  );

  ep_clock_gate u_clocks_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (issue_q | clear),
    .scan_en (scan_en),
    .gclk    (clocks_clk)
  );

  always @(posedge cycles_clk) begin
    if (!rst_n || clear)
      cycles_q <= 32'd0;
    else
      cycles_q <= cycles_q + 32'd1;
  end

  always @(posedge evals_clk) begin
    if (!rst_n || clear)
      evals_q <= 32'd0;
    else
      evals_q <= evals_q + {25'd0, eval_lanes, 4'd0};
  end

  always @(posedge clocks_clk) begin
    if (!rst_n || clear)
      clocks_q <= 32'd0;
    else
      clocks_q <= clocks_q + 32'd1;
  end

  assign cyc_active  = active_q;
  assign cyc_idle    = idle_q;
  assign cyc_step    = cyc_step_q;
  assign halted      = halted_q;
  assign full        = full_q;
  assign cycles      = cycles_q;
  assign evals       = evals_q;
  assign clocks      = clocks_q;
  assign ctl_issue   = issue_q;
  assign ctl_step    = step_q;
  assign ctl_first   = first_q;
  assign ctl_full    = full_cycle_q;
  assign ctl_restart = restart_q;

endmodule
