// rss top level: flow spreading and bucket migration
module rss
  import rss_pkg::*;
#(
  parameter int DRAIN_SLOTS = 4
) (
  input  logic               core_clk,
  input  logic               core_rst_n,

  // parser
  input  logic [1:0]         parse_valid,
  input  logic [HASH_W-1:0]  parse_hash0,
  input  logic [HASH_W-1:0]  parse_hash1,
  input  logic [DESC_W-1:0]  parse_desc0,
  input  logic [DESC_W-1:0]  parse_desc1,
  output logic               parse_ready,

  // queue manager
  output logic [1:0]         qm_disp_valid,
  output logic [WORD_W-1:0]  qm_disp_word0,
  output logic [WORD_W-1:0]  qm_disp_word1,
  input  logic [1:0]         qm_disp_credit,
  input  logic [1:0]         qm_retire_valid,
  input  logic [BUCKET_W-1:0] qm_retire_tag0,
  input  logic [BUCKET_W-1:0] qm_retire_tag1,
  output logic [1:0]         qm_retire_credit,
  output logic               qm_link_up,

  // APB
  input  logic               apb_pclk,
  input  logic               apb_presetn,
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [11:0]        apb_paddr,
  input  logic [31:0]        apb_pwdata,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,
  output logic               irq,

  // scan
  input  logic               scan_en,
  input  logic               scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]        scan_out
);

  localparam int S = DRAIN_SLOTS;

  // ---------------------------------------------------------------------
  // resets

  logic core_rst_sync_n;
  logic apb_rst_sync_n;

  rss_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  rss_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  // ---------------------------------------------------------------------
  // nets

  // ingress
  logic                       ready_reg;
  logic                       init_start;
  logic                       init_done;
  logic                       link_up;
  logic [1:0]                 a_valid;
  logic [1:0][BUCKET_W-1:0]   a_bucket;
  logic [1:0][DESC_W-1:0]     a_desc;
  logic [1:0]                 accept_take_valid;
  logic [1:0][BANK_W-1:0]     accept_take_bank;
  logic                       replay_slot_free;
  logic [1:0]                 replay_credit;

  // lanes
  logic [1:0][TABLE_DATA_W-1:0] table_rdata;
  logic [1:0][S-1:0]          t_match;
  logic [1:0][S-1:0]          q_match;
  logic [1:0]                 q_replay_valid;
  logic [1:0][SLOT_ID_W-1:0]  q_replay_slot;
  logic [1:0]                 q_valid;
  logic [1:0]                 q_park;
  logic [1:0][SLOT_ID_W-1:0]  q_park_slot;
  logic [1:0][BUCKET_W-1:0]   q_bucket;
  logic [1:0][QUEUE_W-1:0]    q_queue;
  logic [1:0][DESC_W-1:0]     q_desc;

  // dispatch
  logic [1:0]                 evt_valid;
  logic [1:0]                 evt_probe;
  logic [1:0][BUCKET_W-1:0]   evt_bucket;
  logic [1:0][SLOT_ID_W-1:0]  evt_slot;
  logic [1:0]                 d_park;
  logic [1:0][DESC_W-1:0]     d_desc;
  logic [1:0][QUEUE_W-1:0]    d_queue;
  logic [1:0]                 give_valid;
  logic [1:0][BANK_W-1:0]     give_bank;
  logic [1:0]                 disp_valid;
  logic [1:0][WORD_W-1:0]     disp_word;
  logic                       probe_valid;
  logic [BUCKET_W-1:0]        probe_bucket;
  logic [SLOT_ID_W-1:0]       probe_slot;
  logic                       probe_taken;

  // hold
  logic [S-1:0]               list_empty;
  logic [S-1:0]               replay_at_t;
  logic [1:0]                 replay_take;
  logic [BANK_W-1:0]          replay_bank;
  logic [1:0]                 rp_valid;
  logic [1:0][DESC_W-1:0]     rp_desc;
  logic [1:0][QUEUE_W-1:0]    rp_queue;
  logic [BUCKET_W-1:0]        rp_bucket;
  logic [SLOT_ID_W-1:0]       rp_slot;
  logic                       pool_low;
  logic                       pool_room;
  logic                       pool_ok;

  // slots
  logic [S-1:0]               slot_active;
  logic [S-1:0]               slot_replaying;
  logic [S-1:0]               slot_aborting;
  logic [S-1:0]               slot_release;
  logic [S-1:0][BUCKET_W-1:0] slot_bucket;
  logic [S-1:0][QUEUE_W-1:0]  slot_queue;
  logic [S-1:0][2:0]          slot_state;
  logic [S-1:0]               grant;
  logic [BUCKET_W-1:0]        grant_bucket;
  logic [SLOT_ID_W:0]         busy_slots;
  logic                       replay_hold;
  logic                       probe_bubble;
  logic                       free_slot;
  logic [SLOT_ID_W:0]         moves_done;
  logic [SLOT_ID_W:0]         aborts_done;
  logic                       move_release;
  logic                       move_abort;
  logic [BUCKET_W-1:0]        abort_bucket;
  logic                       flip_req;
  logic [SLOT_ID_W-1:0]       flip_slot;
  logic [BUCKET_W-1:0]        flip_bucket;
  logic [QUEUE_W-1:0]         flip_queue;
  logic                       flip_done;
  logic [SLOT_ID_W-1:0]       flip_done_slot;

  // table maintenance
  logic                       table_init_done;
  logic                       tm_want;
  logic                       tm_rmw;
  logic                       tm_write_next;
  logic                       tm_grant;
  logic                       tm_own;
  logic                       tm_we;
  logic [TABLE_ADDR_W-1:0]    tm_addr;
  logic [1:0][TABLE_DATA_W-1:0] tm_wdata;

  // crossbar and banks
  logic                       banks_open;
  logic [BANKS-1:0]           bank_spare;
  logic [1:0]                 retire_credit;
  logic [BANKS-1:0]                   rpt_valid;
  logic [BANKS-1:0][BANK_ADDR_W-1:0]  rpt_addr;
  logic [BANKS-1:0][1:0]              rpt_zero;
  logic [BANKS-1:0]                   ans_valid;
  logic [BANKS-1:0][SLOT_ID_W-1:0]    ans_slot;
  logic [BANKS-1:0][COUNT_W-1:0]      ans_count;
  logic [BANKS-1:0]                   probe_busy;
  logic                       sweep_req;
  logic [TABLE_ADDR_W-1:0]    sweep_word;
  logic                       sweep_done;
  logic [7:0][LOAD_W-1:0]     sweep_load;
  logic                       banks_init_done;
  logic [2:0]                 underflow_inc;
  logic                       sat_valid;
  logic [BUCKET_W-1:0]        sat_bucket_first;

  // rebalancer
  logic                       history_init_done;
  logic                       tm_rd_req;
  logic [TABLE_ADDR_W-1:0]    tm_rd_word;
  logic                       tm_rd_ack;
  logic [TABLE_DATA_W-1:0]    tm_rd_data;
  logic                       reb_req_valid;
  logic [BUCKET_W-1:0]        reb_req_bucket;
  logic [QUEUE_W-1:0]         reb_req_queue;
  logic                       reb_req_done;
  logic                       reb_req_accepted;
  logic [15:0]                epoch;
  logic                       last_move_valid;
  logic [BUCKET_W-1:0]        last_move_bucket;
  logic [QUEUE_W-1:0]         last_move_from;
  logic [QUEUE_W-1:0]         last_move_to;

  // registers
  logic                       rebal_en;
  logic [EPOCH_W-1:0]         epoch_len;
  logic [3:0]                 move_limit;
  logic [255:0]               queue_en;
  logic                       sat_recorded;
  logic [BUCKET_W-1:0]        sat_bucket;
  logic                       irq_core;
  logic                       move_req;
  logic [BUCKET_W-1:0]        move_bucket;
  logic [QUEUE_W-1:0]         move_queue;
  logic                       move_done;
  logic                       move_accepted;
  logic [SLOT_ID_W-1:0]       move_slot;
  logic                       tbl_req;
  logic                       tbl_write;
  logic [BUCKET_W-1:0]        tbl_bucket;
  logic [QUEUE_W-1:0]         tbl_wqueue;
  logic                       tbl_done;
  logic                       tbl_refused;
  logic [QUEUE_W-1:0]         tbl_rqueue;

  // APB crossing
  logic                       bridge_req;
  logic                       bridge_write;
  logic [11:0]                bridge_addr;
  logic [31:0]                bridge_wdata;
  logic                       target_ack;
  logic [31:0]                target_rdata;
  logic                       target_slverr;
  logic                       reg_valid;
  logic                       reg_write;
  logic [11:0]                reg_addr;
  logic [31:0]                reg_wdata;
  logic [31:0]                reg_rdata;
  logic                       reg_slverr;
  logic                       reg_done;

  assign init_done = table_init_done && banks_init_done && history_init_done;

  // ---------------------------------------------------------------------
  // ingress

  rss_ingress u_ingress (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .parse_valid      (parse_valid),
    .parse_hash0      (parse_hash0),
    .parse_hash1      (parse_hash1),
    .parse_desc0      (parse_desc0),
    .parse_desc1      (parse_desc1),
    .parse_ready      (ready_reg),
    .qm_disp_credit   (qm_disp_credit),
    .init_done        (init_done),
    .init_start       (init_start),
    .link_up          (link_up),
    .a_valid          (a_valid),
    .a_bucket         (a_bucket),
    .a_desc           (a_desc),
    .take_valid       (accept_take_valid),
    .take_bank        (accept_take_bank),
    .banks_open       (banks_open),
    .pool_ok          (pool_ok),
    .replay_hold      (replay_hold),
    .probe_bubble     (probe_bubble),
    .tm_want          (tm_want),
    .tm_rmw           (tm_rmw),
    .tm_write_next    (tm_write_next),
    .tm_grant         (tm_grant),
    .replay_slot_free (replay_slot_free),
    .replay_credit    (replay_credit),
    .replay_take      (replay_take),
    .park_return      (d_park)
  );

  // ---------------------------------------------------------------------
  // lanes

  for (genvar i = 0; i < 2; i++) begin : g_lane
    rss_lane #(
      .DRAIN_SLOTS (S)
    ) u_lane (
      .clk            (core_clk),
      .rst_n          (core_rst_sync_n),
      .a_valid        (a_valid[i]),
      .a_bucket       (a_bucket[i]),
      .a_desc         (a_desc[i]),
      .slot_active    (slot_active),
      .slot_bucket    (slot_bucket),
      .grant          (grant),
      .grant_bucket   (grant_bucket),
      .rp_valid       (rp_valid[i]),
      .rp_desc        (rp_desc[i]),
      .rp_queue       (rp_queue[i]),
      .rp_bucket      (rp_bucket),
      .rp_slot        (rp_slot),
      .tm_own         (tm_own),
      .tm_we          (tm_we),
      .tm_addr        (tm_addr),
      .tm_wdata       (tm_wdata[i]),
      .table_rdata    (table_rdata[i]),
      .t_match        (t_match[i]),
      .q_match        (q_match[i]),
      .q_replay_valid (q_replay_valid[i]),
      .q_replay_slot  (q_replay_slot[i]),
      .q_valid        (q_valid[i]),
      .q_park         (q_park[i]),
      .q_park_slot    (q_park_slot[i]),
      .q_bucket       (q_bucket[i]),
      .q_queue        (q_queue[i]),
      .q_desc         (q_desc[i])
    );
  end

  // ---------------------------------------------------------------------
  // dispatch output

  rss_dispatch u_dispatch (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .q_valid        (q_valid),
    .q_park         (q_park),
    .q_park_slot    (q_park_slot),
    .q_bucket       (q_bucket),
    .q_queue        (q_queue),
    .q_desc         (q_desc),
    .probe_valid    (probe_valid),
    .probe_bucket   (probe_bucket),
    .probe_slot     (probe_slot),
    .probe_taken    (probe_taken),
    .evt_valid      (evt_valid),
    .evt_probe      (evt_probe),
    .evt_bucket     (evt_bucket),
    .evt_slot       (evt_slot),
    .d_park         (d_park),
    .d_desc         (d_desc),
    .d_queue        (d_queue),
    .give_valid     (give_valid),
    .give_bank      (give_bank),
    .qm_disp_credit (qm_disp_credit),
    .disp_valid     (disp_valid),
    .disp_word      (disp_word)
  );

  // ---------------------------------------------------------------------
  // hold buffer

  rss_hold #(
    .DRAIN_SLOTS (S)
  ) u_hold (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .q_park           (q_park),
    .q_park_slot      (q_park_slot),
    .d_park           (d_park),
    .d_desc           (d_desc),
    .d_queue          (d_queue),
    .slot_active      (slot_active),
    .slot_replaying   (slot_replaying),
    .slot_aborting    (slot_aborting),
    .slot_release     (slot_release),
    .slot_bucket      (slot_bucket),
    .slot_queue       (slot_queue),
    .list_empty       (list_empty),
    .replay_in_flight (replay_at_t),
    .replay_slot_free (replay_slot_free),
    .replay_credit    (replay_credit),
    .bank_spare       (bank_spare),
    .replay_take      (replay_take),
    .replay_bank      (replay_bank),
    .rp_valid         (rp_valid),
    .rp_desc          (rp_desc),
    .rp_queue         (rp_queue),
    .rp_bucket        (rp_bucket),
    .rp_slot          (rp_slot),
    .busy_slots       (busy_slots),
    .pool_low         (pool_low),
    .pool_room        (pool_room),
    .pool_ok          (pool_ok)
  );

  // ---------------------------------------------------------------------
  // drain slots and programming port

  rss_slots #(
    .DRAIN_SLOTS (S)
  ) u_slots (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .apb_req_valid    (move_req),
    .apb_req_bucket   (move_bucket),
    .apb_req_queue    (move_queue),
    .apb_req_done     (move_done),
    .apb_req_accepted (move_accepted),
    .apb_req_slot     (move_slot),
    .reb_req_valid    (reb_req_valid),
    .reb_req_bucket   (reb_req_bucket),
    .reb_req_queue    (reb_req_queue),
    .reb_req_done     (reb_req_done),
    .reb_req_accepted (reb_req_accepted),
    .sat_recorded     (sat_recorded),
    .sat_bucket       (sat_bucket),
    .pool_room        (pool_room),
    .probe_busy       (probe_busy),
    .ans_valid        (ans_valid),
    .ans_slot         (ans_slot),
    .ans_count        (ans_count),
    .rpt_valid        (rpt_valid),
    .rpt_addr         (rpt_addr),
    .rpt_zero         (rpt_zero),
    .pool_low         (pool_low),
    .list_empty       (list_empty),
    .replay_at_t      (replay_at_t),
    .t_match          (t_match),
    .q_match          (q_match),
    .q_replay_valid   (q_replay_valid),
    .q_replay_slot    (q_replay_slot),
    .probe_valid      (probe_valid),
    .probe_bucket     (probe_bucket),
    .probe_slot       (probe_slot),
    .probe_taken      (probe_taken),
    .flip_req         (flip_req),
    .flip_slot        (flip_slot),
    .flip_bucket      (flip_bucket),
    .flip_queue       (flip_queue),
    .flip_done        (flip_done),
    .flip_done_slot   (flip_done_slot),
    .slot_active      (slot_active),
    .slot_replaying   (slot_replaying),
    .slot_aborting    (slot_aborting),
    .slot_release     (slot_release),
    .slot_bucket      (slot_bucket),
    .slot_queue       (slot_queue),
    .slot_state       (slot_state),
    .grant            (grant),
    .grant_bucket     (grant_bucket),
    .busy_slots       (busy_slots),
    .replay_hold      (replay_hold),
    .probe_bubble     (probe_bubble),
    .free_slot        (free_slot),
    .moves_done       (moves_done),
    .aborts_done      (aborts_done),
    .move_release     (move_release),
    .move_abort       (move_abort),
    .abort_bucket     (abort_bucket)
  );

  // ---------------------------------------------------------------------
  // table maintenance

  rss_table_maint #(
    .DRAIN_SLOTS (S)
  ) u_table_maint (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .init_start     (init_start),
    .init_done      (table_init_done),
    .flip_req       (flip_req),
    .flip_slot      (flip_slot),
    .flip_bucket    (flip_bucket),
    .flip_queue     (flip_queue),
    .flip_done      (flip_done),
    .flip_done_slot (flip_done_slot),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_bucket     (tbl_bucket),
    .tbl_wqueue     (tbl_wqueue),
    .tbl_done       (tbl_done),
    .tbl_refused    (tbl_refused),
    .tbl_rqueue     (tbl_rqueue),
    .reb_rd_req     (tm_rd_req),
    .reb_rd_word    (tm_rd_word),
    .reb_rd_ack     (tm_rd_ack),
    .reb_rd_data    (tm_rd_data),
    .slot_active    (slot_active),
    .slot_bucket    (slot_bucket),
    .tm_want        (tm_want),
    .tm_rmw         (tm_rmw),
    .tm_write_next  (tm_write_next),
    .tm_grant       (tm_grant),
    .tm_own         (tm_own),
    .tm_we          (tm_we),
    .tm_addr        (tm_addr),
    .tm_wdata       (tm_wdata),
    .table_rdata    (table_rdata)
  );

  // ---------------------------------------------------------------------
  // crossbar and counter banks

  rss_xbar u_xbar (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .qm_retire_valid (qm_retire_valid),
    .qm_retire_tag0  (qm_retire_tag0),
    .qm_retire_tag1  (qm_retire_tag1),
    .link_up         (link_up),
    .retire_credit   (retire_credit),
    .evt_valid       (evt_valid),
    .evt_probe       (evt_probe),
    .evt_bucket      (evt_bucket),
    .evt_slot        (evt_slot),
    .take_valid      ({replay_take, accept_take_valid}),
    .take_bank       ({replay_bank, replay_bank, accept_take_bank}),
    .give_valid      (give_valid),
    .give_bank       (give_bank),
    .banks_open      (banks_open),
    .bank_spare      (bank_spare),
    .rpt_valid       (rpt_valid),
    .rpt_addr        (rpt_addr),
    .rpt_zero        (rpt_zero),
    .ans_valid       (ans_valid),
    .ans_slot        (ans_slot),
    .ans_count       (ans_count),
    .probe_busy      (probe_busy),
    .sweep_req       (sweep_req),
    .sweep_word      (sweep_word),
    .sweep_done      (sweep_done),
    .sweep_load      (sweep_load),
    .init_start      (init_start),
    .init_done       (banks_init_done),
    .underflow_inc   (underflow_inc),
    .sat_valid       (sat_valid),
    .sat_bucket      (sat_bucket_first)
  );

  // ---------------------------------------------------------------------
  // rebalancer

  rss_rebalancer u_rebalancer (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .rebal_en         (rebal_en),
    .epoch_len        (epoch_len),
    .move_limit       (move_limit),
    .queue_en         (queue_en),
    .tm_rd_req        (tm_rd_req),
    .tm_rd_word       (tm_rd_word),
    .tm_rd_ack        (tm_rd_ack),
    .tm_rd_data       (tm_rd_data),
    .sweep_req        (sweep_req),
    .sweep_word       (sweep_word),
    .sweep_done       (sweep_done),
    .sweep_load       (sweep_load),
    .reb_req_valid    (reb_req_valid),
    .reb_req_bucket   (reb_req_bucket),
    .reb_req_queue    (reb_req_queue),
    .reb_req_done     (reb_req_done),
    .reb_req_accepted (reb_req_accepted),
    .move_release     (move_release),
    .move_abort       (move_abort),
    .abort_bucket     (abort_bucket),
    .free_slot        (free_slot),
    .epoch            (epoch),
    /* verilator lint_off PINCONNECTEMPTY */
    .sweep_active     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .last_move_valid  (last_move_valid),
    .last_move_bucket (last_move_bucket),
    .last_move_from   (last_move_from),
    .last_move_to     (last_move_to),
    .init_start       (init_start),
    .init_done        (history_init_done)
  );

  // ---------------------------------------------------------------------
  // registers and the APB crossing

  rss_regs #(
    .DRAIN_SLOTS (S)
  ) u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_slverr       (reg_slverr),
    .reg_done         (reg_done),
    .init_done        (link_up),
    .rebal_en         (rebal_en),
    .epoch_len        (epoch_len),
    .move_limit       (move_limit),
    .queue_en         (queue_en),
    .epoch            (epoch),
    .busy_slots       (busy_slots),
    .underflow_inc    (underflow_inc),
    .sat_valid        (sat_valid),
    .sat_bucket_in    (sat_bucket_first),
    .moves_done       (moves_done),
    .aborts_done      (aborts_done),
    .sat_recorded     (sat_recorded),
    .sat_bucket       (sat_bucket),
    .irq_core         (irq_core),
    .last_move_valid  (last_move_valid),
    .last_move_bucket (last_move_bucket),
    .last_move_from   (last_move_from),
    .last_move_to     (last_move_to),
    .move_req         (move_req),
    .move_bucket      (move_bucket),
    .move_queue       (move_queue),
    .move_done        (move_done),
    .move_accepted    (move_accepted),
    .move_slot        (move_slot),
    .slot_active      (slot_active),
    .slot_state       (slot_state),
    .slot_bucket      (slot_bucket),
    .slot_queue       (slot_queue),
    .tbl_req          (tbl_req),
    .tbl_write        (tbl_write),
    .tbl_bucket       (tbl_bucket),
    .tbl_wqueue       (tbl_wqueue),
    .tbl_done         (tbl_done),
    .tbl_refused      (tbl_refused),
    .tbl_rqueue       (tbl_rqueue)
  );

  rss_apb_target u_apb_target (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .core_ready (link_up),
    .req        (bridge_req),
    .write      (bridge_write),
    .addr       (bridge_addr),
    .wdata      (bridge_wdata),
    .ack        (target_ack),
    .rdata      (target_rdata),
    .slverr     (target_slverr),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_slverr (reg_slverr),
    .reg_done   (reg_done)
  );

  rss_apb_bridge u_apb_bridge (
    .clk        (apb_pclk),
    .rst_n      (apb_rst_sync_n),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .core_ready (link_up),
    .req        (bridge_req),
    .write      (bridge_write),
    .addr       (bridge_addr),
    .wdata      (bridge_wdata),
    .ack        (target_ack),
    .rdata      (target_rdata),
    .slverr     (target_slverr)
  );

  rss_sync #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_sync_n),
    .d     (irq_core),
    .q     (irq)
  );

  // ---------------------------------------------------------------------
  // outputs
  // The transfer grants are ANDed after their registers with the
  // synchronized core reset, so they fall right after the first edge at
  // which that reset is low.

  assign parse_ready = ready_reg && core_rst_sync_n;
  assign qm_disp_valid = disp_valid & {2{core_rst_sync_n}};
  assign qm_disp_word0 = disp_word[0];
  assign qm_disp_word1 = disp_word[1];
  assign qm_retire_credit = retire_credit & {2{core_rst_sync_n}};
  assign qm_link_up = link_up && core_rst_sync_n;

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
