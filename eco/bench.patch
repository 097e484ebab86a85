Release 1.2 bench: EPOCH_LEN floor of 16,384 and ID 0x0002_5253, with the windows that follow epochs stretched to the new floor

--- a/model/rss_ref_pkg.sv
+++ b/model/rss_ref_pkg.sv
@@ -16,7 +16,7 @@
   localparam int INIT_CYCLES = 256;
   localparam int LATENCY = 5;
   localparam int LATENCY_LIMIT = 6;
-  localparam int EPOCH_LEN_MIN = 8192;
+  localparam int EPOCH_LEN_MIN = 16384;
   localparam int EPOCH_LEN_MAX = 32'h7FFFF;
 
   // register offsets
@@ -39,7 +39,7 @@
   localparam logic [11:0] REG_TBL_ADDR = 12'h100;
   localparam logic [11:0] REG_TBL_DATA = 12'h104;
 
-  localparam logic [31:0] ID_VALUE = 32'h0001_5253;
+  localparam logic [31:0] ID_VALUE = 32'h0002_5253;
 
   localparam logic [2:0] ERR_UNDERFLOW = 3'b001;
   localparam logic [2:0] ERR_SATURATED = 3'b010;
--- a/tb/rss_tb.sv
+++ b/tb/rss_tb.sv
@@ -627,7 +627,11 @@
 
   // ---------------------------------------------------------------- shared pieces of the runs
 
-  // offered rate that holds and then decays per 8192 cycles
+  // The runs that follow epochs were timed at the release 1.1 floor of 8,192 cycles. Their windows
+  // are stretched by the ratio of the floors, so that each window holds the same epochs as before.
+  localparam longint EPOCH_STRETCH = EPOCH_LEN_MIN / 8192;
+
+  // offered rate that holds and then decays per EPOCH_LEN_MIN cycles
   bit schedule_on = 0;
   longint schedule_start = 0;
   longint schedule_hold = 0;
@@ -639,7 +643,7 @@
       real rate;
       rate = schedule_rate;
       if (cycle > schedule_start + schedule_hold)
-        rate = schedule_rate * (schedule_decay ** (real'(cycle - schedule_start - schedule_hold) / 8192.0));
+        rate = schedule_rate * (schedule_decay ** (real'(cycle - schedule_start - schedule_hold) / real'(EPOCH_LEN_MIN)));
       parser.set_rate(int'(rate * 1024.0), int'(rate * 1024.0));
     end
 
@@ -1597,6 +1601,8 @@
     logic [11:0] read_write[$];
     logic [11:0] read_only[$];
     logic [31:0] patterns[$] = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_1FFF, 32'h0001_2345};
+    logic [31:0] epoch_writes[$] = '{0, 8191, 8192, 16383, 16384, 16385, 32'h7FFFF};
+    logic [31:0] epoch_reads[$] = '{16384, 16384, 16384, 16384, 16384, 16385, 32'h7FFFF};
     logic [31:0] data;
     bit error;
     int bucket;
