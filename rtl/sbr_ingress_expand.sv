module sbr_ingress_expand (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic         advance,
  input  logic [1:0]   open_table,

  // stage 2 beat and descriptor
  input  logic         s2_valid,
  input  logic [1:0]   s2_layer,
  input  logic         s2_parity,
  input  logic [3:0]   s2_sym,
  input  logic [5:0]   s2_row,
  input  logic [8:0]   s2_index,
  input  logic         s2_eos,
  input  logic         s2_marker,
  input  logic         s2_nodesc,
  input  logic         s2_range,
  input  logic [8:0]   s2_start,
  input  logic [1:0]   s2_ext,
  input  logic         s2_rep,
  input  logic [27:0]  s2_mask,
  input  logic [2:0]   s2_code,
  input  logic [6:0]   s2_range_ptr,
  output logic [7:0]   prefetch_row,

  // range table
  input  logic [39:0]  range_entry,
  output logic         walk_read,
  output logic [7:0]   walk_row,
  output logic         busy,
  output logic         s3_leave,

  // stage 4
  output logic         s4_valid,
  output logic [1:0]   s4_layer,
  output logic         s4_parity,
  output logic [3:0]   s4_sym,
  output logic         s4_eos,
  output logic         s4_marker,
  output logic         s4_rep,
  output logic         s4_nodesc,
  output logic         s4_range,
  output logic [8:0]   s4_base,
  output logic [8:0]   s4_offset
);

  // stage 3 register
  logic         s3_valid;
  logic [1:0]   s3_layer;
  logic         s3_parity;
  logic [3:0]   s3_sym;
  logic [5:0]   s3_row;
  logic [8:0]   s3_index;
  logic         s3_first;
  logic         s3_follows;
  logic         s3_eos;
  logic         s3_marker;
  logic         s3_nodesc;
  logic         s3_range;
  logic [8:0]   s3_start;
  logic [1:0]   s3_ext;
  logic         s3_rep;
  logic [27:0]  s3_mask;
  logic [2:0]   s3_code;
  logic [6:0]   s3_range_ptr;

  // per-layer expansion state
  logic [3:0]         st_valid;
  logic [3:0]         st_parity;
  logic [3:0][5:0]    st_row;
  logic [3:0][8:0]    st_next_index;
  logic [3:0][8:0]    st_run;
  logic [3:0][8:0]    st_offset;
  logic [3:0][8:0]    st_left;
  logic [3:0][4:0]    st_bit;
  logic [3:0][6:0]    st_range_row;

  // re-derivation walk
  logic         walking;
  logic         resolved;
  logic [27:0]  walk_mask;
  logic [4:0]   walk_count;
  logic [6:0]   walk_position;
  logic [8:0]   resolved_base;
  logic [8:0]   resolved_offset;

  logic [8:0]   range_start;
  logic [8:0]   range_count;
  logic [8:0]   range_base;
  logic [12:0]  range_end;

  logic         active;
  logic         is_rbg;
  logic         is_list;
  logic         s2_same_layer;
  logic         s2_follows;
  logic         need_walk;
  logic         walk_found;
  logic         new_run;
  logic [8:0]   group_mask;
  logic [27:0]  search;
  logic [4:0]   first_bit;
  logic [27:0]  search_rest;
  logic [8:0]   group_run;
  logic [8:0]   next_run;
  logic [8:0]   next_offset;
  logic [8:0]   next_left;
  logic [4:0]   next_bit;
  logic [27:0]  above_bit;
  logic [6:0]   next_range_row;
  logic [8:0]   out_base;
  logic [8:0]   out_offset;
  logic         update;
  logic         leave;
  logic [6:0]   range_after;

  assign range_start = range_entry[8:0];
  assign range_count = range_entry[17:9];
  assign range_base  = range_entry[26:18];
  assign range_end   = range_entry[39:27];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (load) begin
      s3_valid <= s2_valid;
    end else if (leave) begin
      s3_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load && s2_valid) begin
      s3_layer     <= s2_layer;
      s3_parity    <= s2_parity;
      s3_sym       <= s2_sym;
      s3_row       <= s2_row;
      s3_index     <= s2_index;
      s3_first     <= s2_index == 9'd0;
      s3_follows   <= s2_follows;
      s3_eos       <= s2_eos;
      s3_marker    <= s2_marker;
      s3_nodesc    <= s2_nodesc;
      s3_range     <= s2_range;
      s3_start     <= s2_start;
      s3_ext       <= s2_ext;
      s3_rep       <= s2_rep;
      s3_mask      <= s2_mask;
      s3_code      <= s2_code;
      s3_range_ptr <= s2_range_ptr;
    end
  end

  // section match, taken against the state that the beat in stage 3 leaves behind
  assign active        = s3_valid && !s3_marker && !s3_nodesc && !s3_range;
  assign is_rbg        = s3_ext == 2'd1;
  assign is_list       = s3_ext == 2'd2;
  assign s2_same_layer = active && (is_rbg || is_list) && !resolved && s3_layer == s2_layer;

  always_comb begin
    if (s2_same_layer) begin
      s2_follows = s3_parity == s2_parity && s3_row == s2_row && s3_index + 9'd1 == s2_index;
    end else begin
      s2_follows = st_valid[s2_layer] && st_parity[s2_layer] == s2_parity
                   && st_row[s2_layer] == s2_row && st_next_index[s2_layer] == s2_index;
    end
  end

  assign need_walk = active && (is_rbg || is_list) && !s3_first && !s3_follows && !resolved;
  assign busy      = s3_valid && (walking || need_walk);
  assign leave     = s3_valid && advance && !busy;
  assign s3_leave  = leave;

  // next set bit of the RBG mask
  assign group_mask = 9'((10'd1 << s3_code) - 10'd1);
  assign above_bit  = 28'hfffffff << (st_bit[s3_layer] + 5'd1);
  assign search     = walking ? walk_mask : (s3_first ? s3_mask : s3_mask & above_bit);

  always_comb begin
    first_bit = 5'd0;
    for (int bit_index = 27; bit_index >= 0; bit_index--) begin
      if (search[bit_index]) begin
        first_bit = 5'(bit_index);
      end
    end
  end

  assign search_rest = search & (search - 28'd1);
  assign group_run   = 9'({4'd0, first_bit} << s3_code);

  // step to the next allocated PRB, or load the position found by the walk
  assign new_run    = s3_first || st_left[s3_layer] == 9'd0;
  assign walk_found = walking && (is_rbg ? walk_count == 5'd0 : {4'd0, s3_index} < range_end);

  always_comb begin
    next_run         = st_run[s3_layer];
    next_offset      = st_offset[s3_layer] + 9'd1;
    next_left        = st_left[s3_layer] - 9'd1;
    next_bit         = st_bit[s3_layer];
    next_range_row   = st_range_row[s3_layer];
    if (walking) begin
      if (is_rbg) begin
        next_run    = group_run;
        next_offset = s3_index & group_mask;
        next_left   = group_mask - (s3_index & group_mask);
        next_bit    = first_bit;
      end else begin
        next_run         = range_start;
        next_offset      = 9'(s3_index - range_base);
        next_left        = 9'(range_end - {4'd0, s3_index} - 13'd1);
        next_range_row   = walk_position;
      end
    end else if (new_run) begin
      next_offset = 9'd0;
      if (is_rbg) begin
        next_run  = group_run;
        next_left = group_mask;
        next_bit  = first_bit;
      end else begin
        next_run         = range_start;
        next_left        = range_count - 9'd1;
        next_range_row   = s3_first ? s3_range_ptr : st_range_row[s3_layer] + 7'd1;
      end
    end
  end

  always_comb begin
    if (resolved) begin
      out_base   = resolved_base;
      out_offset = resolved_offset;
    end else if (is_list) begin
      out_base   = next_run;
      out_offset = next_offset;
    end else if (is_rbg) begin
      out_base   = s3_start;
      out_offset = next_run | next_offset;
    end else begin
      out_base   = s3_start;
      out_offset = s3_index;
    end
  end

  // layer state
  assign update = (leave && active && (is_rbg || is_list) && !resolved) || walk_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid <= 4'b0000;
    end else begin
      if (update) begin
        st_valid[s3_layer] <= 1'b1;
      end
      for (int layer = 0; layer < 4; layer++) begin
        if (st_valid[layer] && open_table[st_parity[layer]]) begin
          st_valid[layer] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      st_parity[s3_layer]      <= s3_parity;
      st_row[s3_layer]         <= s3_row;
      st_next_index[s3_layer]  <= s3_index + 9'd1;
      st_run[s3_layer]         <= next_run;
      st_offset[s3_layer]      <= next_offset;
      st_left[s3_layer]        <= next_left;
      st_bit[s3_layer]         <= next_bit;
      st_range_row[s3_layer]   <= next_range_row;
    end
  end

  // walk from the section start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking  <= 1'b0;
      resolved <= 1'b0;
    end else begin
      if (load || leave) begin
        resolved <= 1'b0;
      end else if (walk_found) begin
        resolved <= 1'b1;
      end
      if (walk_found) begin
        walking <= 1'b0;
      end else if (need_walk && !walking) begin
        walking <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (need_walk && !walking) begin
      walk_mask  <= s3_mask;
      walk_count <= 5'(s3_index >> s3_code);
      walk_position <= s3_range_ptr;
    end else if (walking && !walk_found) begin
      walk_mask  <= search_rest;
      walk_count <= walk_count - 5'd1;
      walk_position <= walk_position + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_found) begin
      resolved_base   <= is_list ? next_run : s3_start;
      resolved_offset <= is_list ? next_offset : (next_run | next_offset);
    end
  end

  assign walk_read = is_list && ((need_walk && !walking) || (walking && !walk_found));
  assign walk_row  = {s3_parity, walking ? walk_position + 7'd1 : s3_range_ptr};

  // range prefetch for the beat in stage 2
  always_comb begin
    range_after = st_range_row[s2_layer];
    if (leave && active && is_list && !resolved && s3_layer == s2_layer) begin
      range_after = next_range_row;
    end
  end

  // the first beat of a section reads the list head straight from the descriptor
  assign prefetch_row = {s2_parity, (s2_index == 9'd0) ? s2_range_ptr : range_after + 7'd1};

  // stage 4 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_valid && !busy;
    end
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      s4_layer  <= s3_layer;
      s4_parity <= s3_parity;
      s4_sym    <= s3_sym;
      s4_eos    <= s3_eos;
      s4_marker <= s3_marker;
      s4_rep    <= s3_rep;
      s4_nodesc <= s3_nodesc;
      s4_range  <= s3_range;
      s4_base   <= out_base;
      s4_offset <= out_offset;
    end
  end

endmodule
