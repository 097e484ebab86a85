// The register cloned by repair, each copy driving one load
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
  reg q_clone;
  wire data = a ^ b;
  wire next = ~rst & (en ? data : q);
  wire next_clone = ~rst & (en ? data : q_clone);

  always @(posedge clk) q <= next;
  always @(posedge clk) q_clone <= next_clone;

  assign y0 = q & a;
  assign y1 = q_clone | b;
endmodule
