// Queue-manager model: credits, per-queue FIFOs, random service, retires

package rss_qm_pkg;
  import rss_ref_pkg::*;
  import rss_tb_common_pkg::*;
  import rss_scoreboard_pkg::*;

  typedef struct {
    longint serial;
    int bucket;
    int lane;
    bit credit_due;
  } rss_qm_item_t;

  class rss_qm;
    rss_rng rng;
    rss_scoreboard sb;

    rss_qm_item_t fifo[QUEUES][$];
    int held_bucket[BUCKETS];
    bit [31:0] occupied[QUEUES / 32];
    int held_total;

    // dispatch credits
    int pool;
    bit credit_on_retire;
    int credit_rate[2];
    bit credit_pause[2];
    int owed[2];
    int granted[2];

    // retires
    int retire_rate[2];
    bit retire_pause;
    bit stalled[QUEUES];
    int retire_credits[2];
    int inject_tag[$];
    int inject_wait;
    int flood_tag[$];

    bit link_was_up;
    longint link_up_cycle;
    longint link_down_cycle;
    longint words_received;
    longint words_dropped;

    // drive for the next edge
    bit credit_out[2];
    bit retire_valid[2];
    logic [10:0] retire_tag[2];

    function new(rss_rng generator, rss_scoreboard scoreboard);
      rng = generator;
      sb = scoreboard;
      pool = DISPATCH_CREDITS_MAX;
      credit_on_retire = 0;
      retire_pause = 0;
      inject_wait = 0;
      link_was_up = 0;
      link_up_cycle = -1;
      link_down_cycle = -1;
      held_total = 0;
      words_received = 0;
      words_dropped = 0;
      for (int i = 0; i < 2; i++) begin
        credit_rate[i] = 1024;
        credit_pause[i] = 0;
        owed[i] = 0;
        granted[i] = 0;
        retire_rate[i] = 1024;
        retire_credits[i] = 0;
        credit_out[i] = 0;
        retire_valid[i] = 0;
        retire_tag[i] = 0;
      end
      foreach (stalled[q])
        stalled[q] = 0;
      foreach (occupied[w])
        occupied[w] = 0;
      foreach (held_bucket[b])
        held_bucket[b] = 0;
    endfunction

    function void stall_all(bit on);
      foreach (stalled[q])
        stalled[q] = on;
    endfunction

    // words dispatched before the link fell are dropped, never retired
    function void flush();
      for (int q = 0; q < QUEUES; q++) begin
        words_dropped += fifo[q].size();
        fifo[q].delete();
      end
      foreach (occupied[w])
        occupied[w] = 0;
      foreach (held_bucket[b])
        held_bucket[b] = 0;
      held_total = 0;
    endfunction

    function int held_in_queue(int queue);
      return fifo[queue].size();
    endfunction

    // a word on dispatch lane `lane`; lane 0 is enqueued first within a cycle
    function void receive(int lane, int queue, longint serial, int bucket);
      rss_qm_item_t item;
      if (!link_was_up) begin
        rss_report::fail($sformatf("dispatch word on lane %0d while qm_link_up is low", lane));
        return;
      end
      if (granted[lane] <= 0)
        rss_report::fail($sformatf("dispatch word on lane %0d without a credit", lane));
      else
        granted[lane]--;
      if (!credit_on_retire)
        owed[lane]++;
      words_received++;
      if (serial < 0)
        return;
      item.serial = serial;
      item.bucket = bucket;
      item.lane = lane;
      item.credit_due = credit_on_retire;
      fifo[queue].push_back(item);
      occupied[queue / 32][queue % 32] = 1;
      held_bucket[bucket]++;
      held_total++;
      if (held_bucket[bucket] > COUNT_MAX)
        rss_report::fail($sformatf("queue manager holds %0d words of bucket %0d", held_bucket[bucket], bucket));
    endfunction

    function logic [25:0] outputs();
      return {credit_out[1], credit_out[0], retire_valid[1], retire_valid[0], retire_tag[1], retire_tag[0]};
    endfunction

    // a random queue that holds words and is served
    function int pick_queue();
      int start_word = rng.below(QUEUES / 32);
      int start_bit = rng.below(32);
      for (int k = 0; k < QUEUES / 32; k++) begin
        int w = (start_word + k) % (QUEUES / 32);
        if (occupied[w] == 0)
          continue;
        for (int j = 0; j < 32; j++) begin
          int q = 32 * w + (start_bit + j) % 32;
          if (occupied[w][q % 32] && !stalled[q])
            return q;
        end
      end
      return -1;
    endfunction

    // one cycle: link state, credit returns from the design, then what to drive
    function void step(bit link_up, bit [1:0] retire_credit_in, longint cycle);
      for (int i = 0; i < 2; i++) begin
        credit_out[i] = 0;
        retire_valid[i] = 0;
        retire_tag[i] = 0;
      end

      if (!link_up) begin
        if (link_was_up) begin
          flush();
          link_down_cycle = cycle;
        end
        link_was_up = 0;
        for (int i = 0; i < 2; i++) begin
          owed[i] = 0;
          granted[i] = 0;
          retire_credits[i] = 0;
          if (retire_credit_in[i])
            rss_report::fail($sformatf("qm_retire_credit[%0d] while qm_link_up is low", i));
        end
        return;
      end

      // link came up: whole credit pool back, fresh retire credits
      if (!link_was_up) begin
        link_was_up = 1;
        link_up_cycle = cycle;
        for (int i = 0; i < 2; i++) begin
          owed[i] = pool;
          granted[i] = 0;
          retire_credits[i] = RETIRE_CREDITS;
        end
      end

      for (int i = 0; i < 2; i++)
        if (retire_credit_in[i]) begin
          retire_credits[i]++;
          if (retire_credits[i] > RETIRE_CREDITS)
            rss_report::fail($sformatf("retire credit on lane %0d exceeds %0d", i, RETIRE_CREDITS));
        end

      for (int i = 0; i < 2; i++)
        if (owed[i] > 0 && !credit_pause[i] && rng.chance(credit_rate[i])) begin
          credit_out[i] = 1;
          owed[i]--;
          granted[i]++;
        end

      if (inject_wait > 0)
        inject_wait--;
      for (int i = 0; i < 2; i++) begin
        if (retire_credits[i] == 0)
          continue;
        // listed retires at full rate, with no word behind them
        if (flood_tag.size() > 0) begin
          retire_valid[i] = 1;
          retire_tag[i] = flood_tag.pop_front();
          retire_credits[i]--;
          continue;
        end
        // injected retires go one at a time, far apart, so that none merges with another
        if (i == 0 && inject_tag.size() > 0 && inject_wait == 0) begin
          inject_wait = 64;
          retire_valid[i] = 1;
          retire_tag[i] = inject_tag.pop_front();
          retire_credits[i]--;
          continue;
        end
        if (retire_pause || !rng.chance(retire_rate[i]) || held_total == 0)
          continue;
        begin
          int q = pick_queue();
          rss_qm_item_t item;
          if (q < 0)
            continue;
          item = fifo[q].pop_front();
          if (fifo[q].size() == 0)
            occupied[q / 32][q % 32] = 0;
          held_bucket[item.bucket]--;
          held_total--;
          retire_valid[i] = 1;
          retire_tag[i] = item.bucket;
          retire_credits[i]--;
          if (item.credit_due)
            owed[item.lane]++;
          sb.retire(item.serial, item.bucket, i);
        end
      end
    endfunction
  endclass

endpackage
