module ram_4x2 (
  output logic [1:0] rd_out,
  input  logic [1:0] addr_in,
  input  logic       we_in,
  input  logic [1:0] wd_in,
  input  logic       clk,
  input  logic       ce_in
);

  logic [1:0] mem [0:3];

  // the same behaviour as the block's own models of the kit's RAMs
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
