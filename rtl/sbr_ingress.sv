module sbr_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cp_tvalid,
  output logic         cp_tready,
  input  logic [63:0]  cp_tdata,
  input  logic         cp_tlast,
  input  logic         up_tvalid,
  output logic         up_tready,
  input  logic [255:0] up_tdata,
  input  logic [29:0]  up_tuser,
  input  logic [8:0]   cfg_num_prb,
  input  logic         bist_mode,
  output logic [1:0]   table_busy,
  output logic [5:0]   drop_event,
  output logic [3:0]   feed_valid,
  output logic [383:0] feed_data,
  output logic [3:0]   feed_sym,
  output logic [8:0]   feed_addr,
  output logic         feed_rep,
  output logic         feed_eos,
  output logic         feed_marker,
  input  logic [3:0]   feed_credit,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [383:0] bist_rdata
);

  logic         bist_hold;
  logic         logic_rst_n;

  logic         s1_valid;
  logic         s1_ready;
  logic [249:0] s1_bus;
  logic [1:0]   s1_layer;
  logic         s1_parity;
  logic [5:0]   s1_sid;
  logic         s1_marker;
  logic         s1_move;
  logic         lookup;
  logic [7:0]   lookup_row;

  logic         s2_valid;
  logic [29:0]  s2_user;
  logic [219:0] s2_data;
  logic [1:0]   s2_layer;
  logic         s2_parity;
  logic [3:0]   s2_sym;
  logic [11:0]  s2_sid;
  logic [8:0]   s2_index;
  logic         s2_eos;
  logic         s2_marker;
  logic [127:0] s2_desc;
  logic         s2_hit;
  logic         s2_nodesc;
  logic         s2_range;

  logic [219:0] s3_data;
  logic         s3_leave;
  logic [219:0] s4_data;

  logic         cp_valid;
  logic         cp_ready;
  logic [64:0]  cp_bus;

  logic         desc_slot;
  logic         desc_parity;
  logic         desc_write;
  logic [7:0]   desc_row;
  logic [127:0] desc_wdata;
  logic         desc_conflict;
  logic [1:0]   table_ce;
  logic [1:0]   table_we;
  logic [7:0]   table_addr [2];
  logic [127:0] table_rdata [2];

  logic         range_request;
  logic         range_urgent;
  logic         range_grant;
  logic [7:0]   range_row;
  logic [63:0]  range_wdata;
  logic         prefetch;
  logic [7:0]   prefetch_row;
  logic         walk_read;
  logic [7:0]   walk_row;
  logic         range_ce;
  logic [7:0]   range_addr;
  logic [63:0]  range_rdata;

  logic [1:0]   open_table;
  logic         busy;
  logic         advance;
  logic         load;

  logic         s4_valid;
  logic [1:0]   s4_layer;
  logic         s4_parity;
  logic [3:0]   s4_sym;
  logic         s4_eos;
  logic         s4_marker;
  logic         s4_rep;
  logic         s4_nodesc;
  logic         s4_range;
  logic [8:0]   s4_base;
  logic [8:0]   s4_offset;

  logic         last_symbol_done;
  logic         last_symbol_parity;
  logic [1:0]   last_symbol_layer;
  logic         drop_dup;
  logic         drop_bad;
  logic [3:0]   drop_plane;

  logic         unused;

  // BIST select holds the ingress and its credits in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_hold <= 1'b0;
    end else begin
      bist_hold <= bist_mode;
    end
  end

  assign logic_rst_n = rst_n && !bist_hold;

  // port registers
  sbr_skid #(.WIDTH(250)) u_up_skid (
    .clk       (clk),
    .rst_n     (logic_rst_n),
    .in_valid  (up_tvalid),
    .in_ready  (up_tready),
    .in_data   ({up_tuser, up_tdata[219:0]}),
    .out_valid (s1_valid),
    .out_ready (s1_ready),
    .out_data  (s1_bus)
  );

  sbr_skid #(.WIDTH(65)) u_cp_skid (
    .clk       (clk),
    .rst_n     (logic_rst_n),
    .in_valid  (cp_tvalid),
    .in_ready  (cp_tready),
    .in_data   ({cp_tlast, cp_tdata}),
    .out_valid (cp_valid),
    .out_ready (cp_ready),
    .out_data  (cp_bus)
  );

  // stage 1: section lookup
  assign s1_layer   = s1_bus[221:220];
  assign s1_parity  = s1_bus[222];
  assign s1_sid     = s1_bus[232:227];
  assign s1_marker  = s1_bus[249];
  assign lookup_row = {s1_layer, s1_sid};

  // the writer's decision cycle owns the valid flops' read port and its write cycle the table
  assign desc_conflict = s1_valid && !s1_marker && (desc_slot || (desc_write && s1_parity == desc_parity));
  assign load          = advance && !busy && !range_urgent;
  assign s1_ready      = load && !desc_conflict;
  assign s1_move       = s1_valid && s1_ready;
  assign lookup        = s1_move && !s1_marker;

  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      table_we[table_index]   = desc_write && desc_parity == 1'(table_index);
      table_ce[table_index]   = table_we[table_index] || (lookup && s1_parity == 1'(table_index));
      table_addr[table_index] = table_we[table_index] ? desc_row : lookup_row;
    end
  end

  sbr_sram_256x128 u_table0 (
    .clk        (clk),
    .ce         (table_ce[0]),
    .we         (table_we[0]),
    .addr       (table_addr[0]),
    .wdata      (desc_wdata),
    .rdata      (table_rdata[0]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sbr_sram_256x128 u_table1 (
    .clk        (clk),
    .ce         (table_ce[1]),
    .we         (table_we[1]),
    .addr       (table_addr[1]),
    .wdata      (desc_wdata),
    .rdata      (table_rdata[1]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // stage 2: descriptor checks and range prefetch
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      s2_valid <= 1'b0;
    end else if (load) begin
      s2_valid <= s1_valid && !desc_conflict;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_move) begin
      s2_user <= s1_bus[249:220];
      s2_data <= s1_bus[219:0];
    end
  end

  assign s2_layer  = s2_user[1:0];
  assign s2_parity = s2_user[2];
  assign s2_sym    = s2_user[6:3];
  assign s2_sid    = s2_user[18:7];
  assign s2_index  = s2_user[27:19];
  assign s2_eos    = s2_user[28];
  assign s2_marker = s2_user[29];
  assign s2_desc   = s2_parity ? table_rdata[1] : table_rdata[0];

  assign s2_nodesc = !s2_marker && (!s2_hit
                                    || s2_desc[5:0] != s2_sid[11:6]
                                    || s2_sym < s2_desc[9:6]
                                    || s2_sym > s2_desc[13:10]);
  assign s2_range  = !s2_marker && !s2_nodesc && {4'd0, s2_index} >= s2_desc[76:64];

  assign prefetch    = s2_valid && !s2_marker && s2_desc[24:23] == 2'd2 && load;
  assign range_grant = range_request && !prefetch && !walk_read;
  assign range_ce    = prefetch || walk_read || range_grant;
  assign range_addr  = walk_read ? walk_row : (prefetch ? prefetch_row : range_row);

  sbr_sram_256x64 u_range (
    .clk        (clk),
    .ce         (range_ce),
    .we         (range_grant),
    .addr       (range_addr),
    .wdata      (range_wdata),
    .rdata      (range_rdata),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata[63:0])
  );

  // C-plane writer
  sbr_ingress_writer u_writer (
    .clk                (clk),
    .rst_n              (logic_rst_n),
    .cp_valid           (cp_valid),
    .cp_ready           (cp_ready),
    .cp_data            (cp_bus[63:0]),
    .cp_last            (cp_bus[64]),
    .lookup_enable      (lookup),
    .lookup_parity      (s1_parity),
    .lookup_row         (lookup_row),
    .lookup_hit         (s2_hit),
    .desc_slot          (desc_slot),
    .desc_parity        (desc_parity),
    .desc_write         (desc_write),
    .desc_row           (desc_row),
    .desc_wdata         (desc_wdata),
    .range_request      (range_request),
    .range_urgent       (range_urgent),
    .range_grant        (range_grant),
    .range_row          (range_row),
    .range_wdata        (range_wdata),
    .last_symbol_done   (last_symbol_done),
    .last_symbol_parity (last_symbol_parity),
    .last_symbol_layer  (last_symbol_layer),
    .open_table         (open_table),
    .table_busy         (table_busy),
    .drop_dup           (drop_dup),
    .drop_bad           (drop_bad)
  );

  // stage 3: mask expansion
  sbr_ingress_expand u_expand (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .load         (load),
    .advance      (advance),
    .open_table   (open_table),
    .s2_valid     (s2_valid),
    .s2_layer     (s2_layer),
    .s2_parity    (s2_parity),
    .s2_sym       (s2_sym),
    .s2_row       (s2_sid[5:0]),
    .s2_index     (s2_index),
    .s2_eos       (s2_eos),
    .s2_marker    (s2_marker),
    .s2_nodesc    (s2_nodesc),
    .s2_range     (s2_range),
    .s2_start     (s2_desc[22:14]),
    .s2_ext       (s2_desc[24:23]),
    .s2_rep       (s2_desc[25]),
    .s2_mask      (s2_desc[53:26]),
    .s2_code      (s2_desc[56:54]),
    .s2_range_ptr (s2_desc[63:57]),
    .prefetch_row (prefetch_row),
    .range_entry  (range_rdata[39:0]),
    .walk_read    (walk_read),
    .walk_row     (walk_row),
    .busy         (busy),
    .s3_leave     (s3_leave),
    .s4_valid     (s4_valid),
    .s4_layer     (s4_layer),
    .s4_parity    (s4_parity),
    .s4_sym       (s4_sym),
    .s4_eos       (s4_eos),
    .s4_marker    (s4_marker),
    .s4_rep       (s4_rep),
    .s4_nodesc    (s4_nodesc),
    .s4_range     (s4_range),
    .s4_base      (s4_base),
    .s4_offset    (s4_offset)
  );

  always_ff @(posedge clk) begin
    if (load && s2_valid) begin
      s3_data <= s2_data;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_leave) begin
      s4_data <= s3_data;
    end
  end

  // stages 4 to 6: address, decompression, credits and feed
  sbr_ingress_feed u_feed (
    .clk                (clk),
    .rst_n              (logic_rst_n),
    .cfg_num_prb        (cfg_num_prb),
    .s4_valid           (s4_valid),
    .s4_layer           (s4_layer),
    .s4_parity          (s4_parity),
    .s4_sym             (s4_sym),
    .s4_eos             (s4_eos),
    .s4_marker          (s4_marker),
    .s4_rep             (s4_rep),
    .s4_nodesc          (s4_nodesc),
    .s4_range           (s4_range),
    .s4_base            (s4_base),
    .s4_offset          (s4_offset),
    .s4_data            (s4_data),
    .advance            (advance),
    .feed_valid         (feed_valid),
    .feed_data          (feed_data),
    .feed_sym           (feed_sym),
    .feed_addr          (feed_addr),
    .feed_rep           (feed_rep),
    .feed_eos           (feed_eos),
    .feed_marker        (feed_marker),
    .feed_credit        (feed_credit),
    .drop_event         (drop_plane),
    .last_symbol_done   (last_symbol_done),
    .last_symbol_parity (last_symbol_parity),
    .last_symbol_layer  (last_symbol_layer)
  );

  assign drop_event = {drop_plane, drop_bad, drop_dup};
  assign bist_rdata = {64'd0, range_rdata, table_rdata[1], table_rdata[0]};

  // bits of the beat and the table rows that carry nothing
  assign unused = ^{up_tdata[255:220], s2_desc[127:77], range_rdata[63:40]};

endmodule
