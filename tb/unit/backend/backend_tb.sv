// Unit testbench of the backend: parsers and engine on one side, two
// controller models on the LVDS pins on the other.
`timescale 1ns / 1ps
module backend_tb;

  // clocks
  logic       core_clk = 1'b0;
  logic [1:0] link_pll_clk = 2'b00;

  always #5.33333 core_clk = !core_clk;
  always #1.66667 link_pll_clk[0] = !link_pll_clk[0];
  always #1.66670 link_pll_clk[1] = !link_pll_clk[1];

  logic       core_rst_n = 1'b0;
  logic [1:0] link_pll_lock = 2'b00;
  logic [1:0] link_soft_rst = 2'b00;

  // parser side, one slot per port
  logic         unit_take_p  [8];
  logic         unit_wait_p  [8];
  logic         wr_valid_p   [8];
  logic [9:0]   wr_unit_p    [8];
  logic [1:0]   wr_word_p    [8];
  logic [127:0] wr_data_p    [8];
  logic         meta_valid_p [8];
  logic [9:0]   meta_unit_p  [8];
  logic [9:0]   meta_next_p  [8];
  logic [6:0]   meta_length_p[8];
  logic [2:0]   meta_kind_p  [8];
  logic         meta_first_p [8];
  logic         meta_last_p  [8];
  logic         meta_end_p   [8];
  logic [23:0]  meta_qpn_p   [8];

  logic [7:0]    unit_valid;
  logic [79:0]   unit_next;
  logic [7:0]    unit_take;
  logic [7:0]    unit_wait;
  logic [7:0]    wr_valid;
  logic [7:0]    wr_ready;
  logic [79:0]   wr_unit;
  logic [15:0]   wr_word;
  logic [1023:0] wr_data;
  logic [7:0]    meta_valid;
  logic [7:0]    meta_ready;
  logic [79:0]   meta_unit;
  logic [79:0]   meta_next;
  logic [55:0]   meta_length;
  logic [23:0]   meta_kind;
  logic [7:0]    meta_first;
  logic [7:0]    meta_last;
  logic [7:0]    meta_msg_end;
  logic [191:0]  meta_qpn;

  always_comb
    for (int p = 0; p < 8; p++) begin
      unit_take[p]              = unit_take_p[p];
      unit_wait[p]              = unit_wait_p[p];
      wr_valid[p]               = wr_valid_p[p];
      wr_unit[10 * p +: 10]     = wr_unit_p[p];
      wr_word[2 * p +: 2]       = wr_word_p[p];
      wr_data[128 * p +: 128]   = wr_data_p[p];
      meta_valid[p]             = meta_valid_p[p];
      meta_unit[10 * p +: 10]   = meta_unit_p[p];
      meta_next[10 * p +: 10]   = meta_next_p[p];
      meta_length[7 * p +: 7]   = meta_length_p[p];
      meta_kind[3 * p +: 3]     = meta_kind_p[p];
      meta_first[p]             = meta_first_p[p];
      meta_last[p]              = meta_last_p[p];
      meta_msg_end[p]           = meta_end_p[p];
      meta_qpn[24 * p +: 24]    = meta_qpn_p[p];
    end

  logic         vd_valid = 1'b0;
  logic         vd_link = 1'b0;
  logic         vd_refused = 1'b0;
  logic [5:0]   vd_queue = 6'd0;
  logic [9:0]   vd_unit_first = 10'd0;
  logic [9:0]   vd_unit_last = 10'd0;
  logic [4:0]   vd_unit_count = 5'd0;
  logic [575:0] queue_room;
  logic [575:0] queue_limit;
  logic [1:0]   link_up;
  logic [127:0] stat_event;
  logic         pool_flag_valid;
  logic [9:0]   pool_flag_unit;
  logic [2:0]   pool_flag_word;

  logic [1:0]  lane_test = 2'b00;
  logic [1:0]  lane_waiting;
  logic [1:0]  lane_counting;
  logic [1:0]  lane_abandoned;
  logic [1:0]  crc_fault_armed = 2'b00;
  logic [1:0]  crc_fault_applied;
  logic [23:0] crc_fault_seq;

  logic [1:0]  link_tx_clk;
  logic [15:0] link_tx_data;
  logic [1:0]  link_rx_clk;
  logic [15:0] link_rx_data;

  backend #(.REPLAY_TIMEOUT(1024)) dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .link_pll_clk(link_pll_clk),
    .link_pll_lock(link_pll_lock), .link_soft_rst(link_soft_rst),
    .link_tx_clk(link_tx_clk), .link_tx_data(link_tx_data),
    .link_rx_clk(link_rx_clk), .link_rx_data(link_rx_data),
    .unit_valid(unit_valid), .unit_next(unit_next), .unit_take(unit_take), .unit_wait(unit_wait),
    .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_unit(wr_unit), .wr_word(wr_word), .wr_data(wr_data),
    .meta_valid(meta_valid), .meta_ready(meta_ready), .meta_unit(meta_unit), .meta_next(meta_next),
    .meta_length(meta_length), .meta_kind(meta_kind), .meta_first(meta_first), .meta_last(meta_last),
    .meta_msg_end(meta_msg_end), .meta_qpn(meta_qpn),
    .vd_valid(vd_valid), .vd_link(vd_link), .vd_refused(vd_refused), .vd_queue(vd_queue),
    .vd_unit_first(vd_unit_first), .vd_unit_last(vd_unit_last), .vd_unit_count(vd_unit_count),
    .queue_room(queue_room), .queue_limit(queue_limit),
    .crc_fault_armed(crc_fault_armed), .crc_fault_applied(crc_fault_applied), .crc_fault_seq(crc_fault_seq),
    .link_up(link_up), .stat_event(stat_event),
    .mgmt_clk(1'b0), .mgmt_rst_n(1'b0), .lane_select(1'b0), .lane_write(1'b0), .lane_address(8'd0),
    .lane_write_data(32'd0), .lane_read_data(),
    .pool_flag_valid(pool_flag_valid), .pool_flag_unit(pool_flag_unit), .pool_flag_word(pool_flag_word)
  );

  // The lane register block sits behind the register bus, which this bench
  // does not drive, so TEST is forced and the lane state is read inside.
  initial force dut.lane_test = lane_test;
  assign lane_waiting   = dut.lane_waiting;
  assign lane_counting  = dut.lane_counting;
  assign lane_abandoned = dut.lane_abandoned;

  link_controller #(.LINK(0), .UI_NS(1.66675)) controller0 (
    .fpga_clk(link_tx_clk[0]), .fpga_data(link_tx_data[7:0]),
    .ctrl_clk(link_rx_clk[0]), .ctrl_data(link_rx_data[7:0])
  );

  link_controller #(.LINK(1), .UI_NS(1.66660)) controller1 (
    .fpga_clk(link_tx_clk[1]), .fpga_data(link_tx_data[15:8]),
    .ctrl_clk(link_rx_clk[1]), .ctrl_data(link_rx_data[15:8])
  );

  // Stand-in for the receive side's PRBS lock: all eight checkers lock once
  // the controller has sent 24 PRBS words (31 bits to load, 64 to predict)
  // after the receive side saw test_active. The real checkers replace it
  // when the bench is built without RX_PRBS_STANDIN.
`ifdef RX_PRBS_STANDIN
  logic [1:0] standin_locked;

  always_comb begin
    standin_locked[0] = dut.test_active[0] && controller0.in_test && controller0.prbs_sent >= 24;
    standin_locked[1] = dut.test_active[1] && controller1.in_test && controller1.prbs_sent >= 24;
  end

  initial force dut.rx_prbs_locked = standin_locked;
