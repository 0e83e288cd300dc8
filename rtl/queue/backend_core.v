// core_clk part of the backend: unit pool, queue lists and both link cores
module backend_core #(
  parameter REPLAY_TIMEOUT = 4096
) (
  input               core_clk,
  input               core_rst_n,
  input      [1:0]    link_hold,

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

  // verdicts
  input               vd_valid,
  input               vd_link,
  input               vd_refused,
  input      [5:0]    vd_queue,
  input      [9:0]    vd_unit_first,
  input      [9:0]    vd_unit_last,
  input      [4:0]    vd_unit_count,
  output     [575:0]  queue_room,
  input      [575:0]  queue_limit,

  // link FIFOs and status, link l in each l-th slice
  output     [1:0]    tx_wr_en,
  output     [127:0]  tx_wr_data,
  input      [1:0]    tx_wr_full,
  input      [1:0]    tx_wr_ready,
  output     [1:0]    rx_rd_en,
  input      [63:0]   rx_rd_data,
  input      [1:0]    rx_rd_empty,
  input      [1:0]    rx_rd_ready,
  input      [1:0]    rx_activity,
  input      [1:0]    rx_training,
  input      [1:0]    rx_aligned,
  output     [1:0]    rx_enable,

  // lane test and link CRC fault, link l in bit l
  input      [1:0]    lane_test,
  input      [1:0]    rx_prbs_locked,
  output     [1:0]    test_active,
  output     [1:0]    tx_prbs,
  output     [1:0]    lane_waiting,
  output     [1:0]    lane_counting,
  output     [1:0]    lane_abandoned,
  input      [1:0]    crc_fault_armed,
  output     [1:0]    crc_fault_applied,
  output     [23:0]   crc_fault_seq,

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

  // unit resets, one synchronizer each and all of the same depth
  wire       list_rst_n;
  wire       pool_rst_n;
  wire [1:0] link_rst_n;

  // The link holds come from a synchronizer elsewhere, so one more flop here
  // only delays a hold that is asynchronous to the traffic anyway.
  reg [1:0] link_hold_q;

  always @(posedge core_clk)
    link_hold_q <= link_hold;

  reset_sync list_reset (.clk(core_clk), .arst_n(core_rst_n), .rst_n(list_rst_n));
  reset_sync pool_reset (.clk(core_clk), .arst_n(core_rst_n), .rst_n(pool_rst_n));

  // pool and lists
  wire        meta_write;
  wire [9:0]  meta_write_unit;
  wire [35:0] meta_write_data;
  wire [1:0]  pop_req;
  wire [1:0]  pop_valid;
  wire [5:0]  pop_queue;
  wire [9:0]  pop_unit;
  wire        pop_refused;
  wire [1:0]  free_req;
  wire [19:0] free_unit;
  wire [11:0] free_queue;
  wire [1:0]  free_ack;
  wire [1:0]  fetch_req;
  wire [19:0] fetch_unit;
  wire [1:0]  fetch_ack;
  wire        fetch_valid;
  wire        fetch_link;
  wire [1:0]  fetch_word;
  wire        fetch_last;
  wire [127:0] fetch_data;
  wire [35:0] fetch_meta;
  wire        ecc_corrected;
  wire        ecc_uncorrectable;
  wire        pool_empty_event;

  queue_list lists (
    .clk(core_clk), .rst_n(list_rst_n),
    .unit_valid(unit_valid), .unit_next(unit_next), .unit_take(unit_take), .unit_wait(unit_wait),
    .meta_valid(meta_valid), .meta_ready(meta_ready), .meta_unit(meta_unit), .meta_next(meta_next),
    .meta_length(meta_length), .meta_kind(meta_kind), .meta_first(meta_first), .meta_last(meta_last),
    .meta_msg_end(meta_msg_end), .meta_qpn(meta_qpn),
    .meta_write(meta_write), .meta_write_unit(meta_write_unit), .meta_write_data(meta_write_data),
    .vd_valid(vd_valid), .vd_link(vd_link), .vd_refused(vd_refused), .vd_queue(vd_queue),
    .vd_unit_first(vd_unit_first), .vd_unit_last(vd_unit_last), .vd_unit_count(vd_unit_count),
    .queue_room(queue_room), .queue_limit(queue_limit),
    .pop_req(pop_req), .pop_valid(pop_valid), .pop_queue(pop_queue), .pop_unit(pop_unit),
    .pop_refused(pop_refused),
    .free_req(free_req), .free_unit(free_unit), .free_queue(free_queue), .free_ack(free_ack),
    .pool_empty_event(pool_empty_event)
  );

  queue_pool pool (
    .clk(core_clk), .rst_n(pool_rst_n),
    .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_unit(wr_unit), .wr_word(wr_word), .wr_data(wr_data),
    .wr_mark(wr_mark),
    .meta_write(meta_write), .meta_write_unit(meta_write_unit), .meta_write_data(meta_write_data),
    .fetch_req(fetch_req), .fetch_unit(fetch_unit), .fetch_ack(fetch_ack),
    .fetch_valid(fetch_valid), .fetch_link(fetch_link), .fetch_word(fetch_word),
    .fetch_last(fetch_last), .fetch_data(fetch_data), .fetch_meta(fetch_meta),
    .ecc_corrected(ecc_corrected), .ecc_uncorrectable(ecc_uncorrectable),
    .ecc_flag_unit(pool_flag_unit), .ecc_flag_word(pool_flag_word),
    .inject_armed(inject_pool_armed), .inject_double(inject_double),
    .inject_applied(inject_pool_applied), .inject_location(inject_pool_location)
  );

  assign pool_flag_valid = ecc_uncorrectable;

  // The uncorrectable flag of a fetched word comes a cycle after the word.
  reg poison_link;

  always @(posedge core_clk)
    poison_link <= fetch_link;

  // links
  wire [19:0] link_events;

  genvar l;
  generate
    for (l = 0; l < 2; l = l + 1) begin : link
      reset_sync core_reset (.clk(core_clk), .arst_n(core_rst_n), .rst_n(link_rst_n[l]));

      link_core #(.REPLAY_TIMEOUT(REPLAY_TIMEOUT)) core (
        .clk(core_clk), .rst_n(link_rst_n[l]), .link_hold(link_hold_q[l]),
        .pop_req(pop_req[l]), .pop_valid(pop_valid[l]), .pop_queue(pop_queue), .pop_unit(pop_unit),
        .pop_refused(pop_refused),
        .free_req(free_req[l]), .free_unit(free_unit[10 * l +: 10]), .free_queue(free_queue[6 * l +: 6]),
        .free_ack(free_ack[l]),
        .fetch_req(fetch_req[l]), .fetch_unit(fetch_unit[10 * l +: 10]), .fetch_ack(fetch_ack[l]),
        .fetch_valid(fetch_valid && fetch_link == l), .fetch_word(fetch_word), .fetch_last(fetch_last),
        .fetch_data(fetch_data),
        .fetch_meta(fetch_meta), .fetch_poison(ecc_uncorrectable && poison_link == l),
        .tx_wr_en(tx_wr_en[l]), .tx_wr_data(tx_wr_data[64 * l +: 64]), .tx_wr_full(tx_wr_full[l]),
        .tx_wr_ready(tx_wr_ready[l]),
        .rx_rd_en(rx_rd_en[l]), .rx_rd_data(rx_rd_data[32 * l +: 32]), .rx_rd_empty(rx_rd_empty[l]),
        .rx_rd_ready(rx_rd_ready[l]),
        .rx_activity(rx_activity[l]), .rx_training(rx_training[l]), .rx_aligned(rx_aligned[l]),
        .rx_enable(rx_enable[l]),
        .lane_test(lane_test[l]), .rx_prbs_locked(rx_prbs_locked[l]), .test_active(test_active[l]),
        .tx_prbs(tx_prbs[l]), .lane_waiting(lane_waiting[l]), .lane_counting(lane_counting[l]),
        .lane_abandoned(lane_abandoned[l]),
        .crc_fault_armed(crc_fault_armed[l]), .crc_fault_applied(crc_fault_applied[l]),
        .crc_fault_seq(crc_fault_seq[12 * l +: 12]),
        .link_up(link_up[l]), .events(link_events[10 * l +: 10])
      );
    end
  endgenerate

  // statistics, indices 103 to 125
  assign stat_event = {2'd0, link_events[19], link_events[9], link_events[18], link_events[8],
                       link_events[17:10], link_events[7:0], pool_empty_event, ecc_uncorrectable, ecc_corrected,
                       103'd0};

endmodule
