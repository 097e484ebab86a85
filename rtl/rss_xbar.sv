// Event crossbar, bank queues and the 16 counter banks.
// Lane events from stage D pass a source register and then meet the two retire FIFO heads, where
// events of one word are merged into a group. Groups reach their bank queue a cycle later, so lane
// events and retire pops enter the queues in the order they left stage D and the FIFOs. Queue
// entries are handed out as credits, one a bank word group, debited by acceptance, replay and
// charged retire pops and returned by parked descriptors, joined events, merges and issued entries.
module rss_xbar
  import rss_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // retire link
  input  logic [1:0]                         qm_retire_valid,
  input  logic [BUCKET_W-1:0]                qm_retire_tag0,
  input  logic [BUCKET_W-1:0]                qm_retire_tag1,
  input  logic                               link_up,
  output logic [1:0]                         retire_credit,

  // lane events from stage D
  input  logic [1:0]                         evt_valid,
  input  logic [1:0]                         evt_probe,
  input  logic [1:0][BUCKET_W-1:0]           evt_bucket,
  input  logic [1:0][SLOT_ID_W-1:0]          evt_slot,

  // bank credits
  input  logic [3:0]                         take_valid,
  input  logic [3:0][BANK_W-1:0]             take_bank,
  input  logic [1:0]                         give_valid,
  input  logic [1:0][BANK_W-1:0]             give_bank,
  output logic                               banks_open,
  output logic [BANKS-1:0]                   bank_spare,

  // zero reports and probe answers
  output logic [BANKS-1:0]                   rpt_valid,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0]  rpt_addr,
  output logic [BANKS-1:0][1:0]              rpt_zero,
  output logic [BANKS-1:0]                   ans_valid,
  output logic [BANKS-1:0][SLOT_ID_W-1:0]    ans_slot,
  output logic [BANKS-1:0][COUNT_W-1:0]      ans_count,
  output logic [BANKS-1:0]                   probe_busy,

  // sweep exchange with the rebalancer
  input  logic                               sweep_req,
  input  logic [TABLE_ADDR_W-1:0]            sweep_word,
  output logic                               sweep_done,
  output logic [7:0][LOAD_W-1:0]             sweep_load,

  // initialization
  input  logic                               init_start,
  output logic                               init_done,

  // errors
  output logic [2:0]                         underflow_inc,
  output logic                               sat_valid,
  output logic [BUCKET_W-1:0]                sat_bucket
);

  localparam int DELTA_W = 3;
  localparam int WINDOW = 2;
  localparam int CREDIT_W = $clog2(BANK_QUEUE_DEPTH + 1);

  // Credit levels. An acceptance take lands two cycles after the banks_open it was allowed by, so
  // three pairs can follow one level check, and banks_open needs OPEN_LEVEL free everywhere. A
  // charged retire pop must leave OPEN_LEVEL behind the takes of its own cycle. A replay may take
  // two in a cycle without acceptance, on top of two pops.
  localparam int OPEN_LEVEL = BANK_RESERVE + 2;
  localparam int SPARE_LEVEL = OPEN_LEVEL + 2;
  localparam int POP_ONE_LEVEL = OPEN_LEVEL + 1;
  localparam int POP_TWO_LEVEL = OPEN_LEVEL + 2;

  // retire input registers and FIFOs
  logic [1:0]                ret_in_valid;
  logic [1:0][BUCKET_W-1:0]  ret_in_tag;
  logic [1:0]                ret_head_valid;
  logic [1:0][BUCKET_W-1:0]  ret_head_tag;
  logic [1:0]                ret_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_in_valid <= '0;
    end else begin
      ret_in_valid <= qm_retire_valid & {2{link_up}};
    end
  end

  always_ff @(posedge clk) begin
    ret_in_tag[0] <= qm_retire_tag0;
    ret_in_tag[1] <= qm_retire_tag1;
  end

  for (genvar i = 0; i < 2; i++) begin : g_retire
    rss_fifo #(
      .WIDTH (BUCKET_W),
      .DEPTH (RETIRE_FIFO_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (ret_in_valid[i]),
      .push_data  (ret_in_tag[i]),
      .pop        (ret_pop[i]),
      .head_valid (ret_head_valid[i]),
      .head_data  (ret_head_tag[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_credit <= '0;
    end else begin
      retire_credit <= ret_pop;
    end
  end

  // source registers for the lane events
  logic [1:0]                 src_valid;
  logic [1:0]                 src_probe;
  logic [1:0][BUCKET_W-1:0]   src_bucket;
  logic [1:0][SLOT_ID_W-1:0]  src_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_valid <= '0;
    end else begin
      src_valid <= evt_valid;
    end
  end

  always_ff @(posedge clk) begin
    src_probe <= evt_probe;
    src_bucket <= evt_bucket;
    src_slot <= evt_slot;
  end

  // Every event group holds exactly one credit. Lane 1 gives its credit back when it joins a lane 0
  // dispatch of its word, and a retire head of a word that already has a charged event in this
  // cycle pops for free, so only the first event of a word is charged.
  logic [1:0]             src_disp;
  logic                   lane_joins;
  logic [1:0]             ret_free;
  logic [1:0]             ret_charged;
  logic [1:0][BANK_W-1:0] head_bank;
  logic [BANKS-1:0]       pop_one_ok;
  logic [BANKS-1:0]       pop_two_ok;

  function automatic logic same_word(input logic [BUCKET_W-1:0] a, input logic [BUCKET_W-1:0] b);
    return (a ^ b) <= BUCKET_W'(1);
  endfunction

  assign src_disp = src_valid & ~src_probe;
  assign lane_joins = &src_disp && same_word(src_bucket[0], src_bucket[1]);
  assign head_bank[0] = bank_of(ret_head_tag[0]);
  assign head_bank[1] = bank_of(ret_head_tag[1]);

  // A bank queue takes two groups a cycle. Lane groups are never held back, so a charged retire
  // head, which opens a group of its own, also needs room in its bank after the lane groups of the
  // source register and a charged lane-0 pop of the same bank.
  logic [1:0]             lane_in_bank;
  logic [1:0]             ret_room;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      ret_free[i] = (src_disp[0] && same_word(ret_head_tag[i], src_bucket[0])) ||
                    (src_disp[1] && same_word(ret_head_tag[i], src_bucket[1]));
      lane_in_bank[i] = src_valid[0] && src_valid[1] && !lane_joins &&
                        bank_of(src_bucket[0]) == head_bank[i] && bank_of(src_bucket[1]) == head_bank[i];
    end
    ret_room[0] = !lane_in_bank[0];
    ret_pop[0] = ret_head_valid[0] && (ret_free[0] || (ret_room[0] && pop_one_ok[head_bank[0]]));
    ret_charged[0] = ret_pop[0] && !ret_free[0];
    if (ret_pop[0] && same_word(ret_head_tag[1], ret_head_tag[0])) begin
      ret_free[1] = 1'b1;
    end
    if (ret_charged[0] && head_bank[1] == head_bank[0]) begin
      ret_room[1] = !(src_valid[0] && bank_of(src_bucket[0]) == head_bank[1]) &&
                    !(src_valid[1] && !lane_joins && bank_of(src_bucket[1]) == head_bank[1]);
      ret_pop[1] = ret_head_valid[1] && (ret_free[1] || (ret_room[1] && pop_two_ok[head_bank[1]]));
    end else begin
      ret_room[1] = !lane_in_bank[1];
      ret_pop[1] = ret_head_valid[1] && (ret_free[1] || (ret_room[1] && pop_one_ok[head_bank[1]]));
    end
    ret_charged[1] = ret_pop[1] && !ret_free[1];
  end

  // free credits per bank
  logic [BANKS-1:0][CREDIT_W-1:0] free_credits;
  logic [BANKS-1:0][CREDIT_W-1:0] free_next;
  logic [BANKS-1:0]               credit_issue;
  logic [BANKS-1:0][1:0]          credit_merge;

  // Returns and debits are counted apart. The next count and each level check are formed for every
  // debit count in parallel and the debit count picks the answer, so the take decode stays off the
  // adders.
  localparam int CREDIT_LEVELS = 4;
  localparam int LEVEL_VALUE [CREDIT_LEVELS] = '{OPEN_LEVEL, SPARE_LEVEL, POP_ONE_LEVEL, POP_TWO_LEVEL};

  logic [BANKS-1:0][CREDIT_W:0]             credit_base;
  logic [BANKS-1:0][2:0]                    credit_spent;
  logic [BANKS-1:0][CREDIT_LEVELS-1:0]      level_met;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      logic [3:0] gained;
      gained = 4'(credit_issue[k]) + 4'(credit_merge[k]) +
               4'(lane_joins && bank_of(src_bucket[1]) == BANK_W'(k)) +
               4'(give_valid[0] && give_bank[0] == BANK_W'(k)) +
               4'(give_valid[1] && give_bank[1] == BANK_W'(k));
      credit_base[k] = (CREDIT_W+1)'(free_credits[k]) + (CREDIT_W+1)'(gained);
      credit_spent[k] = 3'(ret_charged[0] && head_bank[0] == BANK_W'(k)) +
                        3'(ret_charged[1] && head_bank[1] == BANK_W'(k)) +
                        3'(take_valid[0] && take_bank[0] == BANK_W'(k)) +
                        3'(take_valid[1] && take_bank[1] == BANK_W'(k)) +
                        3'(take_valid[2] && take_bank[2] == BANK_W'(k)) +
                        3'(take_valid[3] && take_bank[3] == BANK_W'(k));
      begin
        logic [7:0][CREDIT_W-1:0] left;
        for (int n = 0; n < 8; n++) begin
          left[n] = CREDIT_W'(credit_base[k] - (CREDIT_W+1)'(n));
        end
        free_next[k] = left[credit_spent[k]];
      end
      for (int v = 0; v < CREDIT_LEVELS; v++) begin
        logic [7:0] met;
        for (int n = 0; n < 8; n++) begin
          met[n] = credit_base[k] >= (CREDIT_W+1)'(LEVEL_VALUE[v] + n);
        end
        level_met[k][v] = met[credit_spent[k]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_credits <= {BANKS{CREDIT_W'(BANK_QUEUE_DEPTH)}};
      banks_open <= 1'b0;
      bank_spare <= '0;
      pop_one_ok <= '0;
      pop_two_ok <= '0;
    end else begin
      logic all_open;
      all_open = 1'b1;
      for (int k = 0; k < BANKS; k++) begin
        free_credits[k] <= free_next[k];
        all_open = all_open && level_met[k][0];
        bank_spare[k] <= level_met[k][1];
        pop_one_ok[k] <= level_met[k][2];
        pop_two_ok[k] <= level_met[k][3];
      end
      banks_open <= all_open;
    end
  end

  // merge by word
  // Sources in order: lane 0, lane 1, retire head 0, retire head 1. The first counted source of a
  // word leads the group and carries every member's deltas. A probe is a group of its own.
  logic [3:0]                  grp_src_valid;
  logic [3:0]                  grp_src_probe;
  logic [3:0][BUCKET_W-1:0]    grp_src_bucket;
  logic [3:0]                  lead;
  logic [3:0][1:0]             lead_disp0;
  logic [3:0][1:0]             lead_ret0;
  logic [3:0][1:0]             lead_disp1;
  logic [3:0][1:0]             lead_ret1;

  assign grp_src_valid = {ret_pop, src_valid};
  assign grp_src_probe = {2'b00, src_probe};
  assign grp_src_bucket = {ret_head_tag[1], ret_head_tag[0], src_bucket[1], src_bucket[0]};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic counted;
      counted = grp_src_valid[s] && !grp_src_probe[s];
      lead[s] = grp_src_valid[s];
      for (int e = 0; e < s; e++) begin
        if (counted && grp_src_valid[e] && !grp_src_probe[e] && same_word(grp_src_bucket[e], grp_src_bucket[s])) begin
          lead[s] = 1'b0;
        end
      end
      lead_disp0[s] = '0;
      lead_ret0[s] = '0;
      lead_disp1[s] = '0;
      lead_ret1[s] = '0;
      for (int m = s; m < 4; m++) begin
        if (counted && grp_src_valid[m] && !grp_src_probe[m] && same_word(grp_src_bucket[m], grp_src_bucket[s])) begin
          if (m < 2) begin
            lead_disp0[s] = lead_disp0[s] + 2'(!grp_src_bucket[m][0]);
            lead_disp1[s] = lead_disp1[s] + 2'(grp_src_bucket[m][0]);
          end else begin
            lead_ret0[s] = lead_ret0[s] + 2'(!grp_src_bucket[m][0]);
            lead_ret1[s] = lead_ret1[s] + 2'(grp_src_bucket[m][0]);
          end
        end
      end
    end
  end

  // group registers
  // The valid bits are kept per bank and the payload once per four banks, to keep the fan-out of
  // each register low.
  localparam int QUADS = BANKS / 4;

  logic [BANKS-1:0][3:0]                  grp_valid;
  logic [QUADS-1:0][3:0][BANK_ADDR_W-1:0] grp_addr;
  logic [QUADS-1:0][3:0][1:0]             grp_disp0;
  logic [QUADS-1:0][3:0][1:0]             grp_ret0;
  logic [QUADS-1:0][3:0][1:0]             grp_disp1;
  logic [QUADS-1:0][3:0][1:0]             grp_ret1;
  logic [QUADS-1:0][3:0]                  grp_probe;
  logic [QUADS-1:0][3:0]                  grp_probe_half;
  logic [QUADS-1:0][3:0][SLOT_ID_W-1:0]   grp_probe_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_valid <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        for (int s = 0; s < 4; s++) begin
          grp_valid[k][s] <= lead[s] && bank_of(grp_src_bucket[s]) == BANK_W'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUADS; q++) begin
      for (int s = 0; s < 4; s++) begin
        grp_addr[q][s] <= bank_addr_of(grp_src_bucket[s]);
        grp_probe[q][s] <= grp_src_probe[s];
        grp_probe_half[q][s] <= grp_src_bucket[s][0];
        grp_probe_slot[q][s] <= (s < 2) ? src_slot[s % 2] : '0;
      end
      grp_disp0[q] <= lead_disp0;
      grp_ret0[q] <= lead_ret0;
      grp_disp1[q] <= lead_disp1;
      grp_ret1[q] <= lead_ret1;
    end
  end

  // probe busy: from the cycle after stage D until the answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_busy <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        logic sent;
        sent = 1'b0;
        for (int i = 0; i < 2; i++) begin
          sent = sent || (evt_valid[i] && evt_probe[i] && bank_of(evt_bucket[i]) == BANK_W'(k));
        end
        probe_busy[k] <= sent || (probe_busy[k] && !ans_valid[k]);
      end
    end
  end

  // sweep request register
  logic                     sweep_q_valid;
  logic [TABLE_ADDR_W-1:0]  sweep_q_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_q_valid <= 1'b0;
    end else begin
      sweep_q_valid <= sweep_req;
    end
  end

  always_ff @(posedge clk) begin
    sweep_q_word <= sweep_word;
  end

  // initialization sweep of the banks
  logic                    init_active;
  logic [BANK_ADDR_W-1:0]  init_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b0;
      init_addr <= '0;
      init_done <= 1'b0;
    end else if (init_start) begin
      init_active <= 1'b1;
      init_addr <= '0;
    end else if (init_active) begin
      init_addr <= init_addr + 1'b1;
      if (&init_addr) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // queues and banks
  logic [BANKS-1:0]                 bank_sweep_valid;
  logic [BANKS-1:0][2*LOAD_W-1:0]   bank_sweep_load;
  logic [BANKS-1:0][1:0]            bank_sat;
  logic [BANKS-1:0][1:0]            bank_underflow;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic                    op_valid;
    logic [BANK_ADDR_W-1:0]  op_addr;
    logic [DELTA_W-1:0]      op_disp0;
    logic [DELTA_W-1:0]      op_ret0;
    logic [DELTA_W-1:0]      op_disp1;
    logic [DELTA_W-1:0]      op_ret1;
    logic                    op_probe;
    logic                    op_probe_half;
    logic [SLOT_ID_W-1:0]    op_probe_slot;
    logic                    op_sweep;
    logic                    sweep_hit;

    assign sweep_hit = sweep_q_valid && sweep_q_word[1:0] == 2'(k >> 2);

    rss_bank_queue #(
      .BANK_ID (k),
      .DEPTH   (BANK_QUEUE_DEPTH),
      .WINDOW  (WINDOW),
      .DELTA_W (DELTA_W)
    ) u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .grp_valid      (grp_valid[k]),
      .grp_addr       (grp_addr[k / 4]),
      .grp_disp0      (grp_disp0[k / 4]),
      .grp_ret0       (grp_ret0[k / 4]),
      .grp_disp1      (grp_disp1[k / 4]),
      .grp_ret1       (grp_ret1[k / 4]),
      .grp_probe      (grp_probe[k / 4]),
      .grp_probe_half (grp_probe_half[k / 4]),
      .grp_probe_slot (grp_probe_slot[k / 4]),
      .sweep_valid    (sweep_hit),
      .sweep_addr     (sweep_q_word[TABLE_ADDR_W-1:2]),
      .op_valid       (op_valid),
      .op_addr        (op_addr),
      .op_disp0       (op_disp0),
      .op_ret0        (op_ret0),
      .op_disp1       (op_disp1),
      .op_ret1        (op_ret1),
      .op_probe       (op_probe),
      .op_probe_half  (op_probe_half),
      .op_probe_slot  (op_probe_slot),
      .op_sweep       (op_sweep),
      .credit_issue   (credit_issue[k]),
      .credit_merge   (credit_merge[k])
    );

    rss_count_bank #(
      .DELTA_W (DELTA_W)
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .init_en       (init_active),
      .init_addr     (init_addr),
      .op_valid      (op_valid),
      .op_addr       (op_addr),
      .op_disp0      (op_disp0),
      .op_ret0       (op_ret0),
      .op_disp1      (op_disp1),
      .op_ret1       (op_ret1),
      .op_probe      (op_probe),
      .op_probe_half (op_probe_half),
      .op_probe_slot (op_probe_slot),
      .op_sweep      (op_sweep),
      .rpt_valid     (rpt_valid[k]),
      .rpt_addr      (rpt_addr[k]),
      .rpt_zero      (rpt_zero[k]),
      .ans_valid     (ans_valid[k]),
      .ans_slot      (ans_slot[k]),
      .ans_count     (ans_count[k]),
      .sweep_valid   (bank_sweep_valid[k]),
      .sweep_load    (bank_sweep_load[k]),
      .sat_hit       (bank_sat[k]),
      .underflow     (bank_underflow[k])
    );
  end

  // sweep results: one answer from each of the four banks of the word, registered here
  logic [3:0] sweep_got;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_got <= '0;
      sweep_done <= 1'b0;
    end else begin
      logic [3:0] got;
      got = sweep_got;
      for (int k = 0; k < BANKS; k++) begin
        if (bank_sweep_valid[k]) begin
          got[k % 4] = 1'b1;
        end
      end
      sweep_done <= &got;
      sweep_got <= (&got) ? 4'b0000 : got;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (bank_sweep_valid[k]) begin
        sweep_load[2 * (k % 4)] <= bank_sweep_load[k][LOAD_W-1:0];
        sweep_load[2 * (k % 4) + 1] <= bank_sweep_load[k][2*LOAD_W-1:LOAD_W];
      end
    end
  end

  // first saturation since reset
  logic saturation_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturation_seen <= 1'b0;
      sat_valid <= 1'b0;
      sat_bucket <= '0;
    end else begin
      sat_valid <= 1'b0;
      if (!saturation_seen && |bank_sat) begin
        saturation_seen <= 1'b1;
        sat_valid <= 1'b1;
        for (int n = 2 * BANKS - 1; n >= 0; n--) begin
          if (bank_sat[n / 2][n % 2]) begin
            sat_bucket <= {rpt_addr[n / 2], BANK_W'(n / 2), 1'(n % 2)};
          end
        end
      end
    end
  end

  // clamped retires this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underflow_inc <= '0;
    end else begin
      logic [5:0] clamps;
      clamps = '0;
      for (int k = 0; k < BANKS; k++) begin
        clamps = clamps + 6'(bank_underflow[k][0]) + 6'(bank_underflow[k][1]);
      end
      underflow_inc <= (clamps > 6'd7) ? 3'd7 : clamps[2:0];
    end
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
      for (int k = 0; k < BANKS; k++) begin
        assert (credit_base[k] >= (CREDIT_W+1)'(credit_spent[k]) &&
                32'(credit_base[k]) - 32'(credit_spent[k]) <= BANK_QUEUE_DEPTH)
          else $error("rss_xbar: bank %0d credits out of range", k);
      end
    end
  end
  /* verilator lint_on PROCASSINIT */
`endif

endmodule
