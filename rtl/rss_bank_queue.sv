// Coalescing event queue of one counter bank.
// Entries wait in a plain ring that is read only at its head. The newest WINDOW entries also have a
// copy in a small window, where an incoming group of the same word adds its deltas, and the sum is
// written back into the ring entry. A group that finds no entry of its word in the window, or would
// overflow a delta field, takes a new entry. The probe and the sweep wait in entries of their own as
// ordered markers: each counts down the entries queued ahead of it and issues when its count reaches
// zero or the ring is empty.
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

  // The ring is split into four interleaved columns with one write port each. New entries take
  // consecutive positions, so they never share a column. A merge writes back into a window entry's
  // column, and is only allowed when the new entries of the cycle cannot reach that column.
  localparam int RING = ((DEPTH + 3) / 4) * 4;
  localparam int ROWS = RING / 4;
  localparam int PTR_W = $clog2(RING);
  localparam int LEVEL_W = $clog2(DEPTH + 1);
  localparam logic [DELTA_W:0] DELTA_MAX = (DELTA_W+1)'(2**DELTA_W - 1);

  typedef struct packed {
    logic [BANK_ADDR_W-1:0] addr;
    logic [DELTA_W-1:0]     disp0;
    logic [DELTA_W-1:0]     ret0;
    logic [DELTA_W-1:0]     disp1;
    logic [DELTA_W-1:0]     ret1;
  } entry_t;

  function automatic logic [PTR_W-1:0] ring_step(input logic [PTR_W-1:0] ptr, input logic [2:0] n);
    logic [PTR_W:0] sum;
    sum = (PTR_W+1)'(ptr) + (PTR_W+1)'(n);
    if (sum >= (PTR_W+1)'(RING)) begin
      sum = sum - (PTR_W+1)'(RING);
    end
    return sum[PTR_W-1:0];
  endfunction

  // ring and window; window slot s mirrors the ring entry WINDOW - s places behind the tail
  entry_t [3:0][ROWS-1:0]       ring;
  logic [PTR_W-1:0]             head;
  logic [PTR_W-1:0]             tail;
  logic [LEVEL_W-1:0]           ring_count;
  entry_t [WINDOW-1:0]          window;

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
  entry_t issued;

  assign probe_due = probe_valid && (probe_wait == '0 || ring_count == '0);
  assign sweep_due = sweep_pending && (sweep_wait == '0 || ring_count == '0);
  assign issue_entry = !probe_due && !sweep_due && ring_count != '0;
  assign issued = ring[head[1:0]][head[PTR_W-1:2]];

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
  // The entry that the bank takes this cycle takes no more deltas.
  logic [3:0]             delta_group;
  logic [2:0]             group_count;
  entry_t [3:0]           group_entry;
  logic [3:0][WINDOW-1:0] newest;
  logic [3:0]             merged;
  logic [WINDOW-1:0]      slot_merged;

  always_comb begin
    group_count = '0;
    for (int g = 0; g < 4; g++) begin
      delta_group[g] = grp_valid[g] && !grp_probe[g];
      group_count = group_count + 3'(delta_group[g]);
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
        if (!found && delta_group[g] && 32'(ring_count) >= WINDOW - s && window[s].addr == grp_addr[g]) begin
          found = 1'b1;
          newest[g][s] = !(issue_entry && 32'(ring_count) == WINDOW - s) &&
            32'(group_count) <= 5 - WINDOW + s &&
            {1'b0, window[s].disp0} + (DELTA_W+1)'(grp_disp0[g]) <= DELTA_MAX &&
            {1'b0, window[s].ret0} + (DELTA_W+1)'(grp_ret0[g]) <= DELTA_MAX &&
            {1'b0, window[s].disp1} + (DELTA_W+1)'(grp_disp1[g]) <= DELTA_MAX &&
            {1'b0, window[s].ret1} + (DELTA_W+1)'(grp_ret1[g]) <= DELTA_MAX;
        end
      end
      merged[g] = |newest[g];
    end
  end

  // window entries with their merges
  entry_t [WINDOW-1:0] window_sum;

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
      slot_merged[s] = 1'b0;
      for (int g = 0; g < 4; g++) begin
        if (newest[g][s]) begin
          slot_merged[s] = 1'b1;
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

  // ring writes, one a column: new entries from the tail on, merged window entries one row behind
  // The column offsets and rows are kept in registers, decoded from the next tail, so the write
  // enables do not wait for the tail's fan-out.
  logic [3:0][1:0]       column_index;
  logic [3:0][ROWS-1:0]  column_row;
  entry_t [3:0]          column_data;
  logic [3:0]            column_new;
  logic [3:0]            column_merge;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_data[c] = alloc[column_index[c]];
      column_new[c] = {1'b0, column_index[c]} < alloc_count;
      column_merge[c] = 1'b0;
      for (int s = 0; s < WINDOW; s++) begin
        if (slot_merged[s] && column_index[c] == 2'(4 - WINDOW + s)) begin
          column_data[c] = window_sum[s];
          column_merge[c] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < ROWS; r++) begin
        if ((column_new[c] && column_row[c][r]) || (column_merge[c] && column_row[c][(r + 1) % ROWS])) begin
          ring[c][r] <= column_data[c];
        end
      end
    end
  end

  logic [PTR_W-1:0] tail_next;

  assign tail_next = ring_step(tail, alloc_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        column_index[c] <= 2'(c);
        column_row[c] <= ROWS'(1);
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        logic [1:0]       index;
        logic [PTR_W-3:0] row;
        index = 2'(c) - tail_next[1:0];
        row = (PTR_W-2)'(ring_step(tail_next, {1'b0, index}) >> 2);
        column_index[c] <= index;
        column_row[c] <= ROWS'(1) << row;
      end
    end
  end

  // window copies follow the tail
  always_ff @(posedge clk) begin
    for (int s = 0; s < WINDOW; s++) begin
      for (int n = 0; n <= 4; n++) begin
        if (alloc_count == 3'(n)) begin
          if (n + s >= WINDOW) begin
            window[s] <= alloc[(n + s - WINDOW) % 4];
          end else begin
            window[s] <= window_sum[(n + s) % WINDOW];
          end
        end
      end
    end
  end

  // A new marker counts every group of its cycle as an entry ahead of it, merged or not, which keeps
  // the merge decisions off its count. It may wait behind later entries, and issues once the ring
  // is empty at the latest.
  logic [LEVEL_W-1:0] queued_after;
  logic [LEVEL_W-1:0] marker_wait;

  assign queued_after = ring_count - LEVEL_W'(issue_entry) + LEVEL_W'(alloc_count);
  assign marker_wait = ring_count - LEVEL_W'(issue_entry) + LEVEL_W'(group_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      ring_count <= '0;
    end else begin
      if (issue_entry) begin
        head <= ring_step(head, 3'd1);
      end
      tail <= tail_next;
      ring_count <= queued_after;
    end
  end

  // markers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
      probe_wait <= '0;
      sweep_pending <= 1'b0;
      sweep_wait <= '0;
    end else begin
      if (probe_due) begin
        probe_valid <= 1'b0;
      end else if (probe_valid && issue_entry && probe_wait != '0) begin
        probe_wait <= probe_wait - 1'b1;
      end
      if (|(grp_valid & grp_probe)) begin
        probe_valid <= 1'b1;
        probe_wait <= marker_wait;
      end

      if (sweep_due && !probe_due) begin
        sweep_pending <= 1'b0;
      end else if (sweep_pending && issue_entry && sweep_wait != '0) begin
        sweep_wait <= sweep_wait - 1'b1;
      end
      if (sweep_valid) begin
        sweep_pending <= 1'b1;
        sweep_wait <= marker_wait;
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
  // occupancy, read by the testbench
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEVEL_W-1:0] occupancy;
  /* verilator lint_on UNUSEDSIGNAL */

  assign occupancy = ring_count;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (32'(ring_count) - 32'(issue_entry) + 32'(alloc_count) <= DEPTH)
        else $error("rss_bank_queue %0d: more entries than credits", BANK_ID);
      for (int s = 0; s < WINDOW; s++) begin
        assert (!(slot_merged[s] && 32'(alloc_count) > 3 - WINDOW + s))
          else $error("rss_bank_queue %0d: merge and new entry in one column", BANK_ID);
      end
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
