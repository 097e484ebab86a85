// Coalescing event queue of one counter bank.
// The newest WINDOW entries sit in a small window where an incoming group of the same word adds its
// deltas, and older entries wait in a plain ring that is read only at its head. A group that finds
// no entry of its word in the window, or would overflow a delta field, takes a new entry. The probe
// and the sweep wait in entries of their own as ordered markers: each counts down the entries that
// were queued ahead of it and issues when its count reaches zero, ahead of the next entry.
module rss_bank_queue
  import rss_pkg::*;
#(
  parameter int BANK_ID = 0,
  parameter int DEPTH = BANK_QUEUE_DEPTH,
  parameter int WINDOW = 2,
  parameter int DELTA_W = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // event groups of this bank, one word each
  input  logic [3:0]                  grp_valid,
  input  logic [3:0][BANK_ADDR_W-1:0] grp_addr,
  input  logic [3:0][1:0]             grp_disp0,
  input  logic [3:0][1:0]             grp_ret0,
  input  logic [3:0][1:0]             grp_disp1,
  input  logic [3:0][1:0]             grp_ret1,
  input  logic [3:0]                  grp_probe,
  input  logic [3:0]                  grp_probe_half,
  input  logic [3:0][SLOT_ID_W-1:0]   grp_probe_slot,

  // sweep of this bank
  input  logic                        sweep_valid,
  input  logic [BANK_ADDR_W-1:0]      sweep_addr,

  // issue to the bank
  output logic                        op_valid,
  output logic [BANK_ADDR_W-1:0]      op_addr,
  output logic [DELTA_W-1:0]          op_disp0,
  output logic [DELTA_W-1:0]          op_ret0,
  output logic [DELTA_W-1:0]          op_disp1,
  output logic [DELTA_W-1:0]          op_ret1,
  output logic                        op_probe,
  output logic                        op_probe_half,
  output logic [SLOT_ID_W-1:0]        op_probe_slot,
  output logic                        op_sweep,

  // credits: an entry issued this cycle, and groups merged in the last cycle
  output logic                        credit_issue,
  output logic [2:0]                  credit_merge
);

  // The ring is split into four interleaved columns, so each column takes at most one of the
  // (up to four) entries spilled from the window in a cycle. A credit holds an entry, and the ring
  // only fills while the window is full, so the ring needs DEPTH - WINDOW entries, rounded up.
  localparam int RING = ((DEPTH - WINDOW + 3) / 4) * 4;
  localparam int ROWS = RING / 4;
  localparam int PTR_W = $clog2(RING);
  localparam int LEVEL_W = $clog2(DEPTH + 1);
  localparam int CAND = WINDOW + 4;
  localparam logic [DELTA_W:0] DELTA_MAX = (DELTA_W+1)'(2**DELTA_W - 1);

  typedef struct packed {
    logic [BANK_ADDR_W-1:0] addr;
    logic [DELTA_W-1:0]     disp0;
    logic [DELTA_W-1:0]     ret0;
    logic [DELTA_W-1:0]     disp1;
    logic [DELTA_W-1:0]     ret1;
  } entry_t;

  // window, oldest in slot 0
  entry_t [WINDOW-1:0]          window;
  logic [$clog2(WINDOW+1)-1:0]  window_count;

  // ring
  entry_t [3:0][ROWS-1:0]       ring;
  logic [PTR_W-1:0]             head;
  logic [PTR_W-1:0]             tail;
  logic [LEVEL_W-1:0]           ring_count;

  // markers
  logic                         probe_valid;
  logic [LEVEL_W-1:0]           probe_wait;
  logic [BANK_ADDR_W-1:0]       probe_addr;
  logic                         probe_half;
  logic [SLOT_ID_W-1:0]         probe_slot;
  logic                         sweep_pending;
  logic [LEVEL_W-1:0]           sweep_wait;
  logic [BANK_ADDR_W-1:0]       sweep_pending_addr;

  // issue
  logic   probe_due;
  logic   sweep_due;
  logic   issue_entry;
  logic   from_ring;
  logic   from_window;
  entry_t ring_head;
  entry_t issued;

  assign probe_due = probe_valid && probe_wait == '0;
  assign sweep_due = sweep_pending && sweep_wait == '0;
  assign from_ring = ring_count != '0;
  assign issue_entry = !probe_due && !sweep_due && (from_ring || window_count != '0);
  assign from_window = issue_entry && !from_ring;
  assign ring_head = ring[head[1:0]][head[PTR_W-1:2]];
  assign issued = from_ring ? ring_head : window[0];

  assign op_valid = probe_due || sweep_due || issue_entry;
  assign op_addr = probe_due ? probe_addr : (sweep_due ? sweep_pending_addr : issued.addr);
  assign op_disp0 = issue_entry ? issued.disp0 : '0;
  assign op_ret0 = issue_entry ? issued.ret0 : '0;
  assign op_disp1 = issue_entry ? issued.disp1 : '0;
  assign op_ret1 = issue_entry ? issued.ret1 : '0;
  assign op_probe = probe_due;
  assign op_probe_half = probe_half;
  assign op_probe_slot = probe_slot;
  assign op_sweep = sweep_due && !probe_due;
  assign credit_issue = issue_entry;

  // merge into the newest window entry of the word
  // The entry leaving the window for the bank this cycle takes no more deltas.
  logic [3:0]                  delta_group;
  entry_t [3:0]                group_entry;
  logic [3:0][WINDOW-1:0]      newest;
  logic [3:0]                  merged;
  logic [WINDOW-1:0][3:0]      merge_from;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      delta_group[g] = grp_valid[g] && !grp_probe[g];
      group_entry[g].addr = grp_addr[g];
      group_entry[g].disp0 = DELTA_W'(grp_disp0[g]);
      group_entry[g].ret0 = DELTA_W'(grp_ret0[g]);
      group_entry[g].disp1 = DELTA_W'(grp_disp1[g]);
      group_entry[g].ret1 = DELTA_W'(grp_ret1[g]);
    end

    for (int g = 0; g < 4; g++) begin
      logic found;
      found = 1'b0;
      newest[g] = '0;
      for (int s = WINDOW - 1; s >= 0; s--) begin
        if (!found && delta_group[g] && s < int'(window_count) && window[s].addr == grp_addr[g]) begin
          found = 1'b1;
          newest[g][s] = !(s == 0 && from_window) &&
            {1'b0, window[s].disp0} + (DELTA_W+1)'(grp_disp0[g]) <= DELTA_MAX &&
            {1'b0, window[s].ret0} + (DELTA_W+1)'(grp_ret0[g]) <= DELTA_MAX &&
            {1'b0, window[s].disp1} + (DELTA_W+1)'(grp_disp1[g]) <= DELTA_MAX &&
            {1'b0, window[s].ret1} + (DELTA_W+1)'(grp_ret1[g]) <= DELTA_MAX;
        end
      end
      merged[g] = |newest[g];
    end

    for (int s = 0; s < WINDOW; s++) begin
      for (int g = 0; g < 4; g++) begin
        merge_from[s][g] = newest[g][s];
      end
    end
  end

  // window entries with their merges, shifted past an issued entry
  entry_t [WINDOW-1:0] window_sum;
  entry_t [WINDOW-1:0] window_left;
  logic [2:0]          left_count;

  always_comb begin
    for (int s = 0; s < WINDOW; s++) begin
      logic [1:0] add_disp0;
      logic [1:0] add_ret0;
      logic [1:0] add_disp1;
      logic [1:0] add_ret1;
      add_disp0 = '0;
      add_ret0 = '0;
      add_disp1 = '0;
      add_ret1 = '0;
      for (int g = 0; g < 4; g++) begin
        if (merge_from[s][g]) begin
          add_disp0 = add_disp0 | grp_disp0[g];
          add_ret0 = add_ret0 | grp_ret0[g];
          add_disp1 = add_disp1 | grp_disp1[g];
          add_ret1 = add_ret1 | grp_ret1[g];
        end
      end
      window_sum[s].addr = window[s].addr;
      window_sum[s].disp0 = window[s].disp0 + DELTA_W'(add_disp0);
      window_sum[s].ret0 = window[s].ret0 + DELTA_W'(add_ret0);
      window_sum[s].disp1 = window[s].disp1 + DELTA_W'(add_disp1);
      window_sum[s].ret1 = window[s].ret1 + DELTA_W'(add_ret1);
    end
    for (int s = 0; s < WINDOW; s++) begin
      if (from_window) begin
        window_left[s] = (s + 1 < WINDOW) ? window_sum[(s + 1) % WINDOW] : '0;
      end else begin
        window_left[s] = window_sum[s];
      end
    end
    left_count = 3'(window_count) - 3'(from_window);
  end

  // new entries in group order
  logic [3:0]         need_entry;
  logic [3:0][1:0]    rank;
  logic [2:0]         alloc_count;
  entry_t [3:0]       alloc;

  always_comb begin
    alloc_count = '0;
    for (int g = 0; g < 4; g++) begin
      need_entry[g] = delta_group[g] && !merged[g];
      rank[g] = alloc_count[1:0];
      alloc_count = alloc_count + 3'(need_entry[g]);
    end
    for (int r = 0; r < 4; r++) begin
      alloc[r] = '0;
      for (int g = 0; g < 4; g++) begin
        if (need_entry[g] && rank[g] == 2'(r)) begin
          alloc[r] = alloc[r] | group_entry[g];
        end
      end
    end
  end

  // queue order after this cycle: window leftovers, then new entries
  // The oldest spill_count of them go to the ring, the rest stay in the window.
  entry_t [CAND-1:0]  order;
  logic [3:0]         total;
  logic [2:0]         spill_count;
  logic [2:0]         keep_count;

  always_comb begin
    for (int i = 0; i < CAND; i++) begin
      order[i] = '0;
      if (i < WINDOW && 3'(i) < left_count) begin
        order[i] = window_left[i % WINDOW];
      end
      for (int j = 0; j < 4; j++) begin
        if (i >= j && 3'(i - j) == left_count) begin
          order[i] = alloc[j];
        end
      end
    end
    total = 4'(left_count) + 4'(alloc_count);
    keep_count = (total > 4'(WINDOW)) ? 3'(WINDOW) : total[2:0];
    spill_count = 3'(total - 4'(keep_count));
  end

  // window update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= '0;
    end else begin
      window_count <= ($clog2(WINDOW+1))'(keep_count);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < WINDOW; s++) begin
      window[s] <= order[(int'(spill_count) + s) % CAND];
    end
  end

  function automatic logic [PTR_W-1:0] ring_step(input logic [PTR_W-1:0] ptr, input logic [2:0] n);
    logic [PTR_W:0] sum;
    sum = (PTR_W+1)'(ptr) + (PTR_W+1)'(n);
    if (sum >= (PTR_W+1)'(RING)) begin
      sum = sum - (PTR_W+1)'(RING);
    end
    return sum[PTR_W-1:0];
  endfunction

  // ring update, one write a column
  entry_t [3:0]          column_data;
  logic [3:0]            column_write;
  logic [3:0][PTR_W-3:0] column_row;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [1:0] index;
      index = 2'(c) - tail[1:0];
      column_data[c] = order[index];
      column_write[c] = {1'b0, index} < spill_count;
      column_row[c] = (PTR_W-2)'(ring_step(tail, {1'b0, index}) >> 2);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (column_write[c] && column_row[c] == (PTR_W-2)'(r)) begin
          ring[c][r] <= column_data[c];
        end
      end
    end
  end

  logic [LEVEL_W-1:0] queued_after;

  assign queued_after = ring_count - LEVEL_W'(issue_entry && from_ring) + LEVEL_W'(spill_count)
                        + LEVEL_W'(keep_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      ring_count <= '0;
    end else begin
      if (issue_entry && from_ring) begin
        head <= ring_step(head, 3'd1);
      end
      tail <= ring_step(tail, spill_count);
      ring_count <= ring_count - LEVEL_W'(issue_entry && from_ring) + LEVEL_W'(spill_count);
    end
  end

  // markers, placed behind every entry queued by the end of this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
      probe_wait <= '0;
      sweep_pending <= 1'b0;
      sweep_wait <= '0;
    end else begin
      if (probe_due) begin
        probe_valid <= 1'b0;
      end else if (probe_valid && issue_entry) begin
        probe_wait <= probe_wait - 1'b1;
      end
      if (|(grp_valid & grp_probe)) begin
        probe_valid <= 1'b1;
        probe_wait <= queued_after;
      end

      if (sweep_due && !probe_due) begin
        sweep_pending <= 1'b0;
      end else if (sweep_pending && issue_entry) begin
        sweep_wait <= sweep_wait - 1'b1;
      end
      if (sweep_valid) begin
        sweep_pending <= 1'b1;
        sweep_wait <= queued_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (grp_valid[g] && grp_probe[g]) begin
        probe_addr <= grp_addr[g];
        probe_half <= grp_probe_half[g];
        probe_slot <= grp_probe_slot[g];
      end
    end
    if (sweep_valid) begin
      sweep_pending_addr <= sweep_addr;
    end
  end

  // merged groups return their credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_merge <= '0;
    end else begin
      credit_merge <= 3'(merged[0]) + 3'(merged[1]) + 3'(merged[2]) + 3'(merged[3]);
    end
  end

`ifndef SYNTHESIS
  logic [LEVEL_W:0] occupancy;

  assign occupancy = (LEVEL_W+1)'(ring_count) + (LEVEL_W+1)'(window_count);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (32'(ring_count) - 32'(issue_entry && from_ring) + 32'(spill_count) <= RING)
        else $error("rss_bank_queue %0d: ring overflow", BANK_ID);
      assert (32'(queued_after) <= DEPTH && 32'(occupancy) <= DEPTH)
        else $error("rss_bank_queue %0d: more entries than credits", BANK_ID);
      assert (!(ring_count != '0 && 32'(window_count) != WINDOW))
        else $error("rss_bank_queue %0d: ring holds entries while the window has room", BANK_ID);
      assert ($countones(grp_valid & grp_probe) <= 1)
        else $error("rss_bank_queue %0d: two probes in one cycle", BANK_ID);
      assert (!(|(grp_valid & grp_probe) && probe_valid && !probe_due))
        else $error("rss_bank_queue %0d: second probe while one is waiting", BANK_ID);
      assert (!(sweep_valid && sweep_pending && !(sweep_due && !probe_due)))
        else $error("rss_bank_queue %0d: second sweep while one is waiting", BANK_ID);
      for (int g = 0; g < 4; g++) begin
        for (int h = g + 1; h < 4; h++) begin
          assert (!(delta_group[g] && delta_group[h] && grp_addr[g] == grp_addr[h]))
            else $error("rss_bank_queue %0d: two groups of one word", BANK_ID);
        end
      end
    end
  end
`endif

endmodule
