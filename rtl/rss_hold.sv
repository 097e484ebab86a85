// Hold buffer: one pool of 32 chunks of 8 entries shared by all drain slots.
// A park takes its entry at Q (the slot's list counts it from then on) and
// writes it from D. Entry e of a chunk lives in H0 when e is even and in H1
// when odd, so two consecutive entries of one list use both files. Replay
// reads up to two landed entries a cycle for the T slot that ingress leaves
// free, and a chunk goes back to the free list when replay leaves it.
module rss_hold
  import rss_pkg::*;
#(
  parameter int DRAIN_SLOTS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // reservation at Q
  input  logic [1:0]                            q_park,
  input  logic [1:0][SLOT_ID_W-1:0]             q_park_slot,

  // park data at D
  input  logic [1:0]                            d_park,
  input  logic [1:0][DESC_W-1:0]                d_desc,
  input  logic [1:0][QUEUE_W-1:0]               d_queue,

  // slots
  input  logic [DRAIN_SLOTS-1:0]                slot_active,
  input  logic [DRAIN_SLOTS-1:0]                slot_replaying,
  input  logic [DRAIN_SLOTS-1:0]                slot_aborting,
  input  logic [DRAIN_SLOTS-1:0]                slot_release,
  input  logic [DRAIN_SLOTS-1:0][BUCKET_W-1:0]  slot_bucket,
  input  logic [DRAIN_SLOTS-1:0][QUEUE_W-1:0]   slot_queue,
  output logic [DRAIN_SLOTS-1:0]                list_empty,
  output logic [DRAIN_SLOTS-1:0]                replay_in_flight,

  // replay grant and credits
  input  logic                                  replay_slot_free,
  input  logic [1:0]                            replay_credit,
  input  logic [BANKS-1:0]                      bank_spare,
  output logic [1:0]                            replay_take,
  output logic [BANK_W-1:0]                     replay_bank,

  // replay at T
  output logic [1:0]                            rp_valid,
  output logic [1:0][DESC_W-1:0]                rp_desc,
  output logic [1:0][QUEUE_W-1:0]               rp_queue,
  output logic [BUCKET_W-1:0]                   rp_bucket,
  output logic [SLOT_ID_W-1:0]                  rp_slot,

  // pool level
  input  logic [SLOT_ID_W:0]                    busy_slots,
  output logic                                  pool_low,
  output logic                                  pool_room,
  output logic                                  pool_ok
);

  localparam int SEL_W = DRAIN_SLOTS > 1 ? $clog2(DRAIN_SLOTS) : 1;


  localparam int ENTRY_W = $clog2(HOLD_CHUNK_ENTRIES);
  localparam int ADDR_W = HOLD_CHUNK_W + ENTRY_W - 1;
  localparam int COUNT_BITS = $clog2(HOLD_ENTRIES) + 1;
  localparam int WQ_DEPTH = 4;
  localparam int WQ_PTR_W = 2;
  localparam int WQ_W = ADDR_W + QUEUE_W + DESC_W;

  // per-slot lists
  logic [DRAIN_SLOTS-1:0][HOLD_CHUNK_W-1:0] head_chunk;
  logic [DRAIN_SLOTS-1:0][ENTRY_W-1:0]      head_entry;
  logic [DRAIN_SLOTS-1:0][HOLD_CHUNK_W-1:0] tail_chunk;
  logic [DRAIN_SLOTS-1:0][ENTRY_W-1:0]      tail_entry;
  logic [DRAIN_SLOTS-1:0][COUNT_BITS-1:0]   count;
  logic [HOLD_CHUNKS-1:0][HOLD_CHUNK_W-1:0] next_chunk;
  logic [HOLD_CHUNKS-1:0]                   free_map;

  // ---------------------------------------------------------------------
  // reservation at Q

  logic [HOLD_CHUNK_W-1:0] low_free;
  logic [HOLD_CHUNK_W-1:0] high_free;
  logic [HOLD_CHUNK_W:0]   free_count;

  always_comb begin
    low_free = '0;
    high_free = '0;
    for (int c = HOLD_CHUNKS - 1; c >= 0; c--) begin
      if (free_map[c]) low_free = HOLD_CHUNK_W'(c);
    end
    for (int c = 0; c < HOLD_CHUNKS; c++) begin
      if (free_map[c]) high_free = HOLD_CHUNK_W'(c);
    end
  end

  always_comb begin
    free_count = '0;
    for (int c = 0; c < HOLD_CHUNKS; c++) begin
      free_count = free_count + (HOLD_CHUNK_W+1)'(free_map[c]);
    end
  end

  logic                    same_slot;
  logic [ENTRY_W-1:0]      entry0;
  logic [ENTRY_W-1:0]      entry1;
  logic                    need0;
  logic                    need1;
  logic [HOLD_CHUNK_W-1:0] chunk0;
  logic [HOLD_CHUNK_W-1:0] chunk1;

  assign same_slot = q_park[0] && q_park[1] && (q_park_slot[0] == q_park_slot[1]);

  // lane 0 takes the slot's tail, lane 1 the next entry when both park
  // into one slot; lane 0 allocates the lowest free chunk, lane 1 the highest
  always_comb begin
    entry0 = tail_entry[SEL_W'(q_park_slot[0])];
    need0 = q_park[0] && (entry0 == '0);
    chunk0 = need0 ? low_free : tail_chunk[SEL_W'(q_park_slot[0])];
    if (same_slot) begin
      entry1 = entry0 + ENTRY_W'(1);
      need1 = entry1 == '0;
      chunk1 = need1 ? high_free : chunk0;
    end else begin
      entry1 = tail_entry[SEL_W'(q_park_slot[1])];
      need1 = q_park[1] && (entry1 == '0);
      chunk1 = need1 ? high_free : tail_chunk[SEL_W'(q_park_slot[1])];
    end
  end

  // first chunk each slot links behind its tail this cycle
  logic [DRAIN_SLOTS-1:0]                   link_valid;
  logic [DRAIN_SLOTS-1:0][HOLD_CHUNK_W-1:0] link_chunk;
  logic [DRAIN_SLOTS-1:0][HOLD_CHUNK_W-1:0] last_chunk;
  logic [DRAIN_SLOTS-1:0][1:0]              parks;

  always_comb begin
    for (int s = 0; s < DRAIN_SLOTS; s++) begin
      link_valid[s] = 1'b0;
      link_chunk[s] = chunk0;
      last_chunk[s] = tail_chunk[s];
      parks[s] = 2'd0;
      if (q_park[1] && q_park_slot[1] == SLOT_ID_W'(s)) begin
        parks[s] = parks[s] + 2'd1;
        last_chunk[s] = chunk1;
        if (need1) begin
          link_valid[s] = 1'b1;
          link_chunk[s] = chunk1;
        end
      end
      if (q_park[0] && q_park_slot[0] == SLOT_ID_W'(s)) begin
        parks[s] = parks[s] + 2'd1;
        if (!(q_park[1] && q_park_slot[1] == SLOT_ID_W'(s))) last_chunk[s] = chunk0;
        if (need0) begin
          link_valid[s] = 1'b1;
          link_chunk[s] = chunk0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // park writes at D

  logic [1:0]                      d_valid;
  logic [1:0][ADDR_W-1:0]          d_addr;
  logic [1:0]                      d_file;
  logic [1:0][SLOT_ID_W-1:0]       d_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= '0;
    end else begin
      d_valid <= q_park;
    end
  end

  always_ff @(posedge clk) begin
    d_addr[0] <= {chunk0, entry0[ENTRY_W-1:1]};
    d_file[0] <= entry0[0];
    d_slot[0] <= q_park_slot[0];
    d_addr[1] <= {chunk1, entry1[ENTRY_W-1:1]};
    d_file[1] <= entry1[0];
    d_slot[1] <= q_park_slot[1];
  end

  // Two parks of different slots can meet on one file. The second waits in
  // a short queue of that file. Each list alternates files, so the backlog
  // stays below half the number of parking slots.
  logic [1:0]                         queued;
  logic [1:0]                         wen;
  logic [1:0][ADDR_W-1:0]             waddr;
  logic [1:0][TABLE_DATA_W-1:0]       wdata;
  logic [1:0][WQ_W-1:0]               d_word;

  assign d_word[0] = {d_addr[0], d_queue[0], d_desc[0]};
  assign d_word[1] = {d_addr[1], d_queue[1], d_desc[1]};

  for (genvar f = 0; f < 2; f++) begin : g_file
    logic [WQ_W-1:0]     entries [WQ_DEPTH];
    logic [WQ_PTR_W-1:0] read_ptr;
    logic [WQ_PTR_W-1:0] write_ptr;
    logic [WQ_PTR_W:0]   level;
    logic                from0;
    logic                from1;
    logic [WQ_W-1:0]     word;
    logic [1:0]          push;
    logic [1:0]          push_count;
    logic                pop;
    logic [WQ_W-1:0]     push_first;

    assign from0 = d_valid[0] && (d_file[0] == 1'(f));
    assign from1 = d_valid[1] && (d_file[1] == 1'(f));
    assign queued[f] = level != '0;

    // queue head first, then lane 0, then lane 1
    always_comb begin
      pop = queued[f];
      push = 2'b00;
      word = entries[read_ptr];
      if (!queued[f]) begin
        if (from0) begin
          word = d_word[0];
          push[1] = from1;
        end else begin
          word = d_word[1];
        end
      end else begin
        push = {from1, from0};
      end
    end

    assign wen[f] = queued[f] || from0 || from1;
    assign waddr[f] = word[WQ_W-1 -: ADDR_W];
    assign wdata[f] = {{(TABLE_DATA_W-QUEUE_W-DESC_W){1'b0}}, word[QUEUE_W+DESC_W-1:0]};

    assign push_count = 2'(push[0]) + 2'(push[1]);
    assign push_first = push[0] ? d_word[0] : d_word[1];

    always_ff @(posedge clk) begin
      if (push[0] || push[1]) begin
        entries[write_ptr] <= push_first;
      end
      if (push[0] && push[1]) begin
        entries[write_ptr + WQ_PTR_W'(1)] <= d_word[1];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_ptr <= '0;
        write_ptr <= '0;
        level <= '0;
      end else begin
        write_ptr <= write_ptr + WQ_PTR_W'(push_count);
        read_ptr <= read_ptr + WQ_PTR_W'(pop);
        level <= level + (WQ_PTR_W+1)'(push_count) - (WQ_PTR_W+1)'(pop);
      end
    end

`ifndef SYNTHESIS
    // Checked from the first reset on. Before it the state is whatever the
    // simulator started from, which nothing defines.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) reset_seen <= 1'b1;
      if (rst_n && reset_seen) begin
        assert (32'(level) + 32'(push_count) - 32'(pop) <= WQ_DEPTH)
          else $error("rss_hold: write queue %0d overflow", f);
      end
    end
`endif
  end

  // ---------------------------------------------------------------------
  // replay reads

  logic                    writes_waiting;
  logic [DRAIN_SLOTS-1:0]  landed;
  logic [DRAIN_SLOTS-1:0]  ready;
  logic                    go;
  logic [SLOT_ID_W-1:0]    pick;
  logic                    two;
  logic [BUCKET_W-1:0]     pick_bucket;
  logic [HOLD_CHUNK_W-1:0] first_chunk;
  logic [ENTRY_W-1:0]      first_entry;
  logic [HOLD_CHUNK_W-1:0] second_chunk;
  logic [ENTRY_W-1:0]      second_entry;
  logic [1:0]              reads;

  // A slot reads only when none of its writes is still in flight, so that
  // every entry it reads has landed.
  assign writes_waiting = |queued;

  always_comb begin
    for (int s = 0; s < DRAIN_SLOTS; s++) begin
      landed[s] = !writes_waiting
                  && !(d_valid[0] && d_slot[0] == SLOT_ID_W'(s))
                  && !(d_valid[1] && d_slot[1] == SLOT_ID_W'(s));
      ready[s] = slot_replaying[s] && (count[s] != '0) && landed[s];
    end
  end

  // The slot to replay and its bank are chosen a cycle ahead, which keeps
  // the priority encoder and the bucket mux off the path into the lists.
  logic [SLOT_ID_W-1:0] next_pick;
  logic [BANK_W-1:0]    pick_bank;

  always_comb begin
    next_pick = '0;
    for (int s = DRAIN_SLOTS - 1; s >= 0; s--) begin
      if (slot_replaying[s] && count[s] != '0) next_pick = SLOT_ID_W'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick <= '0;
      pick_bank <= '0;
    end else begin
      pick <= next_pick;
      pick_bank <= bank_of(slot_bucket[SEL_W'(next_pick)]);
    end
  end

  assign pick_bucket = slot_bucket[SEL_W'(pick)];
  assign replay_bank = pick_bank;
  assign go = ready[SEL_W'(pick)] && replay_slot_free && replay_credit[0] && bank_spare[pick_bank];
  assign two = go && replay_credit[1] && (count[SEL_W'(pick)] > COUNT_BITS'(1));
  assign reads = {1'b0, go} + {1'b0, two};
  assign replay_take = {two, go};

  assign first_chunk = head_chunk[SEL_W'(pick)];
  assign first_entry = head_entry[SEL_W'(pick)];
  assign second_entry = first_entry + ENTRY_W'(1);
  assign second_chunk = (second_entry == '0) ? next_chunk[first_chunk] : first_chunk;

  logic [1:0]              ren;
  logic [1:0][ADDR_W-1:0]  raddr;
  logic [1:0][TABLE_DATA_W-1:0] rdata;

  // the older entry goes to lane 0 whichever file holds it
  always_comb begin
    ren = '0;
    raddr[0] = {first_chunk, first_entry[ENTRY_W-1:1]};
    raddr[1] = {first_chunk, first_entry[ENTRY_W-1:1]};
    if (go) ren[first_entry[0]] = 1'b1;
    if (two) ren[second_entry[0]] = 1'b1;
    if (first_entry[0]) raddr[0] = {second_chunk, second_entry[ENTRY_W-1:1]};
    else raddr[1] = {second_chunk, second_entry[ENTRY_W-1:1]};
  end

  for (genvar f = 0; f < 2; f++) begin : g_ram
    rss_sram_hold u_ram (
      .clk   (clk),
      .ren   (ren[f]),
      .raddr (raddr[f]),
      .rdata (rdata[f]),
      .wen   (wen[f]),
      .waddr (waddr[f]),
      .wdata (wdata[f])
    );
  end

  // replay stage T
  logic                 t_valid;
  logic                 t_two;
  logic                 t_odd_first;
  logic                 t_abort;
  logic [QUEUE_W-1:0]   t_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
      t_two <= 1'b0;
    end else begin
      t_valid <= go;
      t_two <= two;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      t_odd_first <= first_entry[0];
      t_abort <= slot_aborting[SEL_W'(pick)];
      t_queue <= slot_queue[SEL_W'(pick)];
      rp_bucket <= pick_bucket;
      rp_slot <= pick;
    end
  end

  // An abort replays to the queue each entry was parked with, which is the
  // old queue because the table was never flipped.
  always_comb begin
    rp_valid = {t_two, t_valid};
    rp_desc[0] = t_odd_first ? rdata[1][DESC_W-1:0] : rdata[0][DESC_W-1:0];
    rp_desc[1] = t_odd_first ? rdata[0][DESC_W-1:0] : rdata[1][DESC_W-1:0];
    rp_queue[0] = t_queue;
    rp_queue[1] = t_queue;
    if (t_abort) begin
      rp_queue[0] = t_odd_first ? rdata[1][DESC_W +: QUEUE_W] : rdata[0][DESC_W +: QUEUE_W];
      rp_queue[1] = t_odd_first ? rdata[0][DESC_W +: QUEUE_W] : rdata[1][DESC_W +: QUEUE_W];
    end
  end

  always_comb begin
    for (int s = 0; s < DRAIN_SLOTS; s++) begin
      replay_in_flight[s] = t_valid && (rp_slot == SLOT_ID_W'(s));
    end
  end

  // ---------------------------------------------------------------------
  // list and free list update

  logic                    leave_chunk;
  logic [HOLD_CHUNK_W-1:0] after_first;
  logic [ENTRY_W:0]        head_sum;

  assign head_sum = {1'b0, first_entry} + (ENTRY_W+1)'(reads);
  assign leave_chunk = go && head_sum[ENTRY_W];

  // When replay empties the tail chunk in the cycle a park links a new one
  // behind it, the head follows the new link.
  assign after_first = link_valid[SEL_W'(pick)] && (tail_chunk[SEL_W'(pick)] == first_chunk)
                       ? link_chunk[SEL_W'(pick)] : next_chunk[first_chunk];

  logic [HOLD_CHUNKS-1:0] alloc_mask;
  logic [HOLD_CHUNKS-1:0] release_mask;

  always_comb begin
    alloc_mask = '0;
    if (need0) alloc_mask[chunk0] = 1'b1;
    if (need1) alloc_mask[chunk1] = 1'b1;
    release_mask = '0;
    if (leave_chunk) release_mask[first_chunk] = 1'b1;
    for (int s = 0; s < DRAIN_SLOTS; s++) begin
      if (slot_release[s] && tail_entry[s] != '0) release_mask[tail_chunk[s]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map & ~alloc_mask) | release_mask;
    end
  end

  // A slot whose list holds no chunk has a stale tail pointer, which must
  // not be linked because that chunk may belong to another slot by now.
  logic [DRAIN_SLOTS-1:0] owns_chunk;

  always_comb begin
    for (int s = 0; s < DRAIN_SLOTS; s++) begin
      owns_chunk[s] = (count[s] != '0) || (tail_entry[s] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (need0 && owns_chunk[SEL_W'(q_park_slot[0])]) begin
      next_chunk[tail_chunk[SEL_W'(q_park_slot[0])]] <= chunk0;
    end
    if (need1 && same_slot) begin
      next_chunk[chunk0] <= chunk1;
    end else if (need1 && owns_chunk[SEL_W'(q_park_slot[1])]) begin
      next_chunk[tail_chunk[SEL_W'(q_park_slot[1])]] <= chunk1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head_entry <= '0;
      tail_entry <= '0;
    end else begin
      for (int s = 0; s < DRAIN_SLOTS; s++) begin
        logic [1:0] taken;
        taken = (go && pick == SLOT_ID_W'(s)) ? reads : 2'd0;
        count[s] <= count[s] + COUNT_BITS'(parks[s]) - COUNT_BITS'(taken);

        if (slot_release[s]) begin
          tail_entry[s] <= '0;
          head_entry[s] <= '0;
        end else begin
          tail_entry[s] <= tail_entry[s] + ENTRY_W'(parks[s]);
          if (taken != 2'd0) head_entry[s] <= head_sum[ENTRY_W-1:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < DRAIN_SLOTS; s++) begin
      if (parks[s] != 2'd0) tail_chunk[s] <= last_chunk[s];

      if (go && pick == SLOT_ID_W'(s) && leave_chunk) begin
        head_chunk[s] <= (first_entry == ENTRY_W'(HOLD_CHUNK_ENTRIES - 1) && two)
                         ? next_chunk[first_chunk] : after_first;
      end else if (link_valid[s] && !owns_chunk[s]) begin
        head_chunk[s] <= link_chunk[s];
      end
    end
  end

  // ---------------------------------------------------------------------
  // pool level

  // The reserve is counted in chunks: each busy slot may need a fresh chunk
  // for the descriptors still between A and Q, plus one for a slot whose
  // share of them spills over a chunk boundary.
  logic [HOLD_CHUNK_W:0] reserve;

  assign reserve = (HOLD_CHUNK_W+1)'(busy_slots) + (HOLD_CHUNK_W+1)'(2);
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_low <= 1'b1;
      pool_room <= 1'b0;
    end else begin
      pool_low <= free_count < reserve;
      pool_room <= free_count > reserve;
    end
  end

  assign pool_ok = !pool_low;

  always_comb begin
    for (int s = 0; s < DRAIN_SLOTS; s++) begin
      list_empty[s] = count[s] == '0;
    end
  end

`ifndef SYNTHESIS
  // from the first reset on, as for the write queues
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
    if (rst_n && reset_seen) begin
      assert (!(need0 && !free_map[chunk0])) else $error("rss_hold: pool overflow on lane 0");
      assert (!(need1 && !free_map[chunk1])) else $error("rss_hold: pool overflow on lane 1");
      assert (!(need0 && need1 && chunk0 == chunk1)) else $error("rss_hold: one chunk given twice");
      assert (!(q_park[0] && !slot_active[SEL_W'(q_park_slot[0])])) else $error("rss_hold: park into an idle slot");
      assert (!(q_park[1] && !slot_active[SEL_W'(q_park_slot[1])])) else $error("rss_hold: park into an idle slot");
      assert (!(d_park != d_valid)) else $error("rss_hold: park data out of step with its reservation");
      assert (!(go && !slot_replaying[SEL_W'(pick)])) else $error("rss_hold: replay of a slot that is not replaying");
      for (int s = 0; s < DRAIN_SLOTS; s++) begin
        assert (32'(count[s]) <= HOLD_ENTRIES) else $error("rss_hold: slot %0d list above the pool size", s);
        assert (!(go && pick == SLOT_ID_W'(s) && 32'(count[s]) < 32'(reads)))
          else $error("rss_hold: slot %0d list count below zero", s);
        assert (!(slot_release[s] && (count[s] != '0 || parks[s] != 2'd0)))
          else $error("rss_hold: slot %0d released with entries", s);
      end
    end
  end
`endif

endmodule
