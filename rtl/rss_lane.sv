// Dispatch lane: stages T and Q around one copy of the indirection table.
// At T the table word of the bucket is read and the bucket is compared with
// every active slot (and with a slot being granted in this cycle). At Q the
// queue byte is taken from the word and a matching descriptor is parked.
// Replayed descriptors enter at T from the hold buffer and carry their queue.
module rss_lane
  import rss_pkg::*;
#(
  parameter int DRAIN_SLOTS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // stage A
  input  logic                                  a_valid,
  input  logic [BUCKET_W-1:0]                   a_bucket,
  input  logic [DESC_W-1:0]                     a_desc,

  // slots
  input  logic [DRAIN_SLOTS-1:0]                slot_active,
  input  logic [DRAIN_SLOTS-1:0][BUCKET_W-1:0]  slot_bucket,
  input  logic [DRAIN_SLOTS-1:0]                grant,
  input  logic [BUCKET_W-1:0]                   grant_bucket,

  // replay at T
  input  logic                                  rp_valid,
  input  logic [DESC_W-1:0]                     rp_desc,
  input  logic [QUEUE_W-1:0]                    rp_queue,
  input  logic [BUCKET_W-1:0]                   rp_bucket,
  input  logic [SLOT_ID_W-1:0]                  rp_slot,

  // table maintenance port
  input  logic                                  tm_own,
  input  logic                                  tm_we,
  input  logic [TABLE_ADDR_W-1:0]               tm_addr,
  input  logic [TABLE_DATA_W-1:0]               tm_wdata,
  output logic [TABLE_DATA_W-1:0]               table_rdata,

  // slot match at T and Q
  output logic [DRAIN_SLOTS-1:0]                t_match,
  output logic [DRAIN_SLOTS-1:0]                q_match,
  output logic                                  q_replay_valid,
  output logic [SLOT_ID_W-1:0]                  q_replay_slot,

  // stage Q result
  output logic                                  q_valid,
  output logic                                  q_park,
  output logic [SLOT_ID_W-1:0]                  q_park_slot,
  output logic [BUCKET_W-1:0]                   q_bucket,
  output logic [QUEUE_W-1:0]                    q_queue,
  output logic [DESC_W-1:0]                     q_desc
);

  // stage T
  logic                t_valid;
  logic [BUCKET_W-1:0] t_bucket;
  logic [DESC_W-1:0]   t_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) t_valid <= 1'b0;
    else t_valid <= a_valid;
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      t_bucket <= a_bucket;
      t_desc <= a_desc;
    end
  end

  // table copy
  rss_sram_table u_table (
    .clk   (clk),
    .ce    (tm_own || t_valid),
    .we    (tm_own && tm_we),
    .addr  (tm_own ? tm_addr : t_bucket[BUCKET_W-1:3]),
    .wdata (tm_wdata),
    .rdata (table_rdata)
  );

  // slot match
  logic grant_hit;

  assign grant_hit = t_valid && (t_bucket == grant_bucket);

  always_comb begin
    for (int s = 0; s < DRAIN_SLOTS; s++) begin
      t_match[s] = (t_valid && slot_active[s] && (slot_bucket[s] == t_bucket)) || (grant[s] && grant_hit);
    end
  end

  // stage Q
  logic                       q_replay;
  logic [DRAIN_SLOTS-1:0]     q_hit;
  logic [QUEUE_W-1:0]         q_replay_queue;
  logic [SLOT_ID_W-1:0]       q_hit_slot;
  logic [SLOT_ID_W-1:0]       t_hit_slot;

  always_comb begin
    t_hit_slot = '0;
    for (int s = 0; s < DRAIN_SLOTS; s++) begin
      if (t_match[s]) t_hit_slot = SLOT_ID_W'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
      q_replay <= 1'b0;
      q_hit <= '0;
    end else begin
      q_valid <= t_valid || rp_valid;
      q_replay <= rp_valid;
      q_hit <= t_match;
    end
  end

  always_ff @(posedge clk) begin
    if (rp_valid) begin
      q_bucket <= rp_bucket;
      q_desc <= rp_desc;
      q_replay_queue <= rp_queue;
      q_hit_slot <= rp_slot;
    end else if (t_valid) begin
      q_bucket <= t_bucket;
      q_desc <= t_desc;
      q_hit_slot <= t_hit_slot;
    end
  end

  // The queue byte comes straight from the RAM output, so nothing else is
  // put on this path before the D register.
  logic [7:0][QUEUE_W-1:0] table_bytes;

  assign table_bytes = table_rdata;
  assign q_queue = q_replay ? q_replay_queue : table_bytes[q_bucket[2:0]];
  assign q_park = q_valid && !q_replay && (|q_hit);
  assign q_park_slot = q_hit_slot;
  assign q_match = q_hit;
  assign q_replay_valid = q_valid && q_replay;
  assign q_replay_slot = q_hit_slot;

`ifndef SYNTHESIS
  // Checked from the first reset on. Before it the state is whatever the
  // simulator started from, which nothing defines. The flag's start value
  // is meant, hence the lint waiver.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
    if (rst_n && reset_seen) begin
      assert (!(t_valid && rp_valid)) else $error("rss_lane: replay into an occupied T stage");
      assert (!(t_valid && tm_own)) else $error("rss_lane: table port taken under a descriptor");
      // Idle slots keep their last bucket and the bench starts unused ones
      // at 0. The one-hot test sees an idle match only when two idle slots
      // share the bucket, so the idle match is checked on its own first.
      assert (!(|(t_match & ~slot_active & ~grant))) else $error("rss_lane: bucket matched in an idle slot");
      assert ($onehot0(t_match)) else $error("rss_lane: bucket held by two slots");
    end
  end
  /* verilator lint_on PROCASSINIT */
`endif

endmodule
