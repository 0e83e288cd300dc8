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
  output     [7:0]    unit_valid,
  output     [79:0]   unit_next,
  input      [7:0]    unit_take,
  input      [7:0]    unit_wait,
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

  // link CRC fault, link l in bit l
  input      [1:0]    crc_fault_armed,
  output     [1:0]    crc_fault_applied,
  output     [23:0]   crc_fault_seq,

  output     [1:0]    link_up,
  output     [127:0]  stat_event,

  // lane test registers, word addresses 0x0200 to 0x02FF of the register bus
  input               mgmt_clk,
  input               mgmt_rst_n,
  input               lane_select,
  input               lane_write,
  input      [7:0]    lane_address,
  input      [31:0]   lane_write_data,
  output     [31:0]   lane_read_data,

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
  wire [1:0]   test_active;
  wire [1:0]   rx_prbs_locked;
  wire [1:0]   tx_prbs;
  wire [1:0]   lane_test;
  wire [1:0]   lane_waiting;
  wire [1:0]   lane_counting;
  wire [1:0]   lane_abandoned;

  backend_core #(.REPLAY_TIMEOUT(REPLAY_TIMEOUT)) core (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .link_hold(link_soft_rst),
    .unit_valid(unit_valid), .unit_next(unit_next), .unit_take(unit_take), .unit_wait(unit_wait),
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
    .lane_test(lane_test), .rx_prbs_locked(rx_prbs_locked), .test_active(test_active), .tx_prbs(tx_prbs),
    .lane_waiting(lane_waiting), .lane_counting(lane_counting), .lane_abandoned(lane_abandoned),
    .crc_fault_armed(crc_fault_armed), .crc_fault_applied(crc_fault_applied), .crc_fault_seq(crc_fault_seq),
    .link_up(link_up), .stat_event(stat_event),
    .pool_flag_valid(pool_flag_valid), .pool_flag_unit(pool_flag_unit), .pool_flag_word(pool_flag_word),
    .inject_pool_armed(inject_pool_armed), .inject_double(inject_double),
    .inject_pool_applied(inject_pool_applied), .inject_pool_location(inject_pool_location)
  );

  // lane test registers
  wire [1:0]   config_request;
  wire [127:0] config_delay;
  wire [31:0]  config_dwell;
  wire [1:0]   config_answer;
  wire [1:0]   scan_request;
  wire [1:0]   scan_answer;
  wire [1:0]   scan_busy;
  wire [1:0]   snapshot_request;
  wire [1:0]   snapshot_answer;
  wire [341:0] snapshot_data;
  wire [4:0]   map_address;
  wire [63:0]  map_data;

  link_lane_regs lanes (
    .mgmt_clk(mgmt_clk), .mgmt_rst_n(mgmt_rst_n),
    .lane_select(lane_select), .lane_write(lane_write), .lane_address(lane_address),
    .lane_write_data(lane_write_data), .lane_read_data(lane_read_data),
    .lane_test(lane_test), .lane_waiting(lane_waiting), .lane_counting(lane_counting),
    .lane_abandoned(lane_abandoned),
    .config_request(config_request), .config_delay(config_delay), .config_dwell(config_dwell),
    .config_answer(config_answer), .scan_request(scan_request), .scan_answer(scan_answer),
    .scan_busy(scan_busy), .snapshot_request(snapshot_request), .snapshot_answer(snapshot_answer),
    .snapshot_data(snapshot_data), .map_address(map_address), .map_data(map_data)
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
        .prbs(tx_prbs[l]),
        .pll_clk(link_pll_clk[l]), .pll_lock(link_pll_lock[l]), .core_rst_n(core_rst_n),
        .hold(link_soft_rst[l]),
        .tx_clk(link_tx_clk[l]), .tx_data(link_tx_data[8 * l +: 8])
      );

      link_rx_phy receive (
        .rx_clk(link_rx_clk[l]), .rx_data(link_rx_data[8 * l +: 8]),
        .core_clk(core_clk), .core_rst_n(core_rst_n), .rx_enable(rx_enable[l]),
        .fifo_read(rx_rd_en[l]), .fifo_data(rx_rd_data[32 * l +: 32]), .fifo_empty(rx_rd_empty[l]),
        .fifo_ready(rx_rd_ready[l]),
        .rx_activity(rx_activity[l]), .rx_training(rx_training[l]), .rx_aligned(rx_aligned[l]),
        .link_up(link_up[l]), .test_active(test_active[l]), .rx_prbs_locked(rx_prbs_locked[l]),
        .mgmt_clk(mgmt_clk), .config_request(config_request[l]), .config_delay(config_delay[64 * l +: 64]),
        .config_dwell(config_dwell[16 * l +: 16]), .config_answer(config_answer[l]),
        .scan_request(scan_request[l]), .scan_answer(scan_answer[l]), .scan_busy(scan_busy[l]),
        .snapshot_request(snapshot_request[l]), .snapshot_answer(snapshot_answer[l]),
        .snapshot_data(snapshot_data[171 * l +: 171]), .map_address(map_address),
        .map_data(map_data[32 * l +: 32])
      );
    end
  endgenerate

endmodule
