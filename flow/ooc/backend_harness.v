// Out-of-context harness of backend_core with a core_clk flop on every input and output
module backend_harness (
  input              core_clk,
  input              core_rst_n,
  input      [2313:0] inputs,
  output reg [1007:0]  outputs
);

  // Without these flops nextpnr leaves every path from or to a port untimed.
  // They stand for the flops that drive and take the block's signals, so a
  // path through the block from input to output is timed as a whole cycle
  // and its split between the blocks is not checked here.
  reg [2313:0] inputs_q;

  always @(posedge core_clk)
    inputs_q <= inputs;

  wire [1:0]    link_hold;
  wire [7:0]    unit_take;
  wire [7:0]    unit_wait;
  wire [7:0]    wr_valid;
  wire [79:0]   wr_unit;
  wire [15:0]   wr_word;
  wire [1023:0] wr_data;
  wire [7:0]    meta_valid;
  wire [79:0]   meta_unit;
  wire [79:0]   meta_next;
  wire [55:0]   meta_length;
  wire [23:0]   meta_kind;
  wire [7:0]    meta_first;
  wire [7:0]    meta_last;
  wire [7:0]    meta_msg_end;
  wire [191:0]  meta_qpn;
  wire          vd_valid;
  wire          vd_link;
  wire          vd_refused;
  wire [5:0]    vd_queue;
  wire [9:0]    vd_unit_first;
  wire [9:0]    vd_unit_last;
  wire [4:0]    vd_unit_count;
  wire [575:0]  queue_limit;
  wire [1:0]    tx_wr_full;
  wire [1:0]    tx_wr_ready;
  wire [63:0]   rx_rd_data;
  wire [1:0]    rx_rd_empty;
  wire [1:0]    rx_rd_ready;
  wire [1:0]    rx_activity;
  wire [1:0]    rx_training;
  wire [1:0]    rx_aligned;
  wire [1:0]    lane_test;
  wire [1:0]    rx_prbs_locked;
  wire [1:0]    crc_fault_armed;
  wire [7:0]    wr_mark;
  wire          inject_pool_armed;
  wire          inject_double;

  assign {link_hold, unit_take, unit_wait, wr_valid, wr_unit, wr_word, wr_data, meta_valid, meta_unit, meta_next,
          meta_length, meta_kind, meta_first, meta_last, meta_msg_end, meta_qpn, vd_valid, vd_link,
          vd_refused, vd_queue, vd_unit_first, vd_unit_last, vd_unit_count, queue_limit, tx_wr_full,
          tx_wr_ready, rx_rd_data, rx_rd_empty, rx_rd_ready, rx_activity, rx_training, rx_aligned,
          lane_test, rx_prbs_locked, crc_fault_armed} = inputs_q;

  wire [7:0]   unit_valid;
  wire [79:0]  unit_next;
  wire [7:0]   wr_ready;
  wire [7:0]   meta_ready;
  wire [575:0] queue_room;
  wire [1:0]   tx_wr_en;
  wire [127:0] tx_wr_data;
  wire [1:0]   rx_rd_en;
  wire [1:0]   rx_enable;
  wire [1:0]   test_active;
  wire [1:0]   tx_prbs;
  wire [1:0]   lane_waiting;
  wire [1:0]   lane_counting;
  wire [1:0]   lane_abandoned;
  wire [1:0]   crc_fault_applied;
  wire [23:0]  crc_fault_seq;
  wire [1:0]   link_up;
  wire [127:0] stat_event;
  wire         pool_flag_valid;
  wire [9:0]   pool_flag_unit;
  wire [2:0]   pool_flag_word;
  wire         inject_pool_applied;
  wire [12:0]  inject_pool_location;

  backend_core core (.*);

  always @(posedge core_clk)
    outputs <= {unit_valid, unit_next, wr_ready, meta_ready, queue_room, tx_wr_en, tx_wr_data, rx_rd_en,
                rx_enable, link_up, stat_event, pool_flag_valid, pool_flag_unit, pool_flag_word, test_active,
                tx_prbs, lane_waiting, lane_counting, lane_abandoned, crc_fault_applied, crc_fault_seq,
                inject_pool_applied, inject_pool_location};

endmodule
