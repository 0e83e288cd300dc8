// reset synchronizer: asynchronous assert, release after three edges
module reset_sync (
  input  clk,
  input  arst_n,
  output rst_n
);

  (* async_reg = "true" *) reg [2:0] stages;

  // Kept, so that synthesis does not merge the synchronizers of units that
  // share a domain reset back into one net.
  (* keep *)
  always @(posedge clk or negedge arst_n)
    if (!arst_n)
      stages <= 3'b000;
    else
      stages <= {stages[1:0], 1'b1};

  assign rst_n = stages[2];

endmodule
