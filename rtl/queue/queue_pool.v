// Payload store of the unit pool: 1,024 units of four 16-byte words, each
// word kept as two SECDED (72,64) halves in one 4,096 x 144 RAM. The parsers
// share the write port round robin, and the two links take turns fetching
// units through the read port. A fetch reads the unit's metadata first and
// then only the 16-byte words that its length covers, while the next fetch
// reads its metadata.
module queue_pool (
  input               clk,
  input               rst_n,

  // parser writes
  input      [7:0]    wr_valid,
  output     [7:0]    wr_ready,
  input      [79:0]   wr_unit,
  input      [15:0]   wr_word,
  input      [1023:0] wr_data,
  input      [7:0]    wr_mark,

  // metadata, {qpn, length, kind[1:0], first, last, message end}
  input               meta_write,
  input      [9:0]    meta_write_unit,
  input      [35:0]   meta_write_data,

  // unit fetch for the links
  input      [1:0]    fetch_req,
  input      [19:0]   fetch_unit,
  output     [1:0]    fetch_ack,
  output reg          fetch_valid,
  output reg          fetch_link,
  output reg [1:0]    fetch_word,
  output reg          fetch_last,
  output reg [127:0]  fetch_data,
  output reg [35:0]   fetch_meta,

  output reg          ecc_corrected,
  output reg          ecc_uncorrectable,
  output reg [9:0]    ecc_flag_unit,
  output reg [2:0]    ecc_flag_word,

  // fault on the first word stored for a marked frame
  input               inject_armed,
  input               inject_double,
  output reg          inject_applied,
  output reg [12:0]   inject_location
);

  reg alive;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      alive <= 1'b0;
    else
      alive <= 1'b1;

  // write arbitration
  // The grant is registered, chosen from this cycle's requests for the next
  // one. A parser keeps its request up until it is served, so a granted port
  // is almost always still valid. Each port's write is taken into its own
  // register first, so the parsers' wide buses end in flops at this boundary
  // and the 8:1 data mux runs from flops in the following cycle.
  reg  [7:0] write_grant;
  reg  [2:0] write_turn;
  reg  [2:0] write_next;
  integer    a;

  always @* begin
    write_next = 3'd0;
    for (a = 7; a >= 0; a = a - 1)
      if (wr_valid[write_turn + a[2:0]])
        write_next = write_turn + a[2:0];
  end

  wire [7:0] write_taken = wr_valid & write_grant;

  assign wr_ready = write_grant;

  reg  [11:0]  port_addr [0:7];
  reg  [127:0] port_data [0:7];
  reg  [7:0]   port_mark;
  reg  [7:0]   held_port;
  reg          held_valid;

  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : write_port
      always @(posedge clk)
        if (write_taken[p]) begin
          port_addr[p] <= {wr_unit[10 * p +: 10], wr_word[2 * p +: 2]};
          port_data[p] <= wr_data[128 * p +: 128];
          port_mark[p] <= wr_mark[p];
        end
    end
  endgenerate

  reg          store_en;
  reg  [11:0]  store_addr;
  reg  [127:0] store_data;
  reg  [11:0]  chosen_addr;
  reg  [127:0] chosen_data;
  wire         chosen_mark = |(held_port & port_mark);
  integer      c;

  always @* begin
    chosen_addr = 12'd0;
    chosen_data = 128'd0;
    for (c = 0; c < 8; c = c + 1)
      if (held_port[c]) begin
        chosen_addr = chosen_addr | port_addr[c];
        chosen_data = chosen_data | port_data[c];
      end
  end

  // The fault is decided a cycle ahead of the store, beside the data, and
  // goes into the RAM word after the encoder, so it costs the write path
  // nothing. A flip in flight blocks the next one.
  reg store_flip;
  reg inject_fired;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      store_flip     <= 1'b0;
      inject_fired   <= 1'b0;
      inject_applied <= 1'b0;
    end else begin
      store_flip     <= held_valid && chosen_mark && inject_armed && !inject_fired && !store_flip;
      inject_applied <= store_flip;
      if (store_flip)
        inject_fired <= 1'b1;
      else if (!inject_armed)
        inject_fired <= 1'b0;
    end

  // 72-bit word 2w holds bytes 0 to 7 of 16-byte word w
  always @(posedge clk)
    if (store_flip)
      inject_location <= {store_addr[1:0], 1'b0, store_addr[11:2]};

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_turn  <= 3'd0;
      write_grant <= 8'd0;
      held_valid  <= 1'b0;
      store_en    <= 1'b0;
    end else begin
      held_valid  <= |write_taken;
      store_en    <= held_valid;
      write_grant <= (|wr_valid && alive) ? (8'd1 << write_next) : 8'd0;
      if (|wr_valid)
        write_turn <= write_next + 3'd1;
    end

  always @(posedge clk) begin
    held_port  <= write_taken;
    store_addr <= chosen_addr;
    store_data <= chosen_data;
  end

  wire [7:0] check_low;
  wire [7:0] check_high;

  secded72_enc encode_low (.data(store_data[63:0]), .check(check_low));
  secded72_enc encode_high (.data(store_data[127:64]), .check(check_high));

  // fetch sequencer
  // A granted fetch waits in the next stage while its metadata is read and
  // registered, because the metadata RAM's clock-to-output and its hold mux
  // leave no room for the last-word compare. It moves to the word stage in
  // the cycle after the last word of the unit before it, so the read port
  // has no gap between units of 32 bytes or more.
  reg         fetch_turn;
  reg  [1:0]  fetch_granted;
  reg         next_valid;
  reg         next_ready;
  reg  [35:0] next_meta;
  reg         next_link;
  reg  [9:0]  next_unit;
  reg         fetch_busy;
  reg         current_link;
  reg  [9:0]  current_unit;
  reg  [1:0]  current_word;
  reg  [1:0]  current_last;
  reg  [35:0] current_meta;
  reg  [35:0] meta_ram [0:1023];
  reg  [35:0] meta_q;

  // A link drops its request a cycle after the grant, so that request is
  // not seen again then.
  wire [1:0]  fetch_wanted = fetch_req & ~fetch_granted;
  wire        fetch_choice = fetch_wanted[1] && (!fetch_wanted[0] || fetch_turn);
  wire [9:0]  chosen_unit = fetch_unit[10 * fetch_choice +: 10];
  wire        word_take = next_ready && (!fetch_busy || current_word == current_last);
  wire        fetch_take = (!next_valid || word_take) && |fetch_wanted && alive;

  // last 16-byte word the length covers, word 0 for an empty unit
  wire [6:0]  next_length = next_meta[11:5];
  wire [1:0]  last_word = next_length > 7'd48 ? 2'd3 : next_length > 7'd32 ? 2'd2 :
                          next_length > 7'd16 ? 2'd1 : 2'd0;

  assign fetch_ack = fetch_take ? (fetch_choice ? 2'b10 : 2'b01) : 2'b00;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_turn    <= 1'b0;
      fetch_granted <= 2'b00;
      next_valid    <= 1'b0;
      next_ready    <= 1'b0;
      fetch_busy    <= 1'b0;
      current_word  <= 2'd0;
    end else begin
      fetch_granted <= fetch_ack;
      if (fetch_take) begin
        next_valid <= 1'b1;
        next_ready <= 1'b0;
        fetch_turn <= !fetch_choice;
      end else if (word_take) begin
        next_valid <= 1'b0;
        next_ready <= 1'b0;
      end else if (next_valid)
        next_ready <= 1'b1;

      if (word_take) begin
        fetch_busy   <= 1'b1;
        current_word <= 2'd0;
      end else if (fetch_busy) begin
        fetch_busy   <= current_word != current_last;
        current_word <= current_word + 2'd1;
      end
    end

  always @(posedge clk) begin
    if (meta_write)
      meta_ram[meta_write_unit] <= meta_write_data;
    if (fetch_take)
      meta_q <= meta_ram[chosen_unit];
    next_meta <= meta_q;

    if (fetch_take) begin
      next_link <= fetch_choice;
      next_unit <= chosen_unit;
    end
    if (word_take) begin
      current_link <= next_link;
      current_unit <= next_unit;
      current_last <= last_word;
      current_meta <= next_meta;
    end
  end

  // storage
  // The payload RAM is built from 36 slices of 4,096 x 4, one block each. A
  // wider mapping pairs blocks that share every net, and the static placer
  // can leave such twins stacked on one site for good. It also needs a bank
  // mux behind the RAM's slow clock-to-output.
  wire [1:0]   fault_bits = {inject_double, 1'b1} & {2{store_flip}};
  wire [143:0] store_word = {check_high, store_data[127:66], store_data[65:64] ^ fault_bits, check_low,
                             store_data[63:0]};
  wire [143:0] payload_q;

  genvar s;
  generate
    for (s = 0; s < 36; s = s + 1) begin : slice
      reg [3:0] payload_ram [0:4095];
      reg [3:0] slice_q;

      always @(posedge clk) begin
        if (store_en)
          payload_ram[store_addr] <= store_word[4 * s +: 4];
        if (fetch_busy)
          slice_q <= payload_ram[{current_unit, current_word}];
      end

      assign payload_q[4 * s +: 4] = slice_q;
    end
  endgenerate

  // read pipeline and correction, with a register after the RAM because its
  // clock-to-output time leaves too little of the cycle for the decoder
  reg         ram_valid;
  reg         ram_link;
  reg [9:0]   ram_unit;
  reg [1:0]   ram_word;
  reg         ram_last;
  reg [35:0]  ram_meta;
  reg         read_valid;
  reg         read_link;
  reg [9:0]   read_unit;
  reg [1:0]   read_word;
  reg         read_last;
  reg         read_used;
  reg [143:0] read_data;
  reg [35:0]  read_meta;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ram_valid  <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      ram_valid  <= fetch_busy;
      read_valid <= ram_valid;
    end

  // Word 0 of an empty unit was never written, so its check bits are
  // random and its ECC result is ignored.
  always @(posedge clk) begin
    ram_link  <= current_link;
    ram_unit  <= current_unit;
    ram_word  <= current_word;
    ram_last  <= current_word == current_last;
    ram_meta  <= current_meta;
    read_link <= ram_link;
    read_unit <= ram_unit;
    read_word <= ram_word;
    read_last <= ram_last;
    read_used <= ram_meta[11:5] != 7'd0;
    read_data <= payload_q;
    read_meta <= ram_meta;
  end

  // The decoder is split in two cycles. The syndrome of each half is found
  // by encoding its data again, and the registered syndrome then goes
  // through the shared decoder as the check bits of an all-zero word, whose
  // output is the bit to flip.
  wire [7:0] recheck_low;
  wire [7:0] recheck_high;

  secded72_enc recode_low (.data(read_data[63:0]), .check(recheck_low));
  secded72_enc recode_high (.data(read_data[135:72]), .check(recheck_high));

  reg         check_valid;
  reg         check_link;
  reg [9:0]   check_unit;
  reg [1:0]   check_word;
  reg         check_last;
  reg         check_used;
  reg [127:0] check_data;
  reg [35:0]  check_meta;
  reg [7:0]   syndrome_low;
  reg [7:0]   syndrome_high;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= read_valid;

  always @(posedge clk) begin
    check_link    <= read_link;
    check_unit    <= read_unit;
    check_word    <= read_word;
    check_last    <= read_last;
    check_used    <= read_used;
    check_data    <= {read_data[135:72], read_data[63:0]};
    check_meta    <= read_meta;
    syndrome_low  <= recheck_low ^ read_data[71:64];
    syndrome_high <= recheck_high ^ read_data[143:136];
  end

  wire [63:0] flip_low;
  wire [63:0] flip_high;
  wire        corrected_low;
  wire        corrected_high;
  wire        failed_low;
  wire        failed_high;

  secded72_dec decode_low (
    .data(64'd0), .check(syndrome_low),
    .data_out(flip_low), .corrected(corrected_low), .uncorrectable(failed_low)
  );
  secded72_dec decode_high (
    .data(64'd0), .check(syndrome_high),
    .data_out(flip_high), .corrected(corrected_high), .uncorrectable(failed_high)
  );

  // flags of each half registered before they are combined
  reg [1:0] corrected_half;
  reg [1:0] failed_half;
  reg [9:0] failed_unit;
  reg [1:0] failed_word;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_valid       <= 1'b0;
      corrected_half    <= 2'b00;
      failed_half       <= 2'b00;
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      fetch_valid       <= check_valid;
      corrected_half    <= {2{check_valid && check_used}} & {corrected_high, corrected_low};
      failed_half       <= {2{check_valid && check_used}} & {failed_high, failed_low};
      ecc_corrected     <= |corrected_half;
      ecc_uncorrectable <= |failed_half;
    end

  // uncorrectable word, bytes 0 to 7 of the 16-byte word first
  always @(posedge clk) begin
    failed_unit   <= check_unit;
    failed_word   <= check_word;
    ecc_flag_unit <= failed_unit;
    ecc_flag_word <= {failed_word, !failed_half[1]};
  end

  always @(posedge clk) begin
    fetch_link <= check_link;
    fetch_word <= check_word;
    fetch_last <= check_last;
    fetch_data <= check_data ^ {flip_high, flip_low};
    fetch_meta <= check_meta;
  end

endmodule
