// Load unit of the exchange: input register, staging of chunks 0 to 2, read-back pipeline.
// Chunk 3 is never staged because its write goes straight into the macro with the staged
// chunks.
module ep_exchange_load (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          ld_req,
  input  wire          ld_write,
  input  wire [13:0]   ld_addr,
  input  wire [31:0]   ld_wdata,
  output wire          access,
  output wire [6:0]    macro_select,
  output wire          macro_write,
  output wire [7:0]    word,
  output wire [127:0]  wdata,
  input  wire [895:0]  rdata,
  output wire          sts_rvalid,
  output wire [31:0]   sts_rdata
);

  // input register
  reg        request;
  reg        write;
  reg [13:0] address;
  reg [31:0] data;
  always @(posedge clk) begin
    if (!rst_n)
      request <= 1'b0;
    else
      request <= ld_req;
  end

  wire input_clock;
  ep_clock_gate u_input_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (ld_req),
    .scan_en (scan_en),
    .gclk    (input_clock)
  );
  always @(posedge input_clock) begin
    write   <= ld_write;
    address <= ld_addr;
    data    <= ld_wdata;
  end

  // word offset 0x400 m + 4 a + q
  wire [3:0] macro = address[13:10];
  wire [1:0] chunk = address[1:0];
  assign word = address[9:2];

  genvar m;
  generate
    for (m = 0; m < 7; m = m + 1) begin : g_macro_select
      localparam [3:0] INDEX = m;
      assign macro_select[m] = (macro == INDEX);
    end
  endgenerate

  assign access = request;
  assign macro_write = write & (chunk == 2'd3);

  // staging
  wire [95:0] staged;
  genvar q;
  generate
    for (q = 0; q < 3; q = q + 1) begin : g_stage
      localparam [1:0] CHUNK = q;
      wire stage_clock;
      ep_clock_gate u_stage_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (request & write & (chunk == CHUNK)),
        .scan_en (scan_en),
        .gclk    (stage_clock)
      );
      reg [31:0] stage_q;
      always @(posedge stage_clock) begin
        if (!rst_n)
          stage_q <= 32'd0;
        else
          stage_q <= data;
      end
      assign staged[32 * q +: 32] = stage_q;
    end
  endgenerate

  assign wdata = {data, staged};

  // read-back: the macro outputs hold from clock 2 until the answer in clock 4
  reg read_2;
  reg read_3;
  reg done_2;
  reg done_3;
  reg valid_q;
  reg [31:0] rdata_q;
  always @(posedge clk) begin
    if (!rst_n) begin
      done_2  <= 1'b0;
      done_3  <= 1'b0;
      read_2  <= 1'b0;
      read_3  <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      done_2  <= request;
      done_3  <= done_2;
      read_2  <= request & ~write;
      read_3  <= read_2;
      valid_q <= done_3;
    end
  end

  wire [127:0] macro_word = rdata[128 * macro[2:0] +: 128];
  wire [31:0]  chunk_word = macro_word[32 * chunk +: 32];
  wire         mapped = ~macro[3] & (macro[2:0] != 3'd7);
  always @(posedge clk) begin
    if (!rst_n)
      rdata_q <= 32'd0;
    else
      rdata_q <= (read_3 & mapped) ? chunk_word : 32'd0;
  end

  assign sts_rvalid = valid_q;
  assign sts_rdata = rdata_q;

endmodule
