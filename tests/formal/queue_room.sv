// a write queue always has room for the head: a full queue is never read in
// the same cycle, so it writes its head then. The readout issues no read to
// a bank whose queue is full or that it read in the cycle before, and a queue
// holds its entries from entry 0 up.
module queue_room_check #(
  parameter int DEPTH = 2
) (
  input logic             clk,
  input logic             room,
  input logic             full,
  input logic             read_select,
  input logic [DEPTH-1:0] entry_valid
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic packed_from_head;

  always_comb begin
    packed_from_head = 1'b1;
    for (int e = 1; e < DEPTH; e++) begin
      packed_from_head = packed_from_head && (!entry_valid[e] || entry_valid[e - 1]);
    end
  end

  // NEVER_FULL asks the wrong question on purpose, so that the proof is seen
  // to fail: queues do fill
  always_comb begin
    if (started) begin
`ifdef NEVER_FULL
      assert (!full);
`else
      assert (room);
      assert (!(full && read_select));
      assert (packed_from_head);
`endif
    end
  end

endmodule

bind sbr_layer_write_queue queue_room_check #(.DEPTH(DEPTH)) u_room_check (
  .clk         (clk),
  .room        (room),
  .full        (full),
  .read_select (read_select),
  .entry_valid (entry_valid)
);
