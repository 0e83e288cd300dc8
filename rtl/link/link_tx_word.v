// Transmit word clock side: 64-bit FIFO entries out as two 32-bit words
module link_tx_word (
  input             sclk,
  // verilator lint_off UNUSEDSIGNAL
  input             eclk,
  // verilator lint_on UNUSEDSIGNAL
  input             rst_n,

  input      [63:0] fifo_data,
  input             fifo_empty,
  input             fifo_ready,
  output            fifo_read,

  input             prbs,
  output reg [31:0] word
);

  localparam [31:0] IDLE_WORD  = 32'h00000000;
  localparam [31:0] TRAIN_WORD = 32'h11111111;

  reg        low_valid;
  reg [31:0] low_word;
  reg        draining;
  reg [2:0]  settle;
  reg        started;

  // After the FIFO has run dry we wait six cycles of data before reading
  // again. The core writes faster than we read, so this head start keeps the
  // FIFO from running dry inside a frame, where an idle word would break it.
  wire start_ok = draining || settle == 3'd6;

  assign fifo_read = fifo_ready && !low_valid && !fifo_empty && start_ok;

  always @(posedge sclk or negedge rst_n)
    if (!rst_n) begin
      low_valid <= 1'b0;
      draining  <= 1'b0;
      settle    <= 3'd0;
      started   <= 1'b0;
    end else if (!fifo_ready) begin
      low_valid <= 1'b0;
      draining  <= 1'b0;
      settle    <= 3'd0;
      started   <= 1'b0;
    end else if (low_valid)
      low_valid <= 1'b0;
    else if (fifo_read) begin
      low_valid <= 1'b1;
      draining  <= 1'b1;
      started   <= 1'b1;
    end else begin
      draining <= 1'b0;
      if (fifo_empty)
        settle <= 3'd0;
      else if (settle != 3'd6)
        settle <= settle + 3'd1;
    end

  // PRBS-31 per lane, x^31 + x^28 + 1, four steps a word. A generator
  // rests at its lane's seed while the test is off, so it starts from the
  // seed on the rise of prbs. Lane k sends s[30] first.
  wire [31:0] prbs_word;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : lane
      localparam [30:0] SEED = 31'h7FFFFFFF ^ (k << 8);

      reg [30:0] state;

      always @(posedge sclk)
        if (!prbs)
          state <= SEED;
        else
          state <= {state[26:0], state[30:27] ^ state[27:24]};

      assign prbs_word[4 * k +: 4] = {state[27], state[28], state[29], state[30]};
    end
  endgenerate

  // The FIFO's read side is not ready while this domain is in reset, so the
  // word register sends training words then without a reset of its own. It
  // goes on sending them until the first entry is read, because an idle word
  // would tell the controller that the link is up. The FIFO keeps draining
  // under a lane test.
  always @(posedge sclk) begin
    if (!fifo_ready)
      word <= TRAIN_WORD;
    else if (prbs)
      word <= prbs_word;
    else if (low_valid)
      word <= low_word;
    else if (fifo_read)
      word <= fifo_data[63:32];
    else if (!started)
      word <= TRAIN_WORD;
    else
      word <= IDLE_WORD;
    if (fifo_read)
      low_word <= fifo_data[31:0];
  end

endmodule
