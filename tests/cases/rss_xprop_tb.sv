// Four-state run of the rss RTL: no control output may be unknown after reset
`timescale 1ns/1ps
module rss_xprop_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int LINK_TIMEOUT = 400;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int DISPATCH_CREDITS = 24;
  localparam int RETIRE_CREDITS = 16;
  localparam int RETIRE_DELAY = 8;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #0.56 core_clk = ~core_clk;
  always #5.0 apb_clk = ~apb_clk;

  // Data inputs are X whenever their valid or select is low, as both links
  // and APB allow, so that nothing can depend on them then.
  logic        core_rst_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic [1:0]  parse_valid = '0;
  logic [31:0] parse_hash0 = 'x;
  logic [31:0] parse_hash1 = 'x;
  logic [47:0] parse_desc0 = 'x;
  logic [47:0] parse_desc1 = 'x;
  logic [1:0]  qm_disp_credit = '0;
  logic [1:0]  qm_retire_valid = '0;
  logic [10:0] qm_retire_tag0 = 'x;
  logic [10:0] qm_retire_tag1 = 'x;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;

  wire         parse_ready;
  wire  [1:0]  qm_disp_valid;
  wire  [66:0] qm_disp_word0;
  wire  [66:0] qm_disp_word1;
  wire  [1:0]  qm_retire_credit;
  wire         qm_link_up;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire  [15:0] scan_out;

  rss dut (
    .core_clk, .core_rst_n,
    .parse_valid, .parse_hash0, .parse_hash1, .parse_desc0, .parse_desc1, .parse_ready,
    .qm_disp_valid, .qm_disp_word0, .qm_disp_word1, .qm_disp_credit,
    .qm_retire_valid, .qm_retire_tag0, .qm_retire_tag1, .qm_retire_credit, .qm_link_up,
    .apb_pclk (apb_clk), .apb_presetn,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr, .irq,
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (16'h0), .scan_out
  );

  // monitors
  // Each domain is sampled at its falling edge, from the fourth rising edge
  // of its reset on, by when both synchronizer stages have cleared.
  int core_samples = 0;
  int apb_samples = 0;
  int unknowns = 0;
  int core_edges = 0;
  int apb_edges = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge apb_clk) apb_edges++;

  always @(negedge core_clk) begin
    if (core_edges >= 4) begin
      core_samples++;
      if ($isunknown({parse_ready, qm_disp_valid, qm_retire_credit, qm_link_up})) begin
        unknowns++;
        if (unknowns <= 10)
          $display("xprop: %t core outputs parse_ready %b qm_disp_valid %b qm_retire_credit %b qm_link_up %b",
                   $realtime, parse_ready, qm_disp_valid, qm_retire_credit, qm_link_up);
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_edges >= 4) begin
      apb_samples++;
      if ($isunknown({apb_pready, apb_pslverr, irq})) begin
        unknowns++;
        if (unknowns <= 10)
          $display("xprop: %t APB outputs apb_pready %b apb_pslverr %b irq %b",
                   $realtime, apb_pready, apb_pslverr, irq);
      end
    end
  end

  // APB access, one at a time
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waits;

    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : 'x;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 40);
    if (apb_pready !== 1'b1) $fatal(1, "xprop: APB access to 0x%03h did not end", address);
    $display("xprop: %t APB %s 0x%03h ended after %0d cycles, prdata 0x%08h pslverr %b",
             $realtime, write ? "write" : "read", address, waits, apb_prdata, apb_pslverr);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 'x;
    apb_paddr <= 'x;
    apb_pwdata <= 'x;
  endtask

  // queue manager
  // It returns its dispatch credit after link-up and one more for each word
  // taken, and retires every word by its bucket a few cycles later on the
  // lane that carried it.
  int dispatch_owed [2];
  int retire_credits [2];
  int words [2];
  int retired [2];
  int unsigned tag_queue [2][$];
  int unsigned due_queue [2][$];
  bit traffic = 1'b0;

  always @(negedge core_clk) begin
    if (!qm_link_up) begin
      qm_disp_credit <= '0;
      qm_retire_valid <= '0;
      qm_retire_tag0 <= 'x;
      qm_retire_tag1 <= 'x;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (qm_disp_valid[lane]) begin
          words[lane]++;
          dispatch_owed[lane]++;
          tag_queue[lane].push_back(lane == 0 ? qm_disp_word0[66:56] : qm_disp_word1[66:56]);
          due_queue[lane].push_back(core_edges + RETIRE_DELAY);
        end
        if (qm_retire_credit[lane]) retire_credits[lane]++;

        qm_disp_credit[lane] <= dispatch_owed[lane] > 0;
        if (dispatch_owed[lane] > 0) dispatch_owed[lane]--;

        if (retire_credits[lane] > 0 && due_queue[lane].size() > 0 && due_queue[lane][0] <= core_edges) begin
          qm_retire_valid[lane] <= 1'b1;
          if (lane == 0) qm_retire_tag0 <= 11'(tag_queue[lane].pop_front());
          else qm_retire_tag1 <= 11'(tag_queue[lane].pop_front());
          void'(due_queue[lane].pop_front());
          retire_credits[lane]--;
          retired[lane]++;
        end else begin
          qm_retire_valid[lane] <= 1'b0;
          if (lane == 0) qm_retire_tag0 <= 'x;
          else qm_retire_tag1 <= 'x;
        end
      end
    end
  end

  // parser: a random pair in most cycles once traffic starts
  always @(negedge core_clk) begin
    logic [1:0] valid;

    valid = traffic ? 2'($urandom) : 2'b00;
    parse_valid <= valid;
    parse_hash0 <= valid[0] ? $urandom : 'x;
    parse_desc0 <= valid[0] ? {16'($urandom), 32'($urandom)} : 'x;
    parse_hash1 <= valid[1] ? $urandom : 'x;
    parse_desc1 <= valid[1] ? {16'($urandom), 32'($urandom)} : 'x;
  end

  // sequence
  initial begin
    int waited;

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk) core_rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        @(negedge apb_clk) apb_presetn = 1'b1;
      end
    join

    // an access during initialization ends at once with an error
    apb_access(1'b0, 12'h010, 'x);

    waited = 0;
    while (qm_link_up !== 1'b1 && waited < LINK_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (qm_link_up !== 1'b1) $fatal(1, "xprop: qm_link_up not up %0d cycles after reset", LINK_TIMEOUT);
    $display("xprop: %t link up", $realtime);

    dispatch_owed[0] = DISPATCH_CREDITS;
    dispatch_owed[1] = DISPATCH_CREDITS;
    retire_credits[0] = RETIRE_CREDITS;
    retire_credits[1] = RETIRE_CREDITS;
    traffic = 1'b1;

    fork
      repeat (TRAFFIC_CYCLES) @(posedge core_clk);
      begin
        apb_access(1'b0, 12'h000, 'x);
        apb_access(1'b1, 12'h018, 32'h7);
        apb_access(1'b0, 12'h010, 'x);
        apb_access(1'b0, 12'h014, 'x);
        apb_access(1'b0, 12'hFF0, 'x);
      end
    join
    traffic = 1'b0;
    repeat (20) @(posedge core_clk);

    $display("xprop: %0d core and %0d APB samples, %0d unknown", core_samples, apb_samples, unknowns);
    $display("xprop: words dispatched %0d and %0d, retired %0d and %0d", words[0], words[1], retired[0], retired[1]);
    if (words[0] + words[1] == 0) $fatal(1, "xprop: FAIL, no word was dispatched");
    if (unknowns != 0) $fatal(1, "xprop: FAIL, %0d samples with an unknown control output", unknowns);
    $display("xprop: PASS");
    $finish;
  end

endmodule
