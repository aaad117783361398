`timescale 1ns / 1ps

// The six input buffer entries of a partition are always somewhere in the credit loop: as
// a credit held by the top or owed by the partition, as a pulse or a beat on the wires,
// or as an entry taken.
module sbr_credit_probe (
  input logic       clk,
  input logic       top_rst_n,
  input logic       layer_rst_n,
  input logic [2:0] top_credits,
  input logic       beat_sent,
  input logic       pulse,
  input logic [2:0] owed,
  input logic       input_valid,
  input logic [4:0] store_valid,
  input logic       head_valid
);

  longint checks = 0;
  longint misses = 0;
  int total;

  always @(posedge clk) begin
    if (top_rst_n === 1'b1 && layer_rst_n === 1'b1) begin
      total = int'(top_credits) + int'(beat_sent) + int'(pulse) + int'(owed)
            + int'(input_valid) + $countones(store_valid) + int'(head_valid);
      checks++;
      if (total != 6) begin
        misses++;
        if (misses <= 4) $display("ERROR: %m: credit loop holds %0d entries, not 6", total);
      end
    end
  end

  initial $display("credit probe %m");

  final begin
    if (misses != 0) $display("BENCH FAIL: credit loop of %m out of balance in %0d of %0d cycles", misses, checks);
  end

endmodule

bind sbr_top sbr_credit_probe u_credit_probe0 (
  .clk         (clk),
  .top_rst_n   (core_rst_n),
  .layer_rst_n (u_layer0.rst_sync_n),
  .top_credits (u_ingress.u_feed.credit_count[0]),
  .beat_sent   (u_ingress.u_feed.feed_valid[0]),
  .pulse       (u_layer0.prb_credit),
  .owed        (u_layer0.u_input.credit_owed),
  .input_valid (u_layer0.u_input.in_valid_q),
  .store_valid (u_layer0.u_input.store_valid),
  .head_valid  (u_layer0.u_input.head_valid)
);

bind sbr_top sbr_credit_probe u_credit_probe1 (
  .clk         (clk),
  .top_rst_n   (core_rst_n),
  .layer_rst_n (u_layer1.rst_sync_n),
  .top_credits (u_ingress.u_feed.credit_count[1]),
  .beat_sent   (u_ingress.u_feed.feed_valid[1]),
  .pulse       (u_layer1.prb_credit),
  .owed        (u_layer1.u_input.credit_owed),
  .input_valid (u_layer1.u_input.in_valid_q),
  .store_valid (u_layer1.u_input.store_valid),
  .head_valid  (u_layer1.u_input.head_valid)
);

bind sbr_top sbr_credit_probe u_credit_probe2 (
  .clk         (clk),
  .top_rst_n   (core_rst_n),
  .layer_rst_n (u_layer2.rst_sync_n),
  .top_credits (u_ingress.u_feed.credit_count[2]),
  .beat_sent   (u_ingress.u_feed.feed_valid[2]),
  .pulse       (u_layer2.prb_credit),
  .owed        (u_layer2.u_input.credit_owed),
  .input_valid (u_layer2.u_input.in_valid_q),
  .store_valid (u_layer2.u_input.store_valid),
  .head_valid  (u_layer2.u_input.head_valid)
);

bind sbr_top sbr_credit_probe u_credit_probe3 (
  .clk         (clk),
  .top_rst_n   (core_rst_n),
  .layer_rst_n (u_layer3.rst_sync_n),
  .top_credits (u_ingress.u_feed.credit_count[3]),
  .beat_sent   (u_ingress.u_feed.feed_valid[3]),
  .pulse       (u_layer3.prb_credit),
  .owed        (u_layer3.u_input.credit_owed),
  .input_valid (u_layer3.u_input.in_valid_q),
  .store_valid (u_layer3.u_input.store_valid),
  .head_valid  (u_layer3.u_input.head_valid)
);
