// One counter bank: read a word, add the merged deltas and write the sum back in the same cycle.
// An op that reads the word written in its own read cycle gets the old data, so it takes the sum
// from the forwarding register instead, and back-to-back updates of one word run at one op a cycle.
// A count of 4095 is sticky, a count below zero is clamped to zero, and every write-back reports
// the halves whose count is zero (a saturated count is never zero, so the report only looks at the
// written count).
module rss_count_bank
  import rss_pkg::*;
#(
  parameter int DELTA_W = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // initialization
  input  logic                   init_en,
  input  logic [BANK_ADDR_W-1:0] init_addr,

  // op from the bank queue
  input  logic                   op_valid,
  input  logic [BANK_ADDR_W-1:0] op_addr,
  input  logic [DELTA_W-1:0]     op_disp0,
  input  logic [DELTA_W-1:0]     op_ret0,
  input  logic [DELTA_W-1:0]     op_disp1,
  input  logic [DELTA_W-1:0]     op_ret1,
  input  logic                   op_probe,
  input  logic                   op_probe_half,
  input  logic [SLOT_ID_W-1:0]   op_probe_slot,
  input  logic                   op_sweep,

  // zero report
  output logic                   rpt_valid,
  output logic [BANK_ADDR_W-1:0] rpt_addr,
  output logic [1:0]             rpt_zero,

  // probe answer
  output logic                   ans_valid,
  output logic [SLOT_ID_W-1:0]   ans_slot,
  output logic [COUNT_W-1:0]     ans_count,

  // swept loads {load1, load0}, not registered
  output logic                   sweep_valid,
  output logic [2*LOAD_W-1:0]    sweep_load,

  // errors per half
  output logic [1:0]             sat_hit,
  output logic [1:0]             underflow
);

  localparam int DATA_W = 2 * (COUNT_W + LOAD_W);
  localparam int HALF_W = COUNT_W + LOAD_W;
  localparam int SUM_W = COUNT_W + 2;

  // read stage
  logic                   read_valid;
  logic [BANK_ADDR_W-1:0] read_addr;
  logic [DELTA_W-1:0]     read_disp0;
  logic [DELTA_W-1:0]     read_ret0;
  logic [DELTA_W-1:0]     read_disp1;
  logic [DELTA_W-1:0]     read_ret1;
  logic                   read_probe;
  logic                   read_sweep;

  // add stage
  logic                   add_valid;
  logic [BANK_ADDR_W-1:0] add_addr;
  logic [1:0][DELTA_W:0]  add_count_delta;
  logic [1:0][DELTA_W-1:0] add_load_delta;
  logic                   add_from_write;
  logic                   add_probe;
  logic                   add_sweep;

  // forwarding register, also read by the report
  logic                   write_valid;
  logic [BANK_ADDR_W-1:0] write_addr;
  logic [DATA_W-1:0]      write_data;
  logic [DATA_W-1:0]      new_word;

  logic [DATA_W-1:0]      ram_rdata;

  rss_sram_bank u_ram (
    .clk   (clk),
    .ren   (read_valid),
    .raddr (read_addr),
    .rdata (ram_rdata),
    .wen   (add_valid || init_en),
    .waddr (init_en ? init_addr : add_addr),
    .wdata (init_en ? '0 : new_word)
  );

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= op_addr;
    read_disp0 <= op_disp0;
    read_ret0 <= op_ret0;
    read_disp1 <= op_disp1;
    read_ret1 <= op_ret1;
    read_probe <= op_valid && op_probe;
    read_sweep <= op_valid && op_sweep;
  end

  // Only one probe of a bank is in flight, so its slot and half are held from the op to the answer.
  logic probe_half;

  always_ff @(posedge clk) begin
    if (op_valid && op_probe) begin
      probe_half <= op_probe_half;
      ans_slot <= op_probe_slot;
    end
  end

  // forward selects and deltas, one cycle early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_from_write <= 1'b0;
    end else begin
      add_valid <= read_valid;
      add_from_write <= read_valid && add_valid && read_addr == add_addr;
    end
  end

  always_ff @(posedge clk) begin
    add_addr <= read_addr;
    add_count_delta[0] <= {1'b0, read_disp0} - {1'b0, read_ret0};
    add_count_delta[1] <= {1'b0, read_disp1} - {1'b0, read_ret1};
    add_load_delta[0] <= read_disp0;
    add_load_delta[1] <= read_disp1;
    add_probe <= read_probe;
    add_sweep <= read_sweep;
  end

  // add stage
  // Keep this short: the forwarding register feeds it back through one mux, and the sum also goes
  // straight to the write port of the RAM.
  logic [DATA_W-1:0]       base;
  logic [1:0][COUNT_W-1:0] new_count;
  logic [1:0][LOAD_W-1:0]  new_load;
  logic [1:0]              saturated;
  logic [1:0]              clamped;

  assign base = add_from_write ? write_data : ram_rdata;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [COUNT_W-1:0] count;
      logic [LOAD_W-1:0]  load;
      logic [SUM_W-1:0]   count_sum;
      logic [LOAD_W:0]    load_sum;
      logic               sticky;

      load = base[h*HALF_W +: LOAD_W];
      count = base[h*HALF_W + LOAD_W +: COUNT_W];
      sticky = count == COUNT_SAT;
      count_sum = {2'b00, count} + SUM_W'(signed'(add_count_delta[h]));
      load_sum = {1'b0, load} + (LOAD_W+1)'(add_load_delta[h]);

      clamped[h] = !sticky && count_sum[SUM_W-1];
      saturated[h] = !sticky && !count_sum[SUM_W-1] && count_sum[SUM_W-2:0] >= (SUM_W-1)'(COUNT_SAT);
      if (sticky || saturated[h]) begin
        new_count[h] = COUNT_SAT;
      end else if (clamped[h]) begin
        new_count[h] = '0;
      end else begin
        new_count[h] = count_sum[COUNT_W-1:0];
      end

      if (add_sweep) begin
        new_load[h] = '0;
      end else if (load_sum[LOAD_W]) begin
        new_load[h] = LOAD_SAT;
      end else begin
        new_load[h] = load_sum[LOAD_W-1:0];
      end
    end
    new_word = {new_count[1], new_load[1], new_count[0], new_load[0]};
  end

  // A sweep op carries no deltas, so the swept loads are those of the word as read. The crossbar
  // registers them.
  assign sweep_valid = add_valid && add_sweep;
  assign sweep_load = {base[HALF_W +: LOAD_W], base[0 +: LOAD_W]};

  // forwarding register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= add_addr;
    write_data <= new_word;
  end

  // Reports and answers are taken from the forwarding register, a cycle after the add, to keep the
  // zero detect off the add. Answers and reports keep their order.
  logic                   write_probe;
  logic [1:0]             write_saturated;
  logic [1:0]             write_clamped;
  logic [1:0]             write_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_probe <= 1'b0;
      write_saturated <= '0;
      write_clamped <= '0;
    end else begin
      write_probe <= add_valid && add_probe;
      write_saturated <= add_valid ? saturated : 2'b00;
      write_clamped <= add_valid ? clamped : 2'b00;
    end
  end

  assign write_zero[0] = write_data[LOAD_W +: COUNT_W] == '0;
  assign write_zero[1] = write_data[HALF_W + LOAD_W +: COUNT_W] == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      ans_valid <= 1'b0;
      sat_hit <= '0;
      underflow <= '0;
    end else begin
      rpt_valid <= write_valid && |write_zero;
      ans_valid <= write_probe;
      sat_hit <= write_saturated;
      underflow <= write_clamped;
    end
  end

  always_ff @(posedge clk) begin
    rpt_addr <= write_addr;
    rpt_zero <= write_valid ? write_zero : 2'b00;
    ans_count <= probe_half ? write_data[HALF_W + LOAD_W +: COUNT_W] : write_data[LOAD_W +: COUNT_W];
  end

endmodule
