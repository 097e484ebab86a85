// Drain slot: one migrating bucket from programming to release.
// The slot parks its bucket from the first active cycle, sends one probe to
// the bucket's bank, waits for the answer and then for the zero report, asks
// table maintenance for the flip and lets the hold buffer replay its list.
// An abort (saturated answer, or pool below the reserve before the flip was
// requested) replays the list to the old queue and leaves the tables alone.
module rss_drain_slot
  import rss_pkg::*;
#(
  parameter int SLOT = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // programming
  input  logic                 load,
  input  logic [BUCKET_W-1:0]  load_bucket,
  input  logic [QUEUE_W-1:0]   load_queue,
  input  logic                 load_rebal,

  // probe
  output logic                 probe_req,
  input  logic                 probe_taken,

  // bank answers and zero reports
  input  logic [BANKS-1:0]                       ans_valid,
  input  logic [BANKS-1:0][SLOT_ID_W-1:0]        ans_slot,
  input  logic [BANKS-1:0][COUNT_W-1:0]          ans_count,
  input  logic [BANKS-1:0]                       rpt_valid,
  input  logic [BANKS-1:0][BANK_ADDR_W-1:0]      rpt_addr,
  input  logic [BANKS-1:0][1:0]                  rpt_zero,

  // pool pressure
  input  logic                 pool_low,
  input  logic                 list_empty,

  // flip
  output logic                 flip_req,
  input  logic                 flip_done,

  // release conditions from the pipeline
  input  logic                 bucket_at_t,
  input  logic                 bucket_at_q,
  input  logic                 replay_in_flight,

  // state
  output logic                 active,
  output logic                 replaying,
  output logic                 aborting,
  output logic                 fresh,
  output logic [2:0]           state_code,
  output logic [BUCKET_W-1:0]  bucket,
  output logic [QUEUE_W-1:0]   queue,
  output logic                 rebal,
  output logic                 release_now,
  output logic                 abort_now,
  output logic                 moved_now
);

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] DRAIN = 3'd1;
  localparam logic [2:0] FLIP  = 3'd2;
  localparam logic [2:0] REPLAY = 3'd3;
  localparam logic [2:0] ABORT = 3'd4;

  logic [2:0]         state;
  logic               probe_sent;
  logic               probe_pending;
  logic               answered;
  logic [1:0]         flip_age;
  logic [BANK_W-1:0]  bank;
  logic               ans_hit;
  logic [COUNT_W-1:0] ans_value;
  logic               zero_hit;
  logic               saturated;
  logic               drained;
  logic               pipe_clear;

  assign bank = bank_of(bucket);

  // answer and zero report of our bank
  assign ans_hit = probe_pending && ans_valid[bank] && (ans_slot[bank] == SLOT_ID_W'(SLOT));
  assign ans_value = ans_count[bank];
  assign zero_hit = rpt_valid[bank] && (rpt_addr[bank] == bank_addr_of(bucket)) && rpt_zero[bank][bucket[0]];

  assign saturated = ans_hit && (ans_value == COUNT_SAT);

  // A zero report in the cycle of the answer is not used, because the
  // answer already gives the count after that cycle's events.
  assign drained = (ans_hit && (ans_value == '0)) || (answered && zero_hit && !ans_hit);

  // nothing of ours left between T and Q, and the list empty
  assign pipe_clear = list_empty && !bucket_at_t && !bucket_at_q && !replay_in_flight;

  // transitions decided this cycle
  always_comb begin
    abort_now = 1'b0;
    release_now = 1'b0;
    if (state == DRAIN) begin
      if (saturated) abort_now = 1'b1;
      else if (!drained && pool_low && !list_empty) abort_now = 1'b1;
    end
    if (state == REPLAY) release_now = pipe_clear && (flip_age == 2'd3);
    if (state == ABORT) release_now = pipe_clear && !probe_pending;
  end

  assign moved_now = release_now && (state == REPLAY);

  // state machine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      fresh <= 1'b0;
      answered <= 1'b0;
      flip_age <= 2'd0;
    end else begin
      fresh <= 1'b0;
      case (state)
        IDLE: begin
          if (load) begin
            state <= DRAIN;
            fresh <= 1'b1;
            answered <= 1'b0;
          end
        end

        DRAIN: begin
          if (abort_now) state <= ABORT;
          else if (drained) state <= FLIP;
          else if (ans_hit) answered <= 1'b1;
        end

        FLIP: begin
          if (flip_done) begin
            state <= REPLAY;
            flip_age <= 2'd0;
          end
        end

        REPLAY: begin
          if (flip_age != 2'd3) flip_age <= flip_age + 2'd1;
          if (release_now) state <= IDLE;
        end

        ABORT: begin
          if (release_now) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // probe bookkeeping
  // An aborted slot stays busy until its probe has answered, so that a late
  // answer never reaches the next bucket programmed into this slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_sent <= 1'b0;
      probe_pending <= 1'b0;
    end else begin
      if (load && state == IDLE) probe_sent <= 1'b0;
      else if (probe_taken) probe_sent <= 1'b1;

      if (probe_taken) probe_pending <= 1'b1;
      else if (ans_hit) probe_pending <= 1'b0;
    end
  end

  // programmed bucket
  always_ff @(posedge clk) begin
    if (load && state == IDLE) begin
      bucket <= load_bucket;
      queue <= load_queue;
      rebal <= load_rebal;
    end
  end

  // The probe waits out the first active cycle so that it enters the
  // crossbar after the dispatch event of the descriptor that was at Q when
  // the slot was granted.
  assign probe_req = (state == DRAIN) && !fresh && !probe_sent;
  assign flip_req = state == FLIP;
  assign active = state != IDLE;
  assign replaying = (state == REPLAY) || (state == ABORT);
  assign aborting = state == ABORT;
  assign state_code = state;

`ifndef SYNTHESIS
  // Checked from the first reset on. Before it the state is whatever the
  // simulator started from, which nothing defines. The flag's start value
  // is meant, hence the lint waiver.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
    if (rst_n && reset_seen) begin
      assert (!(load && state != IDLE)) else $error("rss_drain_slot %0d: programmed while busy", SLOT);
      assert (!(flip_done && state != FLIP)) else $error("rss_drain_slot %0d: flip done outside FLIP", SLOT);
      assert (!(probe_taken && !probe_req)) else $error("rss_drain_slot %0d: probe taken without a request", SLOT);
      assert (!(release_now && !list_empty)) else $error("rss_drain_slot %0d: release with a list", SLOT);
      assert (!(state == IDLE && (bucket_at_q || replay_in_flight))) else $error("rss_drain_slot %0d: park or replay into an idle slot", SLOT);
    end
  end
  /* verilator lint_on PROCASSINIT */
`endif

endmodule
