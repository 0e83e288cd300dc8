// port_rx testbench: RGMII driver, unit pool and engine stand-ins
`timescale 1ns / 1ps
module tb_port_rx;

  reg [8*256-1:0] stim_file;
  reg [8*256-1:0] out_file;
  integer out;

  // clocks and resets
  reg rgmii_rxc = 1'b0;
  reg rgmii_rx_ctl = 1'b0;
  reg [3:0] rgmii_rxd = 4'h0;
  reg rx_rst_n = 1'b0;
  reg core_clk = 1'b0;
  reg core_rst_n = 1'b0;

  always #5.333 core_clk = !core_clk;

  wire rx_clk;

  // The models have no clock network, so the primary clock insertion that
  // the data delay is set against (2.7 ns, assumed) is added here.
  wire rxc_inserted;
  assign #2.7 rxc_inserted = rgmii_rxc;

  // engine and pool side
  reg          desc_ready;
  reg          prefetch_valid;
  reg  [9:0]   prefetch_next;
  reg          wr_ready;
  reg          meta_ready;
  wire         desc_valid;
  wire [2:0]   desc_status;
  wire [23:0]  desc_qpn;
  wire [23:0]  desc_psn;
  wire [7:0]   desc_opcode;
  wire [15:0]  desc_pkey;
  wire         desc_ack_req;
  wire         desc_ecn_ce;
  wire         desc_has_nsid;
  wire [31:0]  desc_nsid;
  wire [10:0]  desc_length;
  wire         desc_no_unit;
  wire [9:0]   desc_unit_first;
  wire [9:0]   desc_unit_last;
  wire [4:0]   desc_unit_count;
  wire         unit_take;
  wire         unit_wait;
  wire         wr_valid;
  wire [9:0]   wr_unit;
  wire [1:0]   wr_word;
  wire [127:0] wr_data;
  wire         wr_mark;
  wire         meta_valid;
  wire [9:0]   meta_unit;
  wire [9:0]   meta_next;
  wire [6:0]   meta_length;
  wire [2:0]   meta_kind;
  wire         meta_first;
  wire         meta_last;
  wire         meta_msg_end;
  wire [23:0]  meta_qpn;
  wire [6:0]   port_event;

  port_rx dut (
    .rgmii_rxc(rxc_inserted), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .rx_clk(rx_clk), .rx_rst_n(rx_rst_n),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .port_mac(48'h02000000a001), .port_ip(32'h0a000001),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_status(desc_status),
    .desc_qpn(desc_qpn), .desc_psn(desc_psn), .desc_opcode(desc_opcode),
    .desc_pkey(desc_pkey), .desc_ack_req(desc_ack_req), .desc_ecn_ce(desc_ecn_ce),
    .desc_has_nsid(desc_has_nsid), .desc_nsid(desc_nsid), .desc_length(desc_length),
    .desc_no_unit(desc_no_unit), .desc_unit_first(desc_unit_first),
    .desc_unit_last(desc_unit_last), .desc_unit_count(desc_unit_count),
    .unit_valid(prefetch_valid), .unit_next(prefetch_next), .unit_take(unit_take), .unit_wait(unit_wait),
    .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_unit(wr_unit), .wr_word(wr_word),
    .wr_data(wr_data), .wr_mark(wr_mark), .inject_qpn(24'h00ABCD),
    .meta_valid(meta_valid), .meta_ready(meta_ready), .meta_unit(meta_unit),
    .meta_next(meta_next), .meta_length(meta_length), .meta_kind(meta_kind),
    .meta_first(meta_first), .meta_last(meta_last), .meta_msg_end(meta_msg_end),
    .meta_qpn(meta_qpn),
    .port_event(port_event)
  );

  // test controls
  reg desc_hold = 1'b0;
  reg pool_dry = 1'b0;
  reg stalls = 1'b0;
  real skew = 2.0;
  reg rate_phase = 1'b0;

  // RGMII driver: RXC rises `skew` ns after each data change. The PHY
  // window of 1.2 ns each side of the edge allows 1.2 to 2.8 ns.
  reg [11:0] stim [0:262143];
  integer position;
  reg [11:0] entry;
  reg dv;
  reg er;
  reg [7:0] value;

  task byte_time;
    begin
      rgmii_rxd = value[3:0];
      rgmii_rx_ctl = dv;
      #(skew) rgmii_rxc = 1'b1;
      #(4.0 - skew);
      rgmii_rxd = value[7:4];
      rgmii_rx_ctl = dv ^ er;
      #(skew) rgmii_rxc = 1'b0;
      #(4.0 - skew);
    end
  endtask

  integer reset_count;
  realtime frame_end_time = 0.0;
  reg last_dv = 1'b0;
  reg finished = 1'b0;
  reg core_reset_pending = 1'b0;
  reg core_release_pending = 1'b0;
  integer core_reset_cycles;

  // core-side reset alone, 20 core_clk cycles, while bytes keep arriving
  always @(negedge core_clk)
    if (core_reset_pending) begin
      core_reset_pending = 1'b0;
      core_rst_n = 1'b0;
      for (core_reset_cycles = 0; core_reset_cycles < 20; core_reset_cycles = core_reset_cycles + 1)
        @(negedge core_clk);
      core_rst_n = 1'b1;
    end

  // core reset released on its own clock, as its synchronizer would
  always @(negedge core_clk)
    if (core_release_pending) begin
      core_release_pending = 1'b0;
      core_rst_n = 1'b1;
    end

  initial begin
    if (!$value$plusargs("stim=%s", stim_file))
      stim_file = "rx_stim.hex";
    if (!$value$plusargs("out=%s", out_file))
      out_file = "rx_observed.txt";
    $readmemh(stim_file, stim);
    out = $fopen(out_file, "w");

    // both sides out of reset, receive clock running
    dv = 1'b0;
    er = 1'b0;
    value = 8'h00;
    repeat (10) byte_time;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (20) byte_time;

    position = 0;
    entry = stim[0];
    while (entry != 12'hFFF) begin
      if (entry[11]) begin
        case (entry[7:0])
          8'h00: desc_hold = 1'b1;
          8'h01: desc_hold = 1'b0;
          8'h02: pool_dry = 1'b1;
          8'h03: pool_dry = 1'b0;
          8'h04: begin
            rx_rst_n = 1'b0;
            dv = 1'b0;
            value = 8'h00;
            for (reset_count = 0; reset_count < 20; reset_count = reset_count + 1)
              byte_time;
            rx_rst_n = 1'b1;
          end
          8'h05: begin
            stalls = 1'b1;
            rate_phase = 1'b0;
          end
          8'h06: stalls = 1'b0;
          8'h08: begin
            skew = 1.3;
            rate_phase = 1'b1;
          end
          8'h09: skew = 2.7;
          8'h0A: core_reset_pending = 1'b1;
          8'h0B: begin
            core_rst_n = 1'b0;
            dv = 1'b0;
            value = 8'h00;
            for (reset_count = 0; reset_count < 20; reset_count = reset_count + 1)
              byte_time;
            core_release_pending = 1'b1;
          end
          default: ;
        endcase
      end else begin
        dv = entry[8];
        er = entry[9];
        value = entry[7:0];
        if (last_dv && !dv)
          frame_end_time = $realtime;
        last_dv = dv;
        byte_time;
      end
      position = position + 1;
      entry = stim[position];
    end
    dv = 1'b0;
    value = 8'h00;
    repeat (2000) byte_time;
    finished = 1'b1;
  end

  // pool model: free list, unit data and metadata
  reg [9:0]   free_list [0:1023];
  reg         allocated [0:1023];
  reg [127:0] unit_data [0:4095];
  reg [3:0]   written [0:1023];
  reg [1:0]   unit_marks [0:1023];
  integer     marked_writes = 0;
  reg         meta_seen [0:1023];
  reg [9:0]   unit_next [0:1023];
  reg [6:0]   unit_length [0:1023];
  reg [2:0]   unit_kind [0:1023];
  reg [2:0]   unit_flags [0:1023];
  reg [23:0]  unit_qpn [0:1023];
  integer free_head;
  integer free_tail;
  integer free_count;
  reg [9:0] prefetch [0:1];
  integer prefetch_count;
  reg valid_seen = 1'b0;
  reg take_seen = 1'b0;
  reg wait_seen = 1'b0;
  integer wait_starts = 0;
  integer i;
  integer errors;
  integer event_count [0:6];
  integer occupancy;
  integer occupancy_max = 0;

  initial begin
    for (i = 0; i < 1024; i = i + 1) begin
      free_list[i] = i[9:0];
      allocated[i] = 1'b0;
      written[i] = 4'h0;
      unit_marks[i] = 2'b00;
      meta_seen[i] = 1'b0;
    end
    for (i = 0; i < 7; i = i + 1)
      event_count[i] = 0;
    free_head = 0;
    free_tail = 0;
    free_count = 1024;
    prefetch_count = 0;
    errors = 0;
    desc_ready = 1'b0;
    prefetch_valid = 1'b0;
    prefetch_next = 10'h0;
    wr_ready = 1'b0;
    meta_ready = 1'b0;
  end

  // handshake inputs change away from the sampling edge
  always @(negedge core_clk) begin
    desc_ready <= !desc_hold && (!stalls || ($random & 3) != 0);
    wr_ready   <= !stalls || ($random & 3) != 0;
    meta_ready <= !stalls || ($random & 3) != 0;
    prefetch_valid <= prefetch_count != 0;
    prefetch_next  <= prefetch[0];
  end

  task release_unit;
    input [9:0] unit;
    begin
      allocated[unit] = 1'b0;
      written[unit] = 4'h0;
      unit_marks[unit] = 2'b00;
      meta_seen[unit] = 1'b0;
      free_list[free_tail] = unit;
      free_tail = (free_tail + 1) % 1024;
      free_count = free_count + 1;
    end
  endtask

  integer walk;
  integer byte_index;
  reg [9:0] unit;
  reg [9:0] following;

  always @(posedge core_clk) begin
    // nothing is offered while the core side is in reset
    if (!core_rst_n && (desc_valid || unit_take || wr_valid || meta_valid)) begin
      $fdisplay(out, "X transfer offered during core reset");
      errors = errors + 1;
    end

    // the pool shares the core reset and starts over with every unit free
    if (!core_rst_n) begin
      for (i = 0; i < 1024; i = i + 1) begin
        free_list[i] = i[9:0];
        allocated[i] = 1'b0;
        written[i] = 4'h0;
        meta_seen[i] = 1'b0;
      end
      free_head = 0;
      free_tail = 0;
      free_count = 1024;
      prefetch_count = 0;
    end

    // A take comes a cycle after the parser used the front unit, and only
    // a unit shown as valid may be taken.
    if (unit_take) begin
      if (prefetch_count == 0) begin
        $fdisplay(out, "X unit taken from an empty prefetch");
        errors = errors + 1;
      end else begin
        if (allocated[prefetch[0]]) begin
          $fdisplay(out, "X unit %0d handed out twice", prefetch[0]);
          errors = errors + 1;
        end
        allocated[prefetch[0]] = 1'b1;
        prefetch[0] = prefetch[1];
        prefetch_count = prefetch_count - 1;
      end
    end

    // A parser waits only with no unit at hand, which it saw a cycle
    // before it raised unit_wait.
    if (unit_wait && valid_seen && !take_seen) begin
      $fdisplay(out, "X unit_wait raised with a unit at hand");
      errors = errors + 1;
    end
    if (unit_wait && !wait_seen)
      wait_starts = wait_starts + 1;
    valid_seen = prefetch_valid;
    take_seen  = unit_take;
    wait_seen  = unit_wait;

    // prefetch refill, one unit a cycle at most
    if (core_rst_n && prefetch_count < 2 && !pool_dry && free_count > 0 && (!stalls || ($random & 1))) begin
      prefetch[prefetch_count] = free_list[free_head];
      prefetch_count = prefetch_count + 1;
      free_head = (free_head + 1) % 1024;
      free_count = free_count - 1;
    end

    if (wr_valid && wr_ready) begin
      if (!allocated[wr_unit]) begin
        $fdisplay(out, "X write to free unit %0d", wr_unit);
        errors = errors + 1;
      end
      unit_data[{wr_unit, wr_word}] = wr_data;
      written[wr_unit] = written[wr_unit] | (4'b0001 << wr_word);
      unit_marks[wr_unit] = unit_marks[wr_unit] | (wr_mark ? 2'b10 : 2'b01);
      if (wr_mark)
        marked_writes = marked_writes + 1;
    end

    if (meta_valid && meta_ready) begin
      if (!allocated[meta_unit] || meta_seen[meta_unit]) begin
        $fdisplay(out, "X bad metadata for unit %0d", meta_unit);
        errors = errors + 1;
      end
      meta_seen[meta_unit]   = 1'b1;
      unit_next[meta_unit]   = meta_next;
      unit_length[meta_unit] = meta_length;
      unit_kind[meta_unit]   = meta_kind;
      unit_flags[meta_unit]  = {meta_first, meta_last, meta_msg_end};
      unit_qpn[meta_unit]    = meta_qpn;
      // every pool write of a frame of QPN 0x00ABCD, and no other, is marked
      if (unit_marks[meta_unit] != 2'b00 && unit_marks[meta_unit] != (meta_qpn == 24'h00ABCD ? 2'b10 : 2'b01)) begin
        $fdisplay(out, "X unit %0d of QPN %06x has pool writes marked %b", meta_unit, meta_qpn, unit_marks[meta_unit]);
        errors = errors + 1;
      end
    end

    // frame FIFO fill while minimum frames arrive at line rate
    occupancy = (dut.frames.wr_binary - dut.frames.rd_binary) & 10'h3FF;
    if (rate_phase && occupancy > occupancy_max)
      occupancy_max = occupancy;

    for (i = 0; i < 7; i = i + 1)
      if (port_event[i])
        event_count[i] = event_count[i] + 1;

    // The engine stand-in prints the descriptor and its chain, then frees it.
    if (desc_valid && desc_ready) begin
      $fdisplay(out, "L %0.1f", $realtime - frame_end_time);
      $fdisplay(out, "D %0d %06x %06x %02x %04x %0d %0d %0d %08x %0d %0d %0d %0d %0d",
                desc_status, desc_qpn, desc_psn, desc_opcode, desc_pkey, desc_ack_req,
                desc_ecn_ce, desc_has_nsid, desc_nsid, desc_length, desc_no_unit,
                desc_unit_first, desc_unit_last, desc_unit_count);
      unit = desc_unit_first;
      for (walk = 0; walk < desc_unit_count; walk = walk + 1) begin
        if (!meta_seen[unit]) begin
          $fdisplay(out, "X unit %0d has no metadata at descriptor time", unit);
          errors = errors + 1;
        end
        $fwrite(out, "U %0d %0d %0d %0d %0d %0d %0d %06x ", unit, unit_next[unit],
                unit_length[unit], unit_kind[unit], unit_flags[unit][2], unit_flags[unit][1],
                unit_flags[unit][0], unit_qpn[unit]);
        for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1)
          if (written[unit][byte_index / 16])
            $fwrite(out, "%02x", unit_data[{unit, byte_index[5:4]}][127 - 8 * (byte_index % 16) -: 8]);
        $fwrite(out, "\n");
        following = unit_next[unit];
        release_unit(unit);
        unit = following;
      end
    end

    if (finished) begin
      if (marked_writes == 0)
        $fdisplay(out, "X no pool write was marked");
      if (wait_starts == 0)
        $fdisplay(out, "X no unit wait seen, though the pool ran dry");
      $fdisplay(out, "E %0d %0d %0d %0d %0d %0d %0d", event_count[0], event_count[1],
                event_count[2], event_count[3], event_count[4], event_count[5], event_count[6]);
      $fdisplay(out, "P %0d %0d", free_count + prefetch_count, errors);
      $fdisplay(out, "O %0d", occupancy_max);
      $fclose(out);
      $finish;
    end
  end

endmodule
