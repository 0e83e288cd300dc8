// DELAYF trial on two link 0 receive lanes, control pins driven from fabric
module delayf_trial (
  input        rx_clk,
  input  [1:0] rx_data,
  output       result
);
  wire eclk, sclk;
  ECLKSYNCB edge_sync (.ECLKI(rx_clk), .STOP(1'b0), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));
  reg [15:0] lfsr = 16'hACE1;
  reg l, m, d;
  always @(posedge sclk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    l <= lfsr[3]; m <= lfsr[7]; d <= lfsr[11];
  end
  wire [1:0] flag;
  reg [7:0] r;
  genvar k;
  generate for (k = 0; k < 2; k = k + 1) begin : lane
    wire delayed;
    DELAYF #(.DEL_MODE("ECLK_CENTERED")) data_delay (.A(rx_data[k]), .LOADN(l), .MOVE(m), .DIRECTION(d), .Z(delayed), .CFLAG(flag[k]));
    wire [3:0] qq;
    IDDRX2F gearbox (.D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0), .Q0(qq[0]), .Q1(qq[1]), .Q2(qq[2]), .Q3(qq[3]));
    always @(posedge sclk) r[4*k +: 4] <= qq;
  end endgenerate
  reg out;
  always @(posedge sclk) out <= ^r ^ ^flag;
  assign result = out;
endmodule
