// 128:1 crossbar pick built from 4:1 stages with one-hot decoded select digits
module ep_xbar_mux (
  input  wire [127:0] source,
  input  wire [6:0]   select,
  output wire         picked
);

  wire [3:0] digit0 = 4'b0001 << select[1:0];
  wire [3:0] digit1 = 4'b0001 << select[3:2];
  wire [3:0] digit2 = 4'b0001 << select[5:4];

  wire [31:0] stage1;
  wire [7:0]  stage2;
  wire [1:0]  stage3;
  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : g_stage1
      assign stage1[i] = |(source[4 * i +: 4] & digit0);
    end
    for (i = 0; i < 8; i = i + 1) begin : g_stage2
      assign stage2[i] = |(stage1[4 * i +: 4] & digit1);
    end
    for (i = 0; i < 2; i = i + 1) begin : g_stage3
      assign stage3[i] = |(stage2[4 * i +: 4] & digit2);
    end
  endgenerate

  assign picked = select[6] ? stage3[1] : stage3[0];

endmodule
