// Dispatch output: stage D, the mid-die transit register X and the output
// register O. At D each lane sends its dispatch event into the crossbar, or
// a waiting probe when the lane has no dispatch in this cycle.
module rss_dispatch
  import rss_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // stage Q of both lanes
  input  logic [1:0]                      q_valid,
  input  logic [1:0]                      q_park,
  input  logic [1:0][SLOT_ID_W-1:0]       q_park_slot,
  input  logic [1:0][BUCKET_W-1:0]        q_bucket,
  input  logic [1:0][QUEUE_W-1:0]         q_queue,
  input  logic [1:0][DESC_W-1:0]          q_desc,

  // probe
  input  logic                            probe_valid,
  input  logic [BUCKET_W-1:0]             probe_bucket,
  input  logic [SLOT_ID_W-1:0]            probe_slot,
  output logic                            probe_taken,

  // crossbar events
  output logic [1:0]                      evt_valid,
  output logic [1:0]                      evt_probe,
  output logic [1:0][BUCKET_W-1:0]        evt_bucket,
  output logic [1:0][SLOT_ID_W-1:0]       evt_slot,

  // parks at D
  output logic [1:0]                      d_park,
  output logic [1:0][DESC_W-1:0]          d_desc,
  output logic [1:0][QUEUE_W-1:0]         d_queue,
  output logic [1:0]                      give_valid,
  output logic [1:0][BANK_W-1:0]          give_bank,

  // queue manager
  input  logic [1:0]                      qm_disp_credit,
  output logic [1:0]                      disp_valid,
  output logic [1:0][WORD_W-1:0]          disp_word
);

  // stage D
  logic [1:0]                 d_send;
  logic [1:0][BUCKET_W-1:0]   d_bucket;
  logic [1:0][SLOT_ID_W-1:0]  d_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_send <= '0;
      d_park <= '0;
    end else begin
      d_send <= q_valid & ~q_park;
      d_park <= q_park;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (q_valid[i]) begin
        d_bucket[i] <= q_bucket[i];
        d_queue[i] <= q_queue[i];
        d_desc[i] <= q_desc[i];
        d_slot[i] <= q_park_slot[i];
      end
    end
  end

  // probe on the first lane without a dispatch
  logic [1:0] probe_lane;

  assign probe_lane[0] = probe_valid && !d_send[0];
  assign probe_lane[1] = probe_valid && d_send[0] && !d_send[1];
  assign probe_taken = |probe_lane;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      evt_valid[i] = d_send[i] || probe_lane[i];
      evt_probe[i] = probe_lane[i];
      evt_bucket[i] = probe_lane[i] ? probe_bucket : d_bucket[i];
      evt_slot[i] = probe_lane[i] ? probe_slot : d_slot[i];
    end
  end

  // a parked descriptor gives back the bank credit it took at acceptance
  assign give_valid = d_park;
  assign give_bank[0] = bank_of(d_bucket[0]);
  assign give_bank[1] = bank_of(d_bucket[1]);

  // transit and output registers
  logic [1:0]              x_valid;
  logic [1:0][WORD_W-1:0]  x_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= '0;
      disp_valid <= '0;
    end else begin
      x_valid <= d_send;
      disp_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (d_send[i]) x_word[i] <= {d_bucket[i], d_queue[i], d_desc[i]};
      if (x_valid[i]) disp_word[i] <= x_word[i];
    end
  end

`ifndef SYNTHESIS
  // Shadow of the queue manager's credit: every word sent must have one.
  logic [1:0][7:0] qm_credit;
  logic [1:0]      qm_credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qm_credit <= '0;
      qm_credit_in <= '0;
    end else begin
      qm_credit_in <= qm_disp_credit;
      for (int i = 0; i < 2; i++) begin
        qm_credit[i] <= qm_credit[i] + 8'(qm_credit_in[i]) - 8'(disp_valid[i]);
        if (!$isunknown({disp_valid[i], qm_credit_in[i], qm_credit[i]}))
          assert (!(disp_valid[i] && qm_credit[i] == '0 && !qm_credit_in[i]))
            else $error("rss_dispatch: lane %0d word sent without a credit", i);
      end
    end
  end
`endif

endmodule
