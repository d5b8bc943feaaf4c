`timescale 1ps/1ps

// Behavioural model of the kit's clock gate: the enable is latched while CLK is low
module ICGx1_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;

  reg open_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      open_latch = ENA | SE;

  assign GCLK = CLK & open_latch;
endmodule

// An eval reset that cuts a register write, with the slave's state and request split as a
// reset racing the edge F1 could leave them, then a read that must complete. With late_reset,
// a fabric reset cuts the write instead, and the write must not reach the register.
module slave_split_tb;

  localparam FABRIC_HALF   = 1250;
  localparam EVAL_HALF     = 625;
  localparam DRIVE_DELAY   = 100;
  localparam RESET_LEAD    = 30;
  localparam EVAL_RESET    = 16;
  localparam WAIT_LIMIT    = 200;
  localparam CUT_LIMIT     = 20;
  localparam STEPS_ADDRESS = 20'h00008;

  localparam IDLE  = 3'd0;
  localparam ERR1  = 3'd1;
  localparam ERR2  = 3'd2;
  localparam WDATA = 3'd3;
  localparam WAIT  = 3'd5;

  reg fabric_clk = 1'b0;
  reg eval_clk = 1'b0;
  reg fabric_rst_n = 1'b0;
  reg eval_rst_n = 1'b0;

  reg        hsel = 1'b0;
  reg [19:0] haddr = 20'd0;
  reg        htrans = 1'b0;
  reg        hwrite = 1'b0;
  reg [2:0]  hsize = 3'b010;
  reg [31:0] hwdata = 32'd0;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;

  integer eval_phase;
  integer placed_split;
  integer late_reset;
  integer failures = 0;

  // Clocks, 400 MHz fabric and 800 MHz eval, with an eval phase that each run picks
  always #FABRIC_HALF fabric_clk = ~fabric_clk;
  initial begin
    if (!$value$plusargs("eval_phase=%d", eval_phase))
      eval_phase = 211;
    if (!$value$plusargs("placed_split=%d", placed_split))
      placed_split = 1;
    if (!$value$plusargs("late_reset=%d", late_reset))
      late_reset = -1;
    #(eval_phase);
    forever #EVAL_HALF eval_clk = ~eval_clk;
  end

  // Reset synchronizers as in ep_tile
  wire eval_rst_sync_n;
  wire fabric_rst_sync_n;
  wire eval_up;

  ep_reset_sync u_eval_rst_sync (
    .clk       (eval_clk),
    .arst_n    (eval_rst_n),
    .test_mode (1'b0),
    .rst_n     (eval_rst_sync_n)
  );

  ep_reset_sync u_fabric_rst_sync (
    .clk       (fabric_clk),
    .arst_n    (fabric_rst_n),
    .test_mode (1'b0),
    .rst_n     (fabric_rst_sync_n)
  );

  ep_reset_sync u_eval_up_sync (
    .clk       (fabric_clk),
    .arst_n    (eval_rst_n),
    .test_mode (1'b0),
    .rst_n     (eval_up)
  );

  // Slave and control registers
  wire         req;
  wire [19:2]  req_addr;
  wire         req_write;
  wire [31:0]  req_wdata;
  wire         ack;
  wire         rsp_error;
  wire [31:0]  rsp_rdata;

  ep_ahb_slave u_slave (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_sync_n),
    .eval_up   (eval_up),
    .scan_en   (1'b0),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hready    (hreadyout),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .req       (req),
    .req_addr  (req_addr),
    .req_write (req_write),
    .req_wdata (req_wdata),
    .ack       (ack),
    .rsp_error (rsp_error),
    .rsp_rdata (rsp_rdata)
  );

  wire         enable;
  wire         clear;
  wire [7:0]   steps;
  wire [7:0]   holdoff;
  wire [7:0]   endguard;
  wire         mem_write;
  wire [4:0]   ld_req;
  wire         ld_write;
  wire [13:0]  ld_addr;
  wire [31:0]  ld_wdata;

  ep_regs u_regs (
    .clk        (eval_clk),
    .rst_n      (eval_rst_sync_n),
    .scan_en    (1'b0),
    .req        (req),
    .req_addr   (req_addr),
    .req_write  (req_write),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .rsp_error  (rsp_error),
    .rsp_rdata  (rsp_rdata),
    .enable     (enable),
    .clear      (clear),
    .steps      (steps),
    .holdoff    (holdoff),
    .endguard   (endguard),
    .mem_write  (mem_write),
    .halted     (1'b1),
    .active     (1'b0),
    .full       (1'b0),
    .idle       (1'b1),
    .cycles     (32'd0),
    .evals      (32'd0),
    .clocks     (32'd0),
    .ld_req     (ld_req),
    .ld_write   (ld_write),
    .ld_addr    (ld_addr),
    .ld_wdata   (ld_wdata),
    .sts_rvalid (5'd0),
    .sts_rdata  (160'd0)
  );

  // Reporting
  function [63:0] slave_state_name(input [2:0] state);
    case (state)
      3'd0:    slave_state_name = "IDLE";
      3'd1:    slave_state_name = "ERR1";
      3'd2:    slave_state_name = "ERR2";
      3'd3:    slave_state_name = "WDATA";
      3'd4:    slave_state_name = "HOLD";
      3'd5:    slave_state_name = "WAIT";
      default: slave_state_name = "UNKNOWN";
    endcase
  endfunction

  function [63:0] regs_state_name(input [2:0] state);
    case (state)
      3'd0:    regs_state_name = "WAIT_LOW";
      3'd1:    regs_state_name = "READY";
      3'd2:    regs_state_name = "DECODE";
      3'd3:    regs_state_name = "LOAD";
      3'd4:    regs_state_name = "ACKED";
      default: regs_state_name = "UNKNOWN";
    endcase
  endfunction

  task fail(input [8*16-1:0] rule, input [8*160-1:0] text);
    begin
      failures = failures + 1;
      $display("FAIL %0s: %0s at %0t ps, req_q = %b, slave state = %0s, ep_regs state = %0s",
               rule, text, $time, u_slave.req_q, slave_state_name(u_slave.state),
               regs_state_name(u_regs.state));
    end
  endtask

  // AHB-Lite master, driving just after each rising edge and sampling at the edge
  task address_phase(input write, input [19:0] address);
    begin
      #DRIVE_DELAY;
      hsel   = 1'b1;
      htrans = 1'b1;
      hwrite = write;
      haddr  = address;
      @(posedge fabric_clk);
      while (!hreadyout)
        @(posedge fabric_clk);
    end
  endtask

  task data_phase(input [31:0] data, output [31:0] read_data, output error, output done);
    integer clocks;
    begin
      #DRIVE_DELAY;
      hsel   = 1'b0;
      htrans = 1'b0;
      hwdata = data;
      clocks = 0;
      done   = 1'b0;
      while (!done && clocks < WAIT_LIMIT) begin
        @(posedge fabric_clk);
        clocks = clocks + 1;
        if (hreadyout) begin
          done      = 1'b1;
          error     = hresp;
          read_data = hrdata;
        end
      end
    end
  endtask

  task transfer(input write, input [19:0] address, input [31:0] data, output [31:0] read_data,
                output error, output done);
    begin
      address_phase(write, address);
      data_phase(data, read_data, error, done);
    end
  endtask

  // The cut write's data phase must end with the two-cycle ERROR response
  task watch_cut_write;
    integer clocks;
    reg     last_resp;
    reg     ended;
    begin
      clocks    = 0;
      last_resp = 1'b0;
      ended     = 1'b0;
      while (!ended && clocks < CUT_LIMIT) begin
        @(posedge fabric_clk);
        clocks = clocks + 1;
        if (hreadyout) begin
          ended = 1'b1;
          if (!hresp)
            fail("error", "the cut write ended with OKAY");
          else if (!last_resp)
            fail("error", "the cut write's ERROR had no first cycle with hreadyout = 0");
          else
            $display("  cut write: ERROR in two cycles, ended at fabric clock %0d after F0", clocks);
        end else if (last_resp && !hresp) begin
          fail("error", "hresp fell before hreadyout rose");
        end
        last_resp = hresp;
      end
      if (!ended)
        fail("error", "the cut write did not end");
    end
  endtask

  task eval_reset_pulse;
    begin
      eval_rst_n = 1'b0;
      repeat (EVAL_RESET) @(posedge eval_clk);
      #(EVAL_HALF / 2);
      eval_rst_n = 1'b1;
    end
  endtask

  reg [31:0] read_data;
  reg        error;
  reg        done;
  integer    clocks;
  time       reset_time;
  time       edge_time;
  reg [8*160-1:0] message;

  task finish_run;
    begin
      if (late_reset >= 0)
        $sformat(message, "eval phase %0d ps, late reset %0d", eval_phase, late_reset);
      else
        $sformat(message, "eval phase %0d ps, placed split %0d", eval_phase, placed_split);
      if (failures == 0)
        $display("slave_split: PASS (%0s)", message);
      else
        $display("slave_split: FAILED (%0s)", message);
      $finish;
    end
  endtask

  // Write accepted at F0, the fabric reset falls just before F1, the edge that takes the data.
  // The master is in reset from then on and drives no valid data. With late_reset = 1 the
  // first stage of the fabric reset synchronizer resolves one clock late, so the slave takes
  // the reset at F4 and not at F3. The request must not rise, and STEPS keeps its old value.
  task fabric_cut_write;
    reg     request_seen;
    integer reset_edge;
    begin
      repeat (8) @(posedge fabric_clk);
      address_phase(1'b1, STEPS_ADDRESS);
      #DRIVE_DELAY;
      hsel   = 1'b0;
      htrans = 1'b0;
      hwdata = 32'h000000a5;
      if (u_slave.state !== WDATA || u_slave.ack_sync !== 1'b0)
        fail("bench", "the slave is not in WDATA with the acknowledge low after F0");
      request_seen = 1'b0;
      reset_edge = 0;
      fork
        begin
          #(2 * FABRIC_HALF - DRIVE_DELAY - RESET_LEAD);
          reset_time = $time;
          fabric_rst_n = 1'b0;
          hwdata = 32'hxxxxxxxx;
        end
        begin
          @(posedge fabric_clk);
          edge_time = $time;
          if (late_reset == 1) begin
            #1;
            u_fabric_rst_sync.stage1 = 1'b1;
          end
          // synchronized reset low after F2, or after F3 where it resolves late
          for (clocks = 1; clocks <= 4 && reset_edge == 0; clocks = clocks + 1) begin
            @(posedge fabric_clk);
            #1;
            if (fabric_rst_sync_n === 1'b0)
              reset_edge = clocks;
          end
        end
        begin
          repeat (12) begin
            @(posedge fabric_clk);
            #1;
            if (req === 1'b1 && !request_seen)
              fail("settle", "the request rose for the write cut by the fabric reset");
            request_seen = request_seen | (req === 1'b1);
          end
        end
      join
      if (edge_time - reset_time != RESET_LEAD)
        fail("bench", "the fabric reset did not fall just before F1");
      if (reset_edge != (late_reset == 1 ? 2 : 1))
        fail("bench", "the fabric reset did not reach the slave at the edge placed for it");

      // Release away from an edge, then read once the release has come through
      #(FABRIC_HALF);
      fabric_rst_n = 1'b1;
      repeat (6) @(posedge fabric_clk);
      transfer(1'b0, STEPS_ADDRESS, 32'd0, read_data, error, done);
      if (!done) begin
        $sformat(message,
                 "the STEPS read after the fabric reset did not complete in %0d fabric clocks",
                 WAIT_LIMIT);
        fail("hang", message);
      end
      else if (error)
        fail("response", "the STEPS read after the fabric reset ended with ERROR");
      else if (read_data !== 32'h0000005a)
        fail("settle", "STEPS took the write cut by the fabric reset");
      else
        $display("  read after the fabric reset: OKAY, STEPS = 5a, write not handed over");
    end
  endtask

  initial begin
    // Both resets, then a write and a read that prove the path
    repeat (EVAL_RESET + 4) @(posedge eval_clk);
    #(EVAL_HALF / 2);
    eval_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (8) @(posedge fabric_clk);

    transfer(1'b1, STEPS_ADDRESS, 32'h0000005a, read_data, error, done);
    if (!done || error)
      fail("bench", "the first write of STEPS did not end with OKAY");
    transfer(1'b0, STEPS_ADDRESS, 32'd0, read_data, error, done);
    if (!done || error || read_data !== 32'h0000005a)
      fail("bench", "STEPS did not read back the value written");

    if (late_reset >= 0) begin
      fabric_cut_write;
      finish_run;
    end

    // Write accepted at F0, the eval reset falls just before F1. The idle clocks let the
    // acknowledge of the read fall first, so the write goes to WDATA and not to HOLD.
    repeat (8) @(posedge fabric_clk);
    address_phase(1'b1, STEPS_ADDRESS);
    #DRIVE_DELAY;
    hsel   = 1'b0;
    htrans = 1'b0;
    hwdata = 32'h000000a5;
    if (u_slave.state !== WDATA || u_slave.ack_sync !== 1'b0)
      fail("bench", "the slave is not in WDATA with the acknowledge low after F0");
    fork
      begin
        #(2 * FABRIC_HALF - DRIVE_DELAY - RESET_LEAD);
        reset_time = $time;
        eval_reset_pulse;
      end
      begin
        @(posedge fabric_clk);
        edge_time = $time;
        // The response flops are placed as ERR1 sets them, so the split is between the state
        // and the request alone.
        if (placed_split) begin
          #1;
          u_slave.state       = ERR1;
          u_slave.req_q       = 1'b1;
          u_slave.hreadyout_q = 1'b0;
          u_slave.hresp_q     = 1'b1;
        end
      end
      watch_cut_write;
    join
    if (edge_time - reset_time != RESET_LEAD)
      fail("bench", "the eval reset did not fall just before F1");

    // Read once the release has reached the fabric side
    clocks = 0;
    while (eval_up !== 1'b1 && clocks < WAIT_LIMIT) begin
      @(posedge fabric_clk);
      clocks = clocks + 1;
    end
    if (eval_up !== 1'b1)
      fail("bench", "eval_up did not rise after the eval reset");
    repeat (4) @(posedge fabric_clk);
    transfer(1'b0, STEPS_ADDRESS, 32'd0, read_data, error, done);
    if (!done) begin
      $sformat(message, "the STEPS read after the eval reset did not complete in %0d fabric clocks",
               WAIT_LIMIT);
      fail("hang", message);
    end
    else if (error)
      fail("response", "the STEPS read after the eval reset ended with ERROR");
    else if (read_data !== 32'd0)
      fail("response", "STEPS is not 0 after the eval reset");
    else
      $display("  read after the eval reset: OKAY, STEPS = 0");

    finish_run;
  end

  initial begin
    #(2000 * 2 * FABRIC_HALF);
    fail("hang", "the run did not finish");
    finish_run;
  end

endmodule
