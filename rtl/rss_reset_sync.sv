// Reset synchronizer, bypassed in scan mode
module rss_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta_n;
  logic sync_n;

  // Both edges of the reset pass through the two flops, because no flop in
  // the design uses an asynchronous reset pin. Keep these out of the chains.
  always_ff @(posedge clk) begin
    meta_n <= rst_in_n;
    sync_n <= meta_n;
  end

  assign rst_out_n = scan_mode ? rst_in_n : sync_n;

endmodule
