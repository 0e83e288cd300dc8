// Command queues and both backend links, instantiated once by the top level
module backend #(
  parameter REPLAY_TIMEOUT = 4096
) (
  input               core_clk,
  input               core_rst_n,
  input      [1:0]    link_pll_clk,
  input      [1:0]    link_pll_lock,
  input      [1:0]    link_soft_rst,

  // LVDS pins, true side only
  output     [1:0]    link_tx_clk,
  output     [15:0]   link_tx_data,
  input      [1:0]    link_rx_clk,
  input      [15:0]   link_rx_data,

  // parser pool interfaces
  input      [7:0]    alloc_req,
  output     [7:0]    alloc_ack,
  output     [79:0]   alloc_unit,
  input      [7:0]    wr_valid,
  output     [7:0]    wr_ready,
  input      [79:0]   wr_unit,
  input      [15:0]   wr_word,
  input      [1023:0] wr_data,
  input      [7:0]    wr_mark,
  input      [7:0]    meta_valid,
  output     [7:0]    meta_ready,
  input      [79:0]   meta_unit,
  input      [79:0]   meta_next,
  input      [55:0]   meta_length,
  input      [23:0]   meta_kind,
  input      [7:0]    meta_first,
  input      [7:0]    meta_last,
  input      [7:0]    meta_msg_end,
  input      [191:0]  meta_qpn,

  // verdicts and admission
  input               vd_valid,
  input               vd_link,
  input               vd_refused,
  input      [5:0]    vd_queue,
  input      [9:0]    vd_unit_first,
  input      [9:0]    vd_unit_last,
  input      [4:0]    vd_unit_count,
  output     [575:0]  queue_room,
  input      [575:0]  queue_limit,

  output     [1:0]    link_up,
  output     [127:0]  stat_event,
  output              pool_flag_valid,
  output     [9:0]    pool_flag_unit,
  output     [2:0]    pool_flag_word,

  // pool word fault
  input               inject_pool_armed,
  input               inject_double,
  output              inject_pool_applied,
  output     [12:0]   inject_pool_location
);

  wire [1:0]   tx_wr_en;
  wire [127:0] tx_wr_data;
  wire [1:0]   tx_wr_full;
  wire [1:0]   tx_wr_ready;
  wire [1:0]   rx_rd_en;
  wire [63:0]  rx_rd_data;
  wire [1:0]   rx_rd_empty;
  wire [1:0]   rx_rd_ready;
  wire [1:0]   rx_activity;
  wire [1:0]   rx_training;
  wire [1:0]   rx_aligned;
  wire [1:0]   rx_enable;

  backend_core #(.REPLAY_TIMEOUT(REPLAY_TIMEOUT)) core (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .link_hold(link_soft_rst),
    .alloc_req(alloc_req), .alloc_ack(alloc_ack), .alloc_unit(alloc_unit),
    .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_unit(wr_unit), .wr_word(wr_word), .wr_data(wr_data),
    .wr_mark(wr_mark),
    .meta_valid(meta_valid), .meta_ready(meta_ready), .meta_unit(meta_unit), .meta_next(meta_next),
    .meta_length(meta_length), .meta_kind(meta_kind), .meta_first(meta_first), .meta_last(meta_last),
    .meta_msg_end(meta_msg_end), .meta_qpn(meta_qpn),
    .vd_valid(vd_valid), .vd_link(vd_link), .vd_refused(vd_refused), .vd_queue(vd_queue),
    .vd_unit_first(vd_unit_first), .vd_unit_last(vd_unit_last), .vd_unit_count(vd_unit_count),
    .queue_room(queue_room), .queue_limit(queue_limit),
    .tx_wr_en(tx_wr_en), .tx_wr_data(tx_wr_data), .tx_wr_full(tx_wr_full), .tx_wr_ready(tx_wr_ready),
    .rx_rd_en(rx_rd_en), .rx_rd_data(rx_rd_data), .rx_rd_empty(rx_rd_empty), .rx_rd_ready(rx_rd_ready),
    .rx_activity(rx_activity), .rx_training(rx_training), .rx_aligned(rx_aligned), .rx_enable(rx_enable),
    .link_up(link_up), .stat_event(stat_event),
    .pool_flag_valid(pool_flag_valid), .pool_flag_unit(pool_flag_unit), .pool_flag_word(pool_flag_word),
    .inject_pool_armed(inject_pool_armed), .inject_double(inject_double),
    .inject_pool_applied(inject_pool_applied), .inject_pool_location(inject_pool_location)
  );

  genvar l;
  generate
    for (l = 0; l < 2; l = l + 1) begin : link
      reg tx_fifo_rst_n;

      always @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n)
          tx_fifo_rst_n <= 1'b0;
        else
          tx_fifo_rst_n <= !link_soft_rst[l];

      link_tx_phy transmit (
        .core_clk(core_clk), .fifo_rst_n(tx_fifo_rst_n), .fifo_write(tx_wr_en[l]),
        .fifo_data(tx_wr_data[64 * l +: 64]), .fifo_full(tx_wr_full[l]), .fifo_ready(tx_wr_ready[l]),
        .pll_clk(link_pll_clk[l]), .pll_lock(link_pll_lock[l]), .core_rst_n(core_rst_n),
        .hold(link_soft_rst[l]),
        .tx_clk(link_tx_clk[l]), .tx_data(link_tx_data[8 * l +: 8])
      );

      link_rx_phy receive (
        .rx_clk(link_rx_clk[l]), .rx_data(link_rx_data[8 * l +: 8]),
        .core_clk(core_clk), .core_rst_n(core_rst_n), .rx_enable(rx_enable[l]),
        .fifo_read(rx_rd_en[l]), .fifo_data(rx_rd_data[32 * l +: 32]), .fifo_empty(rx_rd_empty[l]),
        .fifo_ready(rx_rd_ready[l]),
        .rx_activity(rx_activity[l]), .rx_training(rx_training[l]), .rx_aligned(rx_aligned[l])
      );
    end
  endgenerate

endmodule
