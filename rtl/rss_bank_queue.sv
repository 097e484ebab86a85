// Coalescing event queue of one counter bank.
// At most two event groups arrive in a cycle, and they wait in a plain ring that is read only at its
// head. The newest two entries also have a copy in a small window, where an incoming group of the
// same word adds its deltas, and the sum is written back into the ring entry. A group that finds no
// entry of its word in the window, or would overflow a delta field, takes a new entry. The probe and
// the sweep wait in entries of their own as ordered markers: each counts down the entries queued
// ahead of it and issues when its count reaches zero or the ring is empty.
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

  // event groups of this bank by crossbar source, one word each, two at most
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
  output logic [1:0]                  credit_merge
);

  // The ring is split into two interleaved columns with one write port each. The two new entries
  // of a cycle take consecutive positions, so they never share a column. A merge writes back into
  // the column of its window entry, and is only allowed when no new entry of the cycle lands there.
  localparam int COLUMNS = 2;
  localparam int RING = ((DEPTH + COLUMNS - 1) / COLUMNS) * COLUMNS;
  localparam int ROWS = RING / COLUMNS;
  localparam int PTR_W = $clog2(RING);
  localparam int ROW_W = PTR_W - 1;
  localparam int LEVEL_W = $clog2(DEPTH + 1);
  localparam logic [DELTA_W:0] DELTA_MAX = (DELTA_W+1)'(2**DELTA_W - 1);
  localparam int OLDER = 0;
  localparam int NEWEST = 1;

  if (WINDOW != 2) begin : g_window_check
    $error("rss_bank_queue: the merge rule is written for a window of two entries");
  end

  typedef struct packed {
    logic [BANK_ADDR_W-1:0] addr;
    logic [DELTA_W-1:0]     disp0;
    logic [DELTA_W-1:0]     ret0;
    logic [DELTA_W-1:0]     disp1;
    logic [DELTA_W-1:0]     ret1;
  } entry_t;

  function automatic logic [PTR_W-1:0] ring_step(input logic [PTR_W-1:0] ptr, input logic [1:0] n);
    logic [PTR_W:0] sum;
    sum = (PTR_W+1)'(ptr) + (PTR_W+1)'(n);
    if (sum >= (PTR_W+1)'(RING)) begin
      sum = sum - (PTR_W+1)'(RING);
    end
    return sum[PTR_W-1:0];
  endfunction

  // ring and window; window slot s mirrors the ring entry WINDOW - s places behind the tail
  entry_t [COLUMNS-1:0][ROWS-1:0] ring;
  logic [PTR_W-1:0]               head;
  logic [PTR_W-1:0]               tail;
  logic [LEVEL_W-1:0]             ring_count;
  entry_t [WINDOW-1:0]            window;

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
  assign issued = ring[head[0]][head[PTR_W-1:1]];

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

  // pack the delta groups into two inputs, in source order
  logic [3:0]         delta_group;
  logic [1:0][3:0]    pick;
  logic [1:0]         in_valid;
  entry_t [1:0]       in_entry;
  logic [1:0]         group_count;

  always_comb begin
    logic [1:0] seen;
    seen = '0;
    for (int g = 0; g < 4; g++) begin
      delta_group[g] = grp_valid[g] && !grp_probe[g];
      pick[0][g] = delta_group[g] && seen == 2'd0;
      pick[1][g] = delta_group[g] && seen == 2'd1;
      seen = seen + 2'(delta_group[g]);
    end

    for (int c = 0; c < 2; c++) begin
      in_valid[c] = |pick[c];
      in_entry[c] = '0;
      for (int g = 0; g < 4; g++) begin
        if (pick[c][g]) begin
          in_entry[c].addr = in_entry[c].addr | grp_addr[g];
          in_entry[c].disp0 = in_entry[c].disp0 | DELTA_W'(grp_disp0[g]);
          in_entry[c].ret0 = in_entry[c].ret0 | DELTA_W'(grp_ret0[g]);
          in_entry[c].disp1 = in_entry[c].disp1 | DELTA_W'(grp_disp1[g]);
          in_entry[c].ret1 = in_entry[c].ret1 | DELTA_W'(grp_ret1[g]);
        end
      end
    end
    group_count = 2'(in_valid[0]) + 2'(in_valid[1]);
  end

  // merge into the newest window entry of the word
  // The entry that the bank takes this cycle takes no more deltas. A merge into the older window
  // entry shares its column with the first new entry, so it needs the other input to merge as well.
  logic [1:0][WINDOW-1:0] hit;
  logic [1:0][WINDOW-1:0] fits;
  logic [1:0]             to_newest;
  logic [1:0]             to_older;
  logic [1:0]             merged;
  logic [WINDOW-1:0]      slot_merged;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < WINDOW; s++) begin
        hit[c][s] = in_valid[c] && 32'(ring_count) >= WINDOW - s && window[s].addr == in_entry[c].addr;
        fits[c][s] = !(issue_entry && 32'(ring_count) == WINDOW - s) &&
          {1'b0, window[s].disp0} + {1'b0, in_entry[c].disp0} <= DELTA_MAX &&
          {1'b0, window[s].ret0} + {1'b0, in_entry[c].ret0} <= DELTA_MAX &&
          {1'b0, window[s].disp1} + {1'b0, in_entry[c].disp1} <= DELTA_MAX &&
          {1'b0, window[s].ret1} + {1'b0, in_entry[c].ret1} <= DELTA_MAX;
      end
      to_newest[c] = hit[c][NEWEST] && fits[c][NEWEST];
    end
    for (int c = 0; c < 2; c++) begin
      to_older[c] = !hit[c][NEWEST] && hit[c][OLDER] && fits[c][OLDER] &&
                    (group_count == 2'd1 || to_newest[1 - c]);
      merged[c] = to_newest[c] || to_older[c];
    end
  end

  // window entries with their merges
  entry_t [WINDOW-1:0] window_sum;

  always_comb begin
    for (int s = 0; s < WINDOW; s++) begin
      entry_t delta;
      delta = '0;
      slot_merged[s] = 1'b0;
      for (int c = 0; c < 2; c++) begin
        if (s == NEWEST ? to_newest[c] : to_older[c]) begin
          slot_merged[s] = 1'b1;
          delta = delta | in_entry[c];
        end
      end
      window_sum[s].addr = window[s].addr;
      window_sum[s].disp0 = window[s].disp0 + delta.disp0;
      window_sum[s].ret0 = window[s].ret0 + delta.ret0;
      window_sum[s].disp1 = window[s].disp1 + delta.disp1;
      window_sum[s].ret1 = window[s].ret1 + delta.ret1;
    end
  end

  // new entries in source order
  logic [1:0]   need_entry;
  logic [1:0]   alloc_count;
  entry_t [1:0] alloc;

  assign need_entry = in_valid & ~merged;
  assign alloc_count = 2'(need_entry[0]) + 2'(need_entry[1]);
  assign alloc[0] = need_entry[0] ? in_entry[0] : in_entry[1];
  assign alloc[1] = in_entry[1];

  // ring writes, one a column: new entries from the tail on, merged window entries one row behind
  // The column offsets and rows are kept in registers, decoded from the next tail, so the write
  // enables do not wait for the fan-out of the tail.
  logic [COLUMNS-1:0]           column_index;
  logic [COLUMNS-1:0][ROWS-1:0] column_row;
  entry_t [COLUMNS-1:0]         column_data;
  logic [COLUMNS-1:0]           column_new;
  logic [COLUMNS-1:0]           column_merge;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_data[c] = alloc[column_index[c]];
      column_new[c] = {1'b0, column_index[c]} < alloc_count;
      column_merge[c] = 1'b0;
      for (int s = 0; s < WINDOW; s++) begin
        if (slot_merged[s] && column_index[c] == 1'(COLUMNS - WINDOW + s)) begin
          column_data[c] = window_sum[s];
          column_merge[c] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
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
      for (int c = 0; c < COLUMNS; c++) begin
        column_index[c] <= 1'(c);
        column_row[c] <= ROWS'(1);
      end
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        logic             index;
        logic [ROW_W-1:0] row;
        index = 1'(c) ^ tail_next[0];
        row = ROW_W'(ring_step(tail_next, {1'b0, index}) >> 1);
        column_index[c] <= index;
        column_row[c] <= ROWS'(1) << row;
      end
    end
  end

  // window copies follow the tail
  always_ff @(posedge clk) begin
    for (int s = 0; s < WINDOW; s++) begin
      for (int n = 0; n <= 2; n++) begin
        if (alloc_count == 2'(n)) begin
          if (n + s >= WINDOW) begin
            window[s] <= alloc[n + s - WINDOW];
          end else begin
            window[s] <= window_sum[n + s];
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
        head <= ring_step(head, 2'd1);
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
      credit_merge <= 2'(merged[0]) + 2'(merged[1]);
    end
  end

`ifndef SYNTHESIS
  // occupancy, read by the testbench
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEVEL_W-1:0] occupancy;
  /* verilator lint_on UNUSEDSIGNAL */

  assign occupancy = ring_count;

  // Checked from the first reset on. Before it the state is whatever the
  // simulator started from, which nothing defines. The flag's start value
  // is meant, hence the lint waiver.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
    if (rst_n && reset_seen) begin
      assert ($countones(grp_valid) <= 2)
        else $error("rss_bank_queue %0d: more than two groups in one cycle", BANK_ID);
      assert (32'(ring_count) - 32'(issue_entry) + 32'(alloc_count) <= DEPTH)
        else $error("rss_bank_queue %0d: more entries than credits", BANK_ID);
      assert (!(slot_merged[OLDER] && alloc_count != 2'd0))
        else $error("rss_bank_queue %0d: merge and new entry in one column", BANK_ID);
      assert ($countones(grp_valid & grp_probe) <= 1)
        else $error("rss_bank_queue %0d: two probes in one cycle", BANK_ID);
      assert (!(|(grp_valid & grp_probe) && probe_valid && !probe_due))
        else $error("rss_bank_queue %0d: second probe while one is waiting", BANK_ID);
      assert (!(sweep_valid && sweep_pending && !(sweep_due && !probe_due)))
        else $error("rss_bank_queue %0d: second sweep while one is waiting", BANK_ID);
      assert (!(in_valid[0] && in_valid[1] && in_entry[0].addr == in_entry[1].addr))
        else $error("rss_bank_queue %0d: two groups of one word", BANK_ID);
    end
  end
  /* verilator lint_on PROCASSINIT */
`endif

endmodule
