// Toggle handshake that carries one request across two clock domains.
// The source flips its toggle once per request and holds the request's data
// stable until the answer toggle comes back. The source toggle is never reset,
// so a source reset neither cancels nor repeats a request that is out. While
// the destination is in reset it copies the synchronized source toggle, so it
// drops a waiting request (the source sees it answered) and its release
// never makes an edge. Both toggles are visible, so that the destination can
// mark which request it carried out and the source can check that mark.
module mgmt_handshake (
  input  src_clk,
  input  src_rst_n,
  input  src_start,
  output src_busy,
  output src_done,
  output src_request,

  input  dst_clk,
  input  dst_rst_n,
  output dst_pending,
  output dst_request,
  input  dst_finish
);

  reg request_toggle;
  reg answer_toggle;
  reg busy_last;

  initial begin
    request_toggle = 1'b0;
    answer_toggle = 1'b0;
    busy_last = 1'b0;
  end

  wire answer_seen;
  wire request_seen;

  sync_bit #(.W(1)) answer_sync (.clk(src_clk), .d(answer_toggle), .q(answer_seen));
  sync_bit #(.W(1)) request_sync (.clk(dst_clk), .d(request_toggle), .q(request_seen));

  // source
  assign src_request = request_toggle;
  assign src_busy = request_toggle != answer_seen;
  assign src_done = src_rst_n && busy_last && !src_busy;

  always @(posedge src_clk) begin
    if (src_rst_n && src_start && !src_busy)
      request_toggle <= !request_toggle;
    busy_last <= src_busy;
  end

  // destination
  assign dst_request = request_seen;
  assign dst_pending = dst_rst_n && request_seen != answer_toggle;

  always @(posedge dst_clk)
    if (!dst_rst_n || dst_finish)
      answer_toggle <= request_seen;

endmodule
