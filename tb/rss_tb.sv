// Self-checking top-level testbench of rss

`timescale 1ns/1ps

module rss_tb;
  import rss_ref_pkg::*;
  import rss_tb_common_pkg::*;
  import rss_parser_pkg::*;
  import rss_scoreboard_pkg::*;
  import rss_qm_pkg::*;

  // clocks
  real period_ns = 1.12;
  logic core_clk = 0;
  logic apb_pclk = 0;
  realtime core_rise_time = 0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_rise_time = $realtime;
      cycle = cycle + 1;
      core_clk = 1;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // the APB clock can be held low between two edges
  bit apb_clock_held = 0;

  initial begin
    #2.3;
    forever begin
      #5 apb_pclk = ~apb_pclk;
      if (!apb_pclk && apb_clock_held)
        wait (!apb_clock_held);
    end
  end

  // ports
  logic core_rst_n = 0;
  logic [1:0] parse_valid = 0;
  logic [31:0] parse_hash0 = 0;
  logic [31:0] parse_hash1 = 0;
  logic [47:0] parse_desc0 = 0;
  logic [47:0] parse_desc1 = 0;
  wire parse_ready;
  wire [1:0] qm_disp_valid;
  wire [66:0] qm_disp_word0;
  wire [66:0] qm_disp_word1;
  logic [1:0] qm_disp_credit = 0;
  logic [1:0] qm_retire_valid = 0;
  logic [10:0] qm_retire_tag0 = 0;
  logic [10:0] qm_retire_tag1 = 0;
  wire [1:0] qm_retire_credit;
  wire qm_link_up;
  logic apb_presetn = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  rss dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .parse_valid(parse_valid),
    .parse_hash0(parse_hash0),
    .parse_hash1(parse_hash1),
    .parse_desc0(parse_desc0),
    .parse_desc1(parse_desc1),
    .parse_ready(parse_ready),
    .qm_disp_valid(qm_disp_valid),
    .qm_disp_word0(qm_disp_word0),
    .qm_disp_word1(qm_disp_word1),
    .qm_disp_credit(qm_disp_credit),
    .qm_retire_valid(qm_retire_valid),
    .qm_retire_tag0(qm_retire_tag0),
    .qm_retire_tag1(qm_retire_tag1),
    .qm_retire_credit(qm_retire_credit),
    .qm_link_up(qm_link_up),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // testbench state
  rss_rng rng;
  rss_parser parser;
  rss_scoreboard sb;
  rss_qm qm;
  string test_name = "workload";
  longint seed = 1;
  longint watchdog_cycles = 200000;
  bit running = 0;

  // statistics kept by the cycle process
  longint accept_count = 0;
  longint ready_low_run = 0;
  longint ready_low_max = 0;
  longint sync_release_cycle = -1;
  bit last_accept_both = 0;
  int underflow_expected = 0;

  // a bucket that changes queue must have retired every earlier word (while queue_change_check is set)
  bit queue_change_check = 0;
  int last_queue[int];
  int queue_changes[int];

  // expected synchronized resets, two flops each
  logic core_sync1 = 1;
  logic core_sync2 = 1;
  logic apb_sync1 = 1;
  logic apb_sync2 = 1;
  int core_reset_edges = 0;
  int apb_reset_edges = 0;
  bit armed = 0;
  bit apb_armed = 0;
  bit in_core_reset = 0;

  always @(posedge core_clk) begin
    core_sync1 <= core_rst_n;
    core_sync2 <= core_sync1;
    if (!core_rst_n && core_reset_edges < 3)
      core_reset_edges <= core_reset_edges + 1;
    if (core_reset_edges >= 3)
      armed <= 1;
    fakeregfile_128x64_check_pkg::judging = armed;
  end

  always @(posedge apb_pclk) begin
    apb_sync1 <= apb_presetn;
    apb_sync2 <= apb_sync1;
    if (!apb_presetn && apb_reset_edges < 3)
      apb_reset_edges <= apb_reset_edges + 1;
    if (apb_reset_edges >= 3)
      apb_armed <= 1;
  end

  // handshake outputs change only right after a rising core_clk edge (C4)
  always @(parse_ready or qm_disp_valid or qm_retire_credit or qm_link_up)
    if (armed && $realtime != core_rise_time)
      rss_report::fail($sformatf("handshake output changed at %0t, away from a core_clk edge (%0t)",
                                 $realtime, core_rise_time));

  // apb_pready stays low while the APB domain is in reset
  always @(negedge apb_pclk)
    if (apb_armed && !apb_sync2 && apb_pready !== 1'b0)
      rss_report::fail("apb_pready high while the APB domain is in reset");

  // port trace for debugging (+trace_from=N +trace_to=M)
  longint trace_from = -1;
  longint trace_to = -1;

  always @(negedge core_clk)
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d: ready %b link %b valid %b hash %h %h desc %h %h | disp %b %h %h credit %b | retire %b %h %h rcredit %b",
               cycle, parse_ready, qm_link_up, parse_valid, parse_hash0, parse_hash1, parse_desc0, parse_desc1,
               qm_disp_valid, qm_disp_word0, qm_disp_word1, qm_disp_credit, qm_retire_valid, qm_retire_tag0,
               qm_retire_tag1, qm_retire_credit);

  // core cycle: sample after the edge, drive for the next one. The work stays in one function because
  // the simulator may reorder statements of an always block around calls into class objects.
  typedef struct packed {
    logic [1:0] valid;
    logic [31:0] hash0;
    logic [31:0] hash1;
    logic [47:0] desc0;
    logic [47:0] desc1;
    logic [1:0] credit;
    logic [1:0] retire_valid;
    logic [10:0] retire_tag0;
    logic [10:0] retire_tag1;
  } drive_t;

  always @(negedge core_clk) begin
    drive_t drive;
    rss_report::cycle = cycle;
    if (armed && running) begin
      core_cycle(drive);
      parse_valid <= drive.valid;
      parse_hash0 <= drive.hash0;
      parse_hash1 <= drive.hash1;
      parse_desc0 <= drive.desc0;
      parse_desc1 <= drive.desc1;
      qm_disp_credit <= drive.credit;
      qm_retire_valid <= drive.retire_valid;
      qm_retire_tag0 <= drive.retire_tag0;
      qm_retire_tag1 <= drive.retire_tag1;
    end
  end

  function automatic void core_cycle(output drive_t drive);
      bit ready;
      rss_parser::offer_t offer;
      logic [25:0] qm_outputs;
      ready = (parse_ready === 1'b1);

      // no transfer is granted while the synchronized reset is low
      if (!core_sync2 && (parse_ready !== 1'b0 || qm_disp_valid !== 2'b00 ||
                          qm_retire_credit !== 2'b00 || qm_link_up !== 1'b0))
        rss_report::fail($sformatf("handshake output high in core reset: ready %b disp %b credit %b link %b",
                                   parse_ready, qm_disp_valid, qm_retire_credit, qm_link_up));
      if (ready && qm_link_up !== 1'b1)
        rss_report::fail("parse_ready high while qm_link_up is low");

      if (!core_sync2 && !in_core_reset) begin
        in_core_reset = 1;
        sb.core_reset();
      end
      if (core_sync2 && in_core_reset) begin
        in_core_reset = 0;
        sync_release_cycle = cycle;
      end

      // link-up follows the initialization sweep
      if (qm_link_up === 1'b1 && !qm.link_was_up && sync_release_cycle >= 0)
        if (cycle - sync_release_cycle < INIT_CYCLES || cycle - sync_release_cycle > 2 * INIT_CYCLES)
          rss_report::fail($sformatf("qm_link_up rose %0d cycles after the reset release", cycle - sync_release_cycle));

      // dispatch lanes, lane 0 first
      for (int lane = 0; lane < 2; lane++)
        if (qm_disp_valid[lane] === 1'b1) begin
          longint serial;
          int queue;
          int bucket;
          if (queue_change_check) begin
            logic [66:0] word = lane == 0 ? qm_disp_word0 : qm_disp_word1;
            int word_bucket = word[66:56];
            int word_queue = word[55:48];
            if (last_queue.exists(word_bucket) && word_queue != last_queue[word_bucket]) begin
              queue_changes[word_bucket] = queue_changes.exists(word_bucket) ? queue_changes[word_bucket] + 1 : 1;
              if (sb.outstanding[word_bucket] != sb.pending_in_flight[word_bucket])
                rss_report::fail($sformatf("bucket %0d went from queue %0d to %0d with %0d earlier words not retired",
                                           word_bucket, last_queue[word_bucket], word_queue,
                                           sb.outstanding[word_bucket] - sb.pending_in_flight[word_bucket]));
            end
            last_queue[word_bucket] = word_queue;
          end
          serial = sb.dispatch(lane, lane == 0 ? qm_disp_word0 : qm_disp_word1, cycle, queue, bucket);
          qm.receive(lane, queue, serial, bucket);
        end

      qm.step(qm_link_up === 1'b1, {qm_retire_credit[1] === 1'b1, qm_retire_credit[0] === 1'b1}, cycle);
      qm_outputs = qm.outputs();

      parser.step(ready);
      offer = parser.offer();
      last_accept_both = 0;
      if (offer.accepted) begin
        if (offer.valid[0]) begin
          sb.accept(offer.serial0, offer.bucket0, offer.desc0, 0, cycle + 1);
          accept_count++;
        end
        if (offer.valid[1]) begin
          sb.accept(offer.serial1, offer.bucket1, offer.desc1, 1, cycle + 1);
          accept_count++;
        end
        last_accept_both = offer.valid == 2'b11;
      end

      if (ready)
        ready_low_run = 0;
      else begin
        ready_low_run++;
        if (ready_low_run > ready_low_max)
          ready_low_max = ready_low_run;
      end

      drive.valid = offer.valid;
      drive.hash0 = offer.hash0;
      drive.hash1 = offer.hash1;
      drive.desc0 = offer.desc0;
      drive.desc1 = offer.desc1;
      {drive.credit, drive.retire_valid, drive.retire_tag1, drive.retire_tag0} = qm_outputs;
  endfunction

  // watchdog
  initial begin
    forever begin
      #1000;
      if (cycle > watchdog_cycles) begin
        rss_report::fail($sformatf("watchdog: run %s exceeded %0d cycles", test_name, watchdog_cycles));
        finish_fail();
      end
      if (rss_report::stop_requested)
        finish_fail();
    end
  end

  task automatic finish_fail();
    $display("BENCH FAIL (%0d errors)", rss_report::errors);
    $finish;
  endtask

  // ---------------------------------------------------------------- waits

  task automatic wait_cycles(longint n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic wait_link_up(longint limit);
    longint start = cycle;
    while (qm_link_up !== 1'b1) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        rss_report::fail("qm_link_up did not rise");
        return;
      end
    end
    wait_cycles(2);
  endtask

  task automatic wait_quiet(int bucket, longint limit);
    longint start = cycle;
    while (sb.outstanding[bucket] != 0) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        rss_report::fail($sformatf("bucket %0d still has %0d descriptors out, %0d of them not dispatched, %0d held by the queue manager",
                                   bucket, sb.outstanding[bucket], sb.pending_in_flight[bucket], qm.held_bucket[bucket]));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------- APB master

  task automatic apb_drive(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, output bit error, output bit completed);
    int waits = 0;
    rdata = 0;
    error = 0;
    completed = 0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge apb_pclk);
    apb_penable = 1;
    while (apb_pready !== 1'b1) begin
      @(negedge apb_pclk);
      waits++;
      if (apb_presetn !== 1'b1) begin
        apb_psel = 0;
        apb_penable = 0;
        return;
      end
      if (waits > 3000) begin
        rss_report::fail($sformatf("APB access to %h never completed", addr));
        apb_psel = 0;
        apb_penable = 0;
        return;
      end
    end
    rdata = apb_prdata;
    error = (apb_pslverr === 1'b1);
    completed = 1;
    @(negedge apb_pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit completed);
    @(negedge apb_pclk);
    apb_drive(write, addr, wdata, rdata, error, completed);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, output bit error);
    bit completed;
    apb_access(0, addr, 0, data, error, completed);
    if (!completed)
      rss_report::fail($sformatf("read of %h did not complete", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit completed;
    apb_access(1, addr, data, unused, error, completed);
    if (!completed)
      rss_report::fail($sformatf("write of %h did not complete", addr));
  endtask

  task automatic reg_set(input logic [11:0] addr, input logic [31:0] data);
    bit error;
    reg_write(addr, data, error);
    if (error)
      rss_report::fail($sformatf("write %h to %h gave pslverr", data, addr));
    else
      sb.regs.write(addr, data);
  endtask

  task automatic reg_get(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    reg_read(addr, data, error);
    if (error)
      rss_report::fail($sformatf("read of %h gave pslverr", addr));
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    reg_get(addr, data);
    if ((data & mask) !== (expected & mask))
      rss_report::fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  task automatic reg_check_model(input logic [11:0] addr);
    logic [31:0] expected;
    if (sb.regs.expected(addr, expected))
      reg_check(addr, expected, 32'hFFFF_FFFF);
  endtask

  task automatic table_read(input int bucket, output int queue);
    logic [31:0] data;
    reg_set(REG_TBL_ADDR, bucket);
    reg_get(REG_TBL_DATA, data);
    if (data[31:8] !== 0)
      rss_report::fail($sformatf("TBL_DATA of bucket %0d reads %h", bucket, data));
    queue = data[7:0];
  endtask

  task automatic table_write(input int bucket, input int queue, output bit error);
    reg_set(REG_TBL_ADDR, bucket);
    reg_write(REG_TBL_DATA, queue, error);
    if (!error)
      sb.table_write(bucket, queue);
  endtask

  task automatic table_check(input int bucket);
    int queue;
    table_read(bucket, queue);
    if (queue != sb.mapping.lookup(bucket))
      rss_report::fail($sformatf("table holds queue %0d for bucket %0d, expected %0d", queue, bucket,
                                 sb.mapping.lookup(bucket)));
  endtask

  task automatic read_status(output int active, output int epoch, output bit init_done);
    logic [31:0] data;
    reg_get(REG_STATUS, data);
    init_done = data[0];
    active = data[15:8];
    epoch = data[31:16];
  endtask

  task automatic read_count(input logic [11:0] addr, output int value);
    logic [31:0] data;
    reg_get(addr, data);
    value = data[15:0];
  endtask

  task automatic read_rebal_last(output bit valid, output int bucket, output int from_queue, output int to_queue);
    logic [31:0] data;
    reg_get(REG_REBAL_LAST, data);
    valid = data[31];
    bucket = data[26:16];
    from_queue = data[15:8];
    to_queue = data[7:0];
  endtask

  // ---------------------------------------------------------------- moves

  task automatic move_request(input int bucket, input int queue, output bit accepted, output int slot);
    bit was_moving = sb.moving[bucket];
    bit error;
    logic [31:0] status;
    sb.move_begin(bucket, queue, cycle);
    reg_write(REG_MOVE, move_word(bucket, queue), error);
    accepted = !error;
    slot = -1;
    reg_get(REG_MOVE_STATUS, status);
    if (status[0] !== accepted || status[1] !== !accepted)
      rss_report::fail($sformatf("MOVE_STATUS %h after a %s MOVE of bucket %0d", status,
                                 accepted ? "accepted" : "refused", bucket));
    if (accepted)
      slot = status[7:4];
    else if (!was_moving)
      sb.move_end(bucket, sb.move_old[bucket], cycle);
  endtask

  task automatic move_wait(input int bucket, input int slot, input longint limit, output int final_queue);
    logic [31:0] data;
    longint start = cycle;
    forever begin
      reg_get(REG_SLOT0 + 4 * slot, data);
      if (data[31] !== 1'b1 || data[26:16] != bucket)
        break;
      if (cycle - start > limit) begin
        rss_report::fail($sformatf("slot %0d still holds bucket %0d after %0d cycles", slot, bucket, cycle - start));
        break;
      end
      wait_cycles(40);
    end
    table_read(bucket, final_queue);
    sb.move_end(bucket, final_queue, cycle);
  endtask

  // full move: returns 1 when the bucket reached the new queue
  task automatic move_bucket(input int bucket, input int queue, input longint limit, output bit moved);
    bit accepted;
    int slot;
    int final_queue;
    move_request(bucket, queue, accepted, slot);
    moved = 0;
    if (!accepted)
      return;
    move_wait(bucket, slot, limit, final_queue);
    moved = (final_queue == queue);
  endtask

  // ---------------------------------------------------------------- resets and run frame

  task automatic init_run();
    core_rst_n = 0;
    apb_presetn = 0;
    running = 1;
    wait_cycles(24);
    @(negedge apb_pclk);
    apb_presetn = 1;
    @(posedge core_clk);
    #0.4;
    core_rst_n = 1;
    wait_link_up(4 * INIT_CYCLES);
  endtask

  // core reset alone, asserted and released between edges
  task automatic core_reset_pulse(int length);
    @(posedge core_clk);
    #0.4;
    core_rst_n = 0;
    wait_cycles(length);
    @(posedge core_clk);
    #0.4;
    core_rst_n = 1;
  endtask

  task automatic quiet_traffic();
    parser.enabled = 0;
    parser.drop_offer();
    parser.forced[0].delete();
    parser.forced[1].delete();
  endtask

  task automatic drain_all(longint limit);
    longint start = cycle;
    quiet_traffic();
    qm.stall_all(0);
    qm.retire_pause = 0;
    qm.credit_pause[0] = 0;
    qm.credit_pause[1] = 0;
    qm.retire_rate[0] = 1024;
    qm.retire_rate[1] = 1024;
    qm.credit_rate[0] = 1024;
    qm.credit_rate[1] = 1024;
    while (sb.records.num() != 0 || qm.held_total != 0) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        rss_report::fail($sformatf("drain: %0d descriptors still out after %0d cycles", sb.records.num(), limit));
        sb.report_missing(8);
        break;
      end
    end
    wait_cycles(64);
  endtask

  task automatic end_checks();
    int active;
    int epoch;
    bit init_done;
    int underflows;
    read_status(active, epoch, init_done);
    if (!init_done || active != 0)
      rss_report::fail($sformatf("at the end STATUS shows init_done %0d and %0d active slots", init_done, active));
    read_count(REG_UNDERFLOW_CNT, underflows);
    if (underflows != underflow_expected)
      rss_report::fail($sformatf("UNDERFLOW_CNT %0d, expected %0d", underflows, underflow_expected));
  endtask

  task automatic print_latency();
    $display("FIGURE dispatch_latency %0d", sb.latency_max);
  endtask

  task automatic finish_run();
    drain_all(40000);
    end_checks();
    $display("hold files: %0d writes and %0d reads checked in %0d files", fakeregfile_128x64_check_pkg::writes,
             fakeregfile_128x64_check_pkg::reads, fakeregfile_128x64_check_pkg::instances);
    if (fakeregfile_128x64_check_pkg::instances != 2)
      rss_report::fail($sformatf("%0d hold files checked, expected 2", fakeregfile_128x64_check_pkg::instances));
    if (sb.rebalancer_aware)
      sb.settle_late();
    else
      print_latency();
    $display("run %s: %0d accepted, %0d dispatched, %0d processed, %0d lost in core resets, %0d cycles",
             test_name, sb.accepted_total, sb.dispatched_total, sb.retired_total, sb.lost_at_reset, cycle);
    if (rss_report::errors == 0)
      $display("BENCH PASS");
    else
      finish_fail();
    $finish;
  endtask

  // ---------------------------------------------------------------- runs

  // ---------------------------------------------------------------- shared pieces of the runs

  // offered rate that holds and then decays per 8192 cycles
  bit schedule_on = 0;
  longint schedule_start = 0;
  longint schedule_hold = 0;
  real schedule_rate = 1.0;
  real schedule_decay = 0.9;

  always @(negedge core_clk)
    if (schedule_on && (cycle % 128) == 0) begin
      real rate;
      rate = schedule_rate;
      if (cycle > schedule_start + schedule_hold)
        rate = schedule_rate * (schedule_decay ** (real'(cycle - schedule_start - schedule_hold) / 8192.0));
      parser.set_rate(int'(rate * 1024.0), int'(rate * 1024.0));
    end

  function automatic int other_queue(int queue, int step);
    int result = (queue + step) % QUEUES;
    if (result == queue)
      result = (queue + 1) % QUEUES;
    return result;
  endfunction

  function automatic int bank_bucket(int bank, int index);
    return ((index >> 1) << 5) | (bank << 1) | (index & 1);
  endfunction

  task automatic enable_only(int queues[$]);
    logic [31:0] words[8];
    foreach (words[j])
      words[j] = 0;
    foreach (queues[i])
      words[queues[i] >> 5][queues[i] & 31] = 1'b1;
    foreach (words[j])
      reg_set(REG_QUEUE_EN0 + 4 * j, words[j]);
  endtask

  task automatic expect_error_bits(logic [2:0] bits);
    reg_check(REG_ERR, bits, 32'h7);
  endtask

  task automatic clear_error_bits();
    bit error;
    reg_write(REG_ERR, 32'h7, error);
    reg_check(REG_ERR, 0, 32'h7);
  endtask

  // a refused MOVE, or one that aborts at its probe, leaves the bucket where it is
  task automatic saturated_move(int bucket);
    bit accepted;
    int slot;
    int final_queue;
    int old_queue = sb.mapping.lookup(bucket);
    int aborts_before;
    int aborts_after;
    read_count(REG_ABORT_CNT, aborts_before);
    move_request(bucket, other_queue(old_queue, 99), accepted, slot);
    if (!accepted) begin
      rss_report::note($sformatf("MOVE of saturated bucket %0d refused", bucket));
      return;
    end
    move_wait(bucket, slot, 20000, final_queue);
    read_count(REG_ABORT_CNT, aborts_after);
    if (final_queue != old_queue || aborts_after != aborts_before + 1)
      rss_report::fail($sformatf("MOVE of saturated bucket %0d: queue %0d (was %0d), aborts %0d -> %0d",
                                 bucket, final_queue, old_queue, aborts_before, aborts_after));
  endtask

  // exactly 4,095 descriptors of the bucket held by the queue manager
  task automatic saturate_bucket(int bucket);
    int queue = sb.mapping.lookup(bucket);
    longint start = cycle;
    qm.stalled[queue] = 1;
    for (int i = 0; i < COUNT_MAX; i++)
      parser.forced[i % 2].push_back(bucket);
    while (qm.held_bucket[bucket] < COUNT_MAX) begin
      wait_cycles(16);
      if (cycle - start > 20000) begin
        rss_report::fail($sformatf("bucket %0d reached only %0d held words", bucket, qm.held_bucket[bucket]));
        return;
      end
    end
    wait_cycles(64);
  endtask

  // the slot count is a sizing parameter: SLOT_i past the last slot is unmapped
  bit slots_known = 0;

  task automatic discover_slots();
    logic [31:0] data;
    bit error;
    if (slots_known)
      return;
    sb.regs.slots = DRAIN_SLOTS_MAX;
    for (int i = DRAIN_SLOTS_MIN; i < DRAIN_SLOTS_MAX; i++) begin
      reg_read(REG_SLOT0 + 4 * i, data, error);
      if (error) begin
        sb.regs.slots = i;
        break;
      end
    end
    slots_known = 1;
    rss_report::note($sformatf("%0d drain slots", sb.regs.slots));
  endtask

  task automatic check_slots_idle();
    discover_slots();
    for (int i = 0; i < sb.regs.slots; i++)
      reg_check(REG_SLOT0 + 4 * i, 0, 32'h8000_0000);
  endtask

  task automatic check_reset_values();
    logic [31:0] value;
    int active;
    int epoch;
    bit init_done;
    discover_slots();
    for (int addr = 0; addr < 12'h110; addr += 4)
      if (addr != REG_STATUS && addr != REG_MOVE && sb.regs.reset_value(addr, value))
        reg_check(addr, value, 32'hFFFF_FFFF);
    read_status(active, epoch, init_done);
    if (!init_done || active != 0)
      rss_report::fail($sformatf("STATUS after reset: init_done %0d, %0d active slots", init_done, active));
  endtask

  // follow the rebalancer through REBAL_LAST and STATUS
  int rebal_moves_seen = 0;
  int rebal_last_bucket = -1;
  int rebal_last_from = -1;
  int rebal_last_to = -1;
  longint rebal_last_cycle = -1;
  int epoch_seen = 0;

  task automatic rebal_observe(longint until_cycle, int interval);
    bit valid;
    int bucket;
    int from_queue;
    int to_queue;
    int active;
    int epoch;
    bit init_done;
    while (cycle < until_cycle) begin
      wait_cycles(interval);
      read_rebal_last(valid, bucket, from_queue, to_queue);
      if (valid && (bucket != rebal_last_bucket || from_queue != rebal_last_from || to_queue != rebal_last_to)) begin
        rebal_moves_seen++;
        rebal_last_bucket = bucket;
        rebal_last_from = from_queue;
        rebal_last_to = to_queue;
        rebal_last_cycle = cycle;
        rss_report::note($sformatf("REBAL_LAST: bucket %0d from queue %0d to queue %0d", bucket, from_queue, to_queue));
      end
      read_status(active, epoch, init_done);
      if (epoch != epoch_seen) begin
        rss_report::note($sformatf("epoch %0d", epoch));
        epoch_seen = epoch;
      end
    end
  endtask

  // ---------------------------------------------------------------- workload

  task automatic run_workload();
    longint start_count;
    longint window = 16384;
    int active;
    int epoch;
    bit init_done;
    watchdog_cycles = 120000;
    init_run();
    parser.enabled = 1;
    parser.set_rate(1024, 1024);

    // throughput with no slot active and long before the first sweep
    wait_cycles(512);
    start_count = accept_count;
    wait_cycles(window);
    $display("FIGURE descriptors_per_cycle %0.4f", real'(accept_count - start_count) / real'(window));

    // migrations and epoch sweeps for the activity
    reg_set(REG_EPOCH_LEN, EPOCH_LEN_MIN);
    for (int i = 0; i < 30; i++) begin
      int bucket = rng.below(BUCKETS);
      int queue = other_queue(sb.mapping.lookup(bucket), 1 + rng.below(255));
      bit moved;
      move_bucket(bucket, queue, 20000, moved);
      if (!moved)
        rss_report::fail($sformatf("workload move of bucket %0d to queue %0d did not complete", bucket, queue));
      wait_cycles(200 + rng.below(400));
    end
    read_status(active, epoch, init_done);
    rss_report::note($sformatf("workload ends in epoch %0d", epoch));
    if (epoch < 2)
      rss_report::fail($sformatf("only %0d epochs ended during the workload", epoch));
  endtask

  // ---------------------------------------------------------------- migration order

  task automatic migration_basic();
    int bucket = 613;
    int old_queue = sb.mapping.lookup(bucket);
    int new_queue = other_queue(old_queue, 77);
    bit accepted;
    int slot;
    int final_queue;
    int active;
    int epoch;
    bit init_done;

    parser.clear_choice();
    parser.add_weight(bucket, 60);
    parser.weight_uniform = 940;
    parser.set_rate(820, 820);
    parser.enabled = 1;
    qm.stalled[old_queue] = 1;
    wait_cycles(300);

    // drain: the old queue holds the bucket's words
    move_request(bucket, new_queue, accepted, slot);
    if (!accepted) begin
      rss_report::fail("MOVE to an idle bucket refused");
      return;
    end
    reg_check(REG_SLOT0 + 4 * slot, 32'h8000_0000 | (32'(bucket) << 16) | new_queue, 32'h87FF_00FF);
    read_status(active, epoch, init_done);
    if (active != 1)
      rss_report::fail($sformatf("STATUS shows %0d active slots during one move", active));
    wait_cycles(400);
    if (sb.parked(bucket, cycle) == 0)
      rss_report::fail("no descriptor parked while the old queue holds the bucket");
    reg_check(REG_SLOT0 + 4 * slot, 32'h8000_0000, 32'h8000_0000);
    table_check(bucket);

    // flip, replay and release once the old queue retires
    qm.stalled[old_queue] = 0;
    move_wait(bucket, slot, 5000, final_queue);
    if (final_queue != new_queue)
      rss_report::fail($sformatf("bucket %0d ended on queue %0d, expected %0d", bucket, final_queue, new_queue));
    reg_check(REG_MOVE_CNT, 1, 32'hFFFF);
    reg_check(REG_ABORT_CNT, 0, 32'hFFFF);
    wait_cycles(500);
  endtask

  // R14: a bucket with most of the traffic
  task automatic migration_hot();
    for (int i = 0; i < 3; i++) begin
      int bucket = 1200 + 37 * i;
      int new_queue = other_queue(sb.mapping.lookup(bucket), 11 + i);
      bit accepted;
      int slot;
      int final_queue;
      longint start;
      parser.clear_choice();
      parser.add_weight(bucket, 850);
      parser.weight_uniform = 150;
      parser.set_rate(1024, 1024);
      wait_cycles(300);
      start = cycle;
      move_request(bucket, new_queue, accepted, slot);
      if (!accepted) begin
        rss_report::fail($sformatf("MOVE of hot bucket %0d refused", bucket));
        continue;
      end
      move_wait(bucket, slot, 20000, final_queue);
      rss_report::note($sformatf("hot bucket %0d released after %0d cycles, on queue %0d", bucket, cycle - start,
                                 final_queue));
      if (final_queue != new_queue)
        rss_report::fail($sformatf("hot bucket %0d did not move (queue %0d)", bucket, final_queue));
      if (cycle - start > 4000)
        rss_report::fail($sformatf("hot bucket %0d held its slot for %0d cycles", bucket, cycle - start));
      wait_cycles(300);
    end
  endtask

  // R4: the old queue never drains, so the slot must abort
  task automatic migration_abort();
    int bucket = 1500;
    int old_queue = sb.mapping.lookup(bucket);
    int new_queue = other_queue(old_queue, 50);
    bit accepted;
    int slot;
    int final_queue;
    int moves_before;
    int aborts_before;
    int moves_after;
    int aborts_after;

    parser.clear_choice();
    parser.add_weight(bucket, 500);
    parser.weight_uniform = 500;
    parser.set_rate(1024, 1024);
    qm.stalled[old_queue] = 1;
    wait_cycles(200);
    read_count(REG_MOVE_CNT, moves_before);
    read_count(REG_ABORT_CNT, aborts_before);
    move_request(bucket, new_queue, accepted, slot);
    if (!accepted) begin
      rss_report::fail("MOVE for the abort case refused");
      return;
    end
    ready_low_max = 0;
    move_wait(bucket, slot, 30000, final_queue);
    read_count(REG_MOVE_CNT, moves_after);
    read_count(REG_ABORT_CNT, aborts_after);
    rss_report::note($sformatf("abort case: bucket on queue %0d, longest acceptance stall %0d cycles",
                               final_queue, ready_low_max));
    if (final_queue != old_queue || aborts_after != aborts_before + 1 || moves_after != moves_before)
      rss_report::fail($sformatf("R4: expected an abort, saw queue %0d, moves %0d -> %0d, aborts %0d -> %0d",
                                 final_queue, moves_before, moves_after, aborts_before, aborts_after));
    if (ready_low_max > 600)
      rss_report::fail($sformatf("R4: acceptance held for %0d cycles", ready_low_max));
    expect_error_bits(ERR_ABORT);
    qm.stalled[old_queue] = 0;
    clear_error_bits();
    wait_cycles(300);
  endtask

  // C2: sweep the pool fill against the flip, so that one case meets the reserve right after it
  task automatic migration_reserve_sweep();
    int moved = 0;
    int aborted = 0;
    int iteration = 0;
    quiet_traffic();
    wait_cycles(200);
    for (int threshold = 150; threshold <= 214; threshold += 2) begin
      int bucket = 1600 + iteration;
      int old_queue = sb.mapping.lookup(bucket);
      int new_queue = other_queue(old_queue, 128);
      bit accepted;
      int slot;
      int final_queue;
      int moves_before;
      int aborts_before;
      int moves_after;
      int aborts_after;
      int peak = 0;
      longint start;
      iteration++;

      qm.stalled[old_queue] = 1;
      for (int i = 0; i < 8; i++) begin
        parser.forced[0].push_back(bucket);
        parser.forced[1].push_back(bucket);
      end
      wait_cycles(40);
      read_count(REG_MOVE_CNT, moves_before);
      read_count(REG_ABORT_CNT, aborts_before);
      move_request(bucket, new_queue, accepted, slot);
      if (!accepted) begin
        rss_report::fail($sformatf("C2 MOVE of bucket %0d refused", bucket));
        qm.stalled[old_queue] = 0;
        continue;
      end

      // only this bucket, both lanes every cycle
      parser.clear_choice();
      parser.round_robin.push_back(bucket);
      parser.set_rate(1024, 1024);
      parser.enabled = 1;
      start = cycle;
      forever begin
        int now_parked = sb.parked(bucket, cycle);
        if (now_parked >= threshold || now_parked + 24 < peak || cycle - start > 1500)
          break;
        if (now_parked > peak)
          peak = now_parked;
        wait_cycles(1);
      end
      qm.stalled[old_queue] = 0;
      wait_cycles(150);
      quiet_traffic();
      parser.clear_choice();

      move_wait(bucket, slot, 5000, final_queue);
      read_count(REG_MOVE_CNT, moves_after);
      read_count(REG_ABORT_CNT, aborts_after);
      if (final_queue == new_queue && moves_after == moves_before + 1 && aborts_after == aborts_before)
        moved++;
      else if (final_queue == old_queue && aborts_after == aborts_before + 1 && moves_after == moves_before)
        aborted++;
      else
        rss_report::fail($sformatf("C2 bucket %0d: queue %0d (old %0d new %0d), moves %0d -> %0d, aborts %0d -> %0d",
                                   bucket, final_queue, old_queue, new_queue, moves_before, moves_after,
                                   aborts_before, aborts_after));
      wait_quiet(bucket, 4000);
    end
    rss_report::note($sformatf("C2 sweep: %0d moves completed, %0d aborted", moved, aborted));
    if (moved == 0 || aborted == 0)
      rss_report::note("C2 sweep did not reach the boundary between abort and completion");
    clear_error_bits();
  endtask

  // The moving bucket comes on lane 1 and then on lane 0 in the next cycle, so each lane-0 descriptor
  // is younger than a lane-1 one that has just parked, and both lanes must park. Each slot in turn
  // takes the move, the lower ones being held by moves that wait for their old queue.
  task automatic migration_lanes();
    int holders[$];
    int holder_slots[$];
    discover_slots();
    quiet_traffic();
    parser.clear_choice();
    for (int s = 0; s < sb.regs.slots; s++) begin
      int bucket = 1419 + 2 * s;
      int holder = 1451 + 2 * s;
      int old_queue = sb.mapping.lookup(bucket);
      int new_queue = other_queue(old_queue, 90);
      bit accepted;
      int slot;
      int final_queue;

      qm.stalled[old_queue] = 1;
      parser.forced[0].push_back(bucket);
      parser.forced[1].push_back(bucket);
      wait_cycles(40);
      move_request(bucket, new_queue, accepted, slot);
      if (!accepted || slot != s) begin
        rss_report::fail($sformatf("MOVE for the alternating lanes: accepted %0d in slot %0d, expected slot %0d",
                                   accepted, slot, s));
        qm.stalled[old_queue] = 0;
        break;
      end

      for (int i = 0; i < 40; i++) begin
        parser.forced[0].push_back(i % 2 == 0 ? -1 : bucket);
        parser.forced[1].push_back(i % 2 == 0 ? bucket : -1);
      end
      wait_cycles(200);
      if (sb.parked(bucket, cycle) != 40)
        rss_report::fail($sformatf("slot %0d: %0d of 40 descriptors parked while the old queue holds the bucket", s,
                                   sb.parked(bucket, cycle)));
      qm.stalled[old_queue] = 0;
      move_wait(bucket, slot, 5000, final_queue);
      if (final_queue != new_queue)
        rss_report::fail($sformatf("bucket %0d ended on queue %0d, expected %0d", bucket, final_queue, new_queue));
      wait_quiet(bucket, 2000);

      // hold this slot for the next round
      if (s + 1 < sb.regs.slots) begin
        qm.stalled[sb.mapping.lookup(holder)] = 1;
        parser.forced[0].push_back(holder);
        wait_cycles(40);
        move_request(holder, other_queue(sb.mapping.lookup(holder), 45), accepted, slot);
        if (!accepted)
          rss_report::fail($sformatf("MOVE of holding bucket %0d refused", holder));
        holders.push_back(holder);
        holder_slots.push_back(slot);
      end
    end

    foreach (holders[i])
      qm.stalled[sb.mapping.lookup(holders[i])] = 0;
    foreach (holders[i]) begin
      int final_queue;
      move_wait(holders[i], holder_slots[i], 5000, final_queue);
      wait_quiet(holders[i], 2000);
    end
  endtask

  // One slot fills the pool. The pool is low when fewer than busy slots + 2 chunks are free, so a
  // list of 29 chunks (at most 232 entries) leaves the move waiting and one of 30 chunks aborts it.
  task automatic migration_pool_count();
    int lengths[2] = '{228, 236};
    quiet_traffic();
    parser.clear_choice();
    foreach (lengths[i]) begin
      int bucket = 1700 + i;
      int old_queue = sb.mapping.lookup(bucket);
      int new_queue = other_queue(old_queue, 64);
      bit accepted;
      bit aborts_expected = lengths[i] > 232;
      int slot;
      int final_queue;
      int moves_before;
      int aborts_before;
      int moves_after;
      int aborts_after;
      int aborts_held;
      logic [31:0] slot_word;

      qm.stalled[old_queue] = 1;
      parser.forced[0].push_back(bucket);
      wait_cycles(40);
      read_count(REG_MOVE_CNT, moves_before);
      read_count(REG_ABORT_CNT, aborts_before);
      move_request(bucket, new_queue, accepted, slot);
      if (!accepted) begin
        rss_report::fail($sformatf("MOVE of bucket %0d for the pool count refused", bucket));
        qm.stalled[old_queue] = 0;
        continue;
      end
      for (int k = 0; k < lengths[i]; k++)
        parser.forced[k % 2].push_back(bucket);
      wait_cycles(lengths[i] / 2 + 300);

      // the old queue still holds its word here
      read_count(REG_ABORT_CNT, aborts_held);
      reg_get(REG_SLOT0 + 4 * slot, slot_word);
      if (aborts_held != aborts_before + aborts_expected)
        rss_report::fail($sformatf("%0d parked descriptors: ABORT_CNT went from %0d to %0d, slot reads %h",
                                   lengths[i], aborts_before, aborts_held, slot_word));
      if (!aborts_expected && slot_word[31:28] != 4'b1001)
        rss_report::fail($sformatf("%0d parked descriptors: slot reads %h, expected DRAIN", lengths[i], slot_word));

      qm.stalled[old_queue] = 0;
      move_wait(bucket, slot, 5000, final_queue);
      read_count(REG_MOVE_CNT, moves_after);
      read_count(REG_ABORT_CNT, aborts_after);
      if (final_queue != (aborts_expected ? old_queue : new_queue) || moves_after != moves_before + !aborts_expected ||
          aborts_after != aborts_before + aborts_expected)
        rss_report::fail($sformatf("%0d parked descriptors: queue %0d (old %0d new %0d), moves %0d -> %0d, aborts %0d -> %0d",
                                   lengths[i], final_queue, old_queue, new_queue, moves_before, moves_after,
                                   aborts_before, aborts_after));
      wait_quiet(bucket, 4000);
    end
    clear_error_bits();
  endtask

  task automatic run_migration();
    watchdog_cycles = 160000;
    init_run();
    migration_basic();
    migration_hot();
    migration_abort();
    migration_reserve_sweep();
    migration_lanes();
    migration_pool_count();
  endtask

  // ---------------------------------------------------------------- release window (C1, R3)

  task automatic run_release();
    int iteration = 0;
    int parked_counts[4] = '{1, 2, 3, 6};
    watchdog_cycles = 200000;
    init_run();
    parser.clear_choice();
    parser.set_rate(100, 100);
    parser.enabled = 1;
    foreach (parked_counts[p])
      for (int offset = 0; offset < 28; offset++) begin
        int bucket = (100 + 9 * iteration) % BUCKETS;
        int old_queue = sb.mapping.lookup(bucket);
        int new_queue = other_queue(old_queue, 1 + iteration % 200);
        bit accepted;
        int slot;
        int final_queue;
        iteration++;
        parser.block(bucket, 1);
        qm.stalled[old_queue] = 1;
        for (int i = 0; i < 2; i++) begin
          parser.forced[0].push_back(bucket);
          parser.forced[1].push_back(bucket);
        end
        wait_cycles(30);
        move_request(bucket, new_queue, accepted, slot);
        if (!accepted) begin
          rss_report::fail($sformatf("release MOVE of bucket %0d refused", bucket));
          qm.stalled[old_queue] = 0;
          continue;
        end
        for (int i = 0; i < parked_counts[p]; i++)
          parser.forced[i % 2].push_back(bucket);
        wait_cycles(30);

        // the old queue retires now; arrivals follow at a swept offset
        qm.stalled[old_queue] = 0;
        wait_cycles(offset);
        parser.forced[offset % 2].push_back(bucket);
        wait_cycles(1);
        parser.forced[(offset + 1) % 2].push_back(bucket);
        wait_cycles(1);
        parser.forced[0].push_back(bucket);
        parser.forced[1].push_back(bucket);
        wait_cycles(60);

        move_wait(bucket, slot, 3000, final_queue);
        if (final_queue != new_queue)
          rss_report::fail($sformatf("release case %0d: bucket %0d on queue %0d, expected %0d", iteration, bucket,
                                     final_queue, new_queue));
        wait_quiet(bucket, 2000);
      end
    reg_check(REG_MOVE_CNT, iteration, 32'hFFFF);
    reg_check(REG_ABORT_CNT, 0, 32'hFFFF);
  endtask

  // ---------------------------------------------------------------- core reset alone (R1, R2, C4)

  task automatic core_reset_after_pair(int length);
    logic [31:0] data;
    bit error;
    bit completed;
    longint start = cycle;
    int rate0 = parser.rate[0];
    int rate1 = parser.rate[1];

    parser.set_rate(1024, 1024);
    do
      @(posedge core_clk);
    while (!last_accept_both && cycle - start < 5000);
    #0.4;
    core_rst_n = 0;
    parser.set_rate(rate0, rate1);

    // accesses while the core is in reset complete at once with an error
    wait_cycles(4);
    reg_read(REG_ID, data, error);
    if (!error || data !== 0)
      rss_report::fail($sformatf("read during core reset: pslverr %0d prdata %h", error, data));
    reg_write(REG_CTRL, 1, error);
    if (!error)
      rss_report::fail("write during core reset completed without pslverr");
    wait_cycles(length);
    @(posedge core_clk);
    #0.4;
    core_rst_n = 1;

    // and during the initialization sweep
    wait_cycles(3);
    reg_read(REG_ID, data, error);
    if (qm_link_up !== 1'b1 && (!error || data !== 0))
      rss_report::fail($sformatf("read during initialization: pslverr %0d prdata %h", error, data));
    wait_link_up(4 * INIT_CYCLES);

    // first access after initialization
    apb_access(0, REG_ID, 0, data, error, completed);
    if (!completed || error || data !== ID_VALUE)
      rss_report::fail($sformatf("first read after core reset: pslverr %0d prdata %h", error, data));
  endtask

  // The bridge raises its request one APB edge before it can see the core go down, and the APB clock
  // then stops until initialization has ended, so the request is still high when the core is ready.
  task automatic core_reset_stale_request();
    int waits = 0;
    bit ended = 0;
    bit error = 0;
    @(negedge apb_pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = REG_IRQ_EN;
    apb_pwdata = 5;
    @(negedge apb_pclk);
    apb_penable = 1;

    // access phase registered at this edge, request raised at the next
    @(posedge apb_pclk);
    #8.5;
    core_rst_n = 0;
    @(posedge apb_pclk);
    apb_clock_held = 1;
    wait_cycles(10);
    @(posedge core_clk);
    #0.4;
    core_rst_n = 1;
    wait_link_up(4 * INIT_CYCLES);
    wait_cycles(20);
    apb_clock_held = 0;

    while (!ended && waits < 32) begin
      @(negedge apb_pclk);
      waits++;
      if (apb_pready === 1'b1) begin
        ended = 1;
        error = (apb_pslverr === 1'b1);
      end
    end
    @(negedge apb_pclk);
    apb_psel = 0;
    apb_penable = 0;
    if (!ended)
      rss_report::fail("APB write held across a core reset did not end within 32 cycles of the clock restart");
    else if (!error)
      rss_report::fail("APB write held across a core reset ended without pslverr");
    reg_check(REG_IRQ_EN, 0, 32'hFFFF_FFFF);
  endtask

  // ports in the first cycle after a core reset ends
  bit first_cycle_watch = 0;
  bit first_link_seen = 0;
  bit first_ready_seen = 0;
  logic [1:0] first_link_credit;
  logic [1:0] first_link_retire;
  logic [1:0] first_ready_valid;

  always @(posedge core_clk)
    if (first_cycle_watch) begin
      if (!first_link_seen && qm_link_up === 1'b1) begin
        first_link_seen = 1;
        first_link_credit = qm_disp_credit;
        first_link_retire = qm_retire_valid;
      end
      if (!first_ready_seen && parse_ready === 1'b1) begin
        first_ready_seen = 1;
        first_ready_valid = parse_valid;
      end
    end

  // R1: the first cycle with qm_link_up high carries a dispatch credit on each lane and a retire of
  // an idle bucket. With a pool of two credits a lane, parse_ready can only rise if the first credit
  // was counted. A pair waits on the parser for the first cycle with parse_ready high.
  task automatic core_reset_first_cycle();
    int pair[2] = '{1101, 1102};
    int idle = 1103;
    int underflows;
    quiet_traffic();
    parser.clear_choice();
    wait_cycles(200);
    qm.pool = 2;
    @(posedge core_clk);
    #0.4;
    core_rst_n = 0;
    wait_cycles(8);
    first_link_seen = 0;
    first_ready_seen = 0;
    first_cycle_watch = 1;
    qm.inject_tag.delete();
    qm.inject_wait = 0;
    qm.inject_tag.push_back(idle);
    parser.forced[0].push_back(pair[0]);
    parser.forced[1].push_back(pair[1]);
    @(posedge core_clk);
    #0.4;
    core_rst_n = 1;
    wait_link_up(4 * INIT_CYCLES);
    wait_cycles(40);
    first_cycle_watch = 0;
    underflow_expected = 1;

    if (!first_link_seen || first_link_credit !== 2'b11 || first_link_retire !== 2'b01)
      rss_report::fail($sformatf("first cycle with qm_link_up high: credit %b retire %b, expected 11 and 01",
                                 first_link_credit, first_link_retire));
    if (!first_ready_seen || first_ready_valid !== 2'b11)
      rss_report::fail($sformatf("first cycle with parse_ready high: seen %0d, parse_valid %b, expected a pair",
                                 first_ready_seen, first_ready_valid));
    foreach (pair[i])
      if (sb.pending_in_flight[pair[i]] != 0)
        rss_report::fail($sformatf("bucket %0d offered in the first ready cycle was not dispatched", pair[i]));
    read_count(REG_UNDERFLOW_CNT, underflows);
    if (underflows != 1)
      rss_report::fail($sformatf("UNDERFLOW_CNT %0d after a retire in the first link-up cycle, expected 1", underflows));
    if (qm.retire_credits[0] != RETIRE_CREDITS)
      rss_report::fail($sformatf("lane 0 holds %0d retire credits after its first retire, expected %0d",
                                 qm.retire_credits[0], RETIRE_CREDITS));
    expect_error_bits(ERR_UNDERFLOW);
    clear_error_bits();

    // full pool again
    qm.pool = DISPATCH_CREDITS_MAX;
    core_reset_pulse(8);
    wait_link_up(4 * INIT_CYCLES);
    underflow_expected = 0;
    wait_cycles(200);
  endtask

  // a write in the first cycle after an APB reset, then a read of the written register
  task automatic apb_reset_first_write(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;
    bit error;
    bit completed;
    @(negedge apb_pclk);
    #1.7;
    apb_presetn = 0;
    repeat (4)
      @(negedge apb_pclk);
    apb_presetn = 1;
    apb_drive(1, addr, value, data, error, completed);
    if (!completed || error)
      rss_report::fail($sformatf("first write after APB reset to %h: completed %0d pslverr %0d", addr, completed, error));
    else
      sb.regs.write(addr, value);
    reg_check_model(addr);
  endtask

  task automatic run_core_reset();
    bit error;
    int bucket = 901;
    int old_queue;
    bit accepted;
    int slot;
    watchdog_cycles = 90000;
    init_run();
    parser.clear_choice();
    parser.set_rate(900, 900);
    parser.enabled = 1;

    // registers away from their reset values
    reg_set(REG_IRQ_EN, 5);
    reg_set(REG_MOVE_LIMIT, 3);
    reg_set(REG_QUEUE_EN0 + 8, 32'h1234_5678);
    reg_set(REG_EPOCH_LEN, 9000);
    parser.block(7, 1);
    wait_quiet(7, 2000);
    table_write(7, 99, error);
    if (error)
      rss_report::fail("table write refused");
    wait_cycles(1500);

    // mid-traffic, right after a pair was taken
    core_reset_after_pair(40);
    check_reset_values();
    table_check(7);
    parser.block(7, 0);
    wait_cycles(1500);

    // mid-migration
    old_queue = sb.mapping.lookup(bucket);
    parser.add_weight(bucket, 300);
    parser.weight_uniform = 700;
    qm.stalled[old_queue] = 1;
    wait_cycles(300);
    move_request(bucket, other_queue(old_queue, 5), accepted, slot);
    if (!accepted)
      rss_report::fail("MOVE before the mid-migration reset refused");
    wait_cycles(300);
    core_reset_after_pair(30);
    qm.stalled[old_queue] = 0;
    check_reset_values();
    check_slots_idle();
    table_check(bucket);
    wait_cycles(1500);

    // reset during the initialization sweep, then short and long pulses
    core_reset_pulse(10);
    wait_cycles(100);
    core_reset_pulse(10);
    wait_link_up(4 * INIT_CYCLES);
    wait_cycles(800);
    core_reset_pulse(3);
    wait_link_up(4 * INIT_CYCLES);
    wait_cycles(800);
    core_reset_pulse(400);
    wait_link_up(4 * INIT_CYCLES);
    check_reset_values();
    wait_cycles(1500);

    // a request left over from before the reset
    core_reset_stale_request();
    check_reset_values();
    wait_cycles(500);

    // every core port in the first cycle after the reset
    core_reset_first_cycle();
  endtask

  // ---------------------------------------------------------------- APB reset alone

  // reset the APB domain in the middle of an access; the next access starts in the first cycle after
  task automatic apb_reset_during(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                  input int delay, input int length);
    logic [31:0] data;
    bit error;
    bit completed;
    @(negedge apb_pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge apb_pclk);
    apb_penable = 1;
    for (int i = 0; i < delay && apb_pready !== 1'b1; i++)
      @(negedge apb_pclk);
    #1.7;
    apb_presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    repeat (length)
      @(negedge apb_pclk);
    apb_presetn = 1;
    apb_drive(0, REG_ID, 0, data, error, completed);
    if (!completed || error || data !== ID_VALUE)
      rss_report::fail($sformatf("first read after APB reset: pslverr %0d prdata %h", error, data));
  endtask

  task automatic run_apb_reset();
    int bucket = 1333;
    int old_queue;
    int new_queue;
    int moves_before;
    int moves_after;
    int final_queue;
    watchdog_cycles = 60000;
    init_run();
    parser.clear_choice();
    parser.set_rate(900, 900);
    parser.enabled = 1;
    reg_set(REG_IRQ_EN, 1);
    reg_set(REG_MOVE_LIMIT, 7);
    wait_cycles(500);

    // idle bus
    apb_reset_during(0, REG_ID, 0, 0, 4);
    reg_check_model(REG_IRQ_EN);
    reg_check_model(REG_MOVE_LIMIT);

    // a write as the first access after the reset
    apb_reset_first_write(REG_MOVE_LIMIT, 5);
    apb_reset_first_write(REG_QUEUE_EN0 + 12, 32'h0F0F_3C3C);

    // mid-write: the register ends with the old or the new value, never a mix
    for (int delay = 0; delay < 8; delay++) begin
      logic [11:0] addr = REG_QUEUE_EN0 + 4 * delay;
      logic [31:0] old_value = sb.regs.queue_en[delay];
      logic [31:0] new_value = old_value ^ (32'h0F0F_0000 | rng.next32() | 32'h1);
      logic [31:0] data;
      apb_reset_during(1, addr, new_value, delay, 3 + delay % 3);
      reg_get(addr, data);
      if (data !== old_value && data !== new_value)
        rss_report::fail($sformatf("QUEUE_EN_%0d after a reset mid-write: %h (old %h new %h)", delay, data,
                                   old_value, new_value));
      else
        sb.regs.write(addr, data);
    end

    // mid-read: the next read returns its own register
    for (int delay = 0; delay < 5; delay++) begin
      apb_reset_during(0, REG_MOVE_LIMIT, 0, delay, 3);
      reg_check_model(REG_IRQ_EN);
      reg_check_model(REG_MOVE_LIMIT);
    end

    // mid-MOVE: the move happens whole or not at all
    for (int delay = 0; delay < 6; delay++) begin
      bucket = 1333 + 16 * delay;
      old_queue = sb.mapping.lookup(bucket);
      new_queue = other_queue(old_queue, 3 + delay);
      read_count(REG_MOVE_CNT, moves_before);
      sb.move_begin(bucket, new_queue, cycle);
      apb_reset_during(1, REG_MOVE, move_word(bucket, new_queue), delay, 3);
      wait_cycles(2000);
      check_slots_idle();
      table_read(bucket, final_queue);
      sb.move_end(bucket, final_queue, cycle);
      read_count(REG_MOVE_CNT, moves_after);
      if (!((final_queue == new_queue && moves_after == moves_before + 1) ||
            (final_queue == old_queue && moves_after == moves_before)))
        rss_report::fail($sformatf("MOVE cut by an APB reset: queue %0d (old %0d new %0d), moves %0d -> %0d",
                                   final_queue, old_queue, new_queue, moves_before, moves_after));
    end

    // irq returns after the reset with the core's error state
    parser.block(55, 1);
    wait_quiet(55, 2000);
    qm.inject_tag.push_back(55);
    underflow_expected++;
    wait_cycles(400);
    expect_error_bits(ERR_UNDERFLOW);
    if (irq !== 1'b1)
      rss_report::fail("irq low with ERR.UNDERFLOW and IRQ_EN set");
    apb_reset_during(0, REG_ID, 0, 0, 4);
    repeat (8)
      @(negedge apb_pclk);
    if (irq !== 1'b1)
      rss_report::fail("irq low after an APB reset with ERR.UNDERFLOW and IRQ_EN set");
    clear_error_bits();
    repeat (8)
      @(negedge apb_pclk);
    if (irq !== 1'b0)
      rss_report::fail("irq high after ERR was cleared");
    wait_cycles(1000);
  endtask

  // ---------------------------------------------------------------- registers during traffic

  task automatic run_registers();
    logic [11:0] unmapped[$] = '{12'h038, 12'h03C, 12'h080, 12'h0BC, 12'h0E0, 12'h0FC, 12'h108, 12'h200,
                                 12'h800, 12'hFFC};
    logic [11:0] read_write[$];
    logic [11:0] read_only[$];
    logic [31:0] patterns[$] = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_1FFF, 32'h0001_2345};
    logic [31:0] data;
    bit error;
    int bucket;
    int held_bucket;
    int held_slot;
    int old_queue;
    int held_old_queue;
    bit accepted;
    int slot;
    int final_queue;
    int moves_before;
    int moves_after;
    int full_buckets[$];
    int full_slots[$];
    int active;
    int epoch_before;
    int epoch_after;
    bit init_done;
    watchdog_cycles = 110000;
    init_run();
    parser.clear_choice();
    parser.weight_uniform = 1000;
    parser.set_rate(700, 700);
    parser.enabled = 1;

    check_reset_values();
    for (int i = sb.regs.slots; i < DRAIN_SLOTS_MAX; i++)
      unmapped.push_back(REG_SLOT0 + 4 * i);

    // unmapped addresses
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, error);
      if (!error)
        rss_report::fail($sformatf("read of unmapped %h completed without pslverr", unmapped[i]));
      reg_write(unmapped[i], 32'hFFFF_FFFF, error);
      if (!error)
        rss_report::fail($sformatf("write to unmapped %h completed without pslverr", unmapped[i]));
    end
    check_reset_values();

    // read-write registers; CTRL goes first, before any sweep has run, so that no move can follow
    read_write = '{REG_CTRL, REG_MOVE_LIMIT, REG_IRQ_EN, REG_TBL_ADDR};
    for (int j = 0; j < 8; j++)
      read_write.push_back(REG_QUEUE_EN0 + 4 * j);
    read_write.push_back(REG_EPOCH_LEN);
    foreach (read_write[i]) begin
      foreach (patterns[k]) begin
        reg_set(read_write[i], patterns[k]);
        reg_check_model(read_write[i]);
      end
      reg_set(read_write[i], rng.next32());
      reg_check_model(read_write[i]);
      if (read_write[i] == REG_CTRL)
        reg_set(REG_CTRL, 0);
    end
    reg_set(REG_IRQ_EN, 0);
    reg_set(REG_EPOCH_LEN, 100);
    reg_check(REG_EPOCH_LEN, EPOCH_LEN_MIN, 32'hFFFF_FFFF);
    reg_set(REG_EPOCH_LEN, EPOCH_LEN_MAX);
    for (int j = 0; j < 8; j++)
      reg_set(REG_QUEUE_EN0 + 4 * j, 32'hFFFF_FFFF);

    // byte address bits 1:0 are ignored
    reg_check(12'h003, ID_VALUE, 32'hFFFF_FFFF);
    reg_set(12'h01A, 32'h5);
    reg_check(REG_IRQ_EN, 5, 32'hFFFF_FFFF);
    reg_set(REG_IRQ_EN, 0);

    // read-only registers ignore writes; the write-only MOVE reads 0
    read_only = '{REG_ID, REG_UNDERFLOW_CNT, REG_SAT_BUCKET, REG_MOVE_CNT, REG_ABORT_CNT, REG_REBAL_LAST,
                  REG_MOVE_STATUS};
    for (int i = 0; i < sb.regs.slots; i++)
      read_only.push_back(REG_SLOT0 + 4 * i);
    foreach (read_only[i]) begin
      logic [31:0] previous;
      reg_get(read_only[i], previous);
      reg_write(read_only[i], ~previous, error);
      reg_check(read_only[i], previous, 32'hFFFF_FFFF);
    end
    reg_get(REG_STATUS, data);
    reg_write(REG_STATUS, ~data, error);
    reg_check(REG_STATUS, data, 32'h0000_FFFF);
    reg_check(REG_MOVE, 0, 32'hFFFF_FFFF);

    // table reads and writes
    for (int i = 0; i < 24; i++)
      table_check(rng.below(BUCKETS));
    for (int i = 0; i < 6; i++) begin
      bucket = 40 + 300 * i;
      parser.block(bucket, 1);
      wait_quiet(bucket, 2000);
      table_write(bucket, (bucket * 7 + 3) % QUEUES, error);
      if (error)
        rss_report::fail($sformatf("table write of bucket %0d refused", bucket));
      table_check(bucket);
      parser.block(bucket, 0);
      parser.add_weight(bucket, 20);
    end
    wait_cycles(1000);

    // a held bucket: its table write and a second MOVE are refused
    held_bucket = 1777;
    held_old_queue = sb.mapping.lookup(held_bucket);
    parser.add_weight(held_bucket, 50);
    qm.stalled[held_old_queue] = 1;
    wait_cycles(300);
    parser.block(held_bucket, 1);
    wait_cycles(20);
    move_request(held_bucket, other_queue(held_old_queue, 9), accepted, slot);
    if (!accepted)
      rss_report::fail("MOVE of an idle bucket refused");
    held_slot = slot;
    reg_check(REG_SLOT0 + 4 * slot, 32'h8000_0000 | (32'(held_bucket) << 16) | other_queue(held_old_queue, 9),
              32'h87FF_00FF);
    reg_set(REG_TBL_ADDR, held_bucket);
    reg_write(REG_TBL_DATA, other_queue(held_old_queue, 20), error);
    if (!error)
      rss_report::fail("table write to a bucket held by a slot completed without pslverr");
    table_check(held_bucket);
    move_request(held_bucket, other_queue(held_old_queue, 30), accepted, slot);
    if (accepted)
      rss_report::fail("second MOVE of a held bucket accepted");

    // every slot busy: the next MOVE is refused
    for (int i = 0; i < sb.regs.slots - 1; i++) begin
      int b = 1800 + 3 * i;
      parser.add_weight(b, 10);
      qm.stalled[sb.mapping.lookup(b)] = 1;
    end
    wait_cycles(2500);
    for (int i = 0; i < sb.regs.slots - 1; i++) begin
      int b = 1800 + 3 * i;
      if (qm.held_bucket[b] == 0)
        parser.forced[0].push_back(b);
    end
    wait_cycles(100);
    for (int i = 0; i < sb.regs.slots - 1; i++)
      parser.block(1800 + 3 * i, 1);
    wait_cycles(20);
    full_buckets.push_back(held_bucket);
    full_slots.push_back(held_slot);
    for (int i = 0; i < sb.regs.slots - 1; i++) begin
      int b = 1800 + 3 * i;
      move_request(b, other_queue(sb.mapping.lookup(b), 40), accepted, slot);
      if (!accepted)
        rss_report::fail($sformatf("MOVE %0d of %0d refused with a slot free", i + 2, sb.regs.slots));
      full_buckets.push_back(b);
      full_slots.push_back(slot);
    end
    read_status(active, epoch_before, init_done);
    if (active != sb.regs.slots)
      rss_report::fail($sformatf("STATUS shows %0d active slots, expected %0d", active, sb.regs.slots));
    for (int i = 0; i < sb.regs.slots; i++)
      reg_check(REG_SLOT0 + 4 * full_slots[i], 32'h8000_0000 | (32'(full_buckets[i]) << 16), 32'h87FF_0000);
    move_request(20, 21, accepted, slot);
    if (accepted)
      rss_report::fail("MOVE accepted with every slot busy");
    read_count(REG_MOVE_CNT, moves_before);
    qm.stall_all(0);
    for (int i = 0; i < sb.regs.slots; i++)
      move_wait(full_buckets[i], full_slots[i], 8000, final_queue);
    read_count(REG_MOVE_CNT, moves_after);
    parser.block(held_bucket, 0);
    for (int i = 0; i < sb.regs.slots - 1; i++)
      parser.block(1800 + 3 * i, 0);
    if (moves_after != moves_before + sb.regs.slots)
      rss_report::fail($sformatf("MOVE_CNT went from %0d to %0d over %0d moves", moves_before, moves_after,
                                 sb.regs.slots));

    // error bits, interrupt enable and irq
    parser.block(55, 1);
    wait_quiet(55, 2000);
    qm.inject_tag.push_back(55);
    qm.inject_tag.push_back(55);
    underflow_expected += 2;
    wait_cycles(400);
    expect_error_bits(ERR_UNDERFLOW);
    reg_check(REG_UNDERFLOW_CNT, 2, 32'hFFFF_FFFF);
    if (irq !== 1'b0)
      rss_report::fail("irq high with IRQ_EN clear");
    reg_set(REG_IRQ_EN, ERR_UNDERFLOW);
    repeat (8)
      @(negedge apb_pclk);
    if (irq !== 1'b1)
      rss_report::fail("irq low with ERR.UNDERFLOW and IRQ_EN.UNDERFLOW set");
    reg_write(REG_ERR, 0, error);
    expect_error_bits(ERR_UNDERFLOW);
    reg_write(REG_ERR, ERR_UNDERFLOW, error);
    expect_error_bits(0);
    repeat (8)
      @(negedge apb_pclk);
    if (irq !== 1'b0)
      rss_report::fail("irq high after ERR.UNDERFLOW was cleared");
    reg_set(REG_IRQ_EN, 0);

    // the epoch number advances at EPOCH_LEN
    read_status(active, epoch_before, init_done);
    reg_set(REG_EPOCH_LEN, EPOCH_LEN_MIN);
    wait_cycles(3 * EPOCH_LEN_MIN);
    read_status(active, epoch_after, init_done);
    if (epoch_after < epoch_before + 2 || epoch_after > epoch_before + 4)
      rss_report::fail($sformatf("epoch went from %0d to %0d in %0d cycles", epoch_before, epoch_after,
                                 3 * EPOCH_LEN_MIN));
  endtask

  // ---------------------------------------------------------------- credits and retire bursts (R6, C3)

  task automatic run_credits();
    longint count_before;
    int bank = 5;
    int bank_buckets[$];
    int bucket;
    bit accepted;
    int slot;
    int final_queue;
    bit moved;
    watchdog_cycles = 160000;
    init_run();
    parser.clear_choice();
    parser.set_rate(1024, 1024);
    parser.enabled = 1;
    wait_cycles(500);

    // a queue manager with a 63-word buffer per lane that stops serving
    qm.credit_on_retire = 1;
    qm.stall_all(1);
    wait_cycles(600);
    count_before = accept_count;
    wait_cycles(400);
    if (accept_count != count_before)
      rss_report::fail($sformatf("%0d descriptors accepted with every dispatch credit spent", accept_count - count_before));
    qm.stall_all(0);
    count_before = accept_count;
    wait_cycles(400);
    if (accept_count - count_before < 400)
      rss_report::fail($sformatf("only %0d descriptors accepted after the credits returned", accept_count - count_before));

    // one lane without credit returns stops both lanes
    qm.credit_on_retire = 0;
    for (int lane = 0; lane < 2; lane++) begin
      qm.credit_pause[lane] = 1;
      wait_cycles(200);
      count_before = accept_count;
      wait_cycles(300);
      if (accept_count != count_before)
        rss_report::fail($sformatf("acceptance went on with lane %0d out of credit", lane));
      qm.credit_pause[lane] = 0;
      wait_cycles(300);
    end

    // slow and bursty credit and retire returns
    qm.credit_rate[0] = 300;
    qm.credit_rate[1] = 700;
    qm.retire_rate[0] = 400;
    qm.retire_rate[1] = 900;
    wait_cycles(3000);
    qm.credit_rate[0] = 1024;
    qm.credit_rate[1] = 1024;
    qm.retire_rate[0] = 1024;
    qm.retire_rate[1] = 1024;

    // small credit pools take effect at the next link-up
    for (int pool = 2; pool <= 4; pool++) begin
      qm.pool = pool;
      core_reset_pulse(8);
      wait_link_up(4 * INIT_CYCLES);
      count_before = accept_count;
      wait_cycles(1500);
      rss_report::note($sformatf("pool of %0d credits: %0d descriptors in 1500 cycles", pool, accept_count - count_before));
      if (accept_count == count_before)
        rss_report::fail($sformatf("no descriptor accepted with a pool of %0d credits", pool));
    end
    qm.pool = DISPATCH_CREDITS_MAX;
    core_reset_pulse(8);
    wait_link_up(4 * INIT_CYCLES);

    // retire burst to one bank while the parser feeds all banks
    for (int i = 0; i < 40; i++)
      bank_buckets.push_back(bank_bucket(bank, 3 * i + 1));
    bucket = bank_buckets[0];
    quiet_traffic();
    wait_cycles(100);
    qm.stall_all(1);
    parser.clear_choice();
    foreach (bank_buckets[i])
      parser.add_weight(bank_buckets[i], 10);
    parser.weight_uniform = 0;
    parser.set_rate(1024, 1024);
    parser.enabled = 1;
    wait_cycles(800);
    quiet_traffic();
    wait_cycles(30);
    rss_report::note($sformatf("queue manager holds %0d words of bank %0d", qm.held_total, bank));

    // the burst: a tenth of the new traffic in the bank, none for the moving bucket
    parser.clear_choice();
    for (int i = 1; i < bank_buckets.size(); i++)
      parser.add_weight(bank_buckets[i], 3);
    parser.weight_uniform = 900;
    parser.set_rate(700, 700);
    parser.enabled = 1;
    move_request(bucket, other_queue(sb.mapping.lookup(bucket), 33), accepted, slot);
    if (!accepted)
      rss_report::fail("MOVE before the retire burst refused");
    qm.stall_all(0);
    if (accepted) begin
      move_wait(bucket, slot, 20000, final_queue);
      if (final_queue != sb.move_new[bucket])
        rss_report::fail($sformatf("bucket %0d did not move across the retire burst", bucket));
    end

    // counts of the bank are exact afterwards: idle buckets move at once
    parser.clear_choice();
    rss_report::note($sformatf("after the burst the queue manager holds %0d words", qm.held_total));
    for (int i = 0; i < 100 && qm.held_total > 100; i++)
      wait_cycles(100);
    rss_report::note($sformatf("then %0d words", qm.held_total));
    for (int i = 0; i < 4; i++) begin
      int idle = bank_bucket(bank, 3 * i + 2);
      longint start;
      parser.block(idle, 1);
      wait_quiet(idle, 5000);
      start = cycle;
      move_bucket(idle, other_queue(sb.mapping.lookup(idle), 60 + i), 3000, moved);
      if (!moved)
        rss_report::fail($sformatf("idle bucket %0d of bank %0d did not move", idle, bank));
      rss_report::note($sformatf("idle bucket %0d moved in %0d cycles", idle, cycle - start));
    end
    wait_cycles(500);

    // every bank and half
    underflow_every_bank();
    probe_every_half();
    hot_banks();
    wait_cycles(200);
  endtask

  // ---------------------------------------------------------------- two flows of one bank at line rate

  // Minimum-size frames at 800 Gb/s come as four descriptors every three cycles. Lane 0 carries
  // bucket 17 and lane 1 bucket 81, two words of bank 8 on two queues, so neither event joins the
  // other. The offer goes into the parser's lists, which hold what the block has not yet taken.
  localparam int LINE_FLOW0 = 17;
  localparam int LINE_FLOW1 = 81;
  localparam int LINE_BACKLOG_MAX = 16;
  localparam longint LINE_WARMUP = 510;
  localparam longint LINE_WINDOW = 16386;
  localparam longint LINE_SATURATED_WINDOW = 4096;

  // Each lane offers in two cycles of three. With a lag of 0 the lanes offer together and every
  // third cycle is empty, with a lag of 1 lane 1 follows lane 0 by a cycle.
  task automatic line_offer(input int lag, input bit sweeps);
    string name;
    string label;
    longint offered = 0;
    longint accept_base;
    longint backlog;
    longint backlog_max = 0;
    longint window_offered = 0;
    longint window_start_count = 0;
    longint window_accepted;
    longint start;
    int active;
    int epoch_first;
    int epoch;
    bit init_done;

    name = $sformatf("lag%0d", lag);
    label = $sformatf("line pair, lag %0d", lag);
    if (sweeps) begin
      name = {"sweep_", name};
      label = {label, ", epoch sweeps"};
    end

    // Start just after an epoch ends. The window then holds the rest of that sweep, the whole sweep
    // of the next epoch and the start of a third.
    if (sweeps) begin
      read_status(active, epoch_first, init_done);
      start = cycle;
      do
        read_status(active, epoch, init_done);
      while (epoch == epoch_first && cycle - start < 2 * EPOCH_LEN_MIN);
      epoch_first = epoch;
    end

    accept_base = accept_count;
    for (longint n = 0; n < LINE_WARMUP + LINE_WINDOW; n++) begin
      @(negedge core_clk);
      if (n == LINE_WARMUP) begin
        window_offered = offered;
        window_start_count = accept_count;
      end
      if (n % 3 != 2) begin
        parser.forced[0].push_back(LINE_FLOW0);
        offered++;
      end
      if ((n + 2 * lag) % 3 != 2) begin
        parser.forced[1].push_back(LINE_FLOW1);
        offered++;
      end
      backlog = offered - (accept_count - accept_base);
      if (backlog > backlog_max)
        backlog_max = backlog;
    end
    window_offered = offered - window_offered;
    window_accepted = accept_count - window_start_count;
    $display("FIGURE line_pair_%s_descriptors_per_cycle %0.4f", name, real'(window_accepted) / real'(LINE_WINDOW));
    $display("FIGURE line_pair_%s_backlog %0d", name, backlog_max);
    rss_report::note($sformatf("%s: %0d offered and %0d accepted in %0d cycles, at most %0d waiting",
                               label, window_offered, window_accepted, LINE_WINDOW, backlog_max));
    if (backlog_max > LINE_BACKLOG_MAX)
      rss_report::fail($sformatf("%s: %0d descriptors waited for acceptance, limit %0d",
                                 label, backlog_max, LINE_BACKLOG_MAX));
    if (window_accepted < window_offered - LINE_BACKLOG_MAX || window_accepted > window_offered + LINE_BACKLOG_MAX)
      rss_report::fail($sformatf("%s: %0d accepted against %0d offered", label, window_accepted, window_offered));

    if (sweeps) begin
      read_status(active, epoch, init_done);
      rss_report::note($sformatf("%s: epochs %0d to %0d", label, epoch_first, epoch));
      if (epoch - epoch_first < 2)
        rss_report::fail($sformatf("%s: only %0d epochs ended during the offer", label, epoch - epoch_first));
    end
    while (parser.forced[0].size() != 0 || parser.forced[1].size() != 0)
      @(negedge core_clk);
  endtask

  task automatic run_line_pair();
    longint start_count;

    // fresh counters and a full dispatch credit pool, no epoch sweep before the sweep phases
    drain_all(40000);
    watchdog_cycles = cycle + 160000;
    core_reset_pulse(8);
    wait_link_up(4 * INIT_CYCLES);
    underflow_expected = 0;
    parser.clear_choice();
    parser.set_rate(1024, 1024);

    line_offer(0, 0);
    line_offer(1, 0);

    // both flows as fast as the block takes them
    parser.round_robin = '{LINE_FLOW0, LINE_FLOW1};
    parser.round_robin_position = 0;
    parser.enabled = 1;
    wait_cycles(512);
    start_count = accept_count;
    wait_cycles(LINE_SATURATED_WINDOW);
    $display("FIGURE line_pair_saturated_descriptors_per_cycle %0.4f",
             real'(accept_count - start_count) / real'(LINE_SATURATED_WINDOW));
    quiet_traffic();
    parser.clear_choice();

    // line rate again while the rebalancer sweeps every EPOCH_LEN_MIN cycles, no queue enabled for moves
    reg_set(REG_EPOCH_LEN, EPOCH_LEN_MIN);
    line_offer(0, 1);
    line_offer(1, 1);
    reg_set(REG_EPOCH_LEN, EPOCH_LEN_MAX);
  endtask

  // ---------------------------------------------------------------- two flows of one bank with moves

  // The pair at lag 0 again, from a fresh reset and for three epochs of EPOCH_LEN_MIN, while three
  // buckets of bank 8 move: bucket 49 (word 1) by APB early in the first epoch, the flow bucket 17 by
  // APB in the middle of the first sweep, and bucket 337 (word 10, queue 81) by the rebalancer after
  // the second sweep. Buckets 49 and 337 come once in 96 cycles each, in cycles that lane 0 leaves
  // empty. The sweep reads bucket 81 eight table words after 17, so queue 81 is the hot queue even
  // without 337, and 337 is then its only bucket whose load is below half the gap to the cold
  // queue 200.
  localparam int LINE_MOVE_OTHER = 49;
  localparam int LINE_MOVE_PICK = 337;
  localparam int LINE_MOVE_OTHER_QUEUE = 120;
  localparam int LINE_MOVE_FLOW_QUEUE = 150;
  localparam int LINE_MOVE_COLD = 200;
  localparam longint LINE_MOVE_WINDOW = 3 * EPOCH_LEN_MIN;
  localparam longint LINE_MOVE_OTHER_AT = 3000;
  localparam longint LINE_MOVE_FLOW_AT = EPOCH_LEN_MIN + 2000;

  // The old queue holds its words from the MOVE write until MOVE_STATUS has been read, about 120 cycles,
  // so that the slot waits for words that the queue manager still has.
  task automatic line_apb_move(input int bucket, input int queue, input longint at, inout int completed);
    int old_queue = sb.mapping.lookup(bucket);
    bit accepted;
    int slot;
    int final_queue;
    while (cycle < at)
      @(negedge core_clk);
    qm.stalled[old_queue] = 1;
    move_request(bucket, queue, accepted, slot);
    qm.stalled[old_queue] = 0;
    if (!accepted) begin
      rss_report::fail($sformatf("line pair with moves: MOVE of bucket %0d refused", bucket));
      return;
    end
    move_wait(bucket, slot, 4000, final_queue);
    if (final_queue == queue)
      completed++;
    else
      rss_report::fail($sformatf("line pair with moves: bucket %0d on queue %0d, expected %0d", bucket, final_queue,
                                 queue));
  endtask

  task automatic run_line_moves();
    int moved[3] = '{LINE_MOVE_OTHER, LINE_FLOW0, LINE_MOVE_PICK};
    int list_max[3] = '{0, 0, 0};
    int queues[$] = '{LINE_MOVE_COLD};
    longint offered = 0;
    longint accept_base;
    longint backlog;
    longint backlog_max = 0;
    longint backlog_limit;
    longint window_offered = 0;
    longint window_start_count = 0;
    longint window_accepted;
    longint ready_low = 0;
    longint start;
    int list_longest = 0;
    int move_cost;
    int replay_reads;
    int stall_bound;
    int apb_moves = 0;
    int moves_before;
    int aborts_before;
    int moves_after;
    int aborts_after;
    int final_queue;

    // fresh counters, tables and history
    drain_all(40000);
    watchdog_cycles = cycle + 60000;
    core_reset_pulse(8);
    wait_link_up(4 * INIT_CYCLES);
    underflow_expected = 0;
    rebal_moves_seen = 0;
    rebal_last_bucket = -1;
    rebal_last_from = -1;
    rebal_last_to = -1;
    epoch_seen = 0;
    sb.switch_bucket.delete();
    sb.switch_from.delete();
    sb.switch_to.delete();
    rebal_start(queues);
    reg_set(REG_CTRL, 1);
    read_count(REG_MOVE_CNT, moves_before);
    read_count(REG_ABORT_CNT, aborts_before);
    last_queue.delete();
    queue_changes.delete();
    queue_change_check = 1;
    parser.clear_choice();
    ready_low_max = 0;

    start = cycle;
    accept_base = accept_count;
    fork
      for (longint n = 0; n < LINE_WARMUP + LINE_MOVE_WINDOW; n++) begin
        @(negedge core_clk);
        if (n == LINE_WARMUP) begin
          window_offered = offered;
          window_start_count = accept_count;
        end
        if (n % 3 != 2) begin
          parser.forced[0].push_back(LINE_FLOW0);
          parser.forced[1].push_back(LINE_FLOW1);
          offered += 2;
        end else if (n % 48 == 2) begin
          parser.forced[0].push_back(n % 96 == 2 ? LINE_MOVE_PICK : LINE_MOVE_OTHER);
          parser.forced[1].push_back(-1);
          offered++;
        end
        backlog = offered - (accept_count - accept_base);
        if (backlog > backlog_max)
          backlog_max = backlog;
        if (n >= LINE_WARMUP && parse_ready !== 1'b1)
          ready_low++;
        foreach (moved[i]) begin
          int parked_now = sb.parked(moved[i], cycle);
          if (parked_now > list_max[i])
            list_max[i] = parked_now;
        end
      end
      begin
        line_apb_move(LINE_MOVE_OTHER, LINE_MOVE_OTHER_QUEUE, start + LINE_MOVE_OTHER_AT, apb_moves);
        line_apb_move(LINE_FLOW0, LINE_MOVE_FLOW_QUEUE, start + LINE_MOVE_FLOW_AT, apb_moves);
        rebal_observe(start + LINE_WARMUP + LINE_MOVE_WINDOW, 1024);
      end
    join
    window_offered = offered - window_offered;
    window_accepted = accept_count - window_start_count;
    while (parser.forced[0].size() != 0 || parser.forced[1].size() != 0)
      @(negedge core_clk);

    // The waiting limit adds to the line-rate limit what the pair brings in the move's first count
    // (probe bubble, two cycles of flip, half the list plus one of replay), 86 for a list of 95. The
    // replay alone may stall for longer, up to the bound below.
    foreach (list_max[i])
      if (list_max[i] > list_longest)
        list_longest = list_max[i];
    move_cost = 4 + (list_longest + 1) / 2;
    backlog_limit = LINE_BACKLOG_MAX + (4 * move_cost + 2) / 3;

    // Replay bound: 4 cycles before the first read, one a pair, one for each sweep table read
    // (22 cycles apart at the least) and 4 for the release.
    replay_reads = (list_longest + 1) / 2;
    stall_bound = 8 + replay_reads + (replay_reads + 20) / 21;
    $display("FIGURE line_pair_moves_descriptors_per_cycle %0.4f", real'(window_accepted) / real'(LINE_MOVE_WINDOW));
    $display("FIGURE line_pair_moves_backlog %0d", backlog_max);
    $display("FIGURE line_pair_moves_longest_stall %0d", ready_low_max);
    rss_report::note($sformatf("line pair with moves: %0d offered and %0d accepted in %0d cycles, at most %0d waiting (limit %0d), parse_ready low in %0d cycles",
                               window_offered, window_accepted, LINE_MOVE_WINDOW, backlog_max, backlog_limit, ready_low));
    rss_report::note($sformatf("line pair with moves: longest lists %0d (bucket %0d), %0d (bucket %0d), %0d (bucket %0d), longest stall %0d cycles (bound for a list of %0d: %0d)",
                               list_max[0], moved[0], list_max[1], moved[1], list_max[2], moved[2], ready_low_max,
                               list_longest, stall_bound));
    if (backlog_max > backlog_limit)
      rss_report::fail($sformatf("line pair with moves: %0d descriptors waited for acceptance, limit %0d", backlog_max,
                                 backlog_limit));
    if (ready_low_max > stall_bound)
      rss_report::fail($sformatf("line pair with moves: parse_ready low for %0d cycles, bound %0d for a list of %0d",
                                 ready_low_max, stall_bound, list_longest));
    if (window_accepted < window_offered - LINE_BACKLOG_MAX || window_accepted > window_offered + LINE_BACKLOG_MAX)
      rss_report::fail($sformatf("line pair with moves: %0d accepted against %0d offered", window_accepted,
                                 window_offered));

    // every move done, each seen once in the dispatch stream
    read_count(REG_MOVE_CNT, moves_after);
    read_count(REG_ABORT_CNT, aborts_after);
    table_read(LINE_MOVE_PICK, final_queue);
    rss_report::note($sformatf("line pair with moves: %0d APB moves, rebalancer moved bucket %0d from %0d to %0d, MOVE_CNT %0d -> %0d",
                               apb_moves, rebal_last_bucket, rebal_last_from, rebal_last_to, moves_before, moves_after));
    if (apb_moves != 2)
      rss_report::fail($sformatf("line pair with moves: %0d of 2 APB moves completed", apb_moves));
    if (rebal_moves_seen != 1 || rebal_last_bucket != LINE_MOVE_PICK || rebal_last_from != LINE_FLOW1 ||
        rebal_last_to != LINE_MOVE_COLD || final_queue != LINE_MOVE_COLD)
      rss_report::fail($sformatf("line pair with moves: expected the rebalancer to move bucket %0d from %0d to %0d, saw %0d moves (last %0d: %0d -> %0d), bucket on queue %0d",
                                 LINE_MOVE_PICK, LINE_FLOW1, LINE_MOVE_COLD, rebal_moves_seen, rebal_last_bucket,
                                 rebal_last_from, rebal_last_to, final_queue));
    if (moves_after != moves_before + 3 || aborts_after != aborts_before)
      rss_report::fail($sformatf("line pair with moves: MOVE_CNT %0d -> %0d, ABORT_CNT %0d -> %0d, expected three moves",
                                 moves_before, moves_after, aborts_before, aborts_after));
    foreach (moved[i])
      if (!queue_changes.exists(moved[i]))
        rss_report::fail($sformatf("line pair with moves: bucket %0d never changed queue in the dispatch stream", moved[i]));
    foreach (queue_changes[b])
      if (queue_changes[b] != 1 || !(b inside {moved}))
        rss_report::fail($sformatf("line pair with moves: bucket %0d changed queue %0d times in the dispatch stream",
                                   b, queue_changes[b]));
    queue_change_check = 0;

    // back to the settings of a reset
    foreach (moved[i])
      wait_quiet(moved[i], 4000);
    sb.settle_late();
    sb.rebalancer_aware = 0;
    reg_set(REG_CTRL, 0);
    reg_set(REG_EPOCH_LEN, EPOCH_LEN_MAX);
    for (int j = 0; j < 8; j++)
      reg_set(REG_QUEUE_EN0 + 4 * j, 32'hFFFF_FFFF);
  endtask

  // ---------------------------------------------------------------- every bank and half

  // a MOVE of an idle bucket; the slot must be free again within `limit` cycles of the MOVE write
  task automatic move_idle(input int bucket, input int queue, input longint limit);
    bit accepted;
    int slot;
    int final_queue;
    logic [31:0] data;
    longint start = cycle;
    move_request(bucket, queue, accepted, slot);
    if (!accepted) begin
      rss_report::fail($sformatf("MOVE of idle bucket %0d refused", bucket));
      return;
    end
    forever begin
      reg_get(REG_SLOT0 + 4 * slot, data);
      if (data[31] !== 1'b1 || data[26:16] != bucket)
        break;
      if (cycle - start > limit) begin
        rss_report::fail($sformatf("idle bucket %0d (bank %0d, half %0d) still held by slot %0d %0d cycles after its MOVE",
                                   bucket, bank_of(bucket), bucket & 1, slot, cycle - start));
        break;
      end
    end
    table_read(bucket, final_queue);
    sb.move_end(bucket, final_queue, cycle);
    if (final_queue != queue)
      rss_report::fail($sformatf("idle bucket %0d on queue %0d after its move, expected %0d", bucket, final_queue, queue));
  endtask

  // one clamped retire at a time, so that none merges with another
  task automatic underflow_every_bank();
    int count_before;
    int count_after;
    bit error;
    quiet_traffic();
    clear_error_bits();
    read_count(REG_UNDERFLOW_CNT, count_before);
    for (int bank = 0; bank < 16; bank++)
      for (int half = 0; half < 2; half++) begin
        int bucket = bank_bucket(bank, 40 + half);
        wait_quiet(bucket, 2000);
        qm.inject_tag.push_back(bucket);
        underflow_expected++;
        wait_cycles(80);
        read_count(REG_UNDERFLOW_CNT, count_after);
        if (count_after != count_before + 1)
          rss_report::fail($sformatf("retire of idle bucket %0d (bank %0d, half %0d): UNDERFLOW_CNT %0d -> %0d",
                                     bucket, bank, half, count_before, count_after));
        expect_error_bits(ERR_UNDERFLOW);
        reg_write(REG_ERR, ERR_UNDERFLOW, error);
        count_before = count_after;
      end
    clear_error_bits();
  endtask

  // The probe must answer the count of its own half, so an idle bucket moves at once while the other
  // half of its counter word has words held by the queue manager.
  task automatic probe_every_half();
    for (int busy_half = 0; busy_half < 2; busy_half++) begin
      int busy[$];
      quiet_traffic();
      parser.clear_choice();
      for (int bank = 0; bank < 16; bank++) begin
        int bucket = bank_bucket(bank, 44 + 3 * busy_half);
        busy.push_back(bucket);
        qm.stalled[sb.mapping.lookup(bucket)] = 1;
        for (int i = 0; i < 3; i++)
          parser.forced[i % 2].push_back(bucket);
      end
      wait_cycles(150);
      foreach (busy[i]) begin
        int idle = busy[i] ^ 1;
        if (qm.held_bucket[busy[i]] != 3)
          rss_report::fail($sformatf("queue manager holds %0d words of bucket %0d, expected 3", qm.held_bucket[busy[i]],
                                     busy[i]));
        move_idle(idle, other_queue(sb.mapping.lookup(idle), 17 + i), 400);
      end
      foreach (busy[i])
        qm.stalled[sb.mapping.lookup(busy[i])] = 0;
      foreach (busy[i])
        wait_quiet(busy[i], 2000);
    end
  endtask

  // Two hot words of one bank at a time, with both halves and full-rate retires, so that events merge
  // in the bank queue, while an epoch sweep passes every bank. Afterwards every count must be exactly
  // zero, so each hot bucket moves at once.
  task automatic hot_banks();
    int hot[$];
    int active;
    int epoch_start;
    int epoch;
    bit init_done;
    longint start;
    reg_set(REG_EPOCH_LEN, EPOCH_LEN_MIN);
    quiet_traffic();
    read_status(active, epoch_start, init_done);
    start = cycle;
    do
      read_status(active, epoch, init_done);
    while (epoch == epoch_start && cycle - start < 2 * EPOCH_LEN_MIN);
    epoch_start = epoch;
    start = cycle;

    // the sweep of the new epoch runs under this traffic, two words and then four per bank
    for (int bank = 0; bank < 16; bank++) begin
      int a = bank_bucket(bank, 48);
      int b = bank_bucket(bank, 51);
      int c = bank_bucket(bank, 52);
      int d = bank_bucket(bank, 55);
      parser.clear_choice();
      parser.round_robin = '{a, b, a ^ 1, b ^ 1};
      parser.set_rate(1024, 1024);
      parser.enabled = 1;
      wait_cycles(130);
      parser.round_robin = '{a, b, c, d};
      parser.round_robin_position = 0;
      wait_cycles(130);
      hot.push_back(a);
      hot.push_back(a ^ 1);
      hot.push_back(b);
      hot.push_back(b ^ 1);
      hot.push_back(c);
      hot.push_back(d);
    end
    quiet_traffic();
    parser.clear_choice();
    foreach (hot[i])
      wait_quiet(hot[i], 4000);

    // the sweep must have ended for the next epoch to start
    do
      read_status(active, epoch, init_done);
    while (epoch == epoch_start && cycle - start < EPOCH_LEN_MIN + 4096);
    if (epoch == epoch_start)
      rss_report::fail($sformatf("epoch %0d did not end within %0d cycles of the hot bank traffic", epoch,
                                 EPOCH_LEN_MIN + 4096));

    foreach (hot[i])
      move_idle(hot[i], other_queue(sb.mapping.lookup(hot[i]), 101 + i), 400);
    reg_set(REG_EPOCH_LEN, EPOCH_LEN_MAX);
  endtask

  // ---------------------------------------------------------------- saturated count (R5) and underflow

  task automatic run_saturate();
    int x = 777;
    int y = 1234;
    int x_queue;
    bit accepted;
    int slot;
    int final_queue;
    int aborts_before;
    int aborts_after;
    bit moved;
    watchdog_cycles = 90000;
    init_run();
    parser.clear_choice();
    parser.set_rate(300, 300);
    parser.block(x, 1);
    parser.block(y, 1);
    parser.block(55, 1);
    parser.enabled = 1;
    wait_cycles(300);

    // 4,095 words of x held: sticky saturation, named in SAT_BUCKET
    saturate_bucket(x);
    expect_error_bits(ERR_SATURATED);
    reg_check(REG_SAT_BUCKET, 32'h8000_0000 | x, 32'h8000_07FF);
    saturated_move(x);
    x_queue = sb.mapping.lookup(x);
    qm.stalled[x_queue] = 0;
    wait_quiet(x, 10000);
    for (int i = 0; i < 200; i++)
      parser.forced[i % 2].push_back(x);
    wait_quiet(x, 4000);
    saturated_move(x);

    // y saturates too: its MOVE is taken and the probe aborts it
    saturate_bucket(y);
    read_count(REG_ABORT_CNT, aborts_before);
    move_request(y, other_queue(sb.mapping.lookup(y), 70), accepted, slot);
    if (!accepted)
      rss_report::fail("MOVE of a saturated bucket that is not SAT_BUCKET refused");
    else begin
      move_wait(y, slot, 5000, final_queue);
      read_count(REG_ABORT_CNT, aborts_after);
      if (final_queue != sb.move_old[y] || aborts_after != aborts_before + 1)
        rss_report::fail($sformatf("probe of saturated bucket %0d: queue %0d, aborts %0d -> %0d", y, final_queue,
                                   aborts_before, aborts_after));
    end
    reg_check(REG_SAT_BUCKET, 32'h8000_0000 | x, 32'h8000_07FF);
    expect_error_bits(ERR_SATURATED | ERR_ABORT);
    qm.stalled[sb.mapping.lookup(y)] = 0;
    wait_quiet(y, 10000);

    // retires of a bucket with nothing out are clamped and counted
    for (int i = 0; i < 3; i++)
      qm.inject_tag.push_back(55);
    underflow_expected += 3;
    wait_cycles(300);
    reg_check(REG_UNDERFLOW_CNT, 3, 32'hFFFF_FFFF);
    expect_error_bits(ERR_SATURATED | ERR_ABORT | ERR_UNDERFLOW);
    reg_set(REG_IRQ_EN, 7);
    repeat (8)
      @(negedge apb_pclk);
    if (irq !== 1'b1)
      rss_report::fail("irq low with three error bits enabled");
    clear_error_bits();
    repeat (8)
      @(negedge apb_pclk);
    if (irq !== 1'b0)
      rss_report::fail("irq high after ERR was cleared");
    reg_check(REG_SAT_BUCKET, 32'h8000_0000 | x, 32'h8000_07FF);

    // a core reset ends the saturation
    core_reset_pulse(20);
    wait_link_up(4 * INIT_CYCLES);
    underflow_expected = 0;
    check_reset_values();
    move_bucket(x, other_queue(sb.mapping.lookup(x), 12), 5000, moved);
    if (!moved)
      rss_report::fail($sformatf("bucket %0d did not move after the core reset", x));
    parser.block(x, 0);
    wait_cycles(1000);
  endtask

  // ---------------------------------------------------------------- rebalancer

  task automatic rebal_start(int queues[$]);
    sb.rebalancer_aware = 1;
    enable_only(queues);
    reg_set(REG_EPOCH_LEN, EPOCH_LEN_MIN);
  endtask

  // C6 and R12: two equal buckets of one bank in H, C empty
  task automatic run_rebal_pair();
    int hot = 17;
    int cold = 230;
    int x = hot;
    int y = hot + 256;
    int x_queue;
    int y_queue;
    longint start;
    int queues[$] = '{hot, cold};
    watchdog_cycles = 90000;
    init_run();
    rebal_start(queues);
    reg_set(REG_CTRL, 1);
    start = cycle;

    parser.clear_choice();
    parser.round_robin.push_back(x);
    parser.round_robin.push_back(y);
    parser.enabled = 1;
    schedule_start = start;
    schedule_hold = EPOCH_LEN_MIN;
    schedule_rate = 1.0;
    schedule_decay = 0.88;
    schedule_on = 1;
    rebal_observe(start + 62000, 2048);
    schedule_on = 0;
    quiet_traffic();

    table_read(x, x_queue);
    table_read(y, y_queue);
    rss_report::note($sformatf("C6: bucket %0d on queue %0d, bucket %0d on queue %0d, %0d moves seen",
                               x, x_queue, y, y_queue, sb.switch_bucket.size()));
    if (epoch_seen < 6)
      rss_report::fail($sformatf("R12: only %0d epochs ended with the bank busy every cycle", epoch_seen));
    if (!((x_queue == hot && y_queue == cold) || (x_queue == cold && y_queue == hot)))
      rss_report::fail("C6: the rebalancer did not settle at one bucket in each queue");
    if (sb.switch_bucket.size() != 1 || rebal_moves_seen != 1)
      rss_report::fail($sformatf("C6: %0d moves in the dispatch stream, %0d in REBAL_LAST, expected one",
                                 sb.switch_bucket.size(), rebal_moves_seen));
    if (rebal_last_from != hot || rebal_last_to != cold)
      rss_report::fail($sformatf("C6: REBAL_LAST moved from %0d to %0d", rebal_last_from, rebal_last_to));
    reg_check(REG_MOVE_CNT, 1, 32'hFFFF);
  endtask

  // R13, R17 and R7: skewed load over several epochs, masked idle queues, and APB moves of the
  // rebalancer's bucket around the cycle in which it programs its move
  task automatic run_rebal_skew();
    int hot = 40;
    int cold = 201;
    int h1 = hot;
    int h2 = hot + 256;
    int h3 = hot + 512;
    int c1 = cold;
    int pattern[$];
    int queues[$] = '{hot, cold};
    int refused = 0;
    int taken = 0;
    int active;
    int epoch;
    bit init_done;
    int final_queue;
    longint start;
    watchdog_cycles = 110000;
    init_run();
    rebal_start(queues);
    reg_set(REG_CTRL, 1);
    start = cycle;

    // 30 : 12 : 6 in H against 10 in C, the rest idle, spread over a 100-entry pattern
    for (int i = 0; i < 100; i++)
      pattern.push_back(-1);
    for (int i = 0; i < 30; i++)
      pattern[(i * 10) % 100 + (i * 10) / 100] = h1;
    begin
      int fill[$] = '{h2, h2, h2, h2, h2, h2, h2, h2, h2, h2, h2, h2, h3, h3, h3, h3, h3, h3,
                      c1, c1, c1, c1, c1, c1, c1, c1, c1, c1};
      int position = 0;
      foreach (fill[i]) begin
        while (pattern[position] != -1)
          position = (position + 7) % 100;
        pattern[position] = fill[i];
        position = (position + 7) % 100;
      end
    end
    parser.clear_choice();
    foreach (pattern[i])
      parser.round_robin.push_back(pattern[i]);
    parser.set_rate(1024, 1024);
    parser.enabled = 1;

    rebal_observe(start + 19500, 2048);

    // R7: MOVE h2 to C over and over while the rebalancer programs its first move
    sb.move_begin(h2, cold, cycle);
    while (cycle < start + 29000) begin
      bit error;
      reg_write(REG_MOVE, move_word(h2, cold), error);
      if (error)
        refused++;
      else
        taken++;
    end
    do begin
      wait_cycles(200);
      read_status(active, epoch, init_done);
    end while (active != 0 && cycle < start + 30000);
    table_read(h2, final_queue);
    sb.move_end(h2, final_queue, cycle);
    rss_report::note($sformatf("R7: %0d APB moves of bucket %0d taken, %0d refused, bucket on queue %0d",
                               taken, h2, refused, final_queue));
    if (taken == 0)
      rss_report::fail("R7: no APB move of the rebalancer's bucket was taken");

    rebal_observe(start + 80000, 2048);
    quiet_traffic();

    // settled: h1 stays, h2 and h3 in C, moves only to C and none in the last epochs
    begin
      int q1;
      int q2;
      int q3;
      table_read(h1, q1);
      table_read(h2, q2);
      table_read(h3, q3);
      rss_report::note($sformatf("R13: queues %0d %0d %0d for buckets %0d %0d %0d", q1, q2, q3, h1, h2, h3));
      if (q1 != hot || q2 != cold || q3 != cold)
        rss_report::fail("R13: the skewed load did not settle with h1 in H and h2, h3 in C");
    end
    foreach (sb.switch_to[i])
      if (sb.switch_to[i] != cold)
        rss_report::fail($sformatf("R17: bucket %0d moved to queue %0d, which QUEUE_EN masks", sb.switch_bucket[i],
                                   sb.switch_to[i]));
    if (rebal_last_to != cold || rebal_last_from != hot)
      rss_report::fail($sformatf("REBAL_LAST moved from %0d to %0d", rebal_last_from, rebal_last_to));
    if (rebal_last_cycle > start + 66000)
      rss_report::fail("R13: the rebalancer still moved buckets in the last epochs");
  endtask

  // C5 and R16: queue A loses its buckets by table writes and its score must fall to zero
  task automatic run_rebal_history();
    int queue_a = 60;
    int queue_b = 90;
    int cold = 220;
    int a1 = queue_a;
    int a2 = queue_a + 512;
    int queues[$] = '{cold};
    longint start;
    watchdog_cycles = 100000;
    init_run();
    rebal_start(queues);
    start = cycle;

    parser.clear_choice();
    parser.round_robin.push_back(a1);
    parser.round_robin.push_back(a2);
    parser.enabled = 1;
    schedule_start = start;
    schedule_hold = 2 * EPOCH_LEN_MIN;
    schedule_rate = 1.0;
    schedule_decay = 1.0;
    schedule_on = 1;
    rebal_observe(start + 22000, 4096);

    // every bucket of A goes to B
    parser.block(a1, 1);
    parser.block(a2, 1);
    wait_quiet(a1, 2000);
    wait_quiet(a2, 2000);
    for (int k = 0; k < BUCKETS / QUEUES; k++) begin
      bit error;
      table_write(queue_a + QUEUES * k, queue_b, error);
      if (error)
        rss_report::fail($sformatf("table write of bucket %0d refused", queue_a + QUEUES * k));
    end
    parser.block(a1, 0);
    parser.block(a2, 0);
    schedule_start = cycle;
    schedule_hold = 0;
    schedule_rate = 0.35;
    schedule_decay = 0.9;
    reg_set(REG_CTRL, 1);

    rebal_observe(start + 75000, 2048);
    schedule_on = 0;
    quiet_traffic();
    foreach (sb.switch_from[i])
      if (sb.switch_from[i] == queue_a)
        rss_report::fail("C5: the rebalancer moved a bucket out of the emptied queue");
    if (sb.switch_bucket.size() != 1 || rebal_moves_seen != 1 || rebal_last_from != queue_b || rebal_last_to != cold)
      rss_report::fail($sformatf("C5: expected one move from queue %0d to %0d after queue %0d emptied, saw %0d (last %0d -> %0d)",
                                 queue_b, cold, queue_a, sb.switch_bucket.size(), rebal_last_from, rebal_last_to));
  endtask

  // Fixed loads a little after each sweep has ended, so that every epoch sees exactly the same counts.
  // Queue 48 holds bucket 36 (bank 2, by a table write) with 300 and bucket 304 with 60, queue 120
  // holds buckets 120 and 376 with 130 each, so 48 scores 100 above 120 and must be the hot queue.
  // The cold queue is the idle queue 0, with the loaded queues 150 and 200 also enabled. Half the
  // gap is 180, so bucket 304 is the only candidate and moves from 48 to 0.
  task automatic rebal_pick();
    int loads[int];
    int burst[$];
    int queues[$] = '{0, 150, 200};
    int active;
    int epoch;
    int epoch_seen_last;
    bit init_done;
    bit error;
    bit valid;
    int bucket;
    int from_queue;
    int to_queue;
    int final_queue;
    longint start;

    // fresh tables, history and counters
    watchdog_cycles = cycle + 50000;
    quiet_traffic();
    core_reset_pulse(8);
    wait_link_up(4 * INIT_CYCLES);
    rebal_moves_seen = 0;
    rebal_last_bucket = -1;
    rebal_last_from = -1;
    rebal_last_to = -1;
    sb.switch_bucket.delete();
    sb.switch_from.delete();
    sb.switch_to.delete();
    rebal_start(queues);
    table_write(36, 48, error);
    if (error)
      rss_report::fail("table write of bucket 36 refused");
    reg_set(REG_CTRL, 1);

    loads[36] = 300;
    loads[304] = 60;
    loads[120] = 130;
    loads[376] = 130;
    loads[150] = 20;
    loads[200] = 40;
    foreach (loads[b])
      for (int i = 0; i < loads[b]; i++)
        burst.push_back(b);
    burst.shuffle();

    // three epochs with the same loads
    read_status(active, epoch_seen_last, init_done);
    for (int e = 0; e < 3; e++) begin
      start = cycle;
      do
        read_status(active, epoch, init_done);
      while (epoch == epoch_seen_last && cycle - start < 2 * EPOCH_LEN_MIN);
      epoch_seen_last = epoch;
      wait_cycles(5500);
      foreach (burst[i])
        parser.forced[i % 2].push_back(burst[i]);
    end
    wait_cycles(1500);

    read_rebal_last(valid, bucket, from_queue, to_queue);
    if (!valid || bucket != 304 || from_queue != 48 || to_queue != 0)
      rss_report::fail($sformatf("REBAL_LAST reads valid %0d bucket %0d from %0d to %0d, expected bucket 304 from 48 to 0",
                                 valid, bucket, from_queue, to_queue));
    table_read(304, final_queue);
    if (final_queue != 0)
      rss_report::fail($sformatf("bucket 304 on queue %0d, expected 0", final_queue));
    for (int i = 0; i < 8; i++)
      parser.forced[i % 2].push_back(304);
    wait_cycles(200);
    if (sb.switch_bucket.size() != 1 || sb.switch_bucket[0] != 304)
      rss_report::fail($sformatf("%0d moves seen in the dispatch stream, expected bucket 304 alone", sb.switch_bucket.size()));
    reg_check(REG_MOVE_CNT, 1, 32'hFFFF);
  endtask

  // R8: one bucket at full rate for a whole epoch of the maximum length
  task automatic run_full_epoch();
    int hot = 33;
    int cold = 240;
    int x = hot;
    int queues[$] = '{cold};
    int active;
    int epoch;
    bit init_done;
    longint start;
    longint epoch_end = -1;
    watchdog_cycles = 600000;
    init_run();
    sb.rebalancer_aware = 1;
    enable_only(queues);
    reg_set(REG_EPOCH_LEN, 32'hFFFF_FFFF);
    reg_check(REG_EPOCH_LEN, EPOCH_LEN_MAX, 32'hFFFF_FFFF);
    reg_set(REG_CTRL, 1);
    start = qm.link_up_cycle;

    parser.clear_choice();
    parser.round_robin.push_back(x);
    parser.set_rate(1024, 1024);
    parser.enabled = 1;
    wait_cycles(EPOCH_LEN_MAX - 4096);
    read_status(active, epoch, init_done);
    if (epoch != 0)
      rss_report::fail($sformatf("epoch %0d ended before %0d cycles", epoch, EPOCH_LEN_MAX));
    while (epoch_end < 0 && cycle < start + EPOCH_LEN_MAX + 8192) begin
      read_status(active, epoch, init_done);
      if (epoch != 0)
        epoch_end = cycle;
    end
    rss_report::note($sformatf("R8: first epoch seen ended %0d cycles after link-up", epoch_end - start));
    if (epoch_end < 0 || epoch_end > start + EPOCH_LEN_MAX + 1024)
      rss_report::fail("R8: the first epoch did not end at EPOCH_LEN");

    // a short second epoch: x is the hot queue's candidate
    reg_set(REG_EPOCH_LEN, EPOCH_LEN_MIN);
    parser.set_rate(512, 512);
    rebal_observe(cycle + 3 * EPOCH_LEN_MIN, 2048);
    quiet_traffic();
    if (rebal_moves_seen != 1 || rebal_last_bucket != x || rebal_last_from != hot || rebal_last_to != cold)
      rss_report::fail($sformatf("R8: expected bucket %0d moved from %0d to %0d, saw %0d moves (last %0d: %0d -> %0d)",
                                 x, hot, cold, rebal_moves_seen, rebal_last_bucket, rebal_last_from, rebal_last_to));
  endtask

  // ---------------------------------------------------------------- bank queue corners

  // The probe of a bucket waits behind entries of other words of its bank, so its half must be kept
  // until it issues. The bucket has three words held by the queue manager and the other half of its
  // counter word none, so the slot stays in DRAIN until the old queue retires.
  task automatic probe_behind_entries();
    for (int bank = 0; bank < 16; bank++)
      for (int half = 0; half < 2; half++) begin
        int bucket = bank_bucket(bank, 60 + half);
        int old_queue = sb.mapping.lookup(bucket);
        int new_queue = other_queue(old_queue, 29 + bank);
        bit accepted;
        int slot;
        int final_queue;
        logic [31:0] data;

        quiet_traffic();
        parser.clear_choice();
        qm.stalled[old_queue] = 1;
        for (int i = 0; i < 3; i++)
          parser.forced[i % 2].push_back(bucket);
        wait_cycles(60);

        // six other words of the bank at full rate keep its queue filled
        for (int k = 0; k < 6; k++)
          parser.round_robin.push_back(bank_bucket(bank, 2 * k));
        parser.set_rate(1024, 1024);
        parser.enabled = 1;
        wait_cycles(100);
        move_request(bucket, new_queue, accepted, slot);
        if (!accepted) begin
          rss_report::fail($sformatf("MOVE of bucket %0d refused", bucket));
          qm.stalled[old_queue] = 0;
          continue;
        end
        wait_cycles(300);
        reg_get(REG_SLOT0 + 4 * slot, data);
        if (data[31] !== 1'b1 || data[30:28] !== 3'd1 || data[26:16] != bucket)
          rss_report::fail($sformatf("bucket %0d (bank %0d, half %0d) with 3 words held: slot %0d reads %h, expected DRAIN",
                                     bucket, bank, half, slot, data));

        quiet_traffic();
        parser.clear_choice();
        qm.stalled[old_queue] = 0;
        move_wait(bucket, slot, 3000, final_queue);
        if (final_queue != new_queue)
          rss_report::fail($sformatf("bucket %0d on queue %0d, expected %0d", bucket, final_queue, new_queue));
        wait_quiet(bucket, 2000);
      end
  endtask

  // R12 in every bank: clamped retires of idle buckets over 64 words of one bank keep its queue from
  // running empty for about 4,600 cycles from the start of a sweep, one bank an epoch. A sweep marker
  // must count down the entries ahead of it, so the sweep ends in time and the next epoch starts at
  // EPOCH_LEN. A marker that waits for an empty queue holds the sweep until the retires stop.
  task automatic sweep_busy_banks();
    int active;
    int epoch_last;
    int epoch;
    int value;
    bit init_done;
    longint start;
    reg_set(REG_EPOCH_LEN, EPOCH_LEN_MIN);
    quiet_traffic();
    clear_error_bits();
    read_status(active, epoch_last, init_done);
    start = cycle;
    do
      read_status(active, epoch, init_done);
    while (epoch == epoch_last && cycle - start < 2 * EPOCH_LEN_MIN);
    epoch_last = epoch;
    for (int bank = 0; bank < 16; bank++) begin
      start = cycle;
      for (int n = 0; n < 4600; n++)
        qm.flood_tag.push_back(bank_bucket(bank, 2 * (n % 64)));
      do
        read_status(active, epoch, init_done);
      while (epoch == epoch_last && cycle - start < 3 * EPOCH_LEN_MIN);
      epoch_last = epoch;
      if (cycle - start > EPOCH_LEN_MIN + 400)
        rss_report::fail($sformatf("R12: with bank %0d busy the next epoch began %0d cycles after the sweep, expected about %0d",
                                   bank, cycle - start, EPOCH_LEN_MIN));
      if (qm.flood_tag.size() != 0)
        rss_report::fail($sformatf("R12: %0d retires to bank %0d still waiting at the next epoch", qm.flood_tag.size(), bank));
      qm.flood_tag.delete();
    end
    wait_cycles(100);
    read_count(REG_UNDERFLOW_CNT, value);
    rss_report::note($sformatf("R12: every bank busy for a sweep, UNDERFLOW_CNT %0d", value));
    underflow_expected = value;
    clear_error_bits();
    reg_set(REG_EPOCH_LEN, EPOCH_LEN_MAX);
  endtask

  // Events of one word that merge into the older window entry, in cycles without a new entry, must
  // all be kept. Six words fill the queue, then a and b take the window, and four more of a follow
  // alone. A lost merge leaves a's count short, and its retires then underflow.
  task automatic older_window_merge();
    int count_before;
    int count_after;
    quiet_traffic();
    parser.clear_choice();
    clear_error_bits();
    for (int bank = 0; bank < 16; bank++) begin
      int a = bank_bucket(bank, 14);
      int b = bank_bucket(bank, 16);
      read_count(REG_UNDERFLOW_CNT, count_before);
      qm.stall_all(1);
      for (int k = 0; k < 3; k++) begin
        parser.forced[0].push_back(bank_bucket(bank, 4 * k + 2));
        parser.forced[1].push_back(bank_bucket(bank, 4 * k + 4));
      end
      parser.forced[0].push_back(a);
      parser.forced[1].push_back(b);
      for (int k = 0; k < 4; k++) begin
        parser.forced[0].push_back(a);
        parser.forced[1].push_back(-1);
      end
      wait_cycles(40);
      qm.stall_all(0);
      wait_quiet(a, 2000);
      wait_quiet(b, 2000);
      wait_cycles(40);
      read_count(REG_UNDERFLOW_CNT, count_after);
      if (count_after != count_before)
        rss_report::fail($sformatf("bank %0d: UNDERFLOW_CNT %0d -> %0d after the retires of bucket %0d, so merges into the older window entry were lost",
                                   bank, count_before, count_after, a));
    end
    expect_error_bits(0);
  endtask

  task automatic run_bank_queue();
    watchdog_cycles = cycle + 240000;
    init_run();
    older_window_merge();
    probe_behind_entries();
    sweep_busy_banks();
  endtask

  // ---------------------------------------------------------------- UNDERFLOW_CNT saturation

  // Clamped retires of idle buckets at full rate, each in another bank than the one before. The
  // count grows by at least one for each of them and holds at 0xFFFF.
  task automatic flood_underflows(int total, longint limit);
    longint start = cycle;
    for (int n = 0; n < total; n++)
      qm.flood_tag.push_back(bank_bucket(n % 16, 2 * ((n / 16) % 64)));
    while (qm.flood_tag.size() != 0 && cycle - start < limit)
      wait_cycles(256);
    if (qm.flood_tag.size() != 0)
      rss_report::fail($sformatf("%0d of %0d retires still waiting after %0d cycles", qm.flood_tag.size(), total, limit));
    wait_cycles(100);
  endtask

  task automatic run_underflow();
    int value;
    watchdog_cycles = cycle + 120000;
    init_run();
    quiet_traffic();
    clear_error_bits();

    flood_underflows(40000, 40000);
    read_count(REG_UNDERFLOW_CNT, value);
    rss_report::note($sformatf("UNDERFLOW_CNT %0d after 40000 clamped retires", value));
    if (value < 20000 || value >= 32'hFFFF)
      rss_report::fail($sformatf("UNDERFLOW_CNT %0d after 40000 clamped retires", value));

    flood_underflows(40000, 40000);
    read_count(REG_UNDERFLOW_CNT, value);
    rss_report::note($sformatf("UNDERFLOW_CNT %0d after 80000 clamped retires", value));
    if (value != 32'hFFFF)
      rss_report::fail($sformatf("UNDERFLOW_CNT %0d after 80000 clamped retires, expected 65535", value));

    flood_underflows(2000, 4000);
    reg_check(REG_UNDERFLOW_CNT, 32'hFFFF, 32'hFFFF_FFFF);
    expect_error_bits(ERR_UNDERFLOW);
    clear_error_bits();
    underflow_expected = 32'hFFFF;
  endtask

  // ---------------------------------------------------------------- rebalancer score and bar

  // wait for the next epoch and for its sweep to end, then send a burst of fixed loads
  task automatic epoch_burst(int loads[int], inout int epoch_last, input bit enable_moves);
    int burst[$];
    int active;
    int epoch;
    bit init_done;
    longint start = cycle;
    do
      read_status(active, epoch, init_done);
    while (epoch == epoch_last && cycle - start < 2 * EPOCH_LEN_MIN);
    if (epoch == epoch_last)
      rss_report::fail($sformatf("epoch %0d did not end", epoch));
    epoch_last = epoch;
    wait_cycles(5500);
    if (enable_moves)
      reg_set(REG_CTRL, 1);
    foreach (loads[b])
      for (int i = 0; i < loads[b]; i++)
        burst.push_back(b);
    burst.shuffle();
    foreach (burst[i])
      parser.forced[i % 2].push_back(burst[i]);
  endtask

  // The hot queue is chosen by the sum of four epochs. Queue 10 carries 400 an epoch for three
  // epochs and then 100, queue 20 carries 200 and then 300, so 10 scores 1,300 against 900 while
  // its last epoch is the smaller. Half the gap to the idle cold queue 0 is 50, and bucket 266 (40)
  // is the only candidate. Ranked by the last epoch alone, bucket 276 would move from 20.
  task automatic run_rebal_score();
    int p = 10;
    int q = 20;
    int queues[$] = '{0};
    int early[int];
    int late[int];
    int epoch_last;
    int active;
    bit init_done;
    bit valid;
    int bucket;
    int from_queue;
    int to_queue;
    longint start;
    watchdog_cycles = cycle + 80000;
    init_run();
    rebal_start(queues);
    quiet_traffic();
    early[p] = 300;
    early[p + 256] = 100;
    early[q] = 150;
    early[q + 256] = 50;
    late[p] = 60;
    late[p + 256] = 40;
    late[q] = 200;
    late[q + 256] = 100;

    read_status(active, epoch_last, init_done);
    for (int e = 0; e < 3; e++)
      epoch_burst(early, epoch_last, 0);
    epoch_burst(late, epoch_last, 0);
    epoch_burst(late, epoch_last, 1);

    start = cycle;
    do begin
      wait_cycles(256);
      read_rebal_last(valid, bucket, from_queue, to_queue);
    end while (!valid && cycle - start < EPOCH_LEN_MIN + 6000);
    rss_report::note($sformatf("score: REBAL_LAST valid %0d, bucket %0d from %0d to %0d", valid, bucket, from_queue,
                               to_queue));
    if (!valid || bucket != p + 256 || from_queue != p || to_queue != 0)
      rss_report::fail($sformatf("REBAL_LAST reads valid %0d bucket %0d from %0d to %0d, expected bucket %0d from %0d to 0",
                                 valid, bucket, from_queue, to_queue, p + 256, p));
    wait_cycles(500);
    for (int i = 0; i < 8; i++)
      parser.forced[i % 2].push_back(p + 256);
    wait_cycles(200);
  endtask

  // A bucket whose move aborted is not picked for the two sweeps that follow the abort. Queue 30
  // holds bucket 30 with 1,000 an epoch and bucket 286 with 100, so 286 is the candidate of every
  // sweep. Its APB move aborts on a full pool in epoch n with rebalancing off, and rebalancing is
  // switched on right after, so the first move can only come from the sweep that starts epoch n+3.
  task automatic run_rebal_bar();
    int hot = 30;
    int y = hot;
    int x = hot + 256;
    int queues[$] = '{0};
    int full[int];
    int heavy[int];
    int epoch_last;
    int abort_epoch;
    int first_epoch = -1;
    int active;
    int epoch;
    bit init_done;
    bit accepted;
    int slot;
    int final_queue;
    int aborts_before;
    int aborts_after;
    bit valid;
    int bucket;
    int from_queue;
    int to_queue;
    longint next_burst = -1;
    longint start;
    watchdog_cycles = cycle + 90000;
    init_run();
    rebal_start(queues);
    quiet_traffic();
    full[y] = 1000;
    full[x] = 100;
    heavy[y] = 1000;

    read_status(active, epoch_last, init_done);
    epoch_burst(full, epoch_last, 0);
    epoch_burst(full, epoch_last, 0);

    // the abort: the old queue holds a word of x and 250 parked fill the pool
    epoch_burst(heavy, epoch_last, 0);
    abort_epoch = epoch_last;
    wait_cycles(700);
    qm.stalled[hot] = 1;
    parser.forced[0].push_back(x);
    wait_cycles(40);
    read_count(REG_ABORT_CNT, aborts_before);
    move_request(x, 77, accepted, slot);
    if (!accepted)
      rss_report::fail($sformatf("MOVE of bucket %0d refused", x));
    for (int i = 0; i < 250; i++)
      parser.forced[i % 2].push_back(x);
    wait_cycles(400);
    read_count(REG_ABORT_CNT, aborts_after);
    if (aborts_after != aborts_before + 1)
      rss_report::fail($sformatf("ABORT_CNT %0d -> %0d with 251 descriptors of bucket %0d parked", aborts_before,
                                 aborts_after, x));
    qm.stalled[hot] = 0;
    if (accepted)
      move_wait(x, slot, 3000, final_queue);
    reg_set(REG_CTRL, 1);
    read_status(active, epoch, init_done);
    if (epoch != abort_epoch)
      rss_report::fail($sformatf("the abort ended in epoch %0d, after the end of epoch %0d", epoch, abort_epoch));
    clear_error_bits();

    // a burst after every sweep, until REBAL_LAST shows the first move
    start = cycle;
    while (first_epoch < 0 && cycle - start < 5 * EPOCH_LEN_MIN) begin
      wait_cycles(300);
      read_status(active, epoch, init_done);
      if (epoch != epoch_last) begin
        epoch_last = epoch;
        next_burst = cycle + 5200;
      end
      if (next_burst >= 0 && cycle >= next_burst) begin
        int burst[$];
        foreach (full[b])
          for (int i = 0; i < full[b]; i++)
            burst.push_back(b);
        burst.shuffle();
        foreach (burst[i])
          parser.forced[i % 2].push_back(burst[i]);
        next_burst = -1;
      end
      read_rebal_last(valid, bucket, from_queue, to_queue);
      if (valid)
        first_epoch = epoch;
    end
    rss_report::note($sformatf("bar: abort in epoch %0d, first rebalancer move in epoch %0d (bucket %0d from %0d to %0d)",
                               abort_epoch, first_epoch, bucket, from_queue, to_queue));
    if (first_epoch != abort_epoch + 3 || bucket != x || from_queue != hot || to_queue != 0)
      rss_report::fail($sformatf("bar: expected bucket %0d moved from %0d to 0 in epoch %0d, saw bucket %0d from %0d to %0d in epoch %0d",
                                 x, hot, abort_epoch + 3, bucket, from_queue, to_queue, first_epoch));
    wait_cycles(2000);
  endtask

  // ---------------------------------------------------------------- R7 from the ports

  // parse_ready low cycles, kept while collecting
  bit ready_low_collect = 0;
  longint ready_low_cycles[$];

  always @(posedge core_clk)
    if (ready_low_collect && parse_ready === 1'b0)
      ready_low_cycles.push_back(cycle);

  // One round from a core reset: bucket x of hot queue 70 is the rebalancer's candidate in the
  // sweep that starts epoch 2. With no traffic, parse_ready is low only for the table reads of the
  // sweep and for the probe bubble of a slot, so the last table read gives the time base and the
  // single bubble after it shows the grant. An APB MOVE of x is started at core cycle `offset` after
  // that read, with the APB clock restarted on a core edge so that the start is exact to the cycle
  // (no write when offset is negative). x keeps a word in the stalled old queue, so the winner stays
  // in DRAIN and the loser is refused until the epoch ends.
  task automatic collide_round(input int offset, output bit apb_won, output bit reb_won, output longint bubble);
    int hot = 70;
    int x = hot + 256;
    int apb_queue = 90;
    int queues[$] = '{0};
    int loads[int];
    int epoch_last;
    int active;
    int epoch;
    bit init_done;
    longint anchor;
    longint start;
    longint grants[$];
    int holders = 0;
    logic [31:0] data;
    bit error;
    bit completed;
    bit valid;
    int bucket;
    int from_queue;
    int to_queue;
    int final_queue;

    apb_won = 0;
    reb_won = 0;
    bubble = -1;
    quiet_traffic();
    parser.clear_choice();
    qm.stalled[hot] = 0;
    core_reset_pulse(8);
    wait_link_up(4 * INIT_CYCLES);
    sb.switch_bucket.delete();
    sb.switch_from.delete();
    sb.switch_to.delete();
    rebal_start(queues);
    reg_set(REG_CTRL, 1);
    loads[hot] = 600;
    loads[x] = 100;
    foreach (loads[b])
      for (int i = 0; i < loads[b]; i++)
        parser.forced[i % 2].push_back(b);
    epoch_last = 0;
    epoch_burst(loads, epoch_last, 0);
    wait_cycles(800);
    qm.stalled[hot] = 1;
    parser.forced[0].push_back(x);
    parser.forced[1].push_back(x);

    // the sweep that picks x
    start = cycle;
    do
      read_status(active, epoch, init_done);
    while (epoch == epoch_last && cycle - start < 2 * EPOCH_LEN_MIN);
    ready_low_cycles.delete();
    ready_low_collect = 1;
    start = cycle;
    forever begin
      wait_cycles(8);
      if (ready_low_cycles.size() > 0 && cycle - ready_low_cycles[$] > 200)
        break;
      if (cycle - start > EPOCH_LEN_MIN) begin
        rss_report::fail("R7: the sweep did not end");
        break;
      end
    end
    anchor = ready_low_cycles.size() > 0 ? ready_low_cycles[$] : cycle;

    if (offset >= 0) begin
      if (cycle + 20 > anchor + offset)
        rss_report::fail($sformatf("R7: offset %0d is too early to prepare", offset));
      apb_clock_held = 1;
      while (cycle < anchor + offset)
        @(negedge core_clk);
      sb.move_begin(x, apb_queue, cycle);
      apb_clock_held = 0;
      apb_drive(1, REG_MOVE, move_word(x, apb_queue), data, error, completed);
      apb_won = completed && !error;
      if (!completed)
        rss_report::fail("R7: the MOVE did not complete");
    end
    while (cycle < anchor + 1000)
      @(negedge core_clk);
    ready_low_collect = 0;

    // exactly one grant, one slot holding x, and the rebalancer's record only if it won
    foreach (ready_low_cycles[i])
      if (ready_low_cycles[i] > anchor + 200)
        grants.push_back(ready_low_cycles[i]);
    if (grants.size() != 1)
      rss_report::fail($sformatf("R7 offset %0d: %0d probe bubbles after the sweep, expected one", offset, grants.size()));
    else
      bubble = grants[0] - anchor;
    for (int i = 0; i < sb.regs.slots; i++) begin
      reg_get(REG_SLOT0 + 4 * i, data);
      if (data[31] === 1'b1 && data[26:16] == x)
        holders++;
    end
    read_rebal_last(valid, bucket, from_queue, to_queue);
    reb_won = valid && bucket == x;
    if (holders != 1 || apb_won == reb_won)
      rss_report::fail($sformatf("R7 offset %0d: %0d slots hold bucket %0d, APB MOVE taken %0d, rebalancer move taken %0d",
                                 offset, holders, x, apb_won, reb_won));

    // release and settle
    qm.stalled[hot] = 0;
    start = cycle;
    do begin
      wait_cycles(100);
      read_status(active, epoch, init_done);
    end while (active != 0 && cycle - start < 5000);
    if (offset >= 0) begin
      table_read(x, final_queue);
      sb.move_end(x, final_queue, cycle);
    end
    wait_quiet(x, 2000);
  endtask

  task automatic run_rebal_collide();
    longint base;
    longint bubble;
    longint latency = -1;
    bit apb_won;
    bit reb_won;
    int offset;
    int hits = 0;
    bit last_won = 1;
    watchdog_cycles = cycle + 260000;
    init_run();
    discover_slots();
    sb.rebalancer_aware = 1;

    // the rebalancer alone: its grant bubble is the collision cycle
    collide_round(-1, apb_won, reb_won, base);
    rss_report::note($sformatf("R7: rebalancer alone, grant bubble %0d cycles after the last table read", base));
    if (!reb_won || base < 0) begin
      rss_report::fail("R7: the rebalancer made no move on its own");
      return;
    end

    // find the APB latency from an early write
    offset = base - 40;
    for (int attempt = 0; attempt < 3 && latency < 0; attempt++) begin
      collide_round(offset, apb_won, reb_won, bubble);
      rss_report::note($sformatf("R7: calibration at %0d: APB taken %0d, grant bubble %0d", offset, apb_won, bubble));
      if (apb_won && bubble >= 0)
        latency = bubble - offset;
      else
        offset -= 20;
    end
    if (latency < 0) begin
      rss_report::fail("R7: no APB MOVE won the calibration rounds");
      return;
    end

    // one cycle at a time across the collision; the write whose grant lands on the rebalancer's own
    // grant cycle is the collision, and from there on the rebalancer must win
    for (int step = -2; step <= 2; step++) begin
      offset = base - latency + step;
      collide_round(offset, apb_won, reb_won, bubble);
      rss_report::note($sformatf("R7: APB start %0d, grant bubble %0d: %s", offset, bubble,
                                 apb_won ? "APB taken, rebalancer refused" : "APB refused, rebalancer taken"));
      if (apb_won && bubble == base)
        hits++;
      if (apb_won && !last_won)
        rss_report::fail($sformatf("R7: APB taken at %0d after an earlier start was refused", offset));
      last_won = apb_won;
    end
    $display("COVER R7 collision cycle hit %0d times", hits);
    if (hits == 0)
      rss_report::fail("R7: no APB MOVE reached the programming port in the rebalancer's request cycle");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    rng = new(seed * 1000003 + test_name.len());
    sb = new();
    parser = new(rng);
    qm = new(rng, sb);
    $display("run %s seed %0d core period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "migration": begin
        run_migration();
        run_rebal_collide();
      end
      "release": run_release();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "registers": run_registers();
      "credits": begin
        run_credits();
        run_line_pair();
        run_line_moves();
      end
      "saturate": begin
        run_saturate();
        run_underflow();
      end
      "rebal_pair": begin
        run_rebal_pair();
        run_bank_queue();
      end
      "rebal_skew": begin
        run_rebal_skew();
        run_rebal_bar();
      end
      "rebal_history": begin
        run_rebal_history();
        rebal_pick();
        run_rebal_score();
      end
      "full_epoch": run_full_epoch();
      default: begin
        rss_report::fail($sformatf("unknown run %s", test_name));
        finish_fail();
      end
    endcase
    finish_run();
  end

endmodule
