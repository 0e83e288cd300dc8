// Management: SPI slave, register bus, register RAM, MDIO master, and the
// core-side table commit, configuration apply, statistics and error
// injection. Seven toggle handshakes cross between mgmt_clk and core_clk:
// table commit, configuration apply, statistics read and fault arm go to the
// core, and the context and pool ECC flags and the fault state come back.
// The core side and the statistics each have their own reset, released on
// the same core_clk edge.
module mgmt (
  // The handshakes also use the resets as synchronous levels, to copy the
  // far toggle while held in reset.
  /* verilator lint_off SYNCASYNCNET */
  input          mgmt_clk,
  input          mgmt_rst_n,
  input          core_clk,
  input          core_rst_n,
  input          stats_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input          spi_sck,
  input          spi_cs_n,
  input          spi_mosi,
  output         spi_miso,

  output         mdc,
  output         mdio_o,
  output         mdio_oe,
  input          mdio_i,

  output         mop_valid,
  output [2:0]   mop_table,
  output [2:0]   mop_code,
  output [12:0]  mop_index,
  output [12:0]  mop_index2,
  output [127:0] mop_data,
  output [127:0] mop_mask,
  input          mop_done,
  input  [127:0] mop_rdata,
  input  [1:0]   mop_status,

  input          ecc_flag_valid,
  input  [12:0]  ecc_flag_location,

  input          pool_flag_valid,
  input  [9:0]   pool_flag_unit,
  input  [2:0]   pool_flag_word,

  input  [159:0] stat_event,

  // error injection, core_clk
  output         inject_context_armed,
  output         inject_cnp_armed,
  output         inject_pool_armed,
  output [1:0]   inject_crc_armed,
  output [12:0]  inject_location,
  output [23:0]  inject_qpn,
  output         inject_double,
  input          inject_context_applied,
  input          inject_context_read,
  input          inject_context_written,
  input          inject_cnp_applied,
  input          inject_cnp_read,
  input          inject_cnp_written,
  input          inject_pool_applied,
  input  [12:0]  inject_pool_location,
  input  [1:0]   inject_crc_applied,
  input  [23:0]  inject_crc_seq,

  // lane registers, mgmt_clk
  output         lane_select,
  output         lane_write,
  output [7:0]   lane_address,
  output [31:0]  lane_write_data,
  input  [31:0]  lane_read_data,

  input  [2:0]   pll_lock,
  input  [1:0]   link_up,

  output [383:0] port_mac,
  output [255:0] port_ip,
  output [575:0] queue_limit,
  output [4:0]   rnr_timer,
  output         ecn_enable,
  output [6:0]   ecn_interval,
  output [5:0]   ecn_dscp,

  output [7:0]   port_soft_rst,
  output [1:0]   link_soft_rst,
  output         core_soft_rst,
  output         phy_rst_n,
  output [1:0]   ctrl_rst_n
);

  // status into mgmt_clk
  wire [2:0] pll_lock_seen;
  wire [1:0] link_up_seen;
  wire       core_running;

  // The core reset is the inverse of its synchronizer's last stage, so it
  // crosses from a flop of its own rather than through that inverter.
  reg        core_out_of_reset;

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_out_of_reset <= 1'b0;
    else
      core_out_of_reset <= 1'b1;

  sync_bit #(.W(6)) status_sync (
    .clk(mgmt_clk),
    .d({pll_lock, link_up, core_out_of_reset}),
    .q({pll_lock_seen, link_up_seen, core_running})
  );

  // SPI and register bus
  wire [15:0] rb_addr;
  wire        rb_wr;
  wire        rb_rd;
  wire [31:0] rb_wdata;
  wire [31:0] rb_rdata;
  wire        rb_ack;

  mgmt_spi spi (
    .clk(mgmt_clk), .rst_n(mgmt_rst_n),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .rb_addr(rb_addr), .rb_wr(rb_wr), .rb_rd(rb_rd),
    .rb_wdata(rb_wdata), .rb_rdata(rb_rdata), .rb_ack(rb_ack)
  );

  wire        ram_a_write;
  wire [8:0]  ram_a_address;
  wire [15:0] ram_a_wdata;
  wire [15:0] ram_a_rdata;
  wire        ram_b_write;
  wire [8:0]  ram_b_address;
  wire [15:0] ram_b_wdata;
  wire [15:0] ram_b_rdata;

  wire        table_start;
  wire        table_busy;
  wire        table_done;
  wire        table_request;
  wire [5:0]  table_command;
  wire        table_executed;
  wire [1:0]  table_result;
  wire        table_pending;
  wire        table_request_seen;
  wire        table_finish;

  wire        config_start;
  wire        config_busy;
  wire        config_done;
  wire        config_request;
  wire        config_executed;
  wire        config_pending;
  wire        config_request_seen;
  wire        config_finish;

  wire        stat_start;
  wire        stat_busy;
  wire        stat_done;
  wire [7:0]  stat_index;
  wire [31:0] stat_value;
  wire        stat_pending;
  wire        stat_finish;

  wire        ecc_pending;
  wire        ecc_finish;
  wire        ecc_busy;

  wire        pool_pending;
  wire        pool_finish;
  wire        pool_busy;

  wire        inject_start;
  wire        inject_busy;
  wire        inject_request;
  wire [27:0] inject_command;
  wire        inject_pending;
  wire        inject_request_seen;
  wire        inject_finish;
  wire        report_start;
  wire        report_busy;
  wire [18:0] report_data;
  wire        report_pending;
  wire        report_finish;

  wire        mdio_start;
  wire        mdio_busy;
  wire [15:0] mdio_read_data;

  // Each ECC flag location is held in core_clk until management clears
  // the flag. Flags that arrive meanwhile are only counted.
  reg [12:0] ecc_location;
  reg [12:0] pool_location;
  wire       ecc_start  = ecc_flag_valid && !ecc_busy && core_rst_n;
  wire       pool_start = pool_flag_valid && !pool_busy && core_rst_n;

  always @(posedge core_clk) begin
    if (ecc_start)
      ecc_location <= ecc_flag_location;
    if (pool_start)
      pool_location <= {pool_flag_word, pool_flag_unit};
  end

  initial begin
    ecc_location = 13'd0;
    pool_location = 13'd0;
  end

  mgmt_regs registers (
    .clk(mgmt_clk), .rst_n(mgmt_rst_n),
    .rb_addr(rb_addr), .rb_wr(rb_wr), .rb_rd(rb_rd),
    .rb_wdata(rb_wdata), .rb_rdata(rb_rdata), .rb_ack(rb_ack),
    .pll_lock(pll_lock_seen), .link_up(link_up_seen), .core_in_reset(!core_running),
    .ram_write(ram_a_write), .ram_address(ram_a_address),
    .ram_wdata(ram_a_wdata), .ram_rdata(ram_a_rdata),
    .table_start(table_start), .table_busy(table_busy), .table_done(table_done),
    .table_request(table_request), .table_command(table_command),
    .table_executed(table_executed), .table_result(table_result),
    .config_start(config_start), .config_busy(config_busy), .config_done(config_done),
    .config_request(config_request), .config_executed(config_executed),
    .stat_start(stat_start), .stat_busy(stat_busy), .stat_done(stat_done),
    .stat_index(stat_index), .stat_value(stat_value),
    .ecc_pending(ecc_pending), .ecc_finish(ecc_finish), .ecc_location(ecc_location),
    .pool_pending(pool_pending), .pool_finish(pool_finish), .pool_location(pool_location),
    .inject_start(inject_start), .inject_busy(inject_busy), .inject_request(inject_request),
    .inject_command(inject_command), .report_pending(report_pending), .report_finish(report_finish),
    .report_data(report_data),
    .lane_select(lane_select), .lane_write(lane_write), .lane_address(lane_address),
    .lane_write_data(lane_write_data), .lane_read_data(lane_read_data),
    .mdio_start(mdio_start), .mdio_busy(mdio_busy), .mdio_read_data(mdio_read_data),
    .port_soft_rst(port_soft_rst), .link_soft_rst(link_soft_rst), .core_soft_rst(core_soft_rst),
    .phy_rst_n(phy_rst_n), .ctrl_rst_n(ctrl_rst_n)
  );

  mgmt_ram ram (
    .a_clk(mgmt_clk), .a_write(ram_a_write), .a_address(ram_a_address),
    .a_wdata(ram_a_wdata), .a_rdata(ram_a_rdata),
    .b_clk(core_clk), .b_write(ram_b_write), .b_address(ram_b_address),
    .b_wdata(ram_b_wdata), .b_rdata(ram_b_rdata)
  );

  mgmt_mdio mdio (
    .clk(mgmt_clk), .rst_n(mgmt_rst_n),
    .start(mdio_start), .read(rb_wdata[26]), .phy(rb_wdata[25:21]),
    .phy_register(rb_wdata[20:16]), .write_data(rb_wdata[15:0]),
    .busy(mdio_busy), .read_data(mdio_read_data),
    .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_i)
  );

  // crossings
  mgmt_handshake table_handshake (
    .src_clk(mgmt_clk), .src_rst_n(mgmt_rst_n),
    .src_start(table_start), .src_busy(table_busy), .src_done(table_done),
    .src_request(table_request),
    .dst_clk(core_clk), .dst_rst_n(core_rst_n),
    .dst_pending(table_pending), .dst_request(table_request_seen), .dst_finish(table_finish)
  );

  mgmt_handshake config_handshake (
    .src_clk(mgmt_clk), .src_rst_n(mgmt_rst_n),
    .src_start(config_start), .src_busy(config_busy), .src_done(config_done),
    .src_request(config_request),
    .dst_clk(core_clk), .dst_rst_n(core_rst_n),
    .dst_pending(config_pending), .dst_request(config_request_seen), .dst_finish(config_finish)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  mgmt_handshake stat_handshake (
    .src_clk(mgmt_clk), .src_rst_n(mgmt_rst_n),
    .src_start(stat_start), .src_busy(stat_busy), .src_done(stat_done), .src_request(),
    .dst_clk(core_clk), .dst_rst_n(stats_rst_n),
    .dst_pending(stat_pending), .dst_request(), .dst_finish(stat_finish)
  );

  mgmt_handshake ecc_handshake (
    .src_clk(core_clk), .src_rst_n(core_rst_n),
    .src_start(ecc_flag_valid), .src_busy(ecc_busy), .src_done(), .src_request(),
    .dst_clk(mgmt_clk), .dst_rst_n(mgmt_rst_n),
    .dst_pending(ecc_pending), .dst_request(), .dst_finish(ecc_finish)
  );

  mgmt_handshake pool_handshake (
    .src_clk(core_clk), .src_rst_n(core_rst_n),
    .src_start(pool_flag_valid), .src_busy(pool_busy), .src_done(), .src_request(),
    .dst_clk(mgmt_clk), .dst_rst_n(mgmt_rst_n),
    .dst_pending(pool_pending), .dst_request(), .dst_finish(pool_finish)
  );

  mgmt_handshake inject_handshake (
    .src_clk(mgmt_clk), .src_rst_n(mgmt_rst_n),
    .src_start(inject_start), .src_busy(inject_busy), .src_done(), .src_request(inject_request),
    .dst_clk(core_clk), .dst_rst_n(core_rst_n),
    .dst_pending(inject_pending), .dst_request(inject_request_seen), .dst_finish(inject_finish)
  );

  mgmt_handshake report_handshake (
    .src_clk(core_clk), .src_rst_n(core_rst_n),
    .src_start(report_start), .src_busy(report_busy), .src_done(), .src_request(),
    .dst_clk(mgmt_clk), .dst_rst_n(mgmt_rst_n),
    .dst_pending(report_pending), .dst_request(), .dst_finish(report_finish)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // core side
  mgmt_core core (
    .clk(core_clk), .rst_n(core_rst_n),
    .table_pending(table_pending), .table_request(table_request_seen),
    .table_command(table_command),
    .table_finish(table_finish), .table_executed(table_executed), .table_result(table_result),
    .config_pending(config_pending), .config_request(config_request_seen),
    .config_finish(config_finish), .config_executed(config_executed),
    .ram_write(ram_b_write), .ram_address(ram_b_address),
    .ram_wdata(ram_b_wdata), .ram_rdata(ram_b_rdata),
    .mop_valid(mop_valid), .mop_table(mop_table), .mop_code(mop_code),
    .mop_index(mop_index), .mop_index2(mop_index2),
    .mop_data(mop_data), .mop_mask(mop_mask),
    .mop_done(mop_done), .mop_rdata(mop_rdata), .mop_status(mop_status),
    .port_mac(port_mac), .port_ip(port_ip), .queue_limit(queue_limit), .rnr_timer(rnr_timer),
    .ecn_enable(ecn_enable), .ecn_interval(ecn_interval), .ecn_dscp(ecn_dscp)
  );

  mgmt_inject inject (
    .clk(core_clk), .rst_n(core_rst_n),
    .arm_pending(inject_pending), .arm_request(inject_request_seen), .arm_command(inject_command),
    .arm_finish(inject_finish),
    .report_start(report_start), .report_busy(report_busy), .report_data(report_data),
    .context_armed(inject_context_armed), .cnp_armed(inject_cnp_armed), .pool_armed(inject_pool_armed),
    .crc_armed(inject_crc_armed), .fault_location(inject_location), .fault_qpn(inject_qpn),
    .fault_double(inject_double),
    .context_applied(inject_context_applied), .context_read(inject_context_read),
    .context_written(inject_context_written),
    .cnp_applied(inject_cnp_applied), .cnp_read(inject_cnp_read), .cnp_written(inject_cnp_written),
    .pool_applied(inject_pool_applied), .pool_location(inject_pool_location),
    .crc_applied(inject_crc_applied), .crc_seq(inject_crc_seq)
  );

  mgmt_stats statistics (
    .clk(core_clk), .rst_n(stats_rst_n),
    .stat_event(stat_event),
    .read_pending(stat_pending), .read_index(stat_index),
    .read_finish(stat_finish), .read_value(stat_value)
  );

endmodule
