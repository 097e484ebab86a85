// Model of fakeregfile_128x64 with the pins of its LEF

// A bench sets judging once its core reset has acted, and one that never does gets no check.
package fakeregfile_128x64_check_pkg;
  bit judging = 0;
  int instances = 0;
  longint writes = 0;
  longint reads = 0;
endpackage

module fakeregfile_128x64 (
  input  wire          rclk,
  input  wire          ren_in,
  input  wire [6:0]    raddr_in,
  output reg  [63:0]   rdata_out,
  input  wire          wclk,
  input  wire          wen_in,
  input  wire [6:0]    waddr_in,
  input  wire [63:0]   wdata_in,
  input  wire [63:0]   wmask_in
);

  reg [63:0] mem [0:127];

  // masked write, 1 writes the bit
  always @(posedge wclk) begin
    if (wen_in) mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // A read of the address being written returns the old word. With ren_in
  // low the output keeps its last value.
  always @(posedge rclk) begin
    if (ren_in) rdata_out <= mem[raddr_in];
  end

  // The hold files are the only users. They must never read and write one entry in one cycle,
  // because only such a cycle could show on which edge of wclk the word is written.
  initial fakeregfile_128x64_check_pkg::instances++;

  always @(posedge rclk) begin
    if (fakeregfile_128x64_check_pkg::judging) begin
      if (wen_in === 1'b1) fakeregfile_128x64_check_pkg::writes++;
      if (ren_in === 1'b1) fakeregfile_128x64_check_pkg::reads++;
      assert (!(ren_in && wen_in && raddr_in == waddr_in))
        else $error("%m: entry %0d read and written in one cycle", raddr_in);
    end
  end

endmodule
