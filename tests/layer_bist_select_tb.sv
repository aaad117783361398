`timescale 1ns / 1ps

module sbr_layer_bist_select_tb #(
  parameter int WQ_DEPTH = 3
);

  localparam int NUM_PRB = 40;

  real period_ns = 0.941;
  logic clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0 * 1ns);
      clk = !clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  logic         rst_n = 1'b1;
  logic [7:0]   scan_out;
  logic         prb_valid = 1'b0;
  logic [383:0] prb_data = '0;
  logic [3:0]   prb_sym = '0;
  logic [8:0]   prb_addr = '0;
  logic         prb_eos = 1'b0;
  logic         prb_credit;
  logic         ifft_valid;
  logic         ifft_last;
  logic [127:0] ifft_data;
  logic [3:0]   ifft_sym;
  logic         ifft_ready = 1'b0;
  logic         bist_mode = 1'b0;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic [7:0]   bist_fail;

  sbr_layer #(
    .WQ_DEPTH (WQ_DEPTH)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .prb_valid   (prb_valid),
    .prb_data    (prb_data),
    .prb_sym     (prb_sym),
    .prb_addr    (prb_addr),
    .prb_rep     (1'b0),
    .prb_eos     (prb_eos),
    .prb_marker  (1'b0),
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
    .cfg_num_prb (9'(NUM_PRB))
  );

  int errors = 0;
  bit finished = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // beats waiting for the feed, one PRB each
  typedef struct {
    bit [383:0] data;
    bit [3:0]   sym;
    bit [8:0]   addr;
    bit         eos;
  } beat_t;

  beat_t beats [$];
  bit [383:0] sent [$];
  int sent_sym [$];
  bit [31:0] random_state = 32'h1234_5679;

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void queue_symbol(int number);
    bit [383:0] prb;
    beat_t beat;
    for (int p = 0; p < NUM_PRB; p++) begin
      for (int w = 0; w < 12; w++) prb[32*w +: 32] = next_random();
      sent.push_back(prb);
      beat.data = prb;
      beat.sym = 4'(number);
      beat.addr = 9'(p);
      beat.eos = p == NUM_PRB - 1;
      beats.push_back(beat);
    end
    sent_sym.push_back(number);
  endfunction

  // the top's side of the feed: its credit counter is cleared while the registered
  // select is high, and a beat goes out only with a credit
  logic select_hold = 1'b0;
  int credits = 0;
  bit credit_ok = 0;
  int credit_pulses = 0;

  always @(posedge clk) begin
    int count;
    bit send;
    if (prb_credit === 1'b1) credit_pulses++;
    select_hold <= bist_mode;
    if (!rst_n || select_hold) begin
      credits <= 0;
      credit_ok <= 0;
      prb_valid <= 1'b0;
    end else begin
      send = credit_ok && beats.size() > 0;
      count = credits + int'(prb_credit === 1'b1) - int'(send);
      if (count < 0 || count > 6) fail($sformatf("credit count %0d", count));
      credits <= count;
      credit_ok <= count != 0;
      prb_valid <= send;
      if (send) begin
        prb_data <= beats[0].data;
        prb_sym <= beats[0].sym;
        prb_addr <= beats[0].addr;
        prb_eos <= beats[0].eos;
        void'(beats.pop_front());
      end
    end
  end

  // readout scoreboard
  int quad_pos = 0;
  int quads_taken = 0;
  int quads_wrong = 0;

  always @(posedge clk) begin
    bit [127:0] want;
    bit last;
    if (ifft_valid === 1'b1 && ifft_ready === 1'b1) begin
      quads_taken++;
      if (sent.size() == 0) begin
        quads_wrong++;
        if (quads_wrong <= 4) fail($sformatf("quad with no symbol due: sym %0d data %032h", ifft_sym, ifft_data));
      end else begin
        want = sent[quad_pos / 3][128 * (quad_pos % 3) +: 128];
        last = quad_pos == 3 * NUM_PRB - 1;
        if (ifft_data !== want || ifft_last !== last || ifft_sym !== 4'(sent_sym[0])) begin
          quads_wrong++;
          if (quads_wrong <= 4) begin
            fail($sformatf("quad %0d of symbol %0d: sym %0d last %b data %032h, expected %032h",
                           quad_pos, sent_sym[0], ifft_sym, ifft_last, ifft_data, want));
          end
        end
        if (last) begin
          repeat (NUM_PRB) void'(sent.pop_front());
          void'(sent_sym.pop_front());
          quad_pos = 0;
        end else begin
          quad_pos++;
        end
      end
    end
  end

  int pulses_at;
  int taken_at;
  int wrong_at;
  int waited;

  initial begin
    $display("partition with WQ_DEPTH %0d", WQ_DEPTH);
    #0.1ns;
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    if (credits != 6) fail($sformatf("%0d credits after reset", credits));

    // three symbols in flight with the readout stopped
    queue_symbol(0);
    queue_symbol(1);
    queue_symbol(2);
    repeat (400) @(posedge clk);
    if (ifft_valid !== 1'b1) fail("the readout register holds no quad");
    if (beats.size() == 0) fail("every beat was taken, so symbol 2 is not waiting at the head");

    // a whole run with select held, then select falls with no reset
    bist_mode <= 1'b1;
    beats.delete();
    repeat (4) @(posedge clk);
    pulses_at = credit_pulses;
    repeat (6) @(posedge clk);
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    waited = 0;
    while (bist_done !== 1'b1 && waited < 8000) begin
      @(posedge clk);
      waited++;
    end
    if (bist_done !== 1'b1) fail("BIST not done");
    if (bist_fail !== '0) fail($sformatf("BIST fail flags %02h", bist_fail));
    repeat (10) @(posedge clk);
    if (credit_pulses != pulses_at) fail($sformatf("%0d credits returned while select was high", credit_pulses - pulses_at));
    bist_mode <= 1'b0;
    pulses_at = credit_pulses;
    repeat (30) @(posedge clk);
    if (credit_pulses - pulses_at != 6) begin
      fail($sformatf("%0d credits returned after select fell, expected 6", credit_pulses - pulses_at));
    end

    // only the quad in the readout register comes out
    taken_at = quads_taken;
    wrong_at = quads_wrong;
    ifft_ready <= 1'b1;
    repeat (1000) @(posedge clk);
    $display("after select fell: %0d quads, %0d wrong, 1 held in the readout register",
             quads_taken - taken_at, quads_wrong - wrong_at);
    if (quads_taken - taken_at != 1) begin
      fail($sformatf("%0d quads after select fell, expected the one in the readout register",
                     quads_taken - taken_at));
    end
    if (ifft_valid !== 1'b0) fail("ifft_valid high after the held quad");

    // the partition is empty and its credits agree with the feed: three more symbols
    // without a reset, the readout stopped at first
    sent.delete();
    sent_sym.delete();
    quad_pos = 0;
    taken_at = quads_taken;
    wrong_at = quads_wrong;
    ifft_ready <= 1'b0;
    queue_symbol(3);
    queue_symbol(4);
    queue_symbol(5);
    repeat (400) @(posedge clk);
    ifft_ready <= 1'b1;
    repeat (1000) @(posedge clk);
    $display("without a reset after select fell: %0d quads, %0d wrong, %0d symbols not read out",
             quads_taken - taken_at, quads_wrong - wrong_at, sent_sym.size());
    if (quads_taken - taken_at != 3 * 3 * NUM_PRB || sent_sym.size() != 0) begin
      fail($sformatf("%0d quads of %0d read out after select fell", quads_taken - taken_at,
                     3 * 3 * NUM_PRB));
    end

    finished = 1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #30us;
    if (!finished) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
  end

endmodule
