module top(clk, a, b, c, y, z);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output z;
  wire m1;
  wire m2;
  wire m3;
  wire m4;
  wire added_q;
  NAND2xp5_ASAP7_75t_R _7_ (
    .A(b),
    .B(a),
    .Y(m1)
  );
  INVx1_ASAP7_75t_R _8_ (
    .A(m1),
    .Y(m2)
  );
  DFFHQNx1_ASAP7_75t_R \keep$_DFF_P_  (
    .CLK(clk),
    .D(m2),
    .QN(y)
  );
  AND2x2_ASAP7_75t_R _9_ (
    .A(m2),
    .B(added_q),
    .Y(m3)
  );
  DFFHQNx1_ASAP7_75t_R \change$_DFF_P_  (
    .CLK(clk),
    .D(m3),
    .QN(z)
  );
  INVx1_ASAP7_75t_R _10_ (
    .A(c),
    .Y(m4)
  );
  DFFHQNx1_ASAP7_75t_R \added$_DFF_P_  (
    .CLK(clk),
    .D(m4),
    .QN(added_q)
  );
endmodule
