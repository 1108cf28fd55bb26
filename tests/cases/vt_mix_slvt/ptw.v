module ptw (a, b, y);
  input a;
  input b;
  output y;
  wire [3:0] n;
  NAND2xp5_ASAP7_75t_SL g0 (.A(a), .B(b), .Y(n[0]));
  INVx1_ASAP7_75t_SL g1 (.A(n[0]), .Y(n[1]));
  NAND2xp5_ASAP7_75t_SL g2 (.A(n[1]), .B(a), .Y(n[2]));
  INVx1_ASAP7_75t_L g3 (.A(n[2]), .Y(n[3]));
  BUFx2_ASAP7_75t_L g4 (.A(n[3]), .Y(y));
endmodule
