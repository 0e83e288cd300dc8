// Owed-response bitmap of one port, one bit for each of the 4,112 context
// locations. A push sets its bit, and the builder takes the set bits in
// location order, from just after the one it took last and round through the
// stash. The bits sit in one block RAM of 129 words of 32 (word 128 is the
// stash), a summary bit per word marks the words that hold a set bit, and a
// scan of the summary, 16 words a cycle, picks the next word to read.
module resp_owed (
  input             clk,
  input             rst_n,

  input             push,
  input      [12:0] push_loc,

  output            head_valid,
  output     [12:0] head_loc,
  input             hold,
  input             take
);

  localparam WORDS = 129;
  localparam [7:0] STASH_WORD = 8'd128;

  function [3:0] first_of_16;
    input [15:0] bits;
    integer k;
    begin
      first_of_16 = 4'd0;
      for (k = 15; k >= 0; k = k - 1)
        if (bits[k])
          first_of_16 = k[3:0];
    end
  endfunction

  function [4:0] first_of_32;
    input [31:0] bits;
    first_of_32 = bits[15:0] != 16'd0 ? {1'b0, first_of_16(bits[15:0])}
                                      : {1'b1, first_of_16(bits[31:16])};
  endfunction

  function [7:0] word_after;
    input [7:0] word;
    word_after = word == STASH_WORD ? 8'd0 : word + 8'd1;
  endfunction

  // push input, registered
  reg        push_q;
  reg [12:0] push_loc_q;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      push_q <= 1'b0;
    else
      push_q <= push;

  // Kept, so that synthesis does not merge this register and the decode
  // behind it with those of the other builders, which all take the same
  // push location from the engine but sit at other corners of the die.
  (* keep *)
  always @(posedge clk)
    push_loc_q <= push_loc;

  wire [7:0] push_word = push_loc_q[12] ? STASH_WORD : {1'b0, push_loc_q[11:5]};
  wire [4:0] push_bit  = push_loc_q[12] ? {1'b0, push_loc_q[3:0]} : push_loc_q[4:0];

  reg  [7:0]       cursor_word;
  reg  [4:0]       cursor_bit;
  reg  [7:0]       head_word;
  reg  [4:0]       head_bit;
  reg              clear_pending;
  reg  [7:0]       clear_word;
  reg  [4:0]       clear_bit;
  reg  [7:0]       read_word;
  wire             read_request;

  assign head_loc = head_word == STASH_WORD ? {5'b10000, 4'd0, head_bit[3:0]}
                                            : {1'b0, head_word[6:0], head_bit};

  // slot of the read-modify-write pipeline
  // A push always takes the slot, so pushes are never held. The clear of the
  // taken bit rides along with a push to its word, or waits for a slot
  // without a push, and the search reads in slots left over.
  wire push_on_clear = push_q && push_word == clear_word;
  wire clear_cancel  = push_on_clear && push_bit == clear_bit;
  wire slot_clear    = clear_pending && (!push_q || (push_on_clear && !clear_cancel));
  wire slot_write    = push_q || slot_clear;
  wire slot_read     = read_request && !push_q && !clear_pending;
  wire [7:0] slot_word = push_q ? push_word : clear_pending ? clear_word : read_word;

  reg        d1_write;
  reg        d1_read;
  reg        d1_set;
  reg        d1_clear;
  reg  [7:0] d1_word;
  reg  [4:0] d1_set_bit;
  reg  [4:0] d1_clear_bit;
  reg        d1_newer;
  reg        d1_older;

  reg        d2_write;
  reg        d2_read;
  reg        d2_set;
  reg        d2_clear;
  reg  [7:0] d2_word;
  reg  [4:0] d2_set_bit;
  reg  [31:0] set_mask;
  reg  [31:0] clear_mask;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      d1_write <= 1'b0;
      d1_read  <= 1'b0;
      d2_write <= 1'b0;
      d2_read  <= 1'b0;
    end else begin
      d1_write <= slot_write;
      d1_read  <= slot_read;
      d2_write <= d1_write;
      d2_read  <= d1_read;
    end

  // The RAM gives old data when a write to the same word lands on its read
  // edge, and misses the write one edge later too, so the two newest writes
  // are matched at the slot and forwarded into the merge base.
  always @(posedge clk) begin
    d1_set       <= push_q;
    d1_clear     <= slot_clear;
    d1_word      <= slot_word;
    d1_set_bit   <= push_bit;
    d1_clear_bit <= clear_bit;
    d1_newer     <= d1_write && d1_word == slot_word;
    d1_older     <= d2_write && d2_word == slot_word;

    d2_set       <= d1_set;
    d2_clear     <= d1_clear;
    d2_word      <= d1_word;
    d2_set_bit   <= d1_set_bit;

    // decoded a cycle early, which keeps the summary write within the cycle
    set_mask     <= d1_set   ? 32'd1 << d1_set_bit   : 32'd0;
    clear_mask   <= d1_clear ? 32'd1 << d1_clear_bit : 32'd0;
  end

  // bitmap RAM
  reg  [31:0] bits [0:WORDS-1];
  reg  [31:0] ram_data;
  reg  [31:0] merge_base;
  reg  [31:0] last_merged;

  wire [31:0] merged     = (merge_base | set_mask) & ~clear_mask;

  always @(posedge clk)
    ram_data <= bits[slot_word];

  // A word whose summary bit is clear reads as empty whatever the RAM holds.
  wire d1_live;

  always @(posedge clk)
    merge_base <= d1_newer ? merged :
                  d1_older ? last_merged :
                  d1_live  ? ram_data : 32'd0;

  always @(posedge clk) begin
    if (d2_write)
      bits[d2_word] <= merged;
    last_merged <= merged;
  end

  // A bit that was clear and is now set makes the chosen location stale
  // until the builder offers it.
  wire new_bit = d2_write && d2_set && !merge_base[d2_set_bit];

  // summary
  // One bit per word says that it holds a set bit, in rows of 16 words (row
  // 8 has only the stash word). The rows sit in LUT RAM, and a row counts as
  // empty until it is first written after a core reset, so nine flip-flops
  // empty the whole bitmap at once and the RAMs are never swept.
  reg  [15:0] summary [0:8];
  reg  [8:0]  row_written;

  wire [3:0]  d1_row     = d1_word[7:4];
  wire [3:0]  d2_row     = d2_word[7:4];
  wire [15:0] d1_summary = row_written[d1_row] ? summary[d1_row] : 16'd0;
  wire [15:0] d2_summary = row_written[d2_row] ? summary[d2_row] : 16'd0;
  wire [15:0] d2_offset  = 16'd1 << d2_word[3:0];

  assign d1_live = d1_summary[d1_word[3:0]];

  always @(posedge clk)
    if (d2_write)
      summary[d2_row] <= |merged ? d2_summary | d2_offset : d2_summary & ~d2_offset;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      row_written <= 9'd0;
    else if (d2_write)
      row_written[d2_row] <= 1'b1;

  // clear of the taken bit
  // A push to the taken location in the cycle of the take or later sets the
  // bit again, so it cancels a clear that has not left yet. Pushes reach the
  // slot a cycle late, so the one beside the take is still an older push.
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      clear_pending <= 1'b0;
    else if (take)
      clear_pending <= 1'b1;
    else if (slot_clear || clear_cancel)
      clear_pending <= 1'b0;

  always @(posedge clk)
    if (take) begin
      clear_word <= head_word;
      clear_bit  <= head_bit;
    end

  // serving order
  localparam [1:0] FIND = 2'd0;
  localparam [1:0] READ = 2'd1;
  localparam [1:0] PICK = 2'd2;
  localparam [1:0] HEAD = 2'd3;

  reg [1:0]  state;
  reg [3:0]  scan_group;
  reg        scan_wrapped;
  reg        fresh;
  reg [31:0] pick_bits;
  reg [7:0]  pick_word;

  assign head_valid   = state == HEAD;
  assign read_request = state == READ && !d1_read && !d2_read;

  // group scan
  // One group of 16 summary bits is looked at per cycle, from the cursor's
  // word to the end of its group, then the groups after it, then the
  // cursor's group again from its first word, and round again. The group is
  // registered before its hit is judged, so the scan runs one group ahead
  // of the decision.
  wire [3:0]  cursor_group = cursor_word[7:4];
  wire [3:0]  group_after  = scan_group == 4'd8 ? 4'd0 : scan_group + 4'd1;
  wire [15:0] group_bits   = row_written[scan_group] ? summary[scan_group] : 16'd0;
  wire        at_cursor    = scan_group == cursor_group;
  wire [15:0] group_ahead  = at_cursor && !scan_wrapped ? group_bits & (16'hFFFF << cursor_word[3:0])
                                                        : group_bits;

  // The summary is only exact once the last clear has been written. A new
  // bit sends the scan back to the cursor, so the location offered is the
  // first in order of all bits set before the offer.
  wire restart    = state == FIND && fresh;
  wire scan_ready = state == FIND && !fresh && !clear_pending && !d1_clear && !d2_clear;

  reg [15:0] seen_bits;
  reg [3:0]  seen_group;
  reg        seen_valid;

  always @(posedge clk) begin
    seen_bits  <= group_ahead;
    seen_group <= scan_group;
  end

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      seen_valid <= 1'b0;
      fresh      <= 1'b0;
    end else begin
      seen_valid <= scan_ready;
      fresh      <= new_bit || (fresh && !restart);
    end

  wire scan_hit = scan_ready && seen_valid && seen_bits != 16'd0;

  // cursor after a take, and after a word with nothing from the cursor on
  wire [7:0] word_past_head = head_bit == 5'd31 ? word_after(head_word) : head_word;
  wire [7:0] word_past_pick = word_after(pick_word);

  wire [31:0] from_cursor = d2_word == cursor_word ? 32'hFFFFFFFF << cursor_bit : 32'hFFFFFFFF;

  always @(posedge clk)
    if (d2_read) begin
      pick_bits <= merge_base & from_cursor;
      pick_word <= d2_word;
    end

  always @(posedge clk)
    if (scan_hit)
      read_word <= {seen_group, first_of_16(seen_bits)};

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= FIND;
      cursor_word  <= 8'd0;
      cursor_bit   <= 5'd0;
      scan_group   <= 4'd0;
      scan_wrapped <= 1'b0;
      head_word    <= 8'd0;
      head_bit     <= 5'd0;
    end else
      case (state)
        FIND:
          if (restart) begin
            scan_group   <= cursor_group;
            scan_wrapped <= 1'b0;
          end else if (scan_hit)
            state <= READ;
          else if (scan_ready) begin
            if (at_cursor && scan_wrapped)
              scan_wrapped <= 1'b0;
            else begin
              scan_group <= group_after;
              if (group_after == cursor_group)
                scan_wrapped <= 1'b1;
            end
          end
        READ:
          if (d2_read)
            state <= PICK;
        PICK:
          if (pick_bits == 32'd0) begin
            cursor_word  <= word_past_pick;
            cursor_bit   <= 5'd0;
            scan_group   <= word_past_pick[7:4];
            scan_wrapped <= 1'b0;
            state        <= FIND;
          end else if (fresh)
            state <= FIND;
          else begin
            head_word <= pick_word;
            head_bit  <= first_of_32(pick_bits);
            state     <= HEAD;
          end
        default:
          if (take) begin
            cursor_word  <= word_past_head;
            cursor_bit   <= head_bit + 5'd1;
            scan_group   <= word_past_head[7:4];
            scan_wrapped <= 1'b0;
            state        <= FIND;
          end else if (hold && fresh)
            state <= FIND;
      endcase

endmodule
