// Shift test of every scan chain of a stitched rss netlist
`timescale 1ns/1ps
module rss_scan_tb;

  localparam int CHAINS = 16;
  localparam int CORE_CHAINS = 15;

  // shift mode: both clocks at 10 ns, the APB clock a quarter period behind
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  initial forever #5.0 core_clk = ~core_clk;
  initial begin
    #2.5;
    forever #5.0 apb_clk = ~apb_clk;
  end

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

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

  // Resets stay released, because the scan flops ignore their functional
  // input while scan_en is high.
  rss dut (
    .core_clk         (core_clk),
    .core_rst_n       (1'b1),
    .parse_valid      (2'b00),
    .parse_hash0      (32'h0),
    .parse_hash1      (32'h0),
    .parse_desc0      (48'h0),
    .parse_desc1      (48'h0),
    .parse_ready      (parse_ready),
    .qm_disp_valid    (qm_disp_valid),
    .qm_disp_word0    (qm_disp_word0),
    .qm_disp_word1    (qm_disp_word1),
    .qm_disp_credit   (2'b00),
    .qm_retire_valid  (2'b00),
    .qm_retire_tag0   (11'h0),
    .qm_retire_tag1   (11'h0),
    .qm_retire_credit (qm_retire_credit),
    .qm_link_up       (qm_link_up),
    .apb_pclk         (apb_clk),
    .apb_presetn      (1'b1),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        (12'h0),
    .apb_pwdata       (32'h0),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq              (irq),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // chain lengths from the stitching report
  int    length [CHAINS];
  string clock_name [CHAINS];
  int    errors [CHAINS];
  int    checked [CHAINS];

  task automatic read_chains(input string path);
    int    file;
    int    index;
    int    count;
    int    headers;
    string line;
    string clock;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan: cannot open chain report %s", path);
    foreach (length[chain]) length[chain] = -1;
    headers = 0;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == " ") continue;
      if ($sscanf(line, "chain %d %s %d", index, clock, count) != 3)
        $fatal(1, "scan: unreadable line in %s: %s", path, line);
      if (index < 0 || index >= CHAINS || length[index] != -1)
        $fatal(1, "scan: chain %0d out of range or listed twice", index);
      length[index] = count;
      clock_name[index] = clock;
      headers++;
    end
    $fclose(file);
    if (headers != CHAINS) $fatal(1, "scan: %0d chains in %s, expected %0d", headers, path, CHAINS);
    foreach (length[chain]) begin
      if (length[chain] < 1) $fatal(1, "scan: chain %0d has no flops", chain);
      if (clock_name[chain] != (chain < CORE_CHAINS ? "core_clk" : "apb_pclk"))
        $fatal(1, "scan: chain %0d is on %s", chain, clock_name[chain]);
    end
  endtask

  // Shifts a random pattern through the chains of one clock for twice the
  // longest of them. SDFH has only QN, so a bit leaves a chain of odd length
  // inverted.
  task automatic shift(input int first, input int last, ref logic clock);
    int   cycles;
    bit   pattern [CHAINS][$];
    logic expected;

    cycles = 0;
    for (int chain = first; chain <= last; chain++)
      if (2 * length[chain] + 4 > cycles) cycles = 2 * length[chain] + 4;

    for (int chain = first; chain <= last; chain++) begin
      pattern[chain].push_back(1'($urandom));
      scan_in[chain] = pattern[chain][0];
    end

    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(posedge clock);
      @(negedge clock);
      for (int chain = first; chain <= last; chain++) begin
        if (edge_index >= length[chain] - 1) begin
          expected = pattern[chain][edge_index - length[chain] + 1] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5)
              $display("scan: chain %0d after edge %0d: scan_out %b, expected %b",
                       chain, edge_index, scan_out[chain], expected);
            errors[chain]++;
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][edge_index + 1];
      end
    end
  endtask

  initial begin
    string path;
    int    failed;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan: no +chains=FILE given");
    read_chains(path);
    foreach (errors[chain]) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end

    fork
      shift(0, CORE_CHAINS - 1, core_clk);
      shift(CORE_CHAINS, CHAINS - 1, apb_clk);
    join

    failed = 0;
    foreach (length[chain]) begin
      $display("scan: chain %2d on %s %5d flops, %5d bits checked, %5d wrong",
               chain, clock_name[chain], length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < length[chain]) failed++;
    end
    if (failed != 0) $fatal(1, "scan: FAIL, %0d of %0d chains", failed, CHAINS);
    $display("scan: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
