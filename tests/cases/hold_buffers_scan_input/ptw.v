module ptw (clk, d, q);
  input clk;
  input d;
  output q;
  wire a;
  wire b;
  wire c;
  wire e;
  wire f;
  wire g;
  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(d), .SE(1'b0), .SI(d), .QN(a));
  HB4xp67_ASAP7_75t_L hold1 (.A(a), .Y(b));
  HB4xp67_ASAP7_75t_L hold2 (.A(b), .Y(c));
  HB3xp67_ASAP7_75t_L hold3 (.A(c), .Y(e));
  SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(d), .SE(1'b0), .SI(e), .QN(f));
  HB4xp67_ASAP7_75t_L hold4 (.A(f), .Y(g));
  SDFHx1_ASAP7_75t_L third (.CLK(clk), .D(g), .SE(1'b0), .SI(f), .QN(q));
endmodule
