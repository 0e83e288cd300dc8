// One backend link in core_clk. Units popped from the link's queues get the
// next sequence number and a slot in the replay ring, are fetched from the
// pool up to three ahead of the framer, framed at two words a cycle and
// written to the transmit FIFO. The controller's cumulative ACK and CREDIT
// words free the ring and open the window, NAK and the replay timeout rewind
// the sender, and a lost inbound clock or a silent controller drops the link
// to training until TRAIN_RESUME names where to resume. A lane test holds the
// link the same way while both ends send PRBS-31.
module link_core #(
  parameter REPLAY_TIMEOUT  = 4096,
  parameter LOST_CYCLES     = 64,
  parameter GOOD_CYCLES     = 256,
  parameter CONTROL_TIMEOUT = 640,
  parameter LOCK_TIMEOUT    = 2560
) (
  input              clk,
  input              rst_n,
  input              link_hold,

  // queues
  output reg         pop_req,
  input              pop_valid,
  input      [5:0]   pop_queue,
  input      [9:0]   pop_unit,
  input              pop_refused,
  output reg         free_req,
  output reg [9:0]   free_unit,
  output reg [5:0]   free_queue,
  input              free_ack,

  // pool fetch, results already qualified for this link
  output reg         fetch_req,
  output     [9:0]   fetch_unit,
  input              fetch_ack,
  input              fetch_valid,
  input      [1:0]   fetch_word,
  input              fetch_last,
  input      [127:0] fetch_data,
  input      [35:0]  fetch_meta,
  input              fetch_poison,

  // transmit FIFO write side
  output             tx_wr_en,
  output     [63:0]  tx_wr_data,
  input              tx_wr_full,
  input              tx_wr_ready,

  // receive FIFO read side, control words only
  output             rx_rd_en,
  input      [31:0]  rx_rd_data,
  input              rx_rd_empty,
  input              rx_rd_ready,

  // inbound clock status, raw from the receive word clock domain
  input              rx_activity,
  input              rx_training,
  input              rx_aligned,
  output reg         rx_enable,

  // lane test, TEST from the register bus and the lock of the receive side
  input              lane_test,
  input              rx_prbs_locked,
  output reg         test_active,
  output reg         tx_prbs,
  output reg         lane_waiting,
  output reg         lane_counting,
  output reg         lane_abandoned,

  // link CRC fault
  input              crc_fault_armed,
  output reg         crc_fault_applied,
  output reg [11:0]  crc_fault_seq,

  output reg         link_up,
  output reg [9:0]   events
);

  localparam [31:0] IDLE_WORD  = 32'h00000000;
  localparam [31:0] TRAIN_WORD = 32'h11111111;
  localparam [3:0]  TYPE_ACK    = 4'd1;
  localparam [3:0]  TYPE_CREDIT = 4'd2;
  localparam [3:0]  TYPE_NAK    = 4'd3;
  localparam [3:0]  TYPE_BASE   = 4'd4;
  localparam [3:0]  TYPE_RESUME = 4'd5;
  localparam [31:0] LANE_TEST_WORD = 32'hBC6000E5;

  // inbound clock monitor
  wire activity_seen;
  wire training_seen;
  wire aligned_seen;
  wire locked_seen;
  wire test_seen;
  reg  activity_last;
  reg  [6:0]  quiet_count;
  reg  [9:0]  good_count;
  reg  [6:0]  training_count;
  reg         clock_ok;
  reg  [4:0]  deaf_count;
  reg  [9:0]  control_quiet;
  reg         control_lost;
  reg         test_ended;
  reg         realign_wait;

  sync_bit #(.W(4)) status_sync (
    .clk(clk), .d({rx_activity, rx_training, rx_aligned, rx_prbs_locked}),
    .q({activity_seen, training_seen, aligned_seen, locked_seen})
  );

  sync_bit test_sync (.clk(clk), .d(lane_test), .q(test_seen));

  wire activity_edge = activity_seen ^ activity_last;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      activity_last  <= 1'b0;
      quiet_count    <= 7'd0;
      good_count     <= 10'd0;
      training_count <= 7'd0;
      clock_ok       <= 1'b0;
      deaf_count     <= 5'd0;
      rx_enable      <= 1'b0;
    end else begin
      activity_last <= activity_seen;
      if (activity_edge)
        quiet_count <= 7'd0;
      else if (quiet_count != LOST_CYCLES[6:0])
        quiet_count <= quiet_count + 7'd1;

      if (quiet_count == LOST_CYCLES[6:0]) begin
        clock_ok   <= 1'b0;
        good_count <= 10'd0;
      end else if (good_count == GOOD_CYCLES[9:0] - 10'd1)
        clock_ok <= 1'b1;
      else
        good_count <= good_count + 10'd1;

      if (!training_seen || !link_up)
        training_count <= 7'd0;
      else if (training_count != 7'd64)
        training_count <= training_count + 7'd1;

      // A link lost for want of control words may have slipped a lane, so
      // the receive domain is reset for 16 cycles to realign every lane. The
      // end of a lane test resets it too, so TRAIN_BASE waits until the lanes
      // have aligned again on the controller's training words.
      if (link_up && control_lost || test_ended)
        deaf_count <= 5'd16;
      else if (deaf_count != 5'd0)
        deaf_count <= deaf_count - 5'd1;

      rx_enable <= clock_ok && !link_hold && deaf_count == 5'd0;
    end

  // The controller only trains after its reset, so a long run of training
  // words on a live link means it rebooted without its clock stopping.
  wire link_lost = !clock_ok || link_hold || !tx_wr_ready || training_count == 7'd64 || control_lost;

  // lane test state
  // The loss and lock timeouts are flops of their own, because link_lost,
  // test_start and test_stop select the resume updates late in the cycle.
  reg         test_on;
  reg         test_closed;
  reg         test_wanted;
  reg         lock_cleared;
  reg         lock_expired;
  reg  [6:0]  lane_timer;
  reg  [11:0] lock_timer;
  wire        test_start = test_wanted && link_up && !link_lost;
  wire        test_stop = !test_seen || link_lost || lock_expired;

  // replay ring, {refused, queue, unit} at seq modulo 512
  reg  [16:0] ring [0:511];
  reg  [16:0] ring_q;
  reg  [8:0]  ring_raddr;

  reg  [11:0] next_seq;
  reg  [11:0] oldest;
  reg  [11:0] ack_target;
  reg  [11:0] send_seq;
  reg  [11:0] high_sent;
  reg  [11:0] credit_limit;

  always @(posedge clk) begin
    if (pop_valid)
      ring[next_seq[8:0]] <= {pop_refused, pop_queue, pop_unit};
    ring_q <= ring[ring_raddr];
  end

  wire [11:0] ring_used = next_seq - oldest;
  wire [11:0] credit_left = credit_limit - next_seq;
  wire [11:0] send_credit = credit_limit - send_seq;
  wire        pop_allowed = link_up && ring_used < 12'd448 && credit_left != 12'd0 && !credit_left[11];

  // ring reads: the sender stages the next unit, the freer walks acknowledged ones
  reg         stage_valid;
  reg         stage_reading;
  reg  [11:0] stage_seq;
  reg  [9:0]  stage_unit;
  reg  [5:0]  stage_queue;
  reg         stage_refused;
  reg         free_reading;
  reg         free_taken;
  reg         fetch_taken;
  reg         ring_turn;

  // The credit test is registered. A read follows a read by three cycles at
  // least, and a jump of send_seq blocks the next cycle, so the flag is never
  // stale when it is used.
  reg  send_credit_ok;
  reg  send_moved;

  wire send_wanted = link_up && (!stage_valid || fetch_taken) && !stage_reading && !send_moved
                     && send_seq != next_seq && send_credit_ok;
  wire free_wanted = oldest != ack_target && !free_reading && !free_req;
  wire send_read = send_wanted && (ring_turn || !free_wanted);
  wire free_read = free_wanted && !send_read;

  always @* ring_raddr = send_read ? send_seq[8:0] : oldest[8:0];

  assign fetch_unit = stage_unit;

  reg  [127:0] byte_mask;
  integer      k;

  always @* begin
    for (k = 0; k < 16; k = k + 1)
      byte_mask[127 - 8 * k -: 8] = ({1'b0, fetch_word, 4'b0000} + k[6:0]) < fetch_meta[11:5] ? 8'hFF : 8'h00;
  end

  // Payload words live in LUT RAM as pairs, even and odd pairs in their own
  // banks so that a 16-byte fetch writes one pair into each. There are four
  // unit slots, claimed in turn when a fetch is granted, filled in the same
  // order and loaded by the framer. The slot of the frame on the wire is
  // never claimed, so at most three fetches run ahead of it.
  reg  [2:0]   claim_pointer;
  reg  [2:0]   fill_pointer;
  reg  [2:0]   load_pointer;
  reg  [1:0]   send_slot;
  reg          flushing;
  reg  [2:0]   payload_index;
  reg  [63:0]  even_pairs [0:15];
  reg  [63:0]  odd_pairs [0:15];
  reg  [18:0]  slot_tag [0:3];
  reg  [35:0]  slot_meta [0:3];
  reg          slot_poison [0:3];
  wire [127:0] fetch_masked = fetch_data & byte_mask;
  wire [2:0]   slots_claimed = claim_pointer - load_pointer;
  wire         slot_free = slots_claimed != 3'd3 && !flushing;
  wire         unit_ready = fill_pointer != load_pointer && !flushing;

  // The pool flags an uncorrectable word a cycle after the word. The framer
  // may load a unit in the cycle that its last word's flag arrives, so the
  // flag bypasses the slot's poison bit then. Word 1 goes out a cycle later.
  reg          flag_valid;
  reg          flag_last;
  reg  [1:0]   flag_slot;
  reg          unit_poison;
  wire         flag_done = flag_valid && flag_last;

  always @(posedge clk) begin
    if (fetch_valid) begin
      even_pairs[{fill_pointer[1:0], fetch_word}] <= fetch_masked[127:64];
      odd_pairs[{fill_pointer[1:0], fetch_word}]  <= fetch_masked[63:0];
      slot_meta[fill_pointer[1:0]]                <= fetch_meta;
    end
    if (fetch_taken)
      slot_tag[claim_pointer[1:0]] <= {stage_seq, stage_queue, stage_refused};
    if (flag_done)
      slot_poison[flag_slot] <= unit_poison || fetch_poison;
    flag_last <= fetch_last;
    flag_slot <= fill_pointer[1:0];
  end

  wire [63:0]  payload_pair = payload_index[0] ? odd_pairs[{send_slot, payload_index[2:1]}]
                                               : even_pairs[{send_slot, payload_index[2:1]}];
  wire [35:0]  buffer_meta = slot_meta[load_pointer[1:0]];
  wire [11:0]  buffer_seq = slot_tag[load_pointer[1:0]][18:7];
  wire [5:0]   buffer_queue = slot_tag[load_pointer[1:0]][6:1];
  wire         buffer_refused = slot_tag[load_pointer[1:0]][0];
  wire         buffer_poison = flag_done && flag_slot == load_pointer[1:0] ? unit_poison || fetch_poison
                                                                        : slot_poison[load_pointer[1:0]];

  // control words from the controller
  reg         resumed;
  reg         control_seen;
  reg  [3:0]  seen_type;
  reg  [11:0] seen_value;
  reg  [11:0] ack_span;
  reg  [11:0] sent_span;
  reg  [11:0] next_span;
  reg  [11:0] send_span;
  reg  [11:0] credit_step;
  reg         control_valid;
  reg  [3:0]  control_type;
  reg  [11:0] control_value;
  reg         ack_in_window;
  reg         resume_in_window;
  reg         ack_passes_send;
  reg         ack_moves;
  reg         ack_beyond_sent;
  reg         credit_in_window;
  wire [7:0]  received_crc;

  // A control word is taken every third cycle at most. Its distances from
  // our sequence numbers are registered with it, compared in the next cycle
  // and acted on in the one after. Nothing but a control word moves
  // ack_target or credit_limit, so they are current when used, and high_sent
  // or send_seq can only have moved on by one, which is harmless. The replay
  // timeout waits while a word is between the stages.
  assign rx_rd_en = rx_rd_ready && !rx_rd_empty && !control_seen && !control_valid;

  link_crc8 check_crc (.data(rx_rd_data[31:8]), .crc(received_crc));

  wire        control_good = rx_rd_data[31:24] == 8'hBC && received_crc == rx_rd_data[7:0];
  wire        ring_empty = oldest == ack_target && ack_target == next_seq;

  wire        got_ack = control_valid && link_up && control_type == TYPE_ACK && ack_in_window;
  wire        got_nak = control_valid && link_up && control_type == TYPE_NAK && ack_in_window;
  wire        got_credit = control_valid && link_up && control_type == TYPE_CREDIT && credit_in_window;
  wire        got_resume = control_valid && !link_up && !resumed && !test_on && control_type == TYPE_RESUME;
  wire        got_first_credit = control_valid && resumed && control_type == TYPE_CREDIT;

  // framer and packer
  reg          frame_active;
  reg  [4:0]   frame_left;
  reg  [63:0]  pair_words;
  reg  [31:0]  frame_crc;
  reg          hold_valid;
  reg  [31:0]  hold_word;
  reg  [6:0]   base_timer;
  reg          base_sent;
  reg          frame_fault;
  reg          fault_spent;
  reg          fault_armed;
  reg          idle_owed;
  wire         fault_due = fault_armed && !fault_spent;
  wire [7:0]   base_crc;
  wire [31:0]  base_word = {8'hBC, TYPE_BASE, ack_target, base_crc};

  link_crc8 train_base_crc (.data({8'hBC, TYPE_BASE, ack_target}), .crc(base_crc));

  wire can_write = tx_wr_ready && !tx_wr_full;
  wire next_ready = unit_ready && link_up;

  // The word clock side drains the FIFO at 75 M entries/s against our 93.75,
  // and after a write gap it may run just in time. A held CRC is a gap inside
  // the frame, so we only hold it after eight writes in a row, which puts the
  // reader at least 21 ns ahead, and otherwise pad the CRC with an idle word.
  reg  [3:0]   write_run;
  wire         pack_ok = write_run[3];

  // After a NAK or a replay timeout the receiver drops words until an idle
  // word, so a rewind owes one ahead of the next frame. The frame on the wire
  // ends with its idle pad unpacked, and an idle pair goes out if the framer
  // is between frames.
  // A frame carries header, ceil(length / 4) payload words and its CRC, so an
  // odd word count ends with the last payload word and the CRC side by side.
  // Two words every cycle keep the framer ahead of the link even for the
  // shortest frames, which the word clock side relies on.
  wire [2:0]   meta_kind = {1'b0, buffer_meta[4:3]};
  wire [2:0]   frame_kind = (buffer_refused && meta_kind == 3'd0) ? 3'd1 : meta_kind;
  wire [4:0]   frame_length = 5'd2 + buffer_meta[11:7] + {4'd0, buffer_meta[6:5] != 2'd0};
  wire [31:0]  crc_pair;
  wire [31:0]  crc_odd;

  link_crc_step #(.DATA_W(64)) pair_step (.crc_in(frame_crc), .data(pair_words), .crc_out(crc_pair));
  link_crc_step #(.DATA_W(32)) odd_step (.crc_in(frame_crc), .data(pair_words[63:32]), .crc_out(crc_odd));

  reg  [1:0]  emit_count;
  reg  [31:0] emit_a;
  reg  [31:0] emit_b;
  reg         emit_base;
  reg         emit_lane;
  reg         load;

  always @* begin
    emit_count = 2'd0;
    emit_a     = IDLE_WORD;
    emit_b     = IDLE_WORD;
    emit_base  = 1'b0;
    emit_lane  = 1'b0;
    load       = 1'b0;
    if (frame_active) begin
      emit_count = 2'd2;
      emit_a     = pair_words[63:32];
      if (frame_left[4:1] != 4'd0)
        emit_b = pair_words[31:0];
      else if (frame_left[0]) begin
        emit_b = ~crc_odd ^ {31'd0, frame_fault};
        load   = next_ready && !idle_owed;
      end else begin
        emit_a = ~frame_crc ^ {31'd0, frame_fault};
        load   = next_ready;
        if (next_ready && !idle_owed && (hold_valid || pack_ok))
          emit_count = 2'd1;
      end
    end else if (test_on) begin
      emit_count = 2'd2;
      emit_lane  = lane_waiting && lane_timer == 7'd0;
      emit_a     = emit_lane ? LANE_TEST_WORD : IDLE_WORD;
    end else if (!link_up) begin
      emit_count = 2'd2;
      emit_base  = base_timer == 7'd0 && aligned_seen && !realign_wait;
      emit_a     = emit_base ? base_word : TRAIN_WORD;
      emit_b     = TRAIN_WORD;
    end else begin
      load = next_ready;
      if (idle_owed)
        emit_count = 2'd2;
    end
  end

  wire idle_written = can_write && emit_count == 2'd2 && (frame_active ? frame_left == 5'd0 : link_up && !test_on);

  assign tx_wr_en   = can_write && (emit_count == 2'd2 || hold_valid);
  assign tx_wr_data = hold_valid ? {hold_word, emit_a} : {emit_a, emit_b};

  // sequence, replay and training state
  reg  [15:0] replay_timer;

  wire        replay_due = replay_timer == REPLAY_TIMEOUT[15:0] - 16'd1 && !control_seen;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      link_up        <= 1'b0;
      next_seq       <= 12'd0;
      oldest         <= 12'd0;
      ack_target     <= 12'd0;
      send_seq       <= 12'd0;
      high_sent      <= 12'd0;
      credit_limit   <= 12'd0;
      pop_req        <= 1'b0;
      free_req       <= 1'b0;
      fetch_req      <= 1'b0;
      stage_valid    <= 1'b0;
      stage_reading  <= 1'b0;
      send_credit_ok <= 1'b0;
      send_moved     <= 1'b0;
      free_reading   <= 1'b0;
      free_taken     <= 1'b0;
      fetch_taken    <= 1'b0;
      ring_turn      <= 1'b0;
      claim_pointer  <= 3'd0;
      fill_pointer   <= 3'd0;
      load_pointer   <= 3'd0;
      flushing       <= 1'b0;
      control_seen   <= 1'b0;
      control_valid  <= 1'b0;
      frame_active   <= 1'b0;
      send_slot      <= 2'd3;
      hold_valid     <= 1'b0;
      write_run      <= 4'd0;
      base_timer     <= 7'd0;
      resumed        <= 1'b0;
      base_sent      <= 1'b0;
      replay_timer   <= 16'd0;
      control_quiet  <= 10'd0;
      control_lost   <= 1'b0;
      flag_valid     <= 1'b0;
      unit_poison    <= 1'b0;
      fault_armed    <= 1'b0;
      fault_spent    <= 1'b0;
      idle_owed      <= 1'b0;
      crc_fault_applied <= 1'b0;
      test_on        <= 1'b0;
      test_ended     <= 1'b0;
      realign_wait   <= 1'b0;
      test_closed    <= 1'b0;
      test_wanted    <= 1'b0;
      lock_expired   <= 1'b0;
      test_active    <= 1'b0;
      tx_prbs        <= 1'b0;
      lane_waiting   <= 1'b0;
      lane_counting  <= 1'b0;
      lane_abandoned <= 1'b0;
      lock_cleared   <= 1'b0;
      lane_timer     <= 7'd0;
      lock_timer     <= 12'd0;
      events         <= 10'd0;
    end else begin
      events            <= 10'd0;
      crc_fault_applied <= 1'b0;

      // control word intake, words left over from a lane test are dropped
      control_seen  <= rx_rd_en && control_good;
      control_valid <= control_seen;
      events[3]     <= rx_rd_en && !control_good && !test_on;

      if (!link_up || control_seen) begin
        control_quiet <= 10'd0;
        control_lost  <= 1'b0;
      end else if (!control_lost) begin
        control_quiet <= control_quiet + 10'd1;
        control_lost  <= control_quiet == CONTROL_TIMEOUT[9:0] - 10'd1;
      end

      // pops into the ring
      // The request is a level. The queue sequencer can start one more pop
      // before it sees the request fall, so one unit may be popped past the
      // credit limit. It then waits in the ring until credit covers it.
      pop_req <= pop_allowed;
      if (pop_valid)
        next_seq <= next_seq + 12'd1;

      // ring reads
      send_credit_ok <= send_credit != 12'd0 && !send_credit[11];
      send_moved     <= got_ack || got_nak || replay_due || (got_resume && base_sent);
      if (send_read || free_read)
        ring_turn <= !ring_turn;
      stage_reading <= send_read;
      free_reading  <= free_read;
      if (send_read)
        send_seq <= send_seq + 12'd1;
      if (stage_reading)
        stage_valid <= link_up;

      // freeing acknowledged units
      // The pool's acknowledge comes late in its cycle, so it is taken into a
      // flop first. The pool does not grant the request again meanwhile,
      // because after a grant it waits a cycle before it arms a request.
      free_taken <= free_ack;
      if (free_reading)
        free_req <= 1'b1;
      else if (free_taken) begin
        free_req <= 1'b0;
        oldest   <= oldest + 12'd1;
        events[2] <= 1'b1;
      end

      // fetch of the staged unit
      // The grant is taken into a flop like the release acknowledge, and the
      // pool skips a link's request in the cycle after granting it.
      fetch_taken <= fetch_ack;
      if (fetch_taken) begin
        fetch_req     <= 1'b0;
        claim_pointer <= claim_pointer + 3'd1;
        stage_valid   <= 1'b0;
        events[0]     <= stage_seq == high_sent;
        events[1]     <= stage_seq != high_sent;
        if (stage_seq == high_sent)
          high_sent <= high_sent + 12'd1;
      end else if (stage_valid && slot_free && link_up)
        fetch_req <= 1'b1;

      // Units fetched while the link is down, or still on their way when it
      // went down, are dropped as they arrive.
      if (fetch_valid && fetch_last)
        fill_pointer <= fill_pointer + 3'd1;
      flag_valid <= fetch_valid;
      if (flag_valid)
        unit_poison <= !flag_last && (unit_poison || fetch_poison);
      if (!link_up || flushing)
        load_pointer <= fill_pointer + {2'd0, fetch_valid && fetch_last};
      if (flushing && claim_pointer == fill_pointer && !fetch_taken)
        flushing <= 1'b0;

      // writes in a row, a full FIFO breaks no run
      if (tx_wr_en)
        write_run <= write_run + {3'd0, !write_run[3]};
      else if (can_write)
        write_run <= 4'd0;

      // framer step
      if (can_write) begin
        if (!hold_valid && emit_count == 2'd1)
          hold_valid <= 1'b1;
        else if (hold_valid && emit_count != 2'd2)
          hold_valid <= 1'b0;

        if (load) begin
          frame_active <= 1'b1;
          send_slot    <= load_pointer[1:0];
          load_pointer <= load_pointer + 3'd1;
          events[8]    <= buffer_poison;
        end else if (frame_active && frame_left[4:1] == 4'd0)
          frame_active <= 1'b0;

        // A fault armed by management goes into the next frame's CRC, once
        // for each time it is armed.
        if (load && fault_due) begin
          fault_spent       <= 1'b1;
          crc_fault_applied <= 1'b1;
        end

        // TRAIN_BASE and LANE_TEST go out every 128 pairs, 256 words
        if (!frame_active && !link_up) begin
          base_timer <= base_timer - 7'd1;
          if (emit_base)
            base_sent <= 1'b1;
        end
        if (!frame_active && test_on)
          lane_timer <= lane_timer - 7'd1;
        if (emit_lane)
          test_active <= 1'b1;
      end

      if (!link_up || idle_written)
        idle_owed <= 1'b0;

      // A transmit FIFO reset cuts the frame on the wire. The rest of it is
      // dropped, and the unit goes again from the replay list after training.
      if (!tx_wr_ready) begin
        frame_active <= 1'b0;
        hold_valid   <= 1'b0;
        write_run    <= 4'd0;
      end

      fault_armed <= crc_fault_armed;
      if (!fault_armed)
        fault_spent <= 1'b0;

      // lane test, waiting for the receive side's lock
      if (!test_seen) begin
        test_closed    <= 1'b1;
        lane_abandoned <= 1'b0;
      end
      if (test_active && !locked_seen)
        lock_cleared <= 1'b1;
      test_wanted  <= test_seen && test_closed && !test_on;
      test_ended   <= test_on && test_stop;

      // After the receive domain is reset for a test's end or a deaf link,
      // the aligned flag still shows the lanes of before until the reset
      // reaches it, so TRAIN_BASE waits until it has been seen low.
      if (test_on && test_stop || test_ended || deaf_count != 5'd0)
        realign_wait <= 1'b1;
      else if (!aligned_seen)
        realign_wait <= 1'b0;
      lock_expired <= test_active && lane_waiting && lock_timer == LOCK_TIMEOUT[11:0] - 12'd2;
      if (test_active && lane_waiting)
        lock_timer <= lock_timer + 12'd1;
      if (lane_waiting && lock_cleared && locked_seen) begin
        tx_prbs       <= 1'b1;
        lane_waiting  <= 1'b0;
        lane_counting <= 1'b1;
      end

      // Only ACK frees units. A NAK rewinds the sender, because the
      // controller may still hold the units below it in volatile buffers.
      if (got_ack) begin
        ack_target <= control_value;
        if (ack_passes_send)
          send_seq <= control_value;
      end
      if (got_nak) begin
        send_seq  <= control_value;
        idle_owed <= 1'b1;
        events[4] <= 1'b1;
      end
      if (got_credit)
        credit_limit <= control_value;

      if (!link_up || ack_target == high_sent || (got_ack && ack_moves) || got_nak)
        replay_timer <= 16'd0;
      else if (replay_timer == REPLAY_TIMEOUT[15:0] - 16'd1) begin
        if (replay_due) begin
          replay_timer <= 16'd0;
          send_seq     <= ack_target;
          idle_owed    <= 1'b1;
          events[5]    <= 1'b1;
        end
      end else
        replay_timer <= replay_timer + 16'd1;

      // training and lane test
      // A lane test holds the link exactly as a loss does, but it is not
      // counted as one and the receive domain keeps running.
      if ((link_up || resumed) && link_lost || test_start) begin
        link_up       <= 1'b0;
        resumed       <= 1'b0;
        base_sent     <= 1'b0;
        base_timer    <= 7'd0;
        stage_valid   <= 1'b0;
        fetch_req     <= 1'b0;
        flushing      <= 1'b1;
        events[6]     <= link_up && link_lost;
        events[9]     <= link_up && control_lost;
        if (test_start) begin
          test_on      <= 1'b1;
          test_closed  <= 1'b0;
          lane_waiting <= 1'b1;
          lane_timer   <= 7'd0;
          lock_timer   <= 12'd0;
          lock_cleared <= 1'b0;
        end
      end else if (test_on && test_stop) begin
        test_on        <= 1'b0;
        test_active    <= 1'b0;
        tx_prbs        <= 1'b0;
        lane_waiting   <= 1'b0;
        lane_counting  <= 1'b0;
        lane_abandoned <= test_seen;
        base_sent      <= 1'b0;
        base_timer     <= 7'd0;
      end else if (got_resume && base_sent && !link_lost && !resume_in_window && !ring_empty) begin
        events[3] <= 1'b1;
      end else if (got_resume && base_sent && !link_lost) begin
        resumed      <= 1'b1;
        ack_target   <= control_value;
        send_seq     <= control_value;
        credit_limit <= control_value;
        if (ack_beyond_sent)
          high_sent <= control_value;
        if (!resume_in_window) begin
          next_seq  <= control_value;
          oldest    <= control_value;
          high_sent <= control_value;
        end
      end else if (got_first_credit) begin
        resumed      <= 1'b0;
        link_up      <= 1'b1;
        credit_limit <= control_value;
        events[7]    <= 1'b1;
      end
    end

  // datapath, qualified by the state above and never reset
  always @(posedge clk) begin
    seen_type   <= rx_rd_data[23:20];
    seen_value  <= rx_rd_data[19:8];
    ack_span    <= rx_rd_data[19:8] - ack_target;
    sent_span   <= high_sent - ack_target;
    next_span   <= next_seq - ack_target;
    send_span   <= send_seq - ack_target;
    credit_step <= rx_rd_data[19:8] - credit_limit;

    control_type     <= seen_type;
    control_value    <= seen_value;
    ack_in_window    <= ack_span <= sent_span;
    resume_in_window <= ack_span <= next_span;
    ack_passes_send  <= send_span < ack_span;
    ack_moves        <= ack_span != 12'd0;
    ack_beyond_sent  <= ack_span > sent_span;
    credit_in_window <= credit_step < 12'd2048;

    if (send_read)
      stage_seq <= send_seq;
    if (stage_reading) begin
      stage_unit    <= ring_q[9:0];
      stage_queue   <= ring_q[15:10];
      stage_refused <= ring_q[16];
    end
    if (free_reading) begin
      free_unit  <= ring_q[9:0];
      free_queue <= ring_q[15:10];
    end

    // The header pair goes out first, and each step reads the next payload
    // pair, one cycle ahead of its use.
    if (can_write) begin : frame_step
      if (!hold_valid && emit_count == 2'd1)
        hold_word <= emit_a;
      else if (hold_valid && emit_count == 2'd2)
        hold_word <= emit_b;

      if (load) begin
        frame_left    <= frame_length;
        frame_crc     <= 32'hFFFFFFFF;
        pair_words    <= {8'hD5, buffer_seq, buffer_queue, frame_kind, buffer_meta[2:0],
                          buffer_meta[35:12], buffer_poison, buffer_meta[11:5]};
        payload_index <= 3'd0;
        frame_fault   <= fault_due;
        crc_fault_seq <= buffer_seq;
      end else if (frame_active) begin
        frame_crc     <= crc_pair;
        pair_words    <= payload_pair;
        payload_index <= payload_index + 3'd1;
        if (frame_left[4:1] != 4'd0)
          frame_left <= frame_left - 5'd2;
      end
    end
  end

endmodule
