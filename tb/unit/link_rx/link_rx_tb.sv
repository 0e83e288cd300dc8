// Unit testbench of one receive link with its lane registers: skewed PRBS
// lanes through the DELAYF model, checkers, eye scan, steppers and snapshot.
`timescale 1ns / 1ps
module link_rx_tb;

  // line and cell figures
  localparam real UI        = 1.66667;
  localparam real TAP       = 2.7 / 59.0;
  localparam real UNSETTLED = 0.25;
  localparam real BASE      = 1.0;

  // The clock near_edge reaches the flops half a bit after the data near_edge plus the
  // preset delay, which stands in for the near_edge clock insertion the models
  // leave out.
  localparam real CLOCK_LAG = UI / 2 + 11 * TAP;

  real skew [8] = '{0.00, 0.31, -0.13, 0.22, 0.07, -0.29, 0.16, 0.38};
  real expected_skew [8];

  string plant = "";
  int    passed = 0;
  int    failed = 0;

  task automatic check(input string name, input bit ok, input string detail);
    if (ok)
      passed++;
    else begin
      failed++;
      $display("%0t FAIL %s: %s", $realtime, name, detail);
    end
  endtask

  // clocks and resets
  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;

  always #5.33333 core_clk = !core_clk;
  always #20.0 mgmt_clk = !mgmt_clk;

  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic rx_enable = 1'b0;
  logic link_up = 1'b0;
  logic test_active = 1'b0;
  logic lane_counting = 1'b0;

  // pins
  logic       rx_clk = 1'b0;
  logic [7:0] rx_data = 8'd0;

  // device under test, link 0 only
  logic         fifo_read = 1'b0;
  logic [31:0]  fifo_data;
  logic         fifo_empty;
  logic         fifo_ready;
  logic         rx_activity;
  logic         rx_training;
  logic         rx_aligned;
  logic         rx_prbs_locked;
  logic         lane_select = 1'b0;
  logic         lane_write = 1'b0;
  logic [7:0]   lane_address = 8'd0;
  logic [31:0]  lane_write_data = 32'd0;
  logic [31:0]  lane_read_data;
  logic [1:0]   lane_test;
  logic [1:0]   config_request;
  logic [127:0] config_delay;
  logic [31:0]  config_dwell;
  logic [1:0]   scan_request;
  logic [1:0]   snapshot_request;
  logic [4:0]   map_address;
  logic         config_answer;
  logic         scan_answer;
  logic         scan_busy;
  logic         snapshot_answer;
  logic [170:0] snapshot_data;
  logic [31:0]  map_data;

  link_rx_phy dut (
    .rx_clk(rx_clk), .rx_data(rx_data), .core_clk(core_clk), .core_rst_n(core_rst_n), .rx_enable(rx_enable),
    .fifo_read(fifo_read), .fifo_data(fifo_data), .fifo_empty(fifo_empty), .fifo_ready(fifo_ready),
    .rx_activity(rx_activity), .rx_training(rx_training), .rx_aligned(rx_aligned),
    .link_up(link_up), .test_active(test_active), .rx_prbs_locked(rx_prbs_locked),
    .mgmt_clk(mgmt_clk), .config_request(config_request[0]), .config_delay(config_delay[63:0]),
    .config_dwell(config_dwell[15:0]), .config_answer(config_answer),
    .scan_request(scan_request[0]), .scan_answer(scan_answer), .scan_busy(scan_busy),
    .snapshot_request(snapshot_request[0]), .snapshot_answer(snapshot_answer), .snapshot_data(snapshot_data),
    .map_address(map_address), .map_data(map_data)
  );

  // link 1 answers at once and reports nothing
  link_lane_regs registers (
    .mgmt_clk(mgmt_clk), .mgmt_rst_n(mgmt_rst_n),
    .lane_select(lane_select), .lane_write(lane_write), .lane_address(lane_address),
    .lane_write_data(lane_write_data), .lane_read_data(lane_read_data),
    .lane_test(lane_test), .lane_waiting(2'b00), .lane_counting({1'b0, lane_counting}), .lane_abandoned(2'b00),
    .config_request(config_request), .config_delay(config_delay), .config_dwell(config_dwell),
    .config_answer({config_request[1], config_answer}),
    .scan_request(scan_request), .scan_answer({scan_request[1], scan_answer}), .scan_busy({1'b0, scan_busy}),
    .snapshot_request(snapshot_request), .snapshot_answer({snapshot_request[1], snapshot_answer}),
    .snapshot_data({171'd0, snapshot_data}), .map_address(map_address), .map_data({32'd0, map_data})
  );

  // cell taps from the model
  int tap_now [8];
  int target [8] = '{default: 11};

  generate
    for (genvar g = 0; g < 8; g++) begin : observe
      always @* tap_now[g] = dut.lane[g].data_delay.tap;
    end
  endgenerate

  // controller transmit side: training, PRBS-31 or queued words
  localparam [31:0] TRAIN_WORD = 32'h11111111;

  logic        send_prbs = 1'b0;
  logic        stopped = 1'b0;
  logic [30:0] generator [8];
  logic [31:0] queued [$];
  int          flip_lane = -1;
  int          flip_bits = 0;
  int          invert_lane = -1;
  int          invert_words = 0;
  longint      words_sent = 0;

  task automatic drive_bit(input int lane, input logic value);
    fork
      begin
        #(BASE + skew[lane] - UNSETTLED);
        rx_data[lane] = 1'($urandom);
        #(2 * UNSETTLED);
        rx_data[lane] = value;
      end
    join_none
  endtask

  task automatic drive_clock(input logic level);
    fork
      begin
        #(BASE + CLOCK_LAG);
        rx_clk = level;
      end
    join_none
  endtask

  initial begin
    logic [31:0] word;
    forever begin
      if (stopped) begin
        #(UI);
        continue;
      end
      if (send_prbs)
        for (int k = 0; k < 8; k++)
          for (int t = 0; t < 4; t++) begin
            word[4 * k + t] = generator[k][30];
            generator[k] = {generator[k][29:0], generator[k][30] ^ generator[k][27]};
          end
      else
        word = queued.size() != 0 ? queued.pop_front() : TRAIN_WORD;
      if (send_prbs && invert_lane >= 0 && invert_words > 0) begin
        word[4 * invert_lane +: 4] = ~word[4 * invert_lane +: 4];
        invert_words--;
      end
      if (send_prbs && flip_lane >= 0 && flip_bits > 0) begin
        word[4 * flip_lane + 1] = !word[4 * flip_lane + 1];
        flip_bits--;
      end
      if (plant == "stuck_lane" && send_prbs)
        word[4 * 6 +: 4] = 4'd0;
      for (int t = 0; t < 4; t++) begin
        for (int k = 0; k < 8; k++)
          drive_bit(k, word[4 * k + t]);
        drive_clock(t % 2 == 0);
        #(UI);
      end
      words_sent++;
    end
  end

  task automatic start_prbs();
    for (int k = 0; k < 8; k++)
      generator[k] = 31'h7FFFFFFF ^ (31'(k) << 8);
    send_prbs = 1'b1;
  endtask

  task automatic wait_words(input int count);
    longint last_word = words_sent + count;
    while (words_sent < last_word)
      #(UI);
  endtask

  // register bus, read data one mgmt_clk cycle after the access
  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    @(posedge mgmt_clk);
    #1;
    lane_select = 1'b1;
    lane_write = 1'b1;
    lane_address = address;
    lane_write_data = value;
    @(posedge mgmt_clk);
    #1;
    lane_select = 1'b0;
    lane_write = 1'b0;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    @(posedge mgmt_clk);
    #1;
    lane_select = 1'b1;
    lane_address = address;
    @(posedge mgmt_clk);
    #1;
    lane_select = 1'b0;
    value = lane_read_data;
  endtask

  task automatic set_offset(input int lane, input int offset);
    write_register(8'h10 + 8'(lane), 32'(offset) & 32'hFF);
    target[lane] = 11 + offset < 0 ? 0 : 11 + offset > 127 ? 127 : 11 + offset;
  endtask

  // snapshot, returns STALE
  task automatic snapshot(output bit stale);
    logic [31:0] value;
    int polls = 0;
    write_register(8'h06, 32'd1);
    do begin
      read_register(8'h06, value);
      polls++;
    end while (value[0] && polls < 100);
    check("snapshot_ends", !value[0], $sformatf("BUSY still set after %0d polls", polls));
    stale = value[1];
  endtask

  task automatic read_counts(output logic [15:0] errors [8], output logic [31:0] words,
                             output logic [31:0] status);
    logic [31:0] value;
    for (int k = 0; k < 8; k++) begin
      read_register(8'h20 + 8'(k), value);
      errors[k] = value[15:0];
    end
    read_register(8'h30, words);
    read_register(8'h04, status);
  endtask

  // expected map bit: the sample lands within the unsettled window
  function automatic int sample_position(input int tap, input real lane_skew);
    real position;
    position = CLOCK_LAG - lane_skew - tap * TAP;
    while (position < 0)
      position += UI;
    while (position >= UI)
      position -= UI;
    return position < UNSETTLED || position > UI - UNSETTLED;
  endfunction

  // alignment is never declared while a cell is off its target
  always @(posedge rx_aligned)
    if (!test_active)
      for (int k = 0; k < 8; k++)
        check("aligned_settled", tap_now[k] == target[k],
              $sformatf("lane %0d aligned at tap %0d, target %0d", k, tap_now[k], target[k]));

  // +trace prints each scan tap as it is recorded
  always @(posedge dut.sclk)
    if ($test$plusargs("trace") && dut.test.scan_state == 3'd5)
      $display("%0t tap %0d locked %b flags %b taps %0d %0d", $realtime, dut.test.scan_tap, dut.test.locked,
               dut.test.tap_flag, tap_now[0], tap_now[7]);

  int aligned_drops = 0;

  always @(negedge rx_aligned)
    aligned_drops++;

  // nothing reaches the FIFO or the training flag during a test
  logic in_test = 1'b0;
  int   gate_misses = 0;

  always @(posedge core_clk)
    if (in_test && (!fifo_empty || rx_training))
      gate_misses++;

  // scenario
  initial begin
    bit           stale;
    logic [15:0]  errors [8];
    logic [15:0]  earlier [8];
    logic [31:0]  words;
    logic [31:0]  words_before;
    logic [31:0]  status;
    logic [31:0]  value;
    logic [31:0]  map [8][4];
    int           misses;
    realtime      deadline;

    void'($value$plusargs("plant=%s", plant));
    expected_skew = skew;
    if (plant == "skew_shift")
      expected_skew[4] = skew[4] + 3 * TAP;

    // reset and training
    #200;
    mgmt_rst_n = 1'b1;
    core_rst_n = 1'b1;
    rx_enable = 1'b1;
    deadline = $realtime + 3000;
    wait (rx_aligned || $realtime > deadline);
    #100;
    check("training", rx_aligned && rx_training, "lanes did not align on training words");

    // a written offset waits while the link is up
    link_up = 1'b1;
    set_offset(2, 5);
    if (plant == "move_while_up")
      link_up = 1'b0;
    #2000;
    check("no_move_while_up", tap_now[2] == 11, $sformatf("lane 2 at tap %0d while up", tap_now[2]));
    misses = aligned_drops;
    link_up = 1'b0;
    #1000;
    check("step_to_target", tap_now[2] == 16, $sformatf("lane 2 at tap %0d, not 16", tap_now[2]));
    check("realign_on_move", aligned_drops > misses, "lanes stayed aligned while a cell moved");
    wait (rx_aligned || $realtime > deadline + 6000);

    // a receive reset reloads the preset, and the stepper starts again
    if (plant != "no_reload")
      rx_enable = 1'b0;
    #100;
    check("reload", tap_now[2] == 11, $sformatf("lane 2 at tap %0d in reset", tap_now[2]));
    rx_enable = 1'b1;
    #1500;
    check("reload_step", tap_now[2] == 16 && rx_aligned,
          $sformatf("lane 2 at tap %0d after reset, aligned %0b", tap_now[2], rx_aligned));

    // lane test: the controller answers LANE_TEST with PRBS a little later
    write_register(8'h00, 32'd1);
    read_register(8'h00, value);
    check("test_bit", value[1:0] == 2'b01 && lane_test == 2'b01, $sformatf("LANE_CONTROL %h", value));
    test_active = 1'b1;
    wait_words(15);
    in_test = 1'b1;
    wait_words(5);
    start_prbs();
    deadline = $realtime + 2000;
    wait (rx_prbs_locked || $realtime > deadline);
    check("lock", rx_prbs_locked, "checkers did not lock within 2 us of PRBS");
    lane_counting = 1'b1;

    // clean lanes count no errors
    if (plant == "noise") begin
      flip_lane = 1;
      flip_bits = 1;
    end
    wait_words(3000);
    snapshot(stale);
    read_counts(errors, words, status);
    check("snapshot_fresh", !stale && !status[31], $sformatf("STALE after a snapshot, status %h", status));
    check("locked_lanes", status[15:8] == 8'hFF, $sformatf("LOCKED %h", status[15:8]));
    misses = 0;
    for (int k = 0; k < 8; k++)
      misses += errors[k] != 0;
    check("zero_errors", misses == 0, $sformatf("%0d lanes counted errors", misses));
    check("words", words > 2900 && words < 3300, $sformatf("%0d words checked", words));

    // one flipped bit counts once on its lane
    earlier = errors;
    flip_lane = 3;
    flip_bits = plant == "double_error" ? 2 : 1;
    wait_words(100);
    snapshot(stale);
    read_counts(errors, words, status);
    misses = 0;
    for (int k = 0; k < 8; k++)
      misses += errors[k] != earlier[k] + (k == 3 ? 16'd1 : 16'd0);
    check("one_error", misses == 0, $sformatf("lane 3 %0d after %0d, %0d lanes off", errors[3], earlier[3], misses));

    // every bit wrong on lane 5 last_word the count saturates
    invert_lane = 5;
    invert_words = plant == "short_saturation" ? 8000 : 17000;
    wait (invert_words == 0);
    wait_words(200);
    snapshot(stale);
    read_counts(errors, words, status);
    check("error_saturation", errors[5] == 16'hFFFF && errors[3] == earlier[3] + 16'd1,
          $sformatf("lane 5 %h, lane 3 %0d", errors[5], errors[3]));

    if (plant != "no_word_preset") begin
      force dut.test.word_count = 32'hFFFFFF00;
      #1;
      release dut.test.word_count;
    end
    wait_words(400);
    snapshot(stale);
    read_counts(errors, words, status);
    check("word_saturation", words == 32'hFFFFFFFF && errors[5] == 16'hFFFF, $sformatf("words %h", words));
    force dut.test.word_count = 32'd10000;
    #1;
    release dut.test.word_count;

    // eye scan
    earlier = errors;
    write_register(8'h02, 32'd32);
    write_register(8'h00, 32'd3);
    read_register(8'h00, value);
    check("scan_running", value[1], $sformatf("LANE_CONTROL %h just after the scan start", value));
    snapshot(stale);
    read_counts(errors, words_before, status);
    check("scan_busy", status[4:3] == 2'b01, $sformatf("status %h during the scan", status));
    earlier = errors;
    #20000;
    snapshot(stale);
    read_counts(errors, words, status);
    check("counts_frozen", errors == earlier && words == words_before,
          $sformatf("words %0d, then %0d 20 us into the scan", words_before, words));
    deadline = $realtime + 400000;
    do begin
      #2000;
      read_register(8'h00, value);
    end while (value[1] && $realtime < deadline);
    check("scan_ends", !value[1], "scan still running after 400 us");
    snapshot(stale);
    read_counts(errors, words, status);
    check("scan_done", status[4:3] == 2'b10, $sformatf("status %h after the scan", status));
    for (int k = 0; k < 8; k++)
      check("scan_return", tap_now[k] == target[k], $sformatf("lane %0d at %0d, target %0d", k, tap_now[k], target[k]));
    for (int k = 0; k < 8; k++)
      for (int w = 0; w < 4; w++)
        read_register(8'h40 + 8'(4 * k + w), map[k][w]);
    misses = 0;
    for (int k = 0; k < 8; k++)
      for (int t = 0; t < 128; t++) begin
        int want;
        bit near_edge;
        want = sample_position(t, expected_skew[k]);
        near_edge = (t > 0 && sample_position(t - 1, expected_skew[k]) != want)
                    || (t < 127 && sample_position(t + 1, expected_skew[k]) != want);
        if (!near_edge && map[k][t / 32][t % 32] != want) begin
          misses++;
          if (misses < 6)
            $display("map lane %0d tap %0d: %0d, expected %0d", k, t, map[k][t / 32][t % 32], want);
        end
      end
    check("scan_map", misses == 0, $sformatf("%0d map bits off", misses));
    for (int k = 0; k < 8; k++)
      $display("map lane %0d: %h %h %h %h", k, map[k][3], map[k][2], map[k][1], map[k][0]);
    wait_words(300);
    snapshot(stale);
    read_counts(errors, words, status);
    check("counts_resume", words > words_before + 200 && errors == earlier,
          $sformatf("words %0d after the scan, %0d earlier", words, words_before));

    // receive clock stopped: the snapshot gives up and marks the copy stale
    if (plant != "clock_running")
      stopped = 1'b1;
    #200;
    write_register(8'h06, 32'd1);
    read_register(8'h02, value);
    check("reads_not_blocked", value == 32'd32, $sformatf("SCAN_DWELL read %h during a snapshot", value));
    read_register(8'h12, value);
    check("reads_not_blocked", value == 32'd5, $sformatf("LANE_DELAY(0,2) read %h", value));
    read_register(8'h06, value);
    check("snapshot_waits", value[0], $sformatf("LANE_SNAPSHOT %h right after the write", value));
    #3000;
    read_register(8'h06, value);
    read_counts(errors, words, status);
    check("stale", value[1:0] == 2'b10 && status[31] && errors == earlier,
          $sformatf("LANE_SNAPSHOT %h, status %h", value, status));
    stopped = 1'b0;
    #500;
    snapshot(stale);
    check("stale_cleared", !stale, "STALE kept after a snapshot that completed");

    // test end: alignment on training words lifts the gate
    write_register(8'h00, 32'd0);
    lane_counting = 1'b0;
    in_test = 1'b0;
    test_active = 1'b0;
    send_prbs = 1'b0;
    check("gate", gate_misses == 0, $sformatf("%0d core cycles with a word or training seen in the test", gate_misses));
    deadline = $realtime + 3000;
    wait (rx_training || $realtime > deadline);
    queued.push_back(32'hBC600000);
    #500;
    check("gate_release", !fifo_empty && fifo_data == 32'hBC600000 && rx_aligned,
          $sformatf("FIFO empty %0b, word %h after the test", fifo_empty, fifo_data));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
