// Storage controller end of one link, as the interface document describes it
`timescale 1ns / 1ps
module link_controller #(
  parameter int    LINK   = 0,
  parameter real   UI_NS  = 1.66675,
  parameter int    WINDOW = 64
) (
  input  logic       fpga_clk,
  input  logic [7:0] fpga_data,
  output logic       ctrl_clk,
  output logic [7:0] ctrl_data
);

  // test knobs
  logic running = 1'b1;
  logic hold_acks = 1'b0;
  int   drop_frames = 0;
  logic silent_drop = 1'b0;
  int   corrupt_controls = 0;
  int   bad_resumes = 0;
  int   corrupt_lane_tests = 0;
  logic ignore_lane_tests = 1'b0;
  logic slip = 1'b0;

  // results
  int   delivered = 0;
  int   crc_errors = 0;
  int   naks_sent = 0;
  int   bases_seen = 0;
  int   old_frames = 0;
  int   poisoned_frames = 0;
  logic [11:0] bad_crc_seq = 12'd0;
  int   lane_tests_seen = 0;
  int   tests_entered = 0;
  logic in_test = 1'b0;
  int   prbs_sent = 0;
  int   prbs_words = 0;
  int   prbs_errors = 0;
  logic [11:0] last_base = 12'd0;
  logic [11:0] last_resume = 12'd0;
  realtime first_delivery = 0;
  realtime last_delivery = 0;
  event delivery;
  logic [11:0]  got_seq;
  logic [5:0]   got_queue;
  logic [2:0]   got_kind;
  logic [2:0]   got_flags;
  logic [23:0]  got_qpn;
  logic [6:0]   got_length;
  logic         got_poison;
  logic [511:0] got_payload;

  // kept across a reboot
  logic [11:0] expected = 12'd0;

  logic        up = 1'b0;
  logic        nak_done = 1'b0;
  logic [31:0] pending [$];

  function automatic logic [7:0] crc8(input logic [23:0] value);
    logic [7:0] state = 8'd0;
    for (int i = 23; i >= 0; i--)
      state = {state[6:0], 1'b0} ^ ((state[7] ^ value[i]) ? 8'h07 : 8'h00);
    return state;
  endfunction

  function automatic logic [31:0] control(input logic [3:0] kind, input logic [11:0] value);
    return {8'hBC, kind, value, crc8({8'hBC, kind, value})};
  endfunction

  // PRBS-31 of the lane test, four bits a lane a word, s[30] first
  logic [30:0] send_state [8];
  logic [30:0] check_state [8];
  logic        checking = 1'b0;

  function automatic logic [30:0] prbs_seed(input int lane);
    return 31'h7FFFFFFF ^ (31'(lane) << 8);
  endfunction

  function automatic logic [31:0] prbs_word(ref logic [30:0] state [8]);
    logic [31:0] word;
    for (int k = 0; k < 8; k++)
      for (int t = 0; t < 4; t++) begin
        word[4 * k + t] = state[k][30];
        state[k] = {state[k][29:0], state[k][30] ^ state[k][27]};
      end
    return word;
  endfunction

  function automatic logic [31:0] crc32_words(input logic [31:0] words [19], input int count);
    logic [31:0] state = 32'hFFFFFFFF;
    for (int w = 0; w < count; w++)
      for (int b = 3; b >= 0; b--)
        for (int i = 0; i < 8; i++) begin
          logic feedback = state[0] ^ words[w][8 * b + i];
          state = {1'b0, state[31:1]} ^ (feedback ? 32'hEDB88320 : 32'h0);
        end
    return ~state;
  endfunction

  // receive: sample mid-bit, a quarter clock period after each edge
  logic [3:0]  nibble [8];
  int          bit_time = 0;
  int          training_run = 0;
  logic        aligned = 1'b0;
  logic [31:0] frame [19];
  int          frame_words = 0;
  int          frame_total = 0;
  int          words_since_control = 0;

  always @(fpga_clk) begin
    #(UI_NS / 2);
    if (running) begin
      for (int k = 0; k < 8; k++)
        nibble[k] = {fpga_data[k], nibble[k][3:1]};
      bit_time++;
      if (!aligned && nibble[0] == 4'b0001) begin
        bit_time = 4;
        aligned = 1'b1;
      end
      if (aligned && bit_time == 4) begin
        logic [31:0] word;
        bit_time = 0;
        for (int k = 0; k < 8; k++)
          word[4 * k +: 4] = nibble[k];
        take_word(word);
      end
    end
  end

  task automatic take_word(input logic [31:0] word);
    // In a lane test every word from the FPGA is checked against PRBS-31
    // from the seeds, from its first word that is neither idle nor LANE_TEST.
    // The seeds make word 23 of the sequence a training word, so only a run
    // of 16 training words ends the test. A reset of the FPGA's transmit
    // domain in the test can move its word boundary, so training words are
    // taken at any bit offset, and the lanes realign after a shifted run.
    if (in_test) begin
      logic shifted = word == 32'h22222222 || word == 32'h44444444 || word == 32'h88888888;
      training_run = word == 32'h11111111 || shifted ? training_run + 1 : 0;
      if (training_run == 16) begin
        in_test = 1'b0;
        if (shifted)
          aligned = 1'b0;
        return;
      end
      if (!checking && (word == 32'h0 || word == control(4'd6, 12'd0)))
        return;
      if (!checking)
        for (int k = 0; k < 8; k++)
          check_state[k] = prbs_seed(k);
      checking = 1'b1;
      prbs_errors += $countones(word ^ prbs_word(check_state));
      prbs_words++;
      return;
    end
    if (frame_words != 0) begin
      frame[frame_words] = word;
      frame_words++;
      if (frame_words == 2)
        frame_total = 3 + (word[6:0] + 3) / 4;
      if (frame_words == frame_total) begin
        frame_words = 0;
        take_frame();
      end
      return;
    end
    if (word == 32'h11111111) begin
      // a long run of training words means the FPGA has lost its receive
      // alignment, beyond what its transmit FIFO still holds from training
      training_run++;
      if (training_run > 64 && up) begin
        up = 1'b0;
        pending.delete();
      end
      return;
    end
    training_run = 0;
    if (word[31:24] == 8'hD5) begin
      frame[0] = word;
      frame_words = 1;
    end else if (word[31:24] == 8'hBC) begin
      if (word[23:20] == 4'd6 && corrupt_lane_tests > 0) begin
        corrupt_lane_tests--;
        word[0] = !word[0];
      end
      if (word[7:0] != crc8(word[31:8]))
        $display("link %0d controller: bad control word %h", LINK, word);
      else if (word[23:20] == 4'd6) begin
        lane_tests_seen++;
        if (up && !ignore_lane_tests) begin
          if ($test$plusargs("verbose"))
            $display("%0t link %0d controller: LANE_TEST", $realtime, LINK);
          tests_entered++;
          in_test = 1'b1;
          checking = 1'b0;
          up = 1'b0;
          pending.delete();
          prbs_sent = 0;
          prbs_words = 0;
          prbs_errors = 0;
          for (int k = 0; k < 8; k++)
            send_state[k] = prbs_seed(k);
        end
      end else if (word[23:20] == 4'd4) begin
        if ($test$plusargs("verbose"))
          $display("%0t link %0d controller: TRAIN_BASE %0d", $realtime, LINK, word[19:8]);
        bases_seen++;
        last_base = word[19:8];
        last_resume = expected;
        up = 1'b1;
        nak_done = 1'b0;
        if (bad_resumes > 0) begin
          bad_resumes--;
          pending.push_back(control(4'd5, expected + 12'd1000));
        end else
          pending.push_back(control(4'd5, expected));
        pending.push_back(control(4'd2, expected + WINDOW));
      end
    end else if (word != 32'h0) begin
      // a word that fits no format means the lanes slipped
      aligned = 1'b0;
    end
  endtask

  task automatic take_frame();
    logic [11:0] seq = frame[0][23:12];
    logic [11:0] behind = expected - seq;
    int          data_words = frame_total - 1;
    if (!up)
      return;
    if ($test$plusargs("verbose"))
      $display("%0t link %0d controller: frame seq %0d expected %0d, %0d words", $realtime, LINK, seq, expected,
               frame_total);
    if (frame[data_words] != crc32_words(frame, data_words)) begin
      crc_errors++;
      bad_crc_seq = seq;
      return;
    end
    if (frame[1][7])
      poisoned_frames++;
    if (drop_frames > 0 && seq == expected) begin
      drop_frames--;
      if (!silent_drop && !nak_done) begin
        nak_done = 1'b1;
        naks_sent++;
        pending.push_back(control(4'd3, expected));
      end
      return;
    end
    if (seq != expected) begin
      if (behind != 12'd0 && behind < 12'd2048) begin
        old_frames++;
        if (!hold_acks)
          pending.push_back(control(4'd1, expected));
      end else if (!nak_done && !silent_drop) begin
        nak_done = 1'b1;
        naks_sent++;
        pending.push_back(control(4'd3, expected));
      end
      return;
    end

    got_seq     = seq;
    got_queue   = frame[0][11:6];
    got_kind    = frame[0][5:3];
    got_flags   = frame[0][2:0];
    got_qpn     = frame[1][31:8];
    got_length  = frame[1][6:0];
    got_poison  = frame[1][7];
    for (int w = 0; w < 16; w++)
      got_payload[511 - 32 * w -: 32] = 2 + w < data_words ? frame[2 + w] : 32'd0;
    if (delivered == 0)
      first_delivery = $realtime;
    last_delivery = $realtime;
    delivered++;
    expected = expected + 12'd1;
    nak_done = 1'b0;
    -> delivery;
    if (!hold_acks) begin
      pending.push_back(control(4'd1, expected));
      pending.push_back(control(4'd2, expected + WINDOW));
    end
  endtask

  // transmit: clock centred on the data, one idle word after every control
  // word, and ACK and CREDIT repeated at least every 256 words. A slip
  // delays lane 3 by one bit time.
  logic [31:0] sending;
  logic        spacer = 1'b0;
  logic        slip_bit = 1'b0;

  initial begin
    ctrl_clk  = 1'b0;
    ctrl_data = 8'd0;
    forever begin
      if (!running) begin
        ctrl_clk = 1'b0;
        up = 1'b0;
        in_test = 1'b0;
        aligned = 1'b0;
        frame_words = 0;
        pending.delete();
        #(UI_NS);
        continue;
      end
      if (up && !hold_acks && pending.size() == 0 && words_since_control > 200) begin
        pending.push_back(control(4'd1, expected));
        pending.push_back(control(4'd2, expected + WINDOW));
      end
      if (in_test) begin
        sending = prbs_word(send_state);
        prbs_sent++;
      end else if (!up)
        sending = pending.size() != 0 && !spacer ? pending.pop_front() : 32'h11111111;
      else if (pending.size() != 0 && !spacer)
        sending = pending.pop_front();
      else
        sending = 32'h0;
      spacer = sending[31:24] == 8'hBC;
      words_since_control = spacer ? 0 : words_since_control + 1;
      if (spacer && corrupt_controls > 0) begin
        corrupt_controls--;
        sending[0] = !sending[0];
      end
      for (int t = 0; t < 4; t++) begin
        for (int k = 0; k < 8; k++)
          ctrl_data[k] = sending[4 * k + t];
        if (slip) begin
          ctrl_data[6] = slip_bit;
          slip_bit = sending[24 + t];
        end
        #(UI_NS / 2);
        ctrl_clk = t % 2 == 0;
        #(UI_NS / 2);
      end
    end
  end

endmodule
