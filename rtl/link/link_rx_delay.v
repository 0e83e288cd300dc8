// Tap stepper of one receive delay cell. It counts the cell's tap from the
// preset that LOADN loads in reset and moves it one tap every four word
// clocks toward the target, but only while enable is high. DIRECTION is set a
// cycle ahead of the MOVE pulse and held a cycle after it. settled is a cycle
// late, and it is low from reset until the first comparison.
module link_rx_delay #(
  parameter [6:0] PRESET = 7'd11
) (
  input            sclk,
  // verilator lint_off UNUSEDSIGNAL
  input            eclk,
  // verilator lint_on UNUSEDSIGNAL
  input            rst_n,
  input            enable,
  input      [6:0] target,

  output reg       loadn,
  output reg       move,
  output reg       direction,
  output reg       settled
);

  reg [6:0] tap;
  reg [1:0] phase;

  always @(posedge sclk or negedge rst_n)
    if (!rst_n) begin
      loadn     <= 1'b0;
      move      <= 1'b0;
      direction <= 1'b0;
      tap       <= PRESET;
      phase     <= 2'd0;
      settled   <= 1'b0;
    end else begin
      loadn   <= 1'b1;
      move    <= phase == 2'd1;
      settled <= loadn && phase == 2'd0 && tap == target;
      case (phase)
        2'd0:
          if (loadn && enable && tap != target) begin
            direction <= target < tap;
            phase     <= 2'd1;
          end
        2'd1:
          phase <= 2'd2;
        2'd2: begin
          tap   <= direction ? tap - 7'd1 : tap + 7'd1;
          phase <= 2'd3;
        end
        default:
          phase <= 2'd0;
      endcase
    end

endmodule
