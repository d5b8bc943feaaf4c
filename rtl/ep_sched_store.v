// Schedule memory of a cluster and its schedule register
module ep_sched_store (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         seq_valid,
  input  wire [7:0]   seq_step,
  input  wire         sch_valid,

  input  wire         load_active,
  input  wire [5:0]   load_access,
  input  wire         load_write,
  input  wire [7:0]   load_step,
  input  wire [127:0] load_data,

  output wire [767:0] macro_data,
  output reg  [740:0] schedule
);

  // The tile is halted during loads, so loads and steps never meet at the macros
  wire [7:0] address = load_active ? load_step : seq_step;

  genvar m;
  generate
    for (m = 0; m < 6; m = m + 1) begin : g_macro
      ep_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (seq_valid | load_access[m]),
        .we    (load_access[m] & load_write),
        .addr  (address),
        .wdata (load_data),
        .rdata (macro_data[128*m+127:128*m])
      );
    end
  endgenerate

  // Schedule register
  wire schedule_clk;

  ep_clock_gate u_schedule_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (sch_valid),
    .scan_en (scan_en),
    .gclk    (schedule_clk)
  );

  always @(posedge schedule_clk) begin
    schedule <= macro_data[740:0];
  end

endmodule
