// dual-clock FIFO: reset of either side, ready after release, data order
`timescale 1ns/1ps
module fifo_tb;

  integer passed = 0;
  integer failed = 0;

  task expect;
    input condition;
    input [8*56-1:0] name;
    begin
      if (condition === 1'b1)
        passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("FAIL %0s at %0t", name, $time);
      end
    end
  endtask

  // 125 MHz write side, 93.75 MHz read side
  reg wr_clk = 1'b0;
  reg rd_clk = 1'b0;
  reg rd_clock_on = 1'b1;
  always #4 wr_clk = !wr_clk;
  always #5.333 if (rd_clock_on || rd_clk) rd_clk = !rd_clk;

  reg        wr_rst_n = 1'b0;
  reg        rd_rst_n = 1'b0;
  reg        wr_en = 1'b0;
  reg  [7:0] wr_data = 8'd0;
  reg        rd_en = 1'b0;
  wire       wr_full;
  wire       wr_ready;
  wire [7:0] rd_data;
  wire       rd_empty;
  wire       rd_ready;

  async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) dut (
    .wr_clk(wr_clk), .wr_rst_n(wr_rst_n), .wr_en(wr_en), .wr_data(wr_data),
    .wr_full(wr_full), .wr_ready(wr_ready),
    .rd_clk(rd_clk), .rd_rst_n(rd_rst_n), .rd_en(rd_en), .rd_data(rd_data),
    .rd_empty(rd_empty), .rd_ready(rd_ready)
  );

  // writes and reads as seen by the model
  reg [7:0] model [0:255];
  integer   written = 0;
  integer   read = 0;
  integer   order_errors = 0;

  always @(posedge wr_clk)
    if (wr_en && !wr_full) begin
      model[written % 256] = wr_data;
      written = written + 1;
    end

  always @(posedge rd_clk)
    if (rd_en && !rd_empty) begin
      if (rd_data !== model[read % 256])
        order_errors = order_errors + 1;
      read = read + 1;
    end

  // a side must never move while its ready is low
  integer moved_while_held = 0;
  always @(posedge wr_clk)
    if (wr_en && !wr_full && !wr_ready)
      moved_while_held = moved_while_held + 1;
  always @(posedge rd_clk)
    if (rd_en && !rd_empty && !rd_ready)
      moved_while_held = moved_while_held + 1;

  task write_words;
    input integer count;
    integer k;
    begin
      for (k = 0; k < count; k = k + 1) begin
        @(negedge wr_clk);
        wr_en = 1'b1;
        wr_data = $random;
        @(posedge wr_clk);
        while (wr_full) @(posedge wr_clk);
      end
      @(negedge wr_clk);
      wr_en = 1'b0;
    end
  endtask

  task read_for;
    input integer count;
    begin
      @(negedge rd_clk);
      rd_en = 1'b1;
      repeat (count) @(negedge rd_clk);
      rd_en = 1'b0;
    end
  endtask

  integer cycles;
  integer first_after;

  initial begin
    // both sides out of reset, nothing moves before both readies
    #30 wr_rst_n = 1'b1;
    #50 rd_rst_n = 1'b1;
    expect(wr_ready === 1'b0 && rd_ready === 1'b0, "ready low right after release");
    cycles = 0;
    while (!(wr_ready && rd_ready) && cycles < 50) begin
      @(posedge wr_clk);
      cycles = cycles + 1;
    end
    expect(wr_ready && rd_ready, "both ready after the release");
    expect(^{wr_full, rd_empty, wr_ready, rd_ready} !== 1'bx, "no unknown flag after reset");
    expect(rd_empty === 1'b1 && wr_full === 1'b0, "empty after reset");

    // order across the clocks
    fork
      write_words(100);
      read_for(200);
    join
    expect(written == 100 && read == 100 && order_errors == 0, "100 words in order");

    // write side reset alone: the read side drops what is stored and holds
    write_words(6);
    repeat (4) @(posedge rd_clk);
    @(negedge wr_clk);
    wr_rst_n = 1'b0;
    #1;
    expect(rd_ready === 1'b0 && rd_empty === 1'b1, "read side held while the write side is in reset");
    rd_en = 1'b1;
    repeat (6) @(posedge rd_clk);
    @(negedge wr_clk);
    wr_rst_n = 1'b1;
    rd_en = 1'b0;
    written = read;
    while (!(wr_ready && rd_ready)) @(posedge wr_clk);
    repeat (8) @(posedge rd_clk);
    expect(rd_empty === 1'b1, "stored words gone after a write side reset");

    // read side reset alone: the write side refuses every word meanwhile
    @(negedge rd_clk);
    rd_rst_n = 1'b0;
    #1;
    expect(wr_ready === 1'b0 && wr_full === 1'b1, "write side held while the read side is in reset");
    @(negedge wr_clk);
    wr_en = 1'b1;
    wr_data = 8'hEE;
    repeat (5) @(posedge wr_clk);
    @(negedge wr_clk);
    wr_en = 1'b0;
    @(negedge rd_clk);
    rd_rst_n = 1'b1;

    // a word written in the first cycle of wr_ready is not lost
    @(negedge wr_clk);
    while (!wr_ready) @(negedge wr_clk);
    first_after = written;
    wr_en = 1'b1;
    wr_data = 8'h5C;
    @(negedge wr_clk);
    wr_en = 1'b0;
    expect(written == first_after + 1, "write in the first ready cycle taken");
    read_for(40);
    expect(read == written && order_errors == 0 && rd_data !== 8'hEE,
           "first word after the reset read back, none from the reset");

    // With the read clock stopped the read side cannot leave reset, so the
    // write side must stay held after its own release.
    rd_clock_on = 1'b0;
    #20;
    @(negedge wr_clk);
    wr_rst_n = 1'b0;
    repeat (3) @(negedge wr_clk);
    wr_rst_n = 1'b1;
    repeat (50) @(posedge wr_clk);
    expect(wr_ready === 1'b0 && wr_full === 1'b1, "write side held while the read clock is stopped");
    rd_clock_on = 1'b1;
    cycles = 0;
    while (!wr_ready && cycles < 50) begin
      @(posedge wr_clk);
      cycles = cycles + 1;
    end
    expect(wr_ready === 1'b1, "write side ready once the read clock runs");
    written = read;
    write_words(3);
    read_for(40);
    expect(read == written && order_errors == 0, "words after the clock stop read back");

    expect(moved_while_held == 0, "no transfer while a ready was low");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
