// Eval side of the AHB crossing: control registers and the load engine.
// A request is taken only after the request line has been seen low, and reset leaves the engine
// waiting for that, so a request that outlives an eval reset is never carried out. Register
// accesses answer in the clock after the decode, memory accesses when the partition's fixed
// 4-clock load reply is due, and the response is held until the request falls.
module ep_regs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         req,
  input  wire [19:2]  req_addr,
  input  wire         req_write,
  input  wire [31:0]  req_wdata,
  output wire         ack,
  output wire         rsp_error,
  output wire [31:0]  rsp_rdata,

  output wire         enable,
  output wire         clear,
  output wire [7:0]   steps,
  output wire [7:0]   holdoff,
  output wire [7:0]   endguard,
  output wire         mem_write,
  input  wire         halted,
  input  wire         active,
  input  wire         full,
  input  wire         idle,
  input  wire [31:0]  cycles,
  input  wire [31:0]  evals,
  input  wire [31:0]  clocks,

  output wire [4:0]   ld_req,
  output wire         ld_write,
  output wire [13:0]  ld_addr,
  output wire [31:0]  ld_wdata,
  input  wire [4:0]   sts_rvalid,
  input  wire [159:0] sts_rdata
);

  localparam WAIT_LOW = 3'd0;
  localparam READY    = 3'd1;
  localparam DECODE   = 3'd2;
  localparam LOAD     = 3'd3;
  localparam ACKED    = 3'd4;

  reg  [2:0]  state;
  reg  [2:0]  load_count;
  reg         ack_q;
  reg         rsp_error_q;
  reg  [31:0] rsp_rdata_q;
  reg  [19:2] addr_q;
  reg         write_q;
  reg  [31:0] wdata_q;
  reg  [4:0]  ld_req_q;
  reg         enable_q;
  reg         clear_q;
  reg  [7:0]  steps_q;
  reg  [7:0]  holdoff_q;
  reg  [7:0]  endguard_q;
  reg  [31:0] reg_rdata;
  reg  [31:0] mem_rdata;
  reg         mem_rvalid;

  wire        req_sync;

  ep_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  wire take = (state == READY) & req_sync;

  // Transfer capture
  wire capture_clk;

  ep_clock_gate u_capture_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always @(posedge capture_clk) begin
    addr_q  <= req_addr;
    write_q <= req_write;
    wdata_q <= req_wdata;
  end

  // Address decode
  wire [3:0]  region = addr_q[19:16];
  wire [13:0] offset = addr_q[15:2];

  wire [4:0] target;
  assign target[0] = (region == 4'd1);
  assign target[1] = (region == 4'd2);
  assign target[2] = (region == 4'd3);
  assign target[3] = (region == 4'd4);
  assign target[4] = (region == 4'd5);

  wire cluster_hit = (offset < 14'h1800)
                   | (offset[13:8] == 6'h18)
                   | (offset[13:9] == 5'h0e)
                   | (offset[13:6] == 8'h78);
  wire exchange_hit = (offset < 14'h1c00);

  wire mem_hit = ((|target[3:0]) & cluster_hit) | (target[4] & exchange_hit);
  wire mem_go  = mem_hit & halted;

  wire reg_region = (region == 4'd0);
  wire reg_hit    = reg_region & (offset[13:3] == 11'd0);
  wire reg_ro     = (offset[2:0] == 3'd1) | (offset[2] & (offset[1:0] != 2'd3));
  wire reg_ok     = reg_hit & ~(write_q & reg_ro);
  wire reg_write  = (state == DECODE) & reg_ok & write_q;

  always @(*) begin
    case (offset[2:0])
      3'd0:    reg_rdata = {31'd0, enable_q};
      3'd1:    reg_rdata = {28'd0, idle, full, active, halted};
      3'd2:    reg_rdata = {24'd0, steps_q};
      3'd3:    reg_rdata = {24'd0, holdoff_q};
      3'd4:    reg_rdata = cycles;
      3'd5:    reg_rdata = evals;
      3'd6:    reg_rdata = clocks;
      default: reg_rdata = {24'd0, endguard_q};
    endcase
  end

  // Load reply of the addressed partition
  integer p;

  always @(*) begin
    mem_rdata  = 32'd0;
    mem_rvalid = 1'b0;
    for (p = 0; p < 5; p = p + 1) begin
      mem_rdata  = mem_rdata | (sts_rdata[32*p +: 32] & {32{target[p]}});
      mem_rvalid = mem_rvalid | (sts_rvalid[p] & target[p]);
    end
  end

  // Handshake and access sequence
  wire reply_due = (state == LOAD) & (load_count == 3'd4);
  wire answer    = ((state == DECODE) & ~mem_go) | reply_due;

  always @(posedge clk) begin
    if (!rst_n) begin
      state      <= WAIT_LOW;
      load_count <= 3'd0;
      ack_q      <= 1'b0;
      ld_req_q   <= 5'd0;
    end else begin
      ld_req_q <= 5'd0;
      case (state)
        WAIT_LOW: begin
          if (!req_sync)
            state <= READY;
        end
        READY: begin
          if (req_sync)
            state <= DECODE;
        end
        DECODE: begin
          if (mem_go) begin
            state      <= LOAD;
            load_count <= 3'd0;
            ld_req_q   <= target;
          end else begin
            state <= ACKED;
            ack_q <= 1'b1;
          end
        end
        LOAD: begin
          load_count <= load_count + 3'd1;
          if (reply_due) begin
            state <= ACKED;
            ack_q <= 1'b1;
          end
        end
        ACKED: begin
          if (!req_sync) begin
            state <= READY;
            ack_q <= 1'b0;
          end
        end
        default: begin
          state <= WAIT_LOW;
          ack_q <= 1'b0;
        end
      endcase
    end
  end

  // Response, held while the acknowledge is high
  // The gate ignores the reset, so an eval reset leaves the response that the fabric side may
  // still take with its synchronized acknowledge as it was.
  wire response_clk;

  ep_clock_gate u_response_gate (
    .clk     (clk),
    .rst_n   (1'b1),
    .enable  (answer),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always @(posedge response_clk) begin
    if (state == LOAD) begin
      rsp_error_q <= ~mem_rvalid;
      rsp_rdata_q <= mem_rdata;
    end else begin
      rsp_error_q <= ~reg_ok;
      rsp_rdata_q <= reg_rdata;
    end
  end

  // Control registers
  always @(posedge clk) begin
    if (!rst_n) begin
      enable_q  <= 1'b0;
      clear_q   <= 1'b0;
      steps_q   <= 8'd0;
      holdoff_q <= 8'd0;
      endguard_q <= 8'd0;
    end else begin
      clear_q <= reg_write & (offset[2:0] == 3'd0) & wdata_q[1];
      if (reg_write & (offset[2:0] == 3'd0))
        enable_q <= wdata_q[0];
      if (reg_write & (offset[2:0] == 3'd2))
        steps_q <= wdata_q[7:0];
      if (reg_write & (offset[2:0] == 3'd3))
        holdoff_q <= wdata_q[7:0];
      if (reg_write & (offset[2:0] == 3'd7))
        endguard_q <= wdata_q[7:0];
    end
  end

  assign ack       = ack_q;
  assign rsp_error = rsp_error_q;
  assign rsp_rdata = rsp_rdata_q;
  assign enable    = enable_q;
  assign clear     = clear_q;
  assign steps     = steps_q;
  assign holdoff   = holdoff_q;
  assign endguard  = endguard_q;
  assign mem_write = (state == DECODE) & mem_go & write_q;
  assign ld_req    = ld_req_q;
  assign ld_write  = write_q;
  assign ld_addr   = offset;
  assign ld_wdata  = wdata_q;

endmodule
