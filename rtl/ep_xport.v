// Exchange port registers at the east edge
module ep_xport (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [15:0] xin0,
  input  wire [15:0] xin1,
  input  wire [15:0] xin2,
  input  wire [15:0] xin3,
  output wire [15:0] xout0,
  output wire [15:0] xout1,
  output wire [15:0] xout2,
  output wire [15:0] xout3,

  output wire [63:0] port_in,
  input  wire [63:0] port_out
);

  reg [63:0] in_q;
  reg [63:0] out_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_q  <= 64'd0;
      out_q <= 64'd0;
    end else begin
      in_q  <= {xin3, xin2, xin1, xin0};
      out_q <= port_out;
    end
  end

  assign port_in = in_q;
  assign xout0   = out_q[15:0];
  assign xout1   = out_q[31:16];
  assign xout2   = out_q[47:32];
  assign xout3   = out_q[63:48];

endmodule
