Release 1.5 RTL: clock gates on the SRAM ports and on the register groups of the plan, applied after the release 1.2 patch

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
@@ -459,6 +460,7 @@
   ) u_table_maint (
     .clk            (core_clk),
     .rst_n          (core_rst_sync_n),
+    .scan_en        (scan_en),
     .init_start     (init_start),
     .init_done      (table_init_done),
     .flip_req       (flip_req),
@@ -497,6 +499,7 @@
   rss_xbar u_xbar (
     .clk             (core_clk),
     .rst_n           (core_rst_sync_n),
+    .scan_en         (scan_en),
     .qm_retire_valid (qm_retire_valid),
     .qm_retire_tag0  (qm_retire_tag0),
     .qm_retire_tag1  (qm_retire_tag1),
@@ -578,6 +581,7 @@
   ) u_regs (
     .clk              (core_clk),
     .rst_n            (core_rst_sync_n),
+    .scan_en          (scan_en),
     .reg_valid        (reg_valid),
     .reg_write        (reg_write),
     .reg_addr         (reg_addr),
diff -ru a/rtl/rss_bank_queue.sv b/rtl/rss_bank_queue.sv
--- a/rtl/rss_bank_queue.sv
+++ b/rtl/rss_bank_queue.sv
@@ -15,6 +15,7 @@
 ) (
   input  logic                        clk,
   input  logic                        rst_n,
+  input  logic                        scan_en,
 
   // event groups of this bank by crossbar source, one word each, two at most
   input  logic [3:0]                  grp_valid,
@@ -239,13 +240,52 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int c = 0; c < COLUMNS; c++) begin
-      for (int r = 0; r < ROWS; r++) begin
-        if ((column_new[c] && column_row[c][r]) || (column_merge[c] && column_row[c][(r + 1) % ROWS])) begin
-          ring[c][r] <= column_data[c];
+  // ring entries
+  // Each entry is written on a clock of its own, gated by its write, so that
+  // it holds without a feedback mux. The ring needs no reset value.
+  logic [COLUMNS-1:0][ROWS-1:0] ring_write;
+
+  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
+    for (genvar r = 0; r < ROWS; r++) begin : g_row
+      logic   entry_clk;
+      entry_t entry;
+
+      assign ring_write[c][r] = (column_new[c] && column_row[c][r]) ||
+                                (column_merge[c] && column_row[c][(r + 1) % ROWS]);
+
+      rss_clock_gate u_gate (
+        .clk     (clk),
+        .en      (ring_write[c][r]),
+        .test_en (scan_en),
+        .gclk    (entry_clk)
+      );
+
+      always_ff @(posedge entry_clk) begin
+        entry <= column_data[c];
+      end
+
+      assign ring[c][r] = entry;
+
+`ifndef SYNTHESIS
+      // The entry's clock has an edge exactly where the entry is written or
+      // the chains shift, checked half a cycle on.
+      /* verilator lint_off PROCASSINIT */
+      logic write_due;
+      logic edge_toggle = 1'b0;
+      logic seen_toggle = 1'b0;
+
+      always @(posedge clk) write_due <= ((column_new[c] && column_row[c][r]) || (column_merge[c] && column_row[c][(r + 1) % ROWS])) || scan_en;
+      always @(posedge entry_clk) edge_toggle <= !edge_toggle;
+
+      always @(negedge clk) begin
+        if (write_due !== 1'bx) begin
+          assert ((edge_toggle != seen_toggle) == write_due)
+            else $error("rss_bank_queue %0d: ring entry %0d clock edge %0d for write %0d", BANK_ID, 2 * r + c, edge_toggle != seen_toggle, write_due);
         end
+        seen_toggle <= edge_toggle;
       end
+      /* verilator lint_on PROCASSINIT */
+`endif
     end
   end
 
@@ -339,17 +379,36 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // marker fields, each on a clock gated by its arrival
+  logic probe_clk;
+  logic sweep_clk;
+
+  rss_clock_gate u_probe_gate (
+    .clk     (clk),
+    .en      (|(grp_valid & grp_probe)),
+    .test_en (scan_en),
+    .gclk    (probe_clk)
+  );
+
+  rss_clock_gate u_sweep_gate (
+    .clk     (clk),
+    .en      (sweep_valid),
+    .test_en (scan_en),
+    .gclk    (sweep_clk)
+  );
+
+  always_ff @(posedge probe_clk) begin
     for (int g = 0; g < 4; g++) begin
-      if (grp_valid[g] && grp_probe[g]) begin
+      if (grp_probe[g]) begin
         probe_addr <= grp_addr[g];
         probe_half <= grp_probe_half[g];
         probe_slot <= grp_probe_slot[g];
       end
     end
-    if (sweep_valid) begin
-      sweep_pending_addr <= sweep_addr;
-    end
+  end
+
+  always_ff @(posedge sweep_clk) begin
+    sweep_pending_addr <= sweep_addr;
   end
 
   // merged groups return their credit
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
diff -ru a/rtl/rss_fifo.sv b/rtl/rss_fifo.sv
--- a/rtl/rss_fifo.sv
+++ b/rtl/rss_fifo.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
   input  logic             push,
   input  logic [WIDTH-1:0] push_data,
   input  logic             pop,
@@ -15,6 +16,7 @@
   localparam int PTR_W = $clog2(DEPTH);
 
   logic [WIDTH-1:0] entries [DEPTH];
+  logic [DEPTH-1:0] entry_write;
   logic [PTR_W-1:0] read_ptr;
   logic [PTR_W-1:0] read_next;
   logic [PTR_W-1:0] write_ptr;
@@ -27,10 +29,47 @@
   assign read_next = (read_ptr == PTR_W'(DEPTH-1)) ? '0 : read_ptr + 1'b1;
   assign level_next = level + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
 
-  always_ff @(posedge clk) begin
-    if (push) begin
-      entries[write_ptr] <= push_data;
+  // Each entry is written on a clock of its own, gated by its write, so that
+  // it holds without a feedback mux. The entries need no reset value.
+  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
+    logic             entry_clk;
+    logic [WIDTH-1:0] entry;
+
+    assign entry_write[i] = push && (write_ptr == PTR_W'(i));
+
+    rss_clock_gate u_gate (
+      .clk     (clk),
+      .en      (entry_write[i]),
+      .test_en (scan_en),
+      .gclk    (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      entry <= push_data;
+    end
+
+    assign entries[i] = entry;
+
+`ifndef SYNTHESIS
+    // The entry's clock has an edge exactly where the entry is written or
+    // the chains shift, checked half a cycle on.
+    /* verilator lint_off PROCASSINIT */
+    logic write_due;
+    logic edge_toggle = 1'b0;
+    logic seen_toggle = 1'b0;
+
+    always @(posedge clk) write_due <= (push && write_ptr == PTR_W'(i)) || scan_en;
+    always @(posedge entry_clk) edge_toggle <= !edge_toggle;
+
+    always @(negedge clk) begin
+      if (write_due !== 1'bx) begin
+        assert ((edge_toggle != seen_toggle) == write_due)
+          else $error("rss_fifo: entry %0d clock edge %0d for write %0d", i, edge_toggle != seen_toggle, write_due);
+      end
+      seen_toggle <= edge_toggle;
     end
+    /* verilator lint_on PROCASSINIT */
+`endif
   end
 
   // The head register is reloaded every cycle, from the array or from the push when the FIFO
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
@@ -232,13 +233,50 @@
     assign push_count = 2'(push[0]) + 2'(push[1]);
     assign push_first = push[0] ? d_word[0] : d_word[1];
 
-    always_ff @(posedge clk) begin
-      if (push[0] || push[1]) begin
-        entries[write_ptr] <= push_first;
+    // Each entry is written on a clock of its own, gated by its write, so
+    // that it holds without a feedback mux. The entries need no reset value.
+    for (genvar i = 0; i < WQ_DEPTH; i++) begin : g_entry
+      logic            entry_clk;
+      logic            first_here;
+      logic            second_here;
+      logic [WQ_W-1:0] entry;
+
+      assign first_here = (push[0] || push[1]) && (write_ptr == WQ_PTR_W'(i));
+      assign second_here = push[0] && push[1] && (write_ptr + WQ_PTR_W'(1) == WQ_PTR_W'(i));
+
+      rss_clock_gate u_gate (
+        .clk     (clk),
+        .en      (first_here || second_here),
+        .test_en (scan_en),
+        .gclk    (entry_clk)
+      );
+
+      always_ff @(posedge entry_clk) begin
+        entry <= first_here ? push_first : d_word[1];
       end
-      if (push[0] && push[1]) begin
-        entries[write_ptr + WQ_PTR_W'(1)] <= d_word[1];
+
+      assign entries[i] = entry;
+
+`ifndef SYNTHESIS
+      // The entry's clock has an edge exactly where the entry is written or
+      // the chains shift, checked half a cycle on.
+      /* verilator lint_off PROCASSINIT */
+      logic write_due;
+      logic edge_toggle = 1'b0;
+      logic seen_toggle = 1'b0;
+
+      always @(posedge clk) write_due <= (((push[0] || push[1]) && write_ptr == WQ_PTR_W'(i)) || (push[0] && push[1] && write_ptr + WQ_PTR_W'(1) == WQ_PTR_W'(i))) || scan_en;
+      always @(posedge entry_clk) edge_toggle <= !edge_toggle;
+
+      always @(negedge clk) begin
+        if (write_due !== 1'bx) begin
+          assert ((edge_toggle != seen_toggle) == write_due)
+            else $error("rss_hold: write queue %0d entry %0d clock edge %0d for write %0d", f, i, edge_toggle != seen_toggle, write_due);
+        end
+        seen_toggle <= edge_toggle;
       end
+      /* verilator lint_on PROCASSINIT */
+`endif
     end
 
     always_ff @(posedge clk) begin
@@ -348,7 +386,8 @@
 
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
@@ -344,10 +345,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (phase == PH_FETCH && tm_rd_ack) begin
-      table_word <= tm_rd_data;
-    end
+  logic table_word_clk;
+
+  rss_clock_gate u_table_word_gate (
+    .clk     (clk),
+    .en      (phase == PH_FETCH && tm_rd_ack),
+    .test_en (scan_en),
+    .gclk    (table_word_clk)
+  );
+
+  always_ff @(posedge table_word_clk) begin
+    table_word <= tm_rd_data;
   end
 
   assign tm_rd_word = word;
diff -ru a/rtl/rss_regs.sv b/rtl/rss_regs.sv
--- a/rtl/rss_regs.sv
+++ b/rtl/rss_regs.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic                                  clk,
   input  logic                                  rst_n,
+  input  logic                                  scan_en,
 
   // access from the APB target
   input  logic                                  reg_valid,
@@ -246,7 +247,6 @@
       rebal_en <= 1'b0;
       epoch_len <= '1;
       move_limit <= 4'd1;
-      queue_en_word <= '1;
       irq_en <= '0;
       tbl_addr <= '0;
     end else if (do_write) begin
@@ -257,10 +257,29 @@
       if (index == A_MOVE_LIMIT) move_limit <= reg_wdata[3:0];
       if (index == A_IRQ_EN) irq_en <= reg_wdata[2:0];
       if (index == A_TBL_ADDR) tbl_addr <= reg_wdata[BUCKET_W-1:0];
-      if (is_queue_en) queue_en_word[index[2:0]] <= reg_wdata;
     end
   end
 
+  // Each queue enable word is written on a clock gated by its write or by
+  // the reset, which sets every queue's enable.
+  for (genvar w = 0; w < 8; w++) begin : g_queue_en
+    logic        word_clk;
+    logic [31:0] word;
+
+    rss_clock_gate u_gate (
+      .clk     (clk),
+      .en      (!rst_n || (do_write && is_queue_en && index[2:0] == 3'(w))),
+      .test_en (scan_en),
+      .gclk    (word_clk)
+    );
+
+    always_ff @(posedge word_clk) begin
+      word <= rst_n ? reg_wdata : '1;
+    end
+
+    assign queue_en_word[w] = word;
+  end
+
   // errors, sticky until written with one
   logic [2:0] err_set;
   logic [2:0] err_clear;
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
@@ -9,18 +10,77 @@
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
     .wmask_in  ({64{wen}})
   );
 
+`ifndef SYNTHESIS
+  // A port clock has an edge exactly where the port is enabled or the
+  // chains shift. The edges are caught and checked half a cycle on. The
+  // flags' start values are meant, hence the lint waiver.
+  /* verilator lint_off PROCASSINIT */
+  logic read_due;
+  logic write_due;
+  logic read_toggle = 1'b0;
+  logic write_toggle = 1'b0;
+  logic read_seen = 1'b0;
+  logic write_seen = 1'b0;
+
+  always @(posedge clk) begin
+    read_due <= ren || test_en;
+    write_due <= wen || test_en;
+  end
+
+  always @(posedge read_clk) read_toggle <= !read_toggle;
+  always @(posedge write_clk) write_toggle <= !write_toggle;
+
+  always @(negedge clk) begin
+    if (read_due !== 1'bx) begin
+      assert ((read_toggle != read_seen) == read_due)
+        else $error("rss_sram_bank: read clock edge %0d for read enable %0d", read_toggle != read_seen, read_due);
+    end
+    if (write_due !== 1'bx) begin
+      assert ((write_toggle != write_seen) == write_due)
+        else $error("rss_sram_bank: write clock edge %0d for write enable %0d", write_toggle != write_seen, write_due);
+    end
+    read_seen <= read_toggle;
+    write_seen <= write_toggle;
+  end
+  /* verilator lint_on PROCASSINIT */
+`endif
+
 endmodule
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
@@ -17,4 +30,25 @@
     .rd_out  (rdata)
   );
 
+`ifndef SYNTHESIS
+  // The RAM clock has an edge exactly where the RAM is enabled or the
+  // chains shift, checked half a cycle on.
+  /* verilator lint_off PROCASSINIT */
+  logic ram_due;
+  logic edge_toggle = 1'b0;
+  logic seen_toggle = 1'b0;
+
+  always @(posedge clk) ram_due <= ce || test_en;
+  always @(posedge ram_clk) edge_toggle <= !edge_toggle;
+
+  always @(negedge clk) begin
+    if (ram_due !== 1'bx) begin
+      assert ((edge_toggle != seen_toggle) == ram_due)
+        else $error("rss_sram_history: clock edge %0d for enable %0d", edge_toggle != seen_toggle, ram_due);
+    end
+    seen_toggle <= edge_toggle;
+  end
+  /* verilator lint_on PROCASSINIT */
+`endif
+
 endmodule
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
@@ -9,18 +10,77 @@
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
     .wmask_in  ({64{wen}})
   );
 
+`ifndef SYNTHESIS
+  // A port clock has an edge exactly where the port is enabled or the
+  // chains shift. The edges are caught and checked half a cycle on. The
+  // flags' start values are meant, hence the lint waiver.
+  /* verilator lint_off PROCASSINIT */
+  logic read_due;
+  logic write_due;
+  logic read_toggle = 1'b0;
+  logic write_toggle = 1'b0;
+  logic read_seen = 1'b0;
+  logic write_seen = 1'b0;
+
+  always @(posedge clk) begin
+    read_due <= ren || test_en;
+    write_due <= wen || test_en;
+  end
+
+  always @(posedge read_clk) read_toggle <= !read_toggle;
+  always @(posedge write_clk) write_toggle <= !write_toggle;
+
+  always @(negedge clk) begin
+    if (read_due !== 1'bx) begin
+      assert ((read_toggle != read_seen) == read_due)
+        else $error("rss_sram_hold: read clock edge %0d for read enable %0d", read_toggle != read_seen, read_due);
+    end
+    if (write_due !== 1'bx) begin
+      assert ((write_toggle != write_seen) == write_due)
+        else $error("rss_sram_hold: write clock edge %0d for write enable %0d", write_toggle != write_seen, write_due);
+    end
+    read_seen <= read_toggle;
+    write_seen <= write_toggle;
+  end
+  /* verilator lint_on PROCASSINIT */
+`endif
+
 endmodule
diff -ru a/rtl/rss_table_maint.sv b/rtl/rss_table_maint.sv
--- a/rtl/rss_table_maint.sv
+++ b/rtl/rss_table_maint.sv
@@ -10,6 +10,7 @@
 ) (
   input  logic                                  clk,
   input  logic                                  rst_n,
+  input  logic                                  scan_en,
 
   // initialization
   input  logic                                  init_start,
@@ -190,11 +191,18 @@
   assign tm_wdata[1] = (state == INIT) ? default_word : merged[1];
 
   // answers
-  always_ff @(posedge clk) begin
-    if (state == CAPTURE) begin
-      reb_rd_data <= table_rdata[0];
-      tbl_rqueue <= read_bytes[bucket[2:0]];
-    end
+  logic answer_clk;
+
+  rss_clock_gate u_answer_gate (
+    .clk     (clk),
+    .en      (state == CAPTURE),
+    .test_en (scan_en),
+    .gclk    (answer_clk)
+  );
+
+  always_ff @(posedge answer_clk) begin
+    reb_rd_data <= table_rdata[0];
+    tbl_rqueue <= read_bytes[bucket[2:0]];
   end
 
   assign flip_done = (state == DONE) && (op == OP_FLIP);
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
@@ -96,6 +97,7 @@
     ) u_fifo (
       .clk        (clk),
       .rst_n      (rst_n),
+      .scan_en    (scan_en),
       .push       (ret_in_valid[i]),
       .push_data  (ret_in_tag[i]),
       .pop        (ret_pop[i]),
@@ -418,6 +420,7 @@
     ) u_queue (
       .clk            (clk),
       .rst_n          (rst_n),
+      .scan_en        (scan_en),
       .grp_valid      (grp_valid[k]),
       .grp_addr       (grp_addr[k / 4]),
       .grp_disp0      (grp_disp0[k / 4]),
@@ -448,6 +451,7 @@
     ) u_bank (
       .clk           (clk),
       .rst_n         (rst_n),
+      .scan_en       (scan_en),
       .init_en       (init_active),
       .init_addr     (init_addr),
       .op_valid      (op_valid),
@@ -493,13 +497,33 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int k = 0; k < BANKS; k++) begin
-      if (bank_sweep_valid[k]) begin
-        sweep_load[2 * (k % 4)] <= bank_sweep_load[k][LOAD_W-1:0];
-        sweep_load[2 * (k % 4) + 1] <= bank_sweep_load[k][2*LOAD_W-1:LOAD_W];
+  // Each pair of sweep loads is written on a clock gated by its banks'
+  // sweep answers. The last bank in the loop wins, as before.
+  for (genvar p = 0; p < 4; p++) begin : g_sweep_pair
+    logic                  pair_clk;
+    logic [2*LOAD_W-1:0]   pair_load;
+    logic [2*LOAD_W-1:0]   pair_next;
+
+    always_comb begin
+      pair_next = bank_sweep_load[p];
+      for (int k = p; k < BANKS; k += 4) begin
+        if (bank_sweep_valid[k]) pair_next = bank_sweep_load[k];
       end
     end
+
+    rss_clock_gate u_gate (
+      .clk     (clk),
+      .en      (bank_sweep_valid[p] || bank_sweep_valid[p + 4] || bank_sweep_valid[p + 8] || bank_sweep_valid[p + 12]),
+      .test_en (scan_en),
+      .gclk    (pair_clk)
+    );
+
+    always_ff @(posedge pair_clk) begin
+      pair_load <= pair_next;
+    end
+
+    assign sweep_load[2 * p] = pair_load[LOAD_W-1:0];
+    assign sweep_load[2 * p + 1] = pair_load[2*LOAD_W-1:LOAD_W];
   end
 
   // first saturation since reset
