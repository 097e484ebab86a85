Bench: the saturate run also saturates a second bucket after ERR.SATURATED is cleared

--- a/tb/rss_tb.sv
+++ b/tb/rss_tb.sv
@@ -2502,6 +2502,38 @@
     wait_cycles(1000);
   endtask
 
+  // SATURATED is set again by a later saturation once software has cleared it, and SAT_BUCKET keeps
+  // the first bucket
+  task automatic run_saturate_again();
+    int first = 'h155;
+    int second = 'h2AA;
+    logic [31:0] data;
+    bit error;
+    watchdog_cycles = cycle + 40000;
+    quiet_traffic();
+    init_run();
+
+    // first saturation, then ERR.SATURATED cleared
+    saturate_bucket(first);
+    wait_cycles(100);
+    expect_error_bits(ERR_SATURATED);
+    reg_check(REG_SAT_BUCKET, 32'h8000_0000 | first, 32'hFFFF_FFFF);
+    reg_write(REG_ERR, ERR_SATURATED, error);
+    if (error)
+      rss_report::fail("write of ERR gave pslverr");
+    expect_error_bits(0);
+
+    // second saturation
+    saturate_bucket(second);
+    wait_cycles(100);
+    reg_get(REG_ERR, data);
+    if (data[2:0] != ERR_SATURATED)
+      rss_report::fail($sformatf("ERR reads %h after bucket 0x%0h saturated, SATURATED expected again after its clear",
+                                 data, second));
+    reg_check(REG_SAT_BUCKET, 32'h8000_0000 | first, 32'hFFFF_FFFF);
+    rss_report::note($sformatf("ERR reads %h after bucket 0x%0h saturated", data, second));
+  endtask
+
   // ---------------------------------------------------------------- rebalancer
 
   task automatic rebal_start(int queues[$]);
@@ -3405,6 +3437,7 @@
       end
       "saturate": begin
         run_saturate();
+        run_saturate_again();
         run_underflow();
       end
       "rebal_pair": begin
