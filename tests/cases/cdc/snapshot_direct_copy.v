// A mgmt_clk register copies a word clock error count with no handshake
// expect: samples sclk directly
module snapshot_direct_copy (
  input         sclk,
  input         mgmt_clk,
  (* cdc_clock = "sclk" *)
  input         error,
  (* cdc_clock = "mgmt_clk" *)
  input         take,
  output [15:0] errors
);

  reg [15:0] count;
  reg [15:0] copy;

  always @(posedge sclk)
    count <= count + {15'd0, error};

  always @(posedge mgmt_clk)
    if (take)
      copy <= count;

  assign errors = copy;

endmodule
