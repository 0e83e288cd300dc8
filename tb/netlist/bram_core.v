// Simulation model of the 18 Kbit ECP5 block RAM array behind DP16KD
`timescale 1ns / 1ps
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off BLKSEQ */
/* verilator lint_off MULTIDRIVEN */
module bram_core #(
  parameter [20479:0] INIT     = 20480'd0,
  parameter integer  WIDTH_A   = 18,
  parameter integer  WIDTH_B   = 18,
  parameter          REGMODE_A = "NOREG",
  parameter          REGMODE_B = "NOREG",
  parameter          WRITEMODE_A = "NORMAL",
  parameter          WRITEMODE_B = "NORMAL",
  parameter          RESETMODE = "SYNC"
) (
  input         clk_a,
  input         enable_a,
  input         out_enable_a,
  input         write_a,
  input         reset_a,
  input  [13:0] address_a,
  input  [3:0]  byte_enable_a,
  input  [35:0] data_in_a,
  output [35:0] data_out_a,

  input         clk_b,
  input         enable_b,
  input         out_enable_b,
  input         write_b,
  input         reset_b,
  input  [13:0] address_b,
  input  [3:0]  byte_enable_b,
  input  [35:0] data_in_b,
  output [35:0] data_out_b
);

  // The array is 1,024 words of 18 bits, each two 9-bit bytes. A 36-bit
  // port takes words 2a and 2a+1, and ports of 1, 2 and 4 bits use only the
  // 16 bits outside the two ninth bits. INITVAL row r holds words 16r to
  // 16r+15, 20 bits apart.
  reg [17:0] words [0:1023];

  integer w;
  initial
    for (w = 0; w < 1024; w = w + 1)
      words[w] = INIT[320 * (w / 16) + 20 * (w % 16) +: 18];

  function integer data_bit;
    input integer position;
    data_bit = position < 8 ? position : position + 1;
  endfunction

  function [35:0] read_word;
    input integer width;
    input [13:0] address;
    reg [17:0] word;
    integer k;
    begin
      read_word = 36'd0;
      word = words[address[13:4]];
      if (width == 36)
        read_word = {words[{address[13:5], 1'b1}], words[{address[13:5], 1'b0}]};
      else if (width == 18)
        read_word[17:0] = word;
      else if (width == 9)
        read_word[8:0] = address[3] ? word[17:9] : word[8:0];
      else
        for (k = 0; k < width; k = k + 1)
          read_word[k] = word[data_bit((address[3:0] & ~(width - 1)) + k)];
    end
  endfunction

  // Writes are blocking so that two ports on two clocks that write in one
  // time step both land, as in the hardware.
  task write_word;
    input integer width;
    input [13:0] address;
    input [3:0]  byte_enable;
    input [35:0] data;
    reg [17:0] word;
    integer k;
    begin
      if (width == 36) begin
        word = words[{address[13:5], 1'b0}];
        if (byte_enable[0]) word[8:0] = data[8:0];
        if (byte_enable[1]) word[17:9] = data[17:9];
        words[{address[13:5], 1'b0}] = word;
        word = words[{address[13:5], 1'b1}];
        if (byte_enable[2]) word[8:0] = data[26:18];
        if (byte_enable[3]) word[17:9] = data[35:27];
        words[{address[13:5], 1'b1}] = word;
      end else begin
        word = words[address[13:4]];
        if (width == 18) begin
          if (byte_enable[0]) word[8:0] = data[8:0];
          if (byte_enable[1]) word[17:9] = data[17:9];
        end else if (width == 9) begin
          if (address[3]) word[17:9] = data[8:0];
          else word[8:0] = data[8:0];
        end else
          for (k = 0; k < width; k = k + 1)
            word[data_bit((address[3:0] & ~(width - 1)) + k)] = data[k];
        words[address[13:4]] = word;
      end
    end
  endtask

  // ports
  wire [1:0]  clk          = {clk_b, clk_a};
  wire [1:0]  enable       = {enable_b, enable_a};
  wire [1:0]  out_enable   = {out_enable_b, out_enable_a};
  wire [1:0]  write        = {write_b, write_a};
  wire [1:0]  reset        = {reset_b, reset_a};
  wire [27:0] address      = {address_b, address_a};
  wire [7:0]  byte_enable  = {byte_enable_b, byte_enable_a};
  wire [71:0] data_in      = {data_in_b, data_in_a};
  wire [71:0] data_out;

  assign data_out_a = data_out[35:0];
  assign data_out_b = data_out[71:36];

  genvar port;
  generate
    for (port = 0; port < 2; port = port + 1) begin : side
      localparam integer WIDTH = port ? WIDTH_B : WIDTH_A;
      localparam [119:0] WRITEMODE = port ? WRITEMODE_B : WRITEMODE_A;
      localparam [47:0]  REGMODE = port ? REGMODE_B : REGMODE_A;

      wire [13:0] at = address[14 * port +: 14];
      reg  [35:0] latch = 36'd0;
      reg  [35:0] held = 36'd0;

      always @(posedge clk[port]) begin
        if (reset[port] && RESETMODE == "SYNC")
          latch <= 36'd0;
        else if (enable[port]) begin
          if (!write[port] || WRITEMODE == "READBEFOREWRITE")
            latch <= read_word(WIDTH, at);
          if (write[port])
            write_word(WIDTH, at, byte_enable[4 * port +: 4], data_in[36 * port +: 36]);
          if (write[port] && WRITEMODE == "WRITETHROUGH")
            latch <= read_word(WIDTH, at);
        end
        if (reset[port] && RESETMODE == "SYNC")
          held <= 36'd0;
        else if (out_enable[port])
          held <= latch;
      end

      assign data_out[36 * port +: 36] = reset[port] && RESETMODE == "ASYNC" ? 36'd0 :
                                         REGMODE == "OUTREG" ? held : latch;
    end
  endgenerate

endmodule
