// Receive word clock side: per-lane nibble alignment on training words, then
// control words into the FIFO and the training status for the core. During a
// lane test the lanes carry PRBS, so from test_active until the lanes have
// aligned again on training words no word reaches the FIFO or the training
// flag.
module link_rx_word (
  input             sclk,
  // verilator lint_off UNUSEDSIGNAL
  input             eclk,
  // verilator lint_on UNUSEDSIGNAL
  input             rst_n,

  // lane k bit t in [4k + t], t = 0 received first
  input      [31:0] lanes,

  // sclk levels: lane test running, a delay cell still moving
  input             test_active,
  input             hold,

  output            fifo_write,
  output     [31:0] fifo_data,
  input             fifo_full,
  input             fifo_ready,

  output reg        aligned,
  output reg        training
);

  localparam [31:0] IDLE_WORD  = 32'h00000000;
  localparam [31:0] TRAIN_WORD = 32'h11111111;

  reg  [31:0] current;
  reg  [31:0] previous;
  reg  [31:0] word;
  reg         word_valid;
  reg  [7:0]  locked;
  wire [31:0] aligned_lanes;
  reg         test_last;
  reg         gate;

  // alignment restarts while a cell moves and as a test ends
  wire realign = hold || (test_last && !test_active);

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : lane
      wire [7:0] window = {current[4 * k +: 4], previous[4 * k +: 4]};
      reg  [1:0] offset;
      reg  [3:0] match_count;
      reg  [1:0] found_offset;
      reg        found;
      reg  [1:0] seen_offset;
      reg        seen;
      integer    o;

      // the training nibble is 1, 0, 0, 0 in time order
      always @* begin
        found        = 1'b0;
        found_offset = 2'd0;
        for (o = 3; o >= 0; o = o - 1)
          if (window[o +: 4] == 4'b0001) begin
            found        = 1'b1;
            found_offset = o[1:0];
          end
      end

      // the search result is registered first to keep the word clock path short
      always @(posedge sclk or negedge rst_n)
        if (!rst_n) begin
          seen        <= 1'b0;
          offset      <= 2'd0;
          match_count <= 4'd0;
          locked[k]   <= 1'b0;
        end else begin
          seen <= found;
          if (realign) begin
            match_count <= 4'd0;
            locked[k]   <= 1'b0;
          end else if (!locked[k]) begin
            if (!seen)
              match_count <= 4'd0;
            else if (seen_offset != offset) begin
              offset      <= seen_offset;
              match_count <= 4'd0;
            end else if (match_count == 4'd15)
              locked[k] <= 1'b1;
            else
              match_count <= match_count + 4'd1;
          end
        end

      always @(posedge sclk)
        seen_offset <= found_offset;

      assign aligned_lanes[4 * k +: 4] = window[{1'b0, offset} +: 4];
    end
  endgenerate

  always @(posedge sclk or negedge rst_n)
    if (!rst_n) begin
      word_valid <= 1'b0;
      aligned    <= 1'b0;
      training   <= 1'b0;
      test_last  <= 1'b0;
      gate       <= 1'b0;
    end else begin
      test_last  <= test_active;
      word_valid <= aligned && !gate;
      aligned    <= &locked && !realign;
      if (test_active)
        gate <= 1'b1;
      else if (aligned && !realign)
        gate <= 1'b0;

      if (gate || test_active)
        training <= 1'b0;
      else if (word_valid && word == TRAIN_WORD)
        training <= 1'b1;
      else if (word_valid && word != IDLE_WORD)
        training <= 1'b0;
    end

  // lanes run through in reset too
  always @(posedge sclk) begin
    current  <= lanes;
    previous <= current;
    word     <= aligned_lanes;
  end

  // Control words are written as they come. The controller leaves at least
  // one word between two of them, which keeps the core reader ahead.
  assign fifo_write = word_valid && !gate && word[31:24] == 8'hBC && fifo_ready && !fifo_full;
  assign fifo_data  = word;

endmodule
