// Lane test and eye scan of one receive link in its word clock domain. Eight
// PRBS-31 checkers start when the core raises test_active and count errors
// and words once every lane has locked. A scan walks every lane's delay cell
// over all 128 taps, relocks the checkers at each tap and writes one bit per
// lane and tap into a map RAM that management reads. The delay steppers, the
// configuration copy and the snapshot answer live here as well.
module link_rx_test (
  input             sclk,
  // verilator lint_off UNUSEDSIGNAL
  input             eclk,
  // verilator lint_on UNUSEDSIGNAL
  input             rst_n,

  // raw gearbox lanes, lane k bit t in [4k + t]
  input      [31:0] lanes,

  // core_clk levels
  input             test_active,
  input             link_up,

  output reg        prbs_locked,
  output            test_running,
  output reg        moving,
  output     [7:0]  delay_loadn,
  output     [7:0]  delay_move,
  output     [7:0]  delay_direction,

  // management side, mgmt_clk
  input             mgmt_clk,
  input             config_request,
  input      [63:0] config_delay,
  input      [15:0] config_dwell,
  output reg        config_answer,
  input             scan_request,
  output reg        scan_answer,
  output reg        scan_busy,
  input             snapshot_request,
  output reg        snapshot_answer,
  output reg [170:0] snapshot_data,
  input      [4:0]  map_address,
  output reg [31:0] map_data
);

  localparam [2:0] SCAN_IDLE   = 3'd0;
  localparam [2:0] SCAN_MOVE   = 3'd1;
  localparam [2:0] SCAN_SETTLE = 3'd2;
  localparam [2:0] SCAN_LOCK   = 3'd3;
  localparam [2:0] SCAN_DWELL  = 3'd4;
  localparam [2:0] SCAN_RECORD = 3'd5;
  localparam [2:0] SCAN_RETURN = 3'd6;
  localparam [2:0] SCAN_RELOCK = 3'd7;

  // synchronizers
  wire link_up_seen;
  wire config_seen;
  wire scan_seen;
  wire snapshot_seen;

  sync_bit #(.W(2)) core_sync (.clk(sclk), .d({test_active, link_up}), .q({test_running, link_up_seen}));
  sync_bit #(.W(3)) mgmt_sync (
    .clk(sclk), .d({config_request, scan_request, snapshot_request}),
    .q({config_seen, scan_seen, snapshot_seen})
  );

  // configuration copy, kept through every reset
  reg [63:0] delay_offset;
  reg [15:0] dwell;

  always @(posedge sclk)
    if (config_seen != config_answer) begin
      delay_offset  <= config_delay;
      dwell         <= config_dwell;
      config_answer <= config_seen;
    end

  initial begin
    delay_offset  = 64'd0;
    dwell         = 16'd0;
    config_answer = 1'b0;
  end

  // out of reset, for logic that has no reset of its own
  reg running;

  always @(posedge sclk or negedge rst_n)
    if (!rst_n)
      running <= 1'b0;
    else
      running <= 1'b1;

  // test start, a registered pulse
  reg test_last;
  reg test_start;

  always @(posedge sclk) begin
    test_last  <= test_running;
    test_start <= test_running && !test_last;
  end

  initial begin
    test_last  = 1'b0;
    test_start = 1'b0;
  end

  // scan control state
  reg  [2:0] scan_state;
  reg  [6:0] scan_tap;
  reg  [15:0] scan_count;
  reg        scan_restart;
  reg        scan_done;
  reg  [7:0] tap_flag;
  integer    flag_lane;
  integer    gather_lane;

  // steppers
  wire       step_enable = !link_up_seen;
  wire [7:0] settled;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : lane
      wire signed [8:0] sum = $signed({delay_offset[8 * k + 7], delay_offset[8 * k +: 8]}) + 9'sd11;
      wire        [6:0] register_tap = sum < 0 ? 7'd0 : sum > 127 ? 7'd127 : sum[6:0];
      wire              scan_owns = scan_busy && scan_state != SCAN_RETURN && scan_state != SCAN_RELOCK;
      reg         [6:0] target;

      always @(posedge sclk)
        target <= scan_owns ? scan_tap : register_tap;

      link_rx_delay stepper (
        .sclk(sclk), .eclk(eclk), .rst_n(rst_n), .enable(step_enable),
        .target(target),
        .loadn(delay_loadn[k]), .move(delay_move[k]), .direction(delay_direction[k]), .settled(settled[k])
      );
    end
  endgenerate

  // Registered, but still up a cycle before the first MOVE pulse, because
  // settled falls as soon as the target differs.
  always @(posedge sclk or negedge rst_n)
    if (!rst_n)
      moving <= 1'b0;
    else
      moving <= step_enable && settled != 8'hFF;

  // checkers
  reg  [31:0] lanes_q;
  wire [7:0]  locked;
  wire [23:0] lane_errors;
  wire        checker_restart = test_start || scan_restart;

  // Kept apart from the word aligner's register of the same lanes, which
  // synthesis would otherwise merge with this one and place by the pins,
  // far from the checkers.
  (* keep *)
  always @(posedge sclk)
    lanes_q <= lanes;

  generate
    for (k = 0; k < 8; k = k + 1) begin : check
      link_rx_prbs prbs (
        .sclk(sclk), .rst_n(rst_n), .restart(checker_restart), .run(test_running),
        .bits(lanes_q[4 * k +: 4]), .locked(locked[k]), .errors(lane_errors[3 * k +: 3])
      );
    end
  endgenerate

  // registered, so the scan and the counts see every lane's lock a word late
  reg all_locked;

  always @(posedge sclk or negedge rst_n)
    if (!rst_n)
      all_locked <= 1'b0;
    else
      all_locked <= locked == 8'hFF && !checker_restart;

  always @(posedge sclk or negedge rst_n)
    if (!rst_n)
      prbs_locked <= 1'b0;
    else if (!test_running || test_start)
      prbs_locked <= 1'b0;
    else if (all_locked)
      prbs_locked <= 1'b1;

  // Counts are cleared only at a test start, so a receive reset after an
  // abandoned test leaves them readable.
  reg         counting;
  reg [127:0] error_count;
  reg [31:0]  word_count;

  always @(posedge sclk or negedge rst_n)
    if (!rst_n)
      counting <= 1'b0;
    else
      counting <= prbs_locked && test_running && !test_start && !scan_busy && all_locked;

  generate
    for (k = 0; k < 8; k = k + 1) begin : count
      wire [16:0] next = {1'b0, error_count[16 * k +: 16]} + {14'd0, lane_errors[3 * k +: 3]};

      always @(posedge sclk)
        if (test_start)
          error_count[16 * k +: 16] <= 16'd0;
        else if (counting)
          error_count[16 * k +: 16] <= next[16] ? 16'hFFFF : next[15:0];
    end
  endgenerate

  always @(posedge sclk)
    if (test_start)
      word_count <= 32'd0;
    else if (counting && word_count != 32'hFFFFFFFF)
      word_count <= word_count + 32'd1;

  initial begin
    error_count = 128'd0;
    word_count  = 32'd0;
  end

  // scan request, answered a cycle after scan_busy is set
  reg scan_taken;

  always @(posedge sclk) begin
    scan_taken  <= scan_seen;
    scan_answer <= scan_taken;
  end

  initial begin
    scan_taken  = 1'b0;
    scan_answer = 1'b0;
  end

  wire scan_start = scan_seen != scan_taken && running && prbs_locked && test_running && !scan_busy;

  // the first four words after a restart still show the old lock
  wire lock_window_end = (all_locked && scan_count > 16'd3) || scan_count[5:0] == 6'd63;

  reg [15:0] dwell_last;

  always @(posedge sclk)
    dwell_last <= dwell == 16'd0 ? 16'd0 : dwell - 16'd1;

  // scan sequence
  always @(posedge sclk or negedge rst_n)
    if (!rst_n) begin
      scan_state   <= SCAN_IDLE;
      scan_busy    <= 1'b0;
      scan_tap     <= 7'd0;
      scan_count   <= 16'd0;
      scan_restart <= 1'b0;
      tap_flag     <= 8'd0;
    end else begin
      scan_restart <= 1'b0;
      if (!test_running) begin
        scan_state <= SCAN_IDLE;
        scan_busy  <= 1'b0;
      end else
        case (scan_state)
          SCAN_IDLE:
            if (scan_start) begin
              scan_busy  <= 1'b1;
              scan_tap   <= 7'd0;
              scan_count <= 16'd0;
              scan_state <= SCAN_MOVE;
            end
          // settled trails a new target by three cycles
          SCAN_MOVE:
            if (scan_count[1:0] != 2'd3)
              scan_count <= scan_count + 16'd1;
            else if (settled == 8'hFF) begin
              scan_count <= 16'd0;
              scan_state <= SCAN_SETTLE;
            end
          SCAN_SETTLE:
            if (scan_count[2:0] == 3'd7) begin
              scan_restart <= 1'b1;
              scan_count   <= 16'd0;
              scan_state   <= SCAN_LOCK;
            end else
              scan_count <= scan_count + 16'd1;
          SCAN_LOCK, SCAN_RELOCK:
            if (lock_window_end) begin
              tap_flag   <= 8'd0;
              scan_count <= 16'd0;
              scan_state <= scan_state == SCAN_LOCK ? SCAN_DWELL : SCAN_IDLE;
              scan_busy  <= scan_state == SCAN_LOCK;
            end else
              scan_count <= scan_count + 16'd1;
          SCAN_DWELL: begin
            tap_flag <= tap_flag | ~locked;
            if (scan_count == dwell_last)
              scan_state <= SCAN_RECORD;
            else
              scan_count <= scan_count + 16'd1;
          end
          SCAN_RECORD: begin
            scan_tap   <= scan_tap + 7'd1;
            scan_count <= 16'd0;
            scan_state <= scan_tap == 7'd127 ? SCAN_RETURN : SCAN_MOVE;
          end
          SCAN_RETURN:
            if (scan_count[1:0] != 2'd3)
              scan_count <= scan_count + 16'd1;
            else if (settled == 8'hFF) begin
              scan_restart <= 1'b1;
              scan_count   <= 16'd0;
              scan_state   <= SCAN_RELOCK;
            end
        endcase
      for (flag_lane = 0; flag_lane < 8; flag_lane = flag_lane + 1)
        if ((scan_state == SCAN_DWELL || scan_state == SCAN_RECORD) && lane_errors[3 * flag_lane +: 3] != 3'd0)
          tap_flag[flag_lane] <= 1'b1;
    end

  // Map bits shift in for 32 taps a lane, so tap 32w + b sits at bit b once
  // the group is full. The lane's word is written over the eight cycles after
  // each tap, well before the next tap is recorded, and the last write of a
  // group is the complete one.
  reg [255:0] gather;
  reg         recorded;
  reg [7:0]   record_bits;
  reg [1:0]   record_group;
  reg         map_writing;
  reg [2:0]   map_lane;
  reg [1:0]   map_group;
  reg [31:0]  map [0:31];

  always @(posedge sclk) begin
    recorded     <= scan_state == SCAN_RECORD && running;
    record_group <= scan_tap[6:5];
    for (gather_lane = 0; gather_lane < 8; gather_lane = gather_lane + 1)
      record_bits[gather_lane] <= tap_flag[gather_lane] || lane_errors[3 * gather_lane +: 3] != 3'd0;

    if (recorded) begin
      for (gather_lane = 0; gather_lane < 8; gather_lane = gather_lane + 1)
        gather[32 * gather_lane +: 32] <= {record_bits[gather_lane], gather[32 * gather_lane + 1 +: 31]};
      map_group   <= record_group;
      map_lane    <= 3'd0;
      map_writing <= 1'b1;
    end else if (map_writing) begin
      map_lane    <= map_lane + 3'd1;
      map_writing <= map_lane != 3'd7;
    end
    if (map_writing)
      map[{map_lane, map_group}] <= gather[32 * map_lane +: 32];
  end

  initial begin
    gather      = 256'd0;
    recorded    = 1'b0;
    map_writing = 1'b0;
    map_lane    = 3'd0;
    map_group   = 2'd0;
  end

  always @(posedge mgmt_clk)
    map_data <= map[map_address];

  // SCAN_DONE rises as SCAN_BUSY falls, at least ten words after the last map
  // write began, and survives a receive reset like the map it stands for.
  always @(posedge sclk)
    if (test_start || scan_start)
      scan_done <= 1'b0;
    else if (scan_state == SCAN_RELOCK && lock_window_end && test_running && running)
      scan_done <= 1'b1;

  initial scan_done = 1'b0;

  // Snapshot: the holding register loads as the request is taken and the
  // answer follows a cycle later. In reset the answer goes back marked not
  // fresh, so management keeps its last copy and flags it stale.
  reg snapshot_taken;

  always @(posedge sclk) begin
    snapshot_taken  <= snapshot_seen;
    snapshot_answer <= snapshot_taken;
    if (snapshot_seen != snapshot_taken)
      snapshot_data <= {running, scan_done, scan_busy, locked, word_count, error_count};
  end

  initial begin
    snapshot_taken  = 1'b0;
    snapshot_answer = 1'b0;
    snapshot_data   = 171'd0;
  end

endmodule
