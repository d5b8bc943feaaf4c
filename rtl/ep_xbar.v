// Exchange crossbar: 128 selects of 7 bits over 128 sources, one register stage
module ep_xbar (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [127:0] source,
  input  wire [895:0] select,
  output wire [127:0] routed
);

  reg [127:0] routed_q;
  genvar d;
  generate
    for (d = 0; d < 128; d = d + 1) begin : g_destination
      wire picked;
      ep_xbar_mux u_mux (
        .source (source),
        .select (select[7 * d +: 7]),
        .picked (picked)
      );
      always @(posedge clk) begin
        if (!rst_n)
          routed_q[d] <= 1'b0;
        else
          routed_q[d] <= picked;
      end
    end
  endgenerate

  assign routed = routed_q;

endmodule
