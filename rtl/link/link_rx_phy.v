// Receive side of one link: forwarded clock onto the edge clock, a delay cell
// and a 1:4 gearbox per lane, word alignment and control words into core_clk,
// and the lane test checkers with their eye scan.
module link_rx_phy (
  input         rx_clk,
  input  [7:0]  rx_data,

  input         core_clk,
  input         core_rst_n,
  input         rx_enable,
  input         fifo_read,
  output [31:0] fifo_data,
  output        fifo_empty,
  output        fifo_ready,

  output        rx_activity,
  output        rx_training,
  output        rx_aligned,

  // lane test, core_clk levels in, sclk level out
  input         link_up,
  input         test_active,
  output        rx_prbs_locked,

  // lane registers, mgmt_clk
  input         mgmt_clk,
  input         config_request,
  input  [63:0] config_delay,
  input  [15:0] config_dwell,
  output        config_answer,
  input         scan_request,
  output        scan_answer,
  output        scan_busy,
  input         snapshot_request,
  output        snapshot_answer,
  output [170:0] snapshot_data,
  input  [4:0]  map_address,
  output [31:0] map_data
);

  // clocks
  wire eclk;
  wire sclk;

  ECLKSYNCB edge_sync (.ECLKI(rx_clk), .STOP(1'b0), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));

  wire sclk_rst_n;
  wire monitor_rst_n;

  reset_sync sclk_reset (.clk(sclk), .arst_n(rx_enable), .rst_n(sclk_rst_n));
  reset_sync monitor_reset (.clk(sclk), .arst_n(core_rst_n), .rst_n(monitor_rst_n));

  // Activity toggle for the core's clock monitor. It has its own reset so
  // that it keeps running while the rest of this domain is held.
  reg [2:0] activity_count;

  always @(posedge sclk or negedge monitor_rst_n)
    if (!monitor_rst_n)
      activity_count <= 3'd0;
    else
      activity_count <= activity_count + 3'd1;

  assign rx_activity = activity_count[2];

  // lane test and delay steppers
  wire [31:0] lanes;
  wire        test_running;
  wire        moving;
  wire [7:0]  delay_loadn;
  wire [7:0]  delay_move;
  wire [7:0]  delay_direction;

  link_rx_test test (
    .sclk(sclk), .eclk(eclk), .rst_n(sclk_rst_n), .lanes(lanes),
    .test_active(test_active), .link_up(link_up), .prbs_locked(rx_prbs_locked),
    .test_running(test_running), .moving(moving),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .mgmt_clk(mgmt_clk), .config_request(config_request), .config_delay(config_delay),
    .config_dwell(config_dwell), .config_answer(config_answer),
    .scan_request(scan_request), .scan_answer(scan_answer), .scan_busy(scan_busy),
    .snapshot_request(snapshot_request), .snapshot_answer(snapshot_answer), .snapshot_data(snapshot_data),
    .map_address(map_address), .map_data(map_data)
  );

  // lanes

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : lane
      wire delayed;

      // The controller centres its clock on the data. ECLK_CENTERED delays the
      // data by the edge clock insertion, so the centring holds at the flops,
      // and the stepper moves the cell from there.
      DELAYF #(.DEL_MODE("ECLK_CENTERED")) data_delay (
        .A(rx_data[k]), .LOADN(delay_loadn[k]), .MOVE(delay_move[k]), .DIRECTION(delay_direction[k]),
        .Z(delayed), .CFLAG()
      );

      IDDRX2F gearbox (
        .D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(~sclk_rst_n), .ALIGNWD(1'b0),
        .Q0(lanes[4 * k]), .Q1(lanes[4 * k + 1]), .Q2(lanes[4 * k + 2]), .Q3(lanes[4 * k + 3])
      );
    end
  endgenerate

  // alignment and control words
  wire        word_write;
  wire [31:0] word;
  wire        word_full;
  wire        word_ready;

  link_rx_word words (
    .sclk(sclk), .eclk(eclk), .rst_n(sclk_rst_n), .lanes(lanes),
    .test_active(test_running), .hold(moving),
    .fifo_write(word_write), .fifo_data(word), .fifo_full(word_full), .fifo_ready(word_ready),
    .aligned(rx_aligned), .training(rx_training)
  );

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(4)) crossing (
    .wr_clk(sclk), .wr_rst_n(sclk_rst_n), .wr_en(word_write), .wr_data(word),
    .wr_full(word_full), .wr_ready(word_ready),
    .rd_clk(core_clk), .rd_rst_n(rx_enable), .rd_en(fifo_read), .rd_data(fifo_data),
    .rd_empty(fifo_empty), .rd_ready(fifo_ready)
  );

endmodule
