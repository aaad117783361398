// the partition with every input free; its outputs are left unread, so that
// a proof keeps only the logic that its properties depend on. The parameters
// put the specification's rules on the test and reset pins: test_mode is
// static, a reset pulse lasts at least two cycles (it asks for 16), and
// after BIST select no beat arrives until the next core reset (the
// interface description, Where requests meet: after BIST select set during
// traffic or cleared during a run, the core must be reset before traffic).
module layer_formal #(
  parameter bit STATIC_TEST_MODE = 1'b0,
  parameter bit RESET_PULSE_RULE = 1'b0,
  parameter bit BIST_RESET_RULE  = 1'b0,
  parameter bit BIST_RELEASE_RULE = 1'b1
) (
  input logic         clk,
  input logic         rst_n,
  input logic         test_mode,
  input logic         scan_en,
  input logic [7:0]   scan_in,
  input logic         prb_valid,
  input logic [383:0] prb_data,
  input logic [3:0]   prb_sym,
  input logic [8:0]   prb_addr,
  input logic         prb_rep,
  input logic         prb_eos,
  input logic         prb_marker,
  input logic         ifft_ready,
  input logic         bist_mode,
  input logic         bist_start,
  input logic [8:0]   cfg_num_prb
);

  // every register starts unknown; the first two cycles reset the partition
  // through the synchronizer's bypass
  logic [1:0] start = 2'b11;
  logic       first;

  always_ff @(posedge clk) begin
    start <= {start[0], 1'b0};
  end

  assign first = start[1];

  // reset and test pins as the partition sees them
  logic pin_rst_n;
  logic pin_test_mode;
  logic test_mode_static;
  logic [1:0] pin_rst_n_q;

  // test_mode_static keeps the unknown value that it starts with
  always_ff @(posedge clk) begin
    test_mode_static <= test_mode_static;
    pin_rst_n_q      <= {pin_rst_n_q[0], pin_rst_n};
  end

  // a pulse that fell in the last cycle goes on in this one
  assign pin_rst_n     = !first && rst_n && !(RESET_PULSE_RULE && !pin_rst_n_q[0] && pin_rst_n_q[1]);
  assign pin_test_mode = first || (STATIC_TEST_MODE ? test_mode_static : test_mode);

  // the registered BIST select has been 1 since a core reset last reached
  // the partition's logic. Beats that arrive while it is 1 are discarded,
  // and after it falls the source sends nothing until the core is reset.
  logic bist_held;

  always_ff @(posedge clk) begin
    if (!dut.rst_sync_n) begin
      bist_held <= 1'b0;
    end else if (dut.bist_mode_q) begin
      bist_held <= 1'b1;
    end
  end

  always_comb begin
    if (BIST_RESET_RULE) begin
      assume (!(prb_valid && bist_held && !dut.bist_mode_q));
    end
  end

  logic [7:0]   scan_out;
  logic         prb_credit;
  logic         ifft_valid;
  logic         ifft_last;
  logic [127:0] ifft_data;
  logic [3:0]   ifft_sym;
  logic         bist_done;
  logic [7:0]   bist_fail;

  sbr_layer dut (
    .clk         (clk),
    .rst_n       (pin_rst_n),
    .test_mode   (pin_test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .prb_valid   (prb_valid),
    .prb_data    (prb_data),
    .prb_sym     (prb_sym),
    .prb_addr    (prb_addr),
    .prb_rep     (prb_rep),
    .prb_eos     (prb_eos),
    .prb_marker  (prb_marker),
    .prb_credit  (prb_credit),
    .ifft_valid  (ifft_valid),
    .ifft_last   (ifft_last),
    .ifft_data   (ifft_data),
    .ifft_sym    (ifft_sym),
    .ifft_ready  (ifft_ready),
    .bist_mode   (bist_mode),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .cfg_num_prb (cfg_num_prb)
  );

endmodule
