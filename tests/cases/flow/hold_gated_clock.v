// Hold planted case: nextpnr must report a hold violation here
module hold_gated_clock (
  input  wire clk,
  input  wire enable,
  input  wire d,
  output wire q
);

  // The middle register's clock goes through a LUT and fabric routing, so it
  // runs several nanoseconds behind clk and the path out of it misses hold.
  wire gated_clk = clk & enable;

  reg first;
  reg middle;
  reg last;

  always @(posedge clk) first <= d;
  always @(posedge gated_clk) middle <= first;
  always @(posedge clk) last <= middle;

  assign q = last;

endmodule
