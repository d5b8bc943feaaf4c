`timescale 1ns/1ps

// Tile testbench, one test per run chosen with +test=NAME
module ep_tile_tb;

  /* verilator lint_off ZERODLY */

  localparam int LOAD_WORDS   = 1 << 17;
  localparam int EXPECT_WORDS = 1 << 14;
  localparam int PORT_WORDS   = 1 << 16;
  localparam int CYCLE_SLOTS  = 1 << 10;
  localparam int TAGS         = 1 << 12;

  localparam logic [19:0] REG_CTRL    = 20'h00000;
  localparam logic [19:0] REG_STATUS  = 20'h00004;
  localparam logic [19:0] REG_STEPS   = 20'h00008;
  localparam logic [19:0] REG_HOLDOFF = 20'h0000C;
  localparam logic [19:0] REG_CYCLES  = 20'h00010;
  localparam logic [19:0] REG_EVALS   = 20'h00014;
  localparam logic [19:0] REG_CLOCKS  = 20'h00018;
  localparam logic [19:0] REG_GUARD   = 20'h0001C;

  localparam logic [31:0] NONE = 32'hFFFF_FFFF;
  localparam logic [31:0] SENTINEL = 32'hDEAD_BEEF;

  localparam int MODE_PLAIN = 0;
  localparam int MODE_ENDS  = 1;
  localparam int MODE_IDLE  = 2;

  localparam int RESET_EVAL   = 0;
  localparam int RESET_FABRIC = 1;
  localparam int RESET_BOTH   = 2;

  // Run setup

  string       test;
  string       program_name;
  int unsigned seed;
  real         eval_period;
  real         fabric_period;
  real         fabric_phase;
  real         watchdog_ns;
  bit          clocks_ready;
  bit          bench_done;
  int          errors;
  int          eng_clock;

  // Program image

  logic [31:0] meta        [0:15];
  logic [31:0] load_image  [0:LOAD_WORDS-1];
  logic [31:0] expect_image[0:EXPECT_WORDS-1];
  logic [31:0] xin_image   [0:PORT_WORDS-1];
  logic [31:0] xout_image  [0:PORT_WORDS-1];
  logic [31:0] end_image   [0:CYCLE_SLOTS-1];
  logic [31:0] active_image[0:CYCLE_SLOTS-1];
  logic [31:0] late_image  [0:CYCLE_SLOTS-1];
  logic [31:0] open_image  [0:PORT_WORDS/2-1];

  int          steps;
  int          holdoff;
  int          cycles;
  int          load_pairs;
  int          expect_pairs;
  logic [31:0] expect_evals;
  logic [31:0] expect_clocks;
  logic [31:0] flags;

  // Clocks, resets and the tile

  logic         eval_clk;
  logic         fabric_clk;
  logic         eval_rst_n;
  logic         fabric_rst_n;

  logic         ahb_hsel;
  logic [19:0]  ahb_haddr;
  logic         ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  wire          ahb_hready;
  logic [31:0]  ahb_hwdata;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  logic         cyc_run;
  logic         cyc_end_req;
  wire          cyc_active;
  wire          cyc_idle;
  wire  [7:0]   cyc_step;

  logic [15:0]  xin0;
  logic [15:0]  xin1;
  logic [15:0]  xin2;
  logic [15:0]  xin3;
  wire  [15:0]  xout0;
  wire  [15:0]  xout1;
  wire  [15:0]  xout2;
  wire  [15:0]  xout3;

  wire  [511:0] ring_in;
  wire  [511:0] ring_out;

  logic         scan_en;
  logic         test_mode;
  logic [4:0]   scan_in;
  wire  [4:0]   scan_out;

  // The tile is the only slave on this bus
  assign ahb_hready = ahb_hreadyout;

  ep_tile dut (
    .eval_clk      (eval_clk),
    .eval_rst_n    (eval_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .cyc_run       (cyc_run),
    .cyc_end_req   (cyc_end_req),
    .cyc_active    (cyc_active),
    .cyc_idle      (cyc_idle),
    .cyc_step      (cyc_step),
    .xin0          (xin0),
    .xin1          (xin1),
    .xin2          (xin2),
    .xin3          (xin3),
    .xout0         (xout0),
    .xout1         (xout1),
    .xout2         (xout2),
    .xout3         (xout3),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Checkers running in every test

  bit  eval_armed;
  bit  fabric_armed;
  int  ring_errors;
  int  ahb_errors;
  int  ahb_wait_limit;

  ep_tb_ring u_ring (
    .clk      (eval_clk),
    .seed     (seed ^ 32'h5EED_0001),
    .ring_in  (ring_in),
    .ring_out (ring_out),
    .errors   (ring_errors)
  );

  ep_tb_ahb_monitor u_ahb_monitor (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),
    .armed      (fabric_armed),
    .hsel       (ahb_hsel),
    .htrans     (ahb_htrans),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .wait_limit (ahb_wait_limit),
    .errors     (ahb_errors)
  );

  // Failures

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 60)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    if (errors == 200) begin
      $display("BENCH FAIL: too many errors, stopping");
      $fatal(1, "BENCH FAIL");
    end
  endtask

  function automatic int total_errors();
    return errors + ring_errors + ahb_errors;
  endfunction

  // Random numbers, one generator per process so the streams do not depend on each other

  logic [31:0] test_random_state;
  logic [31:0] eval_random_state;
  logic [31:0] fabric_random_state;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] test_random();
    test_random_state = xorshift(test_random_state);
    return test_random_state;
  endfunction

  function automatic logic test_random_bit();
    logic [31:0] value;
    value = test_random();
    return value[16];
  endfunction

  function automatic int test_range(input int low, input int high);
    return low + int'(test_random() % (high - low + 1));
  endfunction

  function automatic logic [31:0] eval_random();
    eval_random_state = xorshift(eval_random_state);
    return eval_random_state;
  endfunction

  function automatic logic [31:0] fabric_random();
    fabric_random_state = xorshift(fabric_random_state);
    return fabric_random_state;
  endfunction

  function automatic logic fabric_random_bit();
    logic [31:0] value;
    value = fabric_random();
    return value[16];
  endfunction

  function automatic logic [19:0] fabric_random_address();
    logic [31:0] value;
    value = fabric_random();
    return value[19:0];
  endfunction

  // Clocks

  initial begin : eval_clock
    eval_clk = 1'b0;
    wait (clocks_ready);
    while (!bench_done) begin
      #(eval_period / 2.0);
      eval_clk = ~eval_clk;
    end
  end

  initial begin : fabric_clock
    fabric_clk = 1'b0;
    wait (clocks_ready);
    #(fabric_phase);
    while (!bench_done) begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // Keeps asynchronous events clear of every edge of both clocks
  task automatic clear_of_edges();
    real t;
    real e;
    real f;
    real eval_half;
    real fabric_half;
    eval_half   = eval_period / 2.0;
    fabric_half = fabric_period / 2.0;
    for (int i = 0; i < 12; i++) begin
      t = $realtime;
      e = t - eval_half * $floor(t / eval_half);
      f = (t - fabric_phase) - fabric_half * $floor((t - fabric_phase) / fabric_half);
      if (e > 0.08 && e < eval_half - 0.08 && f > 0.08 && f < fabric_half - 0.08)
        return;
      #0.07;
    end
  endtask

  // AHB-Lite master

  typedef struct packed {
    logic [19:0] addr;
    logic        write;
    logic [2:0]  size;
    logic        trans;
    logic        sel;
    logic [31:0] wdata;
    logic [11:0] tag;
  } transfer_t;

  transfer_t   ahb_queue[$];
  transfer_t   ahb_held;
  transfer_t   ahb_data;
  bit          ahb_held_valid;
  bit          ahb_data_valid;
  bit          ahb_data_first;
  int          ahb_next_tag;
  int          fabric_edges_up;
  int          ahb_release_gap;

  bit          result_done  [TAGS];
  bit          result_error [TAGS];
  bit          result_lost  [TAGS];
  logic [31:0] result_rdata [TAGS];
  real         result_time  [TAGS];
  int          result_clock [TAGS];
  int          result_waits [TAGS];

  // rising edges since the fabric reset pin was released
  always @(posedge fabric_clk or negedge fabric_rst_n)
    if (!fabric_rst_n)
      fabric_edges_up <= 0;
    else if (fabric_edges_up < 1000)
      fabric_edges_up <= fabric_edges_up + 1;

  // Third rising edge of fabric_clk after the eval reset pin fell. The fabric side's
  // synchronizer passes the reset on at the second, so the slave's response turns to ERROR at
  // the third, and the master sees the transfer end one clock later.
  real         eval_reset_reached;
  always @(negedge eval_rst_n) begin : eval_reset_edges
    repeat (3) @(posedge fabric_clk);
    eval_reset_reached = $realtime;
  end

  task automatic lose(input logic [11:0] tag);
    result_done[tag] = 1'b1;
    result_lost[tag] = 1'b1;
    result_time[tag] = $realtime;
  endtask

  // The master works on the falling edge: what it drives there is taken at the next rising
  // edge, together with the hready value it sees now. Write data is valid only in the first
  // clock of a data phase, as the tile takes it there, and random afterwards.
  always @(negedge fabric_clk) begin : ahb_master
    transfer_t pick;
    bit        present;
    logic      ready;
    if (!fabric_rst_n || fabric_edges_up < ahb_release_gap) begin
      if (!fabric_rst_n) begin
        if (ahb_data_valid)
          lose(ahb_data.tag);
        if (ahb_held_valid)
          lose(ahb_held.tag);
        ahb_data_valid = 1'b0;
        ahb_held_valid = 1'b0;
      end
      ahb_hsel   <= 1'b0;
      ahb_htrans <= 1'b0;
      ahb_haddr  <= fabric_random_address();
      ahb_hwrite <= 1'b0;
      ahb_hsize  <= 3'b010;
      ahb_hwdata <= fabric_random();
    end else begin
      ready = ahb_hreadyout;

      if (ahb_data_valid && ahb_data_first)
        ahb_hwdata <= ahb_data.wdata;
      else
        ahb_hwdata <= fabric_random();
      ahb_data_first = 1'b0;

      // data phase
      if (ahb_data_valid) begin
        if (ready) begin
          result_error[ahb_data.tag] = ahb_hresp;
          result_rdata[ahb_data.tag] = ahb_hrdata;
          result_time[ahb_data.tag]  = $realtime;
          result_done[ahb_data.tag]  = 1'b1;
          ahb_data_valid = 1'b0;
        end else begin
          result_waits[ahb_data.tag] = result_waits[ahb_data.tag] + 1;
        end
      end

      // address phase
      present = 1'b0;
      if (ahb_held_valid) begin
        pick = ahb_held;
        present = 1'b1;
      end else if (ahb_queue.size() > 0) begin
        pick = ahb_queue.pop_front();
        present = 1'b1;
      end
      if (present) begin
        ahb_hsel   <= pick.sel;
        ahb_htrans <= pick.trans;
        ahb_haddr  <= pick.addr;
        ahb_hwrite <= pick.write;
        ahb_hsize  <= pick.size;
        if (ready) begin
          ahb_data       = pick;
          result_clock[pick.tag] = eng_clock;
          ahb_data_valid = 1'b1;
          ahb_data_first = 1'b1;
          ahb_held_valid = 1'b0;
        end else begin
          ahb_held       = pick;
          ahb_held_valid = 1'b1;
        end
      end else begin
        // IDLE with random address and control, selected or not
        ahb_hsel   <= fabric_random_bit();
        ahb_htrans <= 1'b0;
        ahb_haddr  <= fabric_random_address();
        ahb_hwrite <= fabric_random_bit();
        ahb_hsize  <= 3'(fabric_random() % 8);
      end
    end
  end

  task automatic ahb_issue(input logic [19:0] addr, input bit write, input logic [31:0] wdata,
                           input logic [2:0] size, input bit trans, input bit sel,
                           output int tag);
    tag = ahb_next_tag;
    ahb_next_tag = (ahb_next_tag + 1) % TAGS;
    result_done[tag]  = 1'b0;
    result_error[tag] = 1'b0;
    result_lost[tag]  = 1'b0;
    result_rdata[tag] = '0;
    result_waits[tag] = 0;
    ahb_queue.push_back('{addr: addr, write: write, size: size, trans: trans, sel: sel,
                          wdata: wdata, tag: tag[11:0]});
  endtask

  task automatic ahb_wait(input int tag);
    int guard;
    guard = 0;
    while (!result_done[tag]) begin
      @(posedge fabric_clk);
      guard = guard + 1;
      if (guard == 4000) begin
        fail("AHB transfer did not finish in 4000 fabric clocks");
        lose(tag[11:0]);
      end
    end
  endtask

  // Single accesses go through one server process, so that the access and its checks are
  // compiled once instead of at every call site.
  localparam int CHECK_NONE  = 0;
  localparam int CHECK_OKAY  = 1;
  localparam int CHECK_DATA  = 2;
  localparam int CHECK_ERROR = 3;

  bit          request_pending;
  logic [19:0] request_addr;
  bit          request_write;
  logic [31:0] request_wdata;
  logic [2:0]  request_size;
  int          request_check;
  logic [31:0] request_expected;
  logic [31:0] request_mask;
  string       request_what;
  logic [31:0] reply_rdata;
  bit          reply_error;

  task automatic bus(input logic [19:0] addr, input bit write, input logic [31:0] wdata,
                     input logic [2:0] size, input int check, input logic [31:0] expected,
                     input logic [31:0] mask, input string what);
    request_addr     = addr;
    request_write    = write;
    request_wdata    = wdata;
    request_size     = size;
    request_check    = check;
    request_expected = expected;
    request_mask     = mask;
    request_what     = what;
    request_pending  = 1'b1;
    wait (!request_pending);
  endtask

  initial begin : bus_server
    int    tag;
    string access;
    request_pending = 1'b0;
    forever begin
      wait (request_pending);
      ahb_issue(request_addr, request_write, request_wdata, request_size, 1'b1, 1'b1, tag);
      ahb_wait(tag);
      reply_rdata = result_rdata[tag];
      reply_error = result_error[tag] | result_lost[tag];
      access = $sformatf("%s %05h", request_write ? "write" : "read", request_addr);
      if (request_check == CHECK_ERROR && !reply_error)
        fail($sformatf("%s: %s size %0d answered OKAY, expected ERROR", request_what, access,
                       request_size));
      if ((request_check == CHECK_OKAY || request_check == CHECK_DATA) && reply_error)
        fail($sformatf("%s: %s answered ERROR", request_what, access));
      if (request_check == CHECK_DATA && !reply_error
          && (reply_rdata & request_mask) !== (request_expected & request_mask))
        fail($sformatf("%s: %s = %08h, expected %08h (mask %08h)", request_what, access,
                       reply_rdata, request_expected, request_mask));
      request_pending = 1'b0;
    end
  end

  task automatic ahb_access(input logic [19:0] addr, input bit write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    bus(addr, write, wdata, 3'b010, CHECK_NONE, '0, '0, "");
    rdata = reply_rdata;
    error = reply_error;
  endtask

  task automatic write_ok(input logic [19:0] addr, input logic [31:0] data);
    bus(addr, 1'b1, data, 3'b010, CHECK_OKAY, '0, '0, "write");
  endtask

  task automatic read_ok(input logic [19:0] addr, output logic [31:0] data);
    bus(addr, 1'b0, '0, 3'b010, CHECK_OKAY, '0, '0, "read");
    data = reply_rdata;
  endtask

  task automatic read_check(input logic [19:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    bus(addr, 1'b0, '0, 3'b010, CHECK_DATA, expected, mask, what);
  endtask

  task automatic expect_error(input logic [19:0] addr, input bit write, input logic [2:0] size,
                              input string what);
    bus(addr, write, test_random(), size, CHECK_ERROR, '0, '0, what);
  endtask

  // Reads that may meet the window after an eval reset in which the fabric side still answers
  // ERROR; the first OKAY answer is returned.
  task automatic read_after_reset(input logic [19:0] addr, output logic [31:0] data,
                                  output int refused);
    bit error;
    refused = 0;
    for (int i = 0; i < 12; i++) begin
      ahb_access(addr, 1'b0, '0, data, error);
      if (!error)
        return;
      refused = refused + 1;
    end
    fail($sformatf("read %05h still answered ERROR 12 times after a reset", addr));
  endtask

  // Cycle engine: follows cyc_step on the falling edge of eval_clk, drives xin for each issued
  // step in its clock 5, checks xout in its clock 9, raises end requests and drives cyc_run.

  bit          eng_on;
  bit          eng_done;
  int          eng_mode;
  bit          eng_check;
  bit          eng_far;
  int          eng_extra_cycle;
  int          eng_extra_k;
  int          eng_guard;
  int          eng_allowed;
  bit          eng_paced;
  int          eng_warm;
  bit          eng_trace;
  int          eng_target;
  int          eng_cycle;
  int          eng_started;
  bit          eng_early;
  int          eng_last;
  int          eng_last_clock;
  int          eng_steps_seen;
  int          eng_run_clock;
  int          eng_refractory;
  int          eng_low_from[$];
  int          eng_low_to[$];
  logic [7:0]  eng_v1;
  logic [7:0]  eng_v2;
  bit          eng_f1;
  bit          eng_f2;
  logic        eng_a1;
  logic        eng_a2;
  logic        eng_i1;
  logic        eng_i2;
  int          eng_cycle_start [0:CYCLE_SLOTS-1];
  int          eng_cycle_last  [0:CYCLE_SLOTS-1];
  int          eng_gap         [0:CYCLE_SLOTS-1];
  bit          eng_idle_seen   [0:CYCLE_SLOTS-1];
  int          eng_xin_slot    [0:15];
  int          eng_xout_slot   [0:15];
  logic [63:0] eng_xout_seen   [0:PORT_WORDS/2-1];
  int          eng_xout_clock  [0:PORT_WORDS/2-1];
  bit          far_low         [0:CYCLE_SLOTS-1][0:511];

  task automatic engine_clear_slots();
    for (int i = 0; i < 16; i++) begin
      eng_xin_slot[i]  = 0;
      eng_xout_slot[i] = 0;
    end
  endtask

  // Called on a rising edge of eval_clk, so the engine starts cleanly at the next falling edge
  task automatic engine_start(input int target, input int mode, input bit check);
    engine_clear_slots();
    eng_target     = target;
    eng_mode       = mode;
    eng_check      = check;
    eng_cycle      = -1;
    eng_started    = 0;
    eng_early      = 1'b0;
    eng_last       = -1;
    eng_last_clock = eng_clock;
    eng_steps_seen = 0;
    eng_run_clock  = -1;
    eng_refractory = 0;
    eng_low_from.delete();
    eng_low_to.delete();
    eng_v1         = cyc_step;
    eng_v2         = cyc_step;
    eng_f1         = 1'b0;
    eng_f2         = 1'b0;
    eng_a1         = 1'b0;
    eng_a2         = 1'b0;
    eng_i1         = 1'b0;
    eng_i2         = 1'b0;
    eng_warm       = 0;
    eng_done       = 1'b0;
    eng_on         = 1'b1;
  endtask

  task automatic engine_abort();
    eng_on = 1'b0;
    engine_clear_slots();
  endtask

  function automatic int expected_last(input int c);
    logic [31:0] k;
    if (eng_mode != MODE_ENDS || c == 0)
      return steps;
    k = end_image[c];
    if (k == NONE || k >= steps || int'(k) < eng_guard)
      return steps;
    return int'(k) + 1;
  endfunction

  task automatic close_cycle();
    int c;
    c = eng_cycle;
    if (c < 0 || c >= CYCLE_SLOTS)
      return;
    eng_cycle_last[c] = eng_last;
    if (!eng_check)
      return;
    if (c == 0 && eng_last != steps)
      fail($sformatf("full-evaluation cycle ended at step %0d, STEPS is %0d", eng_last, steps));
    else if (eng_mode != MODE_IDLE && eng_last != expected_last(c))
      fail($sformatf("cycle %0d ended at step %0d, expected %0d", c, eng_last,
                     expected_last(c)));
  endtask

  // Step s was shown on cyc_step in clock shown
  task automatic note_step(input int s, input int shown);
    int index;
    if (s == 0) begin
      if (eng_cycle >= 0)
        close_cycle();
      if (eng_cycle >= 0 && eng_last == steps && eng_started > eng_cycle + 1
          && !eng_paced && shown != eng_last_clock + 1 && eng_check)
        fail($sformatf("cycle %0d did not follow its full-length predecessor without a gap",
                       eng_cycle + 1));
      if (eng_cycle >= 0 && eng_cycle + 1 < CYCLE_SLOTS)
        eng_gap[eng_cycle + 1] = shown - eng_last_clock;
      if (eng_cycle >= 0 && eng_last < steps && shown - eng_last_clock < 8 && eng_check)
        fail($sformatf("cycle %0d started %0d clocks after an early end, at least 8 expected",
                       eng_cycle + 1, shown - eng_last_clock));
      eng_cycle = eng_cycle + 1;
      if (eng_early)
        eng_early = 1'b0;
      else
        eng_started = eng_started + 1;
      if (eng_cycle < CYCLE_SLOTS) begin
        eng_cycle_start[eng_cycle] = shown;
        eng_idle_seen[eng_cycle] = 1'b0;
      end
      if (eng_cycle >= eng_target)
        fail($sformatf("cycle %0d started, only %0d were requested", eng_cycle, eng_target));
    end else if (s != eng_last + 1) begin
      fail($sformatf("step %0d followed step %0d", s, eng_last));
    end
    if (s > steps)
      fail($sformatf("step %0d issued, STEPS is %0d", s, steps));
    eng_last       = s;
    eng_last_clock = shown;
    eng_steps_seen = eng_steps_seen + 1;

    // cyc_idle is low in the clocks issuing steps 0 to 3 and in a full-evaluation cycle
    if (eng_cycle == 0 && eng_check && eng_i2 !== 1'b0)
      fail($sformatf("cyc_idle high in the full-evaluation cycle at step %0d", s));
    else if (s <= 3 && eng_i2 !== 1'b0)
      fail($sformatf("cyc_idle high in the clock issuing step %0d of cycle %0d", s, eng_cycle));

    if (s == 0 && eng_cycle < cycles)
      add_idle_windows(eng_cycle, shown);
    for (int i = eng_low_to.size() - 1; i >= 0; i--) begin
      if (eng_check && eng_i2 === 1'b1 && shown >= eng_low_from[i] && shown <= eng_low_to[i]) begin
        fail($sformatf("cyc_idle high at step %0d of cycle %0d, while an ungated step has work",
                       s, eng_cycle));
        break;
      end
    end
    for (int i = eng_low_to.size() - 1; i >= 0; i--)
      if (eng_low_to[i] < shown) begin
        eng_low_from.delete(i);
        eng_low_to.delete(i);
      end

    if (eng_cycle >= 0 && eng_cycle < cycles && s <= steps) begin
      index = eng_cycle * (steps + 1) + s + 1;
      eng_xin_slot[(eng_clock + 3) % 16]  = index;
      eng_xout_slot[(eng_clock + 7) % 16] = index;
    end
  endtask

  // cyc_idle stays low for every ungated step of the cycle that starts in clock start, until
  // its hold-off has run out HOLDOFF clocks after its write-back. It falls two clocks after
  // the step's EV stage, through the cluster's status register and the port register, or
  // sooner when its work was known earlier: from the start of the cycle for a change bit of
  // the last cycle or an always level, and 6 clocks after the write-back of a change in this
  // cycle.
  task automatic add_idle_windows(input int c, input int start);
    logic [31:0] word;
    int          from;
    for (int u = 0; u <= steps; u++) begin
      word = open_image[c * (steps + 1) + u];
      if (word[3:0] != 0) begin
        from = u + 6;
        if (word[15:8] == 8'hFF)
          from = 0;
        else if (int'(word[15:8]) + 11 < from)
          from = int'(word[15:8]) + 11;
        eng_low_from.push_back(start + from);
        eng_low_to.push_back(start + u + holdoff + 4);
      end
    end
  endtask

  always @(negedge eval_clk) begin : cycle_engine
    logic [7:0]  v0;
    bit          f1;
    bit          now_step;
    int          now_cycle;
    bit          request;
    bit          far_idle;
    int          index;
    logic [63:0] seen;
    logic [63:0] wanted;
    logic [31:0] k;

    eng_clock = eng_clock + 1;
    request = 1'b0;

    if (eng_on) begin
      v0 = cyc_step;
      if (eng_v1 == 8'd0)
        f1 = (v0 == 8'd1);
      else
        f1 = eng_f2 && (eng_v2 == eng_v1 - 8'd1);
      if (f1)
        note_step(int'(eng_v1), eng_clock - 1);

      // cyc_active is high exactly in the clocks that issue a step, and cyc_idle only then
      if (eng_warm >= 3 && eng_a2 !== f1)
        fail($sformatf("cyc_active %b in a clock that %s a step", eng_a2,
                       f1 ? "issued" : "did not issue"));
      if (eng_warm >= 3 && cyc_idle === 1'b1 && cyc_active !== 1'b1)
        fail("cyc_idle high in a clock without an issued step");
      if (eng_warm < 3)
        eng_warm = eng_warm + 1;
      if (cyc_idle === 1'b1 && eng_cycle >= 0 && eng_cycle < CYCLE_SLOTS)
        eng_idle_seen[eng_cycle] = 1'b1;
      if (eng_trace)
        $display("trace %0d: cyc_step %0d active %b idle %b run %b end_req %b", eng_clock,
                 v0, cyc_active, cyc_idle, cyc_run, cyc_end_req);

      // immediate view of this clock, for the end requests
      if (v0 == 8'd0) begin
        now_step  = (eng_v1 != 8'd0);
        now_cycle = eng_cycle + 1;
        if (now_step) begin
          eng_started = eng_started + 1;
          eng_early = 1'b1;
        end
      end else begin
        now_step  = f1 && (eng_v1 == v0 - 8'd1);
        now_cycle = eng_cycle;
      end

      if (eng_mode == MODE_ENDS && now_step && now_cycle >= 0 && now_cycle < eng_target) begin
        k = end_image[now_cycle];
        if (k != NONE && k == {24'd0, v0} + 32'd1)
          request = 1'b1;
        if (int'(v0) == steps && now_cycle + 1 < eng_target && end_image[now_cycle + 1] == 0)
          request = 1'b1;
      end
      if (now_step && now_cycle == eng_extra_cycle && eng_extra_k == int'(v0) + 1)
        request = 1'b1;
      if (eng_mode == MODE_IDLE) begin
        far_idle = 1'b1;
        if (eng_far && eng_cycle >= 0 && eng_cycle < CYCLE_SLOTS) begin
          index = eng_clock - eng_cycle_start[eng_cycle];
          if (v0 == 8'd0 || (index >= 0 && index < 512 && far_low[eng_cycle][index]))
            far_idle = 1'b0;
        end
        if (eng_refractory > 0)
          eng_refractory = eng_refractory - 1;
        else if (cyc_idle === 1'b1 && far_idle) begin
          request = 1'b1;
          eng_refractory = 6;
        end
      end

      if (eng_run_clock < 0 && eng_started < eng_target)
        eng_run_clock = eng_clock;
      cyc_run <= (eng_started < eng_target) && (eng_started < eng_allowed);

      if (eng_cycle == eng_target - 1 && eng_clock - eng_last_clock > 12) begin
        close_cycle();
        eng_on   = 1'b0;
        eng_done = 1'b1;
      end else if (eng_clock - eng_last_clock > 3000) begin
        fail("no step issued for 3000 eval clocks");
        eng_on   = 1'b0;
        eng_done = 1'b1;
      end

      eng_v2 = eng_v1;
      eng_v1 = v0;
      eng_f2 = f1;
      eng_a2 = eng_a1;
      eng_a1 = cyc_active;
      eng_i2 = eng_i1;
      eng_i1 = cyc_idle;
    end else begin
      cyc_run <= 1'b0;
    end
    cyc_end_req <= request;

    // xin of the step in its clock 5, random otherwise
    index = eng_xin_slot[eng_clock % 16];
    eng_xin_slot[eng_clock % 16] = 0;
    if (index > 0) begin
      {xin1, xin0} <= xin_image[2 * (index - 1)];
      {xin3, xin2} <= xin_image[2 * (index - 1) + 1];
    end else begin
      {xin1, xin0} <= eval_random();
      {xin3, xin2} <= eval_random();
    end

    // xout of the step in its clock 9
    index = eng_xout_slot[eng_clock % 16];
    eng_xout_slot[eng_clock % 16] = 0;
    if (index > 0) begin
      seen   = {xout3, xout2, xout1, xout0};
      wanted = {xout_image[2 * (index - 1) + 1], xout_image[2 * (index - 1)]};
      eng_xout_seen[index - 1]  = seen;
      eng_xout_clock[index - 1] = eng_clock;
      if (eng_check && seen !== wanted)
        fail($sformatf("xout of cycle %0d step %0d is %016h, expected %016h (differs %016h)",
                       (index - 1) / (steps + 1), (index - 1) % (steps + 1), seen, wanted,
                       seen ^ wanted));
    end
  end

  // Control outputs are never X or Z once reset has acted
  always @(negedge eval_clk)
    if (eval_armed && $isunknown({cyc_active, cyc_idle, cyc_step}))
      fail("cyc_active, cyc_idle or cyc_step is X or Z");

  // Program files

  task automatic read_program(input string name);
    string dir;
    dir = {"tests/cases/", name};
    for (int i = 0; i < 16; i++)
      meta[i] = SENTINEL;
    $readmemh({dir, "/meta.hex"}, meta);
    for (int i = 0; i < 9; i++)
      if (meta[i] === SENTINEL)
        fail($sformatf("%s/meta.hex: word %0d missing", dir, i));
    steps         = int'(meta[0]);
    holdoff       = int'(meta[1]);
    cycles        = int'(meta[2]);
    load_pairs    = int'(meta[3]);
    expect_pairs  = int'(meta[4]);
    expect_evals  = meta[5];
    expect_clocks = meta[6];
    flags         = meta[7];
    if (steps > 255 || cycles >= CYCLE_SLOTS || 2 * load_pairs >= LOAD_WORDS
        || 2 * expect_pairs >= EXPECT_WORDS || 2 * cycles * (steps + 1) >= PORT_WORDS) begin
      fail($sformatf("%s: program sizes out of range for the bench", dir));
      return;
    end
    if (cycles > 0 && steps < 8)
      fail($sformatf("%s: STEPS %0d too small for the bench", dir, steps));

    for (int i = 0; i <= 2 * load_pairs; i++)
      load_image[i] = SENTINEL;
    $readmemh({dir, "/load.hex"}, load_image);
    if (load_pairs > 0 && load_image[2 * load_pairs - 1] === SENTINEL)
      fail($sformatf("%s/load.hex shorter than %0d pairs", dir, load_pairs));
    if (load_image[2 * load_pairs] !== SENTINEL)
      fail($sformatf("%s/load.hex longer than %0d pairs", dir, load_pairs));

    for (int i = 0; i <= 2 * expect_pairs; i++)
      expect_image[i] = SENTINEL;
    $readmemh({dir, "/expect.hex"}, expect_image);
    if (expect_pairs > 0 && expect_image[2 * expect_pairs - 1] === SENTINEL)
      fail($sformatf("%s/expect.hex shorter than %0d pairs", dir, expect_pairs));

    if (cycles > 0) begin
      for (int i = 0; i <= 2 * cycles * (steps + 1); i++) begin
        xin_image[i]  = SENTINEL;
        xout_image[i] = SENTINEL;
      end
      $readmemh({dir, "/xin.hex"}, xin_image);
      $readmemh({dir, "/xout.hex"}, xout_image);
      if (xin_image[2 * cycles * (steps + 1) - 1] === SENTINEL
          || xout_image[2 * cycles * (steps + 1) - 1] === SENTINEL)
        fail($sformatf("%s: xin.hex or xout.hex shorter than %0d words", dir,
                       2 * cycles * (steps + 1)));
      for (int i = 0; i <= cycles; i++) begin
        end_image[i]    = NONE;
        active_image[i] = NONE;
        late_image[i]   = NONE;
      end
      if (flags[0]) begin
        end_image[cycles - 1] = SENTINEL;
        $readmemh({dir, "/end.hex"}, end_image);
        if (end_image[cycles - 1] === SENTINEL)
          fail($sformatf("%s/end.hex shorter than %0d words", dir, cycles));
      end
      open_image[cycles * (steps + 1) - 1] = SENTINEL;
      $readmemh({dir, "/open.hex"}, open_image);
      if (open_image[cycles * (steps + 1) - 1] === SENTINEL)
        fail($sformatf("%s/open.hex shorter than %0d words", dir, cycles * (steps + 1)));
      if (flags[1]) begin
        active_image[cycles - 1] = SENTINEL;
        $readmemh({dir, "/active.hex"}, active_image);
        if (active_image[cycles - 1] === SENTINEL)
          fail($sformatf("%s/active.hex shorter than %0d words", dir, cycles));
      end
      if (flags[5]) begin
        late_image[cycles - 1] = SENTINEL;
        $readmemh({dir, "/late.hex"}, late_image);
        if (late_image[cycles - 1] === SENTINEL)
          fail($sformatf("%s/late.hex shorter than %0d words", dir, cycles));
      end
    end
    $display("program %s: STEPS %0d HOLDOFF %0d cycles %0d load %0d expect %0d flags %0h",
             name, steps, holdoff, cycles, load_pairs, expect_pairs, flags);
  endtask

  // The far tile reads the outbound bits: its idle is low from the landing of a changed
  // outbound bit (step s + 8) for HOLDOFF clocks.
  task automatic build_far_model();
    logic [63:0] now_word;
    logic [63:0] previous;
    int          land;
    for (int c = 0; c < cycles; c++)
      for (int x = 0; x < 512; x++)
        far_low[c][x] = 1'b0;
    for (int c = 1; c < cycles; c++)
      for (int s = 0; s <= steps; s++) begin
        now_word = {xout_image[2 * (c * (steps + 1) + s) + 1], xout_image[2 * (c * (steps + 1) + s)]};
        previous = {xout_image[2 * ((c - 1) * (steps + 1) + s) + 1],
                    xout_image[2 * ((c - 1) * (steps + 1) + s)]};
        if (now_word != previous) begin
          land = s + 8;
          for (int x = land; x < land + holdoff && x < 512; x++)
            far_low[c][x] = 1'b1;
        end
        // a changed inbound word comes from an ungated step four clocks earlier in the
        // sending tile, whose hold-off covers its landing here
        now_word = {xin_image[2 * (c * (steps + 1) + s) + 1], xin_image[2 * (c * (steps + 1) + s)]};
        previous = {xin_image[2 * ((c - 1) * (steps + 1) + s) + 1],
                    xin_image[2 * ((c - 1) * (steps + 1) + s)]};
        if (flags[2] && now_word != previous)
          for (int x = (s >= 4) ? s - 4 : 0; x < s + 6 + holdoff && x < 512; x++)
            far_low[c][x] = 1'b1;
      end
  endtask

  // Loading and reading back

  task automatic drain(ref int tags[$], ref int addrs[$], input string what);
    int tag;
    int addr;
    tag  = tags.pop_front();
    addr = addrs.pop_front();
    ahb_wait(tag);
    if (result_error[tag] || result_lost[tag])
      fail($sformatf("%s write %05h answered ERROR", what, addr));
  endtask

  // Writes the load pairs whose address passes the filter, back to back
  task automatic load_program(input bit net_only);
    int          tags[$];
    int          addrs[$];
    int          tag;
    logic [31:0] addr;
    logic [15:0] offset;
    for (int i = 0; i < load_pairs; i++) begin
      addr   = load_image[2 * i];
      offset = addr[15:0];
      if (addr[31:20] != 0)
        fail($sformatf("load address %08h outside the tile window", addr));
      if (net_only && addr[19:16] != 0 && !(addr[19:16] <= 4 && offset >= 16'h6000
                                            && offset < 16'h6400))
        continue;
      ahb_issue(addr[19:0], 1'b1, load_image[2 * i + 1], 3'b010, 1'b1, 1'b1, tag);
      tags.push_back(tag);
      addrs.push_back(int'(addr));
      if (tags.size() > 3)
        drain(tags, addrs, "load");
    end
    while (tags.size() > 0)
      drain(tags, addrs, "load");
  endtask

  task automatic check_expect(input string what);
    int          tags[$];
    int          index[$];
    int          tag;
    int          i;
    int          bad;
    logic [31:0] addr;
    bad = 0;
    for (int n = 0; n <= expect_pairs; n++) begin
      if (n < expect_pairs) begin
        addr = expect_image[2 * n];
        ahb_issue(addr[19:0], 1'b0, '0, 3'b010, 1'b1, 1'b1, tag);
        tags.push_back(tag);
        index.push_back(n);
      end
      while (tags.size() > 3 || (n == expect_pairs && tags.size() > 0)) begin
        tag = tags.pop_front();
        i   = index.pop_front();
        ahb_wait(tag);
        if (result_error[tag] || result_lost[tag]) begin
          fail($sformatf("%s: read %05h answered ERROR", what, expect_image[2 * i]));
        end else if (result_rdata[tag] !== expect_image[2 * i + 1]) begin
          bad = bad + 1;
          if (bad <= 12)
            fail($sformatf("%s: read %05h = %08h, expected %08h", what, expect_image[2 * i],
                           result_rdata[tag], expect_image[2 * i + 1]));
        end
      end
    end
    if (bad > 12)
      fail($sformatf("%s: %0d of %0d read-back words differ", what, bad, expect_pairs));
  endtask

  task automatic wait_halted(input string what);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      read_ok(REG_STATUS, status);
      if (status[0])
        return;
    end
    fail($sformatf("%s: STATUS.HALTED did not rise", what));
  endtask

  task automatic wait_engine(input int limit_clocks, input string what);
    int start;
    start = eng_clock;
    while (!eng_done) begin
      @(posedge eval_clk);
      if (eng_clock - start > limit_clocks) begin
        fail($sformatf("%s: cycles did not finish in %0d eval clocks", what, limit_clocks));
        engine_abort();
        return;
      end
    end
  endtask

  // A whole program: load, run its cycles, read back and compare
  task automatic run_program(input int mode, input bit net_only, input int traffic);
    logic [31:0] status;
    logic [31:0] data;
    bit          error;
    int          budget;
    bit          halted_seen;
    bit          accepted;
    write_ok(REG_CTRL, 32'h0);
    wait_halted("before the load");
    load_program(net_only);
    write_ok(REG_STEPS, steps);
    write_ok(REG_HOLDOFF, holdoff);
    write_ok(REG_GUARD, eng_guard);
    write_ok(REG_CTRL, 32'h2);
    read_check(REG_STATUS, 32'h5, 32'hF, "STATUS after the load");
    write_ok(REG_CTRL, 32'h1);
    @(posedge eval_clk);
    eng_paced = flags[4];
    if (eng_paced)
      eng_allowed = 1;
    engine_start(cycles, mode, 1'b1);
    budget = (cycles + 2) * (steps + 64) + 400;
    if (eng_paced) begin
      // one cycle at a time, with EVALS read after each
      for (int n = 0; n < cycles && !eng_done; n++) begin
        eng_allowed = n + 1;
        while (!eng_done && !(eng_cycle == n && eng_clock - eng_last_clock > 10))
          @(posedge eval_clk);
        read_check(REG_EVALS, 32'(16 * opened_through(n)), '1,
                   $sformatf("EVALS after cycle %0d", n));
      end
      eng_allowed = CYCLE_SLOTS;
      eng_paced   = 1'b0;
      wait_engine(budget, program_name);
    end else if (traffic == 0) begin
      wait_engine(budget, program_name);
    end else if (traffic == 4) begin
      // ENABLE cleared in the last cycle: memory reads are refused until STATUS.HALTED
      // reads 1, and answered from then on
      while (!eng_done && eng_cycle < cycles - 1)
        @(posedge eval_clk);
      write_ok(REG_CTRL, 32'h0);
      halted_seen = 1'b0;
      accepted    = 1'b0;
      for (int i = 0; i < 40 && !(halted_seen && accepted); i++) begin
        ahb_access(20'h3_6000 + 20'(8 * test_range(0, 127)), 1'b0, '0, data, error);
        if (error && halted_seen)
          fail("memory read refused after STATUS.HALTED read 1");
        accepted = accepted | ~error;
        ahb_access(REG_STATUS, 1'b0, '0, status, error);
        if (error)
          fail("STATUS read after clearing ENABLE answered ERROR");
        else if (status[0])
          halted_seen = 1'b1;
        else if (accepted)
          fail("memory read answered OKAY while STATUS.HALTED is 0");
      end
      if (!halted_seen || !accepted)
        fail("no memory read answered OKAY after clearing ENABLE");
      wait_engine(budget, program_name);
    end else begin
      // register reads during the run, and memory reads that must be refused
      while (!eng_done) begin
        ahb_access(REG_STATUS, 1'b0, '0, status, error);
        if (error)
          fail("STATUS read during the run answered ERROR");
        else if (status[0])
          fail("STATUS.HALTED high while ENABLE is set");
        if (traffic == 2) begin
          ahb_access(20'h1_6000 + 20'(8 * test_range(0, 127)), 1'b0, '0, data, error);
          if (!error)
            fail("net-store read while not halted answered OKAY");
        end
        if (traffic == 3)
          fabric_reset_during_run();
      end
    end
    write_ok(REG_CTRL, 32'h0);
    wait_halted(program_name);
    read_check(REG_STATUS, 32'h1, 32'hF, "STATUS after the run");
    if (cyc_active !== 1'b0 || cyc_idle !== 1'b0)
      fail($sformatf("cyc_active %b cyc_idle %b while halted", cyc_active, cyc_idle));
    read_check(REG_CYCLES, cycles, '1, "CYCLES");
    read_check(REG_EVALS, expect_evals, '1, "EVALS");
    // Where cyc_idle ends a cycle depends on the tile's level scan, which the model does not
    // time, so in idle mode CLOCKS must match the steps seen on cyc_step instead.
    if (mode == MODE_IDLE) begin
      read_check(REG_CLOCKS, 32'(eng_steps_seen), '1, "CLOCKS");
    end else begin
      read_check(REG_CLOCKS, expect_clocks, '1, "CLOCKS");
      if (eng_steps_seen != int'(expect_clocks))
        fail($sformatf("%0d steps seen on cyc_step, the model issues %0d", eng_steps_seen,
                       expect_clocks));
    end
    check_expect(program_name);
  endtask

  // Steps that clusters did not gate in cycles 0 to n
  function automatic int opened_through(input int n);
    int count;
    count = 0;
    for (int i = 0; i < (n + 1) * (steps + 1); i++)
      count += $countones(open_image[i][3:0]);
    return count;
  endfunction

  // Register values after a reset of the eval domain
  task automatic check_eval_reset_values(input string what);
    read_check(REG_CTRL, 32'h0, 32'h3, {what, ": CTRL"});
    read_check(REG_STATUS, 32'h5, 32'hF, {what, ": STATUS"});
    read_check(REG_CYCLES, 32'h0, '1, {what, ": CYCLES"});
    read_check(REG_EVALS, 32'h0, '1, {what, ": EVALS"});
    read_check(REG_CLOCKS, 32'h0, '1, {what, ": CLOCKS"});
  endtask

  // Resets

  task automatic eval_reset_pulse(input int length);
    clear_of_edges();
    eval_rst_n = 1'b0;
    engine_abort();
    repeat (length) @(posedge eval_clk);
    #(eval_period * 0.3);
    clear_of_edges();
    if (cyc_active !== 1'b0 || cyc_idle !== 1'b0)
      fail($sformatf("cyc_active %b cyc_idle %b at the end of an eval reset", cyc_active,
                     cyc_idle));
    eval_rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(input int length);
    clear_of_edges();
    fabric_rst_n = 1'b0;
    repeat (length) @(posedge fabric_clk);
    #(fabric_period * 0.4);
    clear_of_edges();
    fabric_rst_n = 1'b1;
  endtask

  // Both pins low together for at least 16 eval and 8 fabric clocks
  task automatic both_reset_pulse();
    clear_of_edges();
    eval_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    engine_abort();
    fork
      repeat (16) @(posedge eval_clk);
      repeat (8) @(posedge fabric_clk);
    join
    #0.2;
    clear_of_edges();
    if (cyc_active !== 1'b0 || cyc_idle !== 1'b0)
      fail("cyc_active or cyc_idle high at the end of the resets");
    eval_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
  endtask

  task automatic pulse(input int kind);
    if (kind == RESET_EVAL)
      eval_reset_pulse(16);
    else if (kind == RESET_FABRIC)
      fabric_reset_pulse(8);
    else
      both_reset_pulse();
  endtask

  // First access after a reset: STATUS, which needs the eval domain. After a fabric reset it
  // must be answered OKAY at once; after an eval reset ERROR is allowed until the release has
  // crossed to the fabric side.
  task automatic first_access(input int kind, input bit check_value,
                              input logic [3:0] status_expected, input string what);
    logic [31:0] status;
    int          refused;
    if (kind == RESET_FABRIC) begin
      read_ok(REG_STATUS, status);
      refused = 0;
    end else begin
      read_after_reset(REG_STATUS, status, refused);
    end
    if (check_value && status[3:0] !== status_expected)
      fail($sformatf("%s: STATUS = %08h after the reset, expected %h", what, status,
                     status_expected));
    if (refused > 4)
      fail($sformatf("%s: %0d transfers refused after the reset", what, refused));
  endtask

  // One reset landing in each fabric clock of a transfer to a net-store chunk, for writes and
  // reads, with the first access after the reset and a check that the transfer took effect
  // once or not at all.
  task automatic reset_sweep(input int kind, input string what);
    logic [19:0] addr;
    logic [31:0] current;
    logic [31:0] fresh;
    logic [31:0] third;
    logic [31:0] data;
    int          tag;
    int          refused;
    bit          write;
    string       name;
    string       answers[2];
    addr = 20'h1_63F8 + 20'(4 * (seed % 2));
    answers[0] = "";
    answers[1] = "";
    read_ok(addr, current);
    for (int offset = -1; offset <= 15; offset++)
      for (int direction = 0; direction < 2; direction++) begin
        write = (direction == 0);
        fresh = test_random();
        name  = $sformatf("%s, %s, reset in clock %0d", what, write ? "write" : "read", offset);
        @(posedge fabric_clk);
        ahb_issue(addr, write, fresh, 3'b010, 1'b1, 1'b1, tag);
        // presented on the next falling edge and taken at the rising edge after it, which
        // starts data clock 0
        if (offset < 0) begin
          #(fabric_period * (0.6 + 0.3 * real'(test_random() % 1000) / 1000.0));
        end else begin
          @(posedge fabric_clk);
          repeat (offset) @(posedge fabric_clk);
          #(fabric_period * (0.1 + 0.8 * real'(test_random() % 1000) / 1000.0));
        end
        pulse(kind);

        // the transfer in flight
        if (kind == RESET_EVAL) begin
          ahb_wait(tag);
          if (!result_error[tag] && result_time[tag] > eval_reset_reached)
            fail($sformatf("%s: OKAY after the eval reset reached the fabric side", name));
          if (result_error[tag] && result_time[tag] < eval_reset_reached + fabric_period)
            fail($sformatf("%s: ERROR before the eval reset reached the fabric side", name));
          if (!result_error[tag] && !write && result_rdata[tag] !== current)
            fail($sformatf("%s: read %08h, expected %08h", name, result_rdata[tag], current));
        end else if (!result_done[tag]) begin
          fail($sformatf("%s: transfer neither finished nor dropped", name));
        end
        answers[direction] = {answers[direction], !result_done[tag] ? "?" : result_lost[tag] ? "-"
                              : result_error[tag] ? "E" : "O"};

        // the first access after the reset
        if (kind == RESET_FABRIC)
          read_ok(addr, data);
        else
          read_after_reset(addr, data, refused);
        if (write && result_done[tag] && !result_error[tag] && !result_lost[tag]
            && data !== fresh)
          fail($sformatf("%s: the answered write is lost (%08h, expected %08h)", name, data,
                         fresh));
        else if (write && kind == RESET_BOTH && offset <= 0 && data !== current)
          fail($sformatf("%s: a transfer was carried out across both resets", name));
        else if (data !== current && !(write && data === fresh))
          fail($sformatf("%s: chunk reads %08h, expected %08h%s", name, data, current,
                         write ? $sformatf(" or %08h", fresh) : ""));

        // no late copy of the transfer
        third = test_random();
        write_ok(addr, third);
        read_check(addr, third, '1, {name, ": write after the reset"});
        current = third;
        if (kind != RESET_FABRIC)
          read_check(REG_STATUS, 32'h5, 32'hF, {name, ": STATUS"});
      end
    // one letter per landing clock from -1: O answered OKAY, E ERROR, - dropped by the reset
    $display("%s sweep: writes %s, reads %s", what, answers[0], answers[1]);
  endtask

  // Random traffic over registers and scratch memory, with the reset landing somewhere in it
  task automatic random_traffic_and_reset(input int kind, input int count, input string what);
    int          tag;
    int          pick;
    int          landing;
    logic [19:0] addr;
    logic [2:0]  size;
    bit          write;
    landing = test_range(count / 4, count - 1);
    for (int i = 0; i < count; i++) begin
          pick  = test_range(0, 9);
          write = test_random_bit();
          size  = 3'b010;
          case (pick)
            0: addr = 20'(test_range(0, 7) * 4);
            1: addr = REG_STEPS;
            2: addr = 20'h1_6000 + 20'((test_range(0, 3) << 16) + 4 * test_range(0, 255));
            3: addr = 20'h1_0000 + 20'((test_range(0, 3) << 16) + 16'h1000 * test_range(0, 5)
                      + 16 * test_range(224, 255) + 4 * test_range(0, 3));
            4: addr = 20'h5_0000 + 20'(16'h1000 * test_range(0, 6) + 16 * test_range(224, 255)
                      + 4 * test_range(0, 3));
            5: addr = 20'h1_7000 + 20'((test_range(0, 3) << 16) + 32 * test_range(60, 63)
                      + 4 * test_range(0, 7));
            6: addr = 20'(test_random()) | 20'h6_0000;
            7: begin
              addr = REG_STEPS;
              size = 3'(test_range(0, 1));
            end
            8: addr = REG_CTRL;
            default: addr = REG_STATUS;
          endcase
          if (pick == 8 || pick == 1) write = 1'b1;
          ahb_issue(addr, write, (pick == 8) ? (test_random() & 32'h3) : test_random(), size,
                    1'b1, 1'b1, tag);
          if (test_random() % 4 != 0)
            ahb_wait(tag);
          repeat (test_range(0, 2)) @(posedge fabric_clk);
          if (i == landing) begin
            pulse(kind);
            break;
          end
    end
    ahb_wait(tag);
    repeat (4) @(posedge fabric_clk);
  endtask

  // Fabric resets while cycles run: the eval domain must not notice
  task automatic fabric_reset_during_run();
    logic [31:0] data;
    int          tag;
    repeat (test_range(20, 120)) @(posedge fabric_clk);
    if (eng_done)
      return;
    ahb_issue(REG_CTRL, 1'b0, '0, 3'b010, 1'b1, 1'b1, tag);
    repeat (test_range(0, 14)) @(posedge fabric_clk);
    #(fabric_period * 0.37);
    fabric_reset_pulse(8);
    read_ok(REG_CTRL, data);
    if (data[0] !== 1'b1)
      fail($sformatf("CTRL = %08h after a fabric reset during the run, ENABLE lost", data));
  endtask

  // Tests

  task automatic check_power_up_values();
    read_check(REG_CTRL, 32'h0, 32'h3, "CTRL reset value");
    read_check(REG_STATUS, 32'h5, 32'hF, "STATUS reset value");
    read_check(REG_STEPS, 32'h0, 32'hFF, "STEPS reset value");
    read_check(REG_HOLDOFF, 32'h0, 32'hFF, "HOLDOFF reset value");
    read_check(REG_CYCLES, 32'h0, '1, "CYCLES reset value");
    read_check(REG_EVALS, 32'h0, '1, "EVALS reset value");
    read_check(REG_CLOCKS, 32'h0, '1, "CLOCKS reset value");
    read_check(REG_GUARD, 32'h0, 32'hFF, "ENDGUARD reset value");
  endtask

  // Any memory write sets the full-evaluation flag again
  task automatic check_write_sets_full();
    logic [31:0] data;
    read_check(REG_STATUS, 32'h1, 32'hF, "STATUS before a memory write");
    read_ok(20'h1_6000, data);
    write_ok(20'h1_6000, data);
    read_check(REG_STATUS, 32'h5, 32'hF, "STATUS after a memory write");
  endtask

  task automatic report_cycles(input string label);
    string line;
    line = "";
    for (int c = 0; c < cycles; c++)
      line = {line, $sformatf(" %0d", eng_cycle_last[c])};
    $display("%s: last step of each cycle:%s", label, line);
  endtask

  task automatic test_program(input bit first);
    int mode;
    int worst;
    int latency;
    real ratio;
    logic [31:0] evals;
    logic [31:0] clocks;
    mode = flags[1] ? MODE_IDLE : flags[0] ? MODE_ENDS : MODE_PLAIN;
    eng_far = (program_name == "holdoff" || flags[2]);
    if (eng_far)
      build_far_model();
    // a request in the full-evaluation cycle, and one below ENDGUARD, must change nothing
    if (test == "first_cycle") begin
      eng_extra_cycle = 0;
      eng_extra_k = 3;
    end
    if (test == "endreq") begin
      eng_guard = 2;
      eng_extra_cycle = 1;
      eng_extra_k = 1;
    end
    // the bench answers cyc_idle within one clock, which is its round trip
    if (mode == MODE_IDLE)
      eng_guard = 1;
    if (first)
      check_power_up_values();
    run_program(mode, 1'b0, (test == "workload") ? 2 : flags[2] ? 4 : 0);
    report_cycles(program_name);

    if (test == "workload") begin
      read_ok(REG_EVALS, evals);
      read_ok(REG_CLOCKS, clocks);
      ratio = (clocks == 0) ? 0.0 : real'(evals) / real'(clocks);
      $display("FIGURE lut_evals_per_cycle %0.3f", ratio);
      if (ratio < 64.0)
        fail($sformatf("LUT evaluations per clock %0.3f, expected 64", ratio));
    end

    if (test == "first_cycle") begin
      latency = eng_cycle_start[0] - 1 - eng_run_clock;
      $display("FIGURE first_step_latency_clocks %0d", latency);
      if (latency != 5)
        fail($sformatf("step 0 issued in clock %0d after the edge sampling cyc_run, expected 4",
                       latency - 1));
    end

    // a program with deadlines has its cycle ends checked rather than reported
    for (int c = 1; c < cycles && !flags[5]; c++)
      if (eng_cycle_last[c - 1] < steps)
        $display("FIGURE %s_restart_gap_cycle%0d_clocks %0d", program_name, c, eng_gap[c]);

    if (mode == MODE_IDLE) begin
      worst = 0;
      for (int c = 1; c < cycles; c++) begin
        if (active_image[c] == NONE) begin
          if (eng_cycle_last[c] >= steps)
            fail($sformatf("quiet cycle %0d was not ended early: steps 0 to %0d issued, cyc_idle %s",
                           c, eng_cycle_last[c], eng_idle_seen[c] ? "was high" : "never high"));
          if (eng_cycle_last[c] > worst)
            worst = eng_cycle_last[c];
        end else if (eng_cycle_last[c] < steps && eng_cycle_last[c] <= int'(active_image[c])) begin
          fail($sformatf("cycle %0d ended at step %0d before its last active step %0d", c,
                         eng_cycle_last[c], active_image[c]));
        end
        // cyc_idle held low after the work that the levels leave, so the end came too late
        if (late_image[c] != NONE && eng_cycle_last[c] > int'(late_image[c]))
          fail($sformatf("cycle %0d ended at step %0d, after step %0d, by which its work is over",
                         c, eng_cycle_last[c], late_image[c]));
      end
      for (int c = 1; c < cycles && !flags[5]; c++)
        $display("FIGURE %s_cycle%0d_last_step %0d", program_name, c, eng_cycle_last[c]);
      if (program_name == "quiet")
        $display("FIGURE quiet_cycle_last_step_max %0d", worst);
    end

    if (program_name == "exchange")
      check_exchange_latency();

    check_write_sets_full();
  endtask

  // Cluster 0 step 5 results go out on port bits 47:32 and land in cluster 1 with step 9;
  // cluster 1 step 10 inverts them and its results go out on bits 31:16.
  task automatic check_exchange_latency();
    int first;
    int second;
    logic [15:0] sent;
    logic [15:0] derived;
    for (int c = 0; c < cycles; c++) begin
      first   = c * (steps + 1) + 5;
      second  = c * (steps + 1) + 10;
      sent    = eng_xout_seen[first][47:32];
      derived = eng_xout_seen[second][31:16];
      if (derived !== ~sent)
        fail($sformatf("cycle %0d: cluster 1 step 10 result %04h is not the inverse of cluster 0 step 5 result %04h",
                       c, derived, sent));
      if (eng_xout_clock[second] - eng_xout_clock[first] > 6)
        fail($sformatf("cycle %0d: dependent result on xout %0d clocks after its source", c,
                       eng_xout_clock[second] - eng_xout_clock[first]));
    end
    $display("FIGURE exchange_dependency_clocks %0d", eng_xout_clock[10] - eng_xout_clock[5]);
  endtask

  // STATUS.HALTED rises 11 clocks after the clock that issues the last step, once its
  // outbound bits have been on xout and the exchange has emptied. A register read samples the
  // tile a fixed number of eval clocks after the clock in which the master presents it, because
  // the two clocks keep their phase. That number is found from a CLOCKS read while steps issue, and each trial then
  // presents a STATUS read that samples 8 to 11 clocks after the last step of a cycle that
  // ENABLE no longer follows.
  task automatic check_halted_timing();
    int    tag;
    int    latency;
    int    first;
    int    last;
    int    target;
    int    after;
    int    rise;
    string line;

    write_ok(REG_CTRL, 32'h2);
    write_ok(REG_CTRL, 32'h1);
    @(posedge eval_clk);
    engine_start(1, MODE_PLAIN, 1'b0);
    while (eng_cycle < 0)
      @(posedge eval_clk);
    first = eng_cycle_start[0] - 1;
    ahb_issue(REG_CLOCKS, 1'b0, '0, 3'b010, 1'b1, 1'b1, tag);
    ahb_wait(tag);
    latency = first + int'(result_rdata[tag]) - result_clock[tag];
    if (result_error[tag] || result_rdata[tag] == 0 || int'(result_rdata[tag]) > steps)
      fail($sformatf("CLOCKS read during a cycle: %08h", result_rdata[tag]));
    wait_engine(steps + 400, "cycle before the HALTED trials");

    line = "";
    rise = 99;
    for (int trial = 0; trial < 4; trial++) begin
      write_ok(REG_CTRL, 32'h1);
      repeat (1 + trial % 2) @(posedge eval_clk);
      engine_start(1, MODE_PLAIN, 1'b0);
      while (eng_cycle < 0)
        @(posedge eval_clk);
      first = eng_cycle_start[0] - 1;
      last = first + steps;
      write_ok(REG_CTRL, 32'h0);
      target = last + 8 + 2 * (trial / 2) - latency;
      @(posedge fabric_clk);
      if (eng_clock + 1 > target)
        fail($sformatf("HALTED trial %0d: ENABLE cleared too late in the cycle", trial));
      while (eng_clock + 1 < target)
        @(posedge fabric_clk);
      ahb_issue(REG_STATUS, 1'b0, '0, 3'b010, 1'b1, 1'b1, tag);
      ahb_wait(tag);
      after = result_clock[tag] + latency - last;
      line = {line, $sformatf(" %0d:%0d", after, result_rdata[tag][0])};
      if (result_error[tag])
        fail("STATUS read after the last step answered ERROR");
      else if (result_rdata[tag][0] && after <= 10)
        fail($sformatf("STATUS.HALTED read 1 %0d clocks after the last step was issued", after));
      else if (!result_rdata[tag][0] && after >= 11)
        fail($sformatf("STATUS.HALTED read 0 %0d clocks after the last step was issued", after));
      else if (result_rdata[tag][0] && after < rise)
        rise = after;
      wait_engine(steps + 400, "HALTED trial");
      wait_halted("HALTED trial");
    end
    $display("HALTED after the last step (clocks:value):%s, read latency %0d clocks", line,
             latency);
    $display("FIGURE halted_rise_clocks %0d", rise);
  endtask

  // loadback: load, read back, reload, refused transfers, IDLE and back-to-back transfers
  logic [31:0] shadow [int];

  task automatic shadow_read(input logic [19:0] addr);
    logic [31:0] data;
    read_ok(addr, data);
    shadow[int'(addr)] = data;
  endtask

  task automatic check_shadow(input string what);
    logic [31:0] data;
    foreach (shadow[addr]) begin
      read_ok(20'(addr), data);
      if (data !== shadow[addr])
        fail($sformatf("%s: %05h = %08h, expected %08h", what, addr, data, shadow[addr]));
    end
  endtask

  // A staged word: the memory keeps the old word until its last chunk is written
  task automatic reload_word(input logic [19:0] base, input int count, input int order[8],
                             input logic [31:0] keep_mask, input string what);
    logic [31:0] fresh[8];
    for (int q = 0; q < count; q++) begin
      shadow_read(base + 20'(4 * q));
      fresh[q] = test_random();
    end
    for (int n = 0; n < count - 1; n++) begin
      write_ok(base + 20'(4 * order[n]), fresh[order[n]]);
      read_check(base + 20'(4 * order[n]), shadow[int'(base) + 4 * order[n]], '1,
                 {what, ": memory changed before the last chunk"});
    end
    write_ok(base + 20'(4 * (count - 1)), fresh[count - 1]);
    for (int q = 0; q < count; q++) begin
      read_check(base + 20'(4 * q), fresh[q] & keep_mask, '1, {what, ": after the last chunk"});
      shadow[int'(base) + 4 * q] = fresh[q] & keep_mask;
    end
  endtask

  task automatic test_load();
    logic [31:0] data;
    logic [31:0] value;
    bit          error;
    int          tags[6];
    logic [19:0] net;
    logic [19:0] offsets[9];
    check_power_up_values();
    load_program(1'b0);
    check_expect("loadback");
    for (int i = 0; i < expect_pairs; i++)
      shadow[int'(expect_image[2 * i][19:0])] = expect_image[2 * i + 1];
    shadow.delete(int'(REG_STATUS));

    // reload words in every memory, chunks in mixed order
    for (int c = 0; c < 4; c++) begin
      reload_word(20'((c + 1) << 16) + 20'(16'h1000 * ((c + 2) % 6) + 16 * 255), 4,
                  '{2, 0, 1, 0, 0, 0, 0, 0}, '1, $sformatf("cluster %0d schedule", c));
      reload_word(20'((c + 1) << 16) + 20'h7000 + 20'(32 * 63), 8, '{6, 0, 5, 1, 4, 2, 3, 0}, '1,
                  $sformatf("cluster %0d mask", c));
      reload_word(20'((c + 1) << 16) + 20'h7800 + 20'(4 * 17), 1, '{0, 0, 0, 0, 0, 0, 0, 0}, 32'h0FFF_FFFF,
                  $sformatf("cluster %0d level word", c));
      net = 20'((c + 1) << 16) + 20'h6000 + 20'(8 * (5 + 30 * c));
      shadow_read(net);
      shadow_read(net + 4);
      value = test_random();
      write_ok(net + 4, value);
      shadow[int'(net) + 4] = value;
      read_check(net + 4, value, '1, "net-store chunk 1 alone");
      read_check(net, shadow[int'(net)], '1, "net-store chunk 0 kept");
    end
    reload_word(20'h5_0000 + 20'(16'h1000 * 6 + 16 * 255), 4, '{1, 2, 0, 0, 0, 0, 0, 0}, '1,
                "exchange schedule");

    // refused transfers, with no effect
    write_ok(REG_STEPS, 32'h2A);
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(REG_STEPS, 1'b1, 3'(size), "size");
        expect_error(REG_STEPS, 1'b0, 3'(size), "size");
        expect_error(20'h3_6010, 1'b1, 3'(size), "size");
      end
    for (int low = 1; low < 4; low++) begin
      expect_error(REG_STEPS + 20'(low), 1'b1, 3'b010, "unaligned");
      expect_error(REG_STEPS + 20'(low), 1'b0, 3'b010, "unaligned");
      expect_error(20'h2_6008 + 20'(low), 1'b1, 3'b010, "unaligned");
      expect_error(20'h2_0000 + 20'(low), 1'b0, 3'b010, "unaligned");
    end
    read_check(REG_STEPS, 32'h2A, 32'hFF, "STEPS after refused writes");
    for (int region = 6; region < 16; region++) begin
      expect_error(20'(region << 16), 1'b0, 3'b010, "unmapped region");
      expect_error(20'(region << 16) + 20'h6000, 1'b1, 3'b010, "unmapped region");
      expect_error(20'(region << 16) + 20'hFFFC, 1'b1, 3'b010, "unmapped region");
    end
    offsets = '{20'h0_0020, 20'h0_0024, 20'h0_0040, 20'h0_0108, 20'h0_1008, 20'h0_8008,
                20'h0_FFFC, 20'h0_003C, 20'h0_0400};
    for (int i = 0; i < 9; i++) begin
      expect_error(offsets[i], 1'b0, 3'b010, "unmapped register");
      expect_error(offsets[i], 1'b1, 3'b010, "unmapped register");
    end
    read_check(REG_STEPS, 32'h2A, 32'hFF, "STEPS after unmapped writes");
    write_ok(REG_GUARD, 32'hFFFF_FFA7);
    read_check(REG_GUARD, 32'hA7, 32'hFF, "ENDGUARD");
    write_ok(REG_GUARD, 32'h0);
    // some of these alias mapped words if the decoder ignores high offset bits
    for (int c = 1; c <= 5; c++) begin
      if (c == 5)
        offsets = '{20'h7000, 20'h7400, 20'h7FFC, 20'h8000, 20'hC000, 20'hFFFC, 20'h7010,
                    20'hA000, 20'hF000};
      else
        offsets = '{20'h6400, 20'h6800, 20'h6FFC, 20'h7900, 20'h7C00, 20'h7FFC, 20'h8000,
                    20'hB000, 20'hFFFC};
      for (int i = 0; i < 9; i++) begin
        expect_error(20'(c << 16) + offsets[i], 1'b0, 3'b010, "unmapped offset");
        expect_error(20'(c << 16) + offsets[i], 1'b1, 3'b010, "unmapped offset");
      end
    end
    for (int r = 0; r < 4; r++) begin
      logic [19:0] ro;
      ro = (r == 0) ? REG_STATUS : (r == 1) ? REG_CYCLES : (r == 2) ? REG_EVALS : REG_CLOCKS;
      expect_error(ro, 1'b1, 3'b010, "read-only register");
    end
    read_check(REG_STATUS, 32'h5, 32'hF, "STATUS after refused writes");
    read_check(REG_CYCLES, 32'h0, '1, "CYCLES after refused writes");
    read_check(REG_EVALS, 32'h0, '1, "EVALS after refused writes");
    read_check(REG_CLOCKS, 32'h0, '1, "CLOCKS after refused writes");

    // memories are refused while not halted
    shadow_read(20'h1_6000);
    shadow_read(20'h5_0000);
    shadow_read(20'h4_7800 + 20'(4 * 17));
    write_ok(REG_CTRL, 32'h1);
    read_check(REG_STATUS, 32'h4, 32'hF, "STATUS with ENABLE set");
    expect_error(20'h1_6000, 1'b0, 3'b010, "memory read while not halted");
    expect_error(20'h1_6000, 1'b1, 3'b010, "memory write while not halted");
    expect_error(20'h5_0000, 1'b1, 3'b010, "memory write while not halted");
    expect_error(20'h4_7800 + 20'(4 * 17), 1'b1, 3'b010, "memory write while not halted");
    read_check(REG_STEPS, 32'h2A, 32'hFF, "register read while not halted");
    write_ok(REG_CTRL, 32'h3);
    read_check(REG_CTRL, 32'h1, 32'h3, "CTRL with CLEAR written");
    write_ok(REG_CTRL, 32'h0);
    wait_halted("ENABLE cleared");

    // IDLE and unselected transfers change nothing and get a zero-wait OKAY
    ahb_issue(REG_STEPS, 1'b1, 32'h77, 3'b010, 1'b0, 1'b1, tags[0]);
    ahb_issue(REG_STEPS, 1'b1, 32'h78, 3'b010, 1'b1, 1'b0, tags[1]);
    ahb_issue(20'h9_0000, 1'b1, 32'h79, 3'b010, 1'b0, 1'b1, tags[2]);
    ahb_issue(REG_STEPS, 1'b1, 32'h7A, 3'b000, 1'b0, 1'b1, tags[3]);
    for (int i = 0; i < 4; i++) begin
      ahb_wait(tags[i]);
      if (result_error[tags[i]] || result_waits[tags[i]] != 0)
        fail($sformatf("IDLE or unselected transfer %0d: ERROR %b, %0d wait states", i,
                       result_error[tags[i]], result_waits[tags[i]]));
    end
    read_check(REG_STEPS, 32'h2A, 32'hFF, "STEPS after IDLE transfers");

    // back to back: each read sees the write just before it
    net = 20'h4_6100;
    ahb_issue(REG_STEPS, 1'b1, 32'h11, 3'b010, 1'b1, 1'b1, tags[0]);
    ahb_issue(REG_STEPS, 1'b0, '0, 3'b010, 1'b1, 1'b1, tags[1]);
    ahb_issue(net, 1'b1, 32'hA5A5_0F0F, 3'b010, 1'b1, 1'b1, tags[2]);
    ahb_issue(net, 1'b0, '0, 3'b010, 1'b1, 1'b1, tags[3]);
    ahb_issue(20'hF_0000, 1'b0, '0, 3'b010, 1'b1, 1'b1, tags[4]);
    ahb_issue(REG_HOLDOFF, 1'b0, '0, 3'b010, 1'b1, 1'b1, tags[5]);
    for (int i = 0; i < 6; i++)
      ahb_wait(tags[i]);
    if (result_error[tags[0]] || result_error[tags[1]] || result_rdata[tags[1]][7:0] != 8'h11)
      fail($sformatf("back-to-back STEPS write and read: %b %b %08h", result_error[tags[0]],
                     result_error[tags[1]], result_rdata[tags[1]]));
    if (result_error[tags[2]] || result_error[tags[3]] || result_rdata[tags[3]] != 32'hA5A5_0F0F)
      fail($sformatf("back-to-back memory write and read: %b %b %08h", result_error[tags[2]],
                     result_error[tags[3]], result_rdata[tags[3]]));
    if (!result_error[tags[4]])
      fail("back-to-back unmapped read answered OKAY");
    if (result_error[tags[5]] || result_rdata[tags[5]][7:0] != shadow[int'(REG_HOLDOFF)][7:0])
      fail($sformatf("read after an ERROR, back to back: %b %08h", result_error[tags[5]],
                     result_rdata[tags[5]]));
    shadow[int'(net)] = 32'hA5A5_0F0F;
    shadow[int'(REG_STEPS)] = 32'h11;

    read_check(REG_STATUS, 32'h5, 32'hF, "STATUS at the end");
    check_shadow("final read-back");
  endtask

  // An eval reset or both resets in a running cycle, then one cycle without any memory write,
  // which must evaluate every level
  task automatic reset_in_running_cycle(input int kind, input string what);
    int          wait_clocks;
    logic [19:0] word;
    write_ok(REG_CTRL, 32'h0);
    wait_halted("before the reset in a running cycle");
    load_program(1'b1);
    write_ok(REG_STEPS, steps);
    write_ok(REG_HOLDOFF, holdoff);
    write_ok(REG_CTRL, 32'h1);
    @(posedge eval_clk);
    engine_start(cycles, MODE_PLAIN, 1'b1);
    wait_clocks = test_range(steps + 8, 2 * steps);
    repeat (wait_clocks) @(posedge eval_clk);
    if (!eng_on)
      fail($sformatf("%s: cycles ended before the reset", what));
    #(eval_period * 0.4);
    if (kind == RESET_EVAL)
      eval_reset_pulse(16 + test_range(0, 8));
    else
      both_reset_pulse();
    first_access(kind, 1'b1, 4'h5, {what, " in a running cycle"});
    check_eval_reset_values({what, " in a running cycle"});

    write_ok(REG_STEPS, steps);
    write_ok(REG_HOLDOFF, holdoff);
    write_ok(REG_CTRL, 32'h1);
    @(posedge eval_clk);
    engine_start(1, MODE_PLAIN, 1'b0);
    wait_engine(steps + 400, "cycle after reset");
    write_ok(REG_CTRL, 32'h0);
    wait_halted("cycle after reset");
    read_check(REG_CYCLES, 32'h1, '1, {what, ": CYCLES after the next cycle"});
    read_check(REG_CLOCKS, steps + 1, '1, {what, ": CLOCKS after the next cycle"});
    read_check(REG_EVALS, 64 * (steps + 1), '1,
               {what, ": EVALS of the next cycle (every level evaluated)"});
    read_check(REG_STATUS, 32'h1, 32'hF, {what, ": STATUS after the next cycle"});

    // staged chunks do not survive the reset
    word = 20'h2_0000 + 20'(16'h1000 * 3 + 16 * 250);
    write_ok(word, 32'h1111_1111);
    write_ok(word + 4, 32'h2222_2222);
    write_ok(word + 8, 32'h3333_3333);
    pulse(kind);
    first_access(kind, 1'b1, 4'h5, {what, " with staged chunks"});
    write_ok(word + 12, 32'h4444_4444);
    read_check(word, 32'h0, '1, {what, ": staged chunk 0"});
    read_check(word + 4, 32'h0, '1, {what, ": staged chunk 1"});
    read_check(word + 8, 32'h0, '1, {what, ": staged chunk 2"});
    read_check(word + 12, 32'h4444_4444, '1, {what, ": last chunk"});
  endtask

  // Test mode bypasses the reset synchronizers: each pin acts on its logic directly
  task automatic test_mode_resets();
    int          tag;
    int          guard;
    logic [19:0] word;
    clear_of_edges();
    test_mode = 1'b1;

    // fabric reset ends a stretched data phase at the next fabric edges
    @(posedge fabric_clk);
    ahb_issue(REG_STATUS, 1'b0, '0, 3'b010, 1'b1, 1'b1, tag);
    guard = 0;
    while (ahb_hreadyout !== 1'b0 && guard < 40) begin
      @(posedge fabric_clk);
      guard = guard + 1;
    end
    #(fabric_period * 0.3);
    clear_of_edges();
    fabric_rst_n = 1'b0;
    repeat (2) @(posedge fabric_clk);
    #0.1;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("test mode: hreadyout %b hresp %b two fabric clocks into a fabric reset",
                     ahb_hreadyout, ahb_hresp));
    repeat (6) @(posedge fabric_clk);
    #(fabric_period * 0.4);
    clear_of_edges();
    fabric_rst_n = 1'b1;
    read_check(REG_STEPS, 32'h5A, 32'hFF, "test mode: STEPS kept through a fabric reset");

    // eval reset: the fabric side refuses at once, and staged chunks are lost everywhere
    for (int region = 1; region <= 5; region++) begin
      word = 20'(region << 16) + 20'(16'h1000 * (region - 1) + 16 * 251);
      for (int q = 0; q < 3; q++)
        write_ok(word + 20'(4 * q), 32'h0101_0101 * (q + 1));
    end
    clear_of_edges();
    eval_rst_n = 1'b0;
    repeat (4) @(posedge eval_clk);
    expect_error(REG_STATUS, 1'b0, 3'b010, "test mode: STATUS read in an eval reset");
    repeat (16) @(posedge eval_clk);
    #(eval_period * 0.3);
    clear_of_edges();
    eval_rst_n = 1'b1;
    first_access(RESET_EVAL, 1'b1, 4'h5, "test mode eval reset");
    check_eval_reset_values("test mode eval reset");
    for (int region = 1; region <= 5; region++) begin
      word = 20'(region << 16) + 20'(16'h1000 * (region - 1) + 16 * 251);
      write_ok(word + 12, 32'h4444_4444);
      for (int q = 0; q < 3; q++)
        read_check(word + 20'(4 * q), 32'h0, '1,
                   $sformatf("test mode: staged chunk %0d of region %0d", q, region));
    end
    clear_of_edges();
    test_mode = 1'b0;
  endtask

  function automatic string reset_name(input int kind);
    return (kind == RESET_EVAL) ? "eval reset" : (kind == RESET_FABRIC) ? "fabric reset"
                                                                          : "both resets";
  endfunction

  // Resets around traffic and running cycles, then the program again from a reload of the
  // net store only: schedule and level memories must have survived every reset. The kinds
  // taken are all three, or the one named by the test.
  task automatic test_resets(input int low, input int high);
    check_power_up_values();

    // fabric resets while the program runs, which the eval domain must not notice
    run_program(MODE_PLAIN, 1'b0, (low <= RESET_FABRIC && high >= RESET_FABRIC) ? 3 : 0);

    for (int kind = low; kind <= high; kind++)
      if (kind != RESET_FABRIC)
        reset_in_running_cycle(kind, reset_name(kind));

    for (int kind = low; kind <= high; kind++)
      reset_sweep(kind, reset_name(kind));

    for (int kind = low; kind <= high; kind++)
      for (int i = 0; i < 2; i++) begin
        random_traffic_and_reset(kind, 30, reset_name(kind));
        first_access(kind, kind != RESET_FABRIC, 4'h5,
                     {reset_name(kind), " after random traffic"});
        if (kind != RESET_FABRIC)
          check_eval_reset_values({reset_name(kind), " after random traffic"});
      end

    // eval registers are kept through a fabric reset
    if (low <= RESET_FABRIC && high >= RESET_FABRIC) begin
      write_ok(REG_CTRL, 32'h0);
      write_ok(REG_STEPS, 32'h5A);
      fabric_reset_pulse(8);
      read_check(REG_STEPS, 32'h5A, 32'hFF, "STEPS kept through a fabric reset");
    end

    if (low == RESET_EVAL && high == RESET_BOTH)
      test_mode_resets();

    run_program(MODE_PLAIN, 1'b1, 0);
  endtask

  // Start-up

  initial begin : main
    int unsigned hash;
    string       limit;
    errors = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", eval_period))
      eval_period = 1.25;
    fabric_period = 2.5;
    hash = 32'h811C_9DC5;
    for (int i = 0; i < test.len(); i++)
      hash = (hash ^ {24'd0, test.getc(i)}) * 32'h0100_0193;
    if (!$value$plusargs("seed=%d", seed))
      seed = hash;
    // the fabric clock starts at a seed-dependent phase that is never on an eval edge
    fabric_phase = 0.05 + 0.001 * real'(seed % 525) + 0.625 * real'((seed >> 10) % 4);
    test_random_state   = seed | 32'h1;
    eval_random_state   = (seed * 32'h9E37_79B9) | 32'h1;
    fabric_random_state = (seed * 32'h85EB_CA6B) | 32'h1;
    ahb_wait_limit  = 400;
    ahb_release_gap = 2;
    ahb_next_tag    = 0;
    eng_clock       = 0;
    eng_on          = 1'b0;
    eng_done        = 1'b0;
    eng_far         = 1'b0;
    eng_extra_cycle = -1;
    eng_extra_k     = -1;
    eng_guard       = 0;
    eng_allowed     = CYCLE_SLOTS;
    eng_paced       = 1'b0;
    eng_trace       = $test$plusargs("trace");
    engine_clear_slots();

    eval_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    ahb_hsel     = 1'b0;
    ahb_htrans   = 1'b0;
    ahb_haddr    = '0;
    ahb_hwrite   = 1'b0;
    ahb_hsize    = 3'b010;
    ahb_hwdata   = '0;
    cyc_run      = 1'b0;
    cyc_end_req  = 1'b0;
    {xin3, xin2, xin1, xin0} = '0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;

    program_name = (test == "load") ? "loadback"
                   : (test.len() > 5 && test.substr(0, 4) == "reset") ? "reset" : test;
    $display("test %s, program %s, seed %0d, eval period %0.3f ns, fabric phase %0.3f ns",
             test, program_name, seed, eval_period, fabric_phase);
    read_program(program_name);
    watchdog_ns = 200000.0 + 60.0 * real'(load_pairs + expect_pairs)
                  + 6.0 * real'((cycles + 2) * (steps + 64));
    if (program_name == "reset")
      watchdog_ns = watchdog_ns * 3.0 + 200000.0;
    if ($value$plusargs("watchdog_ns=%s", limit))
      watchdog_ns = limit.atoreal();
    clocks_ready = 1'b1;

    // both resets from time 0, judged only once they have acted
    repeat (4) @(posedge eval_clk);
    eval_armed = 1'b1;
    repeat (2) @(posedge fabric_clk);
    fabric_armed = 1'b1;
    repeat (20) @(posedge eval_clk);
    #(eval_period * 0.3);
    clear_of_edges();
    eval_rst_n = 1'b1;
    @(posedge fabric_clk);
    #(fabric_period * 0.6);
    clear_of_edges();
    fabric_rst_n = 1'b1;
    first_access(RESET_BOTH, 1'b1, 4'h5, "power-up");

    if (test == "load")
      test_load();
    else if (test == "reset")
      test_resets(RESET_EVAL, RESET_BOTH);
    else if (test == "reset_eval")
      test_resets(RESET_EVAL, RESET_EVAL);
    else if (test == "reset_fabric")
      test_resets(RESET_FABRIC, RESET_FABRIC);
    else if (test == "reset_both")
      test_resets(RESET_BOTH, RESET_BOTH);
    else if (test == "workload" || test == "gating" || test == "first_cycle" || test == "endreq"
             || test == "quiet" || test == "holdoff" || test == "always" || test == "exchange"
             || test == "tracker")
      test_program(1'b1);
    else
      fail($sformatf("unknown test %s", test));

    // the quiet run goes on with the same program on moved net-store words, loaded over it
    if (test == "quiet") begin
      program_name = "quiet_moved";
      read_program(program_name);
      test_program(1'b0);
    end

    // programs loaded over the one before them, named after the test and numbered from 1
    for (int n = 1; flags[3] && total_errors() == 0; n++) begin
      program_name = $sformatf("%s_%0d", test, n);
      read_program(program_name);
      watchdog_ns = watchdog_ns + 60.0 * real'(load_pairs + expect_pairs)
                    + 6.0 * real'((cycles + 2) * (steps + 64));
      test_program(1'b0);
    end

    if (test == "tracker" && total_errors() == 0)
      check_halted_timing();

    repeat (8) @(posedge fabric_clk);
    finish_bench();
  end

  initial begin : watchdog
    wait (clocks_ready);
    while (!bench_done) begin
      #1000;
      if (!bench_done && $realtime > watchdog_ns) begin
        fail($sformatf("watchdog: the test did not end within %0.0f ns", watchdog_ns));
        finish_bench();
      end
    end
  end

  // The simulation ends when the clocks stop and no event is left
  task automatic finish_bench();
    if (bench_done)
      return;
    $display("errors: bench %0d, ring %0d, AHB protocol %0d; simulated %0.1f us", errors,
             ring_errors, ahb_errors, $realtime / 1000.0);
    if (total_errors() != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "BENCH FAIL");
    end
    bench_done = 1'b1;
    $display("BENCH PASS");
  endtask

endmodule
