module sbr_layer_write_queue #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push,
  input  logic [7:0]   push_row,
  input  logic [127:0] push_data,
  output logic         room,
  output logic         full,
  output logic [1:0]   holds_buffer,

  input  logic         read_select,
  input  logic [7:0]   read_row,

  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [127:0] sram_wdata
);

  // entry 0 is the head and drives the macro directly
  logic [DEPTH-1:0] entry_valid;
  logic [7:0]       entry_row  [DEPTH];
  logic [127:0]     entry_data [DEPTH];

  logic             pop;
  logic [DEPTH-1:0] kept_valid;
  logic [DEPTH-1:0] load_new;

  assign pop = entry_valid[0] && !read_select;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      if (pop) begin
        kept_valid[e] = (e < DEPTH - 1) ? entry_valid[(e + 1) % DEPTH] : 1'b0;
      end else begin
        kept_valid[e] = entry_valid[e];
      end
    end
    for (int e = 0; e < DEPTH; e++) begin
      load_new[e] = push && !kept_valid[e] && ((e == 0) || kept_valid[(e + DEPTH - 1) % DEPTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= kept_valid | load_new;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (load_new[e]) begin
        entry_row[e]  <= push_row;
        entry_data[e] <= push_data;
      end else if (pop && (e < DEPTH - 1) && entry_valid[(e + 1) % DEPTH]) begin
        entry_row[e]  <= entry_row[(e + 1) % DEPTH];
        entry_data[e] <= entry_data[(e + 1) % DEPTH];
      end
    end
  end

  assign room = !entry_valid[DEPTH-1] || pop;
  assign full = entry_valid[DEPTH-1];

  always_comb begin
    holds_buffer = '0;
    for (int e = 0; e < DEPTH; e++) begin
      holds_buffer[0] = holds_buffer[0] | (entry_valid[e] && !entry_row[e][7]);
      holds_buffer[1] = holds_buffer[1] | (entry_valid[e] && entry_row[e][7]);
    end
  end

  // macro inputs: the select was registered when the readout issued the read
  assign sram_ce    = read_select || entry_valid[0];
  assign sram_we    = !read_select;
  assign sram_addr  = read_select ? read_row : entry_row[0];
  assign sram_wdata = entry_data[0];

endmodule
