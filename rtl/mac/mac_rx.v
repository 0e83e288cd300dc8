// RGMII receive in rx_clk: byte assembly, preamble strip, FCS check, FIFO write.
// Each frame leaves data words then one status word, through an output
// register in front of the FIFO. A word that finds that register still full
// cuts the frame, and the rest of it is dropped. The status word waits until
// there is room, and a whole frame that arrives meanwhile is only counted in
// that status word's lost field.
module mac_rx (
  input             rx_clk,
  input             rx_rst_n,

  input      [3:0]  rxd_rise,
  input      [3:0]  rxd_fall,
  input             ctl_rise,
  input             ctl_fall,

  output            fifo_wr_en,
  output reg [35:0] fifo_wr_data,
  input             fifo_wr_full,
  input             fifo_wr_ready
);

  localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam [10:0] STORE_LIMIT = 11'd1536;

  localparam [2:0] ST_WAIT_IDLE = 3'd0;
  localparam [2:0] ST_IDLE      = 3'd1;
  localparam [2:0] ST_PREAMBLE  = 3'd2;
  localparam [2:0] ST_FRAME     = 3'd3;

  // byte from the two edges
  reg [7:0] rx_byte;
  reg       rx_dv;
  reg       rx_er;

  always @(posedge rx_clk or negedge rx_rst_n)
    if (!rx_rst_n) begin
      rx_dv <= 1'b0;
      rx_er <= 1'b0;
    end else begin
      rx_dv <= ctl_rise;
      rx_er <= ctl_rise ^ ctl_fall;
    end

  always @(posedge rx_clk)
    rx_byte <= {rxd_fall, rxd_rise};

  // frame state
  reg [2:0]  state;
  reg [31:0] crc;
  reg [10:0] length;
  reg [1:0]  byte_slot;
  reg [23:0] pack;
  reg        error_seen;
  reg        frame_cut;
  reg        storing;

  reg        status_pending;
  reg [35:0] status_word;
  reg        out_valid;

  // FIFO ready history, to see it fall
  reg        ready_before;
  reg        ready_earlier;

  wire [31:0] crc_next;
  crc32_update #(.DATA_W(8)) fcs_step (.crc_in(crc), .data(rx_byte), .crc_out(crc_next));

  wire        in_frame   = state == ST_FRAME;
  wire        frame_byte = in_frame && rx_dv;
  wire        frame_end  = in_frame && !rx_dv;

  // data word of this cycle
  wire        word_done  = frame_byte && byte_slot == 2'd3 && storing;
  wire        tail_done  = frame_end && byte_slot != 2'd0 && storing;
  wire [31:0] full_word  = {pack, rx_byte};
  wire [31:0] tail_word  = byte_slot == 2'd1 ? {pack[7:0], 24'h0} :
                           byte_slot == 2'd2 ? {pack[15:0], 16'h0} :
                                               {pack[23:0], 8'h0};
  wire        out_free   = !out_valid || !fifo_wr_full;
  wire        data_write = (word_done || tail_done) && !frame_cut &&
                           !status_pending && out_free;
  wire        data_lost  = (word_done || tail_done) && !data_write;

  // status of the frame that ends now
  wire        fcs_ok     = crc == CRC_RESIDUE && !error_seen;
  wire        cut_now    = frame_cut || data_lost;
  wire        status_write = status_pending && !data_write && out_free;

  // FIFO write port, data first
  wire [1:0]  tail_count = byte_slot - 2'd1;
  assign fifo_wr_en = out_valid;

  // The ready falls asynchronously when the far side resets, so a loss is
  // acted on for two cycles to catch every flop. A ready that is still low
  // after our own reset is no loss. We hunt for the preamble meanwhile,
  // because a frame may start in the first cycle after the release, and
  // its first word waits in the output register until the FIFO is ready.
  wire        ready_lost = !fifo_wr_ready && (ready_before || ready_earlier);

  always @(posedge rx_clk or negedge rx_rst_n)
    if (!rx_rst_n) begin
      ready_before  <= 1'b0;
      ready_earlier <= 1'b0;
    end else begin
      ready_before  <= fifo_wr_ready;
      ready_earlier <= ready_before;
    end

  always @(posedge rx_clk or negedge rx_rst_n)
    if (!rx_rst_n) begin
      state          <= ST_WAIT_IDLE;
      length         <= 11'd0;
      byte_slot      <= 2'd0;
      error_seen     <= 1'b0;
      frame_cut      <= 1'b0;
      storing        <= 1'b1;
      status_pending <= 1'b0;
      out_valid      <= 1'b0;
    end else if (ready_lost) begin
      // far side in reset: forget everything, resume at the next frame
      state          <= ST_WAIT_IDLE;
      status_pending <= 1'b0;
      out_valid      <= 1'b0;
    end else begin
      // preamble and SFD
      case (state)
        ST_WAIT_IDLE:
          if (!rx_dv)
            state <= ST_IDLE;
        ST_IDLE:
          if (rx_dv)
            state <= rx_byte == 8'hD5 ? ST_FRAME :
                     rx_byte == 8'h55 ? ST_PREAMBLE : ST_WAIT_IDLE;
        ST_PREAMBLE:
          if (!rx_dv)
            state <= ST_IDLE;
          else if (rx_byte == 8'hD5)
            state <= ST_FRAME;
          else if (rx_byte != 8'h55)
            state <= ST_WAIT_IDLE;
        default:
          if (!rx_dv)
            state <= ST_IDLE;
      endcase

      if (state != ST_FRAME) begin
        length     <= 11'd0;
        byte_slot  <= 2'd0;
        error_seen <= 1'b0;
        frame_cut  <= 1'b0;
        storing    <= 1'b1;
      end

      // frame bytes
      if (frame_byte) begin
        length     <= length == 11'h7FF ? length : length + 1'b1;
        if (length == STORE_LIMIT - 1'b1)
          storing <= 1'b0;
        byte_slot  <= byte_slot + 1'b1;
        error_seen <= error_seen | rx_er;
      end
      if (data_lost)
        frame_cut <= 1'b1;

      if (out_valid && !fifo_wr_full)
        out_valid <= 1'b0;
      if (data_write) begin
        out_valid <= 1'b1;
      end else if (status_write) begin
        out_valid      <= 1'b1;
        status_pending <= 1'b0;
      end
      if (frame_end && !(status_pending && !status_write))
        status_pending <= 1'b1;
    end

  // Frame data, CRC and the status word carry no reset. Each is preset or
  // written before the flag that guards it is set.
  always @(posedge rx_clk)
    if (!ready_lost) begin
      if (state != ST_FRAME)
        crc <= 32'hFFFFFFFF;
      if (frame_byte) begin
        crc <= crc_next;
        case (byte_slot)
          2'd0: pack[23:16] <= rx_byte;
          2'd1: pack[15:8]  <= rx_byte;
          2'd2: pack[7:0]   <= rx_byte;
          default: ;
        endcase
      end

      if (data_write)
        fifo_wr_data <= word_done ? {1'b0, 2'd3, 1'b0, full_word}
                                  : {1'b0, tail_count, 1'b0, tail_word};
      else if (status_write)
        fifo_wr_data <= status_word;

      // A frame that ends while the previous status still waits stored
      // nothing, so it only bumps the lost count of that status.
      if (frame_end) begin
        if (status_pending && !status_write) begin
          if (status_word[31:24] != 8'hFF)
            status_word[31:24] <= status_word[31:24] + 1'b1;
        end else
          status_word <= {1'b1, 3'b000, 8'h00, 6'h0, cut_now, fcs_ok, 5'h0, length};
      end
    end

endmodule
