// the bank macro with its read data left free in every cycle, so that a
// proof holds whatever the memory returns
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  (* anyseq *) logic [127:0] read_data;

  assign rd_out = read_data;

endmodule
