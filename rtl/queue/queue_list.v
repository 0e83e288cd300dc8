// Unit lists of the pool: the free list, the 64 command queues with their
// admission room, and the pops that feed the two links. Every list is a chain
// through one next-pointer RAM, so linking a frame into a queue or freeing it
// is one splice of its first and last unit. Units never used since reset come
// from a counter, so the RAM needs no clearing. Queue heads and tails live in
// LUT RAM, and a LUT RAM copy of the counts serves all reads, so only the
// room of each queue is computed in logic of its own. Each parser takes its
// units from a prefetch of two, which the pool refills round robin.
module queue_list (
  input              clk,
  input              rst_n,

  // unit prefetch, two units per parser
  output     [7:0]   unit_valid,
  output     [79:0]  unit_next,
  input      [7:0]   unit_take,
  input      [7:0]   unit_wait,

  // unit metadata
  input      [7:0]   meta_valid,
  output     [7:0]   meta_ready,
  input      [79:0]  meta_unit,
  input      [79:0]  meta_next,
  input      [55:0]  meta_length,
  // Parser kinds (0, 2 and 3) fit in two bits. Kind 1 comes from the verdict.
  // verilator lint_off UNUSEDSIGNAL
  input      [23:0]  meta_kind,
  // verilator lint_on UNUSEDSIGNAL
  input      [7:0]   meta_first,
  input      [7:0]   meta_last,
  input      [7:0]   meta_msg_end,
  input      [191:0] meta_qpn,
  output reg         meta_write,
  output reg [9:0]   meta_write_unit,
  output reg [35:0]  meta_write_data,

  // verdicts and admission
  input              vd_valid,
  input              vd_link,
  input              vd_refused,
  input      [5:0]   vd_queue,
  input      [9:0]   vd_unit_first,
  input      [9:0]   vd_unit_last,
  input      [4:0]   vd_unit_count,
  output     [575:0] queue_room,
  input      [575:0] queue_limit,

  // links
  input      [1:0]   pop_req,
  output reg [1:0]   pop_valid,
  output reg [5:0]   pop_queue,
  output reg [9:0]   pop_unit,
  output reg         pop_refused,
  input      [1:0]   free_req,
  input      [19:0]  free_unit,
  input      [11:0]  free_queue,
  output     [1:0]   free_ack,

  output reg         pool_empty_event
);

  localparam signed [11:0] LINK_CAP = 12'sd444;

  // Limits are management settings, taken into flops at the boundary.
  reg [575:0] limit;

  always @(posedge clk)
    limit <= queue_limit;

  reg alive;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      alive <= 1'b0;
    else
      alive <= 1'b1;

  // verdict register
  // vd_link and vd_refused settle late in the engine's decision cycle, so the
  // verdict is taken into flops with nothing in front and acted on a cycle
  // later. Only its early fields (valid, queue, count) feed logic before that.
  reg        verdict_valid;
  reg        verdict_link;
  reg        verdict_refused;
  reg [5:0]  verdict_queue;
  reg [9:0]  verdict_first;
  reg [9:0]  verdict_last;
  reg [4:0]  verdict_count;

  reg [63:0] verdict_select;

  wire       verdict_taken = vd_valid && vd_unit_count != 5'd0 && alive;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      verdict_valid  <= 1'b0;
      verdict_select <= 64'd0;
    end else begin
      verdict_valid  <= verdict_taken;
      verdict_select <= verdict_taken ? 64'd1 << vd_queue : 64'd0;
    end

  always @(posedge clk) begin
    verdict_link    <= vd_link;
    verdict_refused <= vd_refused;
    verdict_queue   <= vd_queue;
    verdict_first   <= vd_unit_first;
    verdict_last    <= vd_unit_last;
    verdict_count   <= vd_unit_count;
  end

  wire verdict_enqueue = verdict_valid && verdict_link;
  wire verdict_free    = verdict_valid && !verdict_link;

  // next-pointer RAM, {frame start, refused, unit}, read through an extra
  // register because the RAM's clock-to-output leaves no room for the fanout
  reg  [11:0] next_ram [0:1023];
  reg  [11:0] next_ram_q;
  reg  [11:0] next_q;
  reg         next_we;
  reg  [9:0]  next_waddr;
  reg  [11:0] next_wdata;
  reg  [9:0]  next_raddr;

  always @(posedge clk) begin
    if (next_we)
      next_ram[next_waddr] <= next_wdata;
    next_ram_q <= next_ram[next_raddr];
    next_q     <= next_ram_q;
  end

  // free list state
  reg  [10:0] fresh;
  reg  [9:0]  free_head;
  reg  [9:0]  free_tail;
  reg  [10:0] free_count /* verilator public_flat_rd */;
  reg         alloc_wait;
  reg         alloc_read;

  reg  [63:0] busy_mask;

  // Each link has its own pop sequencer: select a candidate set, pick one
  // queue round robin, encode it, look up its head and tail, check whether
  // the head is the last unit and issue the next-pointer read. The new head
  // is taken two cycles after the issue, while the sequencer already selects
  // the next queue. The two links share only the read port.
  localparam [2:0] POP_SELECT = 3'd0;
  localparam [2:0] POP_PICK   = 3'd1;
  localparam [2:0] POP_INDEX  = 3'd2;
  localparam [2:0] POP_LOOK   = 3'd3;
  localparam [2:0] POP_CHECK  = 3'd4;
  localparam [2:0] POP_ISSUE  = 3'd5;

  reg  [2:0]  pop_state [0:1];
  reg  [31:0] pop_candidates [0:1];
  reg  [31:0] pop_above [0:1];
  reg  [31:0] pop_picked [0:1];
  reg  [4:0]  pop_index [0:1];
  reg  [9:0]  pop_head [0:1];
  reg  [9:0]  pop_tail [0:1];
  reg  [1:0]  pop_appended;
  reg  [1:0]  pop_last;
  reg  [31:0] pop_last_mask [0:1];
  reg  [1:0]  pop_start;
  reg  [1:0]  pop_flag;
  reg  [1:0]  pop_more;
  reg  [1:0]  pop_waiting;
  reg  [1:0]  pop_done;

  wire [1:0]  issue_wanted = {pop_state[1] == POP_ISSUE, pop_state[0] == POP_ISSUE};
  wire        pop_issue = |issue_wanted;
  wire        issue_link = !issue_wanted[0];
  wire [5:0]  issue_q = {issue_link, pop_index[issue_link]};
  // one bit per queue: its last linked unit is being taken this cycle
  wire [63:0] issuing_last = {(pop_issue && issue_link) ? pop_last_mask[1] : 32'd0,
                              (pop_issue && !issue_link) ? pop_last_mask[0] : 32'd0};

  // The verdict's queue is looked up in the busy mask while the verdict
  // arrives. A last pop in that cycle is compared with the registered
  // verdict a cycle later, like a last pop in that later cycle, which keeps
  // it out of the lookup. No verdict can set a bit in between, because
  // verdicts are at least two cycles apart.
  reg         busy_at_verdict;
  reg         popped_last;
  reg  [5:0]  popped_queue;

  always @(posedge clk) begin
    busy_at_verdict <= busy_mask[vd_queue];
    popped_last     <= pop_issue && pop_last[issue_link];
    popped_queue    <= issue_q;
  end

  wire        verdict_queue_empty = !busy_at_verdict || (popped_last && popped_queue == verdict_queue) ||
                                    (pop_issue && pop_last[issue_link] && issue_q == verdict_queue);

  // prefetch refill
  // The select sees only flops of the pool: each prefetch's level counts
  // its units and the one granted last cycle, and a take from the parser
  // lowers it a cycle after the parser used the unit. The grant is
  // registered and lands in the prefetch one cycle later.
  wire        fresh_left = !fresh[10];
  wire        list_ready = free_count != 11'd0 && !alloc_read && !alloc_wait && !pop_issue;
  wire        unit_ready = alive && (fresh_left || list_ready);
  wire [7:0]  refill_wanted;
  reg  [2:0]  alloc_turn;
  reg  [7:0]  alloc_grant;
  reg  [2:0]  alloc_choice;
  reg  [7:0]  fill_port;
  reg  [9:0]  fill_unit;
  integer     a;

  always @* begin
    alloc_grant  = 8'd0;
    alloc_choice = 3'd0;
    for (a = 7; a >= 0; a = a - 1)
      if (refill_wanted[alloc_turn + a[2:0]]) begin
        alloc_choice = alloc_turn + a[2:0];
      end
    if (unit_ready && |refill_wanted)
      alloc_grant[alloc_choice] = 1'b1;
  end

  wire        alloc_any = unit_ready && |refill_wanted;
  wire        list_pop = alloc_any && !fresh_left;
  wire [9:0]  unit_out = fresh_left ? fresh[9:0] : free_head;

  always @(posedge clk)
    fill_unit <= unit_out;

  // prefetch per parser, next unit in front
  wire [15:0] prefetch_levels;
  reg  [7:0]  wait_seen;

  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : prefetch
      reg  [1:0] level;
      reg  [1:0] count;
      reg        valid;
      reg  [9:0] front;
      reg  [9:0] back;

      wire       fill = fill_port[p];
      wire       take = unit_take[p];
      wire [1:0] count_next = count + {1'b0, fill} - {1'b0, take};

      always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          level <= 2'd0;
          count <= 2'd0;
          valid <= 1'b0;
        end else begin
          level <= level + {1'b0, alloc_grant[p]} - {1'b0, take};
          count <= count_next;
          valid <= count_next != 2'd0;
        end

      // A level of two keeps a third grant out, so a fill never meets a
      // full prefetch and a take with a fill leaves exactly one unit.
      always @(posedge clk) begin
        if (fill && (count == 2'd0 || take))
          front <= fill_unit;
        else if (take)
          front <= back;
        if (fill)
          back <= fill_unit;
      end

      assign refill_wanted[p]          = !level[1];
      assign prefetch_levels[2 * p +: 2] = level;
      assign unit_valid[p]             = valid;
      assign unit_next[10 * p +: 10]   = front;
    end
  endgenerate

  // units held or granted in all prefetches, read by benches only
  reg  [4:0]  prefetch_units /* verilator public_flat_rd */;
  integer     u;

  always @* begin
    prefetch_units = 5'd0;
    for (u = 0; u < 8; u = u + 1)
      prefetch_units = prefetch_units + {3'd0, prefetch_levels[2 * u +: 2]};
  end

  // Unit metadata is held in one register set per parser and taken through a
  // one-entry stage, so the parsers' buses end in flops at this boundary and
  // the round robin never sits in front of the RAM write port. One entry
  // every second cycle is far above the unit rate.
  reg  [2:0]  meta_turn;
  reg  [2:0]  meta_next_choice;
  reg  [2:0]  meta_choice;
  reg  [7:0]  meta_grant;
  reg  [7:0]  stage_port;
  reg         stage_valid;
  reg  [55:0] meta_held [0:7];
  reg  [55:0] stage_fields;
  integer     m;

  always @* begin
    meta_next_choice = 3'd0;
    for (m = 7; m >= 0; m = m - 1)
      if (meta_valid[meta_turn + m[2:0]])
        meta_next_choice = meta_turn + m[2:0];
  end

  wire [7:0]  meta_taken = meta_valid & meta_ready;
  wire        meta_take = |meta_taken;

  assign meta_ready = stage_valid ? 8'd0 : meta_grant;

  generate
    for (p = 0; p < 8; p = p + 1) begin : meta_port
      always @(posedge clk)
        if (meta_taken[p])
          meta_held[p] <= {meta_unit[10 * p +: 10], meta_next[10 * p +: 10], meta_qpn[24 * p +: 24],
                           meta_length[7 * p +: 7], meta_kind[3 * p +: 2], meta_first[p], meta_last[p],
                           meta_msg_end[p]};
    end
  endgenerate

  integer s;

  always @* begin
    stage_fields = 56'd0;
    for (s = 0; s < 8; s = s + 1)
      if (stage_port[s])
        stage_fields = stage_fields | meta_held[s];
  end

  wire [9:0]  stage_unit = stage_fields[55:46];
  wire [9:0]  stage_next = stage_fields[45:36];
  wire [35:0] stage_data = stage_fields[35:0];

  // second users of the write port take turns when no verdict writes
  reg         write_turn;
  reg         free_turn;

  // A release waits one cycle after its request rises, so that the count it
  // writes can be read ahead (release_count below). It also waits while a
  // verdict arrives, so the verdict's count read never needs a release of
  // the same cycle forwarded into it. Verdicts and releases then share the
  // port at most one to one, while the engine decides at most once every
  // four cycles.
  reg  [1:0]  release_armed;

  wire [1:0]  free_ready = free_req & release_armed;
  wire        free_wanted = |free_ready && alive;
  wire        free_go = !verdict_valid && !vd_valid && free_wanted && (write_turn || !stage_valid);
  wire        meta_go = !verdict_valid && stage_valid && !free_go;
  wire        free_link = free_ready[1] && (!free_ready[0] || free_turn);
  wire [9:0]  free_one = free_unit[10 * free_link +: 10];
  wire [5:0]  free_one_queue = free_queue[6 * free_link +: 6];

  assign free_ack = {free_go && free_link, free_go && !free_link};

  // free-list splice: a freed verdict chain or one acknowledged unit
  wire        splice = verdict_free || free_go;
  wire [9:0]  splice_first = verdict_free ? verdict_first : free_one;
  wire [9:0]  splice_last = verdict_free ? verdict_last : free_one;
  wire [10:0] splice_count = verdict_free ? {6'd0, verdict_count} : 11'd1;
  wire        free_list_empty = free_count == 11'd0 || (list_pop && free_count == 11'd1);

  // head and tail tables
  // Each link has its own 32-entry head and tail tables in LUT RAM. A verdict
  // into an empty queue writes the head directly. A pop writes the new head
  // three cycles after its issue through store_pending, or four when a
  // verdict takes the port first. The next pop of the link reads the tables
  // four cycles after the issue at the earliest, and waits in its look-up
  // while the write is still pending, because it may be the same queue.
  wire [9:0]  tail_at_verdict [0:1];
  wire [11:0] head_at_look [0:1];
  wire [9:0]  tail_at_look [0:1];
  wire [1:0]  pop_refused_run;
  reg  [1:0]  store_pending;
  reg  [11:0] store_head [0:1];
  reg  [4:0]  store_index [0:1];

  genvar g;
  generate
    for (g = 0; g < 2; g = g + 1) begin : queue_table
      reg  [9:0]  tail_ram [0:31];
      reg  [11:0] head_ram [0:31];
      reg         refused_ram [0:31];

      wire        verdict_here = verdict_enqueue && verdict_queue[5] == g[0];
      wire        verdict_head = verdict_here && verdict_queue_empty;
      wire        issue_here = pop_issue && issue_link == g[0];

      always @(posedge clk) begin
        if (verdict_here)
          tail_ram[verdict_queue[4:0]] <= verdict_last;
        if (verdict_head)
          head_ram[verdict_queue[4:0]] <= {1'b1, verdict_refused, verdict_first};
        else if (store_pending[g])
          head_ram[store_index[g]] <= store_head[g];
        if (issue_here && pop_start[g])
          refused_ram[pop_index[g]] <= pop_flag[g];
      end

      assign tail_at_verdict[g] = tail_ram[verdict_queue[4:0]];
      assign tail_at_look[g]    = tail_ram[pop_index[g]];
      assign head_at_look[g]    = head_ram[pop_index[g]];
      assign pop_refused_run[g] = refused_ram[pop_index[g]];
    end
  endgenerate

  // next-pointer write and read selection
  always @* begin
    next_we    = 1'b0;
    next_waddr = free_tail;
    next_wdata = {2'b00, splice_first};
    if (verdict_enqueue) begin
      next_we    = !verdict_queue_empty;
      next_waddr = tail_at_verdict[verdict_queue[5]];
      next_wdata = {1'b1, verdict_refused, verdict_first};
    end else if (splice) begin
      next_we    = !free_list_empty;
    end else if (meta_go) begin
      next_we    = stage_next != stage_unit;
      next_waddr = stage_unit;
      next_wdata = {2'b00, stage_next};
    end
    next_raddr = pop_issue ? pop_head[issue_link] : free_head;
  end

  // round-robin pick per link, starting above the last pick
  generate
    for (g = 0; g < 2; g = g + 1) begin : sequencer
      wire [31:0] waiting = busy_mask[32 * g +: 32];
      wire [31:0] upper = waiting & pop_above[g];
      wire [31:0] onehot = pop_candidates[g] & (~pop_candidates[g] + 32'd1);
      reg  [4:0]  index;
      integer     i;

      always @* begin
        index = 5'd0;
        for (i = 0; i < 32; i = i + 1)
          if (pop_picked[g][i])
            index = index | i[4:0];
      end

      always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          pop_state[g]      <= POP_SELECT;
          pop_above[g]      <= 32'd0;
          pop_more[g]       <= 1'b0;
          pop_waiting[g]    <= 1'b0;
          pop_done[g]       <= 1'b0;
          store_pending[g]  <= 1'b0;
        end else begin
          case (pop_state[g])
            POP_SELECT:
              if (pop_req[g] && |waiting)
                pop_state[g] <= POP_PICK;
            POP_PICK:
              pop_state[g] <= POP_INDEX;
            POP_INDEX:
              pop_state[g] <= POP_LOOK;
            POP_LOOK:
              if (!store_pending[g])
                pop_state[g] <= POP_CHECK;
            POP_CHECK:
              pop_state[g] <= POP_ISSUE;
            POP_ISSUE:
              if (issue_link == g) begin
                pop_state[g] <= POP_SELECT;
                pop_more[g]  <= !pop_last[g];
                pop_above[g] <= ~((pop_picked[g] << 1) - 32'd1);
              end
            default:
              pop_state[g] <= POP_SELECT;
          endcase

          // new head two cycles after the issue
          pop_waiting[g] <= pop_issue && issue_link == g;
          pop_done[g]    <= pop_waiting[g];

          // A verdict into an empty queue of this link takes the head table
          // first. It never names the queue being stored, which is not empty.
          if (pop_done[g] && pop_more[g])
            store_pending[g] <= 1'b1;
          else if (!(verdict_enqueue && verdict_queue[5] == g[0] && verdict_queue_empty))
            store_pending[g] <= 1'b0;
        end

      // A verdict into the same queue during look or check appends to it,
      // so the head is then not its last unit.
      wire       verdict_look = verdict_enqueue && verdict_queue == {g[0], pop_index[g]};
      wire       only_unit = pop_head[g] == pop_tail[g] && !pop_appended[g] && !verdict_look;

      always @(posedge clk) begin
        if (pop_state[g] == POP_SELECT)
          pop_candidates[g] <= |upper ? upper : waiting;
        if (pop_state[g] == POP_PICK)
          pop_picked[g] <= onehot;
        if (pop_state[g] == POP_INDEX)
          pop_index[g] <= index;
        if (pop_state[g] == POP_LOOK) begin
          pop_head[g]     <= head_at_look[g][9:0];
          pop_tail[g]     <= tail_at_look[g];
          pop_appended[g] <= verdict_look;
          pop_start[g]    <= head_at_look[g][11];
          pop_flag[g]     <= head_at_look[g][10];
        end
        if (pop_state[g] == POP_CHECK) begin
          pop_last[g]      <= only_unit;
          pop_last_mask[g] <= only_unit ? pop_picked[g] : 32'd0;
        end
        if (pop_done[g]) begin
          store_head[g]  <= next_q;
          store_index[g] <= pop_index[g];
        end
      end
    end
  endgenerate

  // control state
  integer q;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fresh            <= 11'd0;
      free_count       <= 11'd0;
      alloc_wait       <= 1'b0;
      alloc_read       <= 1'b0;
      alloc_turn       <= 3'd0;
      meta_turn        <= 3'd0;
      write_turn       <= 1'b0;
      free_turn        <= 1'b0;
      fill_port        <= 8'd0;
      wait_seen        <= 8'd0;
      pop_valid        <= 2'b00;
      busy_mask        <= 64'd0;
      meta_write       <= 1'b0;
      meta_grant       <= 8'd0;
      stage_valid      <= 1'b0;
      pool_empty_event <= 1'b0;
    end else begin

      // refill grant
      if (alloc_any) begin
        alloc_turn <= alloc_choice + 3'd1;
        if (fresh_left)
          fresh <= fresh + 11'd1;
      end
      alloc_read <= list_pop && free_count != 11'd1;
      alloc_wait <= alloc_read;
      free_count <= free_count - {10'd0, list_pop} + (splice ? splice_count : 11'd0);
      fill_port  <= alloc_grant;

      // a parser starts to wait for a unit with its prefetch empty
      wait_seen        <= unit_wait;
      pool_empty_event <= |(unit_wait & ~wait_seen);

      // write port turns
      if (free_go || meta_go)
        write_turn <= !write_turn;
      if (free_go)
        free_turn <= !free_turn;
      meta_grant  <= (|meta_valid && alive) ? (8'd1 << meta_next_choice) : 8'd0;
      if (meta_take) begin
        meta_turn   <= meta_choice + 3'd1;
        stage_valid <= 1'b1;
      end else if (meta_go)
        stage_valid <= 1'b0;
      meta_write <= meta_go;

      // pops
      pop_valid <= 2'b00;
      if (pop_issue)
        pop_valid[issue_link] <= 1'b1;

      for (q = 0; q < 64; q = q + 1)
        if (verdict_select[q] && verdict_link)
          busy_mask[q] <= 1'b1;
        else if (issuing_last[q])
          busy_mask[q] <= 1'b0;
    end

  // list pointers and pop results, no reset needed
  always @(posedge clk) begin
    if (splice && free_list_empty)
      free_head <= splice_first;
    else if (alloc_wait)
      free_head <= next_q[9:0];
    if (splice)
      free_tail <= splice_last;

    if (pop_issue) begin
      pop_queue   <= issue_q;
      pop_unit    <= pop_head[issue_link];
      pop_refused <= pop_start[issue_link] ? pop_flag[issue_link] : pop_refused_run[issue_link];
    end

    meta_choice <= meta_next_choice;
    if (meta_take)
      stage_port <= meta_grant;
    meta_write_unit <= stage_unit;
    meta_write_data <= stage_data;
  end

  // Admission room
  // A unit stays in its queue's count until the controller acknowledges it,
  // while it leaves the list when the link takes it. The room register of
  // every queue is loaded each cycle from the count as it will be after this
  // cycle's verdict, so a decision two cycles after a verdict sees it. An
  // acknowledged unit reaches the room one cycle after its count, which only
  // delays a rise.
  //
  // The count and limit of the verdict's queue are read in the cycle the
  // verdict arrives, from its early fields. This relies on the engine's
  // spacing of at least two cycles between verdicts. Limits pass the boundary
  // flops first, so a limit write reaches every room two cycles later.
  //
  // Likewise each link's pending release has its new count read and its
  // queue decoded a cycle ahead, so the release only selects registers. Only
  // a verdict's count write needs forwarding into that read, because the
  // other link releases into other queues and this link's own release ends
  // its request.
  reg  [8:0]  count_table [0:63];
  reg  [63:0] count_known;
  reg  [8:0]  verdict_total;
  reg  [8:0]  release_count [0:1];
  reg  [31:0] release_select [0:1];

  wire [8:0]  count_at_vd = count_table[vd_queue];
  wire [8:0]  verdict_sum_now = count_known[vd_queue] ? count_at_vd + {4'd0, vd_unit_count} :
                                {4'd0, vd_unit_count};
  wire [8:0]  count_update = verdict_enqueue ? verdict_total : release_count[free_link];
  wire        count_write = verdict_enqueue || free_go;
  wire [5:0]  count_queue = verdict_enqueue ? verdict_queue : free_one_queue;

  always @(posedge clk) begin
    verdict_total <= verdict_sum_now;
    if (count_write)
      count_table[count_queue] <= count_update;
  end

  generate
    for (g = 0; g < 2; g = g + 1) begin : release_read
      // A link releases only into its own half of the queues, and only into
      // a queue that has admitted units, so its count is always known.
      wire [5:0] queue = {g[0], free_queue[6 * g +: 5]};
      wire [8:0] count_now = (verdict_enqueue && verdict_queue == queue) ? verdict_total : count_table[queue];

      always @(posedge clk) begin
        release_count[g]  <= count_now - 9'd1;
        release_select[g] <= 32'd1 << queue[4:0];
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count_known   <= 64'd0;
      release_armed <= 2'b00;
    end else begin
      if (verdict_enqueue)
        count_known <= count_known | verdict_select;
      release_armed <= free_req & ~free_ack;
    end

  // Link space is 444 minus the units the link holds. Both rooms a link can
  // show next cycle are registered: as it stands, and less the count of the
  // verdict now arriving, which the registered verdict then selects. With a
  // verdict arriving there is none registered, so the second needs only the
  // link space. It leaves out a release in the same cycle, which the room
  // then shows a cycle late.
  //
  // Each link also keeps its own copy of the verdict's count and limit, zero
  // when the verdict is for the other link, so the queue space of the
  // verdict's queue is found once per link from registered values. The late
  // verdict_link then only selects it in front of each queue's compare.
  reg  signed [11:0] link_space [0:1];
  reg  [8:0]         link_room_now [0:1];
  reg  [8:0]         link_room_after [0:1];
  reg  [1:0]         verdict_on_link;
  reg  [8:0]         verdict_link_total [0:1];
  reg  [8:0]         verdict_link_limit [0:1];
  wire [8:0]         link_room [0:1];
  wire [9:0]         verdict_space [0:1];

  generate
    for (g = 0; g < 2; g = g + 1) begin : space
      wire               here = vd_queue[5] == g[0];
      wire               taken = verdict_on_link[g] && verdict_link;
      wire               given = free_ack[g];
      wire signed [11:0] space_next = link_space[g] - (taken ? {7'd0, verdict_count} : 12'sd0)
                                                    + (given ? 12'sd1 : 12'sd0);
      wire signed [11:0] space_after = link_space[g] - {7'd0, vd_unit_count};

      always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          link_space[g]      <= LINK_CAP;
          verdict_on_link[g] <= 1'b0;
        end else begin
          link_space[g]      <= space_next;
          verdict_on_link[g] <= verdict_taken && here;
        end

      always @(posedge clk) begin
        link_room_now[g]      <= space_next < 0 ? 9'd0 : space_next[8:0];
        link_room_after[g]    <= space_after < 0 ? 9'd0 : space_after[8:0];
        verdict_link_total[g] <= here ? verdict_sum_now : 9'd0;
        verdict_link_limit[g] <= here ? limit[9 * {g[0], vd_queue[4:0]} +: 9] : 9'd0;
      end

      assign link_room[g]     = taken ? link_room_after[g] : link_room_now[g];
      assign verdict_space[g] = {1'b0, verdict_link_limit[g]} - {1'b0, verdict_link_total[g]};
    end
  endgenerate

  // per-queue count and room
  generate
    for (g = 0; g < 64; g = g + 1) begin : admission
      reg  [8:0] count;
      reg  [8:0] room_held;

      wire [9:0] queue_space = {1'b0, limit[9 * g +: 9]} - {1'b0, count};
      wire [9:0] space_next = (verdict_select[g] && verdict_link) ? verdict_space[g / 32] : queue_space;
      wire [8:0] room_link = link_room[g / 32];

      always @(posedge clk or negedge rst_n)
        if (!rst_n)
          count <= 9'd0;
        else if ((verdict_enqueue && verdict_select[g]) || (free_ack[g / 32] && release_select[g / 32][g % 32]))
          count <= count_update;

      // reloaded every cycle, in reset too
      always @(posedge clk)
        room_held <= space_next[9] ? 9'd0 :
                     space_next[8:0] < room_link ? space_next[8:0] : room_link;

      assign queue_room[9 * g +: 9] = room_held;
    end
  endgenerate

`ifndef SYNTHESIS
  // pool room assertion
  // A verdict was admitted against the limit of four cycles before its count
  // shows, and a limit write may land in between. A queue count is therefore
  // checked when it rises, against the highest limit of those cycles, and a
  // count left above a lowered limit is no fault.
  generate
    for (g = 0; g < 64; g = g + 1) begin : room_check
      reg [8:0] count_seen;
      reg [8:0] limit_seen [1:4];
      reg [8:0] limit_high;
      integer   h;
      integer   age;

      always @* begin
        limit_high = limit[9 * g +: 9];
        for (h = 1; h <= 4; h = h + 1)
          if (limit_seen[h] > limit_high)
            limit_high = limit_seen[h];
      end

      always @(posedge clk) begin
        count_seen    <= admission[g].count;
        limit_seen[1] <= limit[9 * g +: 9];
        for (age = 2; age <= 4; age = age + 1)
          limit_seen[age] <= limit_seen[age - 1];
        if (alive && admission[g].count > count_seen && admission[g].count > limit_high) begin
          $display("ASSERTION pool_room: queue %0d holds %0d units, limit %0d", g, admission[g].count, limit_high);
          $stop;
        end
      end
    end

    for (g = 0; g < 2; g = g + 1) begin : link_check
      always @(posedge clk)
        if (alive && link_space[g] < 12'sd0) begin
          $display("ASSERTION pool_room: link %0d holds %0d units, cap %0d", g, LINK_CAP - link_space[g], LINK_CAP);
          $stop;
        end
    end
  endgenerate
`endif

endmodule
