// Lane test registers of both links in mgmt_clk. Delay offsets and the scan
// dwell go to each receive domain through a toggle handshake with a held
// copy. Counts, locks and scan flags come back through a snapshot handshake
// that gives up after 64 cycles and marks the result stale, so no read ever
// waits on a receive clock. Map reads go straight to the receive side's map
// RAM, whose read port runs on mgmt_clk.
module link_lane_regs (
  input              mgmt_clk,
  input              mgmt_rst_n,

  // register bus, word addresses 0x0200 to 0x02FF
  input              lane_select,
  input              lane_write,
  input      [7:0]   lane_address,
  // verilator lint_off UNUSEDSIGNAL
  input      [31:0]  lane_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output     [31:0]  lane_read_data,

  // link_core, TEST out in mgmt_clk, states in core_clk
  output     [1:0]   lane_test,
  input      [1:0]   lane_waiting,
  input      [1:0]   lane_counting,
  input      [1:0]   lane_abandoned,

  // receive domains, link l in each l-th slice
  output reg [1:0]   config_request,
  output reg [127:0] config_delay,
  output reg [31:0]  config_dwell,
  input      [1:0]   config_answer,
  output reg [1:0]   scan_request,
  input      [1:0]   scan_answer,
  input      [1:0]   scan_busy,
  output reg [1:0]   snapshot_request,
  input      [1:0]   snapshot_answer,
  input      [341:0] snapshot_data,
  output     [4:0]   map_address,
  input      [63:0]  map_data
);

  localparam [15:0] DWELL_RESET = 16'h0400;

  // synchronizers
  wire [1:0] waiting_seen;
  wire [1:0] counting_seen;
  wire [1:0] abandoned_seen;
  wire [1:0] config_answer_seen;
  wire [1:0] scan_answer_seen;
  wire [1:0] scan_busy_seen;
  wire [1:0] snapshot_answer_seen;

  sync_bit #(.W(6)) state_sync (
    .clk(mgmt_clk), .d({lane_waiting, lane_counting, lane_abandoned}),
    .q({waiting_seen, counting_seen, abandoned_seen})
  );
  sync_bit #(.W(8)) answer_sync (
    .clk(mgmt_clk), .d({config_answer, scan_answer, scan_busy, snapshot_answer}),
    .q({config_answer_seen, scan_answer_seen, scan_busy_seen, snapshot_answer_seen})
  );

  // access decode
  wire       write = lane_select && lane_write;
  wire       read = lane_select && !lane_write;
  wire [1:0] control_write;
  wire [1:0] snapshot_write;
  wire [1:0] delay_write;
  wire       dwell_write = write && lane_address == 8'h02;

  genvar l;
  generate
    for (l = 0; l < 2; l = l + 1) begin : decode
      assign control_write[l]  = write && lane_address == 8'h00 + l;
      assign snapshot_write[l] = write && lane_address == 8'h06 + l;
      assign delay_write[l]    = write && lane_address[7:3] == 5'd2 + l;
    end
  endgenerate

  // Configuration registers keep their values through every reset but
  // configuration of the FPGA, so they have none.
  reg [1:0]  test;
  reg [127:0] offset;
  reg [15:0] dwell;

  always @(posedge mgmt_clk) begin
    if (control_write[0])
      test[0] <= lane_write_data[0];
    if (control_write[1])
      test[1] <= lane_write_data[0];
    if (dwell_write)
      dwell <= lane_write_data[15:0];
    if (delay_write[0])
      offset[8 * lane_address[2:0] +: 8] <= lane_write_data[7:0];
    if (delay_write[1])
      offset[64 + 8 * lane_address[2:0] +: 8] <= lane_write_data[7:0];
  end

  initial begin
    test      = 2'b00;
    offset    = 128'd0;
    dwell     = DWELL_RESET;
  end

  assign lane_test = test;

  // Configuration handshake: the held copy loads as the request toggles and
  // stays until the answer is back. A write in between marks the link dirty
  // and goes out with the next request.
  reg [1:0] config_dirty;

  generate
    for (l = 0; l < 2; l = l + 1) begin : configure
      always @(posedge mgmt_clk) begin
        if (config_dirty[l] && config_request[l] == config_answer_seen[l]) begin
          config_delay[64 * l +: 64] <= offset[64 * l +: 64];
          config_dwell[16 * l +: 16] <= dwell;
          config_request[l]          <= !config_request[l];
          config_dirty[l]            <= 1'b0;
        end
        if (delay_write[l] || dwell_write)
          config_dirty[l] <= 1'b1;
      end
    end
  endgenerate

  // the first request carries the reset dwell across
  initial begin
    config_dirty   = 2'b11;
    config_request = 2'b00;
    config_delay   = 128'd0;
    config_dwell   = {DWELL_RESET, DWELL_RESET};
  end

  // Scan start, only while the test counts. SCAN reads 1 from the write
  // until the answer, and then while the receive side reports the scan.
  reg [1:0] scan_wait;
  reg [11:0] scan_timer;
  reg [1:0] scan_answer_last;

  generate
    for (l = 0; l < 2; l = l + 1) begin : scan
      wire scan_out = scan_request[l] != scan_answer_seen[l];

      always @(posedge mgmt_clk) begin
        scan_answer_last[l] <= scan_answer_seen[l];
        if (mgmt_rst_n && control_write[l] && lane_write_data[1] && counting_seen[l] && !scan_out)
          scan_request[l] <= !scan_request[l];
      end

      always @(posedge mgmt_clk or negedge mgmt_rst_n)
        if (!mgmt_rst_n) begin
          scan_wait[l]  <= 1'b0;
          scan_timer[6 * l +: 6] <= 6'd0;
        end else if (control_write[l] && lane_write_data[1] && counting_seen[l] && !scan_out) begin
          scan_wait[l]  <= 1'b1;
          scan_timer[6 * l +: 6] <= 6'd0;
        end else if (scan_answer_seen[l] != scan_answer_last[l] || scan_timer[6 * l +: 6] == 6'd63)
          scan_wait[l] <= 1'b0;
        else if (scan_wait[l])
          scan_timer[6 * l +: 6] <= scan_timer[6 * l +: 6] + 6'd1;
    end
  endgenerate

  initial begin
    scan_request     = 2'b00;
    scan_answer_last = 2'b00;
  end

  // Snapshot handshake. A request that is still out when the next snapshot
  // is written stands for it, so the toggles never pass each other while a
  // receive clock is stopped. An answer that comes after the 64 cycles is
  // dropped.
  reg [1:0]   snapshot_busy;
  reg [1:0]   stale;
  reg [11:0]  snapshot_timer;
  reg [1:0]   snapshot_answer_last;
  reg [339:0] copy;

  generate
    for (l = 0; l < 2; l = l + 1) begin : snapshot
      wire         snapshot_out = snapshot_request[l] != snapshot_answer_seen[l];
      wire         answered = snapshot_answer_seen[l] != snapshot_answer_last[l];
      wire [170:0] held = snapshot_data[171 * l +: 171];

      always @(posedge mgmt_clk) begin
        snapshot_answer_last[l] <= snapshot_answer_seen[l];
        if (mgmt_rst_n && snapshot_write[l] && !snapshot_out)
          snapshot_request[l] <= !snapshot_request[l];
      end

      always @(posedge mgmt_clk or negedge mgmt_rst_n)
        if (!mgmt_rst_n) begin
          snapshot_busy[l]  <= 1'b0;
          snapshot_timer[6 * l +: 6] <= 6'd0;
          stale[l]          <= 1'b0;
          copy[170 * l +: 170] <= 170'd0;
        end else if (snapshot_write[l]) begin
          snapshot_busy[l]  <= 1'b1;
          snapshot_timer[6 * l +: 6] <= 6'd0;
        end else if (snapshot_busy[l] && answered) begin
          snapshot_busy[l] <= 1'b0;
          stale[l]         <= !held[170];
          if (held[170])
            copy[170 * l +: 170] <= held[169:0];
        end else if (snapshot_busy[l] && snapshot_timer[6 * l +: 6] == 6'd63) begin
          snapshot_busy[l] <= 1'b0;
          stale[l]         <= 1'b1;
        end else if (snapshot_busy[l])
          snapshot_timer[6 * l +: 6] <= snapshot_timer[6 * l +: 6] + 6'd1;
    end
  endgenerate

  initial begin
    snapshot_request     = 2'b00;
    snapshot_answer_last = 2'b00;
  end

  // read mux, registered; map words come registered from the map RAM
  reg [31:0] read_value;
  reg        read_map;
  reg        read_link;
  wire       link = lane_address[0];
  wire [41:0] selected = copy[170 * link + 128 +: 42];

  always @(posedge mgmt_clk or negedge mgmt_rst_n)
    if (!mgmt_rst_n) begin
      read_value <= 32'd0;
      read_map   <= 1'b0;
      read_link  <= 1'b0;
    end else if (read) begin
      read_map   <= lane_address[7:6] == 2'b01;
      read_link  <= lane_address[5];
      read_value <= 32'd0;
      casez (lane_address)
        8'b0000_000?:
          read_value <= {30'd0, scan_wait[link] || scan_busy_seen[link], test[link]};
        8'h02:
          read_value <= {16'd0, dwell};
        8'b0000_010?:
          read_value <= {stale[link], 15'd0, selected[39:32], 3'd0, selected[41:40],
                         abandoned_seen[link], counting_seen[link], waiting_seen[link]};
        8'b0000_011?:
          read_value <= {30'd0, stale[link], snapshot_busy[link]};
        8'b0001_????:
          read_value <= {24'd0, offset[8 * lane_address[3:0] +: 8]};
        8'b0010_????:
          read_value <= {16'd0, copy[170 * lane_address[3] + 16 * lane_address[2:0] +: 16]};
        8'b0011_000?:
          read_value <= selected[31:0];
        default:
          read_value <= 32'd0;
      endcase
    end

  assign map_address    = lane_address[4:0];
  assign lane_read_data = read_map ? map_data[32 * read_link +: 32] : read_value;

endmodule
