module sbr_readout_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_last,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_sym,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [127:0] out_data,
  output logic [3:0]   out_user
);

  localparam int WIDTH = 128 + 4 + 1;

  logic             middle_valid;
  logic             middle_ready;
  logic [WIDTH-1:0] middle_data;

  // next to the partition; its ready flop drives the partition's ifft_ready
  sbr_skid #(
    .WIDTH       (WIDTH),
    .RESET_WIDTH (1)
  ) u_skid_layer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_last, in_sym, in_data}),
    .out_valid (middle_valid),
    .out_ready (middle_ready),
    .out_data  (middle_data)
  );

  // next to the east pins
  sbr_skid #(
    .WIDTH       (WIDTH),
    .RESET_WIDTH (1)
  ) u_skid_pin (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (middle_valid),
    .in_ready  (middle_ready),
    .in_data   (middle_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({out_last, out_user, out_data})
  );

endmodule
