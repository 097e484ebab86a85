// Epoch rebalancer.
// At each epoch end we sweep the 256 table words: fetch a word's eight queues and sweep its eight
// bucket loads out of the banks, then fold each load into history[queue][epoch mod 4] in R with one
// read and one write. A scan of R then zero-fills queues that got no load and picks the hot and the
// cold queue, which the next sweep uses to choose one bucket of the hot queue to move.
module rss_rebalancer
  import rss_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // control registers
  input  logic                           rebal_en,
  input  logic [EPOCH_W-1:0]             epoch_len,
  input  logic [3:0]                     move_limit,
  input  logic [255:0]                   queue_en,

  // table reads through table maintenance
  output logic                           tm_rd_req,
  output logic [TABLE_ADDR_W-1:0]        tm_rd_word,
  input  logic                           tm_rd_ack,
  input  logic [TABLE_DATA_W-1:0]        tm_rd_data,

  // bank sweeps
  output logic                           sweep_req,
  output logic [TABLE_ADDR_W-1:0]        sweep_word,
  input  logic                           sweep_done,
  input  logic [7:0][LOAD_W-1:0]         sweep_load,

  // move requests to the programming port
  output logic                           reb_req_valid,
  output logic [BUCKET_W-1:0]            reb_req_bucket,
  output logic [QUEUE_W-1:0]             reb_req_queue,
  input  logic                           reb_req_done,
  input  logic                           reb_req_accepted,

  // slot events
  input  logic                           move_release,
  input  logic                           move_abort,
  input  logic [BUCKET_W-1:0]            abort_bucket,
  input  logic                           free_slot,

  // status
  output logic [15:0]                    epoch,
  output logic                           sweep_active,
  output logic                           last_move_valid,
  output logic [BUCKET_W-1:0]            last_move_bucket,
  output logic [QUEUE_W-1:0]             last_move_from,
  output logic [QUEUE_W-1:0]             last_move_to,

  // initialization
  input  logic                           init_start,
  output logic                           init_done
);

  localparam int SCORE_W = HIST_FIELD_W + 2;
  localparam int BAR_ENTRIES = 4;

  typedef enum logic [2:0] {
    PH_IDLE,
    PH_INIT,
    PH_FETCH,
    PH_FOLD,
    PH_SCAN,
    PH_DRAIN,
    PH_COMMIT
  } phase_t;

  // hold-off after a move: programmed, released, a fresh epoch running, that epoch being swept
  typedef enum logic [2:0] {
    HOLD_NONE,
    HOLD_PROGRAMMED,
    HOLD_RELEASED,
    HOLD_FRESH,
    HOLD_SWEPT
  } hold_t;

  phase_t                     phase;
  hold_t                      hold;
  logic [EPOCH_W-1:0]         epoch_cycles;
  logic [1:0]                 field;
  logic [TABLE_ADDR_W-1:0]    word;
  logic [3:0]                 step;
  logic [QUEUE_W-1:0]         scan_queue;
  logic                       table_ready;
  logic                       loads_ready;
  logic [TABLE_DATA_W-1:0]    table_word;
  logic [TABLE_ADDR_W-1:0]    init_addr;
  logic                       epoch_end;
  logic                       epoch_full;

  // history RAM port
  logic                       hist_ce;
  logic                       hist_we;
  logic [TABLE_ADDR_W-1:0]    hist_addr;
  logic [127:0]               hist_wdata;
  logic [127:0]               hist_rdata;

  rss_sram_history u_history (
    .clk   (clk),
    .ce    (hist_ce),
    .we    (hist_we),
    .addr  (hist_addr),
    .wdata (hist_wdata),
    .rdata (hist_rdata)
  );

  // bucket in the fold step
  logic [2:0]             fold_index;
  logic [QUEUE_W-1:0]     fold_queue;
  logic [LOAD_W-1:0]      fold_load;
  logic [BUCKET_W-1:0]    fold_bucket;

  // Byte and field views of the memory words. Variable part-selects are
  // avoided, because one synthesis reading got their writes wrong.
  logic [7:0][QUEUE_W-1:0] table_bytes;

  assign table_bytes = table_word;
  assign fold_index = step[3:1];
  assign fold_queue = table_bytes[fold_index];
  assign fold_load = sweep_load[fold_index];
  assign fold_bucket = {word, fold_index};

  // bucket held for the write step
  logic [QUEUE_W-1:0]     write_queue;
  logic [LOAD_W-1:0]      write_load;
  logic                   write_first;

  // queues folded in this sweep (gated, it changes only in a fold write or at sweep start)
  logic         touched_clear;
  logic         touched_set;
  logic         touched_clk;
  logic [255:0] touched;

  assign touched_clear = epoch_end;
  assign touched_set = phase == PH_FOLD && step[0];

  // The queue of the next bucket is registered a step ahead, so the touched lookup starts from a
  // register. The lookup itself stays in the read step, after the previous write step has set its bit.
  logic [QUEUE_W-1:0] look_queue;
  logic [2:0]         look_index;

  assign look_index = step[3:1] + 3'd1;

  always_ff @(posedge clk) begin
    if (phase == PH_FETCH && tm_rd_ack) begin
      look_queue <= tm_rd_data[QUEUE_W-1:0];
    end else if (phase == PH_FOLD && step[0]) begin
      look_queue <= table_bytes[look_index];
    end
  end

  always_ff @(posedge clk) begin
    write_queue <= fold_queue;
    write_load <= fold_load;
    write_first <= !touched[look_queue];
  end

  rss_clock_gate u_touched_gate (
    .clk     (clk),
    .en      (!rst_n || touched_clear || touched_set),
    .test_en (scan_en),
    .gclk    (touched_clk)
  );

  always_ff @(posedge touched_clk) begin
    if (!rst_n || touched_clear) begin
      touched <= '0;
    end else if (touched_set) begin
      touched[write_queue] <= 1'b1;
    end
  end

  // The scan looks a queue up in its read step and uses the result in its write step, as a mask
  // of the fields that count towards the score.
  logic       scan_touched;
  logic [3:0] scan_keep;

  always_ff @(posedge clk) begin
    scan_touched <= touched[scan_queue];
    scan_keep <= {4{touched[scan_queue]}} | ~(4'b0001 << field);
  end

  // fold value and zero fill
  logic [HIST_FIELD_W-1:0] old_field;
  logic [HIST_FIELD_W:0]   fold_sum;
  logic [HIST_FIELD_W-1:0] fold_value;
  logic [3:0][HIST_FIELD_W-1:0] hist_fields;
  logic [3:0][HIST_FIELD_W-1:0] fold_wdata;
  logic [3:0][HIST_FIELD_W-1:0] zero_wdata;

  assign hist_fields = hist_rdata;

  always_comb begin
    old_field = hist_fields[field];
    fold_sum = (write_first ? '0 : {1'b0, old_field}) + (HIST_FIELD_W+1)'(write_load);
    fold_value = fold_sum[HIST_FIELD_W] ? '1 : fold_sum[HIST_FIELD_W-1:0];
    fold_wdata = hist_fields;
    fold_wdata[field] = fold_value;
    zero_wdata = hist_fields;
    zero_wdata[field] = '0;
  end

  always_comb begin
    hist_ce = 1'b0;
    hist_we = 1'b0;
    hist_addr = fold_queue;
    hist_wdata = fold_wdata;
    case (phase)
      PH_INIT: begin
        hist_ce = 1'b1;
        hist_we = 1'b1;
        hist_addr = init_addr;
        hist_wdata = '0;
      end
      PH_FOLD: begin
        hist_ce = 1'b1;
        hist_we = step[0];
        if (step[0]) begin
          hist_addr = write_queue;
        end
      end
      PH_SCAN: begin
        hist_ce = !step[0] || !scan_touched;
        hist_we = step[0];
        hist_addr = scan_queue;
        hist_wdata = zero_wdata;
      end
      default: ;
    endcase
  end

  // epoch end and sweep sequencing
  // The length compare is registered a cycle early, against EPOCH_LEN - 2, to keep it off the sweep start.
  assign epoch_end = phase == PH_IDLE && init_done && epoch_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_full <= 1'b0;
    end else begin
      epoch_full <= epoch_cycles >= epoch_len - EPOCH_W'(2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PH_IDLE;
      epoch <= '0;
      epoch_cycles <= '0;
      field <= '0;
      word <= '0;
      step <= '0;
      scan_queue <= '0;
      table_ready <= 1'b0;
      loads_ready <= 1'b0;
      tm_rd_req <= 1'b0;
      sweep_req <= 1'b0;
      init_addr <= '0;
      init_done <= 1'b0;
    end else begin
      sweep_req <= 1'b0;
      if (init_done && !(&epoch_cycles)) begin
        epoch_cycles <= epoch_cycles + 1'b1;
      end

      case (phase)
        PH_IDLE: begin
          if (init_start) begin
            phase <= PH_INIT;
            init_addr <= '0;
          end else if (epoch_end) begin
            phase <= PH_FETCH;
            epoch_cycles <= '0;
            epoch <= epoch + 1'b1;
            field <= epoch[1:0];
            word <= '0;
            tm_rd_req <= 1'b1;
            sweep_req <= 1'b1;
            table_ready <= 1'b0;
            loads_ready <= 1'b0;
          end
        end

        PH_INIT: begin
          init_addr <= init_addr + 1'b1;
          if (&init_addr) begin
            phase <= PH_IDLE;
            init_done <= 1'b1;
          end
        end

        PH_FETCH: begin
          if (tm_rd_ack) begin
            tm_rd_req <= 1'b0;
            table_ready <= 1'b1;
          end
          if (sweep_done) begin
            loads_ready <= 1'b1;
          end
          if ((table_ready || tm_rd_ack) && (loads_ready || sweep_done)) begin
            phase <= PH_FOLD;
            step <= '0;
          end
        end

        PH_FOLD: begin
          step <= step + 1'b1;
          if (&step) begin
            if (&word) begin
              phase <= PH_SCAN;
              scan_queue <= '0;
            end else begin
              phase <= PH_FETCH;
              word <= word + 1'b1;
              tm_rd_req <= 1'b1;
              sweep_req <= 1'b1;
              table_ready <= 1'b0;
              loads_ready <= 1'b0;
            end
          end
        end

        PH_SCAN: begin
          step[0] <= !step[0];
          if (step[0]) begin
            scan_queue <= scan_queue + 1'b1;
            if (&scan_queue) begin
              phase <= PH_DRAIN;
            end
          end
        end

        PH_DRAIN: begin
          phase <= PH_COMMIT;
        end

        PH_COMMIT: begin
          phase <= PH_IDLE;
        end

        default: phase <= PH_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PH_FETCH && tm_rd_ack) begin
      table_word <= tm_rd_data;
    end
  end

  assign tm_rd_word = word;
  assign sweep_word = word;
  assign sweep_active = phase == PH_FETCH || phase == PH_FOLD || phase == PH_SCAN ||
                        phase == PH_DRAIN || phase == PH_COMMIT;

  // scan, stage 1: score of one history word, with this sweep's field zeroed if nothing was folded
  logic                    score_valid;
  logic [SCORE_W-1:0]      score;
  logic [HIST_FIELD_W-1:0] score_last;
  logic [QUEUE_W-1:0]      score_queue;
  logic                    score_enabled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= phase == PH_SCAN && step[0];
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0][HIST_FIELD_W-1:0] fields;
    for (int f = 0; f < 4; f++) begin
      fields[f] = hist_fields[f] & {HIST_FIELD_W{scan_keep[f]}};
    end
    score <= SCORE_W'(fields[0]) + SCORE_W'(fields[1]) + SCORE_W'(fields[2]) + SCORE_W'(fields[3]);
    score_last <= fields[field];
    score_queue <= scan_queue;
    score_enabled <= queue_en[scan_queue];
  end

  // scan, stage 2: running hot and cold (gated, it runs only during the scan)
  logic                    track_clk;
  logic                    next_hot_valid;
  logic [QUEUE_W-1:0]      next_hot_queue;
  logic [SCORE_W-1:0]      next_hot_score;
  logic [HIST_FIELD_W-1:0] next_hot_last;
  logic                    next_cold_valid;
  logic [QUEUE_W-1:0]      next_cold_queue;
  logic [SCORE_W-1:0]      next_cold_score;
  logic [HIST_FIELD_W-1:0] next_cold_last;

  rss_clock_gate u_track_gate (
    .clk     (clk),
    .en      (!rst_n || epoch_end || score_valid),
    .test_en (scan_en),
    .gclk    (track_clk)
  );

  always_ff @(posedge track_clk) begin
    if (!rst_n || epoch_end) begin
      next_hot_valid <= 1'b0;
      next_cold_valid <= 1'b0;
    end else if (score_valid) begin
      if (!next_hot_valid || score > next_hot_score) begin
        next_hot_valid <= 1'b1;
        next_hot_queue <= score_queue;
        next_hot_score <= score;
        next_hot_last <= score_last;
      end
      if (score_enabled && (!next_cold_valid || score < next_cold_score)) begin
        next_cold_valid <= 1'b1;
        next_cold_queue <= score_queue;
        next_cold_score <= score;
        next_cold_last <= score_last;
      end
    end
  end

  // hot and cold of the last scan, used by the next sweep
  logic                    pick_valid;
  logic [QUEUE_W-1:0]      hot_queue;
  logic [QUEUE_W-1:0]      cold_queue;
  logic [HIST_FIELD_W-1:0] half_gap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      hot_queue <= '0;
      cold_queue <= '0;
      half_gap <= '0;
    end else if (phase == PH_COMMIT) begin
      pick_valid <= next_hot_valid && next_cold_valid && next_hot_queue != next_cold_queue;
      hot_queue <= next_hot_queue;
      cold_queue <= next_cold_queue;
      if (next_hot_last > next_cold_last) begin
        half_gap <= (next_hot_last - next_cold_last) >> 1;
      end else begin
        half_gap <= '0;
      end
    end
  end

  // aborted buckets, barred for the next two sweeps
  logic [BAR_ENTRIES-1:0][1:0]          bar_left;
  logic [BAR_ENTRIES-1:0][BUCKET_W-1:0] bar_bucket;
  logic [$clog2(BAR_ENTRIES)-1:0]       bar_next;
  logic                                 fold_barred;

  always_comb begin
    fold_barred = 1'b0;
    for (int n = 0; n < BAR_ENTRIES; n++) begin
      fold_barred = fold_barred || (bar_left[n] != '0 && bar_bucket[n] == fold_bucket);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bar_left <= '0;
      bar_bucket <= '0;
      bar_next <= '0;
    end else begin
      if (epoch_end) begin
        for (int n = 0; n < BAR_ENTRIES; n++) begin
          if (bar_left[n] != '0) begin
            bar_left[n] <= bar_left[n] - 1'b1;
          end
        end
      end
      if (move_abort) begin
        bar_left[bar_next] <= 2'd3;
        bar_bucket[bar_next] <= abort_bucket;
        bar_next <= bar_next + 1'b1;
      end
    end
  end

  // candidate search, one bucket a fold step
  logic                 pick_enable;
  logic [3:0]           moves_this_epoch;
  logic                 move_pending;
  logic                 cand_valid;
  logic [LOAD_W-1:0]    cand_load;
  logic [BUCKET_W-1:0]  cand_bucket;
  logic                 best_valid;
  logic [LOAD_W-1:0]    best_load;
  logic [BUCKET_W-1:0]  best_bucket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_enable <= 1'b0;
      cand_valid <= 1'b0;
      best_valid <= 1'b0;
      cand_load <= '0;
      cand_bucket <= '0;
      best_load <= '0;
      best_bucket <= '0;
    end else begin
      if (epoch_end) begin
        pick_enable <= rebal_en && pick_valid && hold == HOLD_NONE && !move_pending;
        best_valid <= 1'b0;
      end
      cand_valid <= pick_enable && phase == PH_FOLD && !step[0] && fold_queue == hot_queue &&
                    fold_load != '0 && HIST_FIELD_W'(fold_load) <= half_gap && !fold_barred;
      cand_load <= fold_load;
      cand_bucket <= fold_bucket;
      if (cand_valid && (!best_valid || cand_load > best_load)) begin
        best_valid <= 1'b1;
        best_load <= cand_load;
        best_bucket <= cand_bucket;
      end
    end
  end

  // move request
  logic [BUCKET_W-1:0] move_bucket;
  logic [QUEUE_W-1:0]  move_from;
  logic [QUEUE_W-1:0]  move_to;
  logic [3:0]          retry_wait;

  assign reb_req_bucket = move_bucket;
  assign reb_req_queue = move_to;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_pending <= 1'b0;
      move_bucket <= '0;
      move_from <= '0;
      move_to <= '0;
      retry_wait <= '0;
      reb_req_valid <= 1'b0;
      moves_this_epoch <= '0;
      hold <= HOLD_NONE;
      last_move_valid <= 1'b0;
      last_move_bucket <= '0;
      last_move_from <= '0;
      last_move_to <= '0;
    end else begin
      if (retry_wait != '0) begin
        retry_wait <= retry_wait - 1'b1;
      end

      // a move found in this sweep, queues as picked by the previous scan
      if (phase == PH_COMMIT && pick_enable && best_valid) begin
        move_pending <= 1'b1;
        move_bucket <= best_bucket;
        move_from <= hot_queue;
        move_to <= cold_queue;
      end else if (epoch_end && !reb_req_valid) begin
        move_pending <= 1'b0;
      end

      if (reb_req_valid) begin
        if (reb_req_done) begin
          reb_req_valid <= 1'b0;
          if (reb_req_accepted) begin
            move_pending <= 1'b0;
            moves_this_epoch <= moves_this_epoch + 1'b1;
            hold <= HOLD_PROGRAMMED;
            last_move_valid <= 1'b1;
            last_move_bucket <= move_bucket;
            last_move_from <= move_from;
            last_move_to <= move_to;
          end else begin
            retry_wait <= '1;
          end
        end
      end else if (move_pending && rebal_en && free_slot && retry_wait == '0 && hold == HOLD_NONE &&
                   moves_this_epoch < move_limit) begin
        reb_req_valid <= 1'b1;
      end

      if (epoch_end) begin
        moves_this_epoch <= '0;
      end

      case (hold)
        HOLD_PROGRAMMED: begin
          if (move_release || (move_abort && abort_bucket == last_move_bucket)) begin
            hold <= HOLD_RELEASED;
          end
        end
        HOLD_RELEASED: begin
          if (epoch_end) begin
            hold <= HOLD_FRESH;
          end
        end
        HOLD_FRESH: begin
          if (epoch_end) begin
            hold <= HOLD_SWEPT;
          end
        end
        HOLD_SWEPT: begin
          if (phase == PH_COMMIT) begin
            hold <= HOLD_NONE;
          end
        end
        default: ;
      endcase
    end
  end

endmodule
