// Hold buffer wrapper (fakeregfile_128x64, one read and one write port)
module rss_sram_hold (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  // Every write is a whole word. The mask follows the write enable rather
  // than a constant, so that layout needs no tie cell for each mask pin.
  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{wen}})
  );

endmodule
