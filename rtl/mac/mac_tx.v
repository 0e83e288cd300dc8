// RGMII transmit in tx_clk: preamble, SFD, padding, FCS and inter-frame gap.
// A frame starts only once its end token has crossed, so the whole frame is
// already in the FIFO and the byte stream never waits for data. If the FIFO
// drops ready in mid-frame (core-side reset) TX_EN falls at once. The
// sequencer fills a one-byte stage, and the FCS is computed from that stage.
module mac_tx (
  input             tx_clk,
  input             tx_rst_n,

  // bit 32 of a FIFO word is spare
  /* verilator lint_off UNUSEDSIGNAL */
  input      [35:0] fifo_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input             fifo_empty,
  input             fifo_ready,
  output            fifo_rd_en,
  input             token_empty,
  output            token_rd_en,

  output reg [3:0]  txd_rise,
  output reg [3:0]  txd_fall,
  output reg        ctl_rise,
  output reg        ctl_fall
);

  localparam [2:0] ST_IDLE     = 3'd0;
  localparam [2:0] ST_PREAMBLE = 3'd1;
  localparam [2:0] ST_DATA     = 3'd2;
  localparam [2:0] ST_PAD      = 3'd3;
  localparam [2:0] ST_FCS      = 3'd4;
  localparam [2:0] ST_GAP      = 3'd5;

  reg [2:0] state;
  reg [3:0] count;
  reg [1:0] byte_slot;
  reg [5:0] frame_bytes;
  reg       short;
  reg       gap_done;

  // The end token is popped into a flag as soon as it crosses, so the start
  // decision reads a flop instead of the token FIFO's pointer compare.
  reg token_held;

  assign token_rd_en = fifo_ready && !token_held;

  always @(posedge tx_clk or negedge tx_rst_n)
    if (!tx_rst_n)
      token_held <= 1'b0;
    else if (!fifo_ready || (state == ST_IDLE && token_held))
      token_held <= 1'b0;
    else if (!token_held)
      token_held <= !token_empty;

  wire start = state == ST_IDLE && fifo_ready && token_held;

  // The block RAM output is slow, so each word is taken into a register
  // before its bytes are used. The next word is fetched as the last byte
  // of this one goes out.
  reg [34:0] word;
  reg        word_valid;

  wire       word_last  = word[34];
  wire [1:0] word_bytes = word[33:32];
  wire [7:0] word_byte  = byte_slot == 2'd0 ? word[31:24] :
                          byte_slot == 2'd1 ? word[23:16] :
                          byte_slot == 2'd2 ? word[15:8]  : word[7:0];
  wire       data_ok    = fifo_ready && word_valid;
  wire       frame_done = word_last && byte_slot + 2'd1 == word_bytes;
  wire       word_used  = state == ST_DATA && data_ok && (byte_slot == 2'd3 || frame_done);

  assign fifo_rd_en = fifo_ready && !fifo_empty && (!word_valid || word_used);

  always @(posedge tx_clk or negedge tx_rst_n)
    if (!tx_rst_n)
      word_valid <= 1'b0;
    else if (!fifo_ready)
      word_valid <= 1'b0;
    else if (fifo_rd_en)
      word_valid <= 1'b1;
    else if (word_used)
      word_valid <= 1'b0;

  always @(posedge tx_clk)
    if (fifo_rd_en)
      word <= {fifo_data[35:33], fifo_data[31:0]};

  // byte sequencer
  always @(posedge tx_clk or negedge tx_rst_n)
    if (!tx_rst_n) begin
      state       <= ST_GAP;
      count       <= 4'd0;
      gap_done    <= 1'b0;
      byte_slot   <= 2'd0;
      frame_bytes <= 6'd0;
      short       <= 1'b1;
    end else begin
      case (state)
        ST_IDLE: begin
          count       <= 4'd0;
          byte_slot   <= 2'd0;
          frame_bytes <= 6'd0;
          short       <= 1'b1;
          if (start)
            state <= ST_PREAMBLE;
        end

        ST_PREAMBLE: begin
          count <= count + 1'b1;
          if (count == 4'd7)
            state <= ST_DATA;
        end

        ST_DATA:
          if (!data_ok) begin
            count <= 4'd0;
            state <= ST_GAP;
          end else begin
            byte_slot <= byte_slot + 1'b1;
            if (short) begin
              frame_bytes <= frame_bytes + 1'b1;
              short       <= frame_bytes != 6'd58;
            end
            if (frame_done) begin
              byte_slot <= 2'd0;
              count     <= 4'd0;
              state     <= short ? ST_PAD : ST_FCS;
            end
          end

        ST_PAD:
          if (short) begin
            frame_bytes <= frame_bytes + 1'b1;
            short       <= frame_bytes != 6'd58;
          end else begin
            state <= ST_FCS;
          end

        ST_FCS: begin
          count <= count + 1'b1;
          if (count == 4'd3) begin
            count <= 4'd0;
            state <= ST_GAP;
          end
        end

        default: begin
          count <= count + 1'b1;
          if (gap_done)
            state <= ST_IDLE;
        end
      endcase

      // 12 byte times between frames: 11 in ST_GAP and one in ST_IDLE
      gap_done <= state == ST_GAP && count == 4'd9;
    end

  // byte stage
  reg [7:0] send_byte;
  reg       send_en;
  reg       send_crc;
  reg       send_fcs;

  always @(posedge tx_clk or negedge tx_rst_n)
    if (!tx_rst_n) begin
      send_byte <= 8'h00;
      send_en   <= 1'b0;
      send_crc  <= 1'b0;
      send_fcs  <= 1'b0;
    end else begin
      send_byte <= state == ST_PREAMBLE ? (count == 4'd7 ? 8'hD5 : 8'h55) :
                   state == ST_DATA && data_ok ? word_byte : 8'h00;
      send_en   <= state == ST_PREAMBLE || state == ST_PAD || state == ST_FCS ||
                   (state == ST_DATA && data_ok);
      send_crc  <= state == ST_PAD || (state == ST_DATA && data_ok);
      send_fcs  <= state == ST_FCS;
    end

  // FCS over the staged bytes
  reg  [31:0] crc;
  wire [31:0] crc_next;

  crc32_update #(.DATA_W(8)) fcs_step (.crc_in(crc), .data(send_byte), .crc_out(crc_next));

  // No reset here, so the preset goes on the flop's set input and only the
  // step and shift select stays in front of it. The register is preset in
  // every cycle without send_en, which includes the first cycle after reset.
  always @(posedge tx_clk)
    if (!send_en)
      crc <= 32'hFFFFFFFF;
    else if (send_crc)
      crc <= crc_next;
    else if (send_fcs)
      crc <= {8'hFF, crc[31:8]};

  // output register ahead of the ODDR
  wire [7:0] line_byte = send_fcs ? ~crc[7:0] : send_byte;

  always @(posedge tx_clk or negedge tx_rst_n)
    if (!tx_rst_n) begin
      txd_rise <= 4'h0;
      txd_fall <= 4'h0;
      ctl_rise <= 1'b0;
      ctl_fall <= 1'b0;
    end else begin
      txd_rise <= line_byte[3:0];
      txd_fall <= line_byte[7:4];
      ctl_rise <= send_en;
      ctl_fall <= send_en;
    end

endmodule
