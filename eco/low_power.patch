Release 1.5 RTL: clock gates on the SRAM ports, applied after the release 1.2 patch

diff -ru a/rtl/rss.sv b/rtl/rss.sv
--- a/rtl/rss.sv
+++ b/rtl/rss.sv
@@ -356,6 +356,7 @@
   ) u_hold (
     .clk              (core_clk),
     .rst_n            (core_rst_sync_n),
+    .scan_en          (scan_en),
     .q_park           (q_park),
     .q_park_slot      (q_park_slot),
     .d_park           (d_park),
@@ -497,6 +498,7 @@
   rss_xbar u_xbar (
     .clk             (core_clk),
     .rst_n           (core_rst_sync_n),
+    .scan_en         (scan_en),
     .qm_retire_valid (qm_retire_valid),
     .qm_retire_tag0  (qm_retire_tag0),
     .qm_retire_tag1  (qm_retire_tag1),
diff -ru a/rtl/rss_clock_gate.sv b/rtl/rss_clock_gate.sv
--- a/rtl/rss_clock_gate.sv
+++ b/rtl/rss_clock_gate.sv
@@ -1,16 +1,28 @@
 // Clock gate (kit ICG cell)
-module rss_clock_gate (
+module rss_clock_gate #(
+  parameter int DRIVE = 1
+) (
   input  logic clk,
   input  logic en,
   input  logic test_en,
   output logic gclk
 );
 
-  ICGx1_ASAP7_75t_R u_icg (
-    .CLK  (clk),
-    .ENA  (en),
-    .SE   (test_en),
-    .GCLK (gclk)
-  );
+  // A macro clock pin takes the strong gate in place of a tree buffer.
+  if (DRIVE == 8) begin : g_strong
+    ICGx8DC_ASAP7_75t_R u_icg (
+      .CLK  (clk),
+      .ENA  (en),
+      .SE   (test_en),
+      .GCLK (gclk)
+    );
+  end else begin : g_small
+    ICGx1_ASAP7_75t_R u_icg (
+      .CLK  (clk),
+      .ENA  (en),
+      .SE   (test_en),
+      .GCLK (gclk)
+    );
+  end
 
 endmodule
diff -ru a/rtl/rss_count_bank.sv b/rtl/rss_count_bank.sv
--- a/rtl/rss_count_bank.sv
+++ b/rtl/rss_count_bank.sv
@@ -11,6 +11,7 @@
 ) (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   scan_en,
 
   // initialization
   input  logic                   init_en,
@@ -79,7 +80,8 @@
   logic [DATA_W-1:0]      ram_rdata;
 
   rss_sram_bank u_ram (
-    .clk   (clk),
+    .clk     (clk),
+    .test_en (scan_en),
     .ren   (read_valid),
     .raddr (read_addr),
     .rdata (ram_rdata),
diff -ru a/rtl/rss_hold.sv b/rtl/rss_hold.sv
--- a/rtl/rss_hold.sv
+++ b/rtl/rss_hold.sv
@@ -11,6 +11,7 @@
 ) (
   input  logic                                  clk,
   input  logic                                  rst_n,
+  input  logic                                  scan_en,
 
   // reservation at Q
   input  logic [1:0]                            q_park,
@@ -348,7 +349,8 @@
 
   for (genvar f = 0; f < 2; f++) begin : g_ram
     rss_sram_hold u_ram (
-      .clk   (clk),
+      .clk     (clk),
+      .test_en (scan_en),
       .ren   (ren[f]),
       .raddr (raddr[f]),
       .rdata (rdata[f]),
diff -ru a/rtl/rss_rebalancer.sv b/rtl/rss_rebalancer.sv
--- a/rtl/rss_rebalancer.sv
+++ b/rtl/rss_rebalancer.sv
@@ -98,7 +98,8 @@
   logic [127:0]               hist_rdata;
 
   rss_sram_history u_history (
-    .clk   (clk),
+    .clk     (clk),
+    .test_en (scan_en),
     .ce    (hist_ce),
     .we    (hist_we),
     .addr  (hist_addr),
diff -ru a/rtl/rss_sram_bank.sv b/rtl/rss_sram_bank.sv
--- a/rtl/rss_sram_bank.sv
+++ b/rtl/rss_sram_bank.sv
@@ -1,6 +1,7 @@
 // Counter bank wrapper (fakeregfile_64x64, one read and one write port)
 module rss_sram_bank (
   input  logic        clk,
+  input  logic        test_en,
   input  logic        ren,
   input  logic [5:0]  raddr,
   output logic [63:0] rdata,
@@ -9,14 +10,38 @@
   input  logic [63:0] wdata
 );
 
+  // port clocks
+  // Each port's clock runs only in a cycle that its enable is set, because
+  // the macro draws its clock energy on every edge.
+  logic read_clk;
+  logic write_clk;
+
+  rss_clock_gate #(
+    .DRIVE (8)
+  ) u_read_gate (
+    .clk     (clk),
+    .en      (ren),
+    .test_en (test_en),
+    .gclk    (read_clk)
+  );
+
+  rss_clock_gate #(
+    .DRIVE (8)
+  ) u_write_gate (
+    .clk     (clk),
+    .en      (wen),
+    .test_en (test_en),
+    .gclk    (write_clk)
+  );
+
   // Every write is a whole word. The mask follows the write enable rather
   // than a constant, so that layout needs no tie cell for each mask pin.
   fakeregfile_64x64 u_ram (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (ren),
     .raddr_in  (raddr),
     .rdata_out (rdata),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (wen),
     .waddr_in  (waddr),
     .wdata_in  (wdata),
diff -ru a/rtl/rss_sram_history.sv b/rtl/rss_sram_history.sv
--- a/rtl/rss_sram_history.sv
+++ b/rtl/rss_sram_history.sv
@@ -1,6 +1,7 @@
 // History table wrapper (fakeram_256x128, one port)
 module rss_sram_history (
   input  logic         clk,
+  input  logic         test_en,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -8,8 +9,20 @@
   output logic [127:0] rdata
 );
 
-  fakeram_256x128 u_ram (
+  logic ram_clk;
+
+  // The RAM is clocked only in the cycles that it is enabled.
+  rss_clock_gate #(
+    .DRIVE (8)
+  ) u_gate (
     .clk     (clk),
+    .en      (ce),
+    .test_en (test_en),
+    .gclk    (ram_clk)
+  );
+
+  fakeram_256x128 u_ram (
+    .clk     (ram_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -ru a/rtl/rss_sram_hold.sv b/rtl/rss_sram_hold.sv
--- a/rtl/rss_sram_hold.sv
+++ b/rtl/rss_sram_hold.sv
@@ -1,6 +1,7 @@
 // Hold buffer wrapper (fakeregfile_128x64, one read and one write port)
 module rss_sram_hold (
   input  logic        clk,
+  input  logic        test_en,
   input  logic        ren,
   input  logic [6:0]  raddr,
   output logic [63:0] rdata,
@@ -9,14 +10,38 @@
   input  logic [63:0] wdata
 );
 
+  // port clocks
+  // Each port's clock runs only in a cycle that its enable is set, because
+  // the macro draws its clock energy on every edge.
+  logic read_clk;
+  logic write_clk;
+
+  rss_clock_gate #(
+    .DRIVE (8)
+  ) u_read_gate (
+    .clk     (clk),
+    .en      (ren),
+    .test_en (test_en),
+    .gclk    (read_clk)
+  );
+
+  rss_clock_gate #(
+    .DRIVE (8)
+  ) u_write_gate (
+    .clk     (clk),
+    .en      (wen),
+    .test_en (test_en),
+    .gclk    (write_clk)
+  );
+
   // Every write is a whole word. The mask follows the write enable rather
   // than a constant, so that layout needs no tie cell for each mask pin.
   fakeregfile_128x64 u_ram (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (ren),
     .raddr_in  (raddr),
     .rdata_out (rdata),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (wen),
     .waddr_in  (waddr),
     .wdata_in  (wdata),
diff -ru a/rtl/rss_xbar.sv b/rtl/rss_xbar.sv
--- a/rtl/rss_xbar.sv
+++ b/rtl/rss_xbar.sv
@@ -9,6 +9,7 @@
 (
   input  logic                               clk,
   input  logic                               rst_n,
+  input  logic                               scan_en,
 
   // retire link
   input  logic [1:0]                         qm_retire_valid,
@@ -448,6 +449,7 @@
     ) u_bank (
       .clk           (clk),
       .rst_n         (rst_n),
+      .scan_en       (scan_en),
       .init_en       (init_active),
       .init_addr     (init_addr),
       .op_valid      (op_valid),
