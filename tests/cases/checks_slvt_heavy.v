// =============================================================================
// checks_slvt_heavy.v
// Netlist with SLVT on a third of its cells
// =============================================================================
// expect: SLVT share 33.33% is above the cap

module slvt_heavy (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_buf (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_R u_and (.A(n3), .B(a), .Y(n4));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n4), .QN(y));
  BUFx2_ASAP7_75t_R u_spare (.A(a), .Y());
  TAPCELL_ASAP7_75t_R u_tap_0 ();
  TAPCELL_ASAP7_75t_R u_tap_1 ();
endmodule
