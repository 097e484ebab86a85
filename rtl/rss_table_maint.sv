// Table maintenance: every access to the table copies other than the lane
// lookups. A write is a read of the 64-bit word from both copies in one free
// T slot and a write of the merged words in the next one, so both copies
// change in the same cycle. Reads for APB and the rebalancer take one slot.
// After a core reset it first writes the default mapping into both copies.
module rss_table_maint
  import rss_pkg::*;
#(
  parameter int DRAIN_SLOTS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // initialization
  input  logic                                  init_start,
  output logic                                  init_done,

  // flips
  input  logic                                  flip_req,
  input  logic [SLOT_ID_W-1:0]                  flip_slot,
  input  logic [BUCKET_W-1:0]                   flip_bucket,
  input  logic [QUEUE_W-1:0]                    flip_queue,
  output logic                                  flip_done,
  output logic [SLOT_ID_W-1:0]                  flip_done_slot,

  // APB table access
  input  logic                                  tbl_req,
  input  logic                                  tbl_write,
  input  logic [BUCKET_W-1:0]                   tbl_bucket,
  input  logic [QUEUE_W-1:0]                    tbl_wqueue,
  output logic                                  tbl_done,
  output logic                                  tbl_refused,
  output logic [QUEUE_W-1:0]                    tbl_rqueue,

  // rebalancer reads
  input  logic                                  reb_rd_req,
  input  logic [TABLE_ADDR_W-1:0]               reb_rd_word,
  output logic                                  reb_rd_ack,
  output logic [TABLE_DATA_W-1:0]               reb_rd_data,

  // active slots, for the APB write check
  input  logic [DRAIN_SLOTS-1:0]                slot_active,
  input  logic [DRAIN_SLOTS-1:0][BUCKET_W-1:0]  slot_bucket,

  // T slot
  output logic                                  tm_want,
  output logic                                  tm_rmw,
  output logic                                  tm_write_next,
  input  logic                                  tm_grant,

  // table ports
  output logic                                  tm_own,
  output logic                                  tm_we,
  output logic [TABLE_ADDR_W-1:0]               tm_addr,
  output logic [1:0][TABLE_DATA_W-1:0]          tm_wdata,
  input  logic [1:0][TABLE_DATA_W-1:0]          table_rdata
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] WAIT    = 3'd1;
  localparam logic [2:0] READ    = 3'd2;
  localparam logic [2:0] WRITE   = 3'd3;
  localparam logic [2:0] CAPTURE = 3'd4;
  localparam logic [2:0] DONE    = 3'd5;
  localparam logic [2:0] INIT    = 3'd6;

  localparam logic [1:0] OP_FLIP = 2'd0;
  localparam logic [1:0] OP_TBL_WRITE = 2'd1;
  localparam logic [1:0] OP_TBL_READ = 2'd2;
  localparam logic [1:0] OP_REB_READ = 2'd3;

  logic [2:0]              state;
  logic [1:0]              op;
  logic [BUCKET_W-1:0]     bucket;
  logic [TABLE_ADDR_W-1:0] word;
  logic [QUEUE_W-1:0]      queue;
  logic [SLOT_ID_W-1:0]    slot;
  logic                    refused;
  logic [TABLE_ADDR_W-1:0] init_word;
  logic                    held;

  // an APB write to a bucket held by an active slot is refused
  always_comb begin
    held = 1'b0;
    for (int s = 0; s < DRAIN_SLOTS; s++) begin
      if (slot_active[s] && slot_bucket[s] == bucket) held = 1'b1;
    end
  end

  // sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      init_done <= 1'b0;
      init_word <= '0;
      refused <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (init_start) begin
            state <= INIT;
            init_word <= '0;
          end else if (init_done && (flip_req || tbl_req || reb_rd_req)) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (tm_grant) state <= READ;
        end

        READ: begin
          refused <= (op == OP_TBL_WRITE) && held;
          state <= tm_rmw ? WRITE : CAPTURE;
        end

        WRITE: state <= DONE;
        CAPTURE: state <= DONE;
        DONE: state <= IDLE;

        INIT: begin
          init_word <= init_word + TABLE_ADDR_W'(1);
          if (init_word == '1) begin
            init_done <= 1'b1;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // request taken in IDLE: flips first, then APB, then the rebalancer
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      if (flip_req) begin
        op <= OP_FLIP;
        bucket <= flip_bucket;
        queue <= flip_queue;
        slot <= flip_slot;
      end else if (tbl_req) begin
        op <= tbl_write ? OP_TBL_WRITE : OP_TBL_READ;
        bucket <= tbl_bucket;
        queue <= tbl_wqueue;
      end else begin
        op <= OP_REB_READ;
        bucket <= {reb_rd_word, 3'b000};
      end
    end
  end

  assign word = bucket[BUCKET_W-1:3];

  // T slot handshake
  assign tm_want = state == WAIT;
  assign tm_rmw = (op == OP_FLIP) || (op == OP_TBL_WRITE);
  assign tm_write_next = (state == READ) && tm_rmw;

  // table ports
  // In WRITE the RAM outputs still hold the word read in READ, and the new
  // byte is merged into it on the way back to the write data.
  logic [1:0][TABLE_DATA_W-1:0] merged;
  logic [TABLE_DATA_W-1:0]      default_word;

  // byte by byte, with constant selects only
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 8; k++) begin
        merged[c][8*k +: 8] = (bucket[2:0] == 3'(k)) ? queue : table_rdata[c][8*k +: 8];
      end
    end
  end

  logic [7:0][QUEUE_W-1:0] read_bytes;

  assign read_bytes = table_rdata[0];

  // bucket b maps to queue b mod 256
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      default_word[8*k +: 8] = {init_word[4:0], 3'(k)};
    end
  end

  assign tm_own = (state == READ) || (state == WRITE) || (state == INIT);
  assign tm_we = (state == INIT) || ((state == WRITE) && !refused);
  assign tm_addr = (state == INIT) ? init_word : word;
  assign tm_wdata[0] = (state == INIT) ? default_word : merged[0];
  assign tm_wdata[1] = (state == INIT) ? default_word : merged[1];

  // answers
  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      reb_rd_data <= table_rdata[0];
      tbl_rqueue <= read_bytes[bucket[2:0]];
    end
  end

  assign flip_done = (state == DONE) && (op == OP_FLIP);
  assign flip_done_slot = slot;
  assign tbl_done = (state == DONE) && ((op == OP_TBL_WRITE) || (op == OP_TBL_READ));
  assign tbl_refused = refused;
  assign reb_rd_ack = (state == DONE) && (op == OP_REB_READ);

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(state == WRITE && op == OP_FLIP && table_rdata[0] != table_rdata[1]))
        else $error("rss_table_maint: table copies differ at word %0d", word);
    end
  end
`endif

endmodule
