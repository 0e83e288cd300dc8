// Transmit side of one link: FIFO into the 150 MHz word clock, 4:1 gearbox
// per lane and the forwarded clock, all from the side's 300 MHz PLL output.
module link_tx_phy (
  input         core_clk,
  input         fifo_rst_n,
  input         fifo_write,
  input  [63:0] fifo_data,
  output        fifo_full,
  output        fifo_ready,
  input         prbs,

  input         pll_clk,
  input         pll_lock,
  input         core_rst_n,
  input         hold,

  output        tx_clk,
  output [7:0]  tx_data
);

  // clocks
  wire eclk;
  wire sclk;

  ECLKSYNCB edge_sync (.ECLKI(pll_clk), .STOP(1'b0), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));

  wire sclk_rst_n;

  reset_sync sclk_reset (.clk(sclk), .arst_n(pll_lock & core_rst_n & ~hold), .rst_n(sclk_rst_n));

  // crossing
  wire [63:0] entry;
  wire        entry_empty;
  wire        entry_ready;
  wire        entry_read;

  async_fifo #(.WIDTH(64), .DEPTH_LOG2(4)) crossing (
    .wr_clk(core_clk), .wr_rst_n(fifo_rst_n), .wr_en(fifo_write), .wr_data(fifo_data),
    .wr_full(fifo_full), .wr_ready(fifo_ready),
    .rd_clk(sclk), .rd_rst_n(sclk_rst_n), .rd_en(entry_read), .rd_data(entry),
    .rd_empty(entry_empty), .rd_ready(entry_ready)
  );

  // lane test switch, a core_clk level that holds for thousands of cycles
  wire prbs_on;

  sync_bit prbs_sync (.clk(sclk), .d(prbs), .q(prbs_on));

  wire [31:0] word;

  link_tx_word words (
    .sclk(sclk), .eclk(eclk), .rst_n(sclk_rst_n),
    .fifo_data(entry), .fifo_empty(entry_empty), .fifo_ready(entry_ready), .fifo_read(entry_read),
    .prbs(prbs_on), .word(word)
  );

  // gearboxes, D0 leaves first
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : lane
      ODDRX2F gearbox (
        .SCLK(sclk), .ECLK(eclk), .RST(~sclk_rst_n),
        .D0(word[4 * k]), .D1(word[4 * k + 1]), .D2(word[4 * k + 2]), .D3(word[4 * k + 3]),
        .Q(tx_data[k])
      );
    end
  endgenerate

  // Forwarded clock with its edges on the data transitions. The controller
  // samples it shifted by a quarter period.
  ODDRX2F clock_gearbox (
    .SCLK(sclk), .ECLK(eclk), .RST(~sclk_rst_n),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
    .Q(tx_clk)
  );

endmodule
