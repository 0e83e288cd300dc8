// A delay cell takes MOVE from the word clock and DIRECTION from mgmt_clk
// expect: more than one domain
module delay_mixed_controls (
  input  sclk,
  input  mgmt_clk,
  input  pad,
  (* cdc_clock = "sclk" *)
  input  step,
  (* cdc_clock = "mgmt_clk" *)
  input  down,
  output delayed
);

  reg move;
  reg direction;

  always @(posedge sclk)
    move <= step;

  always @(posedge mgmt_clk)
    direction <= down;

  DELAYF #(.DEL_MODE("ECLK_CENTERED")) cell (
    .A(pad), .LOADN(1'b1), .MOVE(move), .DIRECTION(direction), .Z(delayed), .CFLAG()
  );

endmodule
