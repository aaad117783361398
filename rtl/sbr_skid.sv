module sbr_skid #(
  parameter int WIDTH = 8,
  parameter int RESET_WIDTH = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_free;

  assign out_free = out_ready || !out_valid;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid  <= skid_valid || (in_valid && in_ready);
        skid_valid <= 1'b0;
        in_ready   <= 1'b1;
      end else if (in_valid && in_ready) begin
        skid_valid <= 1'b1;
        in_ready   <= 1'b0;
      end
    end
  end

  // data
  logic [WIDTH-1:0] out_next;
  logic             out_load;

  assign out_load = out_free && (skid_valid || (in_valid && in_ready));
  assign out_next = skid_valid ? skid_data : in_data;

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data[WIDTH-RESET_WIDTH-1:0] <= out_next[WIDTH-RESET_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && in_valid && in_ready) begin
      skid_data <= in_data;
    end
  end

  // the top RESET_WIDTH bits are control, so they are never unknown after reset
  if (RESET_WIDTH > 0) begin : g_reset_bits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_data[WIDTH-1:WIDTH-RESET_WIDTH] <= '0;
      end else if (out_load) begin
        out_data[WIDTH-1:WIDTH-RESET_WIDTH] <= out_next[WIDTH-1:WIDTH-RESET_WIDTH];
      end
    end
  end

endmodule
