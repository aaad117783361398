module sbr_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_clk,
  input  logic         ctl_rst_n,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  input  logic         cp_tvalid,
  output logic         cp_tready,
  input  logic [63:0]  cp_tdata,
  input  logic         cp_tlast,

  input  logic         up_tvalid,
  output logic         up_tready,
  input  logic [255:0] up_tdata,
  input  logic [29:0]  up_tuser,

  output logic         ifft0_valid,
  input  logic         ifft0_ready,
  output logic         ifft0_last,
  output logic [127:0] ifft0_data,
  output logic [3:0]   ifft0_user,
  output logic         ifft1_valid,
  input  logic         ifft1_ready,
  output logic         ifft1_last,
  output logic [127:0] ifft1_data,
  output logic [3:0]   ifft1_user,
  output logic         ifft2_valid,
  input  logic         ifft2_ready,
  output logic         ifft2_last,
  output logic [127:0] ifft2_data,
  output logic [3:0]   ifft2_user,
  output logic         ifft3_valid,
  input  logic         ifft3_ready,
  output logic         ifft3_last,
  output logic [127:0] ifft3_data,
  output logic [3:0]   ifft3_user,

  input  logic         ul_in_valid,
  input  logic [511:0] ul_in_data,
  output logic         ul_out_valid,
  output logic [511:0] ul_out_data,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [1:0]   s_axil_rresp,
  output logic [31:0]  s_axil_rdata,

  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo
);

  localparam int NUM_LAYERS = sbr_pkg::NUM_LAYERS;
  localparam int TABLE_MEMS = 3;

  // resets
  logic core_rst_n;
  logic ctl_rst_sync_n;
  // the TAP clears asynchronously from the release stage
  /* verilator lint_off SYNCASYNCNET */
  logic tap_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  /* verilator lint_off PINCONNECTEMPTY */
  sbr_reset_sync u_rst_core (
    .clk           (clk),
    .rst_in_n      (rst_n),
    .test_mode     (test_mode),
    .rst_release_n (),
    .rst_sync_n    (core_rst_n)
  );

  sbr_reset_sync u_rst_ctl (
    .clk           (ctl_clk),
    .rst_in_n      (ctl_rst_n),
    .test_mode     (test_mode),
    .rst_release_n (),
    .rst_sync_n    (ctl_rst_sync_n)
  );

  sbr_reset_sync u_rst_tap (
    .clk           (tck),
    .rst_in_n      (trst_n),
    .test_mode     (test_mode),
    .rst_release_n (tap_rst_n),
    .rst_sync_n    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // control registers
  logic        request_toggle;
  logic        request_write;
  logic [11:2] request_addr;
  logic [31:0] request_wdata;
  logic        request_strobe;
  logic        ack_toggle;
  logic [31:0] response_rdata;
  logic [1:0]  response_resp;
  logic [8:0]  cfg_num_prb;
  logic [1:0]  table_busy;
  logic [5:0]  drop_event;

  sbr_axil_slave u_axil (
    .clk            (ctl_clk),
    .rst_n          (ctl_rst_sync_n),
    .core_rst_n     (core_rst_n),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rdata   (s_axil_rdata),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_strobe (request_strobe),
    .ack_toggle     (ack_toggle),
    .response_rdata (response_rdata),
    .response_resp  (response_resp)
  );

  sbr_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_strobe (request_strobe),
    .ack_toggle     (ack_toggle),
    .response_rdata (response_rdata),
    .response_resp  (response_resp),
    .table_busy     (table_busy),
    .drop_event     (drop_event),
    .cfg_num_prb    (cfg_num_prb)
  );

  // test access port and BIST control
  logic                                     tap_select;
  logic                                     tap_start;
  logic                                     bist_mode;
  logic                                     bist_start;
  logic                                     table_bist_start;
  logic                                     table_bist_rst_n;
  logic [NUM_LAYERS-1:0]                    layer_bist_done;
  logic [NUM_LAYERS*8-1:0]                  layer_bist_fail;
  logic                                     table_bist_done;
  logic [TABLE_MEMS-1:0]                    table_bist_fail;
  logic                                     status_done;
  logic [NUM_LAYERS*8+TABLE_MEMS-1:0]       status_fail;

  sbr_tap u_tap (
    .tck         (tck),
    .trst_n      (tap_rst_n),
    .tms         (tap_tms),
    .tdi         (tap_tdi),
    .tdo         (tap_tdo),
    .bist_select (tap_select),
    .bist_start  (tap_start),
    .bist_done   (status_done),
    .bist_fail   (status_fail)
  );

  sbr_mbist_ctrl u_mbist_ctrl (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .tap_select   (tap_select),
    .tap_start    (tap_start),
    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .table_start  (table_bist_start),
    .engine_rst_n (table_bist_rst_n),
    .layer_done   (layer_bist_done),
    .layer_fail   (layer_bist_fail),
    .table_done   (table_bist_done),
    .table_fail   (table_bist_fail),
    .status_done  (status_done),
    .status_fail  (status_fail)
  );

  logic         table_bist_ce;
  logic         table_bist_we;
  logic [7:0]   table_bist_addr;
  logic [127:0] table_bist_wdata;
  logic [383:0] table_bist_rdata;

  // the range-list table is 64 bits wide, so its upper half is not compared
  sbr_mbist_engine #(
    .NUM_MEM      (TABLE_MEMS),
    .WIDTH        (128),
    .ADDR_WIDTH   (8),
    .COMPARE_MASK ({{64'd0, {64{1'b1}}}, {128{1'b1}}, {128{1'b1}}})
  ) u_table_bist (
    .clk       (clk),
    .rst_n     (table_bist_rst_n),
    .start     (table_bist_start),
    .done      (table_bist_done),
    .fail      (table_bist_fail),
    .mem_ce    (table_bist_ce),
    .mem_we    (table_bist_we),
    .mem_addr  (table_bist_addr),
    .mem_wdata (table_bist_wdata),
    .mem_rdata (table_bist_rdata)
  );

  // ingress
  logic [NUM_LAYERS-1:0] feed_valid;
  logic [383:0]          feed_data;
  logic [3:0]            feed_sym;
  logic [8:0]            feed_addr;
  logic                  feed_rep;
  logic                  feed_eos;
  logic                  feed_marker;
  logic [NUM_LAYERS-1:0] feed_credit;

  sbr_ingress u_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cp_tvalid   (cp_tvalid),
    .cp_tready   (cp_tready),
    .cp_tdata    (cp_tdata),
    .cp_tlast    (cp_tlast),
    .up_tvalid   (up_tvalid),
    .up_tready   (up_tready),
    .up_tdata    (up_tdata),
    .up_tuser    (up_tuser),
    .cfg_num_prb (cfg_num_prb),
    .bist_mode   (bist_mode),
    .table_busy  (table_busy),
    .drop_event  (drop_event),
    .feed_valid  (feed_valid),
    .feed_data   (feed_data),
    .feed_sym    (feed_sym),
    .feed_addr   (feed_addr),
    .feed_rep    (feed_rep),
    .feed_eos    (feed_eos),
    .feed_marker (feed_marker),
    .feed_credit (feed_credit),
    .bist_ce     (table_bist_ce),
    .bist_we     (table_bist_we),
    .bist_addr   (table_bist_addr),
    .bist_wdata  (table_bist_wdata),
    .bist_rdata  (table_bist_rdata)
  );

  // partitions and their readout ports
  logic [NUM_LAYERS-1:0]       ifft_valid;
  logic [NUM_LAYERS-1:0]       ifft_ready;
  logic [NUM_LAYERS-1:0]       ifft_last;
  logic [NUM_LAYERS*128-1:0]   ifft_data;
  logic [NUM_LAYERS*4-1:0]     ifft_sym;

  // The partitions take the reset pin, since each has its own synchronizer.
  sbr_layer u_layer0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0]),
    .prb_valid   (feed_valid[0]),
    .prb_data    (feed_data),
    .prb_sym     (feed_sym),
    .prb_addr    (feed_addr),
    .prb_rep     (feed_rep),
    .prb_eos     (feed_eos),
    .prb_marker  (feed_marker),
    .prb_credit  (feed_credit[0]),
    .ifft_valid  (ifft_valid[0]),
    .ifft_ready  (ifft_ready[0]),
    .ifft_last   (ifft_last[0]),
    .ifft_data   (ifft_data[127:0]),
    .ifft_sym    (ifft_sym[3:0]),
    .bist_mode   (bist_mode),
    .bist_start  (bist_start),
    .bist_done   (layer_bist_done[0]),
    .bist_fail   (layer_bist_fail[7:0]),
    .cfg_num_prb (cfg_num_prb)
  );

  sbr_layer u_layer1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8]),
    .prb_valid   (feed_valid[1]),
    .prb_data    (feed_data),
    .prb_sym     (feed_sym),
    .prb_addr    (feed_addr),
    .prb_rep     (feed_rep),
    .prb_eos     (feed_eos),
    .prb_marker  (feed_marker),
    .prb_credit  (feed_credit[1]),
    .ifft_valid  (ifft_valid[1]),
    .ifft_ready  (ifft_ready[1]),
    .ifft_last   (ifft_last[1]),
    .ifft_data   (ifft_data[255:128]),
    .ifft_sym    (ifft_sym[7:4]),
    .bist_mode   (bist_mode),
    .bist_start  (bist_start),
    .bist_done   (layer_bist_done[1]),
    .bist_fail   (layer_bist_fail[15:8]),
    .cfg_num_prb (cfg_num_prb)
  );

  sbr_layer u_layer2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16]),
    .prb_valid   (feed_valid[2]),
    .prb_data    (feed_data),
    .prb_sym     (feed_sym),
    .prb_addr    (feed_addr),
    .prb_rep     (feed_rep),
    .prb_eos     (feed_eos),
    .prb_marker  (feed_marker),
    .prb_credit  (feed_credit[2]),
    .ifft_valid  (ifft_valid[2]),
    .ifft_ready  (ifft_ready[2]),
    .ifft_last   (ifft_last[2]),
    .ifft_data   (ifft_data[383:256]),
    .ifft_sym    (ifft_sym[11:8]),
    .bist_mode   (bist_mode),
    .bist_start  (bist_start),
    .bist_done   (layer_bist_done[2]),
    .bist_fail   (layer_bist_fail[23:16]),
    .cfg_num_prb (cfg_num_prb)
  );

  sbr_layer u_layer3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24]),
    .prb_valid   (feed_valid[3]),
    .prb_data    (feed_data),
    .prb_sym     (feed_sym),
    .prb_addr    (feed_addr),
    .prb_rep     (feed_rep),
    .prb_eos     (feed_eos),
    .prb_marker  (feed_marker),
    .prb_credit  (feed_credit[3]),
    .ifft_valid  (ifft_valid[3]),
    .ifft_ready  (ifft_ready[3]),
    .ifft_last   (ifft_last[3]),
    .ifft_data   (ifft_data[511:384]),
    .ifft_sym    (ifft_sym[15:12]),
    .bist_mode   (bist_mode),
    .bist_start  (bist_start),
    .bist_done   (layer_bist_done[3]),
    .bist_fail   (layer_bist_fail[31:24]),
    .cfg_num_prb (cfg_num_prb)
  );

  sbr_readout_port u_readout0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (ifft_valid[0]),
    .in_ready  (ifft_ready[0]),
    .in_last   (ifft_last[0]),
    .in_data   (ifft_data[127:0]),
    .in_sym    (ifft_sym[3:0]),
    .out_valid (ifft0_valid),
    .out_ready (ifft0_ready),
    .out_last  (ifft0_last),
    .out_data  (ifft0_data),
    .out_user  (ifft0_user)
  );

  sbr_readout_port u_readout1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (ifft_valid[1]),
    .in_ready  (ifft_ready[1]),
    .in_last   (ifft_last[1]),
    .in_data   (ifft_data[255:128]),
    .in_sym    (ifft_sym[7:4]),
    .out_valid (ifft1_valid),
    .out_ready (ifft1_ready),
    .out_last  (ifft1_last),
    .out_data  (ifft1_data),
    .out_user  (ifft1_user)
  );

  sbr_readout_port u_readout2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (ifft_valid[2]),
    .in_ready  (ifft_ready[2]),
    .in_last   (ifft_last[2]),
    .in_data   (ifft_data[383:256]),
    .in_sym    (ifft_sym[11:8]),
    .out_valid (ifft2_valid),
    .out_ready (ifft2_ready),
    .out_last  (ifft2_last),
    .out_data  (ifft2_data),
    .out_user  (ifft2_user)
  );

  sbr_readout_port u_readout3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (ifft_valid[3]),
    .in_ready  (ifft_ready[3]),
    .in_last   (ifft_last[3]),
    .in_data   (ifft_data[511:384]),
    .in_sym    (ifft_sym[15:12]),
    .out_valid (ifft3_valid),
    .out_ready (ifft3_ready),
    .out_last  (ifft3_last),
    .out_data  (ifft3_data),
    .out_user  (ifft3_user)
  );

  // uplink pass-through: first stage in the north strip, second in the south strip
  logic         ul_middle_valid;
  logic [511:0] ul_middle_data;

  sbr_passthrough #(
    .WIDTH (512)
  ) u_ul_stage1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (ul_in_valid),
    .in_data   (ul_in_data),
    .out_valid (ul_middle_valid),
    .out_data  (ul_middle_data)
  );

  sbr_passthrough #(
    .WIDTH (512)
  ) u_ul_stage2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (ul_middle_valid),
    .in_data   (ul_middle_data),
    .out_valid (ul_out_valid),
    .out_data  (ul_out_data)
  );

endmodule
