module held_clock (clk, tck, trst_n, test_mode, scan_en, scan_in, scan_out, in_a, in_b, in_unused, out_y, out_z);
  input clk;
  input tck;
  input trst_n;
  input test_mode;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input in_a;
  input in_b;
  input in_unused;
  output out_y;
  output out_z;

  wire clk_0, si_0, p0_qn, p1_qn, p2_qn, p2_buf, p3_qn, p4_qn;
  wire d_p0, d_p1, d_p2, d_p3, d_p4;
  wire tie_hi_0, tie_lo_0, d_ir, d_dr, ir_qn, dr_qn, test_mode_n, selected;
  wire covered, absorbed, mixed;

  // clock tree
  BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clk_0));

  // chain 0
  INVx1_ASAP7_75t_R scan_in_inv_0 (.A(scan_in[0]), .Y(si_0));
  SDFHx1_ASAP7_75t_R p0 (.CLK(clk_0), .D(d_p0), .SE(scan_en), .SI(si_0), .QN(p0_qn));
  SDFHx1_ASAP7_75t_R p1 (.CLK(clk_0), .D(d_p1), .SE(scan_en), .SI(p0_qn), .QN(p1_qn));
  SDFHx1_ASAP7_75t_R p2 (.CLK(clk_0), .D(d_p2), .SE(scan_en), .SI(p1_qn), .QN(p2_qn));
  BUFx2_ASAP7_75t_R scan_buf_0 (.A(p2_qn), .Y(p2_buf));
  SDFHx1_ASAP7_75t_R p3 (.CLK(clk_0), .D(d_p3), .SE(scan_en), .SI(p2_buf), .QN(p3_qn));
  SDFHx1_ASAP7_75t_R p4 (.CLK(clk_0), .D(d_p4), .SE(scan_en), .SI(p3_qn), .QN(p4_qn));
  BUFx2_ASAP7_75t_R scan_out_buf_0 (.A(p4_qn), .Y(scan_out[0]));

  // registers on the stopped clock, off the chain
  TIEHIx1_ASAP7_75t_R tie_hi_cell_0 (.H(tie_hi_0));
  AND2x2_ASAP7_75t_R ir_next (.A(p0_qn), .B(in_a), .Y(d_ir));
  DFFASRHQNx1_ASAP7_75t_R ir_reg (.CLK(tck), .D(d_ir), .RESETN(trst_n), .SETN(tie_hi_0), .QN(ir_qn));
  OR2x2_ASAP7_75t_R dr_next (.A(p1_qn), .B(in_b), .Y(d_dr));
  DFFHQNx1_ASAP7_75t_R dr_reg (.CLK(tck), .D(d_dr), .QN(dr_qn));

  // test mode selects the chain's register
  INVx1_ASAP7_75t_R test_mode_inv (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R test_mux (.A1(test_mode), .A2(p2_qn), .B1(test_mode_n), .B2(dr_qn), .Y(selected));

  // absorption: p0 + p0 * in_b is p0
  AND2x2_ASAP7_75t_R absorb_and (.A(p0_qn), .B(in_b), .Y(covered));
  OR2x2_ASAP7_75t_R absorb_or (.A(p0_qn), .B(covered), .Y(absorbed));

  // next state
  TIELOx1_ASAP7_75t_R tie_lo_cell_0 (.L(tie_lo_0));
  OAI21x1_ASAP7_75t_R next_p0 (.A1(p4_qn), .A2(in_b), .B(p2_qn), .Y(d_p0));
  AO21x1_ASAP7_75t_R next_p1 (.A1(p0_qn), .A2(in_a), .B(tie_lo_0), .Y(d_p1));
  XNOR2x2_ASAP7_75t_R next_p2 (.A(p1_qn), .B(ir_qn), .Y(d_p2));
  NAND2x1_ASAP7_75t_R next_p3 (.A(ir_qn), .B(p4_qn), .Y(d_p3));
  XOR2x2_ASAP7_75t_R next_p4 (.A(selected), .B(absorbed), .Y(d_p4));

  // outputs
  MAJx2_ASAP7_75t_R out_maj (.A(p3_qn), .B(in_a), .C(absorbed), .Y(out_y));
  AND2x2_ASAP7_75t_R out_and (.A(dr_qn), .B(p1_qn), .Y(out_z));
endmodule
