// altamura-ep tile: four evaluation clusters, the exchange and the top-level control
module ep_tile (
  input  wire         eval_clk,
  input  wire         eval_rst_n,
  input  wire         fabric_clk,
  input  wire         fabric_rst_n,
  input  wire         ahb_hsel,
  input  wire [19:0]  ahb_haddr,
  input  wire         ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire         ahb_hready,
  input  wire [31:0]  ahb_hwdata,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  input  wire         cyc_run,
  input  wire         cyc_end_req,
  output wire         cyc_active,
  output wire         cyc_idle,
  output wire [7:0]   cyc_step,
  input  wire [15:0]  xin0,
  input  wire [15:0]  xin1,
  input  wire [15:0]  xin2,
  input  wire [15:0]  xin3,
  output wire [15:0]  xout0,
  output wire [15:0]  xout1,
  output wire [15:0]  xout2,
  output wire [15:0]  xout3,
  input  wire [511:0] ring_in,
  output wire [511:0] ring_out,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [4:0]   scan_in,
  output wire [4:0]   scan_out
);

  // Reset synchronizers
  wire eval_rst_sync_n;
  wire fabric_rst_sync_n;
  wire eval_up;

  ep_reset_sync u_eval_rst_sync (
    .clk       (eval_clk),
    .arst_n    (eval_rst_n),
    .test_mode (test_mode),
    .rst_n     (eval_rst_sync_n)
  );

  ep_reset_sync u_fabric_rst_sync (
    .clk       (fabric_clk),
    .arst_n    (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n     (fabric_rst_sync_n)
  );

  // Eval reset as the fabric side sees it
  ep_reset_sync u_eval_up_sync (
    .clk       (fabric_clk),
    .arst_n    (eval_rst_n),
    .test_mode (test_mode),
    .rst_n     (eval_up)
  );

  // AHB-Lite slave and crossing
  wire         req;
  wire [19:2]  req_addr;
  wire         req_write;
  wire [31:0]  req_wdata;
  wire         ack;
  wire         rsp_error;
  wire [31:0]  rsp_rdata;

  ep_ahb_slave u_ahb_slave (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_sync_n),
    .eval_up   (eval_up),
    .scan_en   (scan_en),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hready    (ahb_hready),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .req       (req),
    .req_addr  (req_addr),
    .req_write (req_write),
    .req_wdata (req_wdata),
    .ack       (ack),
    .rsp_error (rsp_error),
    .rsp_rdata (rsp_rdata)
  );

  // Control registers and load bus
  wire         enable;
  wire         clear;
  wire [7:0]   steps;
  wire [7:0]   holdoff;
  wire [7:0]   endguard;
  wire         mem_write;
  wire         halted;
  wire         full;
  wire [31:0]  cycles;
  wire [31:0]  evals;
  wire [31:0]  clocks;
  wire [4:0]   ld_req;
  wire         ld_write;
  wire [13:0]  ld_addr;
  wire [31:0]  ld_wdata;
  wire [4:0]   sts_rvalid;
  wire [159:0] sts_rdata;

  ep_regs u_regs (
    .clk        (eval_clk),
    .rst_n      (eval_rst_sync_n),
    .scan_en    (scan_en),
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
    .halted     (halted),
    .active     (cyc_active),
    .full       (full),
    .idle       (cyc_idle),
    .cycles     (cycles),
    .evals      (evals),
    .clocks     (clocks),
    .ld_req     (ld_req),
    .ld_write   (ld_write),
    .ld_addr    (ld_addr),
    .ld_wdata   (ld_wdata),
    .sts_rvalid (sts_rvalid),
    .sts_rdata  (sts_rdata)
  );

  // Emulated-cycle controller
  wire         ctl_issue;
  wire [7:0]   ctl_step;
  wire         ctl_first;
  wire         ctl_full;
  wire         ctl_restart;
  wire [3:0]   sts_work;
  wire [3:0]   sts_eval;
  wire [4:0]   sts_busy;

  ep_cycle_ctrl u_cycle_ctrl (
    .clk         (eval_clk),
    .rst_n       (eval_rst_sync_n),
    .scan_en     (scan_en),
    .cyc_run     (cyc_run),
    .cyc_end_req (cyc_end_req),
    .cyc_active  (cyc_active),
    .cyc_idle    (cyc_idle),
    .cyc_step    (cyc_step),
    .enable      (enable),
    .clear       (clear),
    .steps       (steps),
    .holdoff     (holdoff),
    .endguard    (endguard),
    .mem_write   (mem_write),
    .halted      (halted),
    .full        (full),
    .cycles      (cycles),
    .evals       (evals),
    .clocks      (clocks),
    .sts_work    (sts_work),
    .sts_eval    (sts_eval),
    .sts_busy    (sts_busy),
    .ctl_issue   (ctl_issue),
    .ctl_step    (ctl_step),
    .ctl_first   (ctl_first),
    .ctl_full    (ctl_full),
    .ctl_restart (ctl_restart)
  );

  // Evaluation clusters, scan chains 0 to 3 run through them and then the exchange
  wire [63:0]  res;
  wire [63:0]  rcv;
  wire [3:0]   scan_chain1;
  wire [3:0]   scan_chain2;
  wire [3:0]   scan_chain3;
  wire [3:0]   scan_chain4;
  wire [3:0]   scan_chain5;

  ep_cluster u_cluster0 (
    .eval_clk    (eval_clk),
    .eval_rst_n  (eval_rst_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_chain1),
    .ctl_issue   (ctl_issue),
    .ctl_step    (ctl_step),
    .ctl_first   (ctl_first),
    .ctl_full    (ctl_full),
    .ctl_restart (ctl_restart),
    .ld_req      (ld_req[0]),
    .ld_write    (ld_write),
    .ld_addr     (ld_addr),
    .ld_wdata    (ld_wdata),
    .sts_rvalid  (sts_rvalid[0]),
    .sts_rdata   (sts_rdata[31:0]),
    .sts_work    (sts_work[0]),
    .sts_eval    (sts_eval[0]),
    .sts_busy    (sts_busy[0]),
    .res_out     (res[15:0]),
    .rcv_in      (rcv[15:0])
  );

  ep_cluster u_cluster1 (
    .eval_clk    (eval_clk),
    .eval_rst_n  (eval_rst_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_chain1),
    .scan_out    (scan_chain2),
    .ctl_issue   (ctl_issue),
    .ctl_step    (ctl_step),
    .ctl_first   (ctl_first),
    .ctl_full    (ctl_full),
    .ctl_restart (ctl_restart),
    .ld_req      (ld_req[1]),
    .ld_write    (ld_write),
    .ld_addr     (ld_addr),
    .ld_wdata    (ld_wdata),
    .sts_rvalid  (sts_rvalid[1]),
    .sts_rdata   (sts_rdata[63:32]),
    .sts_work    (sts_work[1]),
    .sts_eval    (sts_eval[1]),
    .sts_busy    (sts_busy[1]),
    .res_out     (res[31:16]),
    .rcv_in      (rcv[31:16])
  );

  ep_cluster u_cluster2 (
    .eval_clk    (eval_clk),
    .eval_rst_n  (eval_rst_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_chain2),
    .scan_out    (scan_chain3),
    .ctl_issue   (ctl_issue),
    .ctl_step    (ctl_step),
    .ctl_first   (ctl_first),
    .ctl_full    (ctl_full),
    .ctl_restart (ctl_restart),
    .ld_req      (ld_req[2]),
    .ld_write    (ld_write),
    .ld_addr     (ld_addr),
    .ld_wdata    (ld_wdata),
    .sts_rvalid  (sts_rvalid[2]),
    .sts_rdata   (sts_rdata[95:64]),
    .sts_work    (sts_work[2]),
    .sts_eval    (sts_eval[2]),
    .sts_busy    (sts_busy[2]),
    .res_out     (res[47:32]),
    .rcv_in      (rcv[47:32])
  );

  ep_cluster u_cluster3 (
    .eval_clk    (eval_clk),
    .eval_rst_n  (eval_rst_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_chain3),
    .scan_out    (scan_chain4),
    .ctl_issue   (ctl_issue),
    .ctl_step    (ctl_step),
    .ctl_first   (ctl_first),
    .ctl_full    (ctl_full),
    .ctl_restart (ctl_restart),
    .ld_req      (ld_req[3]),
    .ld_write    (ld_write),
    .ld_addr     (ld_addr),
    .ld_wdata    (ld_wdata),
    .sts_rvalid  (sts_rvalid[3]),
    .sts_rdata   (sts_rdata[127:96]),
    .sts_work    (sts_work[3]),
    .sts_eval    (sts_eval[3]),
    .sts_busy    (sts_busy[3]),
    .res_out     (res[63:48]),
    .rcv_in      (rcv[63:48])
  );

  // Exchange and its port registers
  wire [63:0]  port_in;
  wire [63:0]  port_out;

  ep_exchange u_exchange (
    .eval_clk   (eval_clk),
    .eval_rst_n (eval_rst_sync_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain4),
    .scan_out   (scan_chain5),
    .ctl_issue  (ctl_issue),
    .ctl_step   (ctl_step),
    .ld_req     (ld_req[4]),
    .ld_write   (ld_write),
    .ld_addr    (ld_addr),
    .ld_wdata   (ld_wdata),
    .sts_rvalid (sts_rvalid[4]),
    .sts_rdata  (sts_rdata[159:128]),
    .sts_busy   (sts_busy[4]),
    .res_in     (res),
    .port_in    (port_in),
    .rcv_out    (rcv),
    .port_out   (port_out)
  );

  ep_xport u_xport (
    .clk      (eval_clk),
    .rst_n    (eval_rst_sync_n),
    .xin0     (xin0),
    .xin1     (xin1),
    .xin2     (xin2),
    .xin3     (xin3),
    .xout0    (xout0),
    .xout1    (xout1),
    .xout2    (xout2),
    .xout3    (xout3),
    .port_in  (port_in),
    .port_out (port_out)
  );

  // Trace ring, stage 1 then stage 2
  wire [511:0] ring_mid;

  ep_ring u_ring_north (
    .clk (eval_clk),
    .d   (ring_in),
    .q   (ring_mid)
  );

  ep_ring u_ring_south (
    .clk (eval_clk),
    .d   (ring_mid),
    .q   (ring_out)
  );

  // Chain 4 (fabric_clk) is formed at scan insertion and tied off in the RTL
  assign scan_out = {1'b0, scan_chain5};

endmodule
