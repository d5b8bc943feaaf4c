// Load unit of a cluster: decodes a host access to the cluster memories and answers it in a
// fixed four clocks. Chunks of wide words collect in the staging register, and the access
// of the last chunk writes the staged word into its memory. Single-chunk writes (net store and
// level words) also pass through chunk 7, which never holds a pending chunk of a wide word.
module ep_load_unit (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         ld_req,
  input  wire         ld_write,
  input  wire [13:0]  ld_addr,
  input  wire [31:0]  ld_wdata,
  output reg          sts_rvalid,
  output reg  [31:0]  sts_rdata,

  output wire         sched_active,
  output wire [5:0]   sched_access,
  output wire         access_write,
  output wire [7:0]   access_index,
  output wire [255:0] staged,
  input  wire [767:0] sched_rdata,

  output wire         net_read,
  output wire         net_write,
  output wire [63:0]  net_mask,
  input  wire [63:0]  net_rdata,

  output wire         lvl_ld_en,
  output wire         lvl_ld_sel_mask,
  input  wire [255:0] lvl_rd_mask,
  input  wire [27:0]  lvl_rd_word
);

  // Input register
  reg        request;
  reg        write;
  reg [13:0] address;
  reg [31:0] wdata;

  always @(posedge clk) begin
    if (!rst_n)
      request <= 1'b0;
    else
      request <= ld_req;
  end

  always @(posedge clk) begin
    write <= ld_write;
    address <= ld_addr;
    wdata <= ld_wdata;
  end

  // Region decode
  wire in_sched = ~address[13] & ~(address[12] & address[11]);
  wire in_net = (address[13:8] == 6'b011000);
  wire in_mask = (address[13:9] == 5'b01110);
  wire in_word = (address[13:6] == 8'b01111000);

  wire sched_last = (address[1:0] == 2'b11);
  wire mask_last = (address[2:0] == 3'b111);

  // Staging register
  wire stage = request & write;
  wire [7:0] chunk_enable;

  genvar q;
  generate
    for (q = 0; q < 8; q = q + 1) begin : g_chunk
      wire chunk_clk;
      reg [31:0] chunk;

      if (q < 4) begin : g_shared
        assign chunk_enable[q] =
          stage & ((in_sched & (address[1:0] == q)) | (in_mask & (address[2:0] == q)));
      end else if (q < 7) begin : g_mask
        assign chunk_enable[q] = stage & in_mask & (address[2:0] == q);
      end else begin : g_single
        assign chunk_enable[q] = stage & ((in_mask & mask_last) | in_net | in_word);
      end

      ep_clock_gate u_chunk_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (chunk_enable[q]),
        .scan_en (scan_en),
        .gclk    (chunk_clk)
      );

      always @(posedge chunk_clk) begin
        if (!rst_n)
          chunk <= 32'd0;
        else
          chunk <= wdata;
      end

      assign staged[32*q+31:32*q] = chunk;
    end
  endgenerate

  // Memory access stage, a read or the write of a last chunk
  reg       valid2;
  reg       sched2;
  reg       net2;
  reg       mask2;
  reg       word2;
  reg       write2;
  reg [2:0] macro2;
  reg [7:0] index2;
  reg [2:0] chunk2;

  wire access = request & (~write | (in_sched & sched_last) | (in_mask & mask_last) | in_net | in_word);

  always @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      sched2 <= 1'b0;
      net2 <= 1'b0;
      mask2 <= 1'b0;
      word2 <= 1'b0;
    end else begin
      valid2 <= request;
      sched2 <= access & in_sched;
      net2 <= access & in_net;
      mask2 <= access & in_mask;
      word2 <= access & in_word;
    end
  end

  always @(posedge clk) begin
    write2 <= write;
    macro2 <= address[12:10];
    if (in_sched)
      index2 <= address[9:2];
    else if (in_net)
      index2 <= {1'b0, address[7:1]};
    else if (in_mask)
      index2 <= {2'b00, address[8:3]};
    else
      index2 <= {2'b00, address[5:0]};
    chunk2 <= in_net ? {2'b00, address[0]} : address[2:0];
  end

  genvar m;
  generate
    for (m = 0; m < 6; m = m + 1) begin : g_macro
      assign sched_access[m] = sched2 & (macro2 == m);
    end
  endgenerate

  assign sched_active = sched2;
  assign access_write = write2;
  assign access_index = index2;

  assign net_read = net2 & ~write2;
  assign net_write = net2 & write2;
  assign net_mask = chunk2[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  assign lvl_ld_en = mask2 | word2;
  assign lvl_ld_sel_mask = mask2;

  // Read data stage
  reg       valid3;
  reg       sched3;
  reg       net3;
  reg       mask3;
  reg       word3;
  reg [2:0] macro3;
  reg [2:0] chunk3;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      sched3 <= 1'b0;
      net3 <= 1'b0;
      mask3 <= 1'b0;
      word3 <= 1'b0;
    end else begin
      valid3 <= valid2;
      sched3 <= sched2 & ~write2;
      net3 <= net2 & ~write2;
      mask3 <= mask2 & ~write2;
      word3 <= word2 & ~write2;
    end
  end

  always @(posedge clk) begin
    macro3 <= macro2;
    chunk3 <= chunk2;
  end

  wire [127:0] sched_word = sched_rdata[128*macro3+:128];
  wire [31:0]  sched_chunk = sched_word[32*chunk3[1:0]+:32];
  wire [31:0]  net_chunk = chunk3[0] ? net_rdata[63:32] : net_rdata[31:0];
  wire [31:0]  mask_chunk = lvl_rd_mask[32*chunk3+:32];

  wire [31:0] read_data =
    ({32{sched3}} & sched_chunk) |
    ({32{net3}} & net_chunk) |
    ({32{mask3}} & mask_chunk) |
    ({32{word3}} & {4'd0, lvl_rd_word});

  // Response register
  wire response_clk;

  ep_clock_gate u_response_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (valid3),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always @(posedge response_clk) begin
    if (!rst_n)
      sts_rdata <= 32'd0;
    else
      sts_rdata <= read_data;
  end

  always @(posedge clk) begin
    if (!rst_n)
      sts_rvalid <= 1'b0;
    else
      sts_rvalid <= valid3;
  end

endmodule
