// Register bus slave in mgmt_clk. Control, status and the handshake
// registers live in flops, while table staging, read data and every
// configuration word live in the register RAM, which the core side reads
// through its own port. Statistics reads wait for the statistics handshake.
module mgmt_regs (
  input             clk,
  input             rst_n,

  input      [15:0] rb_addr,
  input             rb_wr,
  input             rb_rd,
  input      [31:0] rb_wdata,
  output reg [31:0] rb_rdata,
  output            rb_ack,

  input      [2:0]  pll_lock,
  input      [1:0]  link_up,
  input             core_in_reset,

  output reg        ram_write,
  output reg [8:0]  ram_address,
  output reg [15:0] ram_wdata,
  input      [15:0] ram_rdata,

  output            table_start,
  input             table_busy,
  input             table_done,
  input             table_request,
  output reg [5:0]  table_command,
  input             table_executed,
  input      [1:0]  table_result,

  output            config_start,
  input             config_busy,
  input             config_done,
  input             config_request,
  input             config_executed,

  output            stat_start,
  input             stat_busy,
  input             stat_done,
  output reg [7:0]  stat_index,
  input      [31:0] stat_value,

  input             ecc_pending,
  output            ecc_finish,
  input      [12:0] ecc_location,

  input             pool_pending,
  output            pool_finish,
  input      [12:0] pool_location,

  output            inject_start,
  input             inject_busy,
  input             inject_request,
  output reg [27:0] inject_command,
  input             report_pending,
  output            report_finish,
  input      [18:0] report_data,

  output            lane_select,
  output            lane_write,
  output     [7:0]  lane_address,
  output     [31:0] lane_write_data,
  input      [31:0] lane_read_data,

  output            mdio_start,
  input             mdio_busy,
  input      [15:0] mdio_read_data,

  output     [7:0]  port_soft_rst,
  output     [1:0]  link_soft_rst,
  output            core_soft_rst,
  output            phy_rst_n,
  output     [1:0]  ctrl_rst_n
);

  // addresses
  localparam [15:0] ADDR_ID            = 16'h0000;
  localparam [15:0] ADDR_VERSION       = 16'h0001;
  localparam [15:0] ADDR_SCRATCH       = 16'h0002;
  localparam [15:0] ADDR_CONTROL       = 16'h0003;
  localparam [15:0] ADDR_STATUS        = 16'h0004;
  localparam [15:0] ADDR_TABLE_COMMAND = 16'h0010;
  localparam [15:0] ADDR_TABLE_STATUS  = 16'h0011;
  localparam [15:0] ADDR_CONFIG_APPLY  = 16'h0020;
  localparam [15:0] ADDR_ECC_FLAG      = 16'h0021;
  localparam [15:0] ADDR_MDIO_COMMAND  = 16'h0022;
  localparam [15:0] ADDR_MDIO_STATUS   = 16'h0023;
  localparam [15:0] ADDR_POOL_ECC_FLAG = 16'h0024;
  localparam [15:0] ADDR_INJECT_CONTROL  = 16'h0025;
  localparam [15:0] ADDR_INJECT_TARGET   = 16'h0026;
  localparam [15:0] ADDR_INJECT_LOCATION = 16'h0027;

  localparam [31:0] ID_VALUE      = 32'h4E564D46;
  localparam [31:0] VERSION_VALUE = 32'h00010100;

  // RAM words: 0x12 to 0x1B staging, 0x1C to 0x1F read data, 0x40 to 0xBF
  // configuration
  wire in_low_page   = rb_addr[15:8] == 8'h00;
  wire is_staging    = in_low_page && rb_addr[7:0] >= 8'h12 && rb_addr[7:0] <= 8'h1B;
  wire is_read_data  = in_low_page && rb_addr[7:0] >= 8'h1C && rb_addr[7:0] <= 8'h1F;
  wire is_config     = in_low_page && rb_addr[7:0] >= 8'h40 && rb_addr[7:0] <= 8'hBF;
  wire is_ram        = is_staging || is_read_data || is_config;
  wire is_statistic  = rb_addr[15:8] == 8'h01 && rb_addr[7:0] < 8'hA0;
  wire is_lane       = rb_addr[15:8] == 8'h02;

  // bits kept by a RAM write, the rest are stored as zero
  reg [31:0] write_mask;
  always @(*) begin
    write_mask = 32'd0;
    if (rb_addr[7:0] == 8'h12 || rb_addr[7:0] == 8'h13)
      write_mask = 32'h00001FFF;
    else if (rb_addr[7:0] >= 8'h14 && rb_addr[7:0] <= 8'h1B)
      write_mask = 32'hFFFFFFFF;
    else if (rb_addr[7:6] == 2'b01 && !rb_addr[5])
      case (rb_addr[1:0])
        2'd0:    write_mask = 32'hFFFFFFFF;
        2'd1:    write_mask = 32'h0000FFFF;
        2'd2:    write_mask = 32'hFFFFFFFF;
        default: write_mask = 32'd0;
      endcase
    else if (rb_addr[7:0] == 8'h60)
      write_mask = 32'h0000001F;
    else if (rb_addr[7:0] == 8'h61)
      write_mask = 32'h00000001;
    else if (rb_addr[7:0] == 8'h62)
      write_mask = 32'h0000007F;
    else if (rb_addr[7:0] == 8'h63)
      write_mask = 32'h0000003F;
    else if (rb_addr[7:6] == 2'b10)
      write_mask = 32'h000001FF;
  end

  // ECN_INTERVAL keeps at most 124, so that the interval plus the guard of
  // 3 ticks stays inside the 128-tick wrap
  wire [15:0] low_wdata = rb_addr[7:0] == 8'h62 && rb_wdata > 32'd124 ? 16'd124 :
                          rb_wdata[15:0] & write_mask[15:0];

  // bus sequencer
  localparam [2:0] IDLE           = 3'd0;
  localparam [2:0] RAM_READ       = 3'd1;
  localparam [2:0] RAM_READ_LOW   = 3'd2;
  localparam [2:0] RAM_READ_HIGH  = 3'd3;
  localparam [2:0] RAM_WRITE_HIGH = 3'd4;
  localparam [2:0] STAT_WAIT      = 3'd5;
  localparam [2:0] ANSWER         = 3'd6;
  localparam [2:0] LANE_READ      = 3'd7;

  // fault states as INJECT_CONTROL shows them
  localparam [1:0] FAULT_IDLE  = 2'd0;
  localparam [1:0] FAULT_ARMED = 2'd1;

  reg [2:0]  state;
  reg [15:0] low_half;
  reg [15:0] high_wdata;
  reg [31:0] scratch;
  reg [13:0] control;
  reg [26:0] mdio_command;
  reg        table_refused;
  reg        table_aborted;
  reg [1:0]  table_status_code;
  reg        config_refused;
  reg        config_aborted;
  reg [23:0] inject_value;
  reg [1:0]  inject_target;
  reg        inject_double;
  reg [1:0]  inject_state;
  reg        inject_refused;
  reg [12:0] inject_location;

  assign rb_ack = state == ANSWER;

  wire idle_write = state == IDLE && rb_wr;
  wire idle_read  = state == IDLE && rb_rd;

  // Staging and configuration words wait while their handshake is out,
  // because the core side is reading them.
  wire ram_write_held = (is_staging && table_busy) || (is_config && config_busy);

  wire commit_write = idle_write && rb_addr == ADDR_TABLE_COMMAND;
  wire apply_write  = idle_write && rb_addr == ADDR_CONFIG_APPLY;

  assign table_start  = commit_write && !table_busy && !core_in_reset;
  assign config_start = apply_write && !config_busy && !core_in_reset;
  assign stat_start   = idle_read && is_statistic && !core_in_reset && !stat_busy;
  assign ecc_finish   = idle_write && rb_addr == ADDR_ECC_FLAG && rb_wdata[31] && ecc_pending;
  assign pool_finish  = idle_write && rb_addr == ADDR_POOL_ECC_FLAG && rb_wdata[31] && pool_pending;
  assign mdio_start   = idle_write && rb_addr == ADDR_MDIO_COMMAND && !mdio_busy;

  // lane register port
  assign lane_select     = state == IDLE && (rb_rd || rb_wr) && is_lane;
  assign lane_write      = rb_wr;
  assign lane_address    = rb_addr[7:0];
  assign lane_write_data = rb_wdata;

  // Error injection. A stash slot or a location past the table has no ECC
  // word to hit, and only the context and pool words take two bits.
  wire inject_write   = idle_write && rb_addr == ADDR_INJECT_CONTROL;
  wire inject_arm     = rb_wdata[31];
  wire inject_invalid = inject_arm && ((!rb_wdata[0] && inject_value[12]) || (rb_wdata[1] && rb_wdata[2]));

  assign inject_start = inject_write && !inject_invalid && !inject_busy && !core_in_reset;

  // A report of the core's fault state counts only once the core has taken
  // the latest arm or disarm, whose request toggle it carries.
  wire report_current = report_data[18] == inject_request;

  assign report_finish = report_pending;

  // flop registers as read
  reg [31:0] register_value;
  always @(*)
    case (rb_addr)
      ADDR_ID:            register_value = ID_VALUE;
      ADDR_VERSION:       register_value = VERSION_VALUE;
      ADDR_SCRATCH:       register_value = scratch;
      ADDR_CONTROL:       register_value = {18'd0, control};
      ADDR_STATUS:        register_value = {26'd0, core_in_reset, link_up, pll_lock};
      ADDR_TABLE_COMMAND: register_value = {25'd0, table_command[5:3], 1'b0, table_command[2:0]};
      ADDR_TABLE_STATUS:  register_value = {26'd0, table_status_code, 1'b0, table_aborted,
                                            table_refused, table_busy || core_in_reset};
      ADDR_CONFIG_APPLY:  register_value = {29'd0, config_aborted, config_refused,
                                            config_busy || core_in_reset};
      ADDR_ECC_FLAG:      register_value = {ecc_pending, 18'd0, ecc_pending ? ecc_location : 13'd0};
      ADDR_MDIO_COMMAND:  register_value = {5'd0, mdio_command};
      ADDR_MDIO_STATUS:   register_value = {mdio_busy, 15'd0, mdio_read_data};
      ADDR_POOL_ECC_FLAG: register_value = {pool_pending, 18'd0, pool_pending ? pool_location : 13'd0};
      ADDR_INJECT_CONTROL:  register_value = {25'd0, inject_refused, inject_state, 1'b0, inject_double,
                                              inject_target};
      ADDR_INJECT_TARGET:   register_value = {8'd0, inject_value};
      ADDR_INJECT_LOCATION: register_value = {19'd0, inject_location};
      default:            register_value = 32'd0;
    endcase

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state             <= IDLE;
      rb_rdata          <= 32'd0;
      low_half          <= 16'd0;
      high_wdata        <= 16'd0;
      ram_write         <= 1'b0;
      ram_address       <= 9'd0;
      ram_wdata         <= 16'd0;
      scratch           <= 32'd0;
      control           <= 14'd0;
      mdio_command      <= 27'd0;
      table_refused     <= 1'b0;
      table_aborted     <= 1'b0;
      table_status_code <= 2'd0;
      config_refused    <= 1'b0;
      config_aborted    <= 1'b0;
      inject_value      <= 24'd0;
      inject_target     <= 2'd0;
      inject_double     <= 1'b0;
      inject_state      <= FAULT_IDLE;
      inject_refused    <= 1'b0;
      inject_location   <= 13'd0;
    end else begin
      ram_write <= 1'b0;

      case (state)
        IDLE:
          if (rb_rd) begin
            if (is_ram) begin
              ram_address <= {rb_addr[7:0], 1'b0};
              state       <= RAM_READ;
            end else if (is_lane) begin
              state <= LANE_READ;
            end else if (is_statistic) begin
              if (core_in_reset) begin
                rb_rdata <= 32'd0;
                state    <= ANSWER;
              end else if (!stat_busy)
                state <= STAT_WAIT;
            end else begin
              rb_rdata <= register_value;
              state    <= ANSWER;
            end
          end else if (rb_wr) begin
            if (is_read_data || is_lane)
              state <= ANSWER;
            else if (is_ram) begin
              if (!ram_write_held) begin
                ram_write   <= 1'b1;
                ram_address <= {rb_addr[7:0], 1'b0};
                ram_wdata   <= low_wdata;
                high_wdata  <= rb_wdata[31:16] & write_mask[31:16];
                state       <= RAM_WRITE_HIGH;
              end
            end else begin
              case (rb_addr)
                ADDR_SCRATCH: scratch <= rb_wdata;
                ADDR_CONTROL: control <= rb_wdata[13:0];
                ADDR_TABLE_COMMAND:
                  if (table_start) begin
                    table_refused <= 1'b0;
                    table_aborted <= 1'b0;
                  end else
                    table_refused <= 1'b1;
                ADDR_CONFIG_APPLY:
                  if (config_start) begin
                    config_refused <= 1'b0;
                    config_aborted <= 1'b0;
                  end else
                    config_refused <= 1'b1;
                ADDR_MDIO_COMMAND:
                  if (mdio_start)
                    mdio_command <= rb_wdata[26:0];
                ADDR_INJECT_TARGET: inject_value <= rb_wdata[23:0];
                default: ;
              endcase
              state <= ANSWER;
            end
          end

        RAM_READ: begin
          ram_address <= {ram_address[8:1], 1'b1};
          state       <= RAM_READ_LOW;
        end

        RAM_READ_LOW: begin
          low_half <= ram_rdata;
          state    <= RAM_READ_HIGH;
        end

        RAM_READ_HIGH: begin
          rb_rdata <= {ram_rdata, low_half};
          state    <= ANSWER;
        end

        RAM_WRITE_HIGH: begin
          ram_write   <= 1'b1;
          ram_address <= {ram_address[8:1], 1'b1};
          ram_wdata   <= high_wdata;
          state       <= ANSWER;
        end

        LANE_READ: begin
          rb_rdata <= lane_read_data;
          state    <= ANSWER;
        end

        STAT_WAIT:
          if (stat_done) begin
            rb_rdata <= stat_value;
            state    <= ANSWER;
          end else if (!rb_rd)
            state <= IDLE;

        default:
          state <= IDLE;
      endcase

      // Results of the handshakes. The core marks a request as carried out
      // by copying its toggle, and a core reset never clears that mark.
      if (table_done) begin
        if (table_executed == table_request)
          table_status_code <= table_result;
        else
          table_aborted <= 1'b1;
      end
      if (config_done && config_executed != config_request)
        config_aborted <= 1'b1;

      // fault state from the core, then this bus write, which is newer
      if (report_pending && report_current) begin
        inject_state    <= report_data[17:16];
        inject_target   <= report_data[15:14];
        inject_double   <= report_data[13];
        inject_location <= report_data[12:0];
      end
      if (inject_write) begin
        inject_refused <= !inject_start;
        if (inject_start && inject_arm) begin
          inject_state  <= FAULT_ARMED;
          inject_target <= rb_wdata[1:0];
          inject_double <= rb_wdata[2];
        end else if (inject_start && inject_state == FAULT_ARMED)
          inject_state <= FAULT_IDLE;
      end
    end

  // The command and the statistic index change only with their request
  // toggle, so the core sees them settled. They have no reset, so that a
  // management reset leaves a request that is out intact.
  always @(posedge clk) begin
    if (table_start)
      table_command <= {rb_wdata[6:4], rb_wdata[2:0]};
    if (stat_start)
      stat_index <= rb_addr[7:0];
    if (inject_start)
      inject_command <= {inject_arm, rb_wdata[2:0], inject_value};
  end

  initial begin
    table_command = 6'd0;
    stat_index = 8'd0;
    inject_command = 28'd0;
  end

  assign port_soft_rst = control[7:0];
  assign link_soft_rst = control[9:8];
  assign core_soft_rst = control[10];
  assign phy_rst_n     = control[11];
  assign ctrl_rst_n    = control[13:12];

endmodule
