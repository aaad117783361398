module sbr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_release_n,
  output logic rst_sync_n
);

  logic [1:0] release_q;
  logic       released;
  logic [1:0] assert_q;

  // release synchronizer, cleared at once by the pin
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_q <= 2'b00;
    end else begin
      release_q <= {release_q[0], 1'b1};
    end
  end

  assign released = test_mode ? rst_in_n : release_q[1];

  // for logic that must clear without a clock edge
  assign rst_release_n = released;

  // two plain stages so that assertion also reaches the logic on a clock edge
  always_ff @(posedge clk) begin
    assert_q <= {assert_q[0], released};
  end

  assign rst_sync_n = test_mode ? rst_in_n : assert_q[1];

endmodule
