// Request parser of one port, 32 bits a cycle in core_clk.
// Stage A takes words from the frame FIFO, stage B checks the Ethernet header
// and realigns everything after it to the IPv4 header (two bytes shift), and
// stage C checks the IPv4, UDP and BTH fields and runs the iCRC. Payload words
// queue for stage D, which writes them into pool units 16 bytes at a time.
// The frame's status word closes the last unit and then issues one
// descriptor for RoCEv2 frames addressed to this port.
module rx_parser (
  input              clk,
  input              rst_n,

  input      [47:0]  port_mac,
  input      [31:0]  port_ip,

  // The byte counts in [34:32] go unused, since the IPv4 total length
  // locates every field and the FCS follows the last byte we need.
  /* verilator lint_off UNUSEDSIGNAL */
  input      [35:0]  fifo_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input              fifo_empty,
  input              fifo_ready,
  output             fifo_rd_en,

  output reg         desc_valid,
  input              desc_ready,
  output reg [2:0]   desc_status,
  output reg [23:0]  desc_qpn,
  output reg [23:0]  desc_psn,
  output reg [7:0]   desc_opcode,
  output reg [15:0]  desc_pkey,
  output reg         desc_ack_req,
  output reg         desc_ecn_ce,
  output reg         desc_has_nsid,
  output reg [31:0]  desc_nsid,
  output reg [10:0]  desc_length,
  output reg         desc_no_unit,
  output reg [9:0]   desc_unit_first,
  output reg [9:0]   desc_unit_last,
  output reg [4:0]   desc_unit_count,

  input              unit_valid,
  input      [9:0]   unit_next,
  output reg         unit_take,
  output reg         unit_wait,

  output reg         wr_valid,
  input              wr_ready,
  output reg [9:0]   wr_unit,
  output reg [1:0]   wr_word,
  output reg [127:0] wr_data,
  output reg         wr_mark,
  input      [23:0]  inject_qpn,

  output             meta_valid,
  input              meta_ready,
  output     [9:0]   meta_unit,
  output     [9:0]   meta_next,
  output     [6:0]   meta_length,
  output     [2:0]   meta_kind,
  output             meta_first,
  output             meta_last,
  output             meta_msg_end,
  output     [23:0]  meta_qpn,

  output reg [6:0]   port_event
);

  localparam [3:0]  HAND_WAIT_LIMIT = 4'd15;
  localparam [10:0] FIRST_PAYLOAD_J = 11'd10;

  localparam [7:0] OP_SEND_ONLY   = 8'h04;
  localparam [7:0] OP_WRITE_FIRST = 8'h06;
  localparam [7:0] OP_WRITE_MID   = 8'h07;
  localparam [7:0] OP_WRITE_LAST  = 8'h08;
  localparam [7:0] OP_WRITE_ONLY  = 8'h0A;
  localparam [7:0] OP_ACK         = 8'h11;

  // iCRC register after the eight 0xFF bytes that stand for the LRH (it
  // happens to equal the CRC-32 residue)
  localparam [31:0] ICRC_START = 32'hDEBB20E3;

  // The iCRC bytes run through the CRC with everything else, so a good
  // datagram leaves the residue. When the IPv4 total length is not a
  // multiple of four, the last word is fed with zeros after its last byte,
  // which advances the register by those zero bytes, and the compare value
  // is advanced to match.
  localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  function [31:0] after_zero_bytes;
    input [31:0]  crc;
    input integer count;
    integer step;
    begin
      after_zero_bytes = crc;
      for (step = 0; step < 8 * count; step = step + 1)
        after_zero_bytes = {1'b0, after_zero_bytes[31:1]} ^
                           (after_zero_bytes[0] ? 32'hEDB88320 : 32'h0);
    end
  endfunction

  localparam [31:0] RESIDUE_TAIL_1 = after_zero_bytes(CRC_RESIDUE, 3);
  localparam [31:0] RESIDUE_TAIL_2 = after_zero_bytes(CRC_RESIDUE, 2);
  localparam [31:0] RESIDUE_TAIL_3 = after_zero_bytes(CRC_RESIDUE, 1);

  wire stall;
  wire advance = !stall;


  // stage A: FIFO word, or a cut-off mark when the receive side reset
  reg        a_valid;
  reg [32:0] a_data;
  reg        a_in_frame;
  reg        fifo_dropped;

  assign fifo_rd_en = advance && !fifo_dropped && !fifo_empty;

  always @(posedge clk)
    if (advance) begin
      if (fifo_dropped)
        a_data <= {1'b1, 8'h00, 6'h0, 1'b1, 1'b0, 16'h0};
      else if (!fifo_empty)
        a_data <= {fifo_data[35], fifo_data[31:0]};
    end

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      a_valid      <= 1'b0;
      a_in_frame   <= 1'b0;
      fifo_dropped <= 1'b0;
    end else begin
      if (advance) begin
        if (fifo_dropped) begin
          a_valid      <= 1'b1;
          fifo_dropped <= 1'b0;
        end else if (!fifo_empty) begin
          a_valid    <= 1'b1;
          a_in_frame <= !fifo_data[35];
        end else begin
          a_valid <= 1'b0;
        end
      end

      // A frame whose status word will never come gets a made-up one.
      if (!fifo_ready && a_in_frame) begin
        fifo_dropped <= 1'b1;
        a_in_frame   <= 1'b0;
      end
    end

  // stage B: Ethernet header and realignment to the IPv4 header
  reg [2:0]  raw_index;
  reg        mac_high_ok;
  reg        mac_low_ok;
  reg        vlan;
  reg        ip_active;
  reg [15:0] carry;
  reg [10:0] ip_index;
  reg [13:0] crc_last_index;
  reg [1:0]  crc_tail_bytes;
  reg [15:0] payload_end_base;
  reg [13:0] last_payload_index;

  reg        b_word_valid;
  reg        b_end;
  reg [31:0] b_word;
  reg [31:0] b_crc_word;
  reg [10:0] b_j;
  reg        b_in_crc;
  reg        b_crc_last;
  reg        b_in_payload;
  reg        b_is_last_payload;
  reg        b_past_bth;
  reg        b_mac_ok;
  reg        b_vlan;
  reg [7:0]  b_lost;
  reg        b_cut;
  reg        b_fcs_ok;
  reg [10:0] b_length;

  wire        a_is_status = a_data[32];
  wire [31:0] a_word      = a_data[31:0];
  wire [31:0] aligned     = {carry, a_word[31:16]};
  wire [15:0] ether_type  = a_word[31:16];
  wire [13:0] index_wide  = {3'b000, ip_index};
  wire        at_crc_last = ip_index != 11'd0 && index_wide == crc_last_index;

  // iCRC masks: TOS, TTL, IP checksum, UDP checksum, BTH reserved byte
  wire [31:0] crc_mask = ip_index == 11'd0 ? 32'h00FF0000 :
                         ip_index == 11'd2 ? 32'hFF00FFFF :
                         ip_index == 11'd6 ? 32'h0000FFFF :
                         ip_index == 11'd8 ? 32'hFF000000 : 32'h00000000;

  // bytes of the last datagram word, the rest is padding or FCS
  wire [31:0] crc_keep = !at_crc_last           ? 32'hFFFFFFFF :
                         crc_tail_bytes == 2'd1 ? 32'hFF000000 :
                         crc_tail_bytes == 2'd2 ? 32'hFFFF0000 :
                         crc_tail_bytes == 2'd3 ? 32'hFFFFFF00 : 32'hFFFFFFFF;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      raw_index          <= 3'd0;
      mac_high_ok        <= 1'b0;
      mac_low_ok         <= 1'b0;
      vlan               <= 1'b0;
      ip_active          <= 1'b0;
      ip_index           <= 11'd0;
      b_word_valid       <= 1'b0;
      b_end              <= 1'b0;
    end else if (advance) begin
      b_word_valid <= 1'b0;
      b_end        <= 1'b0;

      if (a_valid && a_is_status) begin
        b_end       <= 1'b1;
        raw_index   <= 3'd0;
        mac_high_ok <= 1'b0;
        mac_low_ok  <= 1'b0;
        vlan        <= 1'b0;
        ip_active   <= 1'b0;
        ip_index    <= 11'd0;
      end else if (a_valid) begin
        if (raw_index != 3'd7)
          raw_index <= raw_index + 1'b1;

        // addresses and EtherType
        if (raw_index == 3'd0)
          mac_high_ok <= a_word == port_mac[47:16];
        if (raw_index == 3'd1)
          mac_low_ok <= a_word[31:16] == port_mac[15:0];
        if (raw_index == 3'd3) begin
          if (ether_type == 16'h0800)
            ip_active <= 1'b1;
          else if (ether_type == 16'h8100)
            vlan <= 1'b1;
        end
        if (raw_index == 3'd4 && vlan && !ip_active && ether_type == 16'h0800)
          ip_active <= 1'b1;

        if (ip_active) begin
          b_word_valid <= 1'b1;
          if (ip_index != 11'h7FF)
            ip_index <= ip_index + 1'b1;
        end
      end
    end

  // realigned IPv4 words and the frame's status, valid with b_word_valid
  // and b_end
  always @(posedge clk)
    if (advance && a_valid) begin
      if (a_is_status) begin
        b_lost   <= a_data[31:24];
        b_cut    <= a_data[17];
        b_fcs_ok <= a_data[16];
        b_length <= a_data[10:0];
      end else begin
        carry <= a_word[15:0];
        if (ip_active) begin
          b_word            <= aligned;
          b_crc_word        <= (aligned | crc_mask) & crc_keep;
          b_j               <= ip_index;
          b_mac_ok          <= mac_high_ok && mac_low_ok;
          b_vlan            <= vlan;
          b_in_crc          <= ip_index == 11'd0 || index_wide <= crc_last_index;
          b_crc_last        <= at_crc_last;
          b_in_payload      <= index_wide <= last_payload_index;
          b_is_last_payload <= ip_index != 11'd0 && index_wide == last_payload_index;
          b_past_bth        <= ip_index >= FIRST_PAYLOAD_J;

          // The datagram may end at any byte, and the payload ends before
          // the pad bytes and the iCRC. The pad count comes with the BTH,
          // three words before the first payload word.
          if (ip_index == 11'd0) begin
            crc_last_index   <= aligned[15:2] - {13'h0, aligned[1:0] == 2'd0};
            crc_tail_bytes   <= aligned[1:0];
            payload_end_base <= aligned[15:0] - 16'd5;
          end
          if (ip_index == 11'd7)
            last_payload_index <= payload_end_base[15:2] - {12'h0, payload_end_base[1:0] < aligned[21:20]};
        end
      end
    end

  // stage C: IPv4, UDP and BTH fields and the iCRC
  wire c_word = advance && b_word_valid;
  wire c_end  = advance && b_end;
  wire [10:0] j = b_j;
  wire [31:0] w = b_word;

  // header state of the frame
  reg [15:0] ip_length;
  reg [11:0] payload_plain;
  reg [11:0] payload_reth;
  reg        length_ge_60;
  reg        plain_over;
  reg        plain_tiny;
  reg        reth_bad;
  reg        reth_tiny;
  reg [15:0] udp_length_expected;
  reg [16:0] frame_length_needed;
  reg [19:0] checksum_sum;
  reg [16:0] checksum_fold;
  reg        ecn_ce;
  reg        not_ours;
  reg        malformed;
  reg        reached_bth;
  reg [7:0]  opcode;
  reg [15:0] pkey;
  reg [23:0] qpn;
  reg [23:0] psn;
  reg        ack_req;
  reg [31:0] nsid;
  reg [10:0] payload_length;
  reg [2:0]  last_bytes;
  reg        store_enable;
  reg        reth_op;
  reg        capsule_op;
  reg        message_end_op;
  reg [31:0] icrc;
  reg        icrc_ok;
  reg        end_pending;
  reg        end_cut;
  reg        end_fcs_ok;
  reg [10:0] end_length;

  // opcode classes of this word, for the j = 7 decisions
  wire [7:0]  op_now        = w[31:24];
  wire        op_reth       = op_now == OP_WRITE_FIRST || op_now == OP_WRITE_ONLY;
  wire        op_capsule    = op_now == OP_SEND_ONLY;
  wire        op_store      = op_reth || op_capsule ||
                              op_now == OP_WRITE_MID || op_now == OP_WRITE_LAST;
  wire [1:0]  pad_now       = w[21:20];
  wire [10:0] stored_plain  = payload_plain[10:0] - {9'h0, pad_now};
  wire [10:0] stored_reth   = payload_reth[10:0] - {9'h0, pad_now};
  wire [10:0] stored_now    = op_reth ? stored_reth : stored_plain;
  wire        bth_fail      = w[19:16] != 4'h0 || op_now == OP_ACK;
  wire        pad_over_plain = plain_tiny && payload_plain[1:0] < pad_now;
  wire        pad_over_reth  = reth_tiny && payload_reth[1:0] < pad_now;
  wire        payload_fail  = op_reth ? reth_bad || pad_over_reth
                                      : plain_over || pad_over_plain;
  wire [1:0]  last_low      = ip_length[1:0] - pad_now - 2'd1;
  wire [15:0] checksum_total = checksum_fold[15:0] + {15'h0, checksum_fold[16]};

  // The CRC step is linear, so stage C works out the data's share, in two
  // halves to keep the XOR trees shallow, and the loop one cycle later only
  // adds the register's share. The residue compare follows a cycle later.
  reg  [31:0] crc_term_high;
  reg  [31:0] crc_term_low;
  reg         crc_term_valid;
  reg         crc_term_last;
  reg         crc_final;
  wire [31:0] residue_expected = crc_tail_bytes == 2'd1 ? RESIDUE_TAIL_1 :
                                 crc_tail_bytes == 2'd2 ? RESIDUE_TAIL_2 :
                                 crc_tail_bytes == 2'd3 ? RESIDUE_TAIL_3 : CRC_RESIDUE;
  wire [31:0] data_term_high;
  wire [31:0] data_term_low;
  wire [31:0] icrc_shift;
  crc32_update #(.DATA_W(32)) icrc_data_high (
    .crc_in(32'h0), .data({b_crc_word[31:16], 16'h0}), .crc_out(data_term_high)
  );
  crc32_update #(.DATA_W(32)) icrc_data_low (
    .crc_in(32'h0), .data({16'h0, b_crc_word[15:0]}), .crc_out(data_term_low)
  );
  crc32_update #(.DATA_W(32)) icrc_step (.crc_in(icrc), .data(32'h0), .crc_out(icrc_shift));

  always @(posedge clk) begin
    crc_term_high <= data_term_high;
    crc_term_low  <= data_term_low;
  end

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      crc_term_valid <= 1'b0;
      crc_term_last  <= 1'b0;
      crc_final      <= 1'b0;
    end else begin
      crc_term_valid <= c_word && b_in_crc;
      crc_term_last  <= c_word && b_crc_last;
      crc_final      <= crc_term_last;
    end

  // payload words and the frame end go to the unit writer through a queue
  // of {end, word, bytes, last, reth end, kind}
  wire        payload_word = c_word && store_enable && b_in_payload && b_past_bth;
  wire [2:0]  word_bytes   = b_is_last_payload ? last_bytes : 3'd4;
  wire [2:0]  word_kind    = capsule_op ? 3'd0 : (reth_op && j < 11'd14) ? 3'd2 : 3'd3;
  wire        reth_end     = reth_op && j == 11'd13;
  wire        queue_push   = payload_word || c_end;
  wire [40:0] queue_in     = {c_end, w, word_bytes, b_is_last_payload, reth_end, word_kind};

  reg  [40:0] queue [0:3];
  reg  [1:0]  queue_write;
  reg  [1:0]  queue_read;
  reg  [2:0]  queue_count;
  wire        queue_pop;

  always @(posedge clk)
    if (queue_push)
      queue[queue_write] <= queue_in;

  // Upstream waits on registers only: two free queue slots cover the word
  // in stage C and the one behind it, and a frame end holds everything
  // until its descriptor has gone.
  assign stall = queue_count[2] || queue_count[1] || end_pending;

  // stage D: unit writer and descriptor
  // queue head, registered
  reg         head_valid;
  reg  [40:0] head;
  wire        head_end    = head[40];
  wire [31:0] head_word   = head[39:8];
  wire [2:0]  head_bytes  = head[7:5];
  wire        head_last   = head[4];
  wire        head_reth   = head[3];
  wire [2:0]  head_kind   = head[2:0];

  // unit writer state
  // The pool sees a take a cycle late, so its prefetch front is spent while
  // unit_take is high.
  wire       hand_valid = unit_valid && !unit_take;
  wire [9:0] hand_unit  = unit_next;
  reg [3:0]  hand_wait;
  reg        unit_open;
  reg [9:0]  unit_now;
  reg [1:0]  unit_word;
  reg [1:0]  slot;
  reg [6:0]  unit_bytes;
  reg [2:0]  unit_kind;
  reg        unit_first;
  reg        pending_valid;
  reg [9:0]  pending_unit;
  reg [6:0]  pending_length;
  reg [2:0]  pending_kind;
  reg        pending_first;
  reg [9:0]  first_unit;
  reg [9:0]  last_unit;
  reg [4:0]  unit_count;
  reg        no_unit;

  // metadata queue, two entries of {unit, next, length, kind, first, last, end, qpn}
  reg [56:0] meta_head;
  reg [56:0] meta_tail;
  reg [1:0]  meta_count;
  wire       meta_pop = meta_valid && meta_ready;

  assign meta_valid   = meta_count != 2'd0;
  assign meta_unit    = meta_head[56:47];
  assign meta_next    = meta_head[46:37];
  assign meta_length  = meta_head[36:30];
  assign meta_kind    = meta_head[29:27];
  assign meta_first   = meta_head[26];
  assign meta_last    = meta_head[25];
  assign meta_msg_end = meta_head[24];
  assign meta_qpn     = meta_head[23:0];

  // end of frame
  localparam [1:0] END_NONE  = 2'd0;
  localparam [1:0] END_CLOSE = 2'd1;
  localparam [1:0] END_ISSUE = 2'd2;
  reg [1:0]  end_state;
  reg [8:0]  lost_frames;

  // The writer takes a queue entry only with both pool outputs empty, so
  // each pool write costs one bubble, which the queue absorbs.
  wire        writer_free  = end_state == END_NONE && !wr_valid && meta_count == 2'd0;
  wire        store_word   = head_valid && !head_end && !no_unit;
  wire        need_unit    = !unit_open;
  wire        hand_stall   = store_word && need_unit && !hand_valid && hand_wait != HAND_WAIT_LIMIT;
  wire        take_entry   = writer_free && head_valid && !hand_stall;
  wire        take_word    = take_entry && !head_end;
  wire        take_end     = take_entry && head_end;
  assign      queue_pop    = queue_count != 3'd0 && (!head_valid || take_entry);

  wire        take_hand    = need_unit && hand_valid;
  wire [9:0]  target_unit  = take_hand ? hand_unit : unit_now;
  wire [1:0]  word_slot    = take_hand ? 2'd0 : slot;
  wire [1:0]  word_index   = take_hand ? 2'd0 : unit_word;
  wire [6:0]  bytes_before = take_hand ? 7'd0 : unit_bytes;
  wire [6:0]  bytes_after  = bytes_before + {4'h0, head_bytes};
  wire [2:0]  target_kind  = take_hand ? head_kind : unit_kind;
  wire        target_first = take_hand ? unit_count == 5'd0 : unit_first;
  wire        close_unit   = head_last || head_reth || (word_index == 2'd3 && word_slot == 2'd3);
  wire        flush        = word_slot == 2'd3 || close_unit;
  wire [31:0] word_masked  = head_bytes == 3'd1 ? {head_word[31:24], 24'h0} :
                             head_bytes == 3'd2 ? {head_word[31:16], 16'h0} :
                             head_bytes == 3'd3 ? {head_word[31:8], 8'h0} : head_word;

  wire for_us       = reached_bth && !not_ours;
  // A frame is issued only once the last descriptor has gone, a cycle after
  // its handshake at the earliest, so the engine's grant reaches nothing here
  // but the descriptor's valid and can come from anywhere on the die.
  wire issue        = end_state == END_ISSUE && !wr_valid && meta_count == 2'd0 && !desc_valid;

  // Frame verdict in two register steps, free running. Their inputs hold
  // still from the status word on, and the descriptor goes out four cycles
  // later at the earliest, so both steps have settled by then.
  reg       runt;
  reg       oversize;
  reg       bad_shape;
  reg [2:0] verdict_status;
  reg [5:1] verdict_event;
  reg       verdict_has_nsid;

  always @(posedge clk) begin
    runt      <= end_length < 11'd64;
    oversize  <= end_length > 11'd1522;
    bad_shape <= malformed || {6'h0, end_length} < frame_length_needed ||
                 end_length < 11'd64 || end_length > 11'd1522;

    verdict_status <= end_cut     ? 3'd3 :
                      !end_fcs_ok ? 3'd1 :
                      bad_shape   ? 3'd4 :
                      !icrc_ok    ? 3'd2 : 3'd0;
    verdict_event  <= end_cut            ? 5'b10000 :
                      !end_fcs_ok        ? 5'b00001 :
                      runt || oversize   ? 5'b01000 :
                      !for_us            ? 5'b00100 :
                      bad_shape          ? 5'b01000 :
                      !icrc_ok           ? 5'b00010 : 5'b00000;
    verdict_has_nsid <= capsule_op && payload_length >= 11'd8;
  end

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_length_needed <= 17'h0;
      ecn_ce              <= 1'b0;
      not_ours            <= 1'b0;
      malformed           <= 1'b0;
      reached_bth         <= 1'b0;
      opcode              <= 8'h0;
      pkey                <= 16'h0;
      qpn                 <= 24'h0;
      psn                 <= 24'h0;
      ack_req             <= 1'b0;
      nsid                <= 32'h0;
      payload_length      <= 11'h0;
      store_enable        <= 1'b0;
      reth_op             <= 1'b0;
      capsule_op          <= 1'b0;
      message_end_op      <= 1'b0;
      icrc                <= ICRC_START;
      icrc_ok             <= 1'b0;
      end_pending         <= 1'b0;
      queue_write         <= 2'd0;
      queue_read          <= 2'd0;
      queue_count         <= 3'd0;
      head_valid          <= 1'b0;
      unit_take           <= 1'b0;
      unit_wait           <= 1'b0;
      hand_wait           <= 4'h0;
      unit_open           <= 1'b0;
      unit_word           <= 2'd0;
      slot                <= 2'd0;
      unit_bytes          <= 7'h0;
      pending_valid       <= 1'b0;
      first_unit          <= 10'h0;
      last_unit           <= 10'h0;
      unit_count          <= 5'd0;
      no_unit             <= 1'b0;
      meta_count          <= 2'd0;
      wr_valid            <= 1'b0;
      end_state           <= END_NONE;
      lost_frames         <= 9'd0;
      desc_valid          <= 1'b0;
      port_event          <= 7'h0;
    end else begin
      port_event <= 7'h0;

      // stage C

      if (c_word) begin
        if (!b_mac_ok)
          not_ours <= 1'b1;

        case (j)
          11'd0: begin
            ecn_ce <= w[17:16] == 2'b11;
            if (w[31:24] != 8'h45)
              not_ours <= 1'b1;
            if (w[15:0] > 16'd1500 || w[15:0] < 16'd44)
              malformed <= 1'b1;
          end
          11'd1: begin
            frame_length_needed <= {1'b0, ip_length} + (b_vlan ? 17'd22 : 17'd18);
            if (w[13] || w[12:0] != 13'h0)
              not_ours <= 1'b1;
          end
          11'd2:
            if (w[23:16] != 8'd17)
              not_ours <= 1'b1;
          11'd4:
            if (w != port_ip)
              not_ours <= 1'b1;
          11'd5:
            if (w[15:0] != 16'd4791)
              not_ours <= 1'b1;
          11'd6:
            if (checksum_total != 16'hFFFF || w[31:16] != udp_length_expected)
              malformed <= 1'b1;
          11'd7: begin
            opcode         <= op_now;
            pkey           <= w[15:0];
            reached_bth    <= 1'b1;
            reth_op        <= op_reth;
            capsule_op     <= op_capsule;
            message_end_op <= op_capsule || op_now == OP_WRITE_LAST || op_now == OP_WRITE_ONLY;
            payload_length <= stored_now;
            store_enable   <= op_store && !bth_fail && !payload_fail && !not_ours && !malformed;
            if (bth_fail)
              not_ours <= 1'b1;
            if (payload_fail)
              malformed <= 1'b1;
          end
          11'd8:
            qpn <= w[23:0];
          11'd9: begin
            psn     <= w[23:0];
            ack_req <= w[31];
          end
          11'd11:
            nsid <= {w[7:0], w[15:8], w[23:16], w[31:24]};
          default: ;
        endcase

      end

      if (crc_term_valid)
        icrc <= icrc_shift ^ crc_term_high ^ crc_term_low;
      if (crc_final)
        icrc_ok <= icrc == residue_expected;

      if (c_end) begin
        end_pending <= 1'b1;
        lost_frames <= lost_frames + {1'b0, b_lost};
      end

      // queue pointers
      if (queue_push)
        queue_write <= queue_write + 1'b1;
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
        head_valid <= 1'b1;
      end else if (take_entry) begin
        head_valid <= 1'b0;
      end
      queue_count <= queue_count + {2'b00, queue_push} - {2'b00, queue_pop};

      // stage D

      // output handshakes
      if (wr_valid && wr_ready)
        wr_valid <= 1'b0;
      if (meta_pop)
        meta_count <= meta_count - 1'b1;
      if (desc_valid && desc_ready)
        desc_valid <= 1'b0;

      // unit in hand
      unit_take <= take_word && store_word && take_hand;
      unit_wait <= writer_free && hand_stall;
      if (writer_free && hand_stall)
        hand_wait <= hand_wait + 1'b1;

      // A payload word that finds neither an open unit nor one in hand, after
      // the wait, marks the frame short of units and the rest is dropped.
      if (take_word && store_word && need_unit && !hand_valid)
        no_unit <= 1'b1;

      if (take_word && store_word && (unit_open || hand_valid)) begin
        if (take_hand) begin
          hand_wait  <= 4'h0;
          unit_open  <= 1'b1;
          unit_count <= unit_count + 1'b1;
          last_unit  <= hand_unit;
          if (unit_count == 5'd0)
            first_unit <= hand_unit;
        end

        unit_bytes <= bytes_after;
        if (flush) begin
          wr_valid  <= 1'b1;
          slot      <= 2'd0;
          unit_word <= word_index + 1'b1;
        end else begin
          slot <= word_slot + 1'b1;
          if (take_hand)
            unit_word <= 2'd0;
        end

        // The previous unit learns its successor only now, and the last
        // unit of the packet closes at once with next pointing to itself.
        if (take_hand && pending_valid) begin
          pending_valid <= 1'b0;
          meta_count    <= head_last ? 2'd2 : 2'd1;
        end else if (head_last) begin
          meta_count <= 2'd1;
        end

        if (close_unit) begin
          unit_open <= 1'b0;
          if (!head_last)
            pending_valid <= 1'b1;
        end
      end

      // frame end: close the open unit, then issue
      if (take_end)
        end_state <= END_CLOSE;

      if (end_state == END_CLOSE && !wr_valid && meta_count == 2'd0) begin
        end_state <= END_ISSUE;
        if (unit_open) begin
          unit_open  <= 1'b0;
          meta_count <= 2'd1;
          if (slot != 2'd0)
            wr_valid <= 1'b1;
        end else if (pending_valid) begin
          pending_valid <= 1'b0;
          meta_count    <= 2'd1;
        end
      end

      if (issue) begin
        end_state   <= END_NONE;
        end_pending <= 1'b0;

        // events: received, the first failing check, CE-marked request
        port_event <= {for_us && ecn_ce && verdict_status == 3'd0, verdict_event, 1'b1};

        if (for_us)
          desc_valid <= 1'b1;

        // per-frame state back to idle
        not_ours            <= 1'b0;
        malformed           <= 1'b0;
        reached_bth         <= 1'b0;
        store_enable        <= 1'b0;
        reth_op             <= 1'b0;
        capsule_op          <= 1'b0;
        message_end_op      <= 1'b0;
        payload_length      <= 11'h0;
        ecn_ce              <= 1'b0;
        frame_length_needed <= 17'h0;
        icrc                <= ICRC_START;
        icrc_ok             <= 1'b0;
        opcode              <= 8'h0;
        qpn                 <= 24'h0;
        psn                 <= 24'h0;
        pkey                <= 16'h0;
        ack_req             <= 1'b0;
        nsid                <= 32'h0;
        unit_count          <= 5'd0;
        no_unit             <= 1'b0;
        hand_wait           <= 4'h0;
        slot                <= 2'd0;
        unit_word           <= 2'd0;
        unit_bytes          <= 7'h0;
        first_unit          <= 10'h0;
        last_unit           <= 10'h0;
      end else if (lost_frames != 9'd0 && !end_pending && !c_end) begin
        // frames dropped whole at the receive side count as cut off
        lost_frames   <= lost_frames - 1'b1;
        port_event[0] <= 1'b1;
        port_event[5] <= 1'b1;
      end
    end

  // Header fields, unit contents, metadata and descriptor fields carry no
  // reset. Each is written before the flag or count that guards it is set,
  // and the conditions match the control block above.
  always @(posedge clk) begin
    if (c_word)
      case (j)
        11'd0: begin
          ip_length    <= w[15:0];
          checksum_sum <= {4'h0, w[31:16]} + {4'h0, w[15:0]};
        end
        11'd1: begin
          payload_plain       <= ip_length[11:0] - 12'd44;
          payload_reth        <= ip_length[11:0] - 12'd60;
          length_ge_60        <= ip_length >= 16'd60;
          udp_length_expected <= ip_length - 16'd20;
          checksum_sum        <= checksum_sum + {4'h0, w[31:16]} + {4'h0, w[15:0]};
        end
        11'd2: begin
          plain_over   <= payload_plain > 12'd1024;
          plain_tiny   <= payload_plain[11:2] == 10'h0;
          reth_bad     <= !length_ge_60 || payload_reth > 12'd1024;
          reth_tiny    <= payload_reth[11:2] == 10'h0;
          checksum_sum <= checksum_sum + {4'h0, w[31:16]} + {4'h0, w[15:0]};
        end
        11'd3, 11'd4:
          checksum_sum <= checksum_sum + {4'h0, w[31:16]} + {4'h0, w[15:0]};
        11'd5:
          checksum_fold <= {1'b0, checksum_sum[15:0]} + {13'h0, checksum_sum[19:16]};
        11'd7:
          last_bytes <= {1'b0, last_low} + 3'd1;
        default: ;
      endcase

    if (c_end) begin
      end_cut    <= b_cut;
      end_fcs_ok <= b_fcs_ok;
      end_length <= b_length;
    end

    if (queue_pop)
      head <= queue[queue_read];

    if (meta_pop)
      meta_head <= meta_tail;

    if (take_word && store_word && (unit_open || hand_valid)) begin
      if (take_hand) begin
        unit_now   <= hand_unit;
        unit_kind  <= head_kind;
        unit_first <= unit_count == 5'd0;
      end

      // Words gather in wr_data itself, which is free whenever the writer
      // takes a word. The first word of a group clears the rest.
      case (word_slot)
        2'd0: wr_data <= {word_masked, 96'h0};
        2'd1: wr_data[95:64] <= word_masked;
        2'd2: wr_data[63:32] <= word_masked;
        default: wr_data[31:0] <= word_masked;
      endcase
      if (flush) begin
        wr_unit <= target_unit;
        wr_word <= word_index;
      end

      if (take_hand && pending_valid) begin
        meta_head <= {pending_unit, hand_unit, pending_length, pending_kind,
                      pending_first, 1'b0, 1'b0, qpn};
        if (head_last)
          meta_tail <= {target_unit, target_unit, bytes_after, target_kind,
                        target_first, 1'b1, message_end_op, qpn};
      end else if (head_last) begin
        meta_head <= {target_unit, target_unit, bytes_after, target_kind,
                      target_first, 1'b1, message_end_op, qpn};
      end

      if (close_unit && !head_last) begin
        pending_unit   <= target_unit;
        pending_length <= bytes_after;
        pending_kind   <= target_kind;
        pending_first  <= target_first;
      end
    end

    if (end_state == END_CLOSE && !wr_valid && meta_count == 2'd0) begin
      if (unit_open) begin
        meta_head <= {unit_now, unit_now, unit_bytes, unit_kind, unit_first, 1'b1, 1'b0, qpn};
        wr_unit   <= unit_now;
        wr_word   <= unit_word;
      end else if (pending_valid) begin
        meta_head <= {pending_unit, pending_unit, pending_length, pending_kind,
                      pending_first, 1'b1, 1'b0, qpn};
      end
    end

    // The frame's QPN holds from its BTH until it issues, which covers
    // every pool write of the frame.
    wr_mark <= qpn == inject_qpn;

    if (issue && for_us) begin
      desc_status     <= verdict_status;
      desc_qpn        <= qpn;
      desc_psn        <= psn;
      desc_opcode     <= opcode;
      desc_pkey       <= pkey;
      desc_ack_req    <= ack_req;
      desc_ecn_ce     <= ecn_ce;
      desc_has_nsid   <= verdict_has_nsid;
      desc_nsid       <= nsid;
      desc_length     <= payload_length;
      desc_no_unit    <= no_unit;
      desc_unit_first <= first_unit;
      desc_unit_last  <= last_unit;
      desc_unit_count <= unit_count;
    end
  end

endmodule
