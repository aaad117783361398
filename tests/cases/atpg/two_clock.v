module two_clock (clk, ctl_clk, test_mode, scan_en, scan_in, scan_out, in_a, in_b, in_c, out_y, out_z);
  input clk;
  input ctl_clk;
  input test_mode;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input in_a;
  input in_b;
  input in_c;
  output out_y;
  output out_z;

  wire clk_0, ctl_clk_0, ctl_gclk;
  wire si_0, h0_qn, h1_qn, lockup_0_q, c0_qn, c1_qn, c2_qn, lockup_1_q, h2_qn, h2_q;
  wire d_h0, d_h1, d_c0, d_c1, d_c2, d_h2;
  wire either, absorbed, sum_n, carry_n, ctl_en, mixed, tie_lo_0;

  // clock trees
  BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clk_0));
  BUFx2_ASAP7_75t_R ctl_clkbuf_0 (.A(ctl_clk), .Y(ctl_clk_0));
  ICGx1_ASAP7_75t_R clockgate_0 (.CLK(ctl_clk_0), .ENA(ctl_en), .SE(scan_en), .GCLK(ctl_gclk));

  // one chain through both trees
  BUFx2_ASAP7_75t_R scan_in_buf_0 (.A(scan_in[0]), .Y(si_0));
  SDFHx1_ASAP7_75t_R h0 (.CLK(clk_0), .D(d_h0), .SE(scan_en), .SI(si_0), .QN(h0_qn));
  SDFHx1_ASAP7_75t_R h1 (.CLK(clk_0), .D(d_h1), .SE(scan_en), .SI(h0_qn), .QN(h1_qn));
  DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clk_0), .D(h1_qn), .Q(lockup_0_q));
  SDFHx1_ASAP7_75t_R c0 (.CLK(ctl_clk_0), .D(d_c0), .SE(scan_en), .SI(lockup_0_q), .QN(c0_qn));
  SDFHx1_ASAP7_75t_R c1 (.CLK(ctl_gclk), .D(d_c1), .SE(scan_en), .SI(c0_qn), .QN(c1_qn));
  SDFHx1_ASAP7_75t_R c2 (.CLK(ctl_gclk), .D(d_c2), .SE(scan_en), .SI(c1_qn), .QN(c2_qn));
  DLLx1_ASAP7_75t_R scan_lockup_1 (.CLK(ctl_clk_0), .D(c2_qn), .Q(lockup_1_q));
  SDFHx1_ASAP7_75t_R h2 (.CLK(clk_0), .D(d_h2), .SE(scan_en), .SI(lockup_1_q), .QN(h2_qn));
  INVx1_ASAP7_75t_R scan_out_inv_0 (.A(h2_qn), .Y(h2_q));
  BUFx2_ASAP7_75t_R scan_out_buf_0 (.A(h2_q), .Y(scan_out[0]));

  // absorption: a * (a + b) is a, so the OR can stick at 1 unseen
  OR2x2_ASAP7_75t_R absorb_or (.A(h0_qn), .B(in_b), .Y(either));
  AND2x2_ASAP7_75t_R absorb_and (.A(h0_qn), .B(either), .Y(absorbed));

  // adder across the trees
  FAx1_ASAP7_75t_R adder (.A(h1_qn), .B(c0_qn), .CI(in_a), .SN(sum_n), .CON(carry_n));

  // next state
  XOR2x2_ASAP7_75t_R next_h0 (.A(c2_qn), .B(in_c), .Y(d_h0));
  AO32x1_ASAP7_75t_R next_h1 (.A1(absorbed), .A2(c1_qn), .A3(in_a), .B1(h2_qn), .B2(in_c), .Y(d_h1));
  NOR2x1_ASAP7_75t_R next_c0 (.A(sum_n), .B(h2_qn), .Y(d_c0));
  XNOR2x2_ASAP7_75t_R next_c1 (.A(carry_n), .B(c2_qn), .Y(d_c1));
  AOI22x1_ASAP7_75t_R next_c2 (.A1(c1_qn), .A2(in_b), .B1(h1_qn), .B2(c0_qn), .Y(d_c2));
  OA21x2_ASAP7_75t_R next_h2 (.A1(c1_qn), .A2(h0_qn), .B(in_c), .Y(d_h2));

  // gate enable and outputs
  TIELOx1_ASAP7_75t_R tie_lo_cell_0 (.L(tie_lo_0));
  OR3x1_ASAP7_75t_R enable_or (.A(h2_qn), .B(in_a), .C(tie_lo_0), .Y(ctl_en));
  AO21x1_ASAP7_75t_R out_mix (.A1(sum_n), .A2(in_c), .B(c2_qn), .Y(mixed));
  BUFx2_ASAP7_75t_R out_buf_y (.A(mixed), .Y(out_y));
  INVx1_ASAP7_75t_R out_inv_z (.A(carry_n), .Y(out_z));
endmodule
