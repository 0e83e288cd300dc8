// Dual-clock FIFO with Gray pointers, held in LUT RAM, first word falls through.
// A reset of either side resets both through fifo_reset.
module async_fifo #(
  parameter WIDTH      = 8,
  parameter DEPTH_LOG2 = 4
) (
  input              wr_clk,
  input              wr_rst_n,
  input              wr_en,
  input  [WIDTH-1:0] wr_data,
  output             wr_full,
  output             wr_ready,

  input              rd_clk,
  input              rd_rst_n,
  input              rd_en,
  output [WIDTH-1:0] rd_data,
  output             rd_empty,
  output             rd_ready
);

  localparam P = DEPTH_LOG2;

  // reset of both sides
  wire wr_side_rst_n;
  wire rd_side_rst_n;

  fifo_reset reset_pair (
    .wr_clk        (wr_clk),
    .wr_rst_n      (wr_rst_n),
    .rd_clk        (rd_clk),
    .rd_rst_n      (rd_rst_n),
    .wr_side_rst_n (wr_side_rst_n),
    .rd_side_rst_n (rd_side_rst_n),
    .wr_ready      (wr_ready),
    .rd_ready      (rd_ready)
  );

  // storage
  reg [WIDTH-1:0] memory [0:(1 << P) - 1];

  // write side
  reg  [P:0] wr_binary;
  reg  [P:0] wr_gray;
  wire [P:0] rd_gray_at_wr;
  wire [P:0] wr_binary_next = wr_binary + 1'b1;
  wire       wr_push = wr_en && !wr_full;

  always @(posedge wr_clk or negedge wr_side_rst_n)
    if (!wr_side_rst_n) begin
      wr_binary <= {(P + 1){1'b0}};
      wr_gray   <= {(P + 1){1'b0}};
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end

  always @(posedge wr_clk)
    if (wr_push)
      memory[wr_binary[P-1:0]] <= wr_data;

  assign wr_full = !wr_ready ||
                   wr_gray == {~rd_gray_at_wr[P:P-1], rd_gray_at_wr[P-2:0]};

  // read side
  reg  [P:0] rd_binary;
  reg  [P:0] rd_gray;
  wire [P:0] wr_gray_at_rd;
  wire [P:0] rd_binary_next = rd_binary + 1'b1;
  wire       rd_pop = rd_en && !rd_empty;

  always @(posedge rd_clk or negedge rd_side_rst_n)
    if (!rd_side_rst_n) begin
      rd_binary <= {(P + 1){1'b0}};
      rd_gray   <= {(P + 1){1'b0}};
    end else if (rd_pop) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end

  assign rd_data  = memory[rd_binary[P-1:0]];
  assign rd_empty = !rd_ready || rd_gray == wr_gray_at_rd;

  // pointer crossings
  sync_bit #(.W(P + 1)) rd_to_wr (.clk(wr_clk), .d(rd_gray), .q(rd_gray_at_wr));
  sync_bit #(.W(P + 1)) wr_to_rd (.clk(rd_clk), .d(wr_gray), .q(wr_gray_at_rd));

endmodule