@@ -1655,10 +1661,20 @@
     reg_set(REG_IRQ_EN, 0);
     reg_set(REG_EPOCH_LEN, 100);
     reg_check(REG_EPOCH_LEN, EPOCH_LEN_MIN, 32'hFFFF_FFFF);
+
+    // the release 1.2 floor of 16,384 and the release 1.1 floor of 8,192 on either side
+    foreach (epoch_writes[i]) begin
+      reg_set(REG_EPOCH_LEN, epoch_writes[i]);
+      reg_check(REG_EPOCH_LEN, epoch_reads[i], 32'hFFFF_FFFF);
+      reg_check_model(REG_EPOCH_LEN);
+    end
     reg_set(REG_EPOCH_LEN, EPOCH_LEN_MAX);
     for (int j = 0; j < 8; j++)
       reg_set(REG_QUEUE_EN0 + 4 * j, 32'hFFFF_FFFF);
 
+    // release 1.2 ID
+    reg_check(REG_ID, 32'h0002_5253, 32'hFFFF_FFFF);
+
     // byte address bits 1:0 are ignored
     reg_check(12'h003, ID_VALUE, 32'hFFFF_FFFF);
     reg_set(12'h01A, 32'h5);
@@ -1944,6 +1960,7 @@
   localparam int LINE_BACKLOG_MAX = 16;
   localparam longint LINE_WARMUP = 510;
   localparam longint LINE_WINDOW = 16386;
+  localparam longint LINE_SWEEP_WINDOW = 2 * EPOCH_LEN_MIN + 2;
   localparam longint LINE_SATURATED_WINDOW = 4096;
 
   // Each lane offers in two cycles of three. With a lag of 0 the lanes offer together and every
@@ -1958,6 +1975,7 @@
     longint window_offered = 0;
     longint window_start_count = 0;
     longint window_accepted;
+    longint window;
     longint start;
     int active;
     int epoch_first;
@@ -1973,6 +1991,7 @@
 
     // Start just after an epoch ends. The window then holds the rest of that sweep, the whole sweep
     // of the next epoch and the start of a third.
+    window = sweeps ? LINE_SWEEP_WINDOW : LINE_WINDOW;
     if (sweeps) begin
       read_status(active, epoch_first, init_done);
       start = cycle;
@@ -1983,7 +2002,7 @@
     end
 
     accept_base = accept_count;
-    for (longint n = 0; n < LINE_WARMUP + LINE_WINDOW; n++) begin
+    for (longint n = 0; n < LINE_WARMUP + window; n++) begin
       @(negedge core_clk);
       if (n == LINE_WARMUP) begin
         window_offered = offered;
@@ -2003,10 +2022,10 @@
     end
     window_offered = offered - window_offered;
     window_accepted = accept_count - window_start_count;
-    $display("FIGURE line_pair_%s_descriptors_per_cycle %0.4f", name, real'(window_accepted) / real'(LINE_WINDOW));
+    $display("FIGURE line_pair_%s_descriptors_per_cycle %0.4f", name, real'(window_accepted) / real'(window));
     $display("FIGURE line_pair_%s_backlog %0d", name, backlog_max);
     rss_report::note($sformatf("%s: %0d offered and %0d accepted in %0d cycles, at most %0d waiting",
-                               label, window_offered, window_accepted, LINE_WINDOW, backlog_max));
+                               label, window_offered, window_accepted, window, backlog_max));
     if (backlog_max > LINE_BACKLOG_MAX)
       rss_report::fail($sformatf("%s: %0d descriptors waited for acceptance, limit %0d",
                                  label, backlog_max, LINE_BACKLOG_MAX));
@@ -2028,7 +2047,7 @@
 
     // fresh counters and a full dispatch credit pool, no epoch sweep before the sweep phases
     drain_all(40000);
-    watchdog_cycles = cycle + 160000;
+    watchdog_cycles = cycle + 100000 + 4 * LINE_SWEEP_WINDOW;
     core_reset_pulse(8);
     wait_link_up(4 * INIT_CYCLES);
     underflow_expected = 0;
@@ -2126,7 +2145,7 @@
 
     // fresh counters, tables and history
     drain_all(40000);
-    watchdog_cycles = cycle + 60000;
+    watchdog_cycles = cycle + 40000 + LINE_MOVE_WINDOW;
     core_reset_pulse(8);
     wait_link_up(4 * INIT_CYCLES);
     underflow_expected = 0;
@@ -2501,7 +2520,7 @@
     int y_queue;
     longint start;
     int queues[$] = '{hot, cold};
-    watchdog_cycles = 90000;
+    watchdog_cycles = 90000 * EPOCH_STRETCH;
     init_run();
     rebal_start(queues);
     reg_set(REG_CTRL, 1);
@@ -2516,7 +2535,7 @@
     schedule_rate = 1.0;
     schedule_decay = 0.88;
     schedule_on = 1;
-    rebal_observe(start + 62000, 2048);
+    rebal_observe(start + 62000 * EPOCH_STRETCH, 2048);
     schedule_on = 0;
     quiet_traffic();
 
@@ -2554,7 +2573,7 @@
     bit init_done;
     int final_queue;
     longint start;
-    watchdog_cycles = 110000;
+    watchdog_cycles = 110000 * EPOCH_STRETCH;
     init_run();
     rebal_start(queues);
     reg_set(REG_CTRL, 1);
@@ -2582,11 +2601,12 @@
     parser.set_rate(1024, 1024);
     parser.enabled = 1;
 
-    rebal_observe(start + 19500, 2048);
+    rebal_observe(start + 2 * EPOCH_LEN_MIN + 3116, 2048);
 
-    // R7: MOVE h2 to C over and over while the rebalancer programs its first move
+    // R7: MOVE h2 to C over and over while the rebalancer programs its first move, after the sweep
+    // that ends the second epoch
     sb.move_begin(h2, cold, cycle);
-    while (cycle < start + 29000) begin
+    while (cycle < start + 2 * EPOCH_LEN_MIN + 12616) begin
       bit error;
       reg_write(REG_MOVE, move_word(h2, cold), error);
       if (error)
@@ -2597,7 +2617,7 @@
     do begin
       wait_cycles(200);
       read_status(active, epoch, init_done);
-    end while (active != 0 && cycle < start + 30000);
+    end while (active != 0 && cycle < start + 2 * EPOCH_LEN_MIN + 13616);
     table_read(h2, final_queue);
     sb.move_end(h2, final_queue, cycle);
     rss_report::note($sformatf("R7: %0d APB moves of bucket %0d taken, %0d refused, bucket on queue %0d",
@@ -2605,7 +2625,7 @@
     if (taken == 0)
       rss_report::fail("R7: no APB move of the rebalancer's bucket was taken");
 
-    rebal_observe(start + 80000, 2048);
+    rebal_observe(start + 80000 * EPOCH_STRETCH, 2048);
     quiet_traffic();
 
     // settled: h1 stays, h2 and h3 in C, moves only to C and none in the last epochs
@@ -2626,7 +2646,7 @@
                                    sb.switch_to[i]));
     if (rebal_last_to != cold || rebal_last_from != hot)
       rss_report::fail($sformatf("REBAL_LAST moved from %0d to %0d", rebal_last_from, rebal_last_to));
-    if (rebal_last_cycle > start + 66000)
+    if (rebal_last_cycle > start + 66000 * EPOCH_STRETCH)
       rss_report::fail("R13: the rebalancer still moved buckets in the last epochs");
   endtask
 
@@ -2639,7 +2659,7 @@
     int a2 = queue_a + 512;
     int queues[$] = '{cold};
     longint start;
-    watchdog_cycles = 100000;
+    watchdog_cycles = 100000 * EPOCH_STRETCH;
     init_run();
     rebal_start(queues);
     start = cycle;
@@ -2653,7 +2673,7 @@
     schedule_rate = 1.0;
     schedule_decay = 1.0;
     schedule_on = 1;
-    rebal_observe(start + 22000, 4096);
+    rebal_observe(start + 22000 * EPOCH_STRETCH, 4096);
 
     // every bucket of A goes to B
     parser.block(a1, 1);
@@ -2674,7 +2694,7 @@
     schedule_decay = 0.9;
     reg_set(REG_CTRL, 1);
 
-    rebal_observe(start + 75000, 2048);
+    rebal_observe(start + 75000 * EPOCH_STRETCH, 2048);
     schedule_on = 0;
     quiet_traffic();
     foreach (sb.switch_from[i])
@@ -2707,7 +2727,7 @@
     longint start;
 
     // fresh tables, history and counters
-    watchdog_cycles = cycle + 50000;
+    watchdog_cycles = cycle + 50000 * EPOCH_STRETCH;
     quiet_traffic();
     core_reset_pulse(8);
     wait_link_up(4 * INIT_CYCLES);
@@ -2863,9 +2883,10 @@
   endtask
 
   // R12 in every bank: clamped retires of idle buckets over 64 words of one bank keep its queue from
-  // running empty for about 4,600 cycles from the start of a sweep, one bank an epoch. A sweep marker
-  // must count down the entries ahead of it, so the sweep ends in time and the next epoch starts at
-  // EPOCH_LEN. A marker that waits for an empty queue holds the sweep until the retires stop.
+  // running empty for EPOCH_LEN_MIN - 3,592 cycles from the start of a sweep, one bank an epoch. A
+  // sweep marker must count down the entries ahead of it, so the sweep ends in time and the next epoch
+  // starts at EPOCH_LEN. A marker that waits for an empty queue holds the sweep until the retires
+  // stop, and the rest of the sweep then runs past EPOCH_LEN.
   task automatic sweep_busy_banks();
     int active;
     int epoch_last;
@@ -2884,7 +2905,7 @@
     epoch_last = epoch;
     for (int bank = 0; bank < 16; bank++) begin
       start = cycle;
-      for (int n = 0; n < 4600; n++)
+      for (int n = 0; n < EPOCH_LEN_MIN - 3592; n++)
         qm.flood_tag.push_back(bank_bucket(bank, 2 * (n % 64)));
       do
         read_status(active, epoch, init_done);
@@ -2943,7 +2964,7 @@
   endtask
 
   task automatic run_bank_queue();
-    watchdog_cycles = cycle + 240000;
+    watchdog_cycles = cycle + 240000 * EPOCH_STRETCH;
     init_run();
     older_window_merge();
     probe_behind_entries();
@@ -3035,7 +3056,7 @@
     int from_queue;
     int to_queue;
     longint start;
-    watchdog_cycles = cycle + 80000;
+    watchdog_cycles = cycle + 80000 * EPOCH_STRETCH;
     init_run();
     rebal_start(queues);
     quiet_traffic();
@@ -3098,7 +3119,7 @@
     int to_queue;
     longint next_burst = -1;
     longint start;
-    watchdog_cycles = cycle + 90000;
+    watchdog_cycles = cycle + 90000 * EPOCH_STRETCH;
     init_run();
     rebal_start(queues);
     quiet_traffic();
@@ -3311,7 +3332,7 @@
     int offset;
     int hits = 0;
     bit last_won = 1;
-    watchdog_cycles = cycle + 260000;
+    watchdog_cycles = cycle + 260000 * EPOCH_STRETCH;
     init_run();
     discover_slots();
     sb.rebalancer_aware = 1;
