// Drain slots and their programming port.
// The port takes one request a cycle, APB before the rebalancer, and grants
// the lowest idle slot unless the bucket is already held by an active slot
// or by the slot granted in the previous cycle, is the recorded saturated
// bucket, or the pool has no chunk to spare for one more slot. Probes and
// flips of several slots are served lowest slot first.
module rss_slots
  import rss_pkg::*;
#(
  parameter int DRAIN_SLOTS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // requests from the register file
  input  logic                                  apb_req_valid,
  input  logic [BUCKET_W-1:0]                   apb_req_bucket,
  input  logic [QUEUE_W-1:0]                    apb_req_queue,
  output logic                                  apb_req_done,
  output logic                                  apb_req_accepted,
  output logic [SLOT_ID_W-1:0]                  apb_req_slot,

  // requests from the rebalancer
  input  logic                                  reb_req_valid,
  input  logic [BUCKET_W-1:0]                   reb_req_bucket,
  input  logic [QUEUE_W-1:0]                    reb_req_queue,
  output logic                                  reb_req_done,
  output logic                                  reb_req_accepted,

  // refusal conditions
  input  logic                                  sat_recorded,
  input  logic [BUCKET_W-1:0]                   sat_bucket,
  input  logic                                  pool_room,

  // banks
  input  logic [BANKS-1:0]                      probe_busy,
  input  logic [BANKS-1:0]                      ans_valid,
  input  logic [BANKS-1:0][SLOT_ID_W-1:0]       ans_slot,
  input  logic [BANKS-1:0][COUNT_W-1:0]         ans_count,
  input  logic [BANKS-1:0]                      rpt_valid,
  input  logic [BANKS-1:0][BANK_ADDR_W-1:0]     rpt_addr,
  input  logic [BANKS-1:0][1:0]                 rpt_zero,

  // hold buffer
  input  logic                                  pool_low,
  input  logic [DRAIN_SLOTS-1:0]                list_empty,
  input  logic [DRAIN_SLOTS-1:0]                replay_at_t,

  // lanes
  input  logic [1:0][DRAIN_SLOTS-1:0]           t_match,
  input  logic [1:0][DRAIN_SLOTS-1:0]           q_match,
  input  logic [1:0]                            q_replay_valid,
  input  logic [1:0][SLOT_ID_W-1:0]             q_replay_slot,

  // probe
  output logic                                  probe_valid,
  output logic [BUCKET_W-1:0]                   probe_bucket,
  output logic [SLOT_ID_W-1:0]                  probe_slot,
  input  logic                                  probe_taken,

  // flip
  output logic                                  flip_req,
  output logic [SLOT_ID_W-1:0]                  flip_slot,
  output logic [BUCKET_W-1:0]                   flip_bucket,
  output logic [QUEUE_W-1:0]                    flip_queue,
  input  logic                                  flip_done,
  input  logic [SLOT_ID_W-1:0]                  flip_done_slot,

  // slot state
  output logic [DRAIN_SLOTS-1:0]                slot_active,
  output logic [DRAIN_SLOTS-1:0]                slot_replaying,
  output logic [DRAIN_SLOTS-1:0]                slot_aborting,
  output logic [DRAIN_SLOTS-1:0]                slot_release,
  output logic [DRAIN_SLOTS-1:0][BUCKET_W-1:0]  slot_bucket,
  output logic [DRAIN_SLOTS-1:0][QUEUE_W-1:0]   slot_queue,
  output logic [DRAIN_SLOTS-1:0][2:0]           slot_state,
  output logic [DRAIN_SLOTS-1:0]                grant,
  output logic [BUCKET_W-1:0]                   grant_bucket,
  output logic [SLOT_ID_W:0]                    busy_slots,
  output logic                                  replay_hold,
  output logic                                  probe_bubble,
  output logic                                  free_slot,

  // events
  output logic [SLOT_ID_W:0]                    moves_done,
  output logic [SLOT_ID_W:0]                    aborts_done,
  output logic                                  move_release,
  output logic                                  move_abort,
  output logic [BUCKET_W-1:0]                   abort_bucket
);

  localparam int SEL_W = DRAIN_SLOTS > 1 ? $clog2(DRAIN_SLOTS) : 1;


  logic [DRAIN_SLOTS-1:0] fresh;
  logic [DRAIN_SLOTS-1:0] rebal;
  logic [DRAIN_SLOTS-1:0] probe_req;
  logic [DRAIN_SLOTS-1:0] probe_grant;
  logic [DRAIN_SLOTS-1:0] flip_want;
  logic [DRAIN_SLOTS-1:0] abort_now;
  logic [DRAIN_SLOTS-1:0] moved_now;

  // ---------------------------------------------------------------------
  // programming port

  logic                   use_apb;
  logic                   use_reb;
  logic [BUCKET_W-1:0]    req_bucket;
  logic [QUEUE_W-1:0]     req_queue;
  logic                   held;
  logic                   last_valid;
  logic [BUCKET_W-1:0]    last_bucket;
  logic                   accept;
  logic [SLOT_ID_W-1:0]   free_index;
  logic                   bank_busy;

  assign use_apb = apb_req_valid;
  assign use_reb = reb_req_valid && !apb_req_valid && !reb_req_done;
  assign req_bucket = use_apb ? apb_req_bucket : reb_req_bucket;
  assign req_queue = use_apb ? apb_req_queue : reb_req_queue;

  always_comb begin
    held = 1'b0;
    for (int s = 0; s < DRAIN_SLOTS; s++) begin
      if (slot_active[s] && slot_bucket[s] == req_bucket) held = 1'b1;
    end
  end

  always_comb begin
    free_index = '0;
    for (int s = DRAIN_SLOTS - 1; s >= 0; s--) begin
      if (!slot_active[s]) free_index = SLOT_ID_W'(s);
    end
  end

  assign free_slot = !(&slot_active);
  assign bank_busy = probe_busy[bank_of(req_bucket)];

  assign accept = (use_apb || use_reb)
                  && !held
                  && !(last_valid && last_bucket == req_bucket)
                  && free_slot
                  && !(sat_recorded && sat_bucket == req_bucket)
                  && pool_room
                  && !(use_reb && bank_busy);

  always_comb begin
    for (int s = 0; s < DRAIN_SLOTS; s++) begin
      grant[s] = accept && (free_index == SLOT_ID_W'(s));
    end
  end

  assign grant_bucket = req_bucket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      apb_req_done <= 1'b0;
      apb_req_accepted <= 1'b0;
      reb_req_done <= 1'b0;
      reb_req_accepted <= 1'b0;
    end else begin
      last_valid <= accept;
      apb_req_done <= use_apb;
      apb_req_accepted <= use_apb && accept;
      reb_req_done <= use_reb;
      reb_req_accepted <= use_reb && accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) last_bucket <= req_bucket;
    if (use_apb) apb_req_slot <= free_index;
  end

  // ---------------------------------------------------------------------
  // slots

  for (genvar s = 0; s < DRAIN_SLOTS; s++) begin : g_slot
    logic bucket_at_t;
    logic bucket_at_q;
    logic in_flight;

    assign bucket_at_t = t_match[0][s] || t_match[1][s];
    assign bucket_at_q = q_match[0][s] || q_match[1][s];
    assign in_flight = replay_at_t[s]
                       || (q_replay_valid[0] && q_replay_slot[0] == SLOT_ID_W'(s))
                       || (q_replay_valid[1] && q_replay_slot[1] == SLOT_ID_W'(s));

    rss_drain_slot #(
      .SLOT (s)
    ) u_slot (
      .clk              (clk),
      .rst_n            (rst_n),
      .load             (grant[s]),
      .load_bucket      (req_bucket),
      .load_queue       (req_queue),
      .load_rebal       (use_reb),
      .probe_req        (probe_req[s]),
      .probe_taken      (probe_grant[s]),
      .ans_valid        (ans_valid),
      .ans_slot         (ans_slot),
      .ans_count        (ans_count),
      .rpt_valid        (rpt_valid),
      .rpt_addr         (rpt_addr),
      .rpt_zero         (rpt_zero),
      .pool_low         (pool_low),
      .list_empty       (list_empty[s]),
      .flip_req         (flip_want[s]),
      .flip_done        (flip_done && flip_done_slot == SLOT_ID_W'(s)),
      .bucket_at_t      (bucket_at_t),
      .bucket_at_q      (bucket_at_q),
      .replay_in_flight (in_flight),
      .active           (slot_active[s]),
      .replaying        (slot_replaying[s]),
      .aborting         (slot_aborting[s]),
      .fresh            (fresh[s]),
      .state_code       (slot_state[s]),
      .bucket           (slot_bucket[s]),
      .queue            (slot_queue[s]),
      .rebal            (rebal[s]),
      .release_now      (slot_release[s]),
      .abort_now        (abort_now[s]),
      .moved_now        (moved_now[s])
    );
  end

  // ---------------------------------------------------------------------
  // probes, one in flight per bank
  // The crossbar marks a bank busy from the cycle after the probe leaves D,
  // and only one probe leaves a cycle, so two never meet in one bank entry.

  logic [DRAIN_SLOTS-1:0] probe_ready;
  logic [SLOT_ID_W-1:0]   probe_pick;

  always_comb begin
    for (int s = 0; s < DRAIN_SLOTS; s++) begin
      probe_ready[s] = probe_req[s] && !probe_busy[bank_of(slot_bucket[s])];
    end
  end

  always_comb begin
    probe_pick = '0;
    for (int s = DRAIN_SLOTS - 1; s >= 0; s--) begin
      if (probe_ready[s]) probe_pick = SLOT_ID_W'(s);
    end
  end

  assign probe_valid = |probe_ready;
  assign probe_bucket = slot_bucket[SEL_W'(probe_pick)];
  assign probe_slot = probe_pick;

  always_comb begin
    probe_grant = '0;
    probe_grant[SEL_W'(probe_pick)] = probe_taken;
  end

  // ---------------------------------------------------------------------
  // flips, lowest slot first

  logic [SLOT_ID_W-1:0] flip_pick;

  always_comb begin
    flip_pick = '0;
    for (int s = DRAIN_SLOTS - 1; s >= 0; s--) begin
      if (flip_want[s]) flip_pick = SLOT_ID_W'(s);
    end
  end

  assign flip_req = |flip_want;
  assign flip_slot = flip_pick;
  assign flip_bucket = slot_bucket[SEL_W'(flip_pick)];
  assign flip_queue = slot_queue[SEL_W'(flip_pick)];

  // ---------------------------------------------------------------------
  // summaries and events

  logic [SEL_W-1:0]       abort_pick;
  logic [DRAIN_SLOTS-1:0] moved;
  logic [DRAIN_SLOTS-1:0] aborted;

  // Aborts are reported to the rebalancer one a cycle. Several slots can
  // abort on one pool shortage, and each bucket must reach the bar list and
  // the rebalancer's own move tracking.
  logic [DRAIN_SLOTS-1:0]               abort_pending;
  logic [DRAIN_SLOTS-1:0][BUCKET_W-1:0] abort_held;
  logic [SLOT_ID_W:0]     moves_sum;
  logic [SLOT_ID_W:0]     aborts_sum;

  always_comb begin
    busy_slots = '0;
    for (int s = 0; s < DRAIN_SLOTS; s++) begin
      busy_slots = busy_slots + (SLOT_ID_W+1)'(slot_active[s]);
    end
  end

  assign replay_hold = |slot_replaying;
  assign probe_bubble = |fresh;

  // Events are counted a cycle after the transitions, from registers. An
  // aborted slot stays in ABORT for at least that cycle, so its bucket is
  // still there to report.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved <= '0;
      aborted <= '0;
    end else begin
      aborted <= abort_now;
      moved <= moved_now;
    end
  end

  always_comb begin
    moves_sum = '0;
    aborts_sum = '0;
    abort_pick = '0;
    for (int s = 0; s < DRAIN_SLOTS; s++) begin
      moves_sum = moves_sum + (SLOT_ID_W+1)'(moved[s]);
      aborts_sum = aborts_sum + (SLOT_ID_W+1)'(aborted[s]);
    end
    for (int s = DRAIN_SLOTS - 1; s >= 0; s--) begin
      if (abort_pending[s]) abort_pick = SEL_W'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moves_done <= '0;
      aborts_done <= '0;
      move_release <= 1'b0;
      move_abort <= 1'b0;
      abort_pending <= '0;
    end else begin
      moves_done <= moves_sum;
      aborts_done <= aborts_sum;
      move_release <= |(moved & rebal);
      move_abort <= |abort_pending;
      abort_pending <= (abort_pending & ~(DRAIN_SLOTS'(|abort_pending) << abort_pick)) | aborted;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < DRAIN_SLOTS; s++) begin
      if (aborted[s]) abort_held[s] <= slot_bucket[s];
    end
    if (|abort_pending) abort_bucket <= abort_held[abort_pick];
  end

`ifndef SYNTHESIS
  // Checked from the first reset on. Before it the state is whatever the
  // simulator started from, which nothing defines. The flag's start value
  // is meant, hence the lint waiver.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
    if (rst_n && reset_seen) begin
      assert ($onehot0(grant)) else $error("rss_slots: two slots granted at once");
      assert (!(accept && !use_apb && !use_reb)) else $error("rss_slots: grant without a request");
      for (int s = 0; s < DRAIN_SLOTS; s++) begin
        for (int r = s + 1; r < DRAIN_SLOTS; r++) begin
          assert (!(slot_active[s] && slot_active[r] && slot_bucket[s] == slot_bucket[r]))
            else $error("rss_slots: slots %0d and %0d hold one bucket", s, r);
        end
      end
    end
  end
  /* verilator lint_on PROCASSINIT */
`endif

endmodule
