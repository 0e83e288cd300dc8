// reset synchronizer: asynchronous assert, release after three edges
module reset_sync (
  input  clk,
  input  arst_n,
  output rst_n
);

  // The stages hold the reset high and the output is its inverse. Synthesis
  // turns every active-low reset into an active-high LSR through an inverter,
  // and that inverter then cancels ours, so the LSR of each flop is driven by
  // the last stage itself. A LUT on the net could be placed anywhere, and one
  // placed mid-die cost a reset path 11 ns.
  (* async_reg = "true" *) reg [2:0] stages;

  // Kept, so that synthesis does not merge the synchronizers of units that
  // share a domain reset back into one net.
  (* keep *)
  always @(posedge clk or negedge arst_n)
    if (!arst_n)
      stages <= 3'b111;
    else
      stages <= {stages[1:0], 1'b0};

  assign rst_n = !stages[2];

endmodule
