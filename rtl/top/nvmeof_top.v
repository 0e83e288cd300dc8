// Top level of the eight-port NVMe-over-RoCEv2 target front end. It makes
// the clocks and one reset per domain, wires the eight receive paths into
// the context engine and the unit pool, and the engine's owed responses out
// through eight response builders and transmit paths. The backend holds the
// queues and both LVDS links, and the management block edits every table.
module nvmeof_top (
  input         clk25,
  input         rst_n,

  input  [7:0]  rgmii_rxc,
  input  [7:0]  rgmii_rx_ctl,
  input  [31:0] rgmii_rxd,
  output [7:0]  rgmii_txc,
  output [7:0]  rgmii_tx_ctl,
  output [31:0] rgmii_txd,
  output        mdc,
  inout         mdio,
  output        phy_rst_n,
  output [1:0]  ctrl_rst_n,

  output [1:0]  link_tx_clk,
  output [15:0] link_tx_data,
  input  [1:0]  link_rx_clk,
  input  [15:0] link_rx_data,

  input         spi_sck,
  input         spi_cs_n,
  input         spi_mosi,
  output        spi_miso
);

  // clocks
  wire mgmt_clk = clk25;
  wire tx_clk;
  wire core_clk;
  wire core_pll_lock;
  wire [1:0] link_pll_clk;
  wire [1:0] link_pll_lock;

  // PLL A (VCO 750 MHz) by the oscillator pin, PLL L and PLL R (VCO 600 MHz)
  // by their links' banks
  pll #(.LOCATION("X1/Y4/EHXPLL_UL"), .CLKFB_DIV(5), .CLKOP_DIV(6), .CLKOS_DIV(8))
    core_pll (.clk25(clk25), .clkop(tx_clk), .clkos(core_clk), .locked(core_pll_lock));

  pll #(.LOCATION("X2/Y94/EHXPLL_LL"), .CLKFB_DIV(12), .CLKOP_DIV(2), .CLKOS_ENABLE("DISABLED"))
    link0_pll (.clk25(clk25), .clkop(link_pll_clk[0]), .clkos(), .locked(link_pll_lock[0]));

  pll #(.LOCATION("X124/Y94/EHXPLL_LR"), .CLKFB_DIV(12), .CLKOP_DIV(2), .CLKOS_ENABLE("DISABLED"))
    link1_pll (.clk25(clk25), .clkop(link_pll_clk[1]), .clkos(), .locked(link_pll_lock[1]));

  // domain resets
  wire [7:0] port_soft_rst;
  wire [1:0] link_soft_rst;
  wire       core_soft_rst;
  wire       mgmt_rst_n;
  wire       core_rst_n;
  wire       tx_rst_n;

  reset_sync mgmt_reset (.clk(mgmt_clk), .arst_n(rst_n), .rst_n(mgmt_rst_n));
  reset_sync core_reset (.clk(core_clk), .arst_n(rst_n & core_pll_lock & ~core_soft_rst), .rst_n(core_rst_n));
  reset_sync tx_reset (.clk(tx_clk), .arst_n(rst_n & core_pll_lock), .rst_n(tx_rst_n));

  // Every unit has its own reset synchronizer behind its domain's reset, so
  // no reset net spans two units and the units of a domain leave reset on
  // the same edge. The port units also take their port's soft reset.
  wire engine_rst_n;
  wire backend_rst_n;
  wire management_rst_n;
  wire statistics_rst_n;

  reset_sync engine_reset (.clk(core_clk), .arst_n(core_rst_n), .rst_n(engine_rst_n));
  reset_sync backend_reset (.clk(core_clk), .arst_n(core_rst_n), .rst_n(backend_rst_n));
  reset_sync management_reset (.clk(core_clk), .arst_n(core_rst_n), .rst_n(management_rst_n));
  reset_sync statistics_reset (.clk(core_clk), .arst_n(core_rst_n), .rst_n(statistics_rst_n));

  wire [1:0] link_soft_rst_core;
  sync_bit #(.W(2)) link_reset_sync (.clk(core_clk), .d(link_soft_rst), .q(link_soft_rst_core));

  // management configuration, in core_clk
  wire [383:0] port_mac;
  wire [255:0] port_ip;
  wire [575:0] queue_limit;
  wire [4:0]   rnr_timer;
  wire         ecn_enable;
  wire [6:0]   ecn_interval;
  wire [5:0]   ecn_dscp;

  // descriptors
  wire [7:0]   desc_valid;
  wire [7:0]   desc_ready;
  wire [23:0]  desc_status;
  wire [191:0] desc_qpn;
  wire [191:0] desc_psn;
  wire [63:0]  desc_opcode;
  wire [127:0] desc_pkey;
  wire [7:0]   desc_ack_req;
  wire [7:0]   desc_ecn_ce;
  wire [7:0]   desc_has_nsid;
  wire [255:0] desc_nsid;
  wire [87:0]  desc_length;
  wire [7:0]   desc_no_unit;
  wire [79:0]  desc_unit_first;
  wire [79:0]  desc_unit_last;
  wire [39:0]  desc_unit_count;

  // unit pool ports of the parsers
  wire [7:0]    unit_valid;
  wire [79:0]   unit_next;
  wire [7:0]    unit_take;
  wire [7:0]    unit_wait;
  wire [7:0]    wr_valid;
  wire [7:0]    wr_ready;
  wire [79:0]   wr_unit;
  wire [15:0]   wr_word;
  wire [1023:0] wr_data;
  wire [7:0]    wr_mark;
  wire [7:0]    meta_valid;
  wire [7:0]    meta_ready;
  wire [79:0]   meta_unit;
  wire [79:0]   meta_next;
  wire [55:0]   meta_length;
  wire [23:0]   meta_kind;
  wire [7:0]    meta_first;
  wire [7:0]    meta_last;
  wire [7:0]    meta_msg_end;
  wire [191:0]  meta_qpn;

  // error injection, core_clk
  wire         inject_context_armed;
  wire         inject_cnp_armed;
  wire         inject_pool_armed;
  wire [1:0]   inject_crc_armed;
  wire [12:0]  inject_location;
  wire [23:0]  inject_qpn;
  wire         inject_double;
  wire         inject_context_applied;
  wire         inject_context_read;
  wire         inject_context_written;
  wire         inject_cnp_applied;
  wire         inject_cnp_read;
  wire         inject_cnp_written;
  wire         inject_pool_applied;
  wire [12:0]  inject_pool_location;

  // statistics
  wire [55:0]  port_event;
  wire [7:0]   response_sent;
  wire [7:0]   cnp_sent;
  wire [159:0] engine_event;
  wire [127:0] backend_event;
  reg  [159:0] port_stat_event;

  // receive paths
  wire [7:0] rx_clk;

  genvar port;
  generate
    for (port = 0; port < 8; port = port + 1) begin : receive
      wire rx_rst_n;
      wire parser_rst_n;

      reset_sync rx_reset (.clk(rx_clk[port]), .arst_n(rst_n & ~port_soft_rst[port]), .rst_n(rx_rst_n));
      reset_sync parser_reset (.clk(core_clk), .arst_n(core_rst_n), .rst_n(parser_rst_n));

      port_rx path (
        .rgmii_rxc       (rgmii_rxc[port]),
        .rgmii_rx_ctl    (rgmii_rx_ctl[port]),
        .rgmii_rxd       (rgmii_rxd[4*port +: 4]),
        .rx_clk          (rx_clk[port]),
        .rx_rst_n        (rx_rst_n),
        .core_clk        (core_clk),
        .core_rst_n      (parser_rst_n),
        .port_mac        (port_mac[48*port +: 48]),
        .port_ip         (port_ip[32*port +: 32]),
        .desc_valid      (desc_valid[port]),
        .desc_ready      (desc_ready[port]),
        .desc_status     (desc_status[3*port +: 3]),
        .desc_qpn        (desc_qpn[24*port +: 24]),
        .desc_psn        (desc_psn[24*port +: 24]),
        .desc_opcode     (desc_opcode[8*port +: 8]),
        .desc_pkey       (desc_pkey[16*port +: 16]),
        .desc_ack_req    (desc_ack_req[port]),
        .desc_ecn_ce     (desc_ecn_ce[port]),
        .desc_has_nsid   (desc_has_nsid[port]),
        .desc_nsid       (desc_nsid[32*port +: 32]),
        .desc_length     (desc_length[11*port +: 11]),
        .desc_no_unit    (desc_no_unit[port]),
        .desc_unit_first (desc_unit_first[10*port +: 10]),
        .desc_unit_last  (desc_unit_last[10*port +: 10]),
        .desc_unit_count (desc_unit_count[5*port +: 5]),
        .unit_valid      (unit_valid[port]),
        .unit_next       (unit_next[10*port +: 10]),
        .unit_take       (unit_take[port]),
        .unit_wait       (unit_wait[port]),
        .wr_valid        (wr_valid[port]),
        .wr_ready        (wr_ready[port]),
        .wr_unit         (wr_unit[10*port +: 10]),
        .wr_word         (wr_word[2*port +: 2]),
        .wr_data         (wr_data[128*port +: 128]),
        .wr_mark         (wr_mark[port]),
        .inject_qpn      (inject_qpn),
        .meta_valid      (meta_valid[port]),
        .meta_ready      (meta_ready[port]),
        .meta_unit       (meta_unit[10*port +: 10]),
        .meta_next       (meta_next[10*port +: 10]),
        .meta_length     (meta_length[7*port +: 7]),
        .meta_kind       (meta_kind[3*port +: 3]),
        .meta_first      (meta_first[port]),
        .meta_last       (meta_last[port]),
        .meta_msg_end    (meta_msg_end[port]),
        .meta_qpn        (meta_qpn[24*port +: 24]),
        .port_event      (port_event[7*port +: 7])
      );
    end
  endgenerate

  // context engine
  wire         vd_valid;
  wire         vd_link;
  wire         vd_refused;
  wire [5:0]   vd_queue;
  wire [9:0]   vd_unit_first;
  wire [9:0]   vd_unit_last;
  wire [4:0]   vd_unit_count;
  wire [575:0] queue_room;

  wire [7:0]   resp_push;
  wire [12:0]  resp_loc;
  wire [7:0]   ackrd_valid;
  wire [7:0]   ackrd_ready;
  wire [103:0] ackrd_loc;
  // The builders take ackres_hit; the shared valid and port are left for
  // the top-level bench, which follows the result bus by them.
  /* verilator lint_off UNUSEDSIGNAL */
  wire         ackres_valid;
  wire [2:0]   ackres_port;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [7:0]   ackres_hit;
  wire         ackres_cnp;
  wire [2:0]   ackres_kind;
  wire [23:0]  ackres_qpn;
  wire [23:0]  ackres_psn;
  wire [23:0]  ackres_msn;
  wire [23:0]  ackres_dqpn;
  wire [15:0]  ackres_pkey;
  wire [4:0]   ackres_credit;
  wire [47:0]  ackres_dst_mac;
  wire [31:0]  ackres_dst_ip;

  wire         mop_valid;
  wire [2:0]   mop_table;
  wire [2:0]   mop_code;
  wire [12:0]  mop_index;
  wire [12:0]  mop_index2;
  wire [127:0] mop_data;
  wire [127:0] mop_mask;
  wire         mop_done;
  wire [127:0] mop_rdata;
  wire [1:0]   mop_status;
  wire         ecc_flag_valid;
  wire [12:0]  ecc_flag_location;

  ctx_engine engine (
    .clk               (core_clk),
    .rst_n             (engine_rst_n),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_status       (desc_status),
    .desc_qpn          (desc_qpn),
    .desc_psn          (desc_psn),
    .desc_opcode       (desc_opcode),
    .desc_pkey         (desc_pkey),
    .desc_ack_req      (desc_ack_req),
    .desc_ecn_ce       (desc_ecn_ce),
    .desc_has_nsid     (desc_has_nsid),
    .desc_nsid         (desc_nsid),
    .desc_length       (desc_length),
    .desc_no_unit      (desc_no_unit),
    .desc_unit_first   (desc_unit_first),
    .desc_unit_last    (desc_unit_last),
    .desc_unit_count   (desc_unit_count),
    .vd_valid          (vd_valid),
    .vd_link           (vd_link),
    .vd_refused        (vd_refused),
    .vd_queue          (vd_queue),
    .vd_unit_first     (vd_unit_first),
    .vd_unit_last      (vd_unit_last),
    .vd_unit_count     (vd_unit_count),
    .queue_room        (queue_room),
    .resp_push         (resp_push),
    .resp_loc          (resp_loc),
    .ackrd_valid       (ackrd_valid),
    .ackrd_ready       (ackrd_ready),
    .ackrd_loc         (ackrd_loc),
    .ackres_valid      (ackres_valid),
    .ackres_hit        (ackres_hit),
    .ackres_cnp        (ackres_cnp),
    .ackres_port       (ackres_port),
    .ackres_kind       (ackres_kind),
    .ackres_psn        (ackres_psn),
    .ackres_msn        (ackres_msn),
    .ackres_dqpn       (ackres_dqpn),
    .ackres_qpn        (ackres_qpn),
    .ackres_pkey       (ackres_pkey),
    .ackres_credit     (ackres_credit),
    .ackres_dst_mac    (ackres_dst_mac),
    .ackres_dst_ip     (ackres_dst_ip),
    .mop_valid         (mop_valid),
    .mop_table         (mop_table),
    .mop_code          (mop_code),
    .mop_index         (mop_index),
    .mop_index2        (mop_index2),
    .mop_data          (mop_data),
    .mop_mask          (mop_mask),
    .mop_done          (mop_done),
    .mop_rdata         (mop_rdata),
    .mop_status        (mop_status),
    .ecn_enable        (ecn_enable),
    .ecn_interval      (ecn_interval),
    .stat_event        (engine_event),
    .ecc_flag_valid    (ecc_flag_valid),
    .ecc_flag_location (ecc_flag_location),
    .inject_context_armed   (inject_context_armed),
    .inject_cnp_armed       (inject_cnp_armed),
    .inject_double          (inject_double),
    .inject_location        (inject_location),
    .inject_context_applied (inject_context_applied),
    .inject_context_read    (inject_context_read),
    .inject_context_written (inject_context_written),
    .inject_cnp_applied     (inject_cnp_applied),
    .inject_cnp_read        (inject_cnp_read),
    .inject_cnp_written     (inject_cnp_written)
  );

  // queues and links
  wire [1:0] link_up;
  wire       pool_flag_valid;
  wire [9:0] pool_flag_unit;
  wire [2:0] pool_flag_word;

  // lane registers on the management bus, and the link CRC fault
  wire        lane_select;
  wire        lane_write;
  wire [7:0]  lane_address;
  wire [31:0] lane_write_data;
  wire [31:0] lane_read_data;
  wire [1:0]  inject_crc_applied;
  wire [23:0] inject_crc_seq;

  backend queues_and_links (
    .core_clk        (core_clk),
    .core_rst_n      (backend_rst_n),
    .link_pll_clk    (link_pll_clk),
    .link_pll_lock   (link_pll_lock),
    .link_soft_rst   (link_soft_rst_core),
    .link_tx_clk     (link_tx_clk),
    .link_tx_data    (link_tx_data),
    .link_rx_clk     (link_rx_clk),
    .link_rx_data    (link_rx_data),
    .unit_valid      (unit_valid),
    .unit_next       (unit_next),
    .unit_take       (unit_take),
    .unit_wait       (unit_wait),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_unit         (wr_unit),
    .wr_word         (wr_word),
    .wr_data         (wr_data),
    .wr_mark         (wr_mark),
    .meta_valid      (meta_valid),
    .meta_ready      (meta_ready),
    .meta_unit       (meta_unit),
    .meta_next       (meta_next),
    .meta_length     (meta_length),
    .meta_kind       (meta_kind),
    .meta_first      (meta_first),
    .meta_last       (meta_last),
    .meta_msg_end    (meta_msg_end),
    .meta_qpn        (meta_qpn),
    .vd_valid        (vd_valid),
    .vd_link         (vd_link),
    .vd_refused      (vd_refused),
    .vd_queue        (vd_queue),
    .vd_unit_first   (vd_unit_first),
    .vd_unit_last    (vd_unit_last),
    .vd_unit_count   (vd_unit_count),
    .queue_room      (queue_room),
    .queue_limit     (queue_limit),
    .crc_fault_armed (inject_crc_armed),
    .crc_fault_applied (inject_crc_applied),
    .crc_fault_seq   (inject_crc_seq),
    .link_up         (link_up),
    .stat_event      (backend_event),
    .pool_flag_valid (pool_flag_valid),
    .pool_flag_unit  (pool_flag_unit),
    .pool_flag_word  (pool_flag_word),
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst_n      (mgmt_rst_n),
    .lane_select     (lane_select),
    .lane_write      (lane_write),
    .lane_address    (lane_address),
    .lane_write_data (lane_write_data),
    .lane_read_data  (lane_read_data),
    .inject_pool_armed    (inject_pool_armed),
    .inject_double        (inject_double),
    .inject_pool_applied  (inject_pool_applied),
    .inject_pool_location (inject_pool_location)
  );

  // responses and transmit paths
  generate
    for (port = 0; port < 8; port = port + 1) begin : transmit
      wire        frm_valid;
      wire        frm_ready;
      wire [31:0] frm_data;
      wire        frm_last;
      wire [1:0]  frm_bytes;
      wire [5:0]  tx_frames;
      wire        builder_rst_n;
      wire        fifo_core_rst_n;
      wire        mac_rst_n;

      // A port reset stops at the receive side, so the builder keeps the
      // responses its port owes and the frames it has read.
      reset_sync builder_reset (.clk(core_clk), .arst_n(core_rst_n), .rst_n(builder_rst_n));
      reset_sync fifo_core_reset (.clk(core_clk), .arst_n(core_rst_n), .rst_n(fifo_core_rst_n));
      reset_sync mac_reset (.clk(tx_clk), .arst_n(tx_rst_n), .rst_n(mac_rst_n));

      resp_builder builder (
        .clk            (core_clk),
        .core_rst_n     (builder_rst_n),
        .port_rst_n     (builder_rst_n),
        .resp_push      (resp_push[port]),
        .resp_loc       (resp_loc),
        .ackrd_valid    (ackrd_valid[port]),
        .ackrd_ready    (ackrd_ready[port]),
        .ackrd_loc      (ackrd_loc[13*port +: 13]),
        .ackres_hit     (ackres_hit[port]),
        .ackres_kind    (ackres_kind),
        .ackres_cnp     (ackres_cnp),
        .ackres_qpn     (ackres_qpn),
        .ackres_psn     (ackres_psn),
        .ackres_msn     (ackres_msn),
        .ackres_dqpn    (ackres_dqpn),
        .ackres_pkey    (ackres_pkey),
        .ackres_credit  (ackres_credit),
        .ackres_dst_mac (ackres_dst_mac),
        .ackres_dst_ip  (ackres_dst_ip),
        .port_mac       (port_mac[48*port +: 48]),
        .port_ip        (port_ip[32*port +: 32]),
        .rnr_timer      (rnr_timer),
        .ecn_dscp       (ecn_dscp),
        .frm_valid      (frm_valid),
        .frm_ready      (frm_ready),
        .frm_data       (frm_data),
        .tx_frames      (tx_frames),
        .frm_last       (frm_last),
        .frm_bytes      (frm_bytes),
        .ev_sent        (response_sent[port]),
        .ev_cnp         (cnp_sent[port])
      );

      port_tx path (
        .tx_clk       (tx_clk),
        .tx_rst_n     (mac_rst_n),
        .core_clk     (core_clk),
        .core_rst_n   (fifo_core_rst_n),
        .frm_valid    (frm_valid),
        .frm_ready    (frm_ready),
        .frm_data     (frm_data),
        .tx_frames    (tx_frames),
        .frm_last     (frm_last),
        .frm_bytes    (frm_bytes),
        .rgmii_txc    (rgmii_txc[port]),
        .rgmii_tx_ctl (rgmii_tx_ctl[port]),
        .rgmii_txd    (rgmii_txd[4*port +: 4])
      );
    end
  endgenerate

  // statistics events, 102, 126, 127 and 145 to 159 reserved
  integer index;
  always @(*) begin
    port_stat_event = 160'd0;
    for (index = 0; index < 8; index = index + 1) begin
      port_stat_event[12*index +: 6] = port_event[7*index +: 6];
      port_stat_event[12*index + 11] = response_sent[index];
      port_stat_event[128 + index]   = port_event[7*index + 6];
      port_stat_event[136 + index]   = cnp_sent[index];
    end
  end

  wire [159:0] stat_event = port_stat_event | engine_event | {32'd0, backend_event};

  // management
  wire mdio_out;
  wire mdio_enable;

  mgmt management (
    .mgmt_clk          (mgmt_clk),
    .mgmt_rst_n        (mgmt_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (management_rst_n),
    .stats_rst_n       (statistics_rst_n),
    .spi_sck           (spi_sck),
    .spi_cs_n          (spi_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .mdc               (mdc),
    .mdio_o            (mdio_out),
    .mdio_oe           (mdio_enable),
    .mdio_i            (mdio),
    .mop_valid         (mop_valid),
    .mop_table         (mop_table),
    .mop_code          (mop_code),
    .mop_index         (mop_index),
    .mop_index2        (mop_index2),
    .mop_data          (mop_data),
    .mop_mask          (mop_mask),
    .mop_done          (mop_done),
    .mop_rdata         (mop_rdata),
    .mop_status        (mop_status),
    .ecc_flag_valid    (ecc_flag_valid),
    .ecc_flag_location (ecc_flag_location),
    .pool_flag_valid   (pool_flag_valid),
    .pool_flag_unit    (pool_flag_unit),
    .pool_flag_word    (pool_flag_word),
    .stat_event        (stat_event),
    .inject_context_armed   (inject_context_armed),
    .inject_cnp_armed       (inject_cnp_armed),
    .inject_pool_armed      (inject_pool_armed),
    .inject_crc_armed       (inject_crc_armed),
    .inject_location        (inject_location),
    .inject_qpn             (inject_qpn),
    .inject_double          (inject_double),
    .inject_context_applied (inject_context_applied),
    .inject_context_read    (inject_context_read),
    .inject_context_written (inject_context_written),
    .inject_cnp_applied     (inject_cnp_applied),
    .inject_cnp_read        (inject_cnp_read),
    .inject_cnp_written     (inject_cnp_written),
    .inject_pool_applied    (inject_pool_applied),
    .inject_pool_location   (inject_pool_location),
    .inject_crc_applied     (inject_crc_applied),
    .inject_crc_seq         (inject_crc_seq),
    .lane_select       (lane_select),
    .lane_write        (lane_write),
    .lane_address      (lane_address),
    .lane_write_data   (lane_write_data),
    .lane_read_data    (lane_read_data),
    .pll_lock          ({link_pll_lock, core_pll_lock}),
    .link_up           (link_up),
    .port_mac          (port_mac),
    .port_ip           (port_ip),
    .queue_limit       (queue_limit),
    .rnr_timer         (rnr_timer),
    .ecn_enable        (ecn_enable),
    .ecn_interval      (ecn_interval),
    .ecn_dscp          (ecn_dscp),
    .port_soft_rst     (port_soft_rst),
    .link_soft_rst     (link_soft_rst),
    .core_soft_rst     (core_soft_rst),
    .phy_rst_n         (phy_rst_n),
    .ctrl_rst_n        (ctrl_rst_n)
  );

  assign mdio = mdio_enable ? mdio_out : 1'bz;

endmodule
