// Exchange partition. Word k of the schedule routes the results of step k: the step number
// is delayed to clock 6 to read the seven schedule macros, whose outputs then select the
// crossbar in clock 7 while the exchange input register holds the results of step k. The
// crossbar register drives rcv_out and port_out in clock 8.
module ep_exchange (
  input  wire         eval_clk,
  input  wire         eval_rst_n,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         test_mode,
  input  wire [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]   scan_out,
  input  wire         ctl_issue,
  input  wire [7:0]   ctl_step,
  input  wire         ld_req,
  input  wire         ld_write,
  input  wire [13:0]  ld_addr,
  input  wire [31:0]  ld_wdata,
  output wire         sts_rvalid,
  output wire [31:0]  sts_rdata,
  output wire         sts_busy,
  input  wire [63:0]  res_in,
  input  wire [63:0]  port_in,
  output wire [63:0]  rcv_out,
  output wire [63:0]  port_out
);

  wire clk = eval_clk;
  wire rst_n = eval_rst_n;

  // scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // step pipeline, clocks 1 to 8
  reg [8:1] valid;
  reg [7:0] step [1:6];
  always @(posedge clk) begin
    if (!rst_n)
      valid <= 8'd0;
    else
      valid <= {valid[7:1], ctl_issue};
  end
  always @(posedge clk) begin
    step[1] <= ctl_step;
    step[2] <= step[1];
    step[3] <= step[2];
    step[4] <= step[3];
    step[5] <= step[4];
    step[6] <= step[5];
  end

  reg busy;
  always @(posedge clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= |valid;
  end
  assign sts_busy = busy;

  // load unit
  wire         load_access;
  wire [6:0]   load_select;
  wire         load_write;
  wire [7:0]   load_word;
  wire [127:0] load_wdata;
  wire [895:0] schedule;
  ep_exchange_load u_load (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .ld_req       (ld_req),
    .ld_write     (ld_write),
    .ld_addr      (ld_addr),
    .ld_wdata     (ld_wdata),
    .access       (load_access),
    .macro_select (load_select),
    .macro_write  (load_write),
    .word         (load_word),
    .wdata        (load_wdata),
    .rdata        (schedule),
    .sts_rvalid   (sts_rvalid),
    .sts_rdata    (sts_rdata)
  );

  // schedule macros, read in clock 6 for the crossbar in clock 7
  wire [7:0] schedule_address = load_access ? load_word : step[6];
  genvar m;
  generate
    for (m = 0; m < 7; m = m + 1) begin : g_schedule
      ep_sram_256x128 u_macro (
        .clk   (clk),
        .ce    (load_access ? load_select[m] : valid[6]),
        .we    (load_access & load_write),
        .addr  (schedule_address),
        .wdata (load_wdata),
        .rdata (schedule[128 * m +: 128])
      );
    end
  endgenerate

  // exchange input register, end of clock 6
  reg [127:0] source;
  always @(posedge clk) begin
    if (!rst_n)
      source <= 128'd0;
    else
      source <= {port_in, res_in};
  end

  // crossbar, updated every clock
  wire [127:0] routed;
  ep_xbar u_xbar (
    .clk    (clk),
    .rst_n  (rst_n),
    .source (source),
    .select (schedule),
    .routed (routed)
  );

  assign rcv_out  = routed[63:0];
  assign port_out = routed[127:64];

endmodule
