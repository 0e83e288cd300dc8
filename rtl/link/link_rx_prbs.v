// Self-synchronizing PRBS-31 checker (x^31 + x^28 + 1) of one lane, four
// bits a word clock. After a restart it shifts in eight words of received
// bits and then predicts each bit from the 31 before it. Sixteen words of
// correct predictions in a row, never from the all-zero state that a lane
// stuck at 0 would give, lock it. From then on it runs from its own
// predictions, so one flipped bit on the line is one error.
module link_rx_prbs (
  input            sclk,
  input            rst_n,
  input            restart,
  input            run,

  // t = 0 received first
  input      [3:0] bits,

  output reg       locked,
  output reg [2:0] errors
);

  // state[0] is the newest bit, state[30] the oldest
  reg  [30:0] state;
  reg  [3:0]  fill;
  reg  [3:0]  good;

  wire [3:0] predicted;
  wire [3:0] received = {bits[0], bits[1], bits[2], bits[3]};

  // b[n] = b[n - 31] ^ b[n - 28]; both taps lie in the state for four bits
  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : bit_time
      assign predicted[3 - t] = state[30 - t] ^ state[27 - t];
    end
  endgenerate

  wire [3:0] wrong = predicted ^ received;
  wire       filled = fill[3];

  // registered to keep the wide fan-out off the word clock path
  reg clear;

  always @(posedge sclk)
    clear <= restart || !run;

  // The all-zero test is a cycle late, which still never lets a stuck lane
  // lock: its state stays zero, so good is cleared again every cycle.
  reg stuck;

  always @(posedge sclk)
    stuck <= state == 31'd0;

  initial clear = 1'b1;

  always @(posedge sclk or negedge rst_n)
    if (!rst_n) begin
      fill   <= 4'd0;
      good   <= 4'd0;
      locked <= 1'b0;
      errors <= 3'd0;
    end else begin
      errors <= 3'd0;
      if (clear) begin
        fill   <= 4'd0;
        good   <= 4'd0;
        locked <= 1'b0;
      end else if (!filled)
        fill <= fill + 4'd1;
      else if (locked)
        errors <= {2'd0, wrong[0]} + {2'd0, wrong[1]} + {2'd0, wrong[2]} + {2'd0, wrong[3]};
      else if (wrong != 4'd0 || stuck)
        good <= 4'd0;
      else if (good == 4'd15)
        locked <= 1'b1;
      else
        good <= good + 4'd1;
    end

  // state shifts received bits until lock, its own bits after
  always @(posedge sclk)
    state <= {state[26:0], locked ? predicted : received};

endmodule
