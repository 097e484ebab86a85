// Scoreboard: every accepted descriptor once, on its bucket's queue, in order and in time

package rss_scoreboard_pkg;
  import rss_ref_pkg::*;
  import rss_tb_common_pkg::*;

  typedef struct {
    longint serial;
    int bucket;
    logic [47:0] desc;
    longint accept_cycle;
    int lane;
    bit dispatched;
    int queue;
  } rss_record_t;

  class rss_scoreboard;
    rss_ref_table mapping;
    rss_ref_order order;
    rss_ref_regs regs;

    rss_record_t records[longint];

    // known migrations (APB moves): the queue may be the old or the new one
    bit moving[BUCKETS];
    int move_old[BUCKETS];
    int move_new[BUCKETS];
    bit seen_new[BUCKETS];
    longint window_start[BUCKETS][$];
    longint window_end[BUCKETS][$];

    // rebalancer moves are learnt from the dispatch stream
    bit rebalancer_aware;
    int switches[BUCKETS];
    int switch_bucket[$];
    int switch_from[$];
    int switch_to[$];
    longint late_serial[BUCKETS][$];

    int outstanding[BUCKETS];
    int pending_in_flight[BUCKETS];
    longint accepted_total;
    longint dispatched_total;
    longint retired_total;
    longint lost_at_reset;
    int latency_max;
    longint latency_measured;
    bit latency_checked;

    function new();
      mapping = new();
      order = new();
      regs = new();
      rebalancer_aware = 0;
      accepted_total = 0;
      dispatched_total = 0;
      retired_total = 0;
      lost_at_reset = 0;
      latency_max = 0;
      latency_measured = 0;
      latency_checked = 1;
      for (int b = 0; b < BUCKETS; b++) begin
        moving[b] = 0;
        move_old[b] = 0;
        move_new[b] = 0;
        seen_new[b] = 0;
        switches[b] = 0;
        outstanding[b] = 0;
        pending_in_flight[b] = 0;
      end
    endfunction

    // the core reset drops everything in flight and restores the tables
    function void core_reset();
      lost_at_reset += records.num();
      records.delete();
      order.reset();
      mapping.reset();
      regs.reset();
      for (int b = 0; b < BUCKETS; b++) begin
        moving[b] = 0;
        seen_new[b] = 0;
        outstanding[b] = 0;
        pending_in_flight[b] = 0;
        if (window_end[b].size() > 0 && window_end[b][$] < 0)
          window_end[b][$] = rss_report::cycle;
      end
    endfunction

    function void accept(longint serial, int bucket, logic [47:0] desc, int lane, longint cycle);
      rss_record_t r;
      r.serial = serial;
      r.bucket = bucket;
      r.desc = desc;
      r.accept_cycle = cycle;
      r.lane = lane;
      r.dispatched = 0;
      r.queue = -1;
      records[serial] = r;
      outstanding[bucket]++;
      pending_in_flight[bucket]++;
      accepted_total++;
    endfunction

    // migration windows
    function void open_window(int bucket, longint cycle);
      window_start[bucket].push_back(cycle);
      window_end[bucket].push_back(-1);
    endfunction

    function void close_window(int bucket, longint cycle);
      if (window_end[bucket].size() > 0 && window_end[bucket][$] < 0)
        window_end[bucket][$] = cycle;
    endfunction

    function bit draining(int bucket, longint cycle);
      for (int i = 0; i < window_start[bucket].size(); i++)
        if (cycle >= window_start[bucket][i] && (window_end[bucket][i] < 0 || cycle < window_end[bucket][i]))
          return 1;
      return 0;
    endfunction

    function void move_begin(int bucket, int new_queue, longint cycle);
      if (!moving[bucket]) begin
        moving[bucket] = 1;
        move_old[bucket] = mapping.lookup(bucket);
        seen_new[bucket] = 0;
        open_window(bucket, cycle);
      end
      move_new[bucket] = new_queue;
    endfunction

    // final queue as read back from the table
    function void move_end(int bucket, int final_queue, longint cycle);
      moving[bucket] = 0;
      mapping.write(bucket, final_queue);
      close_window(bucket, cycle);
    endfunction

    function void table_write(int bucket, int queue);
      mapping.write(bucket, queue);
    endfunction

    // one dispatch word; returns the record's serial, or -1 when the word is unknown
    function longint dispatch(int lane, logic [66:0] word, longint cycle, output int queue, output int bucket);
      longint serial;
      rss_record_t r;
      int expected_queue;
      int latency;
      bucket = word[66:56];
      queue = word[55:48];
      serial = word[31:0];
      if (!records.exists(serial)) begin
        rss_report::fail($sformatf("lane %0d dispatched a word that is unknown or already processed: %h", lane, word));
        return -1;
      end
      r = records[serial];
      if (r.dispatched) begin
        rss_report::fail($sformatf("serial %0d dispatched twice (lane %0d)", serial, lane));
        return -1;
      end
      if (r.bucket != bucket || r.desc != word[47:0])
        rss_report::fail($sformatf("lane %0d word %h: expected bucket %0d desc %h", lane, word, r.bucket, r.desc));
      bucket = r.bucket;

      // queue
      expected_queue = mapping.lookup(bucket);
      if (moving[bucket]) begin
        if (queue == move_new[bucket] && queue != move_old[bucket])
          seen_new[bucket] = 1;
        else if (queue == move_old[bucket] && seen_new[bucket])
          rss_report::fail($sformatf("bucket %0d serial %0d back on old queue %0d after new queue %0d",
                                     bucket, serial, queue, move_new[bucket]));
        else if (queue != move_old[bucket] && queue != move_new[bucket])
          rss_report::fail($sformatf("bucket %0d serial %0d on queue %0d, moving %0d -> %0d",
                                     bucket, serial, queue, move_old[bucket], move_new[bucket]));
      end else if (queue != expected_queue) begin
        if (rebalancer_aware && regs.queue_enabled(queue)) begin
          switches[bucket]++;
          switch_bucket.push_back(bucket);
          switch_from.push_back(expected_queue);
          switch_to.push_back(queue);
          rss_report::note($sformatf("bucket %0d now dispatched to queue %0d (was %0d)", bucket, queue, expected_queue));
          mapping.write(bucket, queue);
        end else begin
          rss_report::fail($sformatf("bucket %0d serial %0d on queue %0d, expected %0d", bucket, serial, queue, expected_queue));
        end
      end

      // order of dispatch within the bucket
      if (!order.dispatch(bucket, serial))
        rss_report::fail($sformatf("bucket %0d serial %0d dispatched after serial %0d", bucket, serial,
                                   order.last_dispatched[bucket]));

      // latency from acceptance to valid
      latency = cycle - r.accept_cycle;
      if (!draining(bucket, r.accept_cycle)) begin
        if (latency > LATENCY_LIMIT) begin
          if (rebalancer_aware)
            late_serial[bucket].push_back(serial);
          else if (latency_checked)
            rss_report::fail($sformatf("bucket %0d serial %0d latency %0d", bucket, serial, latency));
        end
        if (!rebalancer_aware) begin
          latency_measured++;
          if (latency > latency_max)
            latency_max = latency;
        end
      end

      r.dispatched = 1;
      r.queue = queue;
      records[serial] = r;
      pending_in_flight[bucket]--;
      dispatched_total++;
      return serial;
    endfunction

    function void retire(longint serial, int bucket, int lane);
      if (!records.exists(serial) || !records[serial].dispatched) begin
        rss_report::fail($sformatf("queue manager retired serial %0d that is not outstanding", serial));
        return;
      end
      if (!order.retire(bucket, serial))
        rss_report::fail($sformatf("bucket %0d serial %0d processed after serial %0d", bucket, serial,
                                   order.last_retired[bucket]));
      records.delete(serial);
      outstanding[bucket]--;
      retired_total++;
    endfunction

    // descriptors of a bucket accepted but not dispatched for longer than the pipeline
    function int parked(int bucket, longint cycle);
      int n = 0;
      longint serial;
      if (pending_in_flight[bucket] == 0)
        return 0;
      if (records.first(serial))
        do
          if (records[serial].bucket == bucket && !records[serial].dispatched &&
              cycle - records[serial].accept_cycle > LATENCY_LIMIT)
            n++;
        while (records.next(serial));
      return n;
    endfunction

    // late words are excused only where the rebalancer moved the bucket
    function void settle_late();
      for (int b = 0; b < BUCKETS; b++)
        if (late_serial[b].size() > 0 && switches[b] == 0)
          rss_report::fail($sformatf("bucket %0d had %0d descriptors over the latency limit and never moved",
                                     b, late_serial[b].size()));
    endfunction

    function void report_missing(int limit);
      longint serial;
      int n = 0;
      if (records.first(serial))
        do begin
          if (n < limit)
            rss_report::fail($sformatf("serial %0d bucket %0d accepted at %0d never %s", serial,
                                       records[serial].bucket, records[serial].accept_cycle,
                                       records[serial].dispatched ? "retired" : "dispatched"));
          n++;
        end while (records.next(serial));
    endfunction
  endclass

endpackage
