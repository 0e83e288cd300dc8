// QP context engine
//
// Descriptors, ACK reads and management edits share one issue slot every
// third core_clk cycle. Each operation reads both candidate buckets and the
// stash, corrects and compares all nine candidates, then takes the newest copy
// of its entry from a three-deep history of results still on their way to the
// RAM. The verdict, the entry update, the owed response state of every port
// and the location's CNP word are decided in the same operation and written
// back in its cycle 9. A CE-marked request claims the CNP word for its own
// port when an interval has passed since the last stamp, and the ACK read of
// that port clears and stamps it. An armed fault inverts one or two bits of
// a context word or bit 0 of a CNP word on its way into the RAM only.

module ctx_engine (
  input              clk,
  input              rst_n,

  input  [7:0]       desc_valid,
  output [7:0]       desc_ready,
  input  [23:0]      desc_status,
  input  [191:0]     desc_qpn,
  input  [191:0]     desc_psn,
  input  [63:0]      desc_opcode,
  input  [127:0]     desc_pkey,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]       desc_ack_req,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [7:0]       desc_ecn_ce,
  input  [7:0]       desc_has_nsid,
  input  [255:0]     desc_nsid,
  input  [87:0]      desc_length,
  input  [7:0]       desc_no_unit,
  input  [79:0]      desc_unit_first,
  input  [79:0]      desc_unit_last,
  input  [39:0]      desc_unit_count,

  output             vd_valid,
  output             vd_link,
  output             vd_refused,
  output [5:0]       vd_queue,
  output [9:0]       vd_unit_first,
  output [9:0]       vd_unit_last,
  output [4:0]       vd_unit_count,
  input  [575:0]     queue_room,

  output reg [7:0]   resp_push,
  output reg [12:0]  resp_loc,

  input  [7:0]       ackrd_valid,
  output [7:0]       ackrd_ready,
  input  [103:0]     ackrd_loc,

  output reg         ackres_valid,
  output reg [7:0]   ackres_hit,
  output reg [2:0]   ackres_port,
  output reg [2:0]   ackres_kind,
  output reg [23:0]  ackres_psn,
  output reg [23:0]  ackres_msn,
  output reg [23:0]  ackres_dqpn,
  output reg [23:0]  ackres_qpn,
  output reg [15:0]  ackres_pkey,
  output reg [4:0]   ackres_credit,
  output reg [47:0]  ackres_dst_mac,
  output reg [31:0]  ackres_dst_ip,
  output reg         ackres_cnp,

  input              mop_valid,
  input  [2:0]       mop_table,
  input  [2:0]       mop_code,
  input  [12:0]      mop_index,
  input  [12:0]      mop_index2,
  input  [127:0]     mop_data,
  input  [127:0]     mop_mask,
  output reg         mop_done,
  output reg [127:0] mop_rdata,
  output reg [1:0]   mop_status,

  input              ecn_enable,
  input  [6:0]       ecn_interval,

  output reg [159:0] stat_event,
  output reg         ecc_flag_valid,
  output reg [12:0]  ecc_flag_location,

  input              inject_context_armed,
  input              inject_cnp_armed,
  input              inject_double,
  input  [12:0]      inject_location,
  output reg         inject_context_applied,
  output reg         inject_context_read,
  output reg         inject_context_written,
  output reg         inject_cnp_applied,
  output reg         inject_cnp_read,
  output reg         inject_cnp_written
);

  localparam [1:0] KIND_REQUEST = 2'd0;
  localparam [1:0] KIND_ACKREAD = 2'd1;
  localparam [1:0] KIND_MGMT    = 2'd2;

  // owed response codes, two bits per port
  localparam [1:0] OWE_NONE = 2'd0;
  localparam [1:0] OWE_ACK  = 2'd1;
  localparam [1:0] OWE_NAK  = 2'd2;
  localparam [1:0] OWE_RNR  = 2'd3;

  // entry fields
  `define E_VALID    0
  `define E_TAG      24:1
  `define E_RQPN     48:25
  `define E_PSN      72:49
  `define E_MSN      96:73
  `define E_PKIDX    100:97
  `define E_HOST     108:101
  `define E_QUEUE    114:109
  `define E_STATE    116:115
  `define E_NAKSENT  117
  `define E_NAKCODE  118

  genvar g;

  // ------------------------------------------------------------------
  // Slot phase and start-up sweep
  // ------------------------------------------------------------------

  // Cycle k of every operation falls where phase[k mod 3] is high. A stage
  // register loads once a slot and holds for three cycles.
  reg [2:0]  phase;
  reg        init_busy;
  reg [11:0] init_count;

  // After reset the owed RAM and the stash bodies are swept to zero before the
  // first grant, which takes 4,096 cycles.
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase      <= 3'b001;
      init_busy  <= 1'b1;
      init_count <= 12'd0;
    end else begin
      phase <= {phase[1:0], phase[2]};
      if (init_busy) begin
        init_count <= init_count + 12'd1;
        if (&init_count)
          init_busy <= 1'b0;
      end
    end

  // CNP tick, 256 cycles a tick and 128 ticks a wrap. The counter runs two
  // cycles ahead of the tick, so the value that cycle 7 registers is the tick
  // of cycle 9, where the due check and every stamp take their now.
  reg [14:0] tick_ahead;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      tick_ahead <= 15'd2;
    else
      tick_ahead <= tick_ahead + 15'd1;

  // CNP word {parity, port, pending, time}, even parity over all 12 bits
  function [11:0] cnp_word;
    input [2:0] port;
    input       pending;
    input [6:0] stamp;
    begin
      cnp_word = {^{port, pending, stamp}, port, pending, stamp};
    end
  endfunction

  // ------------------------------------------------------------------
  // Arbiter (grant in cycle -3, handshake in cycle -2)
  // ------------------------------------------------------------------

  // Input registers. The request bits are registered, and a requester is
  // masked in its handshake cycle and the one after, when its valid may still
  // belong to the transfer just made. The descriptor and ACK-read fields stay
  // live, because they pass only the winner select below.
  reg  [15:0] port_request;
  reg  [15:0] port_granted;
  reg         mgmt_valid;
  reg  [2:0]  mgmt_table;
  reg  [2:0]  mgmt_code;
  reg  [12:0] mgmt_index;
  reg  [12:0] mgmt_index2;
  reg  [127:0] mgmt_data;
  reg  [127:0] mgmt_mask;
  reg         mop_busy;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      port_request <= 16'd0;
      port_granted <= 16'd0;
      mgmt_valid   <= 1'b0;
    end else begin
      port_granted <= {ackrd_ready, desc_ready};
      port_request <= {ackrd_valid & ~ackrd_ready, desc_valid & ~desc_ready} & ~port_granted;
      mgmt_valid   <= mop_valid && !mop_done;
    end

  always @(posedge clk) begin
    mgmt_table  <= mop_table;
    mgmt_code   <= mop_code;
    mgmt_index  <= mop_index;
    mgmt_index2 <= mop_index2;
    mgmt_data   <= mop_data;
    mgmt_mask   <= mop_mask;
  end

  wire [16:0] request = {mgmt_valid && !mop_busy, port_request};
  wire [16:0] grant;

  ctx_arbiter #(.N(17)) arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .pick    (phase[0] && !init_busy),
    .request (request),
    .grant   (grant)
  );

  assign desc_ready  = grant[7:0];
  assign ackrd_ready = grant[15:8];

  // winner fields
  reg [2:0]  win_port;
  reg [2:0]  win_status;
  reg [23:0] win_qpn;
  reg [23:0] win_psn;
  reg [7:0]  win_opcode;
  reg [15:0] win_pkey;
  reg        win_has_nsid;
  reg [31:0] win_nsid;
  reg [10:0] win_length;
  reg        win_no_unit;
  reg        win_ecn_ce;
  reg [9:0]  win_unit_first;
  reg [9:0]  win_unit_last;
  reg [4:0]  win_unit_count;
  reg [12:0] win_loc;

  always @* begin : winner_fields
    integer i;
    win_port       = 3'd0;
    win_loc        = grant[16] ? mgmt_index : 13'd0;
    win_status     = 3'd0;
    win_qpn        = 24'd0;
    win_psn        = 24'd0;
    win_opcode     = 8'd0;
    win_pkey       = 16'd0;
    win_has_nsid   = 1'b0;
    win_nsid       = 32'd0;
    win_length     = 11'd0;
    win_no_unit    = 1'b0;
    win_ecn_ce     = 1'b0;
    win_unit_first = 10'd0;
    win_unit_last  = 10'd0;
    win_unit_count = 5'd0;
    for (i = 0; i < 8; i = i + 1) begin
      win_port       = win_port       | ({3{grant[i] | grant[8+i]}} & i[2:0]);
      win_status     = win_status     | ({3{grant[i]}}  & desc_status[3*i +: 3]);
      win_qpn        = win_qpn        | ({24{grant[i]}} & desc_qpn[24*i +: 24]);
      win_loc        = win_loc        | ({13{grant[8+i]}} & ackrd_loc[13*i +: 13]);
      win_psn        = win_psn        | ({24{grant[i]}} & desc_psn[24*i +: 24]);
      win_opcode     = win_opcode     | ({8{grant[i]}}  & desc_opcode[8*i +: 8]);
      win_pkey       = win_pkey       | ({16{grant[i]}} & desc_pkey[16*i +: 16]);
      win_has_nsid   = win_has_nsid   | (grant[i] & desc_has_nsid[i]);
      win_nsid       = win_nsid       | ({32{grant[i]}} & desc_nsid[32*i +: 32]);
      win_length     = win_length     | ({11{grant[i]}} & desc_length[11*i +: 11]);
      win_no_unit    = win_no_unit    | (grant[i] & desc_no_unit[i]);
      win_ecn_ce     = win_ecn_ce     | (grant[i] & desc_ecn_ce[i]);
      win_unit_first = win_unit_first | ({10{grant[i]}} & desc_unit_first[10*i +: 10]);
      win_unit_last  = win_unit_last  | ({10{grant[i]}} & desc_unit_last[10*i +: 10]);
      win_unit_count = win_unit_count | ({5{grant[i]}}  & desc_unit_count[5*i +: 5]);
    end
  end

  // ------------------------------------------------------------------
  // Stage a: cycles -1 to 1
  // ------------------------------------------------------------------

  reg        a_valid;
  reg [1:0]  a_kind;
  reg [2:0]  a_port;
  reg [2:0]  a_status;
  reg [23:0] a_qpn;
  reg [23:0] a_psn;
  reg [7:0]  a_opcode;
  reg [15:0] a_pkey;
  reg        a_has_nsid;
  reg [31:0] a_nsid;
  reg [10:0] a_length;
  reg        a_no_unit;
  reg        a_ecn_ce;
  reg [9:0]  a_unit_first;
  reg [9:0]  a_unit_last;
  reg [4:0]  a_unit_count;
  reg [12:0] a_loc;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      a_valid <= 1'b0;
    else if (phase[1])
      a_valid <= |(grant & request);

  always @(posedge clk)
    if (phase[1]) begin
      a_kind       <= grant[16] ? KIND_MGMT : |grant[15:8] ? KIND_ACKREAD : KIND_REQUEST;
      a_port       <= win_port;
      a_status     <= win_status;
      a_qpn        <= win_qpn;
      a_psn        <= win_psn;
      a_opcode     <= win_opcode;
      a_pkey       <= win_pkey;
      a_has_nsid   <= win_has_nsid;
      a_nsid       <= win_nsid;
      a_length     <= win_length;
      a_no_unit    <= win_no_unit;
      a_ecn_ce     <= win_ecn_ce;
      a_unit_first <= win_unit_first;
      a_unit_last  <= win_unit_last;
      a_unit_count <= win_unit_count;
      a_loc        <= win_loc;
    end

  // Management decode, registered once more. The edit is held until
  // mop_done and its first decode is used in cycle 3, so the extra cycle
  // behind the field registers costs nothing.
  wire loc_bad    = mgmt_index[12] && mgmt_index[11:4] != 8'd0;
  wire loc2_bad   = mgmt_index2[12] && mgmt_index2[11:4] != 8'd0;
  wire move_same  = !mgmt_index[12] && !mgmt_index2[12] && mgmt_index[11] == mgmt_index2[11];
  wire mask_tag   = |mgmt_mask[24:0];
  wire index_fits = mgmt_table == 3'd1 ? mgmt_index[12:10] == 3'd0 :
                    mgmt_table == 3'd2 ? mgmt_index[12:11] == 2'd0 :
                    mgmt_table == 3'd3 ? mgmt_index[12:8] == 5'd0 :
                                         mgmt_index[12:4] == 9'd0;

  reg table_context, table_ns, table_access, table_host, table_pkey;
  reg m_ctx_read, m_ctx_write, m_ctx_masked, m_ctx_inval, m_ctx_move;
  reg m_table_write, m_bad;

  always @(posedge clk) begin
    table_context <= mgmt_table == 3'd0;
    table_ns      <= mgmt_table == 3'd1;
    table_access  <= mgmt_table == 3'd2;
    table_host    <= mgmt_table == 3'd3;
    table_pkey    <= mgmt_table == 3'd4;
    m_ctx_read    <= mgmt_table == 3'd0 && mgmt_code == 3'd0 && !loc_bad;
    m_ctx_write   <= mgmt_table == 3'd0 && mgmt_code == 3'd1 && !loc_bad;
    m_ctx_masked  <= mgmt_table == 3'd0 && mgmt_code == 3'd2 && !loc_bad && !mask_tag;
    m_ctx_inval   <= mgmt_table == 3'd0 && mgmt_code == 3'd3 && !loc_bad;
    m_ctx_move    <= mgmt_table == 3'd0 && mgmt_code == 3'd4 && !loc_bad && !loc2_bad && !move_same;
    m_table_write <= mgmt_table >= 3'd1 && mgmt_table <= 3'd4 && index_fits && mgmt_code == 3'd1;
    m_bad         <= !(mgmt_table == 3'd0 && !loc_bad && (mgmt_code <= 3'd1 || mgmt_code == 3'd2 && !mask_tag ||
                                                       mgmt_code == 3'd3 || mgmt_code == 3'd4 && !loc2_bad && !move_same) ||
                       mgmt_table >= 3'd1 && mgmt_table <= 3'd4 && index_fits && mgmt_code[2:1] == 2'b00);
  end

  // bucket of each half: hashes for lookups, the named locations for edits
  wire [8:0] hash0 = a_qpn[8:0] ^ a_qpn[17:9] ^ {3'b000, a_qpn[23:18]};
  wire [8:0] hash1 = {a_qpn[4:0], a_qpn[8:5]} ^ a_qpn[17:9] ^ {a_qpn[23:18], a_qpn[23:21]};

  reg [8:0] read_bucket0;
  reg [8:0] read_bucket1;

  always @(posedge clk)
    if (phase[2]) begin
      if (a_kind != KIND_REQUEST) begin
        read_bucket0 <= (!a_loc[12] && !a_loc[11]) ? a_loc[10:2] : mgmt_index2[10:2];
        read_bucket1 <= (!a_loc[12] &&  a_loc[11]) ? a_loc[10:2] : mgmt_index2[10:2];
      end else begin
        read_bucket0 <= hash0;
        read_bucket1 <= hash1;
      end
    end

  wire        a_read = a_valid && phase[0];
  wire        ns_zero     = a_has_nsid && a_nsid == 32'd0;
  wire        ns_every    = a_has_nsid && &a_nsid;
  wire        ns_in_range = a_has_nsid && !ns_zero && a_nsid <= 32'd1024;
  wire [9:0]  ns_index    = a_nsid[9:0] - 10'd1;

  // ------------------------------------------------------------------
  // Stage b: cycles 1 to 3
  // ------------------------------------------------------------------

  reg        b_valid;
  reg [1:0]  b_kind;
  reg [2:0]  b_port;
  reg [2:0]  b_status;
  reg [23:0] b_qpn;
  reg [23:0] b_psn;
  reg [7:0]  b_opcode;
  reg [15:0] b_pkey;
  reg        b_ns_zero;
  reg        b_ns_every;
  reg        b_ns_in_range;
  reg [9:0]  b_ns_index;
  reg        b_oversize;
  reg        b_no_unit;
  reg        b_ecn_ce;
  reg [9:0]  b_unit_first;
  reg [9:0]  b_unit_last;
  reg [4:0]  b_unit_count;
  reg [8:0]  b_bucket0;
  reg [8:0]  b_bucket1;
  reg        b_lookup;
  reg [12:0] b_loc;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      b_valid <= 1'b0;
    else if (phase[0])
      b_valid <= a_valid;

  always @(posedge clk)
    if (phase[0]) begin
      b_kind        <= a_kind;
      b_port        <= a_port;
      b_status      <= a_status;
      b_qpn         <= a_qpn;
      b_psn         <= a_psn;
      b_opcode      <= a_opcode;
      b_pkey        <= a_pkey;
      b_ns_zero     <= ns_zero;
      b_ns_every    <= ns_every;
      b_ns_in_range <= ns_in_range;
      b_ns_index    <= ns_index;
      b_oversize    <= a_length > 11'd320;
      b_no_unit     <= a_no_unit;
      b_ecn_ce      <= a_ecn_ce;
      b_unit_first  <= a_unit_first;
      b_unit_last   <= a_unit_last;
      b_unit_count  <= a_unit_count;
      b_bucket0     <= read_bucket0;
      b_bucket1     <= read_bucket1;
      b_lookup      <= a_kind == KIND_REQUEST;
      b_loc         <= a_loc;
    end

  // context RAM: eight way columns, two halves of four, 512 x 144 each
  wire [143:0] way_read [0:7];
  reg  [143:0] way_out  [0:7];

  reg          write_enable [0:1];
  reg  [8:0]   write_bucket [0:1];
  reg  [1:0]   write_way    [0:1];
  reg  [143:0] write_word   [0:1];

  generate
    for (g = 0; g < 8; g = g + 1) begin : way_column
      localparam [2:0] INDEX = g;
      localparam       HALF  = INDEX[2];
      localparam [1:0] WAY   = INDEX[1:0];

      ctx_ram #(.WIDTH(144), .DEPTH_LOG2(9)) ram (
        .clk     (clk),
        .rd_en   (a_read),
        .rd_addr (INDEX[2] ? read_bucket1 : read_bucket0),
        .rd_data (way_read[g]),
        .wr_en   (phase[0] && write_enable[HALF] && write_way[HALF] == WAY),
        .wr_addr (write_bucket[HALF]),
        .wr_data (write_word[HALF])
      );

      // RAM output register, end of cycle 1
      always @(posedge clk)
        if (phase[1] && b_valid)
          way_out[g] <= way_read[g];
    end
  endgenerate

  // ------------------------------------------------------------------
  // Cycle 2: syndromes on the way to the centre
  // ------------------------------------------------------------------

  reg [127:0] centre_data     [0:7];
  reg [13:0]  centre_syndrome [0:7];
  reg [1:0]   centre_parity   [0:7];

  generate
    for (g = 0; g < 8; g = g + 1) begin : way_syndrome
      wire [6:0] syndrome_low, syndrome_high;
      wire       parity_low, parity_high;

      ctx_syndrome low  (.word(way_out[g][71:0]),   .syndrome(syndrome_low),  .parity_error(parity_low));
      ctx_syndrome high (.word(way_out[g][143:72]), .syndrome(syndrome_high), .parity_error(parity_high));

      always @(posedge clk)
        if (phase[2]) begin
          centre_data[g]     <= {way_out[g][135:72], way_out[g][63:0]};
          centre_syndrome[g] <= {syndrome_high, syndrome_low};
          centre_parity[g]   <= {parity_high, parity_low};
        end
    end
  endgenerate

  // stash: valid and tag in flops for the parallel search, a copy of the
  // whole entry in LUT RAM for the read
  reg  [15:0]  stash_valid;
  reg  [23:0]  stash_tag  [0:15];
  reg  [126:0] stash_body [0:15];

  // ------------------------------------------------------------------
  // Stage c: cycles 3 to 5
  // ------------------------------------------------------------------

  reg        c_valid;
  reg [1:0]  c_kind;
  reg [2:0]  c_port;
  reg [2:0]  c_status;
  reg [23:0] c_qpn;
  reg [23:0] c_psn;
  reg [7:0]  c_opcode;
  reg [15:0] c_pkey;
  reg        c_ns_zero;
  reg        c_ns_every;
  reg        c_ns_in_range;
  reg        c_oversize;
  reg        c_no_unit;
  reg        c_ecn_ce;
  reg [9:0]  c_unit_first;
  reg [9:0]  c_unit_last;
  reg [4:0]  c_unit_count;
  reg [8:0]  c_bucket0;
  reg [8:0]  c_bucket1;
  reg [12:0] c_loc;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      c_valid <= 1'b0;
    else if (phase[2])
      c_valid <= b_valid;

  always @(posedge clk)
    if (phase[2]) begin
      c_kind        <= b_kind;
      c_port        <= b_port;
      c_status      <= b_status;
      c_qpn         <= b_qpn;
      c_psn         <= b_psn;
      c_opcode      <= b_opcode;
      c_pkey        <= b_pkey;
      c_ns_zero     <= b_ns_zero;
      c_ns_every    <= b_ns_every;
      c_ns_in_range <= b_ns_in_range;
      c_oversize    <= b_oversize;
      c_no_unit     <= b_no_unit;
      c_ecn_ce      <= b_ecn_ce;
      c_unit_first  <= b_unit_first;
      c_unit_last   <= b_unit_last;
      c_unit_count  <= b_unit_count;
      c_bucket0     <= b_bucket0;
      c_bucket1     <= b_bucket1;
      c_loc         <= b_loc;
    end

  // The kind is split in flops, so it steers only the last gate of the
  // way match.
  reg        c_lookup;
  reg [7:0]  c_index_way;

  always @(posedge clk)
    if (phase[2])
      c_lookup <= b_lookup;

  generate
    for (g = 0; g < 8; g = g + 1) begin : way_index
      localparam [2:0] INDEX = g;
      always @(posedge clk)
        if (phase[2])
          c_index_way[g] <= !b_loc[12] && {b_loc[11], b_loc[1:0]} == INDEX;
    end
  endgenerate

  wire c_edit    = c_kind == KIND_MGMT && (m_ctx_read || m_ctx_write || m_ctx_masked || m_ctx_inval || m_ctx_move);
  wire c_ackread = c_kind == KIND_ACKREAD;

  // ------------------------------------------------------------------
  // History of the last three results, newest first
  // ------------------------------------------------------------------

  // An entry holds the location written (and the source cleared by a move)
  // with the entry it now holds. The valid bit and tag are entry bits [24:0].
  reg         history_exists  [0:2];
  reg [12:0]  history_loc     [0:2];
  reg         history_has_src [0:2];
  reg [12:0]  history_src     [0:2];
  reg [127:0] history_entry   [0:2];

  // The newest result keeps both outcomes of its admission check, and the
  // admission flop picks one. Both have the same valid bit, tag and host.
  reg [127:0] newest_accepted;
  reg         newest_accept;
  wire [127:0] newest_entry = newest_accept ? newest_accepted : history_entry[0];

  // where the result decided in cycle 7 will write, registered at the end of
  // its cycle 5
  reg         pending_exists;
  reg [12:0]  pending_loc;
  reg         pending_has_src;
  reg [12:0]  pending_src;
  reg [24:0]  pending_tag;

  // ------------------------------------------------------------------
  // Cycle 3: correction, tag compare, compares against the results in flight
  // ------------------------------------------------------------------

  reg [127:0] way_fixed         [0:7];
  reg [7:0]   way_tag_match;
  reg [7:0]   way_corrected;
  reg [7:0]   way_uncorrectable;
  reg [7:0]   way_low_bad;
  wire [12:0] way_loc [0:7];

  generate
    for (g = 0; g < 8; g = g + 1) begin : way_correct
      localparam [2:0] INDEX = g;
      wire [127:0] fixed;
      wire corrected_low, corrected_high, uncorrectable_low, uncorrectable_high;

      ctx_correct low (
        .data          (centre_data[g][63:0]),
        .syndrome      (centre_syndrome[g][6:0]),
        .parity_error  (centre_parity[g][0]),
        .data_out      (fixed[63:0]),
        .corrected     (corrected_low),
        .uncorrectable (uncorrectable_low)
      );
      ctx_correct high (
        .data          (centre_data[g][127:64]),
        .syndrome      (centre_syndrome[g][13:7]),
        .parity_error  (centre_parity[g][1]),
        .data_out      (fixed[127:64]),
        .corrected     (corrected_high),
        .uncorrectable (uncorrectable_high)
      );

      // a candidate whose low word cannot be corrected never matches
      always @(posedge clk)
        if (phase[0]) begin
          way_fixed[g]         <= fixed;
          way_tag_match[g]     <= fixed[24:0] == {c_qpn, 1'b1} && !uncorrectable_low;
          way_corrected[g]     <= corrected_low || corrected_high;
          way_uncorrectable[g] <= uncorrectable_low || uncorrectable_high;
          way_low_bad[g]       <= uncorrectable_low;
        end

      assign way_loc[g] = {1'b0, INDEX[2], INDEX[2] ? c_bucket1 : c_bucket0, INDEX[1:0]};
    end
  endgenerate

  // The RAM data is stale for the three results in flight (issued 3, 6 and 9
  // cycles before), and the stash flops for the newest one only. In cycle 3
  // the newest result sits in the pending flops and the two before it in
  // history entries 0 and 1, and every compare against them is registered.
  function writes;
    input        exists;
    input [12:0] loc;
    input        has_src;
    input [12:0] src;
    input [12:0] where;
    begin
      writes = exists && (loc == where || (has_src && src == where));
    end
  endfunction

  function newest_writes;
    input [12:0] where;
    begin
      newest_writes = writes(pending_exists, pending_loc, pending_has_src, pending_src, where);
    end
  endfunction

  function older_writes;
    input        index;
    input [12:0] where;
    begin
      older_writes = writes(history_exists[{1'b0, index}], history_loc[{1'b0, index}],
                            history_has_src[{1'b0, index}], history_src[{1'b0, index}], where);
    end
  endfunction

  function candidate;
    input [12:2] loc;
    input [8:0]  bucket0;
    input [8:0]  bucket1;
    begin
      candidate = loc[12] ? loc[11:4] == 8'd0 : loc[10:2] == (loc[11] ? bucket1 : bucket0);
    end
  endfunction

  reg [2:0]  match_hit;
  reg        match_over01;
  reg        match_over02;
  reg        match_over12;
  reg [7:0]  match_kill;
  reg [2:0]  match_dest_kill;
  reg [2:0]  match_dest_valid;
  reg [15:0] match_slot;

  wire       newest_hit = pending_exists &&
      (c_lookup ? pending_tag == {c_qpn, 1'b1} && candidate(pending_loc[12:2], c_bucket0, c_bucket1) :
                  pending_loc == c_loc);
  wire [1:0] older_hit;
  wire [1:0] older_dest_valid;
  wire [7:0] way_kill;
  wire [15:0] slot_hit;
  wire       loc_in_stash = c_loc[12] && c_loc[11:4] == 8'd0;

  generate
    for (g = 0; g < 2; g = g + 1) begin : older_compare
      assign older_hit[g] = history_exists[g] &&
          (c_lookup ? history_entry[g][24:0] == {c_qpn, 1'b1} && candidate(history_loc[g][12:2], c_bucket0, c_bucket1) :
                      history_loc[g] == c_loc);
      assign older_dest_valid[g] = history_loc[g] == mgmt_index2 && history_entry[g][0];
    end
    for (g = 0; g < 8; g = g + 1) begin : way_kill_compare
      assign way_kill[g] = newest_writes(way_loc[g]) || older_writes(0, way_loc[g]) || older_writes(1, way_loc[g]);
    end
    for (g = 0; g < 16; g = g + 1) begin : stash_compare
      localparam [3:0] SLOT = g;
      wire [12:0] where = {9'b100000000, SLOT};
      assign slot_hit[g] = (c_lookup ? stash_valid[g] && stash_tag[g] == c_qpn :
                                       loc_in_stash && c_loc[3:0] == SLOT) &&
                           !newest_writes(where);
    end
  endgenerate

  always @(posedge clk)
    if (phase[0]) begin
      match_hit        <= {older_hit, newest_hit};
      match_over01     <= newest_writes(history_loc[0]);
      match_over02     <= newest_writes(history_loc[1]);
      match_over12     <= older_writes(0, history_loc[1]);
      match_kill       <= way_kill;
      match_dest_kill  <= {older_writes(1, mgmt_index2), older_writes(0, mgmt_index2), newest_writes(mgmt_index2)};
      match_dest_valid <= {older_dest_valid, pending_loc == mgmt_index2 && pending_tag[0]};
      match_slot       <= slot_hit;
    end

  // ------------------------------------------------------------------
  // Namespace, access and host tables
  // ------------------------------------------------------------------

  // An edit of these four tables is written on the edge that takes mop_done,
  // like a context entry, so a core reset before that edge leaves the table
  // as it was. The two or three operations issued behind the edit read the
  // tables before that edge, so each takes the edit's own value in place of
  // what it read, which keeps issue order.
  wire table_commit = mop_done && m_table_write;

  // an edit was out when the operation was issued
  reg a_edit_ahead, b_edit_ahead, c_edit_ahead;

  always @(posedge clk) begin
    if (phase[1])
      a_edit_ahead <= mop_busy;
    if (phase[0])
      b_edit_ahead <= a_edit_ahead;
    if (phase[2])
      c_edit_ahead <= b_edit_ahead;
  end

  // namespace {link, valid} and access rows: read at the end of cycle 2
  wire        ns_mgmt    = b_kind == KIND_MGMT;
  wire [9:0]  ns_address = !ns_mgmt ? b_ns_index : table_access ? mgmt_index[10:1] : mgmt_index[9:0];
  wire        ns_read    = b_valid && phase[2];
  wire        ns_write   = table_commit && table_ns;
  wire        row_write  = table_commit && table_access;
  wire [1:0]  ns_word;
  wire [127:0] row_low, row_high;

  ctx_ram #(.WIDTH(2), .DEPTH_LOG2(10)) namespace_table (
    .clk (clk), .rd_en (ns_read), .rd_addr (ns_address), .rd_data (ns_word),
    .wr_en (ns_write), .wr_addr (mgmt_index[9:0]), .wr_data (mgmt_data[1:0])
  );
  ctx_ram #(.WIDTH(128), .DEPTH_LOG2(10)) access_low (
    .clk (clk), .rd_en (ns_read), .rd_addr (ns_address), .rd_data (row_low),
    .wr_en (row_write && !mgmt_index[0]), .wr_addr (mgmt_index[10:1]), .wr_data (mgmt_data)
  );
  ctx_ram #(.WIDTH(128), .DEPTH_LOG2(10)) access_high (
    .clk (clk), .rd_en (ns_read), .rd_addr (ns_address), .rd_data (row_high),
    .wr_en (row_write && mgmt_index[0]), .wr_addr (mgmt_index[10:1]), .wr_data (mgmt_data)
  );

  // held from the end of cycle 3 to the end of cycle 6
  reg [1:0]   ns_out;
  reg [255:0] row_out;

  // The decision needs the broadcast bit of its host in cycle 7, before the
  // host RAM can be read, so a copy of that column is kept in flops. Like the
  // block RAM it is cleared only by configuration, never by a core reset.
  reg [255:0] host_broadcast;

  initial
    host_broadcast = 256'd0;

  // edit not yet written at the read
  reg ns_bypass, row_bypass;

  always @(posedge clk)
    if (phase[2]) begin
      ns_bypass  <= b_edit_ahead && mop_busy && !ns_mgmt && m_table_write && table_ns &&
                    b_ns_index == mgmt_index[9:0];
      row_bypass <= b_edit_ahead && mop_busy && !ns_mgmt && m_table_write && table_access &&
                    b_ns_index == mgmt_index[10:1];
    end

  always @(posedge clk)
    if (phase[0]) begin
      ns_out  <= ns_bypass ? mgmt_data[1:0] : ns_word;
      row_out <= {row_bypass && mgmt_index[0] ? mgmt_data : row_high,
                  row_bypass && !mgmt_index[0] ? mgmt_data : row_low};
    end

  // P_Key table in flops
  reg [15:0] pkey_table [0:15];

  initial begin : pkey_clear
    integer i;
    for (i = 0; i < 16; i = i + 1)
      pkey_table[i] = 16'd0;
  end

  // ------------------------------------------------------------------
  // Cycle 4: source choice
  // ------------------------------------------------------------------

  // sources: 0 to 2 the results in flight, newest first, 3 to 10 the ways,
  // 11 the stash
  wire any_hit  = |match_hit;
  wire src_rec0 = match_hit[0];
  wire src_rec1 = match_hit[1] && !match_hit[0] && !match_over01;
  wire src_rec2 = match_hit[2] && !match_hit[1] && !match_hit[0] && !match_over02 && !match_over12;

  wire [7:0] way_match = c_lookup ? way_tag_match : c_index_way;
  wire [7:0] base_way  = way_match & ~match_kill & {8{!any_hit}};

  // Two base candidates can only match if a QPN was stored twice. The first
  // in the order half 0, half 1, stash is taken then, as the model does.
  function [7:0] lowest_way;
    input [7:0] bits;
    integer i;
    reg seen;
    begin
      seen = 1'b0;
      for (i = 0; i < 8; i = i + 1) begin
        lowest_way[i] = bits[i] && !seen;
        seen          = seen || bits[i];
      end
    end
  endfunction

  // Management places every entry, so a QPN stored twice in the stash is its
  // mistake, and the lowest live slot wins then. The slot is found as a
  // one-hot from a prefix OR, so no chain runs through all 16.
  function [3:0] first_slot;
    input [15:0] bits;
    reg [15:0] below;
    reg [15:0] lowest;
    integer i;
    begin
      below = {bits[14:0] | (bits[14:0] << 1) | (bits[14:0] << 2) | (bits[14:0] << 3), 1'b0};
      below = below | (below << 4) | (below << 8) | (below << 12);
      lowest = bits & ~below;
      first_slot = 4'd0;
      for (i = 0; i < 16; i = i + 1)
        first_slot = first_slot | ({4{lowest[i]}} & i[3:0]);
    end
  endfunction

  wire [7:0] src_way    = lowest_way(base_way);
  wire       src_stash  = |match_slot && !any_hit && !(|base_way);

  // destination of a move: newest writer first, then the RAM or stash
  wire dest_in_stash = mgmt_index2[12];
  wire [2:0] dest_way_index = {mgmt_index2[11], mgmt_index2[1:0]};
  wire dest_valid_now =
      match_dest_kill[0] ? match_dest_valid[0] :
      match_dest_kill[1] ? match_dest_valid[1] :
      match_dest_kill[2] ? match_dest_valid[2] :
      dest_in_stash      ? stash_valid[mgmt_index2[3:0]] :
                           way_fixed[dest_way_index][0];
  wire dest_bad_now = !(|match_dest_kill) && !dest_in_stash && way_low_bad[dest_way_index];

  // Valid bit and tag at the location a location operation names, from the
  // way or the stash slot, for the pending flops in cycle 5
  reg [24:0] index_tag;
  always @* begin : index_way_tag
    integer i;
    index_tag = 25'd0;
    for (i = 0; i < 8; i = i + 1)
      index_tag = index_tag | ({25{c_index_way[i]}} & way_fixed[i][24:0]);
  end

  reg [11:0]  pick_source;
  reg [3:0]   pick_stash_slot;
  reg [24:0]  pick_index_tag;
  reg [24:0]  pick_slot_tag;
  reg         pick_dest_valid;
  reg         pick_dest_bad;

  always @(posedge clk)
    if (phase[1]) begin
      pick_source     <= {src_stash, src_way, src_rec2, src_rec1, src_rec0};
      pick_stash_slot <= first_slot(match_slot);
      pick_index_tag  <= index_tag;
      pick_slot_tag   <= {stash_tag[c_loc[3:0]], stash_valid[c_loc[3:0]]};
      pick_dest_valid <= dest_valid_now;
      pick_dest_bad   <= dest_bad_now;
    end

  // ------------------------------------------------------------------
  // Cycle 5: select
  // ------------------------------------------------------------------

  // A vacated slot reads back zero, as a RAM location does. A lookup only
  // picks a slot whose flag was set in cycle 3, and nothing writes the stash
  // before the end of this cycle, so only a location operation needs the flag.
  wire         stash_live = c_lookup || pick_slot_tag[0];
  wire [127:0] stash_read = {128{stash_live}} & {stash_body[pick_stash_slot], 1'b1};

  reg [127:0] entry;
  reg [12:0]  entry_loc;
  always @* begin : select_entry
    integer i;
    entry     = ({128{pick_source[0]}}  & newest_entry) |
                ({128{pick_source[1]}}  & history_entry[1]) |
                ({128{pick_source[2]}}  & history_entry[2]) |
                ({128{pick_source[11]}} & stash_read);
    entry_loc = ({13{pick_source[0]}}  & history_loc[0]) |
                ({13{pick_source[1]}}  & history_loc[1]) |
                ({13{pick_source[2]}}  & history_loc[2]) |
                ({13{pick_source[11]}} & {9'b100000000, pick_stash_slot});
    for (i = 0; i < 8; i = i + 1) begin
      entry     = entry     | ({128{pick_source[3+i]}} & way_fixed[i]);
      entry_loc = entry_loc | ({13{pick_source[3+i]}}  & way_loc[i]);
    end
  end

  wire found         = |pick_source;
  wire selected_fix  = |(pick_source[10:3] & way_corrected);
  wire selected_bad  = |(pick_source[10:3] & way_uncorrectable);
  wire [12:0] op_loc = c_lookup ? entry_loc : c_loc;

  // valid bit and tag a location operation found, from flops only
  wire [24:0] location_tag = ({25{pick_source[0]}}  & history_entry[0][24:0]) |
                             ({25{pick_source[1]}}  & history_entry[1][24:0]) |
                             ({25{pick_source[2]}}  & history_entry[2][24:0]) |
                             ({25{|pick_source[10:3]}} & pick_index_tag) |
                             ({25{pick_source[11]}} & pick_slot_tag);

  // what the next result will write, known before its verdict
  wire write_refused = location_tag[0] && !selected_bad;
  wire move_refused  = !location_tag[0] || pick_dest_valid;
  wire move_bad      = selected_bad || pick_dest_bad;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      pending_exists <= 1'b0;
    else if (phase[2])
      pending_exists <= c_valid && (c_lookup ? found && !selected_bad :
                                    c_ackread ? selected_fix && !selected_bad :
                                    (m_ctx_read && selected_fix && !selected_bad) ||
                                    (m_ctx_write && !write_refused) || m_ctx_inval ||
                                    (m_ctx_masked && !selected_bad) ||
                                    (m_ctx_move && !move_refused && !move_bad));

  wire        newest_move = c_kind == KIND_MGMT && m_ctx_move;
  wire [24:0] newest_tag  = c_lookup     ? {c_qpn, 1'b1} :
                            c_ackread    ? location_tag :
                            m_ctx_write  ? mgmt_data[24:0] :
                            m_ctx_masked || m_ctx_move || m_ctx_read ? location_tag : 25'd0;

  always @(posedge clk)
    if (phase[2]) begin
      pending_loc     <= newest_move ? mgmt_index2 : op_loc;
      pending_has_src <= newest_move;
      pending_src     <= c_loc;
      pending_tag     <= newest_tag;
    end

  // lowest candidate way whose tag could not be read
  reg [12:0] bad_way_loc;
  always @* begin : first_bad_way
    integer i;
    bad_way_loc = 13'd0;
    for (i = 7; i >= 0; i = i - 1)
      if (way_low_bad[i])
        bad_way_loc = way_loc[i];
  end

  // ECC flag: the selected entry, or a candidate whose tag could not be read
  wire        ecc_flag_now = (c_lookup || c_edit || c_ackread) && selected_bad || c_lookup && |way_low_bad;
  wire [12:0] ecc_flag_at  = selected_bad ? op_loc : bad_way_loc;

  // P_Key compare, ahead of the index the entry gives
  wire [15:0] pkey_match;
  reg  [15:0] pkey_bypass;

  always @(posedge clk)
    if (phase[0])
      pkey_bypass <= {16{c_edit_ahead && mop_busy && m_table_write && table_pkey}} &
                     (16'd1 << mgmt_index[3:0]);

  generate
    for (g = 0; g < 16; g = g + 1) begin : pkey_compare
      assign pkey_match[g] = (pkey_bypass[g] && mop_busy ? mgmt_data[15:0] : pkey_table[g]) == c_pkey;
    end
  endgenerate

  // the selected entry and what the decision needs of the operation
  reg [127:0] s_entry;
  reg         s_valid;
  reg [1:0]   s_kind;
  reg [2:0]   s_port;
  reg         s_good;
  reg         s_found;
  reg         s_fix;
  reg         s_bad;
  reg [12:0]  s_loc;
  reg [23:0]  s_psn;
  reg [7:0]   s_opcode;
  reg         s_oversize;
  reg [15:0]  s_pkey_match;
  reg         s_ns_zero;
  reg         s_ns_every;
  reg         s_ns_in_range;
  reg         s_no_unit;
  reg         s_ecn_ce;
  reg [4:0]   s_unit_count;
  reg [9:0]   s_unit_first;
  reg [9:0]   s_unit_last;
  reg         s_dest_valid;
  reg         s_dest_bad;
  reg         s_write_refused;
  reg         s_ecc_flag;
  reg [12:0]  s_ecc_location;
  reg         s_from_ram;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      s_valid <= 1'b0;
    else if (phase[2])
      s_valid <= c_valid;

  // The queue field has copies of its own at cycles 5 and 6, kept apart
  // from the entry, so that placement can set them beside the pool, whose
  // room select and count read they drive, without pulling the entry along.
  reg [5:0] s_queue;
  reg [5:0] d_queue;

  (* keep *)
  always @(posedge clk)
    if (phase[2])
      s_queue <= entry[`E_QUEUE];

  (* keep *)
  always @(posedge clk)
    if (phase[0])
      d_queue <= s_queue;

  always @(posedge clk)
    if (phase[2]) begin
      s_entry         <= entry;
      s_kind          <= c_kind;
      s_port          <= c_port;
      s_good          <= c_status == 3'd0;
      s_found         <= c_lookup || c_ackread ? found : c_edit;
      s_fix           <= selected_fix;
      s_bad           <= selected_bad;
      s_loc           <= op_loc;
      s_psn           <= c_psn;
      s_opcode        <= c_opcode;
      s_oversize      <= c_oversize;
      s_pkey_match    <= pkey_match;
      s_ns_zero       <= c_ns_zero;
      s_ns_every      <= c_ns_every;
      s_ns_in_range   <= c_ns_in_range;
      s_no_unit       <= c_no_unit;
      s_ecn_ce        <= c_ecn_ce;
      s_unit_count    <= c_unit_count;
      s_unit_first    <= c_unit_first;
      s_unit_last     <= c_unit_last;
      s_dest_valid    <= pick_dest_valid;
      s_dest_bad      <= pick_dest_bad;
      s_write_refused <= write_refused;
      s_ecc_flag      <= ecc_flag_now;
      s_ecc_location  <= ecc_flag_at;
      s_from_ram      <= |pick_source[10:3];
    end

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      ecc_flag_valid <= 1'b0;
    else
      ecc_flag_valid <= phase[0] && s_valid && s_ecc_flag;

  always @(posedge clk)
    if (phase[0] && s_valid)
      ecc_flag_location <= s_ecc_location;

  // The watch of an applied fault ends when an operation takes the word from
  // the RAM as its own entry. Operations with a newer copy in the history
  // never read it.
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      inject_context_read <= 1'b0;
    else
      inject_context_read <= phase[0] && s_valid && s_found && s_from_ram && s_loc == inject_location;

  // ------------------------------------------------------------------
  // Cycle 6: first half of the decision
  // ------------------------------------------------------------------

  // broadcast bits of the host's group, with an edit not yet written
  reg         broadcast_bypass;
  wire [15:0] broadcast_group = host_broadcast[16*s_entry[108:105] +: 16];
  wire [15:0] broadcast_bit   = 16'd1 << mgmt_index[3:0];
  wire        broadcast_edit  = broadcast_bypass && s_entry[108:105] == mgmt_index[7:4];

  always @(posedge clk)
    if (phase[2])
      broadcast_bypass <= c_edit_ahead && mop_busy && m_table_write && table_host;

  // PSN window
  // only the sign of the distance is needed
  /* verilator lint_off UNUSEDSIGNAL */
  wire [23:0] psn_distance = s_psn - s_entry[`E_PSN];
  /* verilator lint_on UNUSEDSIGNAL */
  wire        psn_new      = s_entry[`E_PSN] == s_psn;
  wire        psn_ahead    = !psn_new && !psn_distance[23];

  // opcodes and message state
  wire in_write    = s_entry[`E_STATE] == 2'd1;
  wire op_send     = s_opcode == 8'h04;
  wire op_first    = s_opcode == 8'h06;
  wire op_middle   = s_opcode == 8'h07;
  wire op_last     = s_opcode == 8'h08;
  wire op_only     = s_opcode == 8'h0A;
  wire op_ack      = s_opcode == 8'h11;
  wire opcode_fits = ((op_send && !s_oversize) || op_first || op_only) && !in_write ||
                     (op_middle || op_last) && in_write;

  reg [127:0] d_entry;
  reg         d_valid;
  reg [1:0]   d_kind;
  reg [2:0]   d_port;
  reg         d_good;
  reg         d_found;
  reg         d_fix;
  reg         d_bad;
  reg [12:0]  d_loc;
  reg         d_psn_new;
  reg         d_psn_ahead;
  reg         d_opcode_fits;
  reg         d_admit;
  reg         d_op_send;
  reg         d_op_ack;
  reg [1:0]   d_next_state;
  reg [23:0]  d_psn_next;
  reg [23:0]  d_msn_next;
  reg [23:0]  d_psn_before;
  reg [8:0]   d_room;
  reg         d_pkey_ok;
  reg         d_ns_zero;
  reg         d_ns_every;
  reg         d_ns_in_range;
  reg [1:0]   d_ns_out;
  reg         d_no_unit;
  reg         d_ecn_ce;
  reg [4:0]   d_unit_count;
  reg [9:0]   d_unit_first;
  reg [9:0]   d_unit_last;
  reg [127:0] d_merged;
  reg         d_dest_valid;
  reg         d_dest_bad;
  reg         d_write_refused;
  reg [15:0]  d_mgmt_pkey;
  reg [127:0] d_table_data;
  reg [15:0]  d_row_part;
  reg [15:0]  d_broadcast_part;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      d_valid <= 1'b0;
    else if (phase[0])
      d_valid <= s_valid;

  // The host of a capsule is known only from the selected entry, and a
  // select of one host out of 256 does not fit behind the decision, so
  // cycle 6 takes the group of 16 hosts and cycle 7 the host.
  always @(posedge clk)
    if (phase[0]) begin
      d_entry       <= s_entry;
      d_kind        <= s_kind;
      d_port        <= s_port;
      d_good        <= s_good;
      d_found       <= s_found;
      d_fix         <= s_fix;
      d_bad         <= s_bad;
      d_loc         <= s_loc;
      d_psn_new     <= psn_new;
      d_psn_ahead   <= psn_ahead;
      d_opcode_fits <= opcode_fits;
      d_admit       <= s_good && !op_ack && s_found && !s_bad && psn_new && opcode_fits && !s_no_unit;
      d_op_send     <= op_send;
      d_op_ack      <= op_ack;
      d_next_state  <= (op_first || op_middle) ? 2'd1 : 2'd0;
      d_psn_next    <= s_entry[`E_PSN] + 24'd1;
      d_msn_next    <= s_entry[`E_MSN] + {23'd0, op_send || op_last || op_only};
      d_psn_before  <= s_entry[`E_PSN] - 24'd1;
      d_room        <= queue_room[9*s_queue +: 9];
      d_pkey_ok     <= s_pkey_match[s_entry[`E_PKIDX]];
      d_ns_zero     <= s_ns_zero;
      d_ns_every    <= s_ns_every;
      d_ns_in_range <= s_ns_in_range;
      d_ns_out      <= ns_out;
      d_no_unit     <= s_no_unit;
      d_ecn_ce      <= s_ecn_ce;
      d_unit_count  <= s_unit_count;
      d_unit_first  <= s_unit_first;
      d_unit_last   <= s_unit_last;
      d_merged      <= (s_entry & ~mgmt_mask) | (mgmt_data & mgmt_mask);
      d_dest_valid  <= s_dest_valid;
      d_dest_bad    <= s_dest_bad;
      d_write_refused <= s_write_refused;
      d_mgmt_pkey   <= pkey_table[mgmt_index[3:0]];
      d_table_data  <= table_ns ? {126'd0, ns_out} : mgmt_index[0] ? row_out[255:128] : row_out[127:0];
      d_row_part    <= row_out[16*s_entry[108:105] +: 16];
      d_broadcast_part <= broadcast_edit ? broadcast_group & ~broadcast_bit |
                                           {16{mgmt_data[80]}} & broadcast_bit : broadcast_group;
    end

  // ------------------------------------------------------------------
  // Cycle 7: admission, verdict and update
  // ------------------------------------------------------------------

  // The room of the capsule's queue was taken at the end of cycle 6, so the
  // compare starts from a register of the engine's own. The pool shows the
  // previous verdict's room two cycles after it, which cycle 6 is, and a unit
  // freed in this cycle is only seen by the next decision, so the early
  // sample loses nothing.
  wire [8:0] room = d_room;

  wire       room_fits  = !d_no_unit && {4'd0, d_unit_count} <= room;
  wire       pkey_ok    = d_pkey_ok;
  wire [7:0] host       = d_entry[`E_HOST];
  wire       host_right = d_row_part[host[3:0]];
  wire       ns_pass    = d_ns_zero || d_ns_every && d_broadcast_part[host[3:0]] ||
                          d_ns_in_range && d_ns_out[0] && d_ns_out[1] == d_entry[114] && host_right;
  wire       nak_sent   = d_entry[`E_NAKSENT];

  wire is_request   = d_kind == KIND_REQUEST;
  wire is_ackread   = d_kind == KIND_ACKREAD;
  wire is_mgmt      = d_kind == KIND_MGMT;

  wire checked      = d_good && !d_op_ack && d_found && !d_bad && pkey_ok;
  wire v_unknown    = d_good && !d_op_ack && !d_found;
  wire v_ecc        = d_good && !d_op_ack && d_found && d_bad;
  wire v_pkey       = d_good && !d_op_ack && d_found && !d_bad && !pkey_ok;
  wire v_ahead      = checked && d_psn_ahead;
  wire v_behind     = checked && !d_psn_ahead && !d_psn_new;
  wire v_invalid    = checked && d_psn_new && !d_opcode_fits;

  // request update, both outcomes of the admission check
  wire rejected_new = checked && d_psn_new && d_opcode_fits;
  wire first_nak    = checked && (d_psn_ahead || d_psn_new) && !nak_sent;

  reg [127:0] accepted_entry;
  reg [127:0] request_entry;
  always @* begin
    accepted_entry            = d_entry;
    accepted_entry[`E_PSN]     = d_psn_next;
    accepted_entry[`E_MSN]     = d_msn_next;
    accepted_entry[`E_STATE]   = d_next_state;
    accepted_entry[`E_NAKSENT] = 1'b0;

    request_entry = d_entry;
    if (first_nak) begin
      request_entry[`E_NAKSENT] = 1'b1;
      if (!rejected_new)
        request_entry[`E_NAKCODE] = d_psn_new;
    end
  end

  reg [127:0] result_entry;
  always @* begin
    if (is_request)
      result_entry = request_entry;
    else if (is_mgmt && m_ctx_write)
      result_entry = mgmt_data;
    else if (is_mgmt && m_ctx_masked)
      result_entry = d_merged;
    else if (is_mgmt && m_ctx_inval)
      result_entry = 128'd0;
    else
      result_entry = d_entry;
  end

  // a RAM write is needed when the entry changed or was corrected
  wire result_write = is_request ? first_nak || d_fix :
                      is_ackread ? d_fix :
                      m_ctx_read ? d_fix : 1'b1;

  reg  result_write_q;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      history_exists[0] <= 1'b0;
      history_exists[1] <= 1'b0;
      history_exists[2] <= 1'b0;
    end else if (phase[1]) begin
      history_exists[0] <= d_valid && pending_exists;
      history_exists[1] <= history_exists[0];
      history_exists[2] <= history_exists[1];
    end

  // writes of the fault location, compared a cycle ahead of the write word
  reg inject_loc_match;
  reg inject_src_match;

  always @(posedge clk)
    if (phase[1]) begin
      inject_loc_match <= pending_loc == inject_location;
      inject_src_match <= pending_src == inject_location;
    end

  always @(posedge clk)
    if (phase[1]) begin
      history_loc[0]     <= pending_loc;
      history_has_src[0] <= pending_has_src;
      history_src[0]     <= pending_src;
      history_entry[0]   <= result_entry;
      newest_accepted    <= accepted_entry;
      history_loc[1]     <= history_loc[0];
      history_has_src[1] <= history_has_src[0];
      history_src[1]     <= history_src[0];
      history_entry[1]   <= newest_entry;
      history_loc[2]     <= history_loc[1];
      history_has_src[2] <= history_has_src[1];
      history_src[2]     <= history_src[1];
      history_entry[2]   <= history_entry[1];
      result_write_q     <= result_write;
    end

  // The verdict leaves in the decision cycle itself. The pool's room lags its
  // counts by a cycle, which the next decision three cycles later covers.
  // Everything but the room compare is settled in flops, and vd_refused is
  // left ungated because it only counts with vd_link.
  reg verdict_slot;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      verdict_slot <= 1'b0;
    else
      verdict_slot <= phase[0] && s_valid && s_kind == KIND_REQUEST;

  assign vd_valid      = verdict_slot;
  assign vd_link       = d_admit && pkey_ok && {4'd0, d_unit_count} <= room;
  assign vd_refused    = d_op_send && !ns_pass;
  assign vd_queue      = d_queue;
  assign vd_unit_first = d_unit_first;
  assign vd_unit_last  = d_unit_last;
  assign vd_unit_count = d_unit_count;

  // owed RAM: one 16-bit row of eight ports per location, 4,096 x 16
  reg         e_valid;
  reg [1:0]   e_kind;
  reg [2:0]   e_port;
  reg [7:0]   e_port_select;
  reg         e_request;
  reg         e_fits;
  reg         e_new_ok;
  reg         e_nak_sent;
  reg         e_ahead;
  reg         e_invalid;
  reg         e_unknown;
  reg         e_pkey_drop;
  reg         e_ecc_drop;
  reg         e_ack_drop;
  reg         e_refuse;
  reg         e_fixed;
  reg         e_ecc_event;
  reg         e_owed_write_other;
  reg         e_owed_clear;
  reg         e_owed_move;
  reg         e_duplicate;
  reg         e_read_stash;
  reg [3:0]   e_read_slot;
  reg [12:0]  e_write_loc;
  reg [12:0]  e_clear_loc;
  reg         e_ack_gone;
  reg         e_nak_code;
  reg [23:0]  e_ack_psn;
  reg [23:0]  e_ack_psn_before;
  reg [23:0]  e_ack_msn;
  reg [23:0]  e_ack_dqpn;
  reg [23:0]  e_ack_qpn;
  reg [15:0]  e_ack_pkey;
  reg [8:0]   e_room;
  reg         e_cnp_reads;
  reg         e_cnp_marked;
  reg         e_cnp_clear;
  reg         e_cnp_carry;
  reg [12:0]  e_cnp_loc;
  reg         e_ecn_enable;
  reg         e_due_wraps;
  reg         e_due_never;
  reg [6:0]   e_now;
  reg [11:0]  e_stamp_word;
  reg [11:0]  e_clear_word;
  reg         e_stamp_bit;
  reg         e_clear_bit;
  reg         e_source_bit;
  reg         cnp_fired;
  reg         cnp_write_match;
  reg         cnp_source_match;
  reg         cnp_write_flip;
  reg         cnp_source_flip;
  reg [127:0] e_mgmt_data;
  reg [1:0]   e_mgmt_status;

  wire [12:0] owed_read_loc = (is_mgmt && m_ctx_move) ? mgmt_index : d_loc;
  wire        move_done     = !d_dest_valid && d_entry[`E_VALID] && !d_bad && !d_dest_bad;

  // now and the interval as of cycle 9, a new QP's stamp one interval and
  // the guard of 3 ticks back
  wire [6:0]  now_ahead     = tick_ahead[14:8];
  wire [7:0]  cnp_threshold = {1'b0, ecn_interval} + 8'd3;
  wire [6:0]  clear_stamp   = now_ahead - cnp_threshold[6:0];
  wire [15:0] pkey_read     = pkey_table[d_entry[`E_PKIDX]];

  // CNP word fault, decided with the stage e registers. Bit 0 of each word
  // that the write may take is kept flipped beside the clean word, whose
  // parity and compares stay as they were.
  wire [12:0] cnp_loc_next   = (is_mgmt && m_ctx_move && move_done) ? mgmt_index2 : d_loc;
  wire        cnp_write_hit  = cnp_loc_next == inject_location;
  wire        cnp_source_hit = mgmt_index == inject_location;
  wire        cnp_flip_next  = cnp_write_hit && inject_cnp_armed && !cnp_fired;
  wire        cnp_checks     = is_request ? d_good && !d_op_ack && d_found :
                               is_ackread || m_ctx_read || m_ctx_write || m_ctx_masked || m_ctx_inval || m_ctx_move;

  // A reset in mid-traffic must not leave a result to come out after it.
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      e_valid <= 1'b0;
    else if (phase[1])
      e_valid <= d_valid;

  always @(posedge clk)
    if (phase[1]) begin
      e_kind           <= d_kind;
      e_port           <= d_port;
      e_port_select    <= 8'd1 << d_port;
      e_request        <= is_request;
      e_fits           <= room_fits;
      e_new_ok         <= rejected_new;
      newest_accept    <= is_request && rejected_new && room_fits;
      e_nak_sent       <= nak_sent;
      e_ahead          <= v_ahead;
      e_invalid        <= v_invalid;
      e_unknown        <= v_unknown;
      e_pkey_drop      <= v_pkey;
      e_ecc_drop       <= v_ecc;
      e_ack_drop       <= d_good && d_op_ack;
      e_refuse         <= d_op_send && !ns_pass;
      e_fixed          <= d_found && d_fix && !d_bad;
      e_ecc_event      <= ecc_flag_valid;
      e_owed_write_other <= is_ackread ? d_found && !d_bad :
                            ((m_ctx_write && !d_write_refused) || m_ctx_inval ||
                             (m_ctx_move && move_done));
      e_owed_clear     <= m_ctx_write || m_ctx_inval;
      e_owed_move      <= is_mgmt && m_ctx_move;
      e_duplicate      <= v_behind;
      e_read_stash     <= owed_read_loc[12];
      e_read_slot      <= owed_read_loc[3:0];
      e_write_loc      <= (is_mgmt && m_ctx_move) ? mgmt_index2 : d_loc;
      e_clear_loc      <= mgmt_index;
      e_ack_gone       <= !d_found || d_bad || !d_entry[`E_VALID];
      e_nak_code       <= d_entry[`E_NAKCODE];
      e_ack_psn        <= d_entry[`E_PSN];
      e_ack_psn_before <= d_psn_before;
      e_ack_msn        <= d_entry[`E_MSN];
      e_ack_dqpn       <= d_entry[`E_RQPN];
      e_ack_qpn        <= d_entry[`E_TAG];
      e_ack_pkey       <= pkey_read;
      e_room           <= room;
      e_cnp_reads      <= is_request ? d_good && !d_op_ack && d_found :
                          is_ackread || m_ctx_read || m_ctx_write || m_ctx_masked || m_ctx_inval || m_ctx_move;
      e_cnp_marked     <= is_request && checked && d_ecn_ce;
      e_cnp_clear      <= is_mgmt && ((m_ctx_write && !d_write_refused) || m_ctx_inval);
      e_cnp_carry      <= is_mgmt && m_ctx_move && move_done;
      e_cnp_loc        <= (is_mgmt && m_ctx_move && move_done) ? mgmt_index2 : d_loc;
      e_ecn_enable     <= ecn_enable;
      e_due_wraps      <= {1'b0, now_ahead} >= cnp_threshold;
      e_due_never      <= cnp_threshold[7];
      e_now            <= now_ahead;
      e_stamp_word     <= cnp_word(3'd0, 1'b0, now_ahead);
      e_clear_word     <= cnp_word(3'd0, 1'b0, clear_stamp);
      e_stamp_bit      <= now_ahead[0] ^ cnp_flip_next;
      e_clear_bit      <= clear_stamp[0] ^ cnp_flip_next;
      e_source_bit     <= clear_stamp[0] ^ (cnp_source_hit && inject_cnp_armed && !cnp_fired);
      cnp_write_match  <= cnp_write_hit;
      cnp_source_match <= cnp_source_hit;
      cnp_write_flip   <= cnp_flip_next;
      cnp_source_flip  <= cnp_source_hit && inject_cnp_armed && !cnp_fired;
      e_mgmt_data      <= (table_ns || table_access) ? d_table_data :
                          table_pkey ? {112'd0, d_mgmt_pkey} : d_entry;
      e_mgmt_status    <= m_bad ? 2'd3 :
                          !table_context ? 2'd0 :
                          m_ctx_write ? (d_write_refused ? 2'd3 : 2'd0) :
                          d_bad || (m_ctx_move && d_dest_bad) ? 2'd2 :
                          m_ctx_move && (d_dest_valid || !d_entry[`E_VALID]) ? 2'd3 :
                          d_fix ? 2'd1 : 2'd0;
    end

  wire        owed_read_enable = d_valid && phase[1] && !owed_read_loc[12];
  wire [15:0] owed_read_word;
  reg         owed_ram_write;
  reg  [11:0] owed_ram_addr;
  reg  [15:0] owed_ram_data;

  ctx_ram #(.WIDTH(16), .DEPTH_LOG2(12)) owed_table (
    .clk (clk), .rd_en (owed_read_enable), .rd_addr (owed_read_loc[11:0]), .rd_data (owed_read_word),
    .wr_en (owed_ram_write), .wr_addr (owed_ram_addr), .wr_data (owed_ram_data)
  );

  // CNP words of the table, 4,096 x 12, read with the owed state
  wire [11:0] cnp_read_word;
  reg         cnp_ram_write;
  reg  [11:0] cnp_ram_addr;
  reg  [11:0] cnp_ram_data;

  ctx_ram #(.WIDTH(12), .DEPTH_LOG2(12)) cnp_table (
    .clk (clk), .rd_en (owed_read_enable), .rd_addr (owed_read_loc[11:0]), .rd_data (cnp_read_word),
    .wr_en (cnp_ram_write), .wr_addr (cnp_ram_addr), .wr_data (cnp_ram_data)
  );

  // host table {broadcast, ip, mac}, read at the end of cycle 7
  wire        host_write = table_commit && table_host;
  wire [80:0] host_word;
  reg  [79:0] host_out;

  ctx_ram #(.WIDTH(81), .DEPTH_LOG2(8)) host_table (
    .clk (clk), .rd_en (d_valid && phase[1]), .rd_addr (is_mgmt ? mgmt_index[7:0] : host),
    .rd_data (host_word),
    .wr_en (host_write), .wr_addr (mgmt_index[7:0]), .wr_data (mgmt_data[80:0])
  );

  always @(posedge clk)
    if (phase[2])
      host_out <= host_word[79:0];

  always @(posedge clk)
    if (host_write)
      host_broadcast[mgmt_index[7:0]] <= mgmt_data[80];

  always @(posedge clk)
    if (table_commit && table_pkey)
      pkey_table[mgmt_index[3:0]] <= mgmt_data[15:0];

  // ------------------------------------------------------------------
  // Cycle 8: ECC encode and transport to the RAM columns
  // ------------------------------------------------------------------

  // both outcomes are encoded, so the admission choice comes after the encoder
  wire [7:0] check_low_other, check_high_other, check_low_accepted, check_high_accepted;
  secded72_enc encode_low_other     (.data(history_entry[0][63:0]),   .check(check_low_other));
  secded72_enc encode_high_other    (.data(history_entry[0][127:64]), .check(check_high_other));
  secded72_enc encode_low_accepted  (.data(newest_accepted[63:0]),    .check(check_low_accepted));
  secded72_enc encode_high_accepted (.data(newest_accepted[127:64]),  .check(check_high_accepted));

  wire [7:0] check_low  = newest_accept ? check_low_accepted  : check_low_other;
  wire [7:0] check_high = newest_accept ? check_high_accepted : check_high_other;

  wire        new_write   = history_exists[0] && (result_write_q || newest_accept);
  wire [12:0] new_loc     = history_loc[0];
  wire        new_src     = history_exists[0] && history_has_src[0];
  wire [12:0] new_src_loc = history_src[0];

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_enable[0] <= 1'b0;
      write_enable[1] <= 1'b0;
    end else if (phase[2]) begin
      write_enable[0] <= (new_write && !new_loc[12] && !new_loc[11]) ||
                         (new_src && !new_src_loc[12] && !new_src_loc[11]);
      write_enable[1] <= (new_write && !new_loc[12] && new_loc[11]) ||
                         (new_src && !new_src_loc[12] && new_src_loc[11]);
    end

  // The fault goes into the RAM word alone, after the encoder, so the history
  // and every bypass keep the clean entry. It needs only the low data bits,
  // which are far shorter paths than the check bits.
  reg        context_fired;
  reg  [1:0] write_hit;
  reg  [1:0] write_flip;
  wire [1:0] fault_bits = {inject_double, 1'b1};

  generate
    for (g = 0; g < 2; g = g + 1) begin : write_column
      localparam HALF = g;
      wire primary = !new_loc[12] && new_loc[11] == HALF[0];
      wire hit     = primary ? new_write && inject_loc_match : new_src && inject_src_match;
      wire flip    = hit && inject_context_armed && !context_fired;
      always @(posedge clk)
        if (phase[2]) begin
          write_bucket[g] <= primary ? new_loc[10:2] : new_src_loc[10:2];
          write_way[g]    <= primary ? new_loc[1:0] : new_src_loc[1:0];
          write_word[g]   <= (primary ? {check_high, newest_entry[127:64], check_low, newest_entry[63:0]} :
                                        144'd0) ^ {142'd0, fault_bits & {2{flip}}};
          write_hit[g]    <= hit;
          write_flip[g]   <= flip;
        end
    end
  endgenerate

  // applied and overwritten, at the edge that writes the RAM
  wire [1:0] write_now = {phase[0] && write_enable[1], phase[0] && write_enable[0]};

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      context_fired          <= 1'b0;
      inject_context_applied <= 1'b0;
      inject_context_written <= 1'b0;
    end else begin
      inject_context_applied <= |(write_now & write_flip);
      inject_context_written <= |(write_now & write_hit);
      if (|(write_now & write_flip))
        context_fired <= 1'b1;
      else if (!inject_context_armed)
        context_fired <= 1'b0;
    end

  // The stash needs no encode, so it is written at the end of cycle 8, a
  // cycle ahead of the RAM. Only the newest result is then stale in its
  // flops when the next operation searches them.
  wire stash_write = new_write && new_loc[12];
  wire stash_clear = new_src && new_src_loc[12];

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      stash_valid <= 16'd0;
    else if (phase[2]) begin
      if (stash_clear)
        stash_valid[new_src_loc[3:0]] <= 1'b0;
      if (stash_write)
        stash_valid[new_loc[3:0]] <= newest_entry[0];
    end

  always @(posedge clk)
    if (phase[2] && stash_write)
      stash_tag[new_loc[3:0]] <= newest_entry[24:1];

  always @(posedge clk)
    if (init_busy)
      stash_body[init_count[3:0]] <= 127'd0;
    else if (phase[2] && stash_write)
      stash_body[new_loc[3:0]] <= newest_entry[127:1];

  // ------------------------------------------------------------------
  // Cycle 9: writes, owed state, results
  // ------------------------------------------------------------------

  // owed state of the stash, in LUT RAM with one write port
  reg [15:0] stash_owed [0:15];

  // The owed state is read at the end of cycle 7 and written at the end of
  // cycle 9, which is before the next operation reads it, so it needs no
  // bypass. A move clears its source at the end of cycle 8, after its own
  // read. The owed RAM output has no register of its own and comes 4.3 ns
  // after the clock, so cycle 8 only registers it, and each port's update in
  // cycle 9 looks at its own two bits alone.
  reg  [15:0] owed_row_ram;
  reg  [15:0] owed_row_stash;

  always @(posedge clk)
    if (phase[2]) begin
      owed_row_ram   <= owed_read_word;
      owed_row_stash <= stash_owed[e_read_slot];
    end

  // CNP word of the stash in LUT RAM. The word is registered in cycle 8
  // like the owed row and checked in front of its write in cycle 9, so the
  // next operation, which reads it in its cycle 7, sees a claim made here.
  reg [11:0] stash_cnp [0:15];
  reg [11:0] cnp_old;
  reg        cnp_old_bit;

  always @(posedge clk)
    if (phase[2]) begin
      cnp_old     <= e_read_stash ? stash_cnp[e_read_slot] : cnp_read_word;
      cnp_old_bit <= (e_read_stash ? stash_cnp[e_read_slot][0] : cnp_read_word[0]) ^ cnp_write_flip;
    end

  wire [15:0] owed_old      = e_read_stash ? owed_row_stash : owed_row_ram;

  // The ACK kind selects its port from copies of the owed row of its own.
  // They load only for ACK reads, so synthesis cannot merge them with the
  // rows above, and the select is not shared with the owed update that sits
  // beside the owed RAM.
  reg  [15:0] ack_row_ram;
  reg  [15:0] ack_row_stash;

  always @(posedge clk)
    if (phase[2] && e_kind == KIND_ACKREAD) begin
      ack_row_ram   <= owed_read_word;
      ack_row_stash <= stash_owed[e_read_slot];
    end

  wire [15:0] ack_row  = e_read_stash ? ack_row_stash : ack_row_ram;
  wire [1:0]  ack_owed = ack_row[2*e_port +: 2];

  // The admission result is used from flops from here on, so the room
  // compare in cycle 7 drives only the verdict outputs and a few flops.
  wire       e_accept     = e_new_ok && e_fits;
  wire       e_no_room    = e_new_ok && !e_fits;
  wire       e_first_nak  = (e_ahead || e_invalid) && !e_nak_sent;
  wire [1:0] e_owe        = (e_accept || e_duplicate) ? OWE_ACK :
                            e_no_room                 ? OWE_RNR :
                            e_first_nak               ? OWE_NAK : OWE_NONE;
  wire       e_owed_write = e_request ? e_owe != OWE_NONE : e_owed_write_other;

  // a duplicate keeps a NAK owed on its port
  reg [15:0] owed_new;
  always @* begin : owed_update
    integer i;
    reg [1:0] old;
    for (i = 0; i < 8; i = i + 1) begin
      old = owed_old[2*i +: 2];
      owed_new[2*i +: 2] = e_kind == KIND_MGMT    ? (e_owed_clear ? OWE_NONE : old) :
                           !e_port_select[i]      ? old :
                           e_kind == KIND_ACKREAD ? OWE_NONE :
                           e_duplicate && old[1]  ? old : e_owe;
    end
  end

  wire owed_write_now = e_valid && e_owed_write;
  wire owed_clear_now = e_valid && e_owed_move && e_owed_write;

  // owed RAM port: sweep, move source at the end of cycle 8, primary write at the end of cycle 9
  always @* begin
    if (init_busy) begin
      owed_ram_write = 1'b1;
      owed_ram_addr  = init_count;
      owed_ram_data  = 16'd0;
    end else if (phase[0]) begin
      owed_ram_write = owed_write_now && !e_write_loc[12];
      owed_ram_addr  = e_write_loc[11:0];
      owed_ram_data  = owed_new;
    end else begin
      owed_ram_write = phase[2] && owed_clear_now && !e_clear_loc[12];
      owed_ram_addr  = e_clear_loc[11:0];
      owed_ram_data  = 16'd0;
    end
  end

  always @(posedge clk)
    if (init_busy)
      stash_owed[init_count[3:0]] <= 16'd0;
    else if (phase[0]) begin
      if (owed_write_now && e_write_loc[12])
        stash_owed[e_write_loc[3:0]] <= owed_new;
    end else if (phase[2] && owed_clear_now && e_clear_loc[12])
      stash_owed[e_clear_loc[3:0]] <= 16'd0;

  // CNP word update. A word with bad parity is neither pending nor due, and
  // it is written back as a stamp of now, unless the operation writes the
  // word anyway. A claim leaves the time as it was and never writes the owed
  // row.
  wire       cnp_good    = !(^cnp_old);
  wire       cnp_bad     = e_cnp_reads && !cnp_good;
  wire       cnp_pending = cnp_good && cnp_old[7];
  wire       cnp_mine    = cnp_pending && cnp_old[10:8] == e_port;

  // (now - time) mod 128 >= interval + 3, from two compares side by side
  // against the clear stamp (now - interval - 3) and now. Without a wrap of
  // that stamp the time must be at most the stamp or lie after now, and with
  // one it must do both.
  wire       cnp_at_stamp  = cnp_old[6:0] <= e_clear_word[6:0];
  wire       cnp_after_now = cnp_old[6:0] > e_now;
  wire       cnp_aged      = !e_due_never && (e_due_wraps ? cnp_at_stamp || cnp_after_now :
                                                            cnp_at_stamp && cnp_after_now);
  wire       cnp_due     = e_cnp_marked && e_ecn_enable && cnp_good && !cnp_old[7] && cnp_aged;
  wire       cnp_served  = e_kind == KIND_ACKREAD && cnp_mine;
  wire       cnp_write_now = e_valid && (e_cnp_clear || e_cnp_carry || cnp_bad || cnp_due || cnp_served);

  // bit 0 of the clean word is replaced by cnp_bit
  /* verilator lint_off UNUSEDSIGNAL */
  wire [11:0] cnp_clean = e_cnp_clear  ? e_clear_word :
                          !cnp_good    ? e_stamp_word :
                          e_cnp_carry  ? cnp_old :
                          e_cnp_marked ? cnp_word(e_port, 1'b1, cnp_old[6:0]) : e_stamp_word;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        cnp_bit   = e_cnp_clear  ? e_clear_bit :
                          !cnp_good    ? e_stamp_bit :
                          e_cnp_carry || e_cnp_marked ? cnp_old_bit : e_stamp_bit;
  wire [11:0] cnp_new   = {cnp_clean[11:1], cnp_bit};

  // CNP RAM port: sweep, move source at the end of cycle 8, update at the end of cycle 9
  wire [11:0] sweep_word = cnp_word(3'd0, 1'b0, {3'd0, init_count[11:8]});

  always @* begin
    if (init_busy) begin
      cnp_ram_write = 1'b1;
      cnp_ram_addr  = init_count;
      cnp_ram_data  = sweep_word;
    end else if (phase[0]) begin
      cnp_ram_write = cnp_write_now && !e_cnp_loc[12];
      cnp_ram_addr  = e_cnp_loc[11:0];
      cnp_ram_data  = cnp_new;
    end else begin
      cnp_ram_write = phase[2] && owed_clear_now && !e_clear_loc[12];
      cnp_ram_addr  = e_clear_loc[11:0];
      cnp_ram_data  = {e_clear_word[11:1], e_source_bit};
    end
  end

  // CNP fault events: the write of cycle 9, the source cleared by a move in
  // cycle 8, and the read with a parity check in cycle 7
  wire cnp_primary_write = !init_busy && phase[0] && cnp_write_now && !e_cnp_loc[12];
  wire cnp_source_write  = !init_busy && phase[2] && owed_clear_now && !e_clear_loc[12];

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cnp_fired          <= 1'b0;
      inject_cnp_applied <= 1'b0;
      inject_cnp_written <= 1'b0;
      inject_cnp_read    <= 1'b0;
    end else begin
      inject_cnp_applied <= cnp_primary_write && cnp_write_flip || cnp_source_write && cnp_source_flip;
      inject_cnp_written <= cnp_primary_write && cnp_write_match || cnp_source_write && cnp_source_match;
      inject_cnp_read    <= owed_read_enable && cnp_checks && owed_read_loc == inject_location;
      if (cnp_primary_write && cnp_write_flip || cnp_source_write && cnp_source_flip)
        cnp_fired <= 1'b1;
      else if (!inject_cnp_armed)
        cnp_fired <= 1'b0;
    end

  // The stash port is written out the same way, so that only the enable
  // depends on the due check and the slot and data follow the phase.
  reg        stash_cnp_write;
  reg [3:0]  stash_cnp_slot;
  reg [11:0] stash_cnp_data;

  always @* begin
    if (init_busy) begin
      stash_cnp_write = 1'b1;
      stash_cnp_slot  = init_count[3:0];
      stash_cnp_data  = sweep_word;
    end else if (phase[0]) begin
      stash_cnp_write = cnp_write_now && e_cnp_loc[12];
      stash_cnp_slot  = e_cnp_loc[3:0];
      stash_cnp_data  = cnp_new;
    end else begin
      stash_cnp_write = phase[2] && owed_clear_now && e_clear_loc[12];
      stash_cnp_slot  = e_clear_loc[3:0];
      stash_cnp_data  = e_clear_word;
    end
  end

  always @(posedge clk)
    if (stash_cnp_write)
      stash_cnp[stash_cnp_slot] <= stash_cnp_data;

  // statistics
  always @(posedge clk or negedge rst_n) begin : statistics
    integer p;
    if (!rst_n)
      stat_event <= 160'd0;
    else begin
      stat_event <= 160'd0;
      if (phase[0] && e_valid) begin
        if (e_request) begin
          stat_event[96]  <= e_unknown;
          stat_event[97]  <= e_pkey_drop;
          stat_event[100] <= e_accept && e_refuse;
          stat_event[101] <= e_invalid;
        end
        stat_event[98]  <= e_fixed;
        stat_event[99]  <= e_ecc_event;
        stat_event[144] <= cnp_bad;
      end
      for (p = 0; p < 8; p = p + 1)
        if (phase[0] && e_valid && e_request && e_port == p[2:0]) begin
          stat_event[12*p + 6]  <= e_accept;
          stat_event[12*p + 7]  <= e_duplicate;
          stat_event[12*p + 8]  <= e_ahead;
          stat_event[12*p + 9]  <= e_no_room;
          stat_event[12*p + 10] <= e_unknown || e_ecc_drop || e_pkey_drop || e_invalid || e_ack_drop;
        end
    end
  end

  // Response push: every verdict that owes or claims pushes its location, and
  // a move pushes its destination on every port whose owed state or pending
  // CNP it carried.
  reg [7:0] owed_carried;
  always @* begin : carried_ports
    integer i;
    for (i = 0; i < 8; i = i + 1)
      owed_carried[i] = owed_old[2*i +: 2] != OWE_NONE ||
                        cnp_pending && cnp_old[10:8] == i[2:0];
  end

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      resp_push <= 8'd0;
    else if (phase[0] && (owed_write_now && e_kind == KIND_REQUEST || e_valid && cnp_due))
      resp_push <= e_port_select;
    else if (phase[0] && owed_write_now && e_owed_move)
      resp_push <= owed_carried;
    else
      resp_push <= 8'd0;

  always @(posedge clk)
    if (phase[0])
      resp_loc <= e_write_loc;

  // ACK read result
  function [4:0] credit_code;
    input [8:0] units;
    begin
      if      (units >= 9'd384) credit_code = 5'd17;
      else if (units >= 9'd256) credit_code = 5'd16;
      else if (units >= 9'd192) credit_code = 5'd15;
      else if (units >= 9'd128) credit_code = 5'd14;
      else if (units >= 9'd96)  credit_code = 5'd13;
      else if (units >= 9'd64)  credit_code = 5'd12;
      else if (units >= 9'd48)  credit_code = 5'd11;
      else if (units >= 9'd32)  credit_code = 5'd10;
      else if (units >= 9'd24)  credit_code = 5'd9;
      else if (units >= 9'd16)  credit_code = 5'd8;
      else if (units >= 9'd12)  credit_code = 5'd7;
      else if (units >= 9'd8)   credit_code = 5'd6;
      else if (units >= 9'd6)   credit_code = 5'd5;
      else if (units >= 9'd4)   credit_code = 5'd4;
      else                      credit_code = {3'd0, units[1:0]};
    end
  endfunction

  reg [2:0] ack_kind;
  always @*
    if (e_ack_gone)
      ack_kind = 3'd5;
    else case (ack_owed)
      OWE_ACK: ack_kind = 3'd1;
      OWE_NAK: ack_kind = e_nak_code ? 3'd3 : 3'd2;
      OWE_RNR: ack_kind = 3'd4;
      default: ack_kind = 3'd0;
    endcase

  // ackres_hit is ackres_valid decoded by port in a flop of each port's own,
  // so that each builder takes its result from one flop and no logic is
  // shared between builders across the die.
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ackres_valid <= 1'b0;
      ackres_hit   <= 8'd0;
    end else begin
      ackres_valid <= phase[0] && e_valid && e_kind == KIND_ACKREAD;
      ackres_hit   <= (phase[0] && e_valid && e_kind == KIND_ACKREAD) ? e_port_select : 8'd0;
    end

  always @(posedge clk)
    if (phase[0]) begin
      ackres_port    <= e_port;
      ackres_kind    <= ack_kind;
      ackres_psn     <= ack_owed == OWE_ACK ? e_ack_psn_before : e_ack_psn;
      ackres_msn     <= e_ack_msn;
      ackres_dqpn    <= e_ack_dqpn;
      ackres_qpn     <= e_ack_qpn;
      ackres_pkey    <= e_ack_pkey;
      ackres_credit  <= credit_code(e_room);
      ackres_dst_mac <= host_out[47:0];
      ackres_dst_ip  <= host_out[79:48];
      ackres_cnp     <= e_ecn_enable && !e_ack_gone && cnp_mine;
    end

  // Management completion. mop_done is registered with the write enables,
  // so it is high in cycle 9 and the edge that writes the entry, or the
  // entry of another table, is also the one at which management takes the
  // done. A core reset before that edge clears both, and one after it
  // leaves both.
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mop_done <= 1'b0;
      mop_busy <= 1'b0;
    end else begin
      mop_done <= phase[2] && e_valid && e_kind == KIND_MGMT;
      if (phase[1] && |grant && grant[16])
        mop_busy <= 1'b1;
      else if (mop_done)
        mop_busy <= 1'b0;
    end

  always @(posedge clk)
    if (phase[2]) begin
      mop_rdata  <= table_host ? {47'd0, host_word} : e_mgmt_data;
      mop_status <= e_mgmt_status;
    end

  `undef E_VALID
  `undef E_TAG
  `undef E_RQPN
  `undef E_PSN
  `undef E_MSN
  `undef E_PKIDX
  `undef E_HOST
  `undef E_QUEUE
  `undef E_STATE
  `undef E_NAKSENT
  `undef E_NAKCODE

endmodule
