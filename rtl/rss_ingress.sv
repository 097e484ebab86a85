// Ingress: stage A, the acceptance decision and the dispatch credits.
// parse_ready is a register. Its next value only allows a pair that every
// reserve can still cover after the pair that the current value may accept.
// Empty acceptance cycles give free T slots, which go to table maintenance
// first and to replay otherwise.
module rss_ingress
  import rss_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // parser
  input  logic [1:0]                      parse_valid,
  // only the bucket bits of the hash are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HASH_W-1:0]               parse_hash0,
  input  logic [HASH_W-1:0]               parse_hash1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [DESC_W-1:0]               parse_desc0,
  input  logic [DESC_W-1:0]               parse_desc1,
  output logic                            parse_ready,

  // dispatch credits from the queue manager
  input  logic [1:0]                      qm_disp_credit,

  // initialization
  input  logic                            init_done,
  output logic                            init_start,
  output logic                            link_up,

  // stage A
  output logic [1:0]                      a_valid,
  output logic [1:0][BUCKET_W-1:0]        a_bucket,
  output logic [1:0][DESC_W-1:0]          a_desc,

  // bank credits taken at acceptance
  output logic [1:0]                      take_valid,
  output logic [1:0][BANK_W-1:0]          take_bank,

  // hold conditions
  input  logic                            banks_open,
  input  logic                            pool_ok,
  input  logic                            replay_hold,
  input  logic                            probe_bubble,

  // T slot for table maintenance
  input  logic                            tm_want,
  input  logic                            tm_rmw,
  input  logic                            tm_write_next,
  output logic                            tm_grant,

  // T slot and credits for replay
  output logic                            replay_slot_free,
  output logic [1:0]                      replay_credit,
  input  logic [1:0]                      replay_take,
  input  logic [1:0]                      park_return
);

  // stage A
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= '0;
    end else begin
      a_valid <= parse_valid & {2{parse_ready}};
    end
  end

  always_ff @(posedge clk) begin
    if (parse_ready) begin
      a_bucket[0] <= parse_hash0[BUCKET_W-1:0];
      a_bucket[1] <= parse_hash1[BUCKET_W-1:0];
      a_desc[0] <= parse_desc0;
      a_desc[1] <= parse_desc1;
    end
  end

  assign take_valid = a_valid;
  assign take_bank[0] = bank_of(a_bucket[0]);
  assign take_bank[1] = bank_of(a_bucket[1]);

  // initialization start and link state
  logic started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      init_start <= 1'b0;
      link_up <= 1'b0;
    end else begin
      started <= 1'b1;
      init_start <= !started;
      link_up <= init_done;
    end
  end

  // dispatch credits
  // A lane keeps one credit for the pair that parse_ready may accept at the
  // next edge and one for stage A, which is not yet taken from the counter.
  logic [1:0]                     credit_in;
  logic [1:0][DISP_CREDIT_W-1:0]  credits;
  logic [1:0]                     credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) credit_in <= '0;
    else credit_in <= qm_disp_credit;
  end

  for (genvar i = 0; i < 2; i++) begin : g_credit
    logic [DISP_CREDIT_W+1:0] sum;

    assign sum = (DISP_CREDIT_W+2)'(credits[i]) + (DISP_CREDIT_W+2)'(credit_in[i])
                 + (DISP_CREDIT_W+2)'(park_return[i]) - (DISP_CREDIT_W+2)'(a_valid[i])
                 - (DISP_CREDIT_W+2)'(replay_take[i]);

    always_ff @(posedge clk) begin
      if (!rst_n) credits[i] <= '0;
      else credits[i] <= sum[DISP_CREDIT_W-1:0];
    end

    assign credit_ok[i] = credits[i] >= DISP_CREDIT_W'(1) + DISP_CREDIT_W'(a_valid[i]) + DISP_CREDIT_W'(parse_ready);
    assign replay_credit[i] = credits[i] >= DISP_CREDIT_W'(1) + DISP_CREDIT_W'(parse_ready);

`ifndef SYNTHESIS
    // Checked from the first reset on. Before it the state is whatever the
    // simulator started from, which nothing defines. The flag's start value
    // is meant, hence the lint waiver.
    /* verilator lint_off PROCASSINIT */
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) reset_seen <= 1'b1;
      if (rst_n && reset_seen) begin
        assert (!sum[DISP_CREDIT_W+1]) else $error("rss_ingress: lane %0d dispatch credit below zero", i);
        assert (!sum[DISP_CREDIT_W]) else $error("rss_ingress: lane %0d dispatch credit above 63", i);
      end
    end
    /* verilator lint_on PROCASSINIT */
`endif
  end

  // T slot owners
  // The next T slot is free when stage A is empty. A read-modify-write also
  // needs the slot after it, which is free when parse_ready is low now.
  logic t_free_next;

  assign t_free_next = !a_valid[0] && !a_valid[1];
  assign tm_grant = tm_want && t_free_next && !tm_write_next && (!tm_rmw || !parse_ready);
  assign replay_slot_free = init_done && t_free_next && !tm_grant && !tm_write_next;

  // acceptance
  logic ready_next;

  assign ready_next = init_done && (&credit_ok) && banks_open && pool_ok
                      && !replay_hold && !tm_want && !probe_bubble;

  always_ff @(posedge clk) begin
    if (!rst_n) parse_ready <= 1'b0;
    else parse_ready <= ready_next;
  end

`ifndef SYNTHESIS
  // from the first reset on, as for the credit counters
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
    if (rst_n && reset_seen) begin
      assert (!(replay_take[1] && !replay_take[0])) else $error("rss_ingress: replay on lane 1 alone");
      assert (!(replay_take[0] && !replay_slot_free)) else $error("rss_ingress: replay without a free T slot");
      assert (!(a_valid != 2'b00 && !link_up)) else $error("rss_ingress: acceptance before the link is up");
    end
  end
  /* verilator lint_on PROCASSINIT */
`endif

endmodule
