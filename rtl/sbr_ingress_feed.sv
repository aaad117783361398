module sbr_ingress_feed (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [8:0]   cfg_num_prb,

  // stage 4
  input  logic         s4_valid,
  input  logic [1:0]   s4_layer,
  input  logic         s4_parity,
  input  logic [3:0]   s4_sym,
  input  logic         s4_eos,
  input  logic         s4_marker,
  input  logic         s4_rep,
  input  logic         s4_nodesc,
  input  logic         s4_range,
  input  logic [8:0]   s4_base,
  input  logic [8:0]   s4_offset,
  input  logic [219:0] s4_data,
  output logic         advance,

  // feed register
  output logic [3:0]   feed_valid,
  output logic [383:0] feed_data,
  output logic [3:0]   feed_sym,
  output logic [8:0]   feed_addr,
  output logic         feed_rep,
  output logic         feed_eos,
  output logic         feed_marker,
  input  logic [3:0]   feed_credit,

  // events
  output logic [3:0]   drop_event,
  output logic         last_symbol_done,
  output logic         last_symbol_parity,
  output logic [1:0]   last_symbol_layer
);

  logic         s5_valid;
  logic [1:0]   s5_layer;
  logic         s5_parity;
  logic [3:0]   s5_sym;
  logic         s5_eos;
  logic         s5_marker;
  logic         s5_rep;
  logic         s5_nodesc;
  logic         s5_range;
  logic         s5_addr_bad;
  logic         s5_copy;
  logic         s5_dropped;
  logic         s5_to_feed;
  logic [8:0]   s5_addr;
  logic [219:0] s5_data;

  logic [9:0]   address;
  logic         addr_bad;
  logic         copy_hit;
  logic         dropped;
  logic         copy_set;
  logic         copy_clear;
  logic         next_copy_valid;
  logic [3:0]   next_copy_sym;
  logic         leave;
  logic         send;
  logic [3:0]   credit_ok;
  logic [3:0]   send_layer;

  logic [3:0]   copy_valid;
  logic [3:0]   copy_sym [4];

  logic [2:0]   credit_count [4];
  logic [383:0] decompressed;

  // address and range check
  assign address  = {1'b0, s4_base} + {1'b0, s4_offset};
  assign addr_bad = !s4_marker && !s4_nodesc && !s4_range && (address >= {1'b0, cfg_num_prb});

  // copy symbol as the beat in stage 5 leaves it
  assign copy_set   = s5_valid && !s5_dropped && !s5_marker && s5_rep;
  assign copy_clear = s5_valid && s5_eos && copy_valid[s5_layer] && s5_sym == copy_sym[s5_layer];

  always_comb begin
    next_copy_valid = copy_valid[s4_layer];
    next_copy_sym   = copy_sym[s4_layer];
    if (s5_layer == s4_layer && copy_set) begin
      next_copy_valid = 1'b1;
      next_copy_sym   = (s5_sym == 4'd13) ? 4'd0 : s5_sym + 4'd1;
    end else if (s5_layer == s4_layer && copy_clear) begin
      next_copy_valid = 1'b0;
    end
  end

  assign copy_hit = !s4_marker && !s4_nodesc && !s4_range && !addr_bad
                    && next_copy_valid && s4_sym == next_copy_sym;
  assign dropped  = s4_nodesc || s4_range || addr_bad || copy_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else if (advance) begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s4_valid) begin
      s5_layer    <= s4_layer;
      s5_parity   <= s4_parity;
      s5_sym      <= s4_sym;
      s5_eos      <= s4_eos || s4_marker;
      s5_marker   <= s4_marker;
      s5_rep      <= s4_rep;
      s5_nodesc   <= s4_nodesc;
      s5_range    <= s4_range;
      s5_addr_bad <= addr_bad;
      s5_copy     <= copy_hit;
      s5_dropped  <= dropped;
      s5_to_feed  <= !dropped || s4_eos || s4_marker;
      s5_addr     <= address[8:0];
      s5_data     <= s4_data;
    end
  end

  // credit check
  assign advance = !(s5_valid && s5_to_feed && !credit_ok[s5_layer]);
  assign leave   = s5_valid && advance;
  assign send    = leave && s5_to_feed;

  always_comb begin
    send_layer = 4'b0000;
    send_layer[s5_layer] = send;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 4'b0000;
    end else if (leave) begin
      if (copy_set) begin
        copy_valid[s5_layer] <= 1'b1;
      end else if (copy_clear) begin
        copy_valid[s5_layer] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (leave && copy_set) begin
      copy_sym[s5_layer] <= (s5_sym == 4'd13) ? 4'd0 : s5_sym + 4'd1;
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int layer = 0; layer < 4; layer++) begin
        credit_count[layer] <= 3'd0;
        credit_ok[layer]    <= 1'b0;
      end
    end else begin
      for (int layer = 0; layer < 4; layer++) begin
        credit_count[layer] <= credit_count[layer] + {2'b00, feed_credit[layer]}
                               - {2'b00, send_layer[layer]};
        credit_ok[layer]    <= (credit_count[layer] + {2'b00, feed_credit[layer]}
                                - {2'b00, send_layer[layer]}) != 3'd0;
      end
    end
  end

  // feed register
  sbr_ingress_decomp u_decomp (
    .beat (s5_data),
    .prb  (decompressed)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 4'b0000;
    end else begin
      feed_valid <= send_layer;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      feed_data   <= decompressed;
      feed_sym    <= s5_sym;
      feed_addr   <= s5_addr;
      feed_rep    <= s5_rep && !s5_dropped && !s5_marker;
      feed_eos    <= s5_eos;
      feed_marker <= s5_marker || s5_dropped;
    end
  end

  // drop counters and table release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_event         <= 4'b0000;
      last_symbol_done   <= 1'b0;
      last_symbol_parity <= 1'b0;
      last_symbol_layer  <= 2'd0;
    end else begin
      drop_event[0]      <= leave && s5_nodesc;
      drop_event[1]      <= leave && s5_range;
      drop_event[2]      <= leave && s5_addr_bad;
      drop_event[3]      <= leave && s5_copy;
      last_symbol_done   <= send && s5_eos && (s5_sym == 4'd13);
      last_symbol_parity <= s5_parity;
      last_symbol_layer  <= s5_layer;
    end
  end

endmodule
