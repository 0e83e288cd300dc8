// Reset pairing of a dual-clock FIFO. A reset of either side resets both:
// each side takes the far side's reset through a synchronizer of its own,
// and a side reports ready only after the far side's release has crossed
// back, so the two pointers never disagree. Each input must be a reset
// released in its own side's clock.
module fifo_reset (
  input  wr_clk,
  input  wr_rst_n,
  input  rd_clk,
  input  rd_rst_n,
  output wr_side_rst_n,
  output rd_side_rst_n,
  output wr_ready,
  output rd_ready
);

  // Each side synchronizes only the far side's reset and combines it with
  // its own, which is already in its clock. Its own reset then never runs
  // into a synchronizer of the same clock, a path that nextpnr times as
  // ordinary logic and that crossed the die when a domain's reset flop was
  // placed between its two sides.
  wire rd_reset_at_wr_n;
  wire wr_reset_at_rd_n;

  reset_sync wr_reset (.clk(wr_clk), .arst_n(rd_rst_n), .rst_n(rd_reset_at_wr_n));
  reset_sync rd_reset (.clk(rd_clk), .arst_n(wr_rst_n), .rst_n(wr_reset_at_rd_n));

  assign wr_side_rst_n = wr_rst_n & rd_reset_at_wr_n;
  assign rd_side_rst_n = rd_rst_n & wr_reset_at_rd_n;

  reg wr_alive;
  reg rd_alive;
  (* async_reg = "true" *) reg [1:0] rd_done_at_wr;
  (* async_reg = "true" *) reg [1:0] wr_done_at_rd;

  always @(posedge wr_clk or negedge wr_side_rst_n)
    if (!wr_side_rst_n) begin
      wr_alive      <= 1'b0;
      rd_done_at_wr <= 2'b00;
    end else begin
      wr_alive      <= 1'b1;
      rd_done_at_wr <= {rd_done_at_wr[0], rd_alive};
    end

  always @(posedge rd_clk or negedge rd_side_rst_n)
    if (!rd_side_rst_n) begin
      rd_alive      <= 1'b0;
      wr_done_at_rd <= 2'b00;
    end else begin
      rd_alive      <= 1'b1;
      wr_done_at_rd <= {wr_done_at_rd[0], wr_alive};
    end

  assign wr_ready = rd_done_at_wr[1];
  assign rd_ready = wr_done_at_rd[1];

endmodule
