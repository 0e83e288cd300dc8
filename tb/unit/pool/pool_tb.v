// Unit testbench of the pool's word fault: the first word stored for a
// marked frame is damaged in the RAM, and the link's read corrects one bit
// and flags two
`timescale 1ns/1ps
module pool_tb;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg rst_n = 1'b0;

  integer passed = 0;
  integer failed = 0;

  task check;
    input            condition;
    input [8*48-1:0] name;
    begin
      if (condition === 1'b1)
        passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("FAIL %0t %0s", $time, name);
      end
    end
  endtask

  reg  [7:0]    wr_valid = 8'd0;
  wire [7:0]    wr_ready;
  reg  [79:0]   wr_unit = 80'd0;
  reg  [15:0]   wr_word = 16'd0;
  reg  [1023:0] wr_data = 1024'd0;
  reg  [7:0]    wr_mark = 8'd0;
  reg           meta_write = 1'b0;
  reg  [9:0]    meta_write_unit = 10'd0;
  reg  [35:0]   meta_write_data = 36'd0;
  reg  [1:0]    fetch_req = 2'b00;
  reg  [19:0]   fetch_unit = 20'd0;
  wire [1:0]    fetch_ack;
  wire          fetch_valid;
  wire          fetch_link;
  wire [1:0]    fetch_word;
  wire          fetch_last;
  wire [127:0]  fetch_data;
  wire [35:0]   fetch_meta;
  wire          ecc_corrected;
  wire          ecc_uncorrectable;
  wire [9:0]    ecc_flag_unit;
  wire [2:0]    ecc_flag_word;
  reg           inject_armed = 1'b0;
  reg           inject_double = 1'b0;
  wire          inject_applied;
  wire [12:0]   inject_location;

  queue_pool dut (
    .clk(clk), .rst_n(rst_n),
    .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_unit(wr_unit), .wr_word(wr_word), .wr_data(wr_data),
    .wr_mark(wr_mark),
    .meta_write(meta_write), .meta_write_unit(meta_write_unit), .meta_write_data(meta_write_data),
    .fetch_req(fetch_req), .fetch_unit(fetch_unit), .fetch_ack(fetch_ack),
    .fetch_valid(fetch_valid), .fetch_link(fetch_link), .fetch_word(fetch_word), .fetch_last(fetch_last),
    .fetch_data(fetch_data), .fetch_meta(fetch_meta),
    .ecc_corrected(ecc_corrected), .ecc_uncorrectable(ecc_uncorrectable),
    .ecc_flag_unit(ecc_flag_unit), .ecc_flag_word(ecc_flag_word),
    .inject_armed(inject_armed), .inject_double(inject_double),
    .inject_applied(inject_applied), .inject_location(inject_location)
  );

  // event counts
  integer applied = 0, corrected = 0, flagged = 0;
  reg [12:0] flag_at;
  always @(posedge clk) begin
    if (inject_applied)
      applied = applied + 1;
    if (ecc_corrected)
      corrected = corrected + 1;
    if (ecc_uncorrectable) begin
      flagged = flagged + 1;
      flag_at = {ecc_flag_word, ecc_flag_unit};
    end
  end

  // fetched words of the last unit
  reg [127:0] got [0:3];
  always @(posedge clk)
    if (fetch_valid)
      got[fetch_word] <= fetch_data;

  function [127:0] pattern;
    input [9:0] unit;
    input [1:0] word;
    pattern = {unit, 6'd0, word, 6'd0, 16'h5A5A, 32'h01234567 ^ {22'd0, unit}, 16'hA5A5, 16'h0F0F, 16'h3C3C, word};
  endfunction

  // one 64-byte unit from a port, word by word, marked or not
  task automatic write_unit;
    input [2:0] port;
    input [9:0] unit;
    input       mark;
    integer w;
    begin
      for (w = 0; w < 4; w = w + 1) begin
        @(negedge clk);
        wr_unit[10 * port +: 10] = unit;
        wr_word[2 * port +: 2] = w;
        wr_data[128 * port +: 128] = pattern(unit, w);
        wr_mark[port] = mark;
        wr_valid[port] = 1'b1;
        @(posedge clk);
        while (!wr_ready[port])
          @(posedge clk);
        @(negedge clk);
        wr_valid[port] = 1'b0;
      end
    end
  endtask

  task write_meta;
    input [9:0] unit;
    begin
      @(negedge clk);
      meta_write = 1'b1;
      meta_write_unit = unit;
      meta_write_data = {24'h000042, 7'd64, 5'd0};
      @(negedge clk);
      meta_write = 1'b0;
    end
  endtask

  task fetch;
    input [9:0] unit;
    integer w;
    begin
      @(negedge clk);
      fetch_unit[9:0] = unit;
      fetch_req[0] = 1'b1;
      @(posedge clk);
      while (!fetch_ack[0])
        @(posedge clk);
      @(negedge clk);
      fetch_req[0] = 1'b0;
      repeat (20) @(posedge clk);
    end
  endtask

  integer w, mismatches;
  reg [127:0] expected;

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // armed, but unmarked frames are left alone
    inject_armed = 1'b1;
    write_unit(0, 10'd5, 1'b0);
    write_meta(10'd5);
    repeat (4) @(posedge clk);
    check(applied == 0, "unmarked frame not hit");

    // one bit on the first word of the marked frame only
    write_unit(1, 10'd6, 1'b1);
    write_meta(10'd6);
    repeat (4) @(posedge clk);
    check(applied == 1 && inject_location == {3'd0, 10'd6}, "first marked word hit, unit and word latched");
    expected = pattern(10'd6, 2'd0);
    check(dut.slice[18].payload_ram[{10'd6, 2'd0}][0] != expected[64] &&
          dut.slice[18].payload_ram[{10'd6, 2'd0}][1] == expected[65], "bit 0 of bytes 0 to 7 inverted in the RAM");
    inject_armed = 1'b0;
    repeat (2) @(posedge clk);
    fetch(10'd6);
    mismatches = 0;
    for (w = 0; w < 4; w = w + 1)
      if (got[w] !== pattern(10'd6, w))
        mismatches = mismatches + 1;
    check(mismatches == 0 && corrected == 1 && flagged == 0, "one bit corrected at the link's read");
    fetch(10'd5);
    check(corrected == 1 && flagged == 0, "unmarked unit reads clean");

    // two marked words in a row from two ports: one fault only
    inject_armed = 1'b1;
    inject_double = 1'b1;
    fork
      write_unit(2, 10'd7, 1'b1);
      write_unit(3, 10'd8, 1'b1);
    join
    write_meta(10'd7);
    write_meta(10'd8);
    repeat (4) @(posedge clk);
    check(applied == 2, "one word hit of two marked frames in a row");
    inject_armed = 1'b0;
    fetch(10'd7);
    fetch(10'd8);
    check(flagged == 1 && corrected == 1, "two bits flagged once, nothing corrected");
    check(flag_at == inject_location && inject_location[12:10] == 3'd0, "flag names the word the fault hit");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000;
    $display("time-out");
    $finish;
  end

endmodule
