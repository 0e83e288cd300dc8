// Unit testbench of the context engine against an in-order model of the table
`timescale 1ns/1ps
module ctx_engine_tb;

  // ------------------------------------------------------------------
  // Clock, reset, counters
  // ------------------------------------------------------------------

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg rst_n = 1'b0;

  integer passed = 0;
  integer failed = 0;

  task check;
    input         condition;
    input [8*40-1:0] name;
    begin
      if (condition)
        passed = passed + 1;
      else begin
        failed = failed + 1;
        if (failed < 40)
          $display("FAIL %0t %0s", $time, name);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------

  reg  [7:0]   desc_valid = 8'd0;
  wire [7:0]   desc_ready;
  reg  [23:0]  desc_status = 24'd0;
  reg  [191:0] desc_qpn = 192'd0;
  reg  [191:0] desc_psn = 192'd0;
  reg  [63:0]  desc_opcode = 64'd0;
  reg  [127:0] desc_pkey = 128'd0;
  reg  [7:0]   desc_has_nsid = 8'd0;
  reg  [255:0] desc_nsid = 256'd0;
  reg  [87:0]  desc_length = 88'd0;
  reg  [7:0]   desc_no_unit = 8'd0;
  reg  [79:0]  desc_unit_first = 80'd0;
  reg  [79:0]  desc_unit_last = 80'd0;
  reg  [39:0]  desc_unit_count = 40'd0;

  wire         vd_valid, vd_link, vd_refused;
  wire [5:0]   vd_queue;
  wire [9:0]   vd_unit_first, vd_unit_last;
  wire [4:0]   vd_unit_count;
  wire [575:0] queue_room;

  wire [7:0]   resp_push;
  wire [12:0]  resp_loc;

  reg  [7:0]   ackrd_valid = 8'd0;
  wire [7:0]   ackrd_ready;
  reg  [103:0] ackrd_loc = 104'd0;

  wire         ackres_valid;
  wire [7:0]   ackres_hit;
  wire [2:0]   ackres_port, ackres_kind;
  wire [23:0]  ackres_psn, ackres_msn, ackres_dqpn;
  wire [15:0]  ackres_pkey;
  wire [4:0]   ackres_credit;
  wire [47:0]  ackres_dst_mac;
  wire [31:0]  ackres_dst_ip;

  reg          mop_valid = 1'b0;
  reg  [2:0]   mop_table = 3'd0;
  reg  [2:0]   mop_code = 3'd0;
  reg  [12:0]  mop_index = 13'd0;
  reg  [12:0]  mop_index2 = 13'd0;
  reg  [127:0] mop_data = 128'd0;
  reg  [127:0] mop_mask = 128'd0;
  wire         mop_done;
  wire [127:0] mop_rdata;
  wire [1:0]   mop_status;

  wire [159:0] stat_event;
  wire         ecc_flag_valid;
  wire [12:0]  ecc_flag_location;

  ctx_engine dut (
    .clk (clk), .rst_n (rst_n),
    .desc_valid (desc_valid), .desc_ready (desc_ready), .desc_status (desc_status),
    .desc_qpn (desc_qpn), .desc_psn (desc_psn), .desc_opcode (desc_opcode), .desc_pkey (desc_pkey),
    .desc_ack_req (8'd0), .desc_ecn_ce (8'd0), .desc_has_nsid (desc_has_nsid), .desc_nsid (desc_nsid),
    .desc_length (desc_length), .desc_no_unit (desc_no_unit), .desc_unit_first (desc_unit_first),
    .desc_unit_last (desc_unit_last), .desc_unit_count (desc_unit_count),
    .vd_valid (vd_valid), .vd_link (vd_link), .vd_refused (vd_refused), .vd_queue (vd_queue),
    .vd_unit_first (vd_unit_first), .vd_unit_last (vd_unit_last), .vd_unit_count (vd_unit_count),
    .queue_room (queue_room),
    .resp_push (resp_push), .resp_loc (resp_loc),
    .ackrd_valid (ackrd_valid), .ackrd_ready (ackrd_ready), .ackrd_loc (ackrd_loc),
    .ackres_valid (ackres_valid), .ackres_hit (ackres_hit), .ackres_port (ackres_port), .ackres_kind (ackres_kind),
    .ackres_psn (ackres_psn), .ackres_msn (ackres_msn), .ackres_dqpn (ackres_dqpn),
    .ackres_pkey (ackres_pkey), .ackres_credit (ackres_credit), .ackres_dst_mac (ackres_dst_mac),
    .ackres_dst_ip (ackres_dst_ip), .ackres_cnp (),
    .ecn_enable (1'b0), .ecn_interval (7'd18),
    .mop_valid (mop_valid), .mop_table (mop_table), .mop_code (mop_code), .mop_index (mop_index),
    .mop_index2 (mop_index2), .mop_data (mop_data), .mop_mask (mop_mask), .mop_done (mop_done),
    .mop_rdata (mop_rdata), .mop_status (mop_status),
    .stat_event (stat_event), .ecc_flag_valid (ecc_flag_valid), .ecc_flag_location (ecc_flag_location),
    .inject_context_armed (context_armed), .inject_cnp_armed (cnp_armed), .inject_double (fault_double),
    .inject_location (fault_location), .inject_context_applied (context_applied),
    .inject_context_read (context_read), .inject_context_written (context_written),
    .inject_cnp_applied (cnp_applied), .inject_cnp_read (cnp_read), .inject_cnp_written (cnp_written)
  );

  // ------------------------------------------------------------------
  // Fault controller of the management block, armed directly
  // ------------------------------------------------------------------

  reg         arm_pending = 1'b0;
  reg         arm_request = 1'b0;
  reg  [27:0] arm_command = 28'd0;
  wire        context_armed, cnp_armed, fault_double;
  wire [12:0] fault_location;
  wire        context_applied, context_read, context_written;
  wire        cnp_applied, cnp_read, cnp_written;

  mgmt_inject fault (
    .clk (clk), .rst_n (rst_n),
    .arm_pending (arm_pending), .arm_request (arm_request), .arm_command (arm_command), .arm_finish (),
    .report_start (), .report_busy (1'b0), .report_data (),
    .context_armed (context_armed), .cnp_armed (cnp_armed), .pool_armed (), .crc_armed (),
    .fault_location (fault_location), .fault_qpn (), .fault_double (fault_double),
    .context_applied (context_applied), .context_read (context_read), .context_written (context_written),
    .cnp_applied (cnp_applied), .cnp_read (cnp_read), .cnp_written (cnp_written),
    .pool_applied (1'b0), .pool_location (13'd0), .crc_applied (2'b00), .crc_seq (24'd0)
  );

  localparam [1:0] FAULT_IDLE = 2'd0, FAULT_ARMED = 2'd1, FAULT_APPLIED = 2'd2, FAULT_OVERWRITTEN = 2'd3;

  integer applied_count = 0, cnp_applied_count = 0, parity_events = 0, events_before;
  integer flag_count = 0;
  reg [12:0]  flag_location = 13'd0;
  reg [12:0]  fault_loc;
  reg [127:0] fault_entry;

  always @(posedge clk) begin
    if (context_applied)
      applied_count = applied_count + 1;
    if (cnp_applied)
      cnp_applied_count = cnp_applied_count + 1;
    if (stat_event[144])
      parity_events = parity_events + 1;
    if (ecc_flag_valid) begin
      flag_count = flag_count + 1;
      flag_location = ecc_flag_location;
    end
  end

  task arm_fault;
    input        arm;
    input [1:0]  target;
    input        two_bits;
    input [23:0] value;
    begin
      @(posedge clk);
      arm_command <= {arm, two_bits, target, value};
      arm_request <= !arm_request;
      arm_pending <= 1'b1;
      @(posedge clk);
      arm_pending <= 1'b0;
      repeat (12) @(posedge clk);
    end
  endtask

  // ------------------------------------------------------------------
  // Pool stand-in: counts move at the end of the verdict cycle and room
  // follows one cycle later, as in the queue block
  // ------------------------------------------------------------------

  reg [8:0]  limit [0:63];
  reg [9:0]  pool_count [0:63];
  reg [10:0] pool_held [0:1];
  reg [8:0]  room_held [0:63];
  integer    link_cap = 444;

  genvar g;
  generate
    for (g = 0; g < 64; g = g + 1) begin : room_out
      assign queue_room[9*g +: 9] = room_held[g];
    end
  endgenerate

  function [8:0] room_of;
    input [8:0]  queue_limit;
    input [9:0]  count;
    input [10:0] held;
    integer own, shared, least;
    begin
      own    = queue_limit - count;
      shared = link_cap - held;
      least  = own < shared ? own : shared;
      room_of = least < 0 ? 9'd0 : least[8:0];
    end
  endfunction

  integer q;
  always @(posedge clk) begin
    for (q = 0; q < 64; q = q + 1)
      room_held[q] <= room_of(limit[q], pool_count[q], pool_held[q / 32]);
    if (vd_valid && vd_link) begin
      pool_count[vd_queue] <= pool_count[vd_queue] + vd_unit_count;
      pool_held[vd_queue[5]] <= pool_held[vd_queue[5]] + vd_unit_count;
    end
  end

  // ------------------------------------------------------------------
  // Reference model, run in issue order
  // ------------------------------------------------------------------

  reg [127:0] model_entry [0:4111];
  reg [15:0]  model_owed  [0:4111];
  reg [1:0]   model_ns    [0:1023];
  reg [255:0] model_row   [0:1023];
  reg [80:0]  model_host  [0:255];
  reg [15:0]  model_pkey  [0:15];
  reg [9:0]   model_count [0:63];
  reg [10:0]  model_held  [0:1];
  integer     model_stat  [0:127];
  integer     seen_stat   [0:127];

  function integer slot_of;
    input [12:0] loc;
    begin
      slot_of = loc[12] ? 4096 + loc[3:0] : loc[11:0];
    end
  endfunction

  function [8:0] hash0;
    input [23:0] qpn;
    hash0 = qpn[8:0] ^ qpn[17:9] ^ {3'b000, qpn[23:18]};
  endfunction

  function [8:0] hash1;
    input [23:0] qpn;
    hash1 = {qpn[4:0], qpn[8:5]} ^ qpn[17:9] ^ {qpn[23:18], qpn[23:21]};
  endfunction

  // a location the model treats as unreadable, and the ECC status that a
  // management edit of a damaged entry must report
  reg [12:0] hidden_loc = 13'h1FFE;
  reg [1:0]  injected_status = 2'd0;

  // valid copies of a QPN among its candidates
  function integer copies;
    input [23:0] qpn;
    integer way, slot;
    reg [12:0] loc;
    begin
      copies = 0;
      for (way = 0; way < 8; way = way + 1) begin
        loc = {1'b0, way[2], way[2] ? hash1(qpn) : hash0(qpn), way[1:0]};
        if (model_entry[slot_of(loc)][0] && model_entry[slot_of(loc)][24:1] == qpn)
          copies = copies + 1;
      end
      for (slot = 0; slot < 16; slot = slot + 1)
        if (model_entry[4096 + slot][0] && model_entry[4096 + slot][24:1] == qpn)
          copies = copies + 1;
    end
  endfunction

  // location of a QPN, or 13'h1FFF
  function [12:0] find;
    input [23:0] qpn;
    integer way, slot;
    reg [12:0] loc;
    begin
      find = 13'h1FFF;
      for (way = 7; way >= 0; way = way - 1) begin
        loc = {1'b0, way[2], way[2] ? hash1(qpn) : hash0(qpn), way[1:0]};
        if (model_entry[slot_of(loc)][0] && model_entry[slot_of(loc)][24:1] == qpn && loc != hidden_loc)
          find = loc;
      end
      if (find == 13'h1FFF)
        for (slot = 15; slot >= 0; slot = slot - 1)
          if (model_entry[4096 + slot][0] && model_entry[4096 + slot][24:1] == qpn)
            find = {9'b100000000, slot[3:0]};
    end
  endfunction

  function [127:0] make_entry;
    input [23:0] qpn, remote, psn, msn;
    input [3:0]  pkey_index;
    input [7:0]  host;
    input [5:0]  queue;
    make_entry = {9'd0, 1'b0, 1'b0, 2'd0, queue, host, pkey_index, msn, psn, remote, qpn, 1'b1};
  endfunction

  function [4:0] credit_of;
    input [8:0] units;
    begin
      if      (units >= 384) credit_of = 17;
      else if (units >= 256) credit_of = 16;
      else if (units >= 192) credit_of = 15;
      else if (units >= 128) credit_of = 14;
      else if (units >= 96)  credit_of = 13;
      else if (units >= 64)  credit_of = 12;
      else if (units >= 48)  credit_of = 11;
      else if (units >= 32)  credit_of = 10;
      else if (units >= 24)  credit_of = 9;
      else if (units >= 16)  credit_of = 8;
      else if (units >= 12)  credit_of = 7;
      else if (units >= 8)   credit_of = 6;
      else if (units >= 6)   credit_of = 5;
      else if (units >= 4)   credit_of = 4;
      else                   credit_of = units[4:0];
    end
  endfunction

  // expected outputs, in order
  reg [36:0]  expect_verdict [0:1023];
  integer     verdict_head = 0, verdict_tail = 0;
  reg [15:0]  expect_push [0:1023];
  integer     push_head = 0, push_tail = 0;
  reg [179:0] expect_ack [0:1023];
  integer     ack_head = 0, ack_tail = 0;
  reg [129:0] expect_mop;
  reg         mop_expected = 1'b0;
  reg         mop_check_data = 1'b0;

  // every verdict that owes pushes its location
  task owe;
    input integer slot;
    input [2:0]   port;
    input [1:0]   kind;
    input         duplicate;
    input [12:0]  loc;
    reg   [1:0]   old;
    begin
      old = model_owed[slot][2*port +: 2];
      expect_push[push_tail % 1024] = {port, loc};
      push_tail = push_tail + 1;
      if (!(duplicate && old[1]))
        model_owed[slot][2*port +: 2] = kind;
    end
  endtask

  task model_request;
    input [2:0]  port;
    input [2:0]  status;
    input [23:0] qpn, psn;
    input [7:0]  opcode;
    input [15:0] pkey;
    input        has_nsid;
    input [31:0] nsid;
    input [10:0] length;
    input        no_unit;
    input [9:0]  unit_first, unit_last;
    input [4:0]  unit_count;
    reg   [12:0] loc;
    reg   [127:0] e;
    reg   [23:0] distance;
    reg   [8:0]  room;
    reg          link, refused, fits, opcode_ok, in_write, send, ns_ok, message_end;
    integer      slot;
    begin
      link = 0;
      refused = 0;
      loc = find(qpn);
      slot = slot_of(loc);
      e = loc == 13'h1FFF ? 128'd0 : model_entry[slot];
      if (status != 0) begin
      end else if (opcode == 8'h11) begin
        model_stat[12*port + 10] = model_stat[12*port + 10] + 1;
      end else if (loc == 13'h1FFF) begin
        model_stat[12*port + 10] = model_stat[12*port + 10] + 1;
        model_stat[96] = model_stat[96] + 1;
      end else if (model_pkey[e[100:97]] != pkey) begin
        model_stat[12*port + 10] = model_stat[12*port + 10] + 1;
        model_stat[97] = model_stat[97] + 1;
      end else begin
        distance = psn - e[72:49];
        in_write = e[116:115] == 2'd1;
        send = opcode == 8'h04;
        opcode_ok = ((send && length <= 320) || opcode == 8'h06 || opcode == 8'h0A) && !in_write ||
                    (opcode == 8'h07 || opcode == 8'h08) && in_write;
        message_end = send || opcode == 8'h08 || opcode == 8'h0A;
        room = room_of(limit[e[114:109]], model_count[e[114:109]], model_held[e[114]]);
        fits = !no_unit && unit_count <= room;
        if (distance != 0 && !distance[23]) begin
          model_stat[12*port + 8] = model_stat[12*port + 8] + 1;
          if (!e[117]) begin
            e[117] = 1'b1;
            e[118] = 1'b0;
            owe(slot, port, 2'd2, 1'b0, loc);
          end
        end else if (distance != 0) begin
          model_stat[12*port + 7] = model_stat[12*port + 7] + 1;
          owe(slot, port, 2'd1, 1'b1, loc);
        end else if (!opcode_ok) begin
          model_stat[12*port + 10] = model_stat[12*port + 10] + 1;
          model_stat[101] = model_stat[101] + 1;
          if (!e[117]) begin
            e[117] = 1'b1;
            e[118] = 1'b1;
            owe(slot, port, 2'd2, 1'b0, loc);
          end
        end else if (!fits) begin
          model_stat[12*port + 9] = model_stat[12*port + 9] + 1;
          e[117] = 1'b1;
          owe(slot, port, 2'd3, 1'b0, loc);
        end else begin
          ns_ok = has_nsid && nsid == 0 ||
                  has_nsid && nsid == 32'hFFFFFFFF && model_host[e[108:101]][80] ||
                  has_nsid && nsid >= 1 && nsid <= 1024 && model_ns[nsid - 1][0] &&
                  model_ns[nsid - 1][1] == e[114] && model_row[nsid - 1][e[108:101]];
          link = 1;
          refused = send && !ns_ok;
          model_stat[12*port + 6] = model_stat[12*port + 6] + 1;
          if (refused)
            model_stat[100] = model_stat[100] + 1;
          e[72:49] = e[72:49] + 1;
          e[96:73] = e[96:73] + message_end;
          e[116:115] = (opcode == 8'h06 || opcode == 8'h07) ? 2'd1 : 2'd0;
          e[117] = 1'b0;
          model_count[e[114:109]] = model_count[e[114:109]] + unit_count;
          model_held[e[114]] = model_held[e[114]] + unit_count;
          owe(slot, port, 2'd1, 1'b0, loc);
        end
        model_entry[slot] = e;
      end
      expect_verdict[verdict_tail % 1024] = {link, refused, link ? e[114:109] : 6'd0,
                                             unit_first, unit_last, unit_count, 3'd0};
      verdict_tail = verdict_tail + 1;
    end
  endtask

  task model_ackread;
    input [2:0]  port;
    input [12:0] loc;
    reg   [127:0] e;
    reg   [1:0]  old;
    reg   [2:0]  kind;
    reg   [8:0]  room;
    integer      slot;
    begin
      slot = slot_of(loc);
      if (loc[12] && loc[11:4] != 8'd0 || !model_entry[slot][0]) begin
        kind = 3'd5;
        e = 128'd0;
        old = 2'd0;
      end else begin
        e = model_entry[slot];
        old = model_owed[slot][2*port +: 2];
        model_owed[slot][2*port +: 2] = 2'd0;
        kind = old == 2'd1 ? 3'd1 : old == 2'd2 ? (e[118] ? 3'd3 : 3'd2) : old == 2'd3 ? 3'd4 : 3'd0;
      end
      room = room_of(limit[e[114:109]], model_count[e[114:109]], model_held[e[114]]);
      expect_ack[ack_tail % 1024] = {port, kind,
                                     old == 2'd1 ? e[72:49] - 24'd1 : e[72:49], e[96:73], e[48:25],
                                     model_pkey[e[100:97]], credit_of(room), model_host[e[108:101]][79:0],
                                     kind == 3'd5};
      ack_tail = ack_tail + 1;
    end
  endtask

  // management edit, modelled at its grant
  task model_mgmt;
    reg [127:0] old, result;
    reg [1:0]   status;
    integer     slot, slot2, p;
    reg         bad;
    begin
      status = 2'd0;
      result = 128'd0;
      slot = slot_of(mop_index);
      slot2 = slot_of(mop_index2);
      if (mop_table == 0) begin
        bad = (mop_index[12] && mop_index[11:4] != 0) || mop_code > 4;
        old = bad ? 128'd0 : model_entry[slot];
        if (bad)
          status = 2'd3;
        else case (mop_code)
          0: begin
            result = old;
            status = injected_status;
          end
          1: begin
            result = old;
            if (old[0] && injected_status != 2'd2)
              status = 2'd3;
            else begin
              model_entry[slot] = mop_data;
              model_owed[slot] = 16'd0;
            end
          end
          2: begin
            result = old;
            if (|mop_mask[24:0])
              status = 2'd3;
            else
              model_entry[slot] = (old & ~mop_mask) | (mop_data & mop_mask);
          end
          3: begin
            model_entry[slot] = 128'd0;
            model_owed[slot] = 16'd0;
            result = old;
            status = injected_status;
          end
          4: begin
            result = old;
            if ((mop_index2[12] && mop_index2[11:4] != 0) ||
                (!mop_index[12] && !mop_index2[12] && mop_index[11] == mop_index2[11]) ||
                !old[0] || model_entry[slot2][0])
              status = 2'd3;
            else begin
              for (p = 0; p < 8; p = p + 1)
                if (model_owed[slot][2*p +: 2] != 2'd0) begin
                  expect_push[push_tail % 1024] = {p[2:0], mop_index2};
                  push_tail = push_tail + 1;
                end
              model_entry[slot2] = old;
              model_owed[slot2] = model_owed[slot];
              model_entry[slot] = 128'd0;
              model_owed[slot] = 16'd0;
            end
          end
        endcase
      end else if (mop_code > 1) begin
        status = 2'd3;
      end else case (mop_table)
        1: if (mop_index >= 1024) status = 3;
           else if (mop_code == 0) result = {126'd0, model_ns[mop_index]};
           else model_ns[mop_index] = mop_data[1:0];
        2: if (mop_index >= 2048) status = 3;
           else if (mop_code == 0) result = mop_index[0] ? model_row[mop_index[10:1]][255:128] :
                                                           model_row[mop_index[10:1]][127:0];
           else if (mop_index[0]) model_row[mop_index[10:1]][255:128] = mop_data;
           else model_row[mop_index[10:1]][127:0] = mop_data;
        3: if (mop_index >= 256) status = 3;
           else if (mop_code == 0) result = {47'd0, model_host[mop_index]};
           else model_host[mop_index] = mop_data[80:0];
        4: if (mop_index >= 16) status = 3;
           else if (mop_code == 0) result = {112'd0, model_pkey[mop_index]};
           else model_pkey[mop_index] = mop_data[15:0];
        default: status = 3;
      endcase
      expect_mop = {status, result};
      mop_check_data = (mop_table == 0 || mop_code == 0) && injected_status != 2'd2;
      mop_expected = 1'b1;
    end
  endtask

  // ------------------------------------------------------------------
  // Issue order: the grant decides, so the model follows it
  // ------------------------------------------------------------------

  integer port;
  always @(posedge clk) begin
    for (port = 0; port < 8; port = port + 1) begin
      if (desc_valid[port] && desc_ready[port])
        model_request(port, desc_status[3*port +: 3], desc_qpn[24*port +: 24], desc_psn[24*port +: 24],
                      desc_opcode[8*port +: 8], desc_pkey[16*port +: 16], desc_has_nsid[port],
                      desc_nsid[32*port +: 32], desc_length[11*port +: 11], desc_no_unit[port],
                      desc_unit_first[10*port +: 10], desc_unit_last[10*port +: 10],
                      desc_unit_count[5*port +: 5]);
      if (ackrd_valid[port] && ackrd_ready[port])
        model_ackread(port, ackrd_loc[13*port +: 13]);
    end
    if (dut.grant[16] && mop_valid)
      model_mgmt;
  end

  // ------------------------------------------------------------------
  // Output checks
  // ------------------------------------------------------------------

  reg [36:0]  got_verdict;
  reg [179:0] want_ack;
  integer     index;

  always @(posedge clk) begin
    if (vd_valid) begin
      got_verdict = {vd_link, vd_link && vd_refused, vd_link ? vd_queue : 6'd0, vd_unit_first, vd_unit_last,
                     vd_unit_count, 3'd0};
      check(verdict_head < verdict_tail, "verdict expected");
      check(got_verdict == expect_verdict[verdict_head % 1024], "verdict");
      if (got_verdict != expect_verdict[verdict_head % 1024] && failed < 40)
        $display("  verdict got %h want %h", got_verdict, expect_verdict[verdict_head % 1024]);
      verdict_head = verdict_head + 1;
    end
    for (index = 0; index < 8; index = index + 1)
      if (resp_push[index]) begin
        check(push_head < push_tail, "push expected");
        check({index[2:0], resp_loc} == expect_push[push_head % 1024], "push");
        push_head = push_head + 1;
      end
    if (ackres_valid || ackres_hit != 8'd0)
      check(ackres_hit == (ackres_valid ? 8'd1 << ackres_port : 8'd0), "ack hit by port");
    if (ackres_valid) begin
      want_ack = expect_ack[ack_head % 1024];
      check(ack_head < ack_tail, "ack result expected");
      check(ackres_port == want_ack[179:177] && ackres_kind == want_ack[176:174], "ack kind");
      if (!want_ack[0])
        check({ackres_psn, ackres_msn, ackres_dqpn, ackres_pkey, ackres_credit,
               ackres_dst_ip, ackres_dst_mac} == want_ack[173:1], "ack fields");
      if (!want_ack[0] && {ackres_psn, ackres_msn, ackres_dqpn, ackres_pkey, ackres_credit,
          ackres_dst_ip, ackres_dst_mac} != want_ack[173:1] && failed < 40)
        $display("  ack got %h want %h", {ackres_psn, ackres_msn, ackres_dqpn, ackres_pkey, ackres_credit,
          ackres_dst_ip, ackres_dst_mac}, want_ack[173:1]);
      ack_head = ack_head + 1;
    end
    if (mop_done) begin
      check(mop_expected, "mop expected");
      check(mop_status == expect_mop[129:128] && (mop_rdata == expect_mop[127:0] || !mop_check_data),
            "mop result");
      if ((mop_status != expect_mop[129:128] || mop_check_data && mop_rdata != expect_mop[127:0]) && failed < 40)
        $display("  mop %0d.%0d %h got %h want %h", mop_table, mop_code, mop_index, {mop_status, mop_rdata}, expect_mop);
      mop_expected = 1'b0;
    end
    for (index = 0; index < 128; index = index + 1)
      if (stat_event[index])
        seen_stat[index] = seen_stat[index] + 1;
  end

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  // one outstanding descriptor per port, held until its handshake
  task present;
    input [2:0]  p;
    input [2:0]  status;
    input [23:0] qpn, psn;
    input [7:0]  opcode;
    input [15:0] pkey;
    input        has_nsid;
    input [31:0] nsid;
    input [10:0] length;
    input        no_unit;
    input [4:0]  unit_count;
    begin
      desc_status[3*p +: 3]     <= status;
      desc_qpn[24*p +: 24]      <= qpn;
      desc_psn[24*p +: 24]      <= psn;
      desc_opcode[8*p +: 8]     <= opcode;
      desc_pkey[16*p +: 16]     <= pkey;
      desc_has_nsid[p]          <= has_nsid;
      desc_nsid[32*p +: 32]     <= nsid;
      desc_length[11*p +: 11]   <= length;
      desc_no_unit[p]           <= no_unit;
      desc_unit_first[10*p +: 10] <= $random;
      desc_unit_last[10*p +: 10]  <= $random;
      desc_unit_count[5*p +: 5] <= unit_count;
      desc_valid[p]             <= 1'b1;
    end
  endtask

  // drop valid after each handshake
  integer drop;
  always @(posedge clk)
    for (drop = 0; drop < 8; drop = drop + 1) begin
      if (desc_valid[drop] && desc_ready[drop])
        desc_valid[drop] <= 1'b0;
      if (ackrd_valid[drop] && ackrd_ready[drop])
        ackrd_valid[drop] <= 1'b0;
    end

  task mgmt;
    input [2:0]   table_id, code;
    input [12:0]  index, index2;
    input [127:0] data, mask;
    begin
      @(posedge clk);
      mop_table  <= table_id;
      mop_code   <= code;
      mop_index  <= index;
      mop_index2 <= index2;
      mop_data   <= data;
      mop_mask   <= mask;
      mop_valid  <= 1'b1;
      @(posedge clk);
      while (!mop_done)
        @(posedge clk);
      mop_valid <= 1'b0;
      // the entry is written at the edge that takes mop_done
      #1;
    end
  endtask

  // the QPs of the test, with two that collide in half 0
  reg [23:0] qp_qpn   [0:7];
  reg [12:0] qp_loc   [0:7];
  integer    n;

  initial begin
    qp_qpn[0] = 24'h012345; qp_loc[0] = 13'h0B2E;           // half 1, the worked example
    qp_qpn[1] = 24'h000123; qp_loc[1] = 13'h048C;           // half 0, way 0
    qp_qpn[2] = 24'hABCDEF; qp_loc[2] = 13'h1005;           // stash slot 5
    qp_qpn[3] = 24'h000322; qp_loc[3] = {2'b00, hash0(24'h000322), 2'd1}; // same half-0 bucket as 0x000123
    qp_qpn[4] = 24'h100000; qp_loc[4] = {2'b00, hash0(24'h100000), 2'd2};
    qp_qpn[5] = 24'h7F0F0F; qp_loc[5] = {2'b01, hash1(24'h7F0F0F), 2'd3};
    qp_qpn[6] = 24'h000777; qp_loc[6] = 13'h100C;           // stash slot 12
    qp_qpn[7] = 24'h5A5A5A; qp_loc[7] = 13'h1FFF;           // never inserted
  end

  // a request near the QP's expected PSN, with mostly legal opcodes
  task random_request;
    input [2:0] p;
    reg   [23:0] qpn, psn;
    reg   [12:0] loc;
    reg   [127:0] e;
    reg   [7:0]  opcode;
    integer      pick, r;
    begin
      pick = {$random} % 8;
      qpn = qp_qpn[pick];
      loc = find(qpn);
      e = loc == 13'h1FFF ? 128'd0 : model_entry[slot_of(loc)];
      r = {$random} % 100;
      psn = e[72:49] + (r < 65 ? 0 : r < 80 ? -1 - {$random} % 3 : r < 95 ? 1 + {$random} % 3 : $random);
      r = {$random} % 100;
      if (e[116:115] == 2'd1)
        opcode = r < 45 ? 8'h07 : r < 90 ? 8'h08 : r < 95 ? 8'h04 : 8'h06;
      else
        opcode = r < 50 ? 8'h04 : r < 70 ? 8'h06 : r < 90 ? 8'h0A : r < 94 ? 8'h07 : r < 97 ? 8'h01 : 8'h11;
      r = {$random} % 100;
      present(p, r < 95 ? 3'd0 : 1 + {$random} % 4, qpn, psn, opcode,
              r < 2 ? 16'h0BAD : model_pkey[e[100:97]],
              ({$random} % 10) != 0, {$random} % 8 == 0 ? 32'd2000 : 1 + {$random} % 4,
              opcode == 8'h04 ? 64 + {$random} % 300 : 11'd1024,
              {$random} % 50 == 0, {$random} % 6);
    end
  endtask

  integer step, wait_slots, worst_wait;
  integer accepted, duplicates, ahead, no_room, dropped;
  reg [127:0] word;
  integer     flags;
  integer     pushes;
  integer     cycle = 0, mgmt_issue = 0, request_issue = 0;
  reg [63:0]  offsets = 64'd0;

  // issue cycles of the last management edit and the last port 5 request
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (dut.grant[16] && mop_valid)
      mgmt_issue = cycle;
    if (dut.grant[5] && desc_valid[5])
      request_issue = cycle;
  end
  reg [143:0] stored;

  // drive all inputs for a number of cycles
  task traffic;
    input integer cycles;
    input integer load;
    integer c, p;
    begin
      for (c = 0; c < cycles; c = c + 1) begin
        @(posedge clk);
        for (p = 0; p < 8; p = p + 1) begin
          if (!desc_valid[p] && {$random} % 100 < load)
            random_request(p);
          if (!ackrd_valid[p] && {$random} % 100 < load / 4) begin
            ackrd_loc[13*p +: 13] <= find(qp_qpn[{$random} % 8]);
            ackrd_valid[p] <= 1'b1;
          end
        end
      end
    end
  endtask

  // let the pipeline empty, then empty the queues in the pool and the model
  task drain;
    integer d;
    begin
      @(posedge clk);
      while (desc_valid != 8'd0 || ackrd_valid != 8'd0)
        @(posedge clk);
      repeat (24) @(posedge clk);
      for (d = 0; d < 64; d = d + 1) begin
        pool_count[d] = 10'd0;
        model_count[d] = 10'd0;
      end
      pool_held[0] = 11'd0;
      pool_held[1] = 11'd0;
      model_held[0] = 11'd0;
      model_held[1] = 11'd0;
      repeat (4) @(posedge clk);
    end
  endtask

  // one capsule at the expected PSN, checked at its verdict
  task capsule;
    input [2:0]      p;
    input [23:0]     qpn;
    input            has_nsid;
    input [31:0]     nsid;
    input            want_link;
    input            want_refused;
    input [8*40-1:0] name;
    reg   [127:0]    e;
    begin
      e = model_entry[slot_of(find(qpn))];
      present(p, 0, qpn, e[72:49], 8'h04, model_pkey[e[100:97]], has_nsid, nsid, 64, 0, 1);
      @(posedge clk);
      while (!vd_valid)
        @(posedge clk);
      check(vd_link == want_link && (vd_refused == want_refused || !want_link), name);
      if (vd_link != want_link || want_link && vd_refused != want_refused)
        $display("  link %b refused %b queue %0d, entry %h", vd_link, vd_refused, vd_queue, e);
      repeat (12) @(posedge clk);
    end
  endtask

  // the kind of an ACK read on one port
  task ack_kind;
    input [2:0]      p;
    input [23:0]     qpn;
    input [2:0]      want;
    input [8*40-1:0] name;
    begin
      ackrd_loc[13*p +: 13] <= find(qpn);
      ackrd_valid[p] <= 1'b1;
      @(posedge clk);
      while (!ackres_valid)
        @(posedge clk);
      check(ackres_kind == want, name);
      repeat (4) @(posedge clk);
    end
  endtask

  // an edit with requests and ACK reads of the same QP issued right behind it
  task edit_then_requests;
    input [2:0]   code;
    input [12:0]  index, index2;
    input [127:0] data, mask;
    input [23:0]  qpn;
    reg   [12:0]  loc;
    reg   [23:0]  psn;
    integer       p;
    begin
      drain;
      mop_table  <= 3'd0;
      mop_code   <= code;
      mop_index  <= index;
      mop_index2 <= index2;
      mop_data   <= data;
      mop_mask   <= mask;
      mop_valid  <= 1'b1;
      @(posedge clk);
      while (!dut.grant[16])
        @(posedge clk);
      loc = find(qpn);
      psn = loc == 13'h1FFF ? 24'd0 : model_entry[slot_of(loc)][72:49];
      for (p = 0; p < 4; p = p + 1) begin
        present(p, 0, qpn, psn + (p == 2 ? 24'd2 : p == 3 ? 24'd1 : 24'd0), 8'h0A, 16'h8001, 0, 0, 1024, 0, 1);
        ackrd_loc[13*(p+4) +: 13] <= find(qpn);
        ackrd_valid[p+4] <= 1'b1;
      end
      @(posedge clk);
      while (!mop_done)
        @(posedge clk);
      check(mop_status == 2'd0, "edit under traffic carried out");
      mop_valid <= 1'b0;
      drain;
    end
  endtask

  // SECDED split against the shared decoder
  reg  [71:0] ecc_word;
  wire [6:0]  split_syndrome;
  wire        split_parity;
  wire [63:0] split_data, shared_data;
  wire        split_corrected, split_uncorrectable, shared_corrected, shared_uncorrectable;
  wire [7:0]  ecc_check;
  reg  [63:0] ecc_data;

  secded72_enc ecc_encoder (.data(ecc_data), .check(ecc_check));
  ctx_syndrome split_front (.word(ecc_word), .syndrome(split_syndrome), .parity_error(split_parity));
  ctx_correct  split_back (.data(ecc_word[63:0]), .syndrome(split_syndrome), .parity_error(split_parity),
                           .data_out(split_data), .corrected(split_corrected),
                           .uncorrectable(split_uncorrectable));
  secded72_dec shared (.data(ecc_word[63:0]), .check(ecc_word[71:64]), .data_out(shared_data),
                       .corrected(shared_corrected), .uncorrectable(shared_uncorrectable));

  integer bit_a, bit_b, trial, mismatches;

  initial begin
    for (n = 0; n < 64; n = n + 1) begin
      limit[n] = 9'd400;
      pool_count[n] = 10'd0;
      model_count[n] = 10'd0;
    end
    limit[9] = 9'd7;
    pool_held[0] = 0; pool_held[1] = 0; model_held[0] = 0; model_held[1] = 0;
    for (n = 0; n < 4112; n = n + 1) begin
      model_entry[n] = 128'd0;
      model_owed[n] = 16'd0;
    end
    for (n = 0; n < 1024; n = n + 1) begin
      model_ns[n] = 2'd0;
      model_row[n] = 256'd0;
    end
    for (n = 0; n < 256; n = n + 1)
      model_host[n] = 81'd0;
    for (n = 0; n < 16; n = n + 1)
      model_pkey[n] = 16'd0;
    for (n = 0; n < 128; n = n + 1) begin
      model_stat[n] = 0;
      seen_stat[n] = 0;
    end

    // SECDED split: every single error, then random double errors
    mismatches = 0;
    for (trial = 0; trial < 4; trial = trial + 1) begin
      ecc_data = {$random, $random};
      #1;
      for (bit_a = -1; bit_a < 72; bit_a = bit_a + 1) begin
        ecc_word = {ecc_check, ecc_data};
        if (bit_a >= 0)
          ecc_word[bit_a] = ~ecc_word[bit_a];
        #1;
        if (split_data != shared_data || split_corrected != shared_corrected ||
            split_uncorrectable != shared_uncorrectable || split_data != ecc_data)
          mismatches = mismatches + 1;
      end
      for (bit_a = 0; bit_a < 72; bit_a = bit_a + 7)
        for (bit_b = bit_a + 1; bit_b < 72; bit_b = bit_b + 5) begin
          ecc_word = {ecc_check, ecc_data};
          ecc_word[bit_a] = ~ecc_word[bit_a];
          ecc_word[bit_b] = ~ecc_word[bit_b];
          #1;
          if (split_data != shared_data || split_corrected != shared_corrected ||
              split_uncorrectable != shared_uncorrectable || !split_uncorrectable)
            mismatches = mismatches + 1;
        end
    end
    check(mismatches == 0, "secded split equals shared decoder");

    // reset, then wait out the sweep
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);
    desc_valid[0] <= 1'b1;
    desc_status[2:0] <= 3'd1;
    @(posedge clk);
    check(desc_ready == 8'd0, "no grant during the sweep");
    step = 0;
    while (!desc_ready[0] && step < 5000) begin
      @(posedge clk);
      step = step + 1;
    end
    check(step > 4000 && step < 4200, "sweep length");

    // tables: the worked example of the interface document
    word = make_entry(24'h012345, 24'h000456, 24'h000100, 24'd0, 4'd2, 8'd3, 6'd5);
    check(word == {32'h0000A064, 32'h00000000, 32'h02000008, 32'hAC02468B}, "entry layout example");
    mgmt(4, 1, 2, 0, 128'h0000_0000_0000_0000_0000_0000_0000_8001, 0);
    mgmt(4, 1, 5, 0, 128'h0000_0000_0000_0000_0000_0000_0000_8005, 0);
    mgmt(3, 1, 3, 0, {48'd0, 32'h0A000003, 48'h020000000003}, 0);
    mgmt(3, 1, 7, 0, {48'd0, 32'h0A000007, 48'h020000000007}, 0);
    mgmt(1, 1, 0, 0, 128'd1, 0);                // NSID 1 on link 0
    mgmt(1, 1, 1, 0, 128'd3, 0);                // NSID 2 on link 1
    mgmt(1, 1, 2, 0, 128'd1, 0);                // NSID 3 on link 0
    mgmt(2, 1, 0, 0, 128'h88, 0);               // NSID 1: hosts 3 and 7
    mgmt(2, 1, 2, 0, 128'h08, 0);               // NSID 2: host 3
    mgmt(2, 1, 5, 0, 128'h1, 0);                // NSID 3: host 128 only
    mgmt(4, 0, 2, 0, 0, 0);
    mgmt(2, 0, 0, 0, 0, 0);
    mgmt(4, 1, 16, 0, 0, 0);                    // bad index
    mgmt(0, 4, 13'h048C, 13'h0490, 0, 0);       // move within half 0 refused

    // insert the QPs
    for (n = 0; n < 7; n = n + 1)
      mgmt(0, 1, qp_loc[n], 0,
           make_entry(qp_qpn[n], 24'h000400 + n, n == 0 ? 24'h000100 : 24'hFFFFF0 + n, 24'd0,
                      n % 2 == 0 ? 4'd2 : 4'd5, n % 2 == 0 ? 8'd3 : 8'd7,
                      n == 3 ? 6'd9 : n == 5 ? 6'd40 : n), 0);
    for (n = 0; n < 7; n = n + 1)
      mgmt(0, 0, qp_loc[n], 0, 0, 0);

    // worked example: an accept of PSN 0x100 on port 2 and the ACK read
    present(2, 0, 24'h012345, 24'h000100, 8'h04, 16'h8001, 1, 1, 64, 0, 1);
    repeat (20) @(posedge clk);
    ackrd_loc[13*2 +: 13] <= find(24'h012345);
    ackrd_valid[2] <= 1'b1;
    @(posedge clk);
    while (!ackres_valid)
      @(posedge clk);
    #1;
    check(ackres_kind == 3'd1 && ackres_psn == 24'h000100 && ackres_msn == 24'd1 &&
          ackres_dqpn == 24'h000400 && ackres_dst_mac == 48'h020000000003, "worked example ack");
    $display("  example ack kind %0d psn %h msn %h dqpn %h mac %h", ackres_kind, ackres_psn, ackres_msn,
             ackres_dqpn, ackres_dst_mac);

    // one QP from every port at once, at every spacing the arbiter gives
    for (step = 0; step < 40; step = step + 1) begin
      @(posedge clk);
      for (n = 0; n < 8; n = n + 1)
        if (!desc_valid[n])
          present(n, 0, 24'h000123, model_entry[slot_of(13'h048C)][72:49] + n % 3, 8'h0A, 16'h8005, 0, 0,
                  1024, 0, 1);
    end
    drain;

    // mixed traffic with edits in mid-stream
    for (step = 0; step < 90; step = step + 1) begin
      if (step % 9 == 8)
        drain;
      else fork
        traffic(70, 70);
        begin
          repeat ({$random} % 40) @(posedge clk);
          n = step % 7;
          case (step % 9)
            0: mgmt(0, 2, find(qp_qpn[n]), 0, {19'd0, 8'd7, 101'd0}, {19'd0, 8'hFF, 101'd0});
            1, 5: begin
              // away to the stash or the other half, and back home
              if (find(qp_qpn[n]) == qp_loc[n])
                mgmt(0, 4, qp_loc[n], qp_loc[n][12] ? {2'b01, hash1(qp_qpn[n]), 2'd0} : 13'h100F, 0, 0);
              else if (find(qp_qpn[n]) != 13'h1FFF)
                mgmt(0, 4, find(qp_qpn[n]), qp_loc[n], 0, 0);
            end
            2: mgmt(0, 0, find(qp_qpn[n]) == 13'h1FFF ? qp_loc[n] : find(qp_qpn[n]), 0, 0, 0);
            3: begin
              // tear a QP down and put it back in place
              mgmt(0, 3, find(qp_qpn[n]) == 13'h1FFF ? qp_loc[n] : find(qp_qpn[n]), 0, 0, 0);
              mgmt(0, 1, qp_loc[n], 0, make_entry(qp_qpn[n], 24'h000400 + n, 24'h000200, 24'd0,
                                                  4'd2, 8'd3, n == 3 ? 6'd9 : n), 0);
            end
            4: mgmt(4, 1, 5, 0, {112'd0, step[0] ? 16'h8005 : 16'h8006}, 0);
            6: begin
              // a move to a bucket the QP does not hash to hides it, then it comes back
              if (find(qp_qpn[n]) == qp_loc[n] && !qp_loc[n][12]) begin
                mgmt(0, 4, qp_loc[n], {1'b0, ~qp_loc[n][11], ~hash1(qp_qpn[n]), 2'd3}, 0, 0);
                mgmt(0, 4, {1'b0, ~qp_loc[n][11], ~hash1(qp_qpn[n]), 2'd3}, qp_loc[n], 0, 0);
              end
            end
            7: mgmt(2, 1, 2 * ({$random} % 3) + 1, 0, {$random, $random, $random, $random}, 0);
          endcase
        end
      join
    end
    drain;

    // edits with traffic of the same QP right behind them
    if (find(24'h012345) != 13'h1FFF && find(24'h012345) != 13'h0B2E)
      mgmt(0, 4, find(24'h012345), 13'h0B2E, 0, 0);
    edit_then_requests(4, 13'h0B2E, 13'h02BF, 0, 0, 24'h012345);   // to a bucket it does not hash to
    edit_then_requests(4, 13'h02BF, 13'h0B2E, 0, 0, 24'h012345);   // and back
    edit_then_requests(4, 13'h0B2E, 13'h100E, 0, 0, 24'h012345);   // to the stash
    edit_then_requests(4, 13'h100E, 13'h0B2E, 0, 0, 24'h012345);   // and back
    edit_then_requests(3, 13'h0B2E, 0, 0, 0, 24'h012345);          // invalidate
    edit_then_requests(1, 13'h0B2E, 0,
                       make_entry(24'h012345, 24'h000456, 24'h000300, 24'd0, 4'd2, 8'd3, 6'd5), 0,
                       24'h012345);                                 // write it back
    edit_then_requests(2, 13'h0B2E, 0, {55'd0, 24'h000310, 49'd0}, {55'd0, 24'hFFFFFF, 49'd0},
                       24'h012345);                                 // new PSN by masked write
    edit_then_requests(2, 13'h0B2E, 0, {13'd0, 6'd9, 109'd0}, {13'd0, 6'h3F, 109'd0},
                       24'h012345);                                 // new queue by masked write
    edit_then_requests(0, 13'h0B2E, 0, 0, 0, 24'h012345);          // plain read

    // A QPN stored twice takes the first copy in the order half 0, half 1,
    // stash, with no ECC flag. The stash copy must keep its old PSN.
    drain;
    mgmt(0, 1, 13'h1003, 0, model_entry[slot_of(find(24'h012345))], 0);
    word = model_entry[slot_of(13'h1003)];
    flags = 0;
    present(3, 0, 24'h012345, word[72:49], 8'h0A, 16'h8001, 0, 0, 1024, 0, 1);
    repeat (30) begin
      @(posedge clk);
      flags = flags + ecc_flag_valid;
    end
    check(flags == 0, "stored twice not flagged");
    mgmt(0, 0, 13'h1003, 0, 0, 0);
    check(mop_rdata == word, "stash copy left alone");
    check(model_entry[slot_of(13'h0B2E)][72:49] == word[72:49] + 24'd1, "half 1 copy advanced");
    mgmt(0, 3, 13'h1003, 0, 0, 0);

    // management under full load waits a bounded number of slots
    worst_wait = 0;
    for (step = 0; step < 20; step = step + 1) begin
      fork
        traffic(120, 100);
        begin
          repeat (10) @(posedge clk);
          mop_table <= 3'd4; mop_code <= 3'd0; mop_index <= 13'd2;
          mop_valid <= 1'b1;
          wait_slots = 0;
          @(posedge clk);
          while (!dut.grant[16]) begin
            @(posedge clk);
            wait_slots = wait_slots + 1;
          end
          while (!mop_done)
            @(posedge clk);
          mop_valid <= 1'b0;
          if (wait_slots > worst_wait)
            worst_wait = wait_slots;
        end
      join
      drain;
    end
    // 16 slots of three cycles, the input register and up to two cycles to the next pick
    check(worst_wait <= 51, "management grant within 16 slots");
    $display("  worst management wait %0d cycles", worst_wait);

    // ECC: one flipped bit is corrected and written back
    check(qp_loc[3][10:2] == 9'h123, "collision of the test QPs");
    if (find(24'h000123) != 13'h1FFF)
      mgmt(0, 3, find(24'h000123), 0, 0, 0);
    mgmt(0, 1, 13'h048C, 0, make_entry(24'h000123, 24'h000401, 24'h000300, 24'd0, 4'd5, 8'd7, 6'd1), 0);
    n = find(24'h000123);
    stored = dut.way_column[0].ram.mem[9'h123];
    dut.way_column[0].ram.mem[9'h123] = stored ^ (144'd1 << 60);
    present(1, 0, 24'h000123, model_entry[slot_of(n)][72:49], 8'h0A, 16'h8005, 0, 0, 1024, 0, 0);
    repeat (30) @(posedge clk);
    check(dut.way_column[0].ram.mem[9'h123][63:0] == model_entry[slot_of(n)][63:0], "single error written back");
    check(seen_stat[98] == 1, "single error counted");
    model_stat[98] = 1;

    // two flipped bits in the low word: the tag cannot be trusted
    stored = dut.way_column[0].ram.mem[9'h123];
    dut.way_column[0].ram.mem[9'h123] = stored ^ (144'd3 << 30);
    hidden_loc = 13'h048C;
    present(1, 0, 24'h000123, model_entry[slot_of(n)][72:49], 8'h0A, 16'h8005, 0, 0, 1024, 0, 0);
    fork
      begin
        @(posedge clk);
        while (!ecc_flag_valid)
          @(posedge clk);
        check(ecc_flag_location == 13'h048C, "double error flagged");
      end
      repeat (30) @(posedge clk);
    join
    model_stat[99] = model_stat[99] + 1;
    dut.way_column[0].ram.mem[9'h123] = stored;
    hidden_loc = 13'h1FFE;
    drain;

    // NSID 0 always passes, 0xFFFFFFFF only for a host with the broadcast
    // bit, and any other NSID outside 1 to 1,024 is refused
    drain;
    mgmt(3, 1, 7, 0, {47'd0, 1'b1, 32'h0A000007, 48'h020000000007}, 0);
    mgmt(3, 0, 7, 0, 0, 0);
    check(mop_rdata[80] == 1'b1, "host broadcast bit read back");
    mgmt(3, 0, 3, 0, 0, 0);
    check(mop_rdata[80] == 1'b0, "host without broadcast bit");
    // hosts 3 and 7, idle message state, no NAK sent
    mgmt(0, 2, find(24'h012345), 0, {19'd0, 8'd3, 101'd0}, {9'd0, 4'hF, 6'd0, 8'hFF, 101'd0});
    mgmt(0, 2, find(24'h000123), 0, {19'd0, 8'd7, 101'd0}, {9'd0, 4'hF, 6'd0, 8'hFF, 101'd0});
    mgmt(0, 2, find(24'h000322), 0, 128'd0, {9'd0, 4'hF, 115'd0});
    drain;
    capsule(0, 24'h012345, 1, 32'h00000000, 1, 0, "NSID 0 passes");
    capsule(1, 24'h012345, 1, 32'hFFFFFFFF, 1, 1, "broadcast NSID refused without bit");
    capsule(2, 24'h000123, 1, 32'hFFFFFFFF, 1, 0, "broadcast NSID passes with bit");
    capsule(3, 24'h012345, 1, 32'd1025, 1, 1, "NSID 1025 refused");
    capsule(4, 24'h012345, 1, 32'h80000001, 1, 1, "NSID 0x80000001 refused");
    capsule(5, 24'h012345, 0, 32'd0, 1, 1, "capsule without NSID refused");
    mgmt(3, 1, 7, 0, {47'd0, 1'b0, 32'h0A000007, 48'h020000000007}, 0);
    capsule(6, 24'h000123, 1, 32'hFFFFFFFF, 1, 1, "broadcast bit withdrawn");
    drain;

    // A no-room verdict owes an RNR NAK on every resend and pushes each time.
    // It still silences the packets behind it.
    // Random traffic before may have left a response owed on these ports.
    for (trial = 0; trial < 2; trial = trial + 1) begin
      ackrd_loc[13*trial +: 13] <= find(24'h000322);
      ackrd_valid[trial] <= 1'b1;
      @(posedge clk);
      while (!ackres_valid)
        @(posedge clk);
      repeat (4) @(posedge clk);
    end
    n = model_entry[slot_of(find(24'h000322))][114:109];
    limit[n] = 9'd0;
    repeat (4) @(posedge clk);
    pushes = push_tail;
    capsule(0, 24'h000322, 1, 32'd1, 0, 0, "no room");
    ack_kind(0, 24'h000322, 3'd4, "first RNR NAK");
    capsule(0, 24'h000322, 1, 32'd1, 0, 0, "no room again");
    capsule(1, 24'h000322, 1, 32'd1, 0, 0, "no room on a second port");
    ack_kind(0, 24'h000322, 3'd4, "second RNR NAK");
    ack_kind(1, 24'h000322, 3'd4, "RNR NAK on the second port");
    check(push_tail - pushes == 3, "one push per RNR");
    word = model_entry[slot_of(find(24'h000322))];
    present(2, 0, 24'h000322, word[72:49] + 24'd1, 8'h04, model_pkey[word[100:97]], 1, 1, 64, 0, 1);
    repeat (20) @(posedge clk);
    check(push_tail - pushes == 3, "packet behind an RNR silent");
    limit[n] = 9'd400;
    repeat (4) @(posedge clk);
    capsule(0, 24'h000322, 1, 32'd1, 1, 0, "accepted once room is back");
    ack_kind(0, 24'h000322, 3'd1, "ACK after the RNR episode");
    drain;

    // a write onto a valid entry is refused and changes nothing
    n = find(24'h000123);
    word = model_entry[slot_of(n)];
    mgmt(0, 1, n, 0, make_entry(24'h000999, 24'h000999, 24'd0, 24'd0, 4'd2, 8'd3, 6'd2), 0);
    check(mop_status == 2'd3, "write onto a valid entry refused");
    mgmt(0, 0, n, 0, 0, 0);
    check(mop_rdata == word, "refused write left the entry");
    capsule(0, 24'h000123, 1, 32'd1, 1, 0, "QP still served after refused write");
    drain;

    // Invalidate reports a corrected single-bit error (status 1) and an
    // uncorrectable one (status 2), and writes the entry invalid either way.
    for (trial = 0; trial < 2; trial = trial + 1) begin
      if (find(24'h000123) != 13'h048C) begin
        mgmt(0, 3, find(24'h000123), 0, 0, 0);
        mgmt(0, 1, 13'h048C, 0, make_entry(24'h000123, 24'h000401, 24'h000500, 24'd0, 4'd5, 8'd7, 6'd1), 0);
      end
      drain;
      stored = dut.way_column[0].ram.mem[9'h123];
      dut.way_column[0].ram.mem[9'h123] = stored ^ (trial == 0 ? 144'd1 << 100 : 144'd5 << 100);
      injected_status = trial == 0 ? 2'd1 : 2'd2;
      mgmt(0, 3, 13'h048C, 0, 0, 0);
      injected_status = 2'd0;
      check(mop_status == (trial == 0 ? 2'd1 : 2'd2), "invalidate reports the ECC state");
      repeat (4) @(posedge clk);
      check(dut.way_column[0].ram.mem[9'h123] == 144'd0, "invalidate writes a clean invalid entry");
      if (trial == 0)
        model_stat[98] = model_stat[98] + 1;
      else
        model_stat[99] = model_stat[99] + 1;
      mgmt(0, 1, 13'h048C, 0, make_entry(24'h000123, 24'h000401, 24'h000500, 24'd0, 4'd5, 8'd7, 6'd1), 0);
      check(mop_status == 2'd0, "write after invalidate");
    end

    // a write onto a valid entry with an uncorrectable error repairs it
    drain;
    stored = dut.way_column[0].ram.mem[9'h123];
    dut.way_column[0].ram.mem[9'h123] = stored ^ (144'd3 << 90);
    injected_status = 2'd2;
    mgmt(0, 1, 13'h048C, 0, make_entry(24'h000123, 24'h000401, 24'h000600, 24'd0, 4'd5, 8'd7, 6'd1), 0);
    injected_status = 2'd0;
    check(mop_status == 2'd0, "write repairs a damaged entry");
    model_stat[99] = model_stat[99] + 1;
    capsule(0, 24'h000123, 1, 32'd1, 1, 0, "repaired QP served");
    drain;

    // A resident is moved out and a new QPN is written into its way as soon
    // as the move is done. The write must land there and serve the new QP.
    n = find(24'h000322);
    mgmt(0, 3, 13'h100E, 0, 0, 0);
    mgmt(0, 4, n, 13'h100E, 0, 0);
    check(mop_status == 2'd0, "resident moved out");
    mgmt(0, 1, n, 0, make_entry(24'h000B26, 24'h000777, 24'h000010, 24'd0, 4'd5, 8'd7, 6'd2), 0);
    check(mop_status == 2'd0, "new QP written into the vacated way");
    mgmt(0, 0, n, 0, 0, 0);
    check(mop_rdata[24:0] == {24'h000B26, 1'b1}, "vacated way reads the new QP");
    capsule(0, 24'h000B26, 1, 32'd1, 1, 0, "new QP served");
    capsule(1, 24'h000322, 1, 32'd1, 1, 0, "moved QP served");
    mgmt(0, 3, n, 0, 0, 0);
    mgmt(0, 4, 13'h100E, n, 0, 0);
    drain;

    // A masked write of the host field with a request of the same QP on
    // either side of it, presented from 10 cycles before to 10 after. The
    // read-back after each edit is checked against the model.
    for (trial = -10; trial <= 10; trial = trial + 1) begin
      word = model_entry[slot_of(find(24'h000123))];
      fork
        begin
          if (trial > 0)
            repeat (trial) @(posedge clk);
          present(5, 0, 24'h000123, word[72:49], 8'h0A, model_pkey[word[100:97]], 0, 0, 1024, 0, 1);
        end
        begin
          if (trial < 0)
            repeat (-trial) @(posedge clk);
          mgmt(0, 2, find(24'h000123), 0, {19'd0, word[108:101] == 8'd7 ? 8'd8 : 8'd7, 101'd0},
               {19'd0, 8'hFF, 101'd0});
        end
      join
      drain;
      offsets = offsets | (64'd1 << (request_issue - mgmt_issue + 32));
      mgmt(0, 0, find(24'h000123), 0, 0, 0);
      check(mop_rdata[108:101] != word[108:101], "host edit kept beside a request");
    end
    check((offsets & 64'h0000_0248_2480_0000) == 64'h0000_0248_2480_0000, "host edit at offsets -9 to 9");
    $display("  host edit offsets %b", offsets[44:20]);
    mgmt(0, 2, find(24'h000123), 0, {19'd0, 8'd7, 101'd0}, {19'd0, 8'hFF, 101'd0});
    drain;

    // A masked write that selects the valid bit or any tag bit is refused, so
    // a QP never takes over the owed state of another at its location.
    n = find(24'h000123);
    word = model_entry[slot_of(n)];
    present(6, 0, 24'h000123, word[72:49] + 24'd2, 8'h0A, model_pkey[word[100:97]], 0, 0, 1024, 0, 1);
    drain;
    mgmt(0, 2, n, 0, {103'd0, 24'h000B27, 1'b1}, {103'd0, 24'hFFFFFF, 1'b0});
    check(mop_status == 2'd3, "masked write of the tag refused");
    mgmt(0, 2, n, 0, 128'd0, 128'd1);
    check(mop_status == 2'd3, "masked write of the valid bit refused");
    mgmt(0, 2, 13'h0490, 0, {103'd0, 24'h000B27, 1'b1}, {103'd0, 24'hFFFFFF, 1'b1});
    check(mop_status == 2'd3, "masked write of an empty one refused");
    mgmt(0, 0, n, 0, 0, 0);
    check(mop_rdata == model_entry[slot_of(n)] && mop_rdata[24:0] == {24'h000123, 1'b1},
          "refused masked writes left the entry");
    mgmt(0, 0, 13'h0490, 0, 0, 0);
    check(!mop_rdata[0], "refused masked write left it empty");
    ackrd_loc[13*6 +: 13] <= n;
    ackrd_valid[6] <= 1'b1;
    drain;

    // every verdict and response came out, and the counters agree
    repeat (40) @(posedge clk);
    check(verdict_head == verdict_tail, "all verdicts seen");
    check(push_head == push_tail, "all pushes seen");
    check(ack_head == ack_tail, "all ACK results seen");
    for (n = 0; n < 128; n = n + 1) begin
      check(seen_stat[n] == model_stat[n], "statistics count");
      if (seen_stat[n] != model_stat[n])
        $display("  event %0d seen %0d expected %0d", n, seen_stat[n], model_stat[n]);
    end
    $display("  %0d verdicts, %0d pushes, %0d ACK results", verdict_tail, push_tail, ack_tail);
    accepted = 0; duplicates = 0; ahead = 0; no_room = 0; dropped = 0;
    for (n = 0; n < 8; n = n + 1) begin
      accepted   = accepted + model_stat[12*n + 6];
      duplicates = duplicates + model_stat[12*n + 7];
      ahead      = ahead + model_stat[12*n + 8];
      no_room    = no_room + model_stat[12*n + 9];
      dropped    = dropped + model_stat[12*n + 10];
    end
    $display("  accepted %0d (refused %0d), duplicate %0d, ahead %0d, no room %0d, dropped %0d",
             accepted, model_stat[100], duplicates, ahead, no_room, dropped);
    $display("  unknown %0d, P_Key %0d, invalid %0d", model_stat[96], model_stat[97], model_stat[101]);

    // A core reset in the cycle in which mop_done is high, before the edge
    // that closes it, must leave the entry as it was, because management
    // takes the done at that edge and reports the edit aborted. A reset just
    // after that edge must leave the edit made.
    for (trial = 0; trial < 2; trial = trial + 1) begin
      word = model_entry[slot_of(13'h0494)];
      @(posedge clk);
      mop_table  <= 3'd0;
      mop_code   <= word[0] ? 3'd3 : 3'd1;
      mop_index  <= 13'h0494;
      mop_data   <= make_entry(24'h000C01, 24'h000123, 24'h000010, 24'd0, 4'd0, 8'd7, 6'd1);
      mop_mask   <= 128'd0;
      mop_valid  <= 1'b1;
      @(negedge clk);
      while (!mop_done)
        @(negedge clk);
      if (trial == 1)
        @(posedge clk);
      #1 rst_n = 1'b0;
      mop_valid <= 1'b0;
      if (trial == 0)
        model_entry[slot_of(13'h0494)] = word;
      repeat (3) @(posedge clk);
      rst_n <= 1'b1;
      for (n = 0; n < 16; n = n + 1) begin
        model_entry[4096 + n] = 128'd0;
        model_owed[4096 + n] = 16'd0;
      end
      for (n = 0; n < 4096; n = n + 1)
        model_owed[n] = 16'd0;
      mop_expected = 1'b0;
      mgmt(0, 0, 13'h0494, 0, 0, 0);
      check(trial == 0 ? mop_rdata == word : mop_rdata != word,
            trial == 0 ? "reset before done edge keeps old entry" :
                         "reset after done edge keeps the edit");
    end

    // Error injection. A context fault goes into the RAM word alone: the
    // next read corrects or flags it, and a write in the history's reach
    // overwrites it unseen. A CNP fault fails the word's parity.
    fault_loc = 13'h0C45;
    fault_entry = make_entry(24'h0C0FFE, 24'h000321, 24'h000100, 24'd0, 4'd5, 8'd7, 6'd3);
    drain;
    mgmt(0, 0, fault_loc, 0, 0, 0);
    check(mop_rdata == 128'd0, "fault location starts empty");
    arm_fault(1, 0, 0, fault_loc);
    check(fault.state == FAULT_ARMED && context_armed && !cnp_armed, "context fault armed");
    mgmt(0, 1, fault_loc, 0, fault_entry, 0);
    repeat (4) @(posedge clk);
    stored = dut.way_column[5].ram.mem[9'h111];
    ecc_data = fault_entry[63:0];
    #1;
    check(stored[63:0] == (fault_entry[63:0] ^ 64'd1) && stored[71:64] == ecc_check &&
          stored[135:72] == fault_entry[127:64], "one bit inverted in the RAM word");
    check(applied_count == 1 && fault.state == FAULT_APPLIED && fault.location == fault_loc &&
          !context_armed, "context fault applied once");
    injected_status = 2'd1;
    mgmt(0, 0, fault_loc, 0, 0, 0);
    injected_status = 2'd0;
    check(mop_status == 2'd1 && mop_rdata == fault_entry, "management read corrects the fault");
    repeat (4) @(posedge clk);
    check(fault.state == FAULT_APPLIED && !fault.watch, "read ends the watch");
    check(dut.way_column[5].ram.mem[9'h111][63:0] == fault_entry[63:0], "corrected word written back");

    // a stash slot has no ECC word, so the engine never hits one
    check(model_entry[4096 + 10] == 128'd0, "stash slot 10 empty");
    arm_fault(1, 0, 0, 13'h100A);
    mgmt(0, 1, 13'h100A, 0, make_entry(24'h0C0FFF, 24'h000321, 24'h000100, 24'd0, 4'd5, 8'd7, 6'd3), 0);
    mgmt(0, 0, 13'h100A, 0, 0, 0);
    check(applied_count == 1 && fault.state == FAULT_ARMED, "stash slot never hit");
    mgmt(0, 3, 13'h100A, 0, 0, 0);
    arm_fault(0, 0, 0, 24'd0);
    check(fault.state == FAULT_IDLE && !context_armed, "armed fault disarmed");

    // two bits: the read reports the location uncorrectable
    mgmt(0, 3, fault_loc, 0, 0, 0);
    arm_fault(1, 0, 1, fault_loc);
    mgmt(0, 1, fault_loc, 0, fault_entry, 0);
    repeat (4) @(posedge clk);
    stored = dut.way_column[5].ram.mem[9'h111];
    check(stored[63:0] == (fault_entry[63:0] ^ 64'd3) && stored[71:64] == ecc_check, "two bits inverted in the RAM word");
    check(applied_count == 2 && fault.state == FAULT_APPLIED, "two-bit fault applied");
    flag_count = 0;
    injected_status = 2'd2;
    mgmt(0, 0, fault_loc, 0, 0, 0);
    check(mop_status == 2'd2, "read reports the two-bit fault");
    repeat (4) @(posedge clk);
    check(flag_count == 1 && flag_location == fault_loc, "ECC flag names the location");
    mgmt(0, 1, fault_loc, 0, fault_entry, 0);
    injected_status = 2'd0;
    check(mop_status == 2'd0 && fault.state == FAULT_APPLIED, "write repairs it after the read");
    model_stat[99] = model_stat[99] + 1;

    // Requests of a live QP right behind the edit that applies the fault
    // take the clean entry from the history. Two duplicates write nothing
    // back and read nothing from the RAM, and the accepted request then
    // overwrites the fault before anything has read it.
    n = find(24'h000123);
    check(n == 13'h048C, "live QP at its worked location");
    arm_fault(1, 0, 0, n);
    drain;
    word = model_entry[slot_of(n)];
    mop_table  <= 3'd0;
    mop_code   <= 3'd2;
    mop_index  <= n;
    mop_data   <= {19'd0, 8'd9, 101'd0};
    mop_mask   <= {19'd0, 8'hFF, 101'd0};
    mop_valid  <= 1'b1;
    @(posedge clk);
    while (!dut.grant[16])
      @(posedge clk);
    present(0, 0, 24'h000123, word[72:49] - 24'd1, 8'h0A, model_pkey[word[100:97]], 0, 0, 1024, 0, 1);
    present(1, 0, 24'h000123, word[72:49] - 24'd1, 8'h0A, model_pkey[word[100:97]], 0, 0, 1024, 0, 1);
    present(2, 0, 24'h000123, word[72:49], 8'h0A, model_pkey[word[100:97]], 0, 0, 1024, 0, 1);
    @(posedge clk);
    while (!mop_done)
      @(posedge clk);
    mop_valid <= 1'b0;
    drain;
    check(applied_count == 3 && fault.state == FAULT_OVERWRITTEN, "fault overwritten in the history's reach");
    word = model_entry[slot_of(n)];
    stored = dut.way_column[0].ram.mem[9'h123];
    check(stored[63:0] == word[63:0] && stored[135:72] == word[127:64], "overwritten word is clean");
    mgmt(0, 0, n, 0, 0, 0);
    check(mop_status == 2'd0, "overwritten entry reads clean");

    // CNP word: the invalidate stores it with bit 0 inverted, and the write
    // that follows reads it first, counts the parity error and repairs it
    word = model_entry[slot_of(n)];
    arm_fault(1, 2, 0, n);
    check(cnp_armed && !context_armed, "CNP fault armed");
    mgmt(0, 3, n, 0, 0, 0);
    repeat (4) @(posedge clk);
    check(cnp_applied_count == 1 && fault.state == FAULT_APPLIED, "CNP fault applied by the invalidate");
    check(^dut.cnp_table.mem[n[11:0]] == 1'b1, "stored CNP word fails its parity");
    events_before = parity_events;
    mgmt(0, 1, n, 0, word, 0);
    repeat (6) @(posedge clk);
    check(parity_events == events_before + 1, "CNP parity error counted at next read");
    check(^dut.cnp_table.mem[n[11:0]] == 1'b0 && fault.state == FAULT_APPLIED, "CNP word repaired after the read");

    // A move out clears the source word with the fault, and a move back
    // carries another word over it without reading it.
    mgmt(0, 0, 13'h0245, 0, 0, 0);
    check(mop_rdata == 128'd0, "move destination empty");
    arm_fault(1, 2, 0, fault_loc);
    mgmt(0, 4, fault_loc, 13'h0245, 0, 0);
    check(mop_status == 2'd0, "move out done");
    repeat (4) @(posedge clk);
    check(cnp_applied_count == 2 && ^dut.cnp_table.mem[fault_loc[11:0]] == 1'b1,
          "move source cleared with the CNP fault");
    mgmt(0, 4, 13'h0245, fault_loc, 0, 0);
    check(mop_status == 2'd0, "move back done");
    repeat (4) @(posedge clk);
    check(fault.state == FAULT_OVERWRITTEN && ^dut.cnp_table.mem[fault_loc[11:0]] == 1'b0,
          "CNP fault overwritten by the move back");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // a hung run fails
  initial begin
    #5000000;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
