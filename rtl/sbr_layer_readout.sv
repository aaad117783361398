module sbr_layer_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [8:0]   cfg_num_prb,
  input  logic         bist_mode,

  input  logic [1:0]   buffer_ready,
  input  logic [1:0]   buffer_copy,
  input  logic [1:0]   copy_ready,
  input  logic [3:0]   buffer_sym [2],

  output logic         running,
  output logic         read_buffer,
  output logic         last_pass,
  output logic [8:0]   read_prb,
  output logic         release_buffer,

  output logic         look_buffer,
  output logic         look_repeat,
  output logic [3:0]   look_group,
  output logic [31:0]  look_offset,
  input  logic         look_bit,
  output logic         clear_valid,
  output logic         clear_buffer,
  output logic [8:0]   clear_prb,

  input  logic [7:0]   queue_full,
  output logic [7:0]   read_select,
  output logic [7:0]   read_row,
  input  logic [127:0] bank_rdata [8],

  output logic         ifft_valid,
  output logic         ifft_last,
  output logic [127:0] ifft_data,
  output logic [3:0]   ifft_sym,
  input  logic         ifft_ready
);

  localparam int PENDING_DEPTH = 4;

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    PREPARE = 2'd1,
    LOOKUP  = 2'd2,
    RUN     = 2'd3
  } state_t;

  state_t      state;
  logic        second_pass;
  logic [8:0]  prb;
  logic [8:0]  prb_next;
  logic [31:0] next_offset;
  logic [1:0]  quad;
  logic [7:0]  bank;
  logic [6:0]  row;
  logic        prb_bit;
  logic        next_bit;
  logic [3:0]  symbol;

  // bitmap bit of the next PRB, looked up two cycles ahead. next_offset is prb_next[4:0]
  // one-hot, so no decoder sits in front of the lookup.
  assign look_buffer = read_buffer;
  assign look_repeat = second_pass;
  assign look_group  = prb_next[8:5];
  assign look_offset = next_offset;
  assign next_bit    = look_bit;

  // quads issued and not yet in the readout register. a macro holds its read data until the
  // next read of that bank, so no bank is read again while one of its quads is pending.
  logic                     stage_valid;
  logic                     stage_last;
  logic [3:0]               stage_sym;
  logic [PENDING_DEPTH-1:0] pending_valid;
  logic [7:0]               pending_bank [PENDING_DEPTH];
  logic                     pending_last [PENDING_DEPTH];
  logic [3:0]               pending_sym  [PENDING_DEPTH];
  logic [7:0]               busy_banks;
  logic                     room;

  logic [2:0]               in_flight;

  always_comb begin
    busy_banks = read_select;
    in_flight  = {2'b00, stage_valid};
    for (int e = 0; e < PENDING_DEPTH; e++) begin
      busy_banks = busy_banks | (pending_bank[e] & {8{pending_valid[e]}});
      in_flight  = in_flight + {2'b00, pending_valid[e]};
    end
  end

  assign room = in_flight < 3'(PENDING_DEPTH);

  // issue
  logic       can_start;
  logic       zero;
  logic       issue;
  logic       prb_end;
  logic       pass_end;
  logic [7:0] wrap_bank;
  logic [3:0] start_sym;

  assign can_start = second_pass ? copy_ready[read_buffer] : buffer_ready[read_buffer];
  assign zero      = !prb_bit;
  assign issue     = (state == RUN) && room
                  && (zero || !(|(bank & (busy_banks | queue_full))));
  assign prb_end   = quad == 2'd2;
  assign pass_end  = prb_end && (prb_next == cfg_num_prb);
  assign wrap_bank = read_buffer ? 8'h08 : 8'h80;
  assign start_sym = (buffer_sym[read_buffer] == 4'd13) ? 4'd0 : buffer_sym[read_buffer] + 4'd1;

  assign running        = state == RUN;
  assign read_prb       = prb;
  assign release_buffer = issue && pass_end && last_pass;
  assign clear_valid    = issue && prb_end && last_pass;
  assign clear_buffer   = read_buffer;
  assign clear_prb      = prb;

  // the pass and its quads in flight clear while BIST select is high
  logic clear;

  assign clear = !rst_n || bist_mode;

  always_ff @(posedge clk) begin
    if (clear) begin
      state       <= IDLE;
      read_buffer <= 1'b0;
      second_pass <= 1'b0;
      last_pass   <= 1'b0;
      prb         <= '0;
      prb_next    <= '0;
      next_offset <= 32'd1;
      quad        <= '0;
      bank        <= '0;
      row         <= '0;
      prb_bit     <= 1'b0;
      symbol      <= '0;
    end else begin
      case (state)
        // the lookup of PRB 0 starts once the buffer is complete and takes two cycles
        IDLE: begin
          if (can_start) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= LOOKUP;
        end
        LOOKUP: begin
          state       <= RUN;
          last_pass   <= second_pass || !buffer_copy[read_buffer];
          symbol      <= second_pass ? start_sym : buffer_sym[read_buffer];
          prb         <= '0;
          prb_next    <= 9'd1;
          next_offset <= 32'd2;
          quad        <= '0;
          bank        <= read_buffer ? 8'h10 : 8'h01;
          row         <= '0;
          prb_bit     <= next_bit;
        end
        default: begin
          if (issue) begin
            bank <= {bank[6:0], bank[7]};
            if (|(bank & wrap_bank)) begin
              row <= row + 7'd1;
            end
            quad <= prb_end ? 2'd0 : quad + 2'd1;
            if (pass_end) begin
              state       <= IDLE;
              prb_next    <= '0;
              next_offset <= 32'd1;
              if (last_pass) begin
                second_pass <= 1'b0;
                read_buffer <= !read_buffer;
              end else begin
                second_pass <= 1'b1;
              end
            end else if (prb_end) begin
              prb         <= prb_next;
              prb_next    <= prb_next + 9'd1;
              next_offset <= {next_offset[30:0], next_offset[31]};
              prb_bit     <= next_bit;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue && !zero) begin
      read_row <= {read_buffer, row};
    end
  end

  // read edge stage: its bank select also drives the macro input mux
  logic load;
  logic pending_pop;
  logic pending_push;

  always_ff @(posedge clk) begin
    if (clear) begin
      stage_valid <= 1'b0;
      read_select <= '0;
    end else begin
      stage_valid <= issue;
      read_select <= (issue && !zero) ? bank : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage_last <= pass_end;
      stage_sym  <= symbol;
    end
  end

  // pending entries in a ring, so that ready only moves the read pointer
  logic [PENDING_DEPTH-1:0] pending_write_ptr;
  logic [PENDING_DEPTH-1:0] pending_read_ptr;
  logic                     head_last;
  logic [3:0]               head_sym;
  logic                     head_valid;

  assign pending_pop  = load;
  assign pending_push = stage_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      pending_valid     <= '0;
      pending_write_ptr <= PENDING_DEPTH'(1);
      pending_read_ptr  <= PENDING_DEPTH'(1);
    end else begin
      pending_valid <= (pending_valid & ~(pending_read_ptr & {PENDING_DEPTH{pending_pop}}))
                     | (pending_write_ptr & {PENDING_DEPTH{pending_push}});
      if (pending_push) begin
        pending_write_ptr <= {pending_write_ptr[PENDING_DEPTH-2:0], pending_write_ptr[PENDING_DEPTH-1]};
      end
      if (pending_pop) begin
        pending_read_ptr <= {pending_read_ptr[PENDING_DEPTH-2:0], pending_read_ptr[PENDING_DEPTH-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < PENDING_DEPTH; e++) begin
      if (pending_push && pending_write_ptr[e]) begin
        pending_bank[e] <= read_select;
        pending_last[e] <= stage_last;
        pending_sym[e]  <= stage_sym;
      end
    end
  end

  always_comb begin
    head_last = 1'b0;
    head_sym  = '0;
    for (int e = 0; e < PENDING_DEPTH; e++) begin
      head_last = head_last | (pending_last[e] & pending_read_ptr[e]);
      head_sym  = head_sym | (pending_sym[e] & {4{pending_read_ptr[e]}});
    end
  end

  assign head_valid = |(pending_valid & pending_read_ptr);

  // the head's bank select is registered a cycle ahead, from the entry that the read pointer
  // will show with this cycle's push in it. each of the four copies drives 32 bits of the
  // read mux, so the one-cycle bank read starts at a flop with a small load.
  localparam int SELECT_COPIES = 4;
  localparam int COPY_BITS = 128 / SELECT_COPIES;

  logic [7:0] bank_after [PENDING_DEPTH];
  logic [7:0] select_stay;
  logic [7:0] select_pop;
  logic [7:0] head_select [SELECT_COPIES];

  always_comb begin
    select_stay = '0;
    select_pop  = '0;
    for (int e = 0; e < PENDING_DEPTH; e++) begin
      bank_after[e] = (pending_push && pending_write_ptr[e]) ? read_select : pending_bank[e];
      select_stay   = select_stay | (bank_after[e] & {8{pending_read_ptr[e]}});
      select_pop    = select_pop | (bank_after[e] & {8{pending_read_ptr[(e + PENDING_DEPTH - 1) % PENDING_DEPTH]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < SELECT_COPIES; c++) begin
      head_select[c] <= pending_pop ? select_pop : select_stay;
    end
  end

  // readout register: macro output, 8:1 select and zero fill in one cycle
  logic [127:0] selected;

  always_comb begin
    selected = '0;
    for (int c = 0; c < SELECT_COPIES; c++) begin
      for (int x = 0; x < 8; x++) begin
        selected[COPY_BITS * c +: COPY_BITS] = selected[COPY_BITS * c +: COPY_BITS]
                                             | (bank_rdata[x][COPY_BITS * c +: COPY_BITS] & {COPY_BITS{head_select[c][x]}});
      end
    end
  end

  assign load = head_valid && (!ifft_valid || ifft_ready) && !bist_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ifft_valid <= 1'b0;
      ifft_last  <= 1'b0;
      ifft_sym   <= '0;
    end else if (load) begin
      ifft_valid <= 1'b1;
      ifft_last  <= head_last;
      ifft_sym   <= head_sym;
    end else if (ifft_ready) begin
      ifft_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      ifft_data <= selected;
    end
  end

endmodule
