// Simulation model of the ECP5 DELAYF: a transport delay of the preset plus
// the taps moved since the last LOADN.
`timescale 1ns / 1ps
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off ZERODLY */
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input      A,
  input      LOADN,
  input      MOVE,
  input      DIRECTION,
  output reg Z,
  output     CFLAG
);

  // Same assumed tap size as the DELAYG model.
  parameter real TAP_NS = 2.7 / 59.0;

  localparam integer PRESET =
    DEL_MODE == "SCLK_ZEROHOLD"       ? 59 :
    DEL_MODE == "SCLK_ALIGNED"        ? 50 :
    DEL_MODE == "SCLK_CENTERED"       ? 39 :
    DEL_MODE == "ECLKBRIDGE_ALIGNED"  ? 39 :
    DEL_MODE == "ECLKBRIDGE_CENTERED" ? 29 :
    DEL_MODE == "ECLK_ALIGNED"        ? 21 :
    DEL_MODE == "ECLK_CENTERED"       ? 11 :
    DEL_MODE == "DQS_CMD_CLK"         ?  9 :
    DEL_MODE == "DQS_ALIGNED_X2"      ?  6 : DEL_VALUE;

  integer tap = PRESET;

  initial Z = 1'b0;

  // DIRECTION is sampled as MOVE falls; 0 adds a tap, 1 removes one
  always @(negedge MOVE or negedge LOADN)
    if (!LOADN)
      tap <= PRESET;
    else if (!DIRECTION && tap < 127)
      tap <= tap + 1;
    else if (DIRECTION && tap > 0)
      tap <= tap - 1;

  assign CFLAG = tap == 0 || tap == 127;

  // Under Verilator an intra-assignment delay keeps only one pending update,
  // which drops bits once the delay exceeds a bit time, so there each edge
  // gets a process of its own.
`ifdef VERILATOR
  task automatic launch(input value);
    fork
      #(tap * TAP_NS) Z = value;
    join_none
  endtask

  always @(A)
    launch(A);
`else
  always @(A)
    Z <= #(tap * TAP_NS) A;
`endif

endmodule
