module mtt_case(clk, scan_en, a, b, y);
  input clk;
  input scan_en;
  input a;
  input b;
  output y;
  wire n1;
  OR2x2_ASAP7_75t_R g0 (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(n1), .QN(y));
endmodule
