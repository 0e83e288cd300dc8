// Unit testbench of resp_builder
`timescale 1ns / 1ps

module tb_resp_builder;

  localparam [2:0] PORT = 3'd5;

  reg clk = 1'b0;
  always #5.333 clk = !clk;

  reg         core_rst_n = 1'b0;
  reg         port_rst_n = 1'b0;
  reg         resp_push = 1'b0;
  reg  [12:0] resp_loc = 13'd0;
  wire        ackrd_valid;
  reg         ackrd_ready = 1'b0;
  wire [12:0] ackrd_loc;
  reg         ackres_valid = 1'b0;
  reg  [2:0]  ackres_port = 3'd0;
  reg  [2:0]  ackres_kind = 3'd0;
  reg  [23:0] ackres_qpn = 24'd0;
  reg  [23:0] ackres_psn = 24'd0;
  reg  [23:0] ackres_msn = 24'd0;
  reg  [23:0] ackres_dqpn = 24'd0;
  reg  [15:0] ackres_pkey = 16'd0;
  reg  [4:0]  ackres_credit = 5'd0;
  reg  [47:0] ackres_dst_mac = 48'd0;
  reg  [31:0] ackres_dst_ip = 32'd0;
  reg  [47:0] port_mac = 48'h02_00_5E_10_20_35;
  reg  [31:0] port_ip = 32'hC0A8_0A05;
  reg  [4:0]  rnr_timer = 5'd5;
  wire        frm_valid;
  reg         frm_ready = 1'b1;
  wire [31:0] frm_data;
  wire        frm_last;
  wire [1:0]  frm_bytes;
  wire        ev_sent;

  resp_builder #(.PORT(PORT)) dut (
    .clk(clk), .core_rst_n(core_rst_n), .port_rst_n(port_rst_n),
    .resp_push(resp_push), .resp_loc(resp_loc),
    .ackrd_valid(ackrd_valid), .ackrd_ready(ackrd_ready), .ackrd_loc(ackrd_loc),
    .ackres_valid(ackres_valid), .ackres_port(ackres_port), .ackres_kind(ackres_kind),
    .ackres_qpn(ackres_qpn), .ackres_psn(ackres_psn), .ackres_msn(ackres_msn), .ackres_dqpn(ackres_dqpn),
    .ackres_pkey(ackres_pkey), .ackres_credit(ackres_credit),
    .ackres_dst_mac(ackres_dst_mac), .ackres_dst_ip(ackres_dst_ip),
    .port_mac(port_mac), .port_ip(port_ip), .rnr_timer(rnr_timer),
    .frm_valid(frm_valid), .frm_ready(frm_ready), .frm_data(frm_data),
    .frm_last(frm_last), .frm_bytes(frm_bytes),
    .ev_sent(ev_sent)
  );

  integer passed = 0;
  integer failed = 0;
  integer dump;

  task check;
    input condition;
    input [8*64-1:0] name;
    begin
      if (condition)
        passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("FAIL %0s at %0t", name, $time);
      end
    end
  endtask

  // reference CRC, one bit at a time
  function [31:0] crc_byte;
    input [31:0] state;
    input [7:0]  value;
    integer k;
    begin
      crc_byte = state;
      for (k = 0; k < 8; k = k + 1)
        crc_byte = (crc_byte[0] ^ value[k]) ? ({1'b0, crc_byte[31:1]} ^ 32'hEDB88320)
                                           : {1'b0, crc_byte[31:1]};
    end
  endfunction

  // expected frames, built byte by byte
  reg [7:0]  expect_bytes [0:61];
  reg [7:0]  expect_fifo [0:61][0:255];
  integer    expect_head = 0;
  integer    expect_tail = 0;

  task build_expected;
    input [2:0]  kind;
    input [23:0] local_qpn;
    input [23:0] psn;
    input [23:0] msn;
    input [23:0] dqpn;
    input [15:0] pkey;
    input [4:0]  credit;
    input [47:0] dmac;
    input [31:0] dip;
    integer k;
    reg [31:0] sum;
    reg [31:0] crc;
    reg [7:0]  masked;
    begin
      for (k = 0; k < 6; k = k + 1) expect_bytes[k] = dmac[47 - 8*k -: 8];
      for (k = 0; k < 6; k = k + 1) expect_bytes[6 + k] = port_mac[47 - 8*k -: 8];
      expect_bytes[12] = 8'h08; expect_bytes[13] = 8'h00;
      expect_bytes[14] = 8'h45; expect_bytes[15] = 8'h00;
      expect_bytes[16] = 8'h00; expect_bytes[17] = 8'd48;
      expect_bytes[18] = 8'h00; expect_bytes[19] = 8'h00;
      expect_bytes[20] = 8'h40; expect_bytes[21] = 8'h00;
      expect_bytes[22] = 8'd64; expect_bytes[23] = 8'd17;
      expect_bytes[24] = 8'h00; expect_bytes[25] = 8'h00;
      for (k = 0; k < 4; k = k + 1) expect_bytes[26 + k] = port_ip[31 - 8*k -: 8];
      for (k = 0; k < 4; k = k + 1) expect_bytes[30 + k] = dip[31 - 8*k -: 8];
      sum = 0;
      for (k = 14; k < 34; k = k + 2) sum = sum + {expect_bytes[k], expect_bytes[k + 1]};
      sum = (sum & 32'hFFFF) + (sum >> 16);
      sum = (sum & 32'hFFFF) + (sum >> 16);
      expect_bytes[24] = ~sum[15:8]; expect_bytes[25] = ~sum[7:0];
      expect_bytes[34] = {2'b11, local_qpn[13:8]}; expect_bytes[35] = local_qpn[7:0];
      expect_bytes[36] = 8'h12; expect_bytes[37] = 8'hB7;
      expect_bytes[38] = 8'h00; expect_bytes[39] = 8'd28;
      expect_bytes[40] = 8'h00; expect_bytes[41] = 8'h00;
      expect_bytes[42] = 8'h11; expect_bytes[43] = 8'h40;
      expect_bytes[44] = pkey[15:8]; expect_bytes[45] = pkey[7:0];
      expect_bytes[46] = 8'h00;
      expect_bytes[47] = dqpn[23:16]; expect_bytes[48] = dqpn[15:8]; expect_bytes[49] = dqpn[7:0];
      expect_bytes[50] = 8'h00;
      expect_bytes[51] = psn[23:16]; expect_bytes[52] = psn[15:8]; expect_bytes[53] = psn[7:0];
      case (kind)
        3'd1:    expect_bytes[54] = {3'b000, credit};
        3'd2:    expect_bytes[54] = 8'h60;
        3'd3:    expect_bytes[54] = 8'h61;
        default: expect_bytes[54] = {3'b001, rnr_timer};
      endcase
      expect_bytes[55] = msn[23:16]; expect_bytes[56] = msn[15:8]; expect_bytes[57] = msn[7:0];
      crc = 32'hFFFFFFFF;
      for (k = 0; k < 8; k = k + 1) crc = crc_byte(crc, 8'hFF);
      for (k = 14; k < 58; k = k + 1) begin
        masked = expect_bytes[k];
        if (k == 15 || k == 22 || k == 24 || k == 25 || k == 40 || k == 41 || k == 46)
          masked = 8'hFF;
        crc = crc_byte(crc, masked);
      end
      crc = ~crc;
      expect_bytes[58] = crc[7:0];   expect_bytes[59] = crc[15:8];
      expect_bytes[60] = crc[23:16]; expect_bytes[61] = crc[31:24];
      for (k = 0; k < 62; k = k + 1) expect_fifo[k][expect_tail % 256] = expect_bytes[k];
      expect_tail = expect_tail + 1;
    end
  endtask

  // engine model: one result per read, after a random wait
  integer engine_latency_min = 2;
  integer engine_latency_max = 20;
  integer ready_percent = 70;
  integer send_percent = 85;
  // dense index of a location: table 0 to 4,095, stash 4,096 to 4,111
  function integer dense;
    input [12:0] loc;
    dense = loc[12] ? 4096 + loc[3:0] : loc[11:0];
  endfunction

  reg     owed [0:4111];
  integer push_count = 0;
  integer read_count = 0;
  integer order_errors = 0;
  integer results_sent = 0;
  integer frames_expected = 0;

  always @(posedge clk) begin
    ackrd_ready <= ($random & 32'h7FFFFFFF) % 100 < ready_percent;
  end

  reg     engine_busy = 1'b0;
  integer wait_count;
  reg [23:0] current_qpn;
  reg [2:0]  kind;

  always @(posedge clk) begin
    if (ackrd_valid && ackrd_ready) begin
      if (engine_busy) begin
        failed = failed + 1;
        $display("FAIL second ACK read while one is out at %0t", $time);
      end
      engine_busy  <= 1'b1;
      current_qpn  = $random;
      wait_count   = engine_latency_min +
                     ($random & 32'h7FFFFFFF) % (engine_latency_max - engine_latency_min + 1);
      if (owed[dense(ackrd_loc)] !== 1'b1)
        order_errors = order_errors + 1;
      owed[dense(ackrd_loc)] = 1'b0;
      read_count = read_count + 1;
    end else if (engine_busy) begin
      if (wait_count == 0) begin
        engine_busy  <= 1'b0;
        ackres_valid <= 1'b1;
        ackres_port  <= PORT;
        if (($random & 32'h7FFFFFFF) % 100 < send_percent)
          kind = 3'd1 + ($random & 32'h7FFFFFFF) % 4;
        else
          kind = ($random & 1) ? 3'd5 : 3'd0;
        ackres_kind    <= kind;
        ackres_qpn     = current_qpn;
        ackres_psn     = $random;
        ackres_msn     = $random;
        ackres_dqpn    = $random;
        ackres_pkey    = $random;
        ackres_credit  = $random;
        ackres_dst_mac = {$random, $random};
        ackres_dst_ip  = $random;
        results_sent = results_sent + 1;
        if (kind >= 3'd1 && kind <= 3'd4) begin
          build_expected(kind, current_qpn, ackres_psn, ackres_msn, ackres_dqpn, ackres_pkey,
                         ackres_credit, ackres_dst_mac, ackres_dst_ip);
          frames_expected = frames_expected + 1;
        end
      end else
        wait_count = wait_count - 1;
    end

    // A foreign result now and then on the shared bus, which must be ignored.
    if (!(engine_busy && wait_count == 0) && !(ackrd_valid && ackrd_ready)) begin
      if (($random & 15) == 0) begin
        ackres_valid <= 1'b1;
        ackres_port  <= PORT + 3'd1 + ($random & 3);
        ackres_kind  <= 3'd1;
      end else
        ackres_valid <= 1'b0;
    end else if (ackrd_valid && ackrd_ready)
      ackres_valid <= 1'b0;
  end

  // frame checker
  integer word_count = 0;
  integer frames_seen = 0;
  integer frame_errors = 0;
  integer sent_pulses = 0;
  integer first_frame_time = 0;
  integer mark_frames = 0;
  integer last_frame_time = 0;
  reg [31:0] expect_word;
  integer k;

  always @(posedge clk) begin
    if (ev_sent) sent_pulses = sent_pulses + 1;
    if (frm_valid && frm_ready) begin
      if (word_count < 15)
        expect_word = {expect_fifo[4*word_count][expect_head % 256],
                       expect_fifo[4*word_count + 1][expect_head % 256],
                       expect_fifo[4*word_count + 2][expect_head % 256],
                       expect_fifo[4*word_count + 3][expect_head % 256]};
      else
        expect_word = {expect_fifo[60][expect_head % 256], expect_fifo[61][expect_head % 256], 16'h0000};
      if (expect_head >= expect_tail || frm_data !== expect_word ||
          frm_last !== (word_count == 15) || frm_bytes !== (word_count == 15 ? 2'd2 : 2'd0)) begin
        frame_errors = frame_errors + 1;
        if (frame_errors < 5)
          $display("frame %0d word %0d: got %h last %b bytes %d, expected %h", frames_seen,
                   word_count, frm_data, frm_last, frm_bytes, expect_word);
      end
      $fwrite(dump, "%h", frm_data);
      if (word_count == 15) begin
        $fwrite(dump, "\n");
        word_count = 0;
        frames_seen = frames_seen + 1;
        expect_head = expect_head + 1;
        if (frames_seen == mark_frames + 1) first_frame_time = $time;
        last_frame_time = $time;
      end else
        word_count = word_count + 1;
    end
  end

  // Pushes step through the locations by 1,031, which is prime to 4,112, so
  // no location is pushed twice while it is owed.
  function [12:0] location;
    input integer count;
    integer index;
    begin
      index = (count * 1031) % 4112;
      location = index >= 4096 ? {1'b1, 8'd0, index[3:0]} : index[12:0];
    end
  endfunction

  task push;
    begin
      @(negedge clk);
      resp_push = 1'b1;
      resp_loc  = location(push_count);
      owed[dense(resp_loc)] = 1'b1;
      push_count = push_count + 1;
      @(negedge clk);
      resp_push = 1'b0;
    end
  endtask

  // Sampled at the falling edge, because the engine model counts a read
  // with a blocking assignment and marks itself busy with a nonblocking one.
  task wait_idle;
    integer guard;
    begin
      guard = 0;
      while ((read_count < push_count || engine_busy || frames_seen < frames_expected ||
              frm_valid) && guard < 200000) begin
        @(negedge clk);
        guard = guard + 1;
      end
      repeat (20) @(posedge clk);
    end
  endtask

  integer n;
  integer period;

  initial begin
    for (n = 0; n < 4112; n = n + 1)
      owed[n] = 1'b0;
    dump = $fopen("resp_frames.hex", "w");
    repeat (5) @(posedge clk);
    core_rst_n = 1'b1;
    port_rst_n = 1'b1;
    repeat (5) @(posedge clk);
    check(^{ackrd_valid, frm_valid, frm_last, frm_bytes, ev_sent} !== 1'bx,
          "no unknown control output after reset");

    // random traffic with stalls on both sides
    for (n = 0; n < 400; n = n + 1) begin
      push;
      repeat (($random & 32'h7FFFFFFF) % 40) @(negedge clk);
      if (n % 50 == 0) frm_ready = 1'b0;
      if (n % 50 == 10) frm_ready = 1'b1;
    end
    frm_ready = 1'b1;
    wait_idle;
    check(order_errors == 0, "ACK reads name owed locations");
    check(frame_errors == 0, "frames match the reference");
    check(frames_seen == frames_expected, "one frame per ACK, NAK or RNR result");
    check(sent_pulses == frames_seen, "ev_sent once per frame");
    $display("random traffic: %0d pushes, %0d results, %0d frames", push_count, results_sent, frames_seen);

    // back-to-back rate with every result sending
    ready_percent = 100;
    send_percent = 101;
    engine_latency_min = 12;
    engine_latency_max = 12;
    frames_expected = frames_seen;
    mark_frames = frames_seen;
    for (n = 0; n < 100; n = n + 1)
      push;
    wait_idle;
    period = (last_frame_time - first_frame_time) / (frames_seen - mark_frames - 1);
    $display("back-to-back: %0d frames, %0d ns apart (84 byte times are 672 ns)",
             frames_seen - mark_frames, period);
    check(frames_seen - mark_frames == 100, "100 back-to-back frames");
    check(period <= 672, "one response per 84 byte times");
    check(frame_errors == 0, "back-to-back frames match");

    // 520 owed with the engine stalled, one push every cycle
    ready_percent = 0;
    engine_latency_min = 2;
    engine_latency_max = 6;
    repeat (5) @(posedge clk);
    for (n = 0; n < 520; n = n + 1) begin
      @(negedge clk);
      resp_push = 1'b1;
      resp_loc  = location(push_count);
      owed[dense(resp_loc)] = 1'b1;
      push_count = push_count + 1;
    end
    @(negedge clk);
    resp_push = 1'b0;
    ready_percent = 100;
    wait_idle;
    check(order_errors == 0, "reads after 520 owed name owed locations");
    check(read_count == push_count, "all 520 owed locations read");
    check(frame_errors == 0, "frames after 520 owed match");

    // port reset over the whole read: the result is kept and sent after it
    ready_percent = 100;
    engine_latency_min = 30;
    engine_latency_max = 30;
    send_percent = 101;
    n = frames_seen;
    push;
    while (!engine_busy) @(posedge clk);
    @(negedge clk);
    port_rst_n = 1'b0;
    repeat (40) @(negedge clk);
    check(!frm_valid, "no frame during a port reset");
    port_rst_n = 1'b1;
    wait_idle;
    check(frames_seen == n + 1, "result asked before a port reset sent after it");
    check(frame_errors == 0, "frame after a port reset matches");
    check(!frm_valid && !ackrd_valid, "idle after port reset");
    n = frames_seen;

    // first cycle after a core reset: a push is taken
    engine_latency_min = 3;
    engine_latency_max = 3;
    @(negedge clk);
    core_rst_n = 1'b0;
    port_rst_n = 1'b0;
    @(negedge clk);
    core_rst_n = 1'b1;
    port_rst_n = 1'b1;
    resp_push = 1'b1;
    resp_loc  = location(push_count);
    owed[dense(resp_loc)] = 1'b1;
    push_count = push_count + 1;
    @(negedge clk);
    resp_push = 1'b0;
    wait_idle;
    check(frames_seen == n + 1, "push right after reset answered");
    check(frame_errors == 0, "frame after reset matches");

    $fclose(dump);
    $display("resp_builder: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
