module memory (clk, scan_en, scan_in, scan_out, out_y);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output out_y;

  wire clk_0, a0_qn, a1_qn, wr_qn, en_qn, d_qn, q_qn;
  wire next_a0, next_a1, next_en, tie_lo_0, enable, write, select_n, selected_n, next_q;
  wire [1:0] read;
  wire [1:0] data;

  // clock tree
  BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clk_0));

  // chain 0: address, enable, data, the read register and the write request
  SDFHx1_ASAP7_75t_R a0_reg (.CLK(clk_0), .D(next_a0), .SE(scan_en), .SI(scan_in[0]), .QN(a0_qn));
  SDFHx1_ASAP7_75t_R a1_reg (.CLK(clk_0), .D(next_a1), .SE(scan_en), .SI(a0_qn), .QN(a1_qn));
  SDFHx1_ASAP7_75t_R en_reg (.CLK(clk_0), .D(next_en), .SE(scan_en), .SI(a1_qn), .QN(en_qn));
  SDFHx1_ASAP7_75t_R d_reg (.CLK(clk_0), .D(q_qn), .SE(scan_en), .SI(en_qn), .QN(d_qn));
  SDFHx1_ASAP7_75t_R q_reg (.CLK(clk_0), .D(next_q), .SE(scan_en), .SI(d_qn), .QN(q_qn));
  SDFHx1_ASAP7_75t_R wr_reg (.CLK(clk_0), .D(tie_lo_0), .SE(scan_en), .SI(q_qn), .QN(wr_qn));
  BUFx2_ASAP7_75t_R scan_out_buf_0 (.A(wr_qn), .Y(scan_out[0]));

  // the RAM is enabled by a write request or by the enable register, and
  // writes only with both; the write request clears after one cycle
  NAND2x1_ASAP7_75t_R enable_nand (.A(en_qn), .B(wr_qn), .Y(enable));
  NOR2x1_ASAP7_75t_R write_nor (.A(wr_qn), .B(en_qn), .Y(write));
  TIELOx1_ASAP7_75t_R tie_lo_cell_0 (.L(tie_lo_0));

  // address and enable hold while the RAM is enabled
  NAND2x1_ASAP7_75t_R hold_a0 (.A(a0_qn), .B(enable), .Y(next_a0));
  NAND2x1_ASAP7_75t_R hold_a1 (.A(a1_qn), .B(enable), .Y(next_a1));
  NAND2x1_ASAP7_75t_R hold_en (.A(en_qn), .B(enable), .Y(next_en));

  // write data
  XOR2x2_ASAP7_75t_R data_xor (.A(d_qn), .B(a0_qn), .Y(data[1]));
  NAND2x1_ASAP7_75t_R data_nand (.A(d_qn), .B(enable), .Y(data[0]));

  ram_4x2 ram (.clk(clk_0), .ce_in(enable), .we_in(write), .addr_in({a1_qn, a0_qn}), .wd_in({data[1], data[0]}),
    .rd_out({read[1], read[0]}));

  // read multiplexer into the read register, selected by the address and
  // cleared without the enable register
  NAND2x1_ASAP7_75t_R select_nand (.A(a1_qn), .B(enable), .Y(select_n));
  AOI22x1_ASAP7_75t_R read_mux (.A1(read[1]), .A2(select_n), .B1(read[0]), .B2(a1_qn), .Y(selected_n));
  NOR2x1_ASAP7_75t_R read_gate (.A(selected_n), .B(en_qn), .Y(next_q));

  // output: the read register while a write is requested
  NOR2x1_ASAP7_75t_R out_nor (.A(wr_qn), .B(q_qn), .Y(out_y));
endmodule
