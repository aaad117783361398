// a second bitmap, the mutant, beside the partition's own and driven by the
// same signals. Nothing but the readout reads a bitmap, so if both give the
// same look_bit in every cycle, the mutant partition follows the original
// cycle for cycle. The two differ only when the mutant sets its bit in the
// first cycle of a storage reset. A core reset then lasts another cycle,
// which clears the bit again; after a storage reset by BIST select, which
// can last a single cycle, no beat arrives until the next core reset, so the
// input buffer, the hand-over and the readout stay empty until that reset
// clears the bit. The readout, reset as well, looks up PRB group 0 in the
// cycle in which the difference reaches the group register.
module bitmap_mutant_check (
  input logic       clk,
  input logic [1:0] pin_rst_n_q,
  input logic       test_mode_static,
  input logic       bist_held
);

  localparam int NUM_PRB = sbr_pkg::NUM_PRB_MAX;

  logic mutant_look_bit;

  sbr_layer_bitmap_mutant u_mutant (
    .clk          (clk),
    .rst_n        (dut.store_rst_n),
    .set_valid    (dut.set_valid),
    .set_buffer   (dut.set_buffer),
    .set_prb      (dut.set_prb),
    .set_repeat   (dut.set_repeat),
    .clear_valid  (dut.clear_valid),
    .clear_buffer (dut.clear_buffer),
    .clear_prb    (dut.clear_prb),
    .look_buffer  (dut.look_buffer),
    .look_repeat  (dut.look_repeat),
    .look_group   (dut.look_group),
    .look_offset  (dut.look_offset),
    .look_bit     (mutant_look_bit)
  );

  // checked from the third cycle on, once the reset of the first two has
  // cleared both bitmaps and reached the lookup registers
  logic [1:0] age = 2'd0;
  logic       rst_sync_n_q;

  always_ff @(posedge clk) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
    rst_sync_n_q <= dut.rst_sync_n;
  end

  // the bits where the two bitmaps may differ: written[0][224] for mutant
  // 105, repeated[0][233] for the top's mutant 23, and their 32-PRB group
  localparam logic [NUM_PRB-1:0] WRITTEN_BIT  = NUM_PRB'(1) << 224;
  localparam logic [NUM_PRB-1:0] REPEATED_BIT = NUM_PRB'(1) << 233;
  localparam logic [8:0]         GROUP_BIT    = 9'h080;

  logic [NUM_PRB-1:0] written_diff;
  logic [NUM_PRB-1:0] repeated_diff;
  logic [8:0]         group_diff;
  logic               bit_differs;
  logic [1:0]         release_q;
  logic [1:0]         assert_q;

  assign written_diff  = u_mutant.written[0] ^ dut.u_bitmap.written[0];
  assign repeated_diff = u_mutant.repeated[0] ^ dut.u_bitmap.repeated[0];
  assign group_diff    = u_mutant.group_bit_q ^ dut.u_bitmap.group_bit_q;
  assign bit_differs   = (written_diff != '0) || (repeated_diff != '0);
  assign release_q     = dut.u_rst.release_q;
  assign assert_q      = dut.u_rst.assert_q;

  always_comb begin
    if (age == 2'd3) begin
      // the property
      assert (mutant_look_bit == dut.u_bitmap.look_bit);

      // the rest of the bitmaps agree
      assert ((written_diff & ~WRITTEN_BIT) == '0);
      assert ((repeated_diff & ~REPEATED_BIT) == '0);
      assert (u_mutant.written[1] == dut.u_bitmap.written[1]);
      assert (u_mutant.repeated[1] == dut.u_bitmap.repeated[1]);
      assert ((group_diff & ~GROUP_BIT) == '0);
      assert (u_mutant.look_group_q == dut.u_bitmap.look_group_q);

      // a differing bit lives only in a reset cycle after the one that set
      // it, or after BIST select until the core reset, with no beat taken;
      // a differing group bit is not the one looked up
      assert (!bit_differs || !dut.store_rst_n || bist_held);
      assert (!bit_differs || !dut.u_input.head_valid);
      assert (!bit_differs || dut.u_readout.prb_next[8:5] == 4'd0);
      assert (group_diff == '0 || dut.u_bitmap.look_group_q == 4'd0);

      // after BIST select, until a core reset reaches the logic, the input
      // buffer, the hand-over and the readout stay as their reset left them
      assert (!bist_held || (!dut.u_input.in_valid_q && dut.u_input.store_valid == '0 && !dut.u_input.head_valid));
      assert (!bist_held || (dut.u_handover.occupied == 2'b00 && !dut.u_handover.fill_open && !dut.u_handover.copy_pending));
      assert (!bist_held || (dut.u_readout.state == 2'd0 && dut.u_readout.prb_next == 9'd0));

      // the head is valid only after a cycle out of reset, and a reset that
      // starts goes on in the next cycle: through the bypass by the pin's
      // rule, else through the synchronizer
      assert (!dut.u_input.head_valid || rst_sync_n_q);
      if (test_mode_static) begin
        assert (rst_sync_n_q == pin_rst_n_q[0]);
      end else begin
        assert (release_q != 2'b10);
        assert (!assert_q[0] || release_q == 2'b11 || !dut.rst_n);
        assert (!(!assert_q[0] && assert_q[1]) || !release_q[1]);
        assert (!(rst_sync_n_q && !assert_q[1]) || !assert_q[0]);
      end
    end
  end

endmodule

bind layer_formal bitmap_mutant_check u_bitmap_mutant_check (
  .clk              (clk),
  .pin_rst_n_q      (pin_rst_n_q),
  .test_mode_static (test_mode_static),
  .bist_held        (bist_held)
);
