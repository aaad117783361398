module sbr_ingress_writer (
  input  logic         clk,
  input  logic         rst_n,

  // C-plane packet beats
  input  logic         cp_valid,
  output logic         cp_ready,
  input  logic [63:0]  cp_data,
  input  logic         cp_last,

  // row valid lookup for stage 1
  input  logic         lookup_enable,
  input  logic         lookup_parity,
  input  logic [7:0]   lookup_row,
  output logic         lookup_hit,

  // section table
  output logic         desc_slot,
  output logic         desc_parity,
  output logic         desc_write,
  output logic [7:0]   desc_row,
  output logic [127:0] desc_wdata,

  // range-list table
  output logic         range_request,
  output logic         range_urgent,
  input  logic         range_grant,
  output logic [7:0]   range_row,
  output logic [63:0]  range_wdata,

  // table release
  input  logic         last_symbol_done,
  input  logic         last_symbol_parity,
  input  logic [1:0]   last_symbol_layer,
  output logic [1:0]   open_table,
  output logic [1:0]   table_busy,
  output logic         drop_dup,
  output logic         drop_bad
);

  typedef enum logic [3:0] {
    HEADER,
    OPEN,
    RBG_MASK,
    RANGE_LIST,
    DRAIN,
    DECIDE,
    WRITE,
    WAIT_FREE,
    REPLAY
  } writer_state_t;

  writer_state_t state;

  logic [1:0][255:0] row_valid;
  logic [1:0]        table_opened;
  logic [1:0][6:0]   table_slot;
  logic [1:0][3:0][3:0] ends_ahead;
  logic [1:0][7:0]   range_used;
  logic [1:0]        busy;
  logic [1:0]        passed;
  logic [1:0]        normalise;
  logic [1:0]        normalise_q;
  logic [1:0][3:0]   in_slot;
  logic              lookup_valid;
  logic              lookup_inside;
  logic [1:0][3:0][5:0] ends_sum;
  logic [5:0]        step_down;
  logic [1:0]        step_table;
  logic [6:0]        slot_step;
  logic              open_ready;

  // header fields
  logic [11:0]  head_sid;
  logic [1:0]   head_layer;
  logic [6:0]   head_slot;
  logic         head_parity;
  logic [3:0]   head_sym_first;
  logic [3:0]   head_sym_count;
  logic [4:0]   head_sym_end;
  logic [8:0]   head_prb_start;
  logic [8:0]   head_prb_count;
  logic [7:0]   head_comp;
  logic [1:0]   head_ext;
  logic         head_rep;
  logic [3:0]   head_range_count;
  logic         head_open;
  logic [7:0]   head_range_free;
  logic         head_bad;
  logic [6:0]   head_step;
  logic         head_late;

  // packet registers
  logic [11:0]  sid;
  logic [1:0]   layer;
  logic         parity;
  logic [3:0]   sym_first;
  logic [3:0]   sym_last;
  logic [8:0]   prb_start;
  logic [1:0]   ext;
  logic         rep;
  logic [27:0]  mask;
  logic [2:0]   code;
  logic [3:0]   range_count;
  logic [6:0]   range_ptr;
  logic [3:0]   range_index;
  logic [12:0]  total;
  logic         bad;
  logic         duplicate_seen;
  logic         opening;
  logic [6:0]   slot;
  logic [17:0]  held_range [15];
  logic         range_shift;
  logic         replay;
  logic [8:0]   range_start;
  logic [8:0]   range_size;

  logic         accept;
  logic [3:0]   range_wait;
  logic         read_parity;
  logic [7:0]   read_row;
  logic         read_valid;
  logic [4:0]   mask_weight;
  logic [8:0]   list_count;
  logic         list_last;

  assign head_sid         = cp_data[11:0];
  assign head_layer       = cp_data[13:12];
  assign head_slot        = cp_data[21:15];
  assign head_parity      = cp_data[14];
  assign head_sym_first   = cp_data[25:22];
  assign head_sym_count   = cp_data[29:26];
  assign head_prb_start   = cp_data[38:30];
  assign head_prb_count   = cp_data[47:39];
  assign head_comp        = cp_data[55:48];
  assign head_ext         = cp_data[57:56];
  assign head_rep         = cp_data[58];
  assign head_range_count = cp_data[62:59];

  assign head_sym_end    = {1'b0, head_sym_first} + {1'b0, head_sym_count};
  assign head_open       = !table_opened[head_parity] || table_slot[head_parity] != head_slot;
  assign head_range_free = head_open ? 8'd128 : 8'd128 - range_used[head_parity];

  // a packet for a slot behind the recorded one, or for one that every layer has ended
  assign head_step = head_slot - table_slot[head_parity];
  assign head_late = table_opened != 2'b00
                     && (head_step[6] || (head_step == 7'd0 && passed[head_parity]));

  assign head_bad = head_ext == 2'd3
                    || head_sym_count == 4'd0
                    || head_sym_end > 5'd14
                    || head_comp != 8'h91
                    || (head_ext == 2'd0 && head_prb_count == 9'd0)
                    || (head_ext == 2'd2 && (head_range_count == 4'd0
                                             || {4'd0, head_range_count} > head_range_free));

  // a table is busy while some layer has not passed the end of its slot
  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      passed[table_index]    = 1'b1;
      normalise[table_index] = table_opened != 2'b00 && !normalise_q[table_index]
                               && !(parity == 1'(table_index)
                                    && (state == DECIDE || state == WAIT_FREE || state == OPEN));
      for (int layer_index = 0; layer_index < 4; layer_index++) begin
        in_slot[table_index][layer_index] = ends_ahead[table_index][layer_index] == 4'd0;
        passed[table_index] = passed[table_index]
                              && !ends_ahead[table_index][layer_index][3]
                              && ends_ahead[table_index][layer_index] != 4'd0;
        normalise[table_index] = normalise[table_index]
                                 && !ends_ahead[table_index][layer_index][3]
                                 && ends_ahead[table_index][layer_index][2:1] != 2'b00;
      end
      busy[table_index] = !passed[table_index] && table_opened[table_index];
    end
  end

  // once every layer has ended the slot after the recorded one, the table moves on to it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normalise_q <= 2'b00;
    end else begin
      normalise_q <= normalise;
    end
  end

  always_comb begin
    case (state)
      HEADER:     cp_ready = 1'b1;
      RBG_MASK:   cp_ready = 1'b1;
      RANGE_LIST: cp_ready = !range_request;
      DRAIN:      cp_ready = 1'b1;
      default:    cp_ready = 1'b0;
    endcase
  end

  assign accept = cp_valid && cp_ready;

  always_comb begin
    mask_weight = 5'd0;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      mask_weight = mask_weight + {4'd0, cp_data[bit_index]};
    end
  end

  assign list_count = cp_data[17:9];
  assign list_last  = {1'b0, range_index} + 5'd1 == {1'b0, range_count};

  // packet parser
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
    end else begin
      case (state)
        HEADER: begin
          if (accept) begin
            if (cp_last) begin
              state <= DECIDE;
            end else begin
              case (head_ext)
                2'd1:    state <= RBG_MASK;
                2'd2:    state <= head_bad ? DRAIN : RANGE_LIST;
                default: state <= DRAIN;
              endcase
            end
          end
        end
        RBG_MASK: begin
          if (accept) begin
            state <= cp_last ? DECIDE : DRAIN;
          end
        end
        RANGE_LIST: begin
          if (accept) begin
            if (cp_last) begin
              state <= DECIDE;
            end else if (list_last) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (accept && cp_last) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (!range_request) begin
            state <= (opening && !bad) ? WAIT_FREE : WRITE;
          end
        end
        WAIT_FREE: begin
          if (open_ready) begin
            state <= OPEN;
          end
        end
        OPEN: begin
          state <= (ext == 2'd2) ? REPLAY : DECIDE;
        end
        REPLAY: begin
          if (range_index == range_count && !range_request) begin
            state <= DECIDE;
          end
        end
        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      HEADER: begin
        if (cp_valid) begin
          parity <= head_parity;
        end
        if (accept) begin
          sid         <= head_sid;
          layer       <= head_layer;
          slot        <= head_slot;
          opening     <= head_open;
          sym_first   <= head_sym_first;
          sym_last    <= 4'(head_sym_end - 5'd1);
          prb_start   <= head_prb_start;
          ext         <= head_ext;
          rep         <= head_rep;
          range_count <= head_range_count;
          range_ptr   <= head_open ? 7'd0 : range_used[head_parity][6:0];
          range_index <= 4'd0;
          total       <= (head_ext == 2'd0) ? {4'd0, head_prb_count} : 13'd0;
          bad         <= head_bad || head_late || (cp_last != (head_ext == 2'd0));
        end
      end
      RBG_MASK: begin
        if (accept) begin
          mask  <= cp_data[27:0];
          code  <= cp_data[30:28];
          total <= 13'({8'd0, mask_weight} << cp_data[30:28]);
          bad   <= bad || cp_data[30:28] > 3'd4 || cp_data[27:0] == 28'd0 || !cp_last;
        end
      end
      RANGE_LIST: begin
        if (accept) begin
          range_index <= range_index + 4'd1;
          total       <= total + {4'd0, list_count};
          bad         <= bad || list_count == 9'd0 || (cp_last != list_last);
        end
      end
      DRAIN: begin
        if (accept) begin
          bad <= 1'b1;
        end
      end
      WAIT_FREE: begin
        if (ext == 2'd2 && range_index != 4'd15) begin
          range_index <= range_index + 4'd1;
        end
      end
      OPEN: begin
        opening <= 1'b0;
        if (ext == 2'd2) begin
          range_index <= 4'd0;
          total       <= 13'd0;
        end
      end
      REPLAY: begin
        if (range_index != range_count && (!range_request || range_grant)) begin
          range_index <= range_index + 4'd1;
          total       <= total + {4'd0, range_size};
        end
      end
      default: begin
      end
    endcase
  end

  // range entries wait for a cycle the stage-2 prefetch leaves free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_request <= 1'b0;
    end else if (state == RANGE_LIST && accept && !bad && !opening && list_count != 9'd0) begin
      range_request <= 1'b1;
    end else if (state == REPLAY && range_index != range_count && (!range_request || range_grant)) begin
      range_request <= 1'b1;
    end else if (range_grant) begin
      range_request <= 1'b0;
    end
  end

  // a range entry that has waited 15 cycles holds stage 2 for one cycle to get the table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_wait <= 4'd0;
    end else if (!range_request || range_grant) begin
      range_wait <= 4'd0;
    end else if (!range_urgent) begin
      range_wait <= range_wait + 4'd1;
    end
  end

  assign range_urgent = range_wait == 4'd15;

  // the ranges of a packet that opens a table wait here until the old slot is done with its
  // rows; they shift towards entry 0 while the table is busy, so the replay reads entry 0 alone
  assign range_shift = (state == RANGE_LIST && accept)
                       || (state == WAIT_FREE && ext == 2'd2 && range_index != 4'd15)
                       || (state == REPLAY && range_index != range_count
                           && (!range_request || range_grant));

  always_ff @(posedge clk) begin
    if (range_shift) begin
      for (int entry = 0; entry < 14; entry++) begin
        held_range[entry] <= held_range[entry + 1];
      end
      held_range[14] <= cp_data[17:0];
    end
  end

  // a registered copy of the replay state selects the range source, for the adders' sake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay <= 1'b0;
    end else begin
      replay <= (state == OPEN && ext == 2'd2)
                || (state == REPLAY && !(range_index == range_count && !range_request));
    end
  end

  assign range_start = replay ? held_range[0][8:0] : cp_data[8:0];
  assign range_size  = replay ? held_range[0][17:9] : list_count;

  always_ff @(posedge clk) begin
    if ((state == RANGE_LIST && accept) || (state == REPLAY && (!range_request || range_grant))) begin
      range_row   <= {parity, 7'(range_ptr + {3'd0, range_index})};
      range_wdata <= {24'd0, 13'(total + {4'd0, range_size}), total[8:0], range_size, range_start};
    end
  end

  // descriptor write: the decision cycle reads the row's valid flop, the next one writes. the
  // first decision of a packet that opens a table leaves the read port to the lookups, because
  // the packet passes DECIDE again after the opening and reads the cleared row then
  assign desc_slot   = state == DECIDE && !range_request && !opening;
  assign read_parity = desc_slot ? parity : lookup_parity;
  assign read_row    = desc_slot ? desc_row : lookup_row;
  assign read_valid  = row_valid[read_parity][read_row];

  always_ff @(posedge clk) begin
    if (desc_slot) begin
      duplicate_seen <= read_valid;
    end
  end

  assign desc_parity = parity;
  assign desc_write  = state == WRITE && !bad && !duplicate_seen;
  assign desc_row    = {layer, sid[5:0]};
  assign desc_wdata  = {51'd0, total, range_ptr, code, mask, rep, ext, prb_start,
                        sym_last, sym_first, sid[11:6]};

  // parity slots that an opening moves the table past, from the first opening on; the step
  // is registered, negated, in the cycle before the opening to keep it off the counters' path
  assign slot_step  = slot - table_slot[parity];
  assign open_ready = state == WAIT_FREE && !busy[parity] && (ext != 2'd2 || range_index == 4'd15);

  always_ff @(posedge clk) begin
    if (table_opened == 2'b00) begin
      step_down <= 6'd0;
    end else if (slot_step > 7'd15) begin
      step_down <= -6'd15;
    end else begin
      step_down <= -{2'd0, slot_step[3:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_table <= 2'b00;
    end else begin
      step_table <= 2'b00;
      step_table[parity] <= open_ready;
    end
  end

  // ends of symbol 13 passed, less the slots that the table has moved past, saturating at -8 and 7
  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int layer_index = 0; layer_index < 4; layer_index++) begin
        ends_sum[table_index][layer_index] = {{2{ends_ahead[table_index][layer_index][3]}},
                                              ends_ahead[table_index][layer_index]}
                                             + (step_table[table_index] ? step_down
                                                                        : {6{normalise_q[table_index]}})
                                             + {5'd0, last_symbol_done
                                                      && last_symbol_parity == 1'(table_index)
                                                      && last_symbol_layer == 2'(layer_index)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ends_ahead <= '0;
    end else begin
      for (int table_index = 0; table_index < 2; table_index++) begin
        for (int layer_index = 0; layer_index < 4; layer_index++) begin
          if (ends_sum[table_index][layer_index][5] && ends_sum[table_index][layer_index][4:3] != 2'b11) begin
            ends_ahead[table_index][layer_index] <= 4'b1000;
          end else if (!ends_sum[table_index][layer_index][5] && ends_sum[table_index][layer_index][4:3] != 2'b00) begin
            ends_ahead[table_index][layer_index] <= 4'b0111;
          end else begin
            ends_ahead[table_index][layer_index] <= ends_sum[table_index][layer_index][3:0];
          end
        end
      end
    end
  end

  // tables, valid flops and range allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid    <= '0;
      table_opened <= 2'b00;
      range_used   <= '0;
    end else begin
      if (desc_write) begin
        row_valid[parity][desc_row] <= 1'b1;
        if (ext == 2'd2) begin
          range_used[parity] <= range_used[parity] + {4'd0, range_count};
        end
      end
      if (state == OPEN) begin
        row_valid[parity]    <= '0;
        table_opened[parity] <= 1'b1;
        range_used[parity]   <= 8'd0;
      end
    end
  end

  // the first opening also places the other parity's first slot, the one after it
  always_ff @(posedge clk) begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      if (normalise_q[table_index]) begin
        table_slot[table_index] <= table_slot[table_index] + 7'd1;
      end
    end
    if (state == OPEN) begin
      table_slot[parity] <= slot;
      if (table_opened == 2'b00) begin
        table_slot[!parity] <= slot + {6'd0, parity};
      end
    end
  end

  always_comb begin
    open_table = 2'b00;
    open_table[parity] = state == OPEN;
  end

  // a lookup hits only while its layer is inside the slot that the table holds
  always_ff @(posedge clk) begin
    if (lookup_enable) begin
      lookup_valid  <= read_valid;
      lookup_inside <= in_slot[lookup_parity][lookup_row[7:6]];
    end
  end

  assign lookup_hit = lookup_valid && lookup_inside;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_busy <= 2'b00;
      drop_dup   <= 1'b0;
      drop_bad   <= 1'b0;
    end else begin
      table_busy <= busy;
      drop_dup   <= state == WRITE && !bad && duplicate_seen;
      drop_bad   <= state == WRITE && bad;
    end
  end

endmodule
