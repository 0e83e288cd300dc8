// Unit testbench of mgmt
`timescale 1ns / 1ps

module tb_mgmt;

  reg mgmt_clk = 1'b0;
  reg core_clk = 1'b0;
  always #20.05 mgmt_clk = !mgmt_clk;
  always #5.333 core_clk = !core_clk;

  reg          mgmt_rst_n = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          spi_sck = 1'b0;
  reg          spi_cs_n = 1'b1;
  reg          spi_mosi = 1'b0;
  wire         spi_miso;
  wire         mdc;
  wire         mdio_o;
  wire         mdio_oe;
  reg          phy_mdio = 1'b1;
  wire         mdio_line = mdio_oe ? mdio_o : phy_mdio;
  wire         mop_valid;
  wire [2:0]   mop_table;
  wire [2:0]   mop_code;
  wire [12:0]  mop_index;
  wire [12:0]  mop_index2;
  wire [127:0] mop_data;
  wire [127:0] mop_mask;
  reg          mop_done = 1'b0;
  reg  [127:0] mop_rdata = 128'd0;
  reg  [1:0]   mop_status = 2'd0;
  reg          ecc_flag_valid = 1'b0;
  reg  [12:0]  ecc_flag_location = 13'd0;
  reg          pool_flag_valid = 1'b0;
  reg  [9:0]   pool_flag_unit = 10'd0;
  reg  [2:0]   pool_flag_word = 3'd0;
  reg  [159:0] stat_event = 160'd0;
  reg  [2:0]   pll_lock = 3'b101;
  reg  [1:0]   link_up = 2'b10;
  wire [383:0] port_mac;
  wire [255:0] port_ip;
  wire [575:0] queue_limit;
  wire [4:0]   rnr_timer;
  wire         ecn_enable;
  wire [6:0]   ecn_interval;
  wire [5:0]   ecn_dscp;
  wire [7:0]   port_soft_rst;
  wire [1:0]   link_soft_rst;
  wire         core_soft_rst;
  wire         phy_rst_n;
  wire [1:0]   ctrl_rst_n;
  wire         inject_context_armed;
  wire         inject_cnp_armed;
  wire         inject_pool_armed;
  wire [1:0]   inject_crc_armed;
  wire [12:0]  inject_location;
  wire [23:0]  inject_qpn;
  wire         inject_double;
  reg          inject_context_applied = 1'b0;
  reg          inject_context_read = 1'b0;
  reg          inject_context_written = 1'b0;
  reg          inject_cnp_applied = 1'b0;
  reg          inject_cnp_read = 1'b0;
  reg          inject_cnp_written = 1'b0;
  reg          inject_pool_applied = 1'b0;
  reg  [12:0]  inject_pool_location = 13'd0;
  reg  [1:0]   inject_crc_applied = 2'b00;
  reg  [23:0]  inject_crc_seq = 24'd0;
  wire         lane_select;
  wire         lane_write;
  wire [7:0]   lane_address;
  wire [31:0]  lane_write_data;
  reg  [31:0]  lane_read_data = 32'd0;

  mgmt dut (
    .mgmt_clk(mgmt_clk), .mgmt_rst_n(mgmt_rst_n), .core_clk(core_clk), .core_rst_n(core_rst_n),
    .stats_rst_n(core_rst_n),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_line),
    .mop_valid(mop_valid), .mop_table(mop_table), .mop_code(mop_code),
    .mop_index(mop_index), .mop_index2(mop_index2), .mop_data(mop_data), .mop_mask(mop_mask),
    .mop_done(mop_done), .mop_rdata(mop_rdata), .mop_status(mop_status),
    .ecc_flag_valid(ecc_flag_valid), .ecc_flag_location(ecc_flag_location),
    .pool_flag_valid(pool_flag_valid), .pool_flag_unit(pool_flag_unit),
    .pool_flag_word(pool_flag_word),
    .stat_event(stat_event), .pll_lock(pll_lock), .link_up(link_up),
    .port_mac(port_mac), .port_ip(port_ip), .queue_limit(queue_limit), .rnr_timer(rnr_timer),
    .ecn_enable(ecn_enable), .ecn_interval(ecn_interval), .ecn_dscp(ecn_dscp),
    .port_soft_rst(port_soft_rst), .link_soft_rst(link_soft_rst), .core_soft_rst(core_soft_rst),
    .phy_rst_n(phy_rst_n), .ctrl_rst_n(ctrl_rst_n),
    .inject_context_armed(inject_context_armed), .inject_cnp_armed(inject_cnp_armed),
    .inject_pool_armed(inject_pool_armed), .inject_crc_armed(inject_crc_armed),
    .inject_location(inject_location), .inject_qpn(inject_qpn), .inject_double(inject_double),
    .inject_context_applied(inject_context_applied), .inject_context_read(inject_context_read),
    .inject_context_written(inject_context_written), .inject_cnp_applied(inject_cnp_applied),
    .inject_cnp_read(inject_cnp_read), .inject_cnp_written(inject_cnp_written),
    .inject_pool_applied(inject_pool_applied), .inject_pool_location(inject_pool_location),
    .inject_crc_applied(inject_crc_applied), .inject_crc_seq(inject_crc_seq),
    .lane_select(lane_select), .lane_write(lane_write), .lane_address(lane_address),
    .lane_write_data(lane_write_data), .lane_read_data(lane_read_data)
  );

  // lane register stand-in: read data one mgmt_clk cycle after the access
  reg [31:0] lane_words [0:255];
  integer    lane_accesses = 0;
  integer    lane_index;
  initial
    for (lane_index = 0; lane_index < 256; lane_index = lane_index + 1)
      lane_words[lane_index] = 32'hC0DE_0000 + lane_index;

  always @(posedge mgmt_clk)
    if (lane_select) begin
      lane_accesses = lane_accesses + 1;
      if (lane_write)
        lane_words[lane_address] <= lane_write_data;
      lane_read_data <= lane_words[lane_address];
    end

  // one-cycle report of a fault target in core_clk
  task fault_pulse;
    input integer which;
    begin
      @(negedge core_clk);
      case (which)
        0: inject_context_applied = 1'b1;
        1: inject_context_read = 1'b1;
        2: inject_context_written = 1'b1;
        3: inject_pool_applied = 1'b1;
        4: inject_crc_applied = 2'b10;
        5: inject_crc_applied = 2'b01;
        default: inject_cnp_applied = 1'b1;
      endcase
      @(negedge core_clk);
      {inject_context_applied, inject_context_read, inject_context_written, inject_pool_applied,
       inject_cnp_applied} = 5'd0;
      inject_crc_applied = 2'b00;
      #2000;
    end
  endtask

  integer passed = 0;
  integer failed = 0;

  task check;
    input condition;
    input [8*64-1:0] name;
    begin
      if (condition === 1'b1)
        passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("FAIL %0s at %0t", name, $time);
      end
    end
  endtask

  // SPI master, mode 0, 6.25 MHz
  localparam HALF_SCK = 80;

  task spi_bit;
    input value;
    output sampled;
    begin
      spi_mosi = value;
      #HALF_SCK;
      spi_sck = 1'b1;
      sampled = spi_miso;
      #HALF_SCK;
      spi_sck = 1'b0;
    end
  endtask

  task spi_write;
    input [15:0] address;
    input [31:0] value;
    reg [55:0] frame;
    reg        unused;
    integer k;
    begin
      frame = {8'h02, address, value};
      spi_cs_n = 1'b0;
      #HALF_SCK;
      for (k = 55; k >= 0; k = k - 1)
        spi_bit(frame[k], unused);
      #HALF_SCK;
      spi_cs_n = 1'b1;
      #(4 * HALF_SCK);
    end
  endtask

  task spi_read;
    input  [15:0] address;
    output [31:0] value;
    reg [63:0] frame;
    reg        sampled;
    integer k;
    begin
      frame = {8'h03, address, 40'd0};
      spi_cs_n = 1'b0;
      #HALF_SCK;
      for (k = 63; k >= 0; k = k - 1) begin
        spi_bit(frame[k], sampled);
        if (k < 32)
          value[k] = sampled;
      end
      #HALF_SCK;
      spi_cs_n = 1'b1;
      #(4 * HALF_SCK);
    end
  endtask

  // engine model: a context table that runs each operation after a wait
  reg  [127:0] context_table [0:8191];
  integer      engine_wait = 5;
  integer      engine_hold = 0;
  integer      ops_run = 0;
  integer      ops_seen = 0;
  reg  [127:0] last_data;
  reg  [127:0] last_mask;
  reg  [12:0]  last_index;
  reg  [2:0]   last_code;
  reg  [2:0]   last_table;
  integer      wait_left;
  reg          in_op = 1'b0;

  always @(posedge core_clk) begin
    mop_done <= 1'b0;
    if (!core_rst_n)
      in_op = 1'b0;
    else if (mop_valid && !mop_done) begin
      if (!in_op) begin
        in_op = 1'b1;
        wait_left = engine_wait;
        ops_seen = ops_seen + 1;
        last_data = mop_data;
        last_mask = mop_mask;
        last_index = mop_index;
        last_code = mop_code;
        last_table = mop_table;
      end else if (wait_left > 0)
        wait_left = wait_left - 1;
      else if (!engine_hold) begin
        in_op = 1'b0;
        ops_run = ops_run + 1;
        mop_status <= 2'd0;
        mop_rdata <= 128'd0;
        if (mop_table == 3'd0)
          case (mop_code)
            3'd0: mop_rdata <= context_table[mop_index];
            3'd1: context_table[mop_index] = mop_data;
            3'd2: context_table[mop_index] = (context_table[mop_index] & ~mop_mask) |
                                             (mop_data & mop_mask);
            default: mop_status <= 2'd3;
          endcase
        mop_done <= 1'b1;
      end
    end
  end

  // The engine writes an entry at the edge where management takes mop_done,
  // so a core reset before that edge leaves the table unchanged.
  integer ops_written = 0;
  always @(posedge core_clk)
    if (core_rst_n && mop_done)
      ops_written = ops_written + 1;

  // statistics reference, counted as the design should: events in reset are
  // lost, and reserved indices 145 to 159 are never counted
  reg [31:0] expected_count [0:159];
  integer    index;
  always @(posedge core_clk)
    if (core_rst_n)
      for (index = 0; index < 145; index = index + 1)
        if (stat_event[index])
          expected_count[index] = expected_count[index] + 1;

  task clear_expected;
    integer k;
    for (k = 0; k < 160; k = k + 1)
      expected_count[k] = 0;
  endtask

  // configuration outputs change in one core cycle per apply
  reg [1220:0] config_last;
  integer      config_changes = 0;
  always @(posedge core_clk) begin
    if ({port_mac, port_ip, queue_limit, rnr_timer} !== config_last)
      config_changes = config_changes + 1;
    config_last = {port_mac, port_ip, queue_limit, rnr_timer};
  end

  // MDIO PHY model: clause 22 frames sampled on MDC rising edges
  reg [63:0] mdio_bits;
  integer    mdio_count = 0;
  reg [1:0]  phy_op = 2'b00;
  reg [15:0] phy_answer = 16'hBEEF;

  always @(posedge mdc) begin
    mdio_bits = {mdio_bits[62:0], mdio_line};
    mdio_count = mdio_count + 1;
    if (mdio_count == 36)
      phy_op = mdio_bits[1:0];
  end

  // A read is answered 100 ns after each rising edge, from the second
  // turnaround bit on.
  always @(posedge mdc) begin
    #100;
    if (phy_op == 2'b10 && mdio_count >= 48 && mdio_count < 64)
      phy_mdio = phy_answer[63 - mdio_count];
    else
      phy_mdio = 1'b1;
  end

  // reads that met the write of their own index
  integer clashes = 0;
  always @(posedge core_clk)
    if (dut.statistics.stat_valid_3 && dut.statistics.clash_3)
      clashes = clashes + 1;

  // longest register bus read, in mgmt_clk cycles
  integer read_cycles = 0;
  integer longest_read = 0;
  always @(posedge mgmt_clk) begin
    if (dut.rb_rd && !dut.rb_ack)
      read_cycles = read_cycles + 1;
    else
      read_cycles = 0;
    if (read_cycles > longest_read)
      longest_read = read_cycles;
  end

  reg [31:0] value;
  reg [31:0] second;
  integer    k;
  integer    n;
  integer    base_ops;
  integer    mismatches;
  integer    offset;
  integer    sweep_wrong;
  integer    sweep_written;
  integer    sweep_aborted;
  integer    sweep_table;

  task wait_table_idle;
    integer guard;
    begin
      guard = 0;
      value = 32'd1;
      while (value[0] && guard < 200) begin
        spi_read(16'h0011, value);
        guard = guard + 1;
      end
    end
  endtask

  task random_events;
    input integer cycles;
    input integer hot_index;
    integer c;
    begin
      for (c = 0; c < cycles; c = c + 1) begin
        @(negedge core_clk);
        stat_event = {$random, $random, $random, $random, $random} &
                     {$random, $random, $random, $random, $random};
        if (hot_index >= 0)
          stat_event[hot_index] = 1'b1;
      end
      @(negedge core_clk);
      stat_event = 160'd0;
    end
  endtask

  task check_counters;
    input [8*64-1:0] name;
    integer k;
    begin
      mismatches = 0;
      for (k = 0; k < 160; k = k + 7) begin
        spi_read(16'h0100 + k, value);
        if (value !== expected_count[k]) begin
          mismatches = mismatches + 1;
          if (mismatches < 4)
            $display("  counter %0d: read %0d, expected %0d", k, value, expected_count[k]);
        end
      end
      spi_read(16'h017F, value);
      if (value !== expected_count[127]) mismatches = mismatches + 1;
      spi_read(16'h0190, value);
      if (value !== expected_count[144]) mismatches = mismatches + 1;
      spi_read(16'h019F, value);
      if (value !== 32'd0) mismatches = mismatches + 1;
      // indices whose write can meet a read in an idle slot
      for (k = 0; k < 16; k = k + 1) begin
        spi_read(16'h0100 + 28 + 32 * (k % 5), value);
        if (value !== expected_count[28 + 32 * (k % 5)]) mismatches = mismatches + 1;
      end
      check(mismatches == 0, name);
    end
  endtask

  initial begin
    clear_expected;
    for (k = 0; k < 8192; k = k + 1)
      context_table[k] = 128'd0;
    #200;
    core_rst_n = 1'b1;
    #30;
    // first cycle after management reset: a frame starts right away
    @(posedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    check(^{mop_valid, spi_miso, mdc, mdio_oe, port_soft_rst, link_soft_rst, core_soft_rst,
            phy_rst_n, ctrl_rst_n, port_mac, port_ip, queue_limit, rnr_timer} !== 1'bx,
          "no unknown output after reset");
    spi_read(16'h0000, value);
    check(value == 32'h4E564D46, "ID read right after reset");
    spi_read(16'h0001, value);
    check(value == 32'h00010100, "version");

    // power-on values
    check(queue_limit == {64{9'd444}} && rnr_timer == 5'd5 && port_mac == 384'd0,
          "power-on configuration outputs");
    check(phy_rst_n == 1'b0 && ctrl_rst_n == 2'b00 && port_soft_rst == 8'd0,
          "PHYs and controllers held in reset");
    spi_read(16'h0080, value);
    check(value == 32'd444, "queue limit word reads 444");
    spi_read(16'h0060, value);
    check(value == 32'd5, "RNR timer word reads 5");

    // scratch, control, status
    spi_write(16'h0002, 32'hA5C3_0F96);
    spi_read(16'h0002, value);
    check(value == 32'hA5C3_0F96, "scratch");
    spi_write(16'h0003, 32'h0000_3A5A);
    check(port_soft_rst == 8'h5A && link_soft_rst == 2'b10 && core_soft_rst == 1'b0 &&
          phy_rst_n == 1'b1 && ctrl_rst_n == 2'b11, "control bits drive the reset outputs");
    spi_read(16'h0003, value);
    check(value == 32'h0000_3A5A, "control reads back");
    spi_write(16'h0003, 32'h0000_3800);
    spi_read(16'h0004, value);
    check(value == {26'd0, 1'b0, link_up, pll_lock}, "status shows locks and links");

    // configuration: nothing moves before the apply, then all in one cycle
    for (k = 0; k < 8; k = k + 1) begin
      spi_write(16'h0040 + 4 * k, 32'h1000_0000 + k * 32'h0101_0101);
      spi_write(16'h0041 + 4 * k, 32'hFFFF_0200 + k);
      spi_write(16'h0042 + 4 * k, 32'hC0A8_0000 + k);
    end
    for (k = 0; k < 64; k = k + 1)
      spi_write(16'h0080 + k, 100 + k);
    spi_write(16'h0060, 32'd17);
    check(port_mac == 384'd0 && queue_limit == {64{9'd444}}, "outputs wait for the apply");
    spi_read(16'h0041, value);
    check(value == 32'h0000_0200, "MAC high word keeps 16 bits");
    config_changes = 0;
    spi_write(16'h0020, 32'd1);
    spi_read(16'h0020, value);
    check(value == 32'd0, "apply done");
    mismatches = 0;
    for (k = 0; k < 8; k = k + 1) begin
      if (port_mac[48 * k +: 48] !== {16'h0200 + k, 32'h1000_0000 + k * 32'h0101_0101})
        mismatches = mismatches + 1;
      if (port_ip[32 * k +: 32] !== 32'hC0A8_0000 + k)
        mismatches = mismatches + 1;
    end
    for (k = 0; k < 64; k = k + 1)
      if (queue_limit[9 * k +: 9] !== 100 + k)
        mismatches = mismatches + 1;
    check(mismatches == 0 && rnr_timer == 5'd17, "configuration applied");
    check(config_changes == 1, "configuration changed in exactly one core cycle");

    // table write, masked write and read through the engine
    spi_write(16'h0012, 32'h0000_0ABC);
    spi_write(16'h0014, 32'h1111_1111);
    spi_write(16'h0015, 32'h2222_2222);
    spi_write(16'h0016, 32'h3333_3333);
    spi_write(16'h0017, 32'h4444_4444);
    spi_write(16'h0010, 32'h0000_0001);
    wait_table_idle;
    check(ops_seen == 1 && ops_run == 1, "one commit, one engine operation");
    check(last_table == 3'd0 && last_code == 3'd1 && last_index == 13'h0ABC &&
          last_data == 128'h44444444_33333333_22222222_11111111, "operation fields");
    check(value == 32'd0, "status after the write");
    for (k = 0; k < 4; k = k + 1)
      spi_write(16'h0018 + k, k == 0 ? 32'h0000_FFFF : 32'd0);
    spi_write(16'h0014, 32'hABCD_9876);
    spi_write(16'h0010, 32'h0000_0002);
    wait_table_idle;
    spi_write(16'h0010, 32'h0000_0000);
    wait_table_idle;
    spi_read(16'h001C, value);
    spi_read(16'h001D, second);
    check(value == 32'h1111_9876 && second == 32'h2222_2222, "masked write then read back");
    check(ops_run == 3, "three operations");
    spi_write(16'h0010, 32'h0000_0005);
    wait_table_idle;
    check(value[5:4] == 2'd3, "refused status passed back");

    // a commit while one is out is refused
    engine_hold = 1;
    base_ops = ops_seen;
    spi_write(16'h0010, 32'h0000_0000);
    spi_write(16'h0010, 32'h0000_0001);
    spi_read(16'h0011, value);
    check(value[0] && value[1], "second commit refused while busy");
    engine_hold = 0;
    wait_table_idle;
    check(ops_seen == base_ops + 1, "only the first commit ran");

    // commit while the core is in reset
    core_rst_n = 1'b0;
    #200;
    spi_read(16'h0004, value);
    check(value[5] == 1'b1, "status shows the core in reset");
    spi_read(16'h0011, value);
    check(value[0] == 1'b1, "busy while the core is in reset");
    base_ops = ops_seen;
    spi_write(16'h0010, 32'h0000_0001);
    spi_read(16'h0011, value);
    check(value[1] == 1'b1, "commit refused while the core is in reset");
    spi_read(16'h0105, value);
    check(value == 32'd0, "statistics read 0 while the core is in reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    #2000;
    check(ops_seen == base_ops, "no operation after the core reset ends");

    // core reset while a commit is out: aborted, and never run again
    engine_hold = 1;
    base_ops = ops_seen;
    spi_write(16'h0010, 32'h0000_0001);
    #500;
    check(ops_seen == base_ops + 1 && mop_valid, "commit reached the engine");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #100;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    engine_hold = 0;
    #3000;
    spi_read(16'h0011, value);
    check(value[2] == 1'b1 && value[0] == 1'b0, "commit aborted by the core reset");
    check(ops_seen == base_ops + 1 && !mop_valid, "aborted commit not run again");

    // Core reset at every core_clk cycle around the edge that takes mop_done,
    // for a masked write of the context table and a write of each other
    // table. Offset 32 is the first one after that edge with this engine wait.
    sweep_wrong = 0;
    sweep_written = 0;
    sweep_aborted = 0;
    for (n = 0; n < 24 * 5; n = n + 1) begin
      offset = 24 + n % 24;
      sweep_table = n / 24;
      base_ops = ops_written;
      fork
        spi_write(16'h0010, sweep_table == 0 ? 32'h0000_0002 : {25'd0, sweep_table[2:0], 4'h1});
        begin
          @(posedge spi_cs_n);
          repeat (offset) @(negedge core_clk);
          core_rst_n = 1'b0;
          repeat (20) @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      join
      #3000;
      wait_table_idle;
      if (ops_written != base_ops)
        sweep_written = sweep_written + 1;
      if (value[2])
        sweep_aborted = sweep_aborted + 1;
      if (ops_written > base_ops + 1 || value[0] || (ops_written != base_ops && value[2]) ||
          (ops_written == base_ops && !value[2]) || (ops_written != base_ops && last_table != sweep_table)) begin
        sweep_wrong = sweep_wrong + 1;
        $display("  table %0d, core reset %0d core_clk cycles after the commit frame: %0d written to table %0d, TABLE_STATUS 0x%h",
                 sweep_table, offset, ops_written - base_ops, last_table, value);
      end
    end
    $display("core reset sweep over five tables: %0d offsets written, %0d aborted", sweep_written, sweep_aborted);
    check(sweep_wrong == 0, "a written edit never reads aborted, an unwritten one always does");
    check(sweep_written > 0 && sweep_aborted > 0, "the sweep spans both outcomes");

    // management reset while a commit is out: it runs once, with the staged data
    engine_hold = 1;
    engine_wait = 5;
    base_ops = ops_run;
    spi_write(16'h0014, 32'h5555_AAAA);
    spi_write(16'h0010, 32'h0000_0001);
    #300;
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b0;
    #400;
    engine_hold = 0;
    #400;
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    #3000;
    check(ops_run == base_ops + 1 && last_data[31:0] == 32'h5555_AAAA,
          "commit out at a management reset runs once with its data");
    check(!mop_valid, "no commit from reset values");
    spi_read(16'h0014, value);
    check(value == 32'h5555_AAAA, "staging RAM kept through the management reset");
    spi_read(16'h0003, value);
    check(value == 32'd0 && phy_rst_n == 1'b0, "control back to its reset value");

    // statistics: random events, a hot index firing every cycle, then exact reads
    random_events(3000, 9);
    random_events(400, 127);
    #5000;
    check_counters("counters match after random events");

    // ECC flag: the first flag is held, a second one waits
    @(negedge core_clk);
    ecc_flag_valid = 1'b1;
    ecc_flag_location = 13'h1234;
    @(negedge core_clk);
    ecc_flag_location = 13'h0777;
    @(negedge core_clk);
    ecc_flag_valid = 1'b0;
    #500;
    spi_read(16'h0021, value);
    check(value == {1'b1, 18'd0, 13'h1234}, "ECC flag holds the first location");
    spi_write(16'h0021, 32'h8000_0000);
    spi_read(16'h0021, value);
    check(value == 32'd0, "ECC flag cleared");

    // MDIO write then read
    spi_write(16'h0022, {5'd0, 1'b0, 5'd3, 5'd9, 16'h1357});
    #45000;
    check(mdio_bits[31:0] == {2'b01, 2'b01, 5'd3, 5'd9, 2'b10, 16'h1357}, "MDIO write frame");
    spi_read(16'h0023, value);
    check(value[31] == 1'b0, "MDIO idle after the write");
    mdio_count = 0;
    spi_write(16'h0022, {5'd0, 1'b1, 5'd4, 5'd2, 16'h0000});
    #45000;
    spi_read(16'h0023, value);
    check(value == {16'd0, 16'hBEEF}, "MDIO read data");

    // core reset clears the counters; an event in its first cycle counts
    random_events(200, -1);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #100;
    @(negedge core_clk);
    clear_expected;
    core_rst_n = 1'b1;
    stat_event = (160'd1 << 144) | 160'd1;
    @(negedge core_clk);
    stat_event = 160'd0;
    random_events(500, 64);
    #5000;
    check_counters("counters restart from zero after a core reset");
    check(expected_count[0] >= 1, "event in the first cycle after reset counted");

    // Error injection: refusals leave the state and the core alone
    spi_read(16'h0025, value);
    check(value == 32'd0 && !inject_context_armed, "injection idle after reset");
    spi_write(16'h0026, 32'h1234_5678);
    spi_read(16'h0026, value);
    check(value == 32'h0034_5678, "INJECT_TARGET keeps 24 bits");
    spi_write(16'h0026, 32'd4096);
    spi_write(16'h0025, 32'h8000_0000);
    spi_read(16'h0025, value);
    check(value == 32'h0000_0040 && !inject_context_armed, "stash slot 4096 refused");
    spi_write(16'h0026, 32'd4111);
    spi_write(16'h0025, 32'h8000_0002);
    spi_read(16'h0025, value);
    check(value == 32'h0000_0040 && !inject_cnp_armed, "stash slot 4111 refused");
    spi_write(16'h0026, 32'd4112);
    spi_write(16'h0025, 32'h8000_0000);
    spi_read(16'h0025, value);
    check(value == 32'h0000_0040, "location past the table refused");
    spi_write(16'h0026, 32'd4095);
    spi_write(16'h0025, 32'h8000_0004);
    spi_read(16'h0025, value);
    check(value == 32'h0000_0014, "two bits on location 4095 armed");
    check(inject_context_armed && inject_double && inject_location == 13'd4095 && !inject_cnp_armed,
          "context fault armed in the core");
    spi_write(16'h0025, 32'h8000_0006);
    spi_read(16'h0025, value);
    check(value == 32'h0000_0054 && inject_context_armed, "two bits on a CNP word refused, fault kept");
    spi_write(16'h0025, 32'h8000_0007);
    spi_read(16'h0025, value);
    check(value == 32'h0000_0054, "two bits on the link CRC refused");

    // applied, then overwritten before any read
    fault_pulse(0);
    spi_read(16'h0025, value);
    check(value == 32'h0000_0064 && !inject_context_armed, "context fault applied, REFUSED of the last write kept");
    spi_read(16'h0027, value);
    check(value == 32'd4095, "INJECT_LOCATION latched");
    fault_pulse(2);
    spi_read(16'h0025, value);
    check(value[5:4] == 2'd3, "write before any read: overwritten");

    // applied, read, then written: stays applied
    spi_write(16'h0026, 32'd17);
    spi_write(16'h0025, 32'h8000_0000);
    #2000;
    check(inject_context_armed && inject_location == 13'd17 && !inject_double, "new arm after overwritten");
    fault_pulse(1);
    fault_pulse(0);
    fault_pulse(1);
    fault_pulse(2);
    spi_read(16'h0025, value);
    check(value == 32'h0000_0020, "a read ends the watch");

    // pool word and link CRC report where they hit
    spi_write(16'h0026, 32'h00AB_CDEF);
    spi_write(16'h0025, 32'h8000_0001);
    #2000;
    check(inject_pool_armed && inject_qpn == 24'hABCDEF && !inject_context_armed, "pool fault armed with its QPN");
    inject_pool_location = {3'd2, 10'd5};
    fault_pulse(3);
    spi_read(16'h0025, value);
    check(value == 32'h0000_0021 && !inject_pool_armed, "pool fault applied");
    spi_read(16'h0027, value);
    check(value == 32'h0000_0805, "pool fault names unit and word");
    spi_write(16'h0026, 32'd1);
    spi_write(16'h0025, 32'h8000_0003);
    #2000;
    check(inject_crc_armed == 2'b10, "link 1 CRC fault armed");
    inject_crc_seq = {12'hABC, 12'h123};
    fault_pulse(5);
    spi_read(16'h0025, value);
    check(value[5:4] == 2'd1 && inject_crc_armed == 2'b10, "the other link's CRC fault is not this one");
    fault_pulse(4);
    spi_read(16'h0025, value);
    check(value == 32'h0000_0023 && inject_crc_armed == 2'b00, "link CRC fault applied");
    spi_read(16'h0027, value);
    check(value == 32'h0000_0ABC, "link CRC fault names its seq");

    // disarm: drops an armed fault, leaves an applied one
    spi_write(16'h0025, 32'h0000_0000);
    spi_read(16'h0025, value);
    check(value == 32'h0000_0023, "disarm leaves an applied fault");
    spi_write(16'h0026, 32'd9);
    spi_write(16'h0025, 32'h8000_0002);
    #2000;
    check(inject_cnp_armed, "CNP fault armed");
    spi_write(16'h0025, 32'h0000_0000);
    #2000;
    spi_read(16'h0025, value);
    check(value == 32'h0000_0002 && !inject_cnp_armed, "disarm drops an armed fault");

    // core reset: drops an armed fault, keeps an applied one, refuses an arm
    spi_write(16'h0025, 32'h8000_0002);
    #2000;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #400;
    spi_write(16'h0025, 32'h8000_0000);
    spi_read(16'h0025, value);
    check(value[6] == 1'b1, "arm refused while the core is in reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    #3000;
    spi_read(16'h0025, value);
    check(value == 32'h0000_0042 && !inject_cnp_armed, "core reset disarms an armed fault");
    spi_write(16'h0025, 32'h8000_0002);
    #2000;
    fault_pulse(6);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #400;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    #3000;
    spi_read(16'h0025, value);
    check(value == 32'h0000_0022, "core reset keeps an applied fault");
    spi_read(16'h0027, value);
    check(value == 32'd9, "location kept through the core reset");

    // management reset: registers back to zero, a fault in the core stays
    // armed until a disarm reaches it
    spi_write(16'h0026, 32'd33);
    spi_write(16'h0025, 32'h8000_0000);
    #2000;
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b0;
    #400;
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    spi_read(16'h0025, value);
    second = value;
    spi_read(16'h0026, value);
    check(second == 32'd0 && value == 32'd0 && inject_context_armed, "management reset clears the registers only");
    spi_write(16'h0025, 32'h0000_0000);
    #2000;
    check(!inject_context_armed, "disarm after a management reset reaches the core");

    // lane registers answer through their own port
    lane_accesses = 0;
    spi_write(16'h0210, 32'h0000_00F3);
    spi_read(16'h0210, value);
    check(value == 32'h0000_00F3, "lane register written and read back");
    spi_read(16'h02FF, value);
    check(value == 32'hC0DE_00FF, "last lane address");
    check(lane_accesses == 3, "one lane access a bus access");
    spi_read(16'h0300, value);
    check(value == 32'd0 && lane_accesses == 3, "0x0300 is outside the lane port");

    $display("longest register read: %0d mgmt_clk cycles, %0d reads met a write", longest_read,
             clashes);
    check(longest_read <= 24, "every read within 24 mgmt_clk cycles");
    check(clashes > 0, "reads that met a write were exercised");

    $display("mgmt: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
