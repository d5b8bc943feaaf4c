// AHB-Lite slave, fabric side of the crossing to the eval domain.
// An accepted transfer is held in fabric registers and handed over by a four-phase request and
// acknowledge handshake while the data phase is stretched. Wrong size or alignment, and an eval
// domain in reset, end the transfer with ERROR without a hand-over. After an ERROR caused by an
// eval reset, and after a fabric reset, the next request waits until the acknowledge is low.
// eval_up comes from a synchronizer on clk, and the request is high in WAIT and in no other
// state. A write waits in HOLD until a fabric reset that reached the pin before its data was
// taken has come through the reset synchronizer, since a master in reset drives no valid data.
module ep_ahb_slave (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        eval_up,
  input  wire        scan_en,

  input  wire        hsel,
  input  wire [19:0] haddr,
  input  wire        htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire        hready,
  input  wire [31:0] hwdata,
  output wire [31:0] hrdata,
  output wire        hreadyout,
  output wire        hresp,

  output wire        req,
  output wire [19:2] req_addr,
  output wire        req_write,
  output wire [31:0] req_wdata,
  input  wire        ack,
  input  wire        rsp_error,
  input  wire [31:0] rsp_rdata
);

  localparam IDLE  = 3'd0;
  localparam ERR1  = 3'd1;
  localparam ERR2  = 3'd2;
  localparam WDATA = 3'd3;
  localparam HOLD  = 3'd4;
  localparam WAIT  = 3'd5;

  reg  [2:0]  state;
  reg  [2:0]  state_next;
  reg         req_q;
  reg         hreadyout_q;
  reg         hresp_q;
  reg  [19:2] addr_q;
  reg         write_q;
  reg  [31:0] wdata_q;
  reg  [31:0] hrdata_q;

  wire        ack_sync;

  ep_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // Address phase
  wire open_state = (state == IDLE) | (state == ERR2);
  wire accept     = hsel & htrans & hready & open_state;
  wire refuse     = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | ~eval_up;
  wire take_rsp   = (state == WAIT) & eval_up & ack_sync;

  // Write settling, three clocks from the data edge to the request
  reg  [1:0]  settle;
  always @(posedge clk) begin
    if (state == WDATA)
      settle <= write_q ? 2'd2 : 2'd0;
    else if (settle != 2'd0)
      settle <= settle - 2'd1;
  end
  wire settled = (state == WDATA) ? ~write_q : (settle == 2'd0);

  always @(*) begin
    state_next = state;
    case (state)
      IDLE, ERR2: begin
        if (accept)
          state_next = refuse ? ERR1 : WDATA;
        else
          state_next = IDLE;
      end
      ERR1: begin
        state_next = ERR2;
      end
      WDATA, HOLD: begin
        if (!eval_up) begin
          state_next = ERR1;
        end else if (!ack_sync && settled) begin
          state_next = WAIT;
        end else begin
          state_next = HOLD;
        end
      end
      WAIT: begin
        if (!eval_up) begin
          state_next = ERR1;
        end else if (ack_sync) begin
          state_next = rsp_error ? ERR1 : IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      req_q       <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end else begin
      state       <= state_next;
      req_q       <= (state_next == WAIT);
      hreadyout_q <= (state_next == IDLE) | (state_next == ERR2);
      hresp_q     <= (state_next == ERR1) | (state_next == ERR2);
    end
  end

  // Held request registers
  // These are not reset and their gates ignore the reset, so a fabric reset leaves them stable
  // while the eval side may still be taking a request that was high when the reset came.
  wire addr_clk;
  wire wdata_clk;
  wire rdata_clk;

  ep_clock_gate u_addr_gate (
    .clk     (clk),
    .rst_n   (1'b1),
    .enable  (accept & rst_n),
    .scan_en (scan_en),
    .gclk    (addr_clk)
  );

  ep_clock_gate u_wdata_gate (
    .clk     (clk),
    .rst_n   (1'b1),
    .enable  ((state == WDATA) & write_q & rst_n),
    .scan_en (scan_en),
    .gclk    (wdata_clk)
  );

  always @(posedge addr_clk) begin
    addr_q  <= haddr[19:2];
    write_q <= hwrite;
  end

  always @(posedge wdata_clk) begin
    wdata_q <= hwdata;
  end

  // Read data
  ep_clock_gate u_rdata_gate (
    .clk     (clk),
    .rst_n   (1'b1),
    .enable  (take_rsp & rst_n),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    hrdata_q <= rsp_rdata;
  end

  assign req       = req_q;
  assign req_addr  = addr_q;
  assign req_write = write_q;
  assign req_wdata = wdata_q;
  assign hrdata    = hrdata_q;
  assign hreadyout = hreadyout_q;
  assign hresp     = hresp_q;

endmodule
