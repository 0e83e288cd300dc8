// One port's receive path: RGMII pins, MAC, frame FIFO and request parser
module port_rx (
  input          rgmii_rxc,
  input          rgmii_rx_ctl,
  input  [3:0]   rgmii_rxd,
  output         rx_clk,
  input          rx_rst_n,

  input          core_clk,
  input          core_rst_n,
  input  [47:0]  port_mac,
  input  [31:0]  port_ip,

  output         desc_valid,
  input          desc_ready,
  output [2:0]   desc_status,
  output [23:0]  desc_qpn,
  output [23:0]  desc_psn,
  output [7:0]   desc_opcode,
  output [15:0]  desc_pkey,
  output         desc_ack_req,
  output         desc_ecn_ce,
  output         desc_has_nsid,
  output [31:0]  desc_nsid,
  output [10:0]  desc_length,
  output         desc_no_unit,
  output [9:0]   desc_unit_first,
  output [9:0]   desc_unit_last,
  output [4:0]   desc_unit_count,

  input          unit_valid,
  input  [9:0]   unit_next,
  output         unit_take,
  output         unit_wait,
  output         wr_valid,
  input          wr_ready,
  output [9:0]   wr_unit,
  output [1:0]   wr_word,
  output [127:0] wr_data,
  output         wr_mark,
  input  [23:0]  inject_qpn,
  output         meta_valid,
  input          meta_ready,
  output [9:0]   meta_unit,
  output [9:0]   meta_next,
  output [6:0]   meta_length,
  output [2:0]   meta_kind,
  output         meta_first,
  output         meta_last,
  output         meta_msg_end,
  output [23:0]  meta_qpn,

  output [6:0]   port_event
);

  // pins
  wire [3:0] rxd_rise;
  wire [3:0] rxd_fall;
  wire       ctl_rise;
  wire       ctl_fall;

  rgmii_rx_io rx_pins (
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .rx_clk(rx_clk),
    .rxd_rise(rxd_rise), .rxd_fall(rxd_fall),
    .ctl_rise(ctl_rise), .ctl_fall(ctl_fall)
  );

  // MAC in rx_clk
  wire        fifo_wr_en;
  wire [35:0] fifo_wr_data;
  wire        fifo_wr_full;
  wire        fifo_wr_ready;

  mac_rx mac (
    .rx_clk(rx_clk), .rx_rst_n(rx_rst_n),
    .rxd_rise(rxd_rise), .rxd_fall(rxd_fall),
    .ctl_rise(ctl_rise), .ctl_fall(ctl_fall),
    .fifo_wr_en(fifo_wr_en), .fifo_wr_data(fifo_wr_data),
    .fifo_wr_full(fifo_wr_full), .fifo_wr_ready(fifo_wr_ready)
  );

  // frame FIFO
  wire [35:0] fifo_data;
  wire        fifo_empty;
  wire        fifo_ready;
  wire        fifo_rd_en;

  frame_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) frames (
    .wr_clk(rx_clk), .wr_rst_n(rx_rst_n),
    .wr_en(fifo_wr_en), .wr_data(fifo_wr_data),
    .wr_full(fifo_wr_full), .wr_ready(fifo_wr_ready), .wr_frames(),
    .rd_clk(core_clk), .rd_rst_n(core_rst_n),
    .rd_en(fifo_rd_en), .rd_data(fifo_data),
    .rd_empty(fifo_empty), .rd_ready(fifo_ready)
  );

  // parser in core_clk
  rx_parser parser (
    .clk(core_clk), .rst_n(core_rst_n),
    .port_mac(port_mac), .port_ip(port_ip),
    .fifo_data(fifo_data), .fifo_empty(fifo_empty),
    .fifo_ready(fifo_ready), .fifo_rd_en(fifo_rd_en),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_status(desc_status),
    .desc_qpn(desc_qpn), .desc_psn(desc_psn), .desc_opcode(desc_opcode),
    .desc_pkey(desc_pkey), .desc_ack_req(desc_ack_req), .desc_ecn_ce(desc_ecn_ce),
    .desc_has_nsid(desc_has_nsid), .desc_nsid(desc_nsid), .desc_length(desc_length),
    .desc_no_unit(desc_no_unit), .desc_unit_first(desc_unit_first),
    .desc_unit_last(desc_unit_last), .desc_unit_count(desc_unit_count),
    .unit_valid(unit_valid), .unit_next(unit_next), .unit_take(unit_take), .unit_wait(unit_wait),
    .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_unit(wr_unit),
    .wr_word(wr_word), .wr_data(wr_data), .wr_mark(wr_mark), .inject_qpn(inject_qpn),
    .meta_valid(meta_valid), .meta_ready(meta_ready), .meta_unit(meta_unit),
    .meta_next(meta_next), .meta_length(meta_length), .meta_kind(meta_kind),
    .meta_first(meta_first), .meta_last(meta_last), .meta_msg_end(meta_msg_end),
    .meta_qpn(meta_qpn),
    .port_event(port_event)
  );

endmodule
