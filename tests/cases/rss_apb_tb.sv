// APB bridge and core-side target across the two clock domains
`timescale 1ns/1ps
module rss_apb_tb;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_raw_n = 1'b0;
  logic apb_rst_raw_n = 1'b0;

  // the core clock can be stopped to hold the core side still
  bit core_clk_run = 1'b1;

  always #0.56 if (core_clk_run) core_clk = ~core_clk;
  always #5.0 apb_clk = ~apb_clk;

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  rss_reset_sync u_core_rst (
    .clk (core_clk), .rst_in_n (core_rst_raw_n), .scan_mode (1'b0), .rst_out_n (core_rst_n)
  );
  rss_reset_sync u_apb_rst (
    .clk (apb_clk), .rst_in_n (apb_rst_raw_n), .scan_mode (1'b0), .rst_out_n (apb_rst_n)
  );

  // core ready after a short initialization
  int   init_cycles = 200;
  int   init_count;
  logic core_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      init_count <= 0;
      core_ready <= 1'b0;
    end else if (init_count >= init_cycles) begin
      core_ready <= 1'b1;
    end else begin
      init_count <= init_count + 1;
    end
  end

  // APB bus
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // crossing
  logic        req;
  logic        write;
  logic [11:0] addr;
  logic [31:0] wdata;
  logic        ack;
  logic [31:0] rdata;
  logic        slverr;

  // register file side
  logic        reg_valid;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_slverr;
  logic        reg_done;

  rss_apb_bridge u_bridge (
    .clk (apb_clk), .rst_n (apb_rst_n),
    .psel, .penable, .pwrite, .paddr, .pwdata, .prdata, .pready, .pslverr,
    .core_ready, .req, .write, .addr, .wdata, .ack, .rdata, .slverr
  );

  rss_apb_target u_target (
    .clk (core_clk), .rst_n (core_rst_n), .core_ready,
    .req, .write, .addr, .wdata, .ack, .rdata, .slverr,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_rdata, .reg_slverr, .reg_done
  );

  // register file model
  // Eight registers at 0x000 to 0x01C, anything else answers slverr. The
  // answer comes read_delay cycles after the strobe.
  logic [31:0] regs [8];
  int          read_delay = 3;
  int          countdown;
  logic        busy;
  int          strobes = 0;
  int          errors = 0;

  always_ff @(posedge core_clk) begin
    reg_done <= 1'b0;
    if (!core_rst_n) begin
      for (int i = 0; i < 8; i++) regs[i] <= '0;
      busy <= 1'b0;
    end else if (reg_valid) begin
      strobes <= strobes + 1;
      if (reg_write && reg_addr < 12'h020) regs[reg_addr[4:2]] <= reg_wdata;
      busy      <= 1'b1;
      countdown <= read_delay;
    end else if (busy) begin
      if (countdown <= 1) begin
        reg_done   <= 1'b1;
        reg_rdata  <= (reg_addr < 12'h020 && !reg_write) ? regs[reg_addr[4:2]] : '0;
        reg_slverr <= reg_addr >= 12'h020;
        busy       <= 1'b0;
      end
      countdown <= countdown - 1;
    end
  end

  // checks start once the first reset has acted
  bit checking = 1'b0;

  // one access at a time, and only while the core is ready
  always @(posedge core_clk) begin
    if (checking && core_rst_n && reg_valid && (busy || !core_ready)) begin
      errors++;
      $display("strobe while busy or not ready at %t", $time);
    end
  end

  // pready must stay low while the APB domain is in reset
  always @(posedge apb_clk) begin
    if (checking && !apb_rst_n && pready) begin
      errors++;
      $display("pready during APB reset at %t", $time);
    end
  end

  // pready only in an access phase
  always @(posedge apb_clk) begin
    if (checking && pready && !(psel && penable)) begin
      errors++;
      $display("pready outside an access at %t", $time);
    end
  end

  // no request once the bridge must have seen the core not ready
  int ready_low = 0;
  always @(posedge apb_clk) ready_low = core_ready ? 0 : ready_low + 1;
  always @(posedge req) begin
    if (checking && ready_low > 3) begin
      errors++;
      $display("request raised while the core is not ready at %t", $time);
    end
  end

  // request raised while the core is in reset
  bit req_in_core_reset = 1'b0;
  always @(posedge core_clk) if (checking && req && !core_rst_n) req_in_core_reset = 1'b1;

  // new request while the core side still works on an abandoned one
  bit req_while_busy = 1'b0;
  always @(posedge req) if (checking && busy) req_while_busy = 1'b1;

  // APB master
  // An access ends with pready, or is abandoned when the APB reset is asserted.
  logic [31:0] last_rdata;
  bit          last_err;
  bit          last_ok;

  task automatic access(input bit wr, input logic [11:0] a, input logic [31:0] d);
    int cycles = 0;
    @(posedge apb_clk);
    #1;
    psel = 1'b1; penable = 1'b0; pwrite = wr; paddr = a; pwdata = d;
    @(posedge apb_clk);
    #1;
    penable = 1'b1;
    last_ok = 1'b0;
    forever begin
      @(posedge apb_clk);
      if (pready) begin
        last_ok = 1'b1;
        last_rdata = prdata;
        last_err = pslverr;
        break;
      end
      if (!apb_rst_raw_n) break;
      cycles++;
      if (cycles > 1000) begin
        errors++;
        $display("access to %h hangs", a);
        break;
      end
    end
    #1;
    psel = 1'b0; penable = 1'b0;
  endtask

  task automatic expect_access(input bit wr, input logic [11:0] a, input logic [31:0] d,
                               input logic [31:0] exp_rdata, input bit exp_err, input string what);
    access(wr, a, d);
    if (!last_ok || last_err !== exp_err || (!wr && last_rdata !== exp_rdata)) begin
      errors++;
      $display("%s: ok %b err %b rdata %h, expected err %b rdata %h", what, last_ok, last_err,
               last_rdata, exp_err, exp_rdata);
    end
  endtask

  task automatic wait_ready();
    wait (core_ready);
    repeat (4) @(posedge apb_clk);
  endtask

  int          count;
  logic [31:0] value;

  initial begin
    repeat (4) @(posedge apb_clk);
    checking = 1'b1;
    core_rst_raw_n = 1'b1;
    apb_rst_raw_n = 1'b1;
    wait_ready();

    // write and read back
    expect_access(1'b1, 12'h004, 32'hA5A5_0001, '0, 1'b0, "write");
    expect_access(1'b0, 12'h004, '0, 32'hA5A5_0001, 1'b0, "read");
    expect_access(1'b1, 12'h00C, 32'h0000_C0C0, '0, 1'b0, "write 0x00C");
    expect_access(1'b0, 12'h100, '0, '0, 1'b1, "unmapped read");

    // accesses during core reset and initialization fail without a strobe
    count = strobes;
    core_rst_raw_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    expect_access(1'b1, 12'h008, 32'h1111_2222, '0, 1'b1, "write in core reset");
    expect_access(1'b0, 12'h004, '0, '0, 1'b1, "read in core reset");
    core_rst_raw_n = 1'b1;
    expect_access(1'b0, 12'h004, '0, '0, 1'b1, "read in initialization");
    wait_ready();
    if (strobes != count) begin
      errors++;
      $display("%0d strobes during core reset", strobes - count);
    end
    expect_access(1'b0, 12'h008, '0, '0, 1'b0, "read after core reset");

    // core reset under a request that the bridge has already raised
    expect_access(1'b1, 12'h00C, 32'h0000_C0C0, '0, 1'b0, "write 0x00C again");
    count = strobes;
    fork
      expect_access(1'b0, 12'h00C, '0, '0, 1'b1, "read cut by core reset");
      begin
        wait (penable);
        @(posedge apb_clk);
        #2 core_rst_raw_n = 1'b0;
        repeat (2) @(posedge apb_clk);
        core_rst_raw_n = 1'b1;
      end
    join
    if (core_ready) begin
      errors++;
      $display("access cut by core reset waited for initialization");
    end
    wait_ready();
    if (!req_in_core_reset) begin
      errors++;
      $display("no request was raised during the core reset");
    end
    if (strobes != count) begin
      errors++;
      $display("stale request performed after core reset");
    end

    // the same with a reset and initialization too short for the bridge to
    // notice, placed between two APB edges
    init_cycles = 0;
    expect_access(1'b1, 12'h00C, 32'h0000_C0C0, '0, 1'b0, "write 0x00C before short reset");
    count = strobes;
    read_delay = 40;
    fork
      expect_access(1'b0, 12'h00C, '0, '0, 1'b1, "read cut by short core reset");
      begin
        @(posedge reg_valid);
        @(posedge apb_clk);
        #1 core_rst_raw_n = 1'b0;
        #1.2 core_rst_raw_n = 1'b1;
      end
    join
    if (strobes != count + 1) begin
      errors++;
      $display("%0d strobes for one read cut by a short core reset", strobes - count);
    end
    init_cycles = 200;
    wait_ready();

    // APB reset while the core side is still working on a read
    expect_access(1'b1, 12'h004, 32'h0000_0444, '0, 1'b0, "write 0x004");
    expect_access(1'b1, 12'h010, 32'h0000_0010, '0, 1'b0, "write 0x010");
    read_delay = 150;
    fork
      access(1'b0, 12'h004, '0);
      begin
        @(posedge reg_valid);
        #2 apb_rst_raw_n = 1'b0;
        repeat (3) @(posedge apb_clk);
        apb_rst_raw_n = 1'b1;
      end
    join
    read_delay = 3;
    expect_access(1'b0, 12'h010, '0, 32'h0000_0010, 1'b0, "read after APB reset");
    if (!req_while_busy) begin
      errors++;
      $display("the read after the APB reset did not overlap the abandoned one");
    end

    // APB reset during a write: the write lands whole or not at all
    fork
      access(1'b1, 12'h010, 32'h0000_BEEF);
      begin
        wait (req);
        repeat (2) @(posedge apb_clk);
        apb_rst_raw_n = 1'b0;
        repeat (3) @(posedge apb_clk);
        apb_rst_raw_n = 1'b1;
      end
    join
    access(1'b0, 12'h010, '0);
    if (!last_ok || last_err || (last_rdata !== 32'h0000_0010 && last_rdata !== 32'h0000_BEEF)) begin
      errors++;
      $display("write cut by APB reset left %h", last_rdata);
    end
    value = last_rdata;
    expect_access(1'b0, 12'h004, '0, 32'h0000_0444, 1'b0, "read 0x004");

    // APB reset while the core side holds ack with its clock stopped
    fork
      access(1'b0, 12'h004, '0);
      begin
        @(posedge ack);
        #0.1 core_clk_run = 1'b0;
        repeat (2) @(posedge apb_clk);
        apb_rst_raw_n = 1'b0;
        repeat (3) @(posedge apb_clk);
        apb_rst_raw_n = 1'b1;
      end
    join
    fork
      expect_access(1'b0, 12'h010, '0, value, 1'b0, "read after APB reset with ack held");
      begin
        repeat (20) @(posedge apb_clk);
        core_clk_run = 1'b1;
      end
    join

    // APB reset after the core side has sampled req but before it acts: the
    // request must still be performed, with the fields as written
    expect_access(1'b1, 12'h000, 32'h0000_0A0A, '0, 1'b0, "write 0x000");
    fork
      access(1'b1, 12'h018, 32'h0000_5555);
      begin
        @(posedge req);
        @(posedge core_clk);
        #0.1 core_clk_run = 1'b0;
        apb_rst_raw_n = 1'b0;
        repeat (3) @(posedge apb_clk);
        apb_rst_raw_n = 1'b1;
        repeat (3) @(posedge apb_clk);
        core_clk_run = 1'b1;
      end
    join
    expect_access(1'b0, 12'h000, '0, 32'h0000_0A0A, 1'b0, "read 0x000 after cut write");
    expect_access(1'b0, 12'h018, '0, 32'h0000_5555, 1'b0, "read 0x018 after cut write");

    if (errors == 0) $display("TEST PASS");
    else $error("TEST FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $error("TEST FAIL: watchdog");
    $finish;
  end

endmodule
