// One register feeding two loads
module clone_case (
  input  wire clk,
  input  wire rst,
  input  wire en,
  input  wire a,
  input  wire b,
  output wire y0,
  output wire y1
);
  reg q;

  always @(posedge clk)
    if (rst)
      q <= 1'b0;
    else if (en)
      q <= a ^ b;

  assign y0 = q & a;
  assign y1 = q | b;
endmodule
