module gated (clk, rst_n, test_mode, scan_en, scan_in, scan_out, in_a, in_b, in_spare, out_y);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input in_a;
  input in_b;
  input in_spare;
  output out_y;

  wire clk_0, clk_1, gclk;
  wire si_0, si_1;
  wire f0_qn, f1_qn, f1_q, f2_qn, lockup_q, g0_qn, g1_qn, g2_qn, f3_qn, f4_qn;
  wire d0, d1, d2, d3, d4, d5, d6, d7;
  wire tie_hi_0, tie_hi_1, tie_lo_0;
  wire release_qn, release_q, test_mode_n, reset_sel, nand_a, gate_en;
  wire term_0, term_1, term_2, spare_y;

  // clock tree and gate
  BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clk_0));
  BUFx2_ASAP7_75t_R clkbuf_1 (.A(clk), .Y(clk_1));
  ICGx1_ASAP7_75t_L clockgate_0 (.CLK(clk_0), .ENA(gate_en), .SE(scan_en), .GCLK(gclk));

  // chain 0
  BUFx2_ASAP7_75t_R scan_in_buf_0 (.A(scan_in[0]), .Y(si_0));
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk_0), .D(d0), .SE(scan_en), .SI(si_0), .QN(f0_qn));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk_0), .D(d1), .SE(scan_en), .SI(f0_qn), .QN(f1_qn));
  INVx1_ASAP7_75t_R scan_inv_0 (.A(f1_qn), .Y(f1_q));
  SDFHx1_ASAP7_75t_R f2 (.CLK(clk_0), .D(d2), .SE(scan_en), .SI(f1_q), .QN(f2_qn));
  DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clk_0), .D(f2_qn), .Q(lockup_q));
  SDFHx1_ASAP7_75t_R g0 (.CLK(gclk), .D(d3), .SE(scan_en), .SI(lockup_q), .QN(g0_qn));
  BUFx2_ASAP7_75t_R scan_out_buf_0 (.A(g0_qn), .Y(scan_out[0]));

  // chain 1
  INVx1_ASAP7_75t_R scan_in_inv_1 (.A(scan_in[1]), .Y(si_1));
  SDFHx1_ASAP7_75t_R g1 (.CLK(gclk), .D(d4), .SE(scan_en), .SI(si_1), .QN(g1_qn));
  SDFHx1_ASAP7_75t_R g2 (.CLK(gclk), .D(d5), .SE(scan_en), .SI(g1_qn), .QN(g2_qn));
  SDFHx1_ASAP7_75t_R f3 (.CLK(clk_1), .D(d6), .SE(scan_en), .SI(g2_qn), .QN(f3_qn));
  SDFHx1_ASAP7_75t_R f4 (.CLK(clk_1), .D(d7), .SE(scan_en), .SI(f3_qn), .QN(f4_qn));
  BUFx2_ASAP7_75t_R scan_out_buf_1 (.A(f4_qn), .Y(scan_out[1]));

  // reset release, off the chains
  TIEHIx1_ASAP7_75t_L tie_hi_cell_0 (.H(tie_hi_0));
  TIEHIx1_ASAP7_75t_L tie_hi_cell_1 (.H(tie_hi_1));
  DFFASRHQNx1_ASAP7_75t_R release_reg (.CLK(clk_1), .D(tie_hi_0), .RESETN(rst_n), .SETN(tie_hi_1), .QN(release_qn));
  INVx1_ASAP7_75t_R release_inv (.A(release_qn), .Y(release_q));

  // test mode takes the reset from the pin
  INVx1_ASAP7_75t_R test_mode_inv (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R reset_mux (.A1(test_mode), .A2(rst_n), .B1(test_mode_n), .B2(release_q), .Y(reset_sel));

  // gate enable
  TIELOx1_ASAP7_75t_L tie_lo_cell_0 (.L(tie_lo_0));
  NAND2x1_ASAP7_75t_R enable_nand (.A(f0_qn), .B(in_a), .Y(nand_a));
  AO21x1_ASAP7_75t_R enable_and (.A1(reset_sel), .A2(nand_a), .B(tie_lo_0), .Y(gate_en));

  // consensus: the third term is covered by the other two
  AND2x2_ASAP7_75t_R term_and_0 (.A(f1_qn), .B(in_a), .Y(term_0));
  AND2x2_ASAP7_75t_R term_and_1 (.A(f1_q), .B(g1_qn), .Y(term_1));
  AND2x2_ASAP7_75t_R term_and_2 (.A(in_a), .B(g1_qn), .Y(term_2));
  OR3x1_ASAP7_75t_R term_or (.A(term_0), .B(term_1), .C(term_2), .Y(d2));
  BUFx2_ASAP7_75t_R out_buf (.A(d2), .Y(out_y));

  // next state
  NOR2x1_ASAP7_75t_R next_0 (.A(g2_qn), .B(in_b), .Y(d0));
  OAI21x1_ASAP7_75t_R next_1 (.A1(f0_qn), .A2(in_a), .B(g0_qn), .Y(d1));
  AO32x1_ASAP7_75t_R next_3 (.A1(f2_qn), .A2(g1_qn), .A3(in_b), .B1(release_qn), .B2(f3_qn), .Y(d3));
  NAND2x1_ASAP7_75t_R next_4 (.A(g0_qn), .B(f4_qn), .Y(d4));
  OA211x2_ASAP7_75t_R next_5 (.A1(g1_qn), .A2(in_b), .B(f0_qn), .C(f4_qn), .Y(d5));
  OAI22x1_ASAP7_75t_R next_6 (.A1(g2_qn), .A2(in_a), .B1(f2_qn), .B2(release_qn), .Y(d6));
  AND3x1_ASAP7_75t_R next_7 (.A(f3_qn), .B(gate_en), .C(in_b), .Y(d7));

  // spare buffer with no load
  BUFx2_ASAP7_75t_R spare_buf (.A(in_b), .Y(spare_y));
endmodule
