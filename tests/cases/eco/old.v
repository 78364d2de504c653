module top(clk, a, b, c, y, z);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output z;
  wire n1;
  wire n2;
  AND2x2_ASAP7_75t_R _1_ (
    .A(a),
    .B(b),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_R \keep$_DFF_P_  (
    .CLK(clk),
    .D(n1),
    .QN(y)
  );
  OR2x2_ASAP7_75t_R _2_ (
    .A(b),
    .B(c),
    .Y(n2)
  );
  DFFHQNx1_ASAP7_75t_R \change$_DFF_P_  (
    .CLK(clk),
    .D(n2),
    .QN(z)
  );
endmodule
