// Register ring around the context engine, so that an out-of-context run
// also times the paths from its inputs and to its outputs
module ctx_engine_ring (
  input                clk,
  input                rst_n,
  input      [7:0]     desc_valid,
  output reg [7:0]     desc_ready,
  input      [23:0]    desc_status,
  input      [191:0]   desc_qpn,
  input      [191:0]   desc_psn,
  input      [63:0]    desc_opcode,
  input      [127:0]   desc_pkey,
  input      [7:0]     desc_ack_req,
  input      [7:0]     desc_ecn_ce,
  input      [7:0]     desc_has_nsid,
  input      [255:0]   desc_nsid,
  input      [87:0]    desc_length,
  input      [7:0]     desc_no_unit,
  input      [79:0]    desc_unit_first,
  input      [79:0]    desc_unit_last,
  input      [39:0]    desc_unit_count,
  output reg           vd_valid,
  output reg           vd_link,
  output reg           vd_refused,
  output reg [5:0]     vd_queue,
  output reg [9:0]     vd_unit_first,
  output reg [9:0]     vd_unit_last,
  output reg [4:0]     vd_unit_count,
  input      [575:0]   queue_room,
  output reg [7:0]     resp_push,
  output reg [12:0]    resp_loc,
  input      [7:0]     ackrd_valid,
  output reg [7:0]     ackrd_ready,
  input      [103:0]   ackrd_loc,
  output reg           ackres_valid,
  output reg [7:0]     ackres_hit,
  output reg [2:0]     ackres_port,
  output reg [2:0]     ackres_kind,
  output reg [23:0]    ackres_psn,
  output reg [23:0]    ackres_msn,
  output reg [23:0]    ackres_dqpn,
  output reg [15:0]    ackres_pkey,
  output reg [4:0]     ackres_credit,
  output reg [47:0]    ackres_dst_mac,
  output reg [31:0]    ackres_dst_ip,
  output reg           ackres_cnp,
  input                mop_valid,
  input      [2:0]     mop_table,
  input      [2:0]     mop_code,
  input      [12:0]    mop_index,
  input      [12:0]    mop_index2,
  input      [127:0]   mop_data,
  input      [127:0]   mop_mask,
  output reg           mop_done,
  output reg [127:0]   mop_rdata,
  output reg [1:0]     mop_status,
  input                ecn_enable,
  input      [6:0]     ecn_interval,
  output reg [159:0]   stat_event,
  output reg           ecc_flag_valid,
  output reg [12:0]    ecc_flag_location,
  input                inject_context_armed,
  input                inject_cnp_armed,
  input                inject_double,
  input      [12:0]    inject_location,
  output reg           inject_context_applied,
  output reg           inject_context_read,
  output reg           inject_context_written,
  output reg           inject_cnp_applied,
  output reg           inject_cnp_read,
  output reg           inject_cnp_written
);

  // inputs
  reg  [7:0]     desc_valid_q;
  reg  [23:0]    desc_status_q;
  reg  [191:0]   desc_qpn_q;
  reg  [191:0]   desc_psn_q;
  reg  [63:0]    desc_opcode_q;
  reg  [127:0]   desc_pkey_q;
  reg  [7:0]     desc_ack_req_q;
  reg  [7:0]     desc_ecn_ce_q;
  reg  [7:0]     desc_has_nsid_q;
  reg  [255:0]   desc_nsid_q;
  reg  [87:0]    desc_length_q;
  reg  [7:0]     desc_no_unit_q;
  reg  [79:0]    desc_unit_first_q;
  reg  [79:0]    desc_unit_last_q;
  reg  [39:0]    desc_unit_count_q;
  reg  [575:0]   queue_room_q;
  reg  [7:0]     ackrd_valid_q;
  reg  [103:0]   ackrd_loc_q;
  reg            mop_valid_q;
  reg  [2:0]     mop_table_q;
  reg  [2:0]     mop_code_q;
  reg  [12:0]    mop_index_q;
  reg  [12:0]    mop_index2_q;
  reg  [127:0]   mop_data_q;
  reg  [127:0]   mop_mask_q;
  reg            ecn_enable_q;
  reg  [6:0]     ecn_interval_q;
  reg            inject_context_armed_q;
  reg            inject_cnp_armed_q;
  reg            inject_double_q;
  reg  [12:0]    inject_location_q;

  always @(posedge clk) begin
    desc_valid_q <= desc_valid;
    desc_status_q <= desc_status;
    desc_qpn_q <= desc_qpn;
    desc_psn_q <= desc_psn;
    desc_opcode_q <= desc_opcode;
    desc_pkey_q <= desc_pkey;
    desc_ack_req_q <= desc_ack_req;
    desc_ecn_ce_q <= desc_ecn_ce;
    desc_has_nsid_q <= desc_has_nsid;
    desc_nsid_q <= desc_nsid;
    desc_length_q <= desc_length;
    desc_no_unit_q <= desc_no_unit;
    desc_unit_first_q <= desc_unit_first;
    desc_unit_last_q <= desc_unit_last;
    desc_unit_count_q <= desc_unit_count;
    queue_room_q <= queue_room;
    ackrd_valid_q <= ackrd_valid;
    ackrd_loc_q <= ackrd_loc;
    mop_valid_q <= mop_valid;
    mop_table_q <= mop_table;
    mop_code_q <= mop_code;
    mop_index_q <= mop_index;
    mop_index2_q <= mop_index2;
    mop_data_q <= mop_data;
    mop_mask_q <= mop_mask;
    ecn_enable_q <= ecn_enable;
    ecn_interval_q <= ecn_interval;
    inject_context_armed_q <= inject_context_armed;
    inject_cnp_armed_q <= inject_cnp_armed;
    inject_double_q <= inject_double;
    inject_location_q <= inject_location;
  end

  // outputs
  wire [7:0]     desc_ready_d;
  wire           vd_valid_d;
  wire           vd_link_d;
  wire           vd_refused_d;
  wire [5:0]     vd_queue_d;
  wire [9:0]     vd_unit_first_d;
  wire [9:0]     vd_unit_last_d;
  wire [4:0]     vd_unit_count_d;
  wire [7:0]     resp_push_d;
  wire [12:0]    resp_loc_d;
  wire [7:0]     ackrd_ready_d;
  wire           ackres_valid_d;
  wire [7:0]     ackres_hit_d;
  wire [2:0]     ackres_port_d;
  wire [2:0]     ackres_kind_d;
  wire [23:0]    ackres_psn_d;
  wire [23:0]    ackres_msn_d;
  wire [23:0]    ackres_dqpn_d;
  wire [15:0]    ackres_pkey_d;
  wire [4:0]     ackres_credit_d;
  wire [47:0]    ackres_dst_mac_d;
  wire [31:0]    ackres_dst_ip_d;
  wire           ackres_cnp_d;
  wire           mop_done_d;
  wire [127:0]   mop_rdata_d;
  wire [1:0]     mop_status_d;
  wire [159:0]   stat_event_d;
  wire           ecc_flag_valid_d;
  wire [12:0]    ecc_flag_location_d;
  wire           inject_context_applied_d;
  wire           inject_context_read_d;
  wire           inject_context_written_d;
  wire           inject_cnp_applied_d;
  wire           inject_cnp_read_d;
  wire           inject_cnp_written_d;

  always @(posedge clk) begin
    desc_ready <= desc_ready_d;
    vd_valid <= vd_valid_d;
    vd_link <= vd_link_d;
    vd_refused <= vd_refused_d;
    vd_queue <= vd_queue_d;
    vd_unit_first <= vd_unit_first_d;
    vd_unit_last <= vd_unit_last_d;
    vd_unit_count <= vd_unit_count_d;
    resp_push <= resp_push_d;
    resp_loc <= resp_loc_d;
    ackrd_ready <= ackrd_ready_d;
    ackres_valid <= ackres_valid_d;
    ackres_hit <= ackres_hit_d;
    ackres_port <= ackres_port_d;
    ackres_kind <= ackres_kind_d;
    ackres_psn <= ackres_psn_d;
    ackres_msn <= ackres_msn_d;
    ackres_dqpn <= ackres_dqpn_d;
    ackres_pkey <= ackres_pkey_d;
    ackres_credit <= ackres_credit_d;
    ackres_dst_mac <= ackres_dst_mac_d;
    ackres_dst_ip <= ackres_dst_ip_d;
    ackres_cnp <= ackres_cnp_d;
    mop_done <= mop_done_d;
    mop_rdata <= mop_rdata_d;
    mop_status <= mop_status_d;
    stat_event <= stat_event_d;
    ecc_flag_valid <= ecc_flag_valid_d;
    ecc_flag_location <= ecc_flag_location_d;
    inject_context_applied <= inject_context_applied_d;
    inject_context_read <= inject_context_read_d;
    inject_context_written <= inject_context_written_d;
    inject_cnp_applied <= inject_cnp_applied_d;
    inject_cnp_read <= inject_cnp_read_d;
    inject_cnp_written <= inject_cnp_written_d;
  end

  ctx_engine engine (
    .clk (clk),
    .rst_n (rst_n),
    .desc_valid (desc_valid_q),
    .desc_ready (desc_ready_d),
    .desc_status (desc_status_q),
    .desc_qpn (desc_qpn_q),
    .desc_psn (desc_psn_q),
    .desc_opcode (desc_opcode_q),
    .desc_pkey (desc_pkey_q),
    .desc_ack_req (desc_ack_req_q),
    .desc_ecn_ce (desc_ecn_ce_q),
    .desc_has_nsid (desc_has_nsid_q),
    .desc_nsid (desc_nsid_q),
    .desc_length (desc_length_q),
    .desc_no_unit (desc_no_unit_q),
    .desc_unit_first (desc_unit_first_q),
    .desc_unit_last (desc_unit_last_q),
    .desc_unit_count (desc_unit_count_q),
    .vd_valid (vd_valid_d),
    .vd_link (vd_link_d),
    .vd_refused (vd_refused_d),
    .vd_queue (vd_queue_d),
    .vd_unit_first (vd_unit_first_d),
    .vd_unit_last (vd_unit_last_d),
    .vd_unit_count (vd_unit_count_d),
    .queue_room (queue_room_q),
    .resp_push (resp_push_d),
    .resp_loc (resp_loc_d),
    .ackrd_valid (ackrd_valid_q),
    .ackrd_ready (ackrd_ready_d),
    .ackrd_loc (ackrd_loc_q),
    .ackres_valid (ackres_valid_d),
    .ackres_hit (ackres_hit_d),
    .ackres_port (ackres_port_d),
    .ackres_kind (ackres_kind_d),
    .ackres_psn (ackres_psn_d),
    .ackres_msn (ackres_msn_d),
    .ackres_dqpn (ackres_dqpn_d),
    .ackres_pkey (ackres_pkey_d),
    .ackres_credit (ackres_credit_d),
    .ackres_dst_mac (ackres_dst_mac_d),
    .ackres_dst_ip (ackres_dst_ip_d),
    .ackres_cnp (ackres_cnp_d),
    .mop_valid (mop_valid_q),
    .mop_table (mop_table_q),
    .mop_code (mop_code_q),
    .mop_index (mop_index_q),
    .mop_index2 (mop_index2_q),
    .mop_data (mop_data_q),
    .mop_mask (mop_mask_q),
    .mop_done (mop_done_d),
    .mop_rdata (mop_rdata_d),
    .mop_status (mop_status_d),
    .ecn_enable (ecn_enable_q),
    .ecn_interval (ecn_interval_q),
    .stat_event (stat_event_d),
    .ecc_flag_valid (ecc_flag_valid_d),
    .ecc_flag_location (ecc_flag_location_d),
    .inject_context_armed (inject_context_armed_q),
    .inject_cnp_armed (inject_cnp_armed_q),
    .inject_double (inject_double_q),
    .inject_location (inject_location_q),
    .inject_context_applied (inject_context_applied_d),
    .inject_context_read (inject_context_read_d),
    .inject_context_written (inject_context_written_d),
    .inject_cnp_applied (inject_cnp_applied_d),
    .inject_cnp_read (inject_cnp_read_d),
    .inject_cnp_written (inject_cnp_written_d)
  );

endmodule
