// Core side of error injection. It holds the one fault that management has
// armed, drives the armed level of its target, and follows the fault through
// applied and, for the table words, the watch that ends at the first read or
// turns into overwritten at a write. Every change of state goes back to the
// register bus through the report handshake, tagged with the request it
// follows.
module mgmt_inject (
  input             clk,
  input             rst_n,

  input             arm_pending,
  input             arm_request,
  input      [27:0] arm_command,
  output            arm_finish,

  output            report_start,
  input             report_busy,
  output reg [18:0] report_data,

  output reg        context_armed,
  output reg        cnp_armed,
  output reg        pool_armed,
  output reg [1:0]  crc_armed,
  output     [12:0] fault_location,
  output     [23:0] fault_qpn,
  output            fault_double,

  input             context_applied,
  input             context_read,
  input             context_written,
  input             cnp_applied,
  input             cnp_read,
  input             cnp_written,
  input             pool_applied,
  input      [12:0] pool_location,
  input      [1:0]  crc_applied,
  input      [23:0] crc_seq
);

  localparam [1:0] IDLE        = 2'd0;
  localparam [1:0] ARMED       = 2'd1;
  localparam [1:0] APPLIED     = 2'd2;
  localparam [1:0] OVERWRITTEN = 2'd3;

  localparam [1:0] TARGET_CONTEXT = 2'd0;
  localparam [1:0] TARGET_POOL    = 2'd1;
  localparam [1:0] TARGET_CNP     = 2'd2;
  localparam [1:0] TARGET_CRC     = 2'd3;

  // The fault and its state have no reset, because a core reset drops only
  // an armed fault and keeps the outcome of one that was applied.
  reg [1:0]  state;
  reg [1:0]  target;
  reg        double;
  reg [23:0] value;
  reg [12:0] location;
  reg        watch;
  reg        executed;
  reg [2:0]  settle;

  initial begin
    state    = IDLE;
    target   = 2'd0;
    double   = 1'b0;
    value    = 24'd0;
    location = 13'd0;
    watch    = 1'b0;
    executed = 1'b0;
    settle   = 3'd0;
    report_data = 19'd0;
  end

  assign fault_location = value[12:0];
  assign fault_qpn      = value;
  assign fault_double   = double;

  wire take_request = rst_n && arm_pending;
  wire arm_now      = take_request && arm_command[27];

  assign arm_finish = take_request;

  // Application by the armed target. A target reports a fault up to two
  // cycles after it saw the armed level, so a report is still taken for
  // three cycles after a disarm, while one that belongs to a fault replaced
  // by a new arm falls into the new fault's settling time and is dropped.
  reg  [1:0]  grace;
  wire        crc_hit    = value[0] ? crc_applied[1] : crc_applied[0];
  wire        reported   = target == TARGET_CONTEXT ? context_applied :
                           target == TARGET_CNP     ? cnp_applied :
                           target == TARGET_POOL    ? pool_applied : crc_hit;
  wire        applied    = reported && (state == ARMED && settle == 3'd0 || grace != 2'd0);
  wire [11:0] crc_at     = value[0] ? crc_seq[23:12] : crc_seq[11:0];
  wire [12:0] applied_at = target == TARGET_POOL ? pool_location :
                           target == TARGET_CRC  ? {1'b0, crc_at} : value[12:0];
  wire        read_now    = target == TARGET_CNP ? cnp_read : context_read;
  wire        written_now = target == TARGET_CNP ? cnp_written : context_written;

  initial
    grace = 2'd0;

  always @(posedge clk)
    if (!rst_n) begin
      if (state == ARMED)
        state <= IDLE;
      executed <= arm_request;
      settle   <= 3'd0;
      grace    <= 2'd0;
    end else begin
      if (applied) begin
        state    <= APPLIED;
        location <= applied_at;
        watch    <= target == TARGET_CONTEXT || target == TARGET_CNP;
      end else if (watch && written_now) begin
        state <= OVERWRITTEN;
        watch <= 1'b0;
      end else if (watch && read_now)
        watch <= 1'b0;

      if (settle != 3'd0)
        settle <= settle - 3'd1;
      if (grace != 2'd0)
        grace <= grace - 2'd1;

      // A new fault replaces whatever was there. A disarm drops a fault
      // that is armed, and one applied in this very cycle stays applied.
      if (take_request) begin
        executed <= arm_request;
        if (arm_now) begin
          state  <= ARMED;
          target <= arm_command[25:24];
          double <= arm_command[26];
          value  <= arm_command[23:0];
          watch  <= 1'b0;
          settle <= 3'd7;
          grace  <= 2'd0;
        end else if (state == ARMED && !applied) begin
          state <= IDLE;
          grace <= 2'd3;
        end
      end
    end

  // The armed level stays low for eight cycles after a new fault loads, so
  // every target's registered location or QPN compare, and a pool word
  // marked by a parser's compare, has settled on the new value before the
  // target can fire.
  wire armed_next = state == ARMED && settle == 3'd0 && !applied && !take_request;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      context_armed <= 1'b0;
      cnp_armed     <= 1'b0;
      pool_armed    <= 1'b0;
      crc_armed     <= 2'b00;
    end else begin
      context_armed <= armed_next && target == TARGET_CONTEXT;
      cnp_armed     <= armed_next && target == TARGET_CNP;
      pool_armed    <= armed_next && target == TARGET_POOL;
      crc_armed     <= {2{armed_next && target == TARGET_CRC}} & (value[0] ? 2'b10 : 2'b01);
    end

  // report of the state, held while its toggle is out
  wire [18:0] report_now = {executed, state, target, double, location};

  assign report_start = rst_n && !report_busy && report_now != report_data;

  always @(posedge clk)
    if (report_start)
      report_data <= report_now;

endmodule