`endif

  // CRC faults applied, receive domain resets and lane test watch
  int          faults_applied [2];
  logic [11:0] fault_seq [2];
  int          rx_enable_low [2];
  int          rx_enable_low_last [2];
  realtime     last_control [2];
  int          test_rx_resets [2];

  always @(posedge core_clk)
    for (int l = 0; l < 2; l++) begin
      if (crc_fault_applied[l]) begin
        faults_applied[l]++;
        fault_seq[l] = crc_fault_seq[12 * l +: 12];
      end
      if (!dut.rx_enable[l])
        rx_enable_low[l]++;
      else if (rx_enable_low[l] != 0) begin
        rx_enable_low_last[l] = rx_enable_low[l];
        rx_enable_low[l] = 0;
      end
      if (dut.test_active[l] && !dut.rx_enable[l])
        test_rx_resets[l]++;
    end

  always @(posedge core_clk) begin
    if (dut.core.link[0].core.control_seen)
      last_control[0] = $realtime;
    if (dut.core.link[1].core.control_seen)
      last_control[1] = $realtime;
  end

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("pass: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
  endtask

  // statistics events
  int event_count [128];

  always @(posedge core_clk)
    for (int i = 0; i < 128; i++)
      if (stat_event[i])
        event_count[i]++;

  // pops whose head look-up waited for the head store of the pop before
  int look_waits = 0;

  always @(posedge core_clk)
    for (int g = 0; g < 2; g++)
      if (dut.core.lists.pop_state[g] == 3'd3 && dut.core.lists.store_pending[g])
        look_waits++;

  // pool ECC flags, each checked against the event of its cycle
  int          pool_flags = 0;
  int          pool_flags_apart = 0;
  logic [9:0]  pool_flag_unit_seen;
  logic [2:0]  pool_flag_word_seen;

  always @(posedge core_clk) begin
    if (pool_flag_valid != stat_event[104])
      pool_flags_apart++;
    if (pool_flag_valid) begin
      pool_flags++;
      pool_flag_unit_seen = pool_flag_unit;
      pool_flag_word_seen = pool_flag_word;
    end
  end

  always @(posedge core_clk)
    if ($test$plusargs("verbose") && stat_event[121:103] != 0)
      $display("%0t events %b link_up %b", $realtime, stat_event[121:103], link_up);

  // scoreboard, per queue in admission order
  typedef struct {
    logic [9:0]   unit;
    logic [2:0]   kind;
    logic [2:0]   flags;
    logic [23:0]  qpn;
    logic [6:0]   length;
    logic [511:0] payload;
    bit           check_payload;
    bit           poison;
  } unit_record;

  unit_record expected_units [64][$];
  int outstanding = 0;
  int mismatches = 0;
  int admitted = 0;
  int refused_sent = 0;

  task automatic take_delivery(input int link, input logic [5:0] queue, input logic [2:0] kind,
                               input logic [2:0] flags, input logic [23:0] qpn,
                               input logic [6:0] length, input logic [511:0] payload, input bit poison);
    unit_record want;
    if (queue[5] != link[0] || expected_units[queue].size() == 0) begin
      mismatches++;
      $display("link %0d: unexpected unit for queue %0d", link, queue);
      return;
    end
    want = expected_units[queue].pop_front();
    outstanding--;
    if (kind != want.kind || flags != want.flags || qpn != want.qpn || length != want.length ||
        poison != want.poison || (want.check_payload && payload != want.payload)) begin
      mismatches++;
      $display("link %0d queue %0d unit %0d: got kind %0d flags %b qpn %h length %0d poison %0d, want %0d %b %h %0d %0d",
               link, queue, want.unit, kind, flags, qpn, length, poison, want.kind, want.flags, want.qpn,
               want.length, want.poison);
      if (payload != want.payload)
        $display("  payload %h\n  want    %h", payload, want.payload);
    end
  endtask

  realtime arrivals0 [$];
  realtime arrivals1 [$];

  always @(controller0.delivery) begin
    arrivals0.push_back($realtime);
    take_delivery(0, controller0.got_queue, controller0.got_kind, controller0.got_flags,
                  controller0.got_qpn, controller0.got_length, controller0.got_payload, controller0.got_poison);
  end

  always @(controller1.delivery) begin
    arrivals1.push_back($realtime);
    take_delivery(1, controller1.got_queue, controller1.got_kind, controller1.got_flags,
                  controller1.got_qpn, controller1.got_length, controller1.got_payload, controller1.got_poison);
  end

  // parser handshakes
  // A parser uses the front unit of its prefetch in one cycle and raises
  // unit_take from its flop in the next, so the pool sees the take a cycle
  // late. A take that finds the prefetch empty is counted.
  int empty_finds = 0;

  task automatic allocate(input int port, output logic [9:0] unit);
    @(negedge core_clk);
    if (!unit_valid[port])
      empty_finds++;
    while (!unit_valid[port])
      @(negedge core_clk);
    unit = unit_next[10 * port +: 10];
    @(posedge core_clk);
    #1 unit_take_p[port] = 1'b1;
    @(posedge core_clk);
    #1 unit_take_p[port] = 1'b0;
  endtask

  task automatic write_word(input int port, input logic [9:0] unit, input logic [1:0] word,
                            input logic [127:0] data);
    @(posedge core_clk);
    #1;
    wr_valid_p[port] = 1'b1;
    wr_unit_p[port]  = unit;
    wr_word_p[port]  = word;
    wr_data_p[port]  = data;
    forever begin
      @(negedge core_clk);
      if (wr_ready[port])
        break;
    end
    @(posedge core_clk);
    #1 wr_valid_p[port] = 1'b0;
  endtask

  task automatic write_meta(input int port, input logic [9:0] unit, input logic [9:0] next,
                            input unit_record record);
    @(posedge core_clk);
    #1;
    meta_valid_p[port]  = 1'b1;
    meta_unit_p[port]   = unit;
    meta_next_p[port]   = next;
    meta_length_p[port] = record.length;
    meta_kind_p[port]   = record.kind == 3'd1 ? 3'd0 : record.kind;
    meta_first_p[port]  = record.flags[2];
    meta_last_p[port]   = record.flags[1];
    meta_end_p[port]    = record.flags[0];
    meta_qpn_p[port]    = record.qpn;
    forever begin
      @(negedge core_clk);
      if (meta_ready[port])
        break;
    end
    @(posedge core_clk);
    #1 meta_valid_p[port] = 1'b0;
  endtask

  // The engine issues a verdict at most every second cycle. force_link
  // stands for an engine that admits past the room.
  semaphore verdict_slot = new(1);
  bit force_link = 1'b0;
  int rnr_count = 0;
  unit_record spare_records [17];
  bit spare_linked;

  task automatic verdict(input int queue, input bit link, input bit refused, input int count,
                         input logic [9:0] first, input logic [9:0] last, ref unit_record records [17],
                         output bit linked);
    verdict_slot.get(1);
    @(posedge core_clk);
    #1;
    linked = link && (force_link || queue_room[9 * queue +: 9] >= count);
    if (link && !linked)
      rnr_count++;
    if (linked) begin
      for (int i = 0; i < count; i++)
        expected_units[queue].push_back(records[i]);
      outstanding += count;
      admitted += count;
    end
    vd_valid      = 1'b1;
    vd_link       = linked;
    vd_refused    = refused;
    vd_queue      = queue[5:0];
    vd_unit_first = first;
    vd_unit_last  = last;
    vd_unit_count = count[4:0];
    @(posedge core_clk);
    #1 vd_valid = 1'b0;
    @(posedge core_clk);
    verdict_slot.put(1);
  endtask

  // One frame from a parser: a capsule (kind 0, one to five units) or an
  // RDMA WRITE (RETH unit then data units). Bytes past a unit's length are
  // written as junk, which the link must send as zeros.
  bit full_units = 1'b0;
  bit short_units = 1'b0;
  bit tiny_units = 1'b0;

  task automatic stage_frame(input int port, input bit write, input int units, input bit refused,
                             output logic [9:0] unit_list [17], output unit_record records [17]);
    for (int i = 0; i < units; i++)
      allocate(port, unit_list[i]);
    store_frame(port, write, units, refused, unit_list, records);
  endtask

  task automatic store_frame(input int port, input bit write, input int units, input bit refused,
                             input logic [9:0] unit_list [17], output unit_record records [17]);
    for (int i = 0; i < units; i++) begin
      int length;
      logic [511:0] payload;
      logic [511:0] junk;
      length = (write && i == 0) ? 16 : tiny_units ? $urandom_range(1, 4) : short_units ? $urandom_range(1, 12) :
               (i == units - 1 && !full_units) ? $urandom_range(1, 64) : 64;
      for (int w = 0; w < 16; w++) begin
        payload[32 * w +: 32] = $urandom;
        junk[32 * w +: 32] = $urandom;
      end
      for (int b = 0; b < 64; b++)
        if (b >= length)
          payload[511 - 8 * b -: 8] = 8'd0;
      records[i].unit          = unit_list[i];
      records[i].kind          = write ? (i == 0 ? 3'd2 : 3'd3) : (refused ? 3'd1 : 3'd0);
      records[i].flags         = {i == 0, i == units - 1, i == units - 1};
      records[i].qpn           = 24'h012300 + port;
      records[i].length        = length[6:0];
      records[i].payload       = payload;
      records[i].check_payload = 1'b1;
      records[i].poison        = 1'b0;
      for (int w = 0; w < 4; w++)
        if (16 * w < length) begin
          logic [127:0] data = payload[511 - 128 * w -: 128];
          for (int b = 0; b < 16; b++)
            if (16 * w + b >= length)
              data[127 - 8 * b -: 8] = junk[8 * b +: 8];
          write_word(port, unit_list[i], w[1:0], data);
        end
      write_meta(port, unit_list[i], i == units - 1 ? unit_list[i] : unit_list[i + 1], records[i]);
    end
  endtask

  task automatic send_frame(input int port, input int queue, input bit write, input int units,
                            input bit refused, input bit link, output logic [9:0] unit_list [17]);
    unit_record records [17];
    bit linked;
    stage_frame(port, write, units, refused, unit_list, records);
    verdict(queue, link, refused && !write, units, unit_list[0], unit_list[units - 1], records, linked);
  endtask

  // Two linked verdicts exactly two cycles apart, as the engine can issue
  // them, with the room sampled where the engine's next decision reads it.
  task automatic linked_pair(input int queue, input logic [9:0] units_a [17], input unit_record records_a [17],
                             input int count_a, input logic [9:0] units_b [17],
                             input unit_record records_b [17], input int count_b, input int other,
                             output int room_start, output int room_other_start, output int room_mid,
                             output int room_other_mid, output int room_end, output int room_other_end);
    verdict_slot.get(1);
    @(posedge core_clk);
    #1;
    room_start       = queue_room[9 * queue +: 9];
    room_other_start = queue_room[9 * other +: 9];
    for (int i = 0; i < count_a; i++)
      expected_units[queue].push_back(records_a[i]);
    vd_valid      = 1'b1;
    vd_link       = 1'b1;
    vd_refused    = 1'b0;
    vd_queue      = queue[5:0];
    vd_unit_first = units_a[0];
    vd_unit_last  = units_a[count_a - 1];
    vd_unit_count = count_a[4:0];
    @(posedge core_clk);
    #1 vd_valid = 1'b0;
    @(posedge core_clk);
    #1;
    room_mid       = queue_room[9 * queue +: 9];
    room_other_mid = queue_room[9 * other +: 9];
    for (int i = 0; i < count_b; i++)
      expected_units[queue].push_back(records_b[i]);
    vd_valid      = 1'b1;
    vd_unit_first = units_b[0];
    vd_unit_last  = units_b[count_b - 1];
    vd_unit_count = count_b[4:0];
    @(posedge core_clk);
    #1 vd_valid = 1'b0;
    @(posedge core_clk);
    #1;
    room_end       = queue_room[9 * queue +: 9];
    room_other_end = queue_room[9 * other +: 9];
    outstanding += count_a + count_b;
    admitted    += count_a + count_b;
    verdict_slot.put(1);
  endtask

  task automatic random_traffic(input int port, input int frames, input int first_queue,
                                input int queue_span);
    logic [9:0] units [17];
    for (int f = 0; f < frames; f++) begin
      int queue = first_queue + $urandom_range(0, queue_span - 1);
      bit write = $urandom_range(0, 2) == 0;
      int count = write ? $urandom_range(2, 17) : $urandom_range(1, 5);
      bit refused = !write && $urandom_range(0, 7) == 0;
      bit link = $urandom_range(0, 9) != 0;
      if (refused)
        refused_sent++;
      send_frame(port, queue, write, count, refused, link, units);
    end
  endtask

  task automatic hot_queue(input int port, input int queue, input int frames);
    logic [9:0] units [17];
    for (int f = 0; f < frames; f++)
      send_frame(port, queue, 1'b0, $urandom_range(1, 2), 1'b0, 1'b1, units);
  endtask

  task automatic wait_drained(input realtime limit, input string name);
    realtime start = $realtime;
    while (outstanding != 0 && $realtime - start < limit)
      #100;
    check(outstanding == 0 && mismatches == 0, name);
  endtask

  task automatic wait_up(input int link, input realtime limit, output realtime taken);
    realtime start = $realtime;
    while (!link_up[link] && $realtime - start < limit)
      #10;
    taken = $realtime - start;
  endtask

  // link 1 must stay up while link 0 is lost
  bit watch_link1 = 1'b0;
  int link1_drops = 0;

  always @(negedge link_up[1])
    if (watch_link1)
      link1_drops++;

  initial begin
    #3ms;
    $display("FAIL: watchdog");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  realtime taken;
  realtime stop_time;
  realtime latency;
  realtime start_time;
  realtime span;
  real rate0;
  real rate1;
  logic [9:0] units [17];
  int early_acks;
  int errors_before;
  int delivered_before;
  int link1_units;
  bit rule_ok;
  unit_record flipped;
  logic [9:0] pair_units_a [17];
  logic [9:0] pair_units_b [17];
  unit_record pair_records_a [17];
  unit_record pair_records_b [17];
  int room_start, room_other_start, room_mid, room_other_mid, room_end, room_other_end;
  int events_before;
  int rnr_before;

  task automatic fill_link(input int port, input int link, input int offset);
    logic [9:0] frame_units [17];
    for (int f = 0; f < 50; f++)
      send_frame(port, 32 * link + (f + offset) % 32, 1'b0, 1, 1'b0, 1'b1, frame_units);
  endtask

  task automatic fill_tiny(input int port, input int link, input int offset, input int queues, input int frames,
                           input bit write);
    logic [9:0] frame_units [17];
    for (int f = 0; f < frames; f++)
      send_frame(port, 32 * link + (offset + f % queues) % 32, write, write ? 2 : 1, 1'b0, 1'b1, frame_units);
  endtask

  // SEND Only units of 1 to 4 bytes from four ports, queued while link 0 is
  // held and timed after its release
  task automatic send_only_rate(input int first_queue, input int queue_step, input int queues, input int frames,
                                input string name, output real rate);
    link_soft_rst[0] = 1'b1;
    while (link_up[0])
      #10;
    fork
      fill_tiny(0, 0, first_queue, queues, frames, 1'b0);
      fill_tiny(1, 0, first_queue + queue_step, queues, frames, 1'b0);
      fill_tiny(2, 0, first_queue + 2 * queue_step, queues, frames, 1'b0);
      fill_tiny(3, 0, first_queue + 3 * queue_step, queues, frames, 1'b0);
    join
    arrivals0.delete();
    link_soft_rst[0] = 1'b0;
    wait_drained(100us, name);
    rate = cycles_per_unit(arrivals0);
  endtask

  // core_clk cycles per unit frame between the first and last arrival
  function automatic real cycles_per_unit(ref realtime arrivals [$]);
    return (arrivals[arrivals.size() - 1] - arrivals[0]) / (arrivals.size() - 1) / 10.6667;
  endfunction

  task automatic odd_writes(input int port, input bit link, input int frames);
    logic [9:0] frame_units [17];
    for (int f = 0; f < frames; f++)
      send_frame(port, 32 * link + 4 * port + f % 4, 1'b1, full_units ? 1 : 2, 1'b0, 1'b1, frame_units);
  endtask

  task automatic fill_link1(input int port);
    logic [9:0] frame_units [17];
    for (int f = 0; f < 30; f++)
      send_frame(port, 33 + f % 20, 1'b1, 17, 1'b0, 1'b1, frame_units);
  endtask

  task automatic mark_verdict_time();
    @(posedge vd_valid);
    start_time = $realtime;
  endtask

  task automatic slip_lane();
    realtime lost_at;
    int lost_before = event_count[112];
    int quiet_before = event_count[124];
    #3us;
    controller0.slip = 1'b1;
    while (link_up[0])
      #1;
    lost_at = $realtime;
    repeat (2) @(posedge core_clk);
    check(event_count[112] == lost_before + 1 && event_count[124] == quiet_before + 1,
          $sformatf("link 0 lost for want of control words, %0.0f cycles after the last good one (events 112 and 124)",
                    (lost_at - last_control[0]) / 10.6667));
    check((lost_at - last_control[0]) / 10.6667 >= 640.0 && (lost_at - last_control[0]) / 10.6667 < 643.0,
          "loss 640 core_clk cycles after the last good control word");
    wait_up(0, 40us, taken);
    check(link_up[0] && rx_enable_low_last[0] >= 16,
          $sformatf("link 0 retrains with the slip (receive domain reset for %0d cycles)", rx_enable_low_last[0]));
  endtask

  task automatic lane_test_in_flight();
    int delivered_at;
    #2us;
    lane_test[0] = 1'b1;
    while (!lane_waiting[0])
      #1;
    check(!link_up[0], "lane test start holds link 0");
    wait_lane(0, 20us, lane_counting, taken);
    check(lane_counting[0] && !lane_waiting[0] && controller0.tests_entered == 1,
          $sformatf("link 0 counting %0.2f us after the test start", taken / 1000.0));
    delivered_at = controller0.delivered;
    #10us;
    check(controller0.prbs_words > 1000 && controller0.prbs_errors == 0,
          $sformatf("controller checks %0d PRBS-31 words from the seeds, %0d bit errors", controller0.prbs_words,
                    controller0.prbs_errors));
    check(controller0.delivered == delivered_at && test_rx_resets[0] == 0 && link_up[0] == 1'b0,
          "no unit delivered and the receive domain kept running during the test");
    lane_test[0] = 1'b0;
    wait_up(0, 30us, taken);
    check(link_up[0] && !lane_counting[0] && !dut.test_active[0] && !dut.tx_prbs[0],
          $sformatf("link 0 retrains %0.2f us after the test ends", taken / 1000.0));
  endtask

  task automatic lost_lane_test();
    int seen_before = controller1.lane_tests_seen;
    controller1.corrupt_lane_tests = 1;
    lane_test[1] = 1'b1;
    wait_lane(1, 20us, lane_counting, taken);
    check(lane_counting[1] && controller1.tests_entered == 1 && controller1.lane_tests_seen == seen_before + 1,
          $sformatf("a corrupted first LANE_TEST: the repeat starts the test (counting after %0.2f us)",
                    taken / 1000.0));
    #5us;
    check(controller1.prbs_words > 500 && controller1.prbs_errors == 0, "clean lanes count no error");
    lane_test[1] = 1'b0;
    wait_up(1, 30us, taken);
    check(link_up[1], "link 1 retrains after the test");
  endtask

  task automatic abandoned_lane_test();
    realtime started;
    controller1.ignore_lane_tests = 1'b1;
    lane_test[1] = 1'b1;
    while (!dut.test_active[1])
      #1;
    started = $realtime;
    wait_lane(1, 40us, lane_abandoned, taken);
    taken = $realtime - started;
    check(lane_abandoned[1] && !lane_waiting[1] && !lane_counting[1] && taken / 10.6667 > 2555.0 &&
          taken / 10.6667 < 2565.0,
          $sformatf("no lock: test abandoned %0.0f cycles after the first LANE_TEST", taken / 10.6667));
    wait_up(1, 40us, taken);
    #5us;
    check(link_up[1] && lane_abandoned[1] && !lane_waiting[1] && controller1.tests_entered == 1,
          "link 1 retrains, ABANDONED holds and no new test starts while TEST stays set");
    lane_test[1] = 1'b0;
    repeat (4) @(posedge core_clk);
    check(!lane_abandoned[1], "ABANDONED clears with TEST");
    controller1.ignore_lane_tests = 1'b0;
  endtask

  task automatic stopped_lane_test();
    lane_test[1] = 1'b1;
    wait_lane(1, 20us, lane_counting, taken);
    controller1.running = 1'b0;
    wait_lane(1, 5us, lane_abandoned, taken);
    check(lane_abandoned[1] && !lane_counting[1] && !dut.tx_prbs[1] && !dut.rx_enable[1],
          $sformatf("clock loss abandons a test %0.0f ns after the clock stops", taken));
    controller1.running = 1'b1;
    wait_up(1, 40us, taken);
    check(link_up[1] && lane_abandoned[1], "link 1 retrains after the clock returns, ABANDONED holds");
    lane_test[1] = 1'b0;
  endtask

  task automatic wait_lane(input int link, input realtime limit, ref logic [1:0] state, output realtime taken);
    realtime start = $realtime;
    while (!state[link] && $realtime - start < limit)
      #10;
    taken = $realtime - start;
  endtask

  string plant;

  task automatic run_plant(input string which);
    logic [9:0] frame_units [17];
    link_soft_rst[0] = 1'b1;
    force_link = 1'b1;
    if (which == "queue") begin
      queue_limit[9 * 5 +: 9] = 9'd2;
      repeat (3) @(posedge core_clk);
      send_frame(1, 5, 1'b0, 3, 1'b0, 1'b1, frame_units);
    end else if (which == "link") begin
      for (int f = 0; f < 27; f++)
        send_frame(2, f, 1'b1, 17, 1'b0, 1'b1, frame_units);
    end
    repeat (10) @(posedge core_clk);
  endtask

  // Eight ports of WRITE Only frames of 1 to 4 bytes in lockstep, one every
  // 102 byte times (816 ns) on each port. The parser takes the RETH unit
  // and, four words later, the data unit. Units are stored and admitted
  // behind the takes, so the takes keep their pace whatever the bench's
  // handshakes cost.
  real lockstep_period = 816.0;
  int  lockstep_late = 0;

  task automatic lockstep_writes(input int port, input int frames, input realtime start);
    logic [9:0] taken [$];
    logic [9:0] reth_unit;
    logic [9:0] data_unit;
    logic [9:0] frame_units [17];
    unit_record records [17];
    bit linked;
    fork
      for (int f = 0; f < frames; f++) begin
        realtime due = start + f * lockstep_period;
        if ($realtime > due)
          lockstep_late++;
        else
          #(due - $realtime);
        allocate(port, reth_unit);
        repeat (12) @(posedge core_clk);
        allocate(port, data_unit);
        taken.push_back(reth_unit);
        taken.push_back(data_unit);
      end
      for (int f = 0; f < frames; f++) begin
        while (taken.size() < 2)
          @(posedge core_clk);
        frame_units[0] = taken.pop_front();
        frame_units[1] = taken.pop_front();
        store_frame(port, 1'b1, 2, 1'b0, frame_units, records);
        verdict(32 * (port % 2) + 4 * (port / 2) + f % 4, 1'b1, 1'b0, 2, frame_units[0], frame_units[1], records,
                linked);
      end
    join
  endtask

  // a pool run dry: hold units taken by port 0 without a verdict
  logic [9:0] held_units [$];

  task automatic drain_prefetch(input int port);
    logic [9:0] unit;
    int idle;
    idle = 0;
    while (idle < 40) begin
      @(negedge core_clk);
      if (unit_valid[port]) begin
        idle = 0;
        allocate(port, unit);
        held_units.push_back(unit);
      end else
        idle++;
    end
  endtask

  task automatic release_held();
    logic [9:0] group [17];
    unit_record records [17];
    bit linked;
    while (held_units.size() != 0) begin
      int count = held_units.size() < 17 ? held_units.size() : 17;
      for (int i = 0; i < count; i++)
        group[i] = held_units.pop_front();
      store_frame(0, 1'b0, count, 1'b0, group, records);
      verdict(0, 1'b0, 1'b0, count, group[0], group[count - 1], records, linked);
    end
  endtask

  task automatic wait_pulse(input int port, input int cycles);
    @(posedge core_clk);
    #1 unit_wait_p[port] = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #1 unit_wait_p[port] = 1'b0;
  endtask

  task automatic reboot_controller0();
    #4us;
    controller0.old_frames = 0;
    controller0.hold_acks = 1'b1;
    #1us;
    stop_time = $realtime;
    controller0.running = 1'b0;
    while (link_up[0])
      #1;
    taken = $realtime - stop_time;
    check(taken < 1000.0, $sformatf("link 0 declared lost %0.0f ns after its clock stopped", taken));
    #5us;
    controller0.hold_acks = 1'b0;
    controller0.bad_resumes = 1;
    errors_before = event_count[109];
    controller0.running = 1'b1;
    wait_up(0, 30us, taken);
    check(link_up[0], "link 0 retrains after the reboot");
    check(event_count[109] == errors_before + 1, "a TRAIN_RESUME outside the replay list is refused and counted");
    check(controller0.last_resume != controller0.last_base,
          $sformatf("units past the controller but unacknowledged at the reboot (TRAIN_BASE %0d, TRAIN_RESUME %0d)",
                    controller0.last_base, controller0.last_resume));
  endtask

  initial begin

    for (int p = 0; p < 8; p++) begin
      unit_take_p[p] = 1'b0;
      unit_wait_p[p] = 1'b0;
      wr_valid_p[p] = 1'b0;
      meta_valid_p[p] = 1'b0;
    end
    for (int q = 0; q < 64; q++)
      queue_limit[9 * q +: 9] = 9'd400;

    // reset: no prefetch is filled while the pool is in reset
    early_acks = 0;
    repeat (20) begin
      @(negedge core_clk);
      early_acks += unit_valid != 8'd0;
    end
    link_pll_lock = 2'b11;
    @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    // the pool's own reset synchronizer releases three edges later
    repeat (4) begin
      @(negedge core_clk);
      early_acks += unit_valid != 8'd0 || dut.core.lists.alloc_grant != 8'd0;
    end
    check(early_acks == 0, "no refill during reset or its release cycle");
    @(negedge core_clk);
    check(dut.core.lists.alloc_grant == 8'd1, "refill grant to port 0 in the first cycle the pool is out of reset");
    @(negedge core_clk);
    early_acks = unit_valid != 8'd0;
    @(negedge core_clk);
    check(early_acks == 0 && unit_valid[0] && unit_next[9:0] == 10'd0,
          "prefetch 0 shows fresh unit 0 two cycles after its grant");
    repeat (16) @(negedge core_clk);
    rule_ok = 1'b1;
    for (int p = 0; p < 8; p++)
      if (!unit_valid[p] || unit_next[10 * p +: 10] != p)
        rule_ok = 1'b0;
    check(rule_ok && dut.core.lists.prefetch_units == 5'd16 && dut.core.lists.fresh == 11'd16 &&
          dut.core.lists.free_count == 11'd0,
          $sformatf("refill round robin: units 0 to 7 in front at ports 0 to 7, %0d units prefetched",
                    dut.core.lists.prefetch_units));

    // pool assertion planted: an engine that admits past the room
    if ($value$plusargs("plant=%s", plant)) begin
      run_plant(plant);
      $display("plant %s: the pool assertion stayed silent", plant);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end

    allocate(0, units[0]);
    verdict(0, 1'b0, 1'b0, 1, units[0], units[0], spare_records, spare_linked);

    // training
    wait_up(0, 20us, taken);
    check(link_up[0], $sformatf("link 0 trains (%0.2f us)", taken / 1000.0));
    wait_up(1, 20us, taken);
    check(link_up[1], "link 1 trains");
    repeat (2) @(posedge core_clk);
    check(event_count[113] == 1 && event_count[121] == 1, $sformatf("trained events 113 and 121 (%0d, %0d)", event_count[113], event_count[121]));

    // latency of one 64-byte capsule with no load
    delivered_before = controller0.delivered;
    fork
      send_frame(0, 3, 1'b0, 1, 1'b0, 1'b1, units);
      mark_verdict_time();
    join
    while (controller0.delivered == delivered_before)
      #1;
    latency = $realtime - start_time;
    check(latency < 400.0, $sformatf("verdict to last word at the controller, one unit: %0.0f ns", latency));

    // mixed traffic on all ports and both links
    fork
      random_traffic(0, 12, 0, 64);
      random_traffic(1, 12, 0, 64);
      random_traffic(2, 12, 0, 64);
      random_traffic(3, 12, 0, 64);
      random_traffic(4, 12, 0, 64);
      random_traffic(5, 12, 0, 64);
      random_traffic(6, 12, 0, 64);
      random_traffic(7, 12, 0, 64);
    join
    wait_drained(100us, "mixed traffic delivered once, in queue order, with kinds and zero fill");
    check(refused_sent != 0, "refused capsules were part of the mix");

    // one queue fed from every port while its own units are acknowledged,
    // so verdicts and releases of that queue meet in the count
    fork
      hot_queue(0, 7, 16);
      hot_queue(1, 7, 16);
      hot_queue(2, 7, 16);
      hot_queue(3, 7, 16);
      hot_queue(4, 7, 16);
      hot_queue(5, 7, 16);
      hot_queue(6, 7, 16);
      hot_queue(7, 7, 16);
    join
    wait_drained(100us, "one hot queue delivered in order");
    start_time = $realtime;
    while (dut.core.lists.link_space[0] != 12'sd444 && $realtime - start_time < 20000.0)
      #100;
    // the room follows the count of the last release a cycle later
    repeat (3) @(posedge core_clk);
    check(queue_room[9 * 7 +: 9] == 9'd400, $sformatf("hot queue count back to zero (room %0d)", queue_room[9 * 7 +: 9]));

    // controller 0 reboots under traffic, with its last ACKs lost
    watch_link1 = 1'b1;
    fork
      random_traffic(0, 10, 0, 64);
      random_traffic(1, 10, 0, 64);
      random_traffic(2, 10, 0, 64);
      random_traffic(3, 10, 0, 64);
      reboot_controller0();
    join
    wait_drained(100us, "reboot: nothing lost or delivered twice");
    check(controller0.old_frames == 0, "resend after the reboot starts at the TRAIN_RESUME value");
    check(link1_drops == 0, "link 1 stayed up while link 0 was lost");
    check(event_count[112] == 1, "lost event 112");
    watch_link1 = 1'b0;

    // a dropped frame is NAKed and resent
    controller1.drop_frames = 1;
    fork
      random_traffic(4, 6, 32, 32);
      random_traffic(5, 6, 32, 32);
    join
    wait_drained(50us, "NAK: resent in order");
    check(event_count[118] >= 1, "NAK event 118");

    // control word with a bad CRC
    controller0.corrupt_controls = 1;
    random_traffic(0, 3, 0, 32);
    wait_drained(50us, "traffic across a bad control word");
    check(event_count[109] >= 1, "control CRC error event 109");

    // a silent drop is repaired by the replay timeout
    controller0.silent_drop = 1'b1;
    controller0.drop_frames = 1;
    random_traffic(1, 4, 0, 32);
    wait_drained(100us, "replay timeout: resent in order");
    check(event_count[111] >= 1, "replay timeout event 111");
    controller0.silent_drop = 1'b0;

    // admission rule while link 1 is held by its soft reset
    link1_units = 0;
    rule_ok = 1'b1;
    while (dut.core.lists.link_space[1] != 12'sd444)
      #100;
    link_soft_rst[1] = 1'b1;
    while (link_up[1])
      #10;
    queue_limit[9 * 40 +: 9] = 9'd20;
    repeat (4)
      send_frame(2, 40, 1'b0, 4, 1'b0, 1'b1, units);
    repeat (3) @(posedge core_clk);
    check(queue_room[9 * 40 +: 9] == 9'd4, "room of a queue follows its limit");
    send_frame(2, 40, 1'b0, 5, 1'b0, 1'b1, units);
    check(expected_units[40].size() == 16, "a frame larger than the room is not admitted");

    // Back-to-back verdicts: queue 41 is held down by its limit and queue 42
    // by the link, and each decision two cycles after a verdict sees it.
    queue_limit[9 * 41 +: 9] = 9'd300;
    queue_limit[9 * 42 +: 9] = 9'd511;
    stage_frame(3, 1'b0, 5, 1'b0, pair_units_a, pair_records_a);
    stage_frame(3, 1'b0, 3, 1'b0, pair_units_b, pair_records_b);
    repeat (3) @(posedge core_clk);
    linked_pair(41, pair_units_a, pair_records_a, 5, pair_units_b, pair_records_b, 3, 42,
                room_start, room_other_start, room_mid, room_other_mid, room_end, room_other_end);
    check(room_start == 300 && room_mid == 295 && room_end == 292,
          $sformatf("queue room two cycles after each verdict: %0d, %0d, %0d", room_start, room_mid, room_end));
    check(room_other_start == 428 && room_other_mid == 423 && room_other_end == 420,
          $sformatf("link room of another queue two cycles after each verdict: %0d, %0d, %0d",
                    room_other_start, room_other_mid, room_other_end));
    queue_limit[9 * 41 +: 9] = 9'd400;
    queue_limit[9 * 42 +: 9] = 9'd400;

    // fill link 1 up to its cap and keep link 0 running
    fork
      fill_link1(3);
      random_traffic(4, 8, 0, 32);
    join
    repeat (3) @(posedge core_clk);
    for (int q = 32; q < 64; q++)
      link1_units += expected_units[q].size();
    for (int q = 32; q < 64; q++)
      if (q != 40 && queue_room[9 * q +: 9] != 444 - link1_units)
        rule_ok = 1'b0;
    check(rule_ok && link1_units <= 444 && link1_units > 400,
          $sformatf("link cap: %0d units held, room of link 1 queues is 444 minus that", link1_units));
    check(queue_room[9 * 5 +: 9] >= 9'd300, "link 0 queues keep their room");

    // ECC: one flipped bit is corrected, two are counted
    // stored bit 17 is slice 4 bit 1, bits 80 and 81 are slice 20 bits 0 and 1
    flipped = expected_units[33][0];
    dut.core.pool.slice[4].payload_ram[{flipped.unit, 2'd0}][1] ^= 1'b1;
    flipped = expected_units[34][1];
    dut.core.pool.slice[20].payload_ram[{flipped.unit, 2'd1}][0] ^= 1'b1;
    dut.core.pool.slice[20].payload_ram[{flipped.unit, 2'd1}][1] ^= 1'b1;
    expected_units[34][1].check_payload = 1'b0;
    expected_units[34][1].poison = 1'b1;

    link_soft_rst[1] = 1'b0;
    queue_limit[9 * 40 +: 9] = 9'd400;
    wait_up(1, 30us, taken);
    check(link_up[1], "link 1 retrains after its soft reset");
    wait_drained(200us, "held link drains after release");
    check(event_count[103] == 1, "pool ECC corrected event 103");
    check(event_count[104] == 1, "pool ECC uncorrectable event 104");
    // bits 80 and 81 lie in bytes 0 to 7 of the unit's second 16-byte word
    check(pool_flags == 1 && pool_flags_apart == 0 && pool_flag_unit_seen == flipped.unit &&
          pool_flag_word_seen == 3'd2,
          $sformatf("pool ECC flag with event 104: %0d flags, %0d apart, unit %0d word %0d, want unit %0d word 2",
                    pool_flags, pool_flags_apart, pool_flag_unit_seen, pool_flag_word_seen, flipped.unit));
    check(event_count[123] == 1 && event_count[122] == 0 && controller1.poisoned_frames == 1,
          $sformatf("one poisoned frame on link 1, events 122 and 123: %0d, %0d", event_count[122], event_count[123]));

    // Two bits flipped in the last 16-byte word of a full unit, whose flag
    // comes last. The first arrival is NAKed, and the resend reads the pool
    // again and is marked again.
    link_soft_rst[0] = 1'b1;
    while (link_up[0])
      #10;
    full_units = 1'b1;
    send_frame(1, 6, 1'b0, 1, 1'b0, 1'b1, units);
    full_units = 1'b0;
    dut.core.pool.slice[0].payload_ram[{units[0], 2'd3}][0] ^= 1'b1;
    dut.core.pool.slice[0].payload_ram[{units[0], 2'd3}][1] ^= 1'b1;
    expected_units[6][expected_units[6].size() - 1].check_payload = 1'b0;
    expected_units[6][expected_units[6].size() - 1].poison = 1'b1;
    errors_before = event_count[122];
    delivered_before = controller0.poisoned_frames;
    controller0.drop_frames = 1;
    link_soft_rst[0] = 1'b0;
    wait_drained(50us, "poisoned unit delivered once, with its mark");
    check(event_count[122] == errors_before + 2 && controller0.poisoned_frames == delivered_before + 2,
          $sformatf("poison mark on the first send and on the resend after a NAK (%0d events, %0d frames)",
                    event_count[122] - errors_before, controller0.poisoned_frames - delivered_before));
    check(pool_flag_unit_seen == units[0] && pool_flag_word_seen == 3'd7, "pool ECC flag names the last word");

    // link CRC fault: the next frame on link 1 has CRC bit 0 inverted, once
    // for an arm however long it is held
    errors_before = controller1.crc_errors;
    crc_fault_armed = 2'b10;
    fork
      random_traffic(4, 4, 32, 32);
      random_traffic(5, 4, 32, 32);
    join
    wait_drained(50us, "CRC fault: the broken frame is resent and delivered once");
    check(faults_applied[1] == 1 && faults_applied[0] == 0 && controller1.crc_errors == errors_before + 1 &&
          controller1.bad_crc_seq == fault_seq[1],
          $sformatf("CRC fault applied once on link 1 at seq %0d, controller saw %0d bad CRC at seq %0d",
                    fault_seq[1], controller1.crc_errors - errors_before, controller1.bad_crc_seq));
    crc_fault_armed = 2'b00;
    repeat (4) @(posedge core_clk);
    crc_fault_armed = 2'b10;
    random_traffic(4, 2, 32, 32);
    wait_drained(50us, "CRC fault armed again");
    check(faults_applied[1] == 2 && controller1.crc_errors == errors_before + 2, "a new arm applies once more");
    crc_fault_armed = 2'b00;

    // full rate: 200 full one-unit frames on each link, queued while both are held
    full_units = 1'b1;
    link_soft_rst = 2'b11;
    while (link_up != 2'b00)
      #10;
    fork
      fill_link(0, 0, 0);
      fill_link(1, 0, 9);
      fill_link(2, 0, 17);
      fill_link(3, 0, 25);
      fill_link(4, 1, 0);
      fill_link(5, 1, 9);
      fill_link(6, 1, 17);
      fill_link(7, 1, 25);
    join
    arrivals0.delete();
    arrivals1.delete();
    link_soft_rst = 2'b00;
    wait_drained(100us, "held links drain 400 frames");
    full_units = 1'b0;
    span = arrivals0[arrivals0.size() - 1] - arrivals0[0];
    check(arrivals0.size() == 200 && span <= 199 * 126.67 * 1.01,
          $sformatf("link 0 back to back: 200 frames in %0.1f ns, %0.3f M frames/s", span, 199.0e3 / span));
    span = arrivals1[arrivals1.size() - 1] - arrivals1[0];
    check(arrivals1.size() == 200 && span <= 199 * 126.67 * 1.01,
          $sformatf("link 1 back to back at the same time: %0.3f M frames/s", 199.0e3 / span));

    // short frames back to back (4 to 6 words) must never starve the word clock side
    short_units = 1'b1;
    link_soft_rst[0] = 1'b1;
    while (link_up[0])
      #10;
    errors_before = controller0.crc_errors;
    fork
      fill_link(0, 0, 3);
      fill_link(1, 0, 11);
      fill_link(2, 0, 19);
    join
    link_soft_rst[0] = 1'b0;
    wait_drained(100us, "150 short frames back to back on link 0");
    check(controller0.crc_errors == errors_before, "no broken frame among the short ones");
    short_units = 1'b0;

    // WRITE frames of a 16-byte unit and a data unit, fed live from one and
    // then two ports per link, so that each link runs near its line rate
    // with odd frames among them. Every unit frame must pass its CRC.
    errors_before = controller0.crc_errors + controller1.crc_errors;
    fork
      odd_writes(0, 0, 150);
      odd_writes(4, 1, 150);
    join
    wait_drained(200us, "WRITE frames from one port per link");
    fork
      odd_writes(0, 0, 100);
      odd_writes(1, 0, 100);
      odd_writes(4, 1, 100);
      odd_writes(5, 1, 100);
    join
    wait_drained(200us, "WRITE frames from two ports per link");

    // 16-byte units on link 0 and 64-byte units on link 1, queued while both
    // are held, so that link 1's fetches jitter the arrival of link 0's units
    full_units = 1'b1;
    link_soft_rst = 2'b11;
    while (link_up != 2'b00)
      #10;
    fork
      odd_writes(0, 0, 60);
      odd_writes(1, 0, 60);
      fill_link(4, 1, 0);
      fill_link(5, 1, 9);
    join
    link_soft_rst = 2'b00;
    wait_drained(200us, "16-byte units on link 0 beside 64-byte units on link 1");
    full_units = 1'b0;
    check(controller0.crc_errors + controller1.crc_errors == errors_before,
          $sformatf("no broken frame among WRITE frames near line rate (%0d)",
                    controller0.crc_errors + controller1.crc_errors - errors_before));

    // Sustained rate of the shortest unit frames with the queues kept full.
    // SEND Only capsules of 1 to 4 bytes on eight ports need one unit every
    // 8.06 cycles on one link, and WRITE Only of 1 to 4 bytes one every 9.56
    // cycles on each of the two links.
    tiny_units = 1'b1;
    link_soft_rst[1] = 1'b1;
    while (link_up[1])
      #10;
    send_only_rate(0, 7, 32, 60, "240 SEND Only units of 1 to 4 bytes on link 0", rate0);
    check(arrivals0.size() == 240 && rate0 <= 8.06,
          $sformatf("link 0 sends a 1 to 4-byte unit every %0.2f cycles (need 8.06)", rate0));

    // all from one queue, which the sequencer then pops back to back
    send_only_rate(9, 0, 1, 30, "120 SEND Only units of 1 to 4 bytes from one queue", rate0);
    check(arrivals0.size() == 120 && rate0 <= 8.06,
          $sformatf("one queue of link 0 sends a 1 to 4-byte unit every %0.2f cycles", rate0));

    link_soft_rst[0] = 1'b1;
    while (link_up[0])
      #10;
    fork
      fill_tiny(0, 0, 3, 32, 25, 1'b1);
      fill_tiny(1, 0, 11, 32, 25, 1'b1);
      fill_tiny(2, 1, 5, 32, 25, 1'b1);
      fill_tiny(3, 1, 17, 32, 25, 1'b1);
    join
    arrivals0.delete();
    arrivals1.delete();
    link_soft_rst = 2'b00;
    wait_drained(100us, "WRITE Only of 1 to 4 bytes on both links");
    rate0 = cycles_per_unit(arrivals0);
    rate1 = cycles_per_unit(arrivals1);
    check(arrivals0.size() == 100 && arrivals1.size() == 100 && rate0 <= 9.56 && rate1 <= 9.56,
          $sformatf("WRITE Only units every %0.2f and %0.2f cycles on links 0 and 1 (need 9.56)", rate0, rate1));
    tiny_units = 1'b0;

    // Eight ports of WRITE Only frames of 1 to 4 bytes in lockstep, after
    // the fresh units are used up: 16 units every 76.5 cycles, and the
    // free list pops one every third cycle at best, so no take may find its
    // prefetch empty.
    check(dut.core.lists.fresh[10], "fresh units used up before the lockstep run");
    void'($value$plusargs("lockstep_period=%f", lockstep_period));
    tiny_units = 1'b1;
    empty_finds = 0;
    events_before = event_count[105];
    rnr_before = rnr_count;
    @(posedge core_clk);
    start_time = $realtime + 100.0;
    fork
      lockstep_writes(0, 100, start_time);
      lockstep_writes(1, 100, start_time);
      lockstep_writes(2, 100, start_time);
      lockstep_writes(3, 100, start_time);
      lockstep_writes(4, 100, start_time);
      lockstep_writes(5, 100, start_time);
      lockstep_writes(6, 100, start_time);
      lockstep_writes(7, 100, start_time);
    join
    wait_drained(100us, "800 lockstep WRITE Only frames from eight ports delivered");
    tiny_units = 1'b0;
    check(lockstep_late == 0 && rnr_count == rnr_before,
          $sformatf("lockstep frames on time (%0d late) and all admitted (%0d refused)", lockstep_late,
                    rnr_count - rnr_before));
    check(empty_finds == 0 && event_count[105] == events_before,
          $sformatf("lockstep WRITE Only: %0d takes found an empty prefetch", empty_finds));

    // Pool run dry with both links held: port 0 takes every unit it can.
    // Event 105 counts only parsers that start to wait, never an idle one.
    while (dut.core.lists.link_space[0] != 12'sd444 || dut.core.lists.link_space[1] != 12'sd444)
      #100;
    link_soft_rst = 2'b11;
    while (link_up != 2'b00)
      #10;
    drain_prefetch(0);
    check(dut.core.lists.free_count == 11'd0 && dut.core.lists.fresh[10] &&
          held_units.size() + dut.core.lists.prefetch_units == 1024,
          $sformatf("pool dry: %0d units taken by port 0, %0d in the other prefetches, %0d free",
                    held_units.size(), dut.core.lists.prefetch_units, dut.core.lists.free_count));
    events_before = event_count[105];
    repeat (50) @(posedge core_clk);
    check(event_count[105] == events_before, "no event 105 from an idle parser with an empty prefetch");
    wait_pulse(0, 10);
    repeat (5) @(posedge core_clk);
    check(event_count[105] == events_before + 1, "one event 105 for a wait of ten cycles");
    wait_pulse(0, 3);
    repeat (2) @(posedge core_clk);
    wait_pulse(0, 3);
    repeat (5) @(posedge core_clk);
    check(event_count[105] == events_before + 3, "a new wait after a gap counts again");
    fork
      wait_pulse(1, 8);
      wait_pulse(2, 8);
      begin
        repeat (3) @(posedge core_clk);
        wait_pulse(3, 4);
      end
    join
    repeat (5) @(posedge core_clk);
    check(event_count[105] == events_before + 5,
          $sformatf("two parsers starting together count once, a third starting later once more (%0d)",
                    event_count[105] - events_before));
    tiny_units = 1'b1;
    release_held();
    tiny_units = 1'b0;
    link_soft_rst = 2'b00;
    wait_up(0, 30us, taken);
    wait_up(1, 30us, taken);
    check(link_up == 2'b11, "both links retrain after the pool ran dry");

    // Lane 6 of controller 0 slips by one bit under traffic. No control word
    // then keeps its 0xBC, and the link is lost for want of them.
    fork
      random_traffic(0, 8, 0, 32);
      random_traffic(1, 8, 0, 32);
      slip_lane();
    join
    wait_drained(100us, "slipped lane: nothing lost or delivered twice");

    // lane test on link 0 with units in flight
    errors_before = event_count[112];
    fork
      random_traffic(2, 8, 0, 32);
      random_traffic(3, 8, 0, 32);
      lane_test_in_flight();
    join
    wait_drained(100us, "lane test: every unit delivered once, in order");
    check(event_count[112] == errors_before, "a lane test is not counted as a loss");

    // the first LANE_TEST on link 1 arrives with a bad CRC
    lost_lane_test();

    // no lock: the test is abandoned and the link retrains
    abandoned_lane_test();

    // the controller's clock stops in a test
    stopped_lane_test();

    // A core reset in a test abandons it, and the test does not start again
    // while TEST stays set.
    lane_test = 2'b01;
    while (!lane_counting[0])
      #10;
    // core reset alone: both links retrain with empty replay lists and take
    // the controllers' kept numbers
    delivered_before = controller0.delivered + controller1.delivered;
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    wait_up(0, 60us, taken);
    check(link_up[0], $sformatf("link 0 retrains after a core reset (%0.2f us)", taken / 1000.0));
    wait_up(1, 60us, taken);
    check(link_up[1], "link 1 retrains after a core reset");
    fork
      random_traffic(6, 6, 0, 64);
      random_traffic(7, 6, 0, 64);
    join
    wait_drained(50us, "traffic after a core reset, numbered on from the controllers' kept seq");
    check(lane_test[0] && link_up[0] && lane_waiting == 2'b00 && lane_counting == 2'b00 && lane_abandoned == 2'b00,
          "after a core reset the lane test is off and does not restart while TEST stays set");
    lane_test = 2'b00;

    // everything acknowledged: the whole pool is free again
    repeat (2000) @(posedge core_clk);
    check(dut.core.lists.free_count + 11'd1024 - dut.core.lists.fresh + dut.core.lists.prefetch_units == 11'd1024,
          $sformatf("all 1,024 units free or prefetched (%0d prefetched)", dut.core.lists.prefetch_units));
    check(dut.core.lists.link_space[0] == 444 && dut.core.lists.link_space[1] == 444, "no unit held by either link");
    rule_ok = 1'b1;
    for (int q = 0; q < 64; q++)
      if (queue_room[9 * q +: 9] != 9'd400)
        rule_ok = 1'b0;
    check(rule_ok, "every queue count back to zero (room 400 on all 64)");

    $display("pop look-ups that waited for a head store: %0d cycles", look_waits);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
