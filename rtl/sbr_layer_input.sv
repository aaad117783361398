module sbr_layer_input (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         prb_valid,
  input  logic [383:0] prb_data,
  input  logic [3:0]   prb_sym,
  input  logic [8:0]   prb_addr,
  input  logic         prb_rep,
  input  logic         prb_eos,
  input  logic         prb_marker,
  output logic         prb_credit,

  output logic         head_valid,
  output logic [383:0] head_data,
  output logic [3:0]   head_sym,
  output logic [8:0]   head_prb,
  output logic [2:0]   head_offset,
  output logic [6:0]   head_row,
  output logic         head_rep,
  output logic         head_eos,
  output logic         head_marker,
  input  logic         head_pop
);

  localparam int STORE_DEPTH = 5;
  localparam int ENTRY_BITS = 384 + 4 + 9 + 3 + 7 + 3;

  // input register
  logic         in_valid_q;
  logic [383:0] in_data_q;
  logic [3:0]   in_sym_q;
  logic [8:0]   in_prb_q;
  logic         in_rep_q;
  logic         in_eos_q;
  logic         in_marker_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= prb_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (prb_valid) begin
      in_data_q   <= prb_data;
      in_sym_q    <= prb_sym;
      in_prb_q    <= prb_addr;
      in_rep_q    <= prb_rep;
      in_eos_q    <= prb_eos;
      in_marker_q <= prb_marker;
    end
  end

  // first quad of the PRB is 3p: its bank offset and row within the buffer
  logic [9:0]            in_quad;
  logic [ENTRY_BITS-1:0] in_entry;

  assign in_quad = {1'b0, in_prb_q} + {in_prb_q, 1'b0};

  assign in_entry = {in_data_q, in_sym_q, in_prb_q, in_quad[2:0], in_quad[9:3],
                     in_rep_q, in_eos_q || in_marker_q, in_marker_q};

  // six entries: the head register and five behind it
  logic [ENTRY_BITS-1:0]  store_entry [STORE_DEPTH];
  logic [STORE_DEPTH-1:0] store_valid;
  logic [STORE_DEPTH-1:0] store_write_ptr;
  logic [STORE_DEPTH-1:0] store_read_ptr;
  logic [ENTRY_BITS-1:0]  store_head;
  logic                   store_head_valid;
  logic [ENTRY_BITS-1:0]  head_entry;

  logic head_free;
  logic take_store;
  logic take_input;
  logic put_store;

  always_comb begin
    store_head = '0;
    for (int e = 0; e < STORE_DEPTH; e++) begin
      store_head = store_head | (store_entry[e] & {ENTRY_BITS{store_read_ptr[e]}});
    end
  end

  assign store_head_valid = |(store_valid & store_read_ptr);
  assign head_free        = !head_valid || head_pop;
  assign take_store       = head_free && store_head_valid;
  assign take_input       = head_free && !store_head_valid && in_valid_q;
  assign put_store        = in_valid_q && !take_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid      <= 1'b0;
      store_valid     <= '0;
      store_write_ptr <= STORE_DEPTH'(1);
      store_read_ptr  <= STORE_DEPTH'(1);
    end else begin
      head_valid <= take_store || take_input || !head_free;
      if (put_store) begin
        store_write_ptr <= {store_write_ptr[STORE_DEPTH-2:0], store_write_ptr[STORE_DEPTH-1]};
      end
      if (take_store) begin
        store_read_ptr <= {store_read_ptr[STORE_DEPTH-2:0], store_read_ptr[STORE_DEPTH-1]};
      end
      store_valid <= (store_valid & ~(store_read_ptr & {STORE_DEPTH{take_store}}))
                   | (store_write_ptr & {STORE_DEPTH{put_store}});
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < STORE_DEPTH; e++) begin
      if (put_store && store_write_ptr[e]) begin
        store_entry[e] <= in_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_store) begin
      head_entry <= store_head;
    end else if (take_input) begin
      head_entry <= in_entry;
    end
  end

  assign {head_data, head_sym, head_prb, head_offset, head_row, head_rep, head_eos, head_marker} = head_entry;

  // credit return: six after reset, then one for each entry that leaves
  logic [2:0] credit_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= 3'd6;
      prb_credit  <= 1'b0;
    end else begin
      prb_credit <= (credit_owed != 3'd0) || head_pop;
      if (credit_owed != 3'd0) begin
        credit_owed <= credit_owed - 3'd1 + {2'b00, head_pop};
      end
    end
  end

endmodule
