// partition mutant 6: the registered BIST select without the core reset's
// hold, so that it follows the pin through a reset. A shadow register,
// the mutant's bist_mode_q, sits beside the partition's own. Out of reset
// the two must agree, so that every reader sees the same select. In a reset
// cycle in which they differ, every reader of the select must give the
// same result either way: the storage, the BIST engine and the readout's
// pass are in reset whatever the select, the readout register loads
// nothing, and no bank is accessed from either side of its select mux, so
// no bank changes. Then the mutant partition follows the original cycle
// for cycle.
//
// The rule, as at the top: bist_mode is 0 in the last cycle in which the
// partition's reset holds its logic. At the top the partitions' bist_mode
// is the select register of the BIST control, which the top's core reset
// clears; that reset and each partition's come from the same pin through
// synchronizers of the same kind, whose releases come within one edge of
// each other, and the register loads the select only at the edge after its
// own release.
module bist_select_mutant_check (
  input logic clk,
  input logic release_rule
);

  logic       mutant_q;
  logic       rst_sync_n_q;
  logic       bist_mode_pin_q;
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    mutant_q        <= dut.bist_mode;
    rst_sync_n_q    <= dut.rst_sync_n;
    bist_mode_pin_q <= dut.bist_mode;
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  logic differs;

  assign differs = mutant_q != dut.bist_mode_q;

  always_comb begin
    if (age == 2'd3) begin
      if (release_rule) begin
        assume (!(dut.rst_sync_n && !rst_sync_n_q && bist_mode_pin_q));
      end

      // out of reset the selects agree
      assert (!differs || !dut.rst_sync_n);

      // where they differ, the readers give the same result either way
      assert (!differs || (!dut.store_rst_n && !dut.mbist_rst_n));
      assert (!differs || (!dut.u_readout.head_valid && !dut.u_readout.load));
      assert (!differs || (dut.sram_ce == 8'h00 && !dut.mbist_ce));

      // the selects do differ in some reset cycle, with the pin at 1
`ifdef REACH
      cover (differs && dut.bist_mode);
`endif
    end
  end

endmodule

bind layer_formal bist_select_mutant_check u_bist_select_mutant_check (
  .clk          (clk),
  .release_rule (BIST_RELEASE_RULE)
);
