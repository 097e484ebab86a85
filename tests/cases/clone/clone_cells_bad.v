// A clone that loads a alone, where its original loads a ^ b
module clone_case (clk, rst, en, a, b, y0, y1);
  input clk, rst, en, a, b;
  output y0, y1;
  wire data, en_n, rst_n, q, q_n, q_clone, q_clone_n, hold, hold_clone, next, next_clone;

  XOR2xp5_ASAP7_75t_R data_xor (.A(a), .B(b), .Y(data));
  INVx1_ASAP7_75t_R en_inv (.A(en), .Y(en_n));
  INVx1_ASAP7_75t_R rst_inv (.A(rst), .Y(rst_n));

  AO22x1_ASAP7_75t_R hold_mux (.A1(en), .A2(data), .B1(en_n), .B2(q), .Y(hold));
  AND2x2_ASAP7_75t_R next_and (.A(rst_n), .B(hold), .Y(next));
  DFFHQNx1_ASAP7_75t_R q_reg (.CLK(clk), .D(next), .QN(q_n));
  INVx1_ASAP7_75t_R q_inv (.A(q_n), .Y(q));

  AO22x1_ASAP7_75t_R hold_mux_clone (.A1(en), .A2(a), .B1(en_n), .B2(q_clone), .Y(hold_clone));
  AND2x2_ASAP7_75t_R next_and_clone (.A(rst_n), .B(hold_clone), .Y(next_clone));
  DFFHQNx1_ASAP7_75t_R q_reg_clone (.CLK(clk), .D(next_clone), .QN(q_clone_n));
  INVx1_ASAP7_75t_R q_inv_clone (.A(q_clone_n), .Y(q_clone));

  AND2x2_ASAP7_75t_R y0_and (.A(q), .B(a), .Y(y0));
  OR2x2_ASAP7_75t_R y1_or (.A(q_clone), .B(b), .Y(y1));
endmodule
