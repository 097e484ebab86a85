// Core-side register file. Plain registers answer in the cycle after the
// request; a MOVE waits for the programming port and a TBL_DATA access for
// table maintenance. Until initialization has finished every access ends
// with an error and no effect.
module rss_regs
  import rss_pkg::*;
#(
  parameter int DRAIN_SLOTS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // access from the APB target
  input  logic                                  reg_valid,
  input  logic                                  reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                           reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                           reg_wdata,
  output logic [31:0]                           reg_rdata,
  output logic                                  reg_slverr,
  output logic                                  reg_done,

  input  logic                                  init_done,

  // control
  output logic                                  rebal_en,
  output logic [EPOCH_W-1:0]                    epoch_len,
  output logic [3:0]                            move_limit,
  output logic [255:0]                          queue_en,

  // status and errors
  input  logic [15:0]                           epoch,
  input  logic [SLOT_ID_W:0]                    busy_slots,
  input  logic [2:0]                            underflow_inc,
  input  logic                                  sat_valid,
  input  logic [BUCKET_W-1:0]                   sat_bucket_in,
  input  logic [SLOT_ID_W:0]                    moves_done,
  input  logic [SLOT_ID_W:0]                    aborts_done,
  output logic                                  sat_recorded,
  output logic [BUCKET_W-1:0]                   sat_bucket,
  output logic                                  irq_core,

  // last rebalancer move
  input  logic                                  last_move_valid,
  input  logic [BUCKET_W-1:0]                   last_move_bucket,
  input  logic [QUEUE_W-1:0]                    last_move_from,
  input  logic [QUEUE_W-1:0]                    last_move_to,

  // MOVE requests
  output logic                                  move_req,
  output logic [BUCKET_W-1:0]                   move_bucket,
  output logic [QUEUE_W-1:0]                    move_queue,
  input  logic                                  move_done,
  input  logic                                  move_accepted,
  input  logic [SLOT_ID_W-1:0]                  move_slot,

  // slots
  input  logic [DRAIN_SLOTS-1:0]                slot_active,
  input  logic [DRAIN_SLOTS-1:0][2:0]           slot_state,
  input  logic [DRAIN_SLOTS-1:0][BUCKET_W-1:0]  slot_bucket,
  input  logic [DRAIN_SLOTS-1:0][QUEUE_W-1:0]   slot_queue,

  // table access
  output logic                                  tbl_req,
  output logic                                  tbl_write,
  output logic [BUCKET_W-1:0]                   tbl_bucket,
  output logic [QUEUE_W-1:0]                    tbl_wqueue,
  input  logic                                  tbl_done,
  input  logic                                  tbl_refused,
  input  logic [QUEUE_W-1:0]                    tbl_rqueue
);

  localparam int SEL_W = DRAIN_SLOTS > 1 ? $clog2(DRAIN_SLOTS) : 1;


  localparam logic [9:0] A_ID          = 10'h000;
  localparam logic [9:0] A_CTRL        = 10'h001;
  localparam logic [9:0] A_EPOCH_LEN   = 10'h002;
  localparam logic [9:0] A_MOVE_LIMIT  = 10'h003;
  localparam logic [9:0] A_STATUS      = 10'h004;
  localparam logic [9:0] A_ERR         = 10'h005;
  localparam logic [9:0] A_IRQ_EN      = 10'h006;
  localparam logic [9:0] A_UNDERFLOW   = 10'h007;
  localparam logic [9:0] A_SAT_BUCKET  = 10'h008;
  localparam logic [9:0] A_MOVE_CNT    = 10'h009;
  localparam logic [9:0] A_ABORT_CNT   = 10'h00A;
  localparam logic [9:0] A_REBAL_LAST  = 10'h00B;
  localparam logic [9:0] A_MOVE        = 10'h00C;
  localparam logic [9:0] A_MOVE_STATUS = 10'h00D;
  localparam logic [9:0] A_SLOT        = 10'h010;
  localparam logic [9:0] A_QUEUE_EN    = 10'h030;
  localparam logic [9:0] A_TBL_ADDR    = 10'h040;
  localparam logic [9:0] A_TBL_DATA    = 10'h041;

  localparam logic [31:0] ID_VALUE = 32'h0001_5253;

  logic [9:0]          index;
  logic [2:0]          err;
  logic [2:0]          irq_en;
  logic [15:0]         underflow_cnt;
  logic [15:0]         move_cnt;
  logic [15:0]         abort_cnt;
  logic                status_accepted;
  logic                status_refused;
  logic [SLOT_ID_W-1:0] status_slot;
  logic [BUCKET_W-1:0] tbl_addr;
  logic                waiting_move;

  assign index = reg_addr[11:2];

  // decode
  logic        mapped;
  logic [31:0] read_value;
  logic        is_slot;
  logic        is_queue_en;
  logic [7:0][31:0] queue_en_word;
  logic [SEL_W-1:0]    slot_index;

  assign is_slot = (index >= A_SLOT) && (index < A_SLOT + 10'(DRAIN_SLOTS));
  assign queue_en = queue_en_word;
  assign is_queue_en = (index >= A_QUEUE_EN) && (index < A_QUEUE_EN + 10'd8);
  assign slot_index = SEL_W'(index - A_SLOT);

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    if (is_slot) begin
      // An idle slot reads 0, because its bucket and queue registers keep
      // their last values through a core reset.
      if (slot_active[slot_index]) begin
        read_value[31] = 1'b1;
        read_value[30:28] = slot_state[slot_index];
        read_value[26:16] = slot_bucket[slot_index];
        read_value[7:0] = slot_queue[slot_index];
      end
    end else if (is_queue_en) begin
      read_value = queue_en_word[index[2:0]];
    end else begin
      case (index)
        A_ID: read_value = ID_VALUE;
        A_CTRL: read_value[0] = rebal_en;
        A_EPOCH_LEN: read_value[EPOCH_W-1:0] = epoch_len;
        A_MOVE_LIMIT: read_value[3:0] = move_limit;
        A_STATUS: begin
          read_value[0] = init_done;
          read_value[15:8] = 8'(busy_slots);
          read_value[31:16] = epoch;
        end
        A_ERR: read_value[2:0] = err;
        A_IRQ_EN: read_value[2:0] = irq_en;
        A_UNDERFLOW: read_value[15:0] = underflow_cnt;
        A_SAT_BUCKET: begin
          read_value[31] = sat_recorded;
          read_value[BUCKET_W-1:0] = sat_bucket;
        end
        A_MOVE_CNT: read_value[15:0] = move_cnt;
        A_ABORT_CNT: read_value[15:0] = abort_cnt;
        A_REBAL_LAST: begin
          read_value[31] = last_move_valid;
          read_value[26:16] = last_move_bucket;
          read_value[15:8] = last_move_from;
          read_value[7:0] = last_move_to;
        end
        A_MOVE: read_value = '0;
        A_MOVE_STATUS: begin
          read_value[0] = status_accepted;
          read_value[1] = status_refused;
          read_value[4 +: SLOT_ID_W] = status_slot;
        end
        A_TBL_ADDR: read_value[BUCKET_W-1:0] = tbl_addr;
        A_TBL_DATA: read_value = '0;
        default: mapped = 1'b0;
      endcase
    end
  end

  // access sequencing
  logic start;
  logic plain;
  logic do_write;

  assign start = reg_valid && init_done && mapped;
  assign plain = start && !(reg_write && index == A_MOVE) && !(index == A_TBL_DATA);
  assign do_write = plain && reg_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
      reg_slverr <= 1'b0;
      reg_rdata <= '0;
      move_req <= 1'b0;
      waiting_move <= 1'b0;
      tbl_req <= 1'b0;
    end else begin
      reg_done <= 1'b0;
      move_req <= 1'b0;

      if (reg_valid && !(init_done && mapped)) begin
        reg_done <= 1'b1;
        reg_slverr <= 1'b1;
        reg_rdata <= '0;
      end else if (plain) begin
        reg_done <= 1'b1;
        reg_slverr <= 1'b0;
        reg_rdata <= reg_write ? 32'd0 : read_value;
      end else if (start && index == A_MOVE) begin
        move_req <= 1'b1;
        waiting_move <= 1'b1;
      end else if (start) begin
        tbl_req <= 1'b1;
      end

      if (waiting_move && move_done) begin
        waiting_move <= 1'b0;
        reg_done <= 1'b1;
        reg_slverr <= !move_accepted;
        reg_rdata <= '0;
      end

      if (tbl_req && tbl_done) begin
        tbl_req <= 1'b0;
        reg_done <= 1'b1;
        reg_slverr <= tbl_refused;
        reg_rdata <= tbl_write ? 32'd0 : {24'd0, tbl_rqueue};
      end
    end
  end

  // request fields
  always_ff @(posedge clk) begin
    if (start && index == A_MOVE) begin
      move_bucket <= reg_wdata[26:16];
      move_queue <= reg_wdata[7:0];
    end
    if (start && index == A_TBL_DATA) begin
      tbl_write <= reg_write;
      tbl_bucket <= tbl_addr;
      tbl_wqueue <= reg_wdata[7:0];
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebal_en <= 1'b0;
      epoch_len <= '1;
      move_limit <= 4'd1;
      queue_en_word <= '1;
      irq_en <= '0;
      tbl_addr <= '0;
    end else if (do_write) begin
      if (index == A_CTRL) rebal_en <= reg_wdata[0];
      if (index == A_EPOCH_LEN) begin
        epoch_len <= (reg_wdata[EPOCH_W-1:0] < EPOCH_LEN_MIN) ? EPOCH_LEN_MIN : reg_wdata[EPOCH_W-1:0];
      end
      if (index == A_MOVE_LIMIT) move_limit <= reg_wdata[3:0];
      if (index == A_IRQ_EN) irq_en <= reg_wdata[2:0];
      if (index == A_TBL_ADDR) tbl_addr <= reg_wdata[BUCKET_W-1:0];
      if (is_queue_en) queue_en_word[index[2:0]] <= reg_wdata;
    end
  end

  // errors, sticky until written with one
  logic [2:0] err_set;
  logic [2:0] err_clear;

  assign err_set = {aborts_done != '0, sat_valid, underflow_inc != '0};
  assign err_clear = (do_write && index == A_ERR) ? reg_wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err <= '0;
      irq_core <= 1'b0;
    end else begin
      err <= (err & ~err_clear) | err_set;
      irq_core <= |(err & irq_en);
    end
  end

  // counters
  logic [16:0] underflow_sum;

  assign underflow_sum = {1'b0, underflow_cnt} + 17'(underflow_inc);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underflow_cnt <= '0;
      move_cnt <= '0;
      abort_cnt <= '0;
      sat_recorded <= 1'b0;
      sat_bucket <= '0;
    end else begin
      underflow_cnt <= underflow_sum[16] ? 16'hFFFF : underflow_sum[15:0];
      move_cnt <= move_cnt + 16'(moves_done);
      abort_cnt <= abort_cnt + 16'(aborts_done);
      if (sat_valid && !sat_recorded) begin
        sat_recorded <= 1'b1;
        sat_bucket <= sat_bucket_in;
      end
    end
  end

  // last MOVE result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_accepted <= 1'b0;
      status_refused <= 1'b0;
      status_slot <= '0;
    end else if (waiting_move && move_done) begin
      status_accepted <= move_accepted;
      status_refused <= !move_accepted;
      status_slot <= move_accepted ? move_slot : status_slot;
    end
  end

endmodule
