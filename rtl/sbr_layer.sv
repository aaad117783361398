module sbr_layer #(
  parameter int WQ_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         prb_valid,
  input  logic [383:0] prb_data,
  input  logic [3:0]   prb_sym,
  input  logic [8:0]   prb_addr,
  input  logic         prb_rep,
  input  logic         prb_eos,
  input  logic         prb_marker,
  output logic         prb_credit,

  output logic         ifft_valid,
  output logic         ifft_last,
  output logic [127:0] ifft_data,
  output logic [3:0]   ifft_sym,
  input  logic         ifft_ready,

  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [7:0]   bist_fail,

  input  logic [8:0]   cfg_num_prb
);

  // chains are stitched by the flow
  assign scan_out = '0;

  logic rst_sync_n;

  sbr_reset_sync u_rst (
    .clk           (clk),
    .rst_in_n      (rst_n),
    .test_mode     (test_mode),
    .rst_release_n (),
    .rst_sync_n    (rst_sync_n)
  );

  // static and test inputs
  logic       bist_mode_q;
  logic       bist_start_q;
  logic [8:0] cfg_num_prb_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bist_mode_q  <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      bist_mode_q  <= bist_mode;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    cfg_num_prb_q <= cfg_num_prb;
  end

  // The storage and the readout are held as in reset while the registered BIST select is
  // high, because BIST overwrites the banks. The readout register is left out and keeps
  // its quad.
  logic store_rst_n;

  assign store_rst_n = rst_sync_n && !bist_mode_q;

  // input register and input buffer
  logic         head_valid;
  logic [383:0] head_data;
  logic [3:0]   head_sym;
  logic [8:0]   head_prb;
  logic [2:0]   head_offset;
  logic [6:0]   head_row;
  logic         head_rep;
  logic         head_eos;
  logic         head_marker;
  logic         head_pop;

  sbr_layer_input u_input (
    .clk         (clk),
    .rst_n       (store_rst_n),
    .prb_valid   (prb_valid),
    .prb_data    (prb_data),
    .prb_sym     (prb_sym),
    .prb_addr    (prb_addr),
    .prb_rep     (prb_rep),
    .prb_eos     (prb_eos),
    .prb_marker  (prb_marker),
    .prb_credit  (prb_credit),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_sym    (head_sym),
    .head_prb    (head_prb),
    .head_offset (head_offset),
    .head_row    (head_row),
    .head_rep    (head_rep),
    .head_eos    (head_eos),
    .head_marker (head_marker),
    .head_pop    (head_pop)
  );

  // hand-over, symbol and buffer state
  logic [7:0]   queue_room;
  logic [7:0]   queue_full;
  logic [1:0]   queue_holds [8];
  logic [1:0]   queue_drained;
  logic [7:0]   queue_push;
  logic [7:0]   queue_row  [8];
  logic [127:0] queue_data [8];

  logic         set_valid;
  logic         set_buffer;
  logic [8:0]   set_prb;
  logic         set_repeat;

  logic         read_running;
  logic         read_buffer;
  logic         read_last_pass;
  logic [8:0]   read_prb;
  logic         read_release;

  logic [1:0]   buffer_ready;
  logic [1:0]   buffer_copy;
  logic [1:0]   copy_ready;
  logic [3:0]   buffer_sym [2];

  always_comb begin
    queue_drained = 2'b11;
    for (int x = 0; x < 8; x++) begin
      queue_drained = queue_drained & ~queue_holds[x];
    end
  end

  sbr_layer_handover u_handover (
    .clk            (clk),
    .rst_n          (store_rst_n),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_sym       (head_sym),
    .head_prb       (head_prb),
    .head_offset    (head_offset),
    .head_row       (head_row),
    .head_rep       (head_rep),
    .head_eos       (head_eos),
    .head_marker    (head_marker),
    .head_pop       (head_pop),
    .queue_room     (queue_room),
    .queue_drained  (queue_drained),
    .queue_push     (queue_push),
    .queue_row      (queue_row),
    .queue_data     (queue_data),
    .set_valid      (set_valid),
    .set_buffer     (set_buffer),
    .set_prb        (set_prb),
    .set_repeat     (set_repeat),
    .read_running   (read_running),
    .read_buffer    (read_buffer),
    .read_last_pass (read_last_pass),
    .read_prb       (read_prb),
    .read_release   (read_release),
    .buffer_ready   (buffer_ready),
    .buffer_copy    (buffer_copy),
    .copy_ready     (copy_ready),
    .buffer_sym     (buffer_sym)
  );

  // written and repeat bitmaps
  logic        look_buffer;
  logic        look_repeat;
  logic [3:0]  look_group;
  logic [31:0] look_offset;
  logic        look_bit;
  logic        clear_valid;
  logic        clear_buffer;
  logic [8:0]  clear_prb;

  sbr_layer_bitmap u_bitmap (
    .clk          (clk),
    .rst_n        (store_rst_n),
    .set_valid    (set_valid),
    .set_buffer   (set_buffer),
    .set_prb      (set_prb),
    .set_repeat   (set_repeat),
    .clear_valid  (clear_valid),
    .clear_buffer (clear_buffer),
    .clear_prb    (clear_prb),
    .look_buffer  (look_buffer),
    .look_repeat  (look_repeat),
    .look_group   (look_group),
    .look_offset  (look_offset),
    .look_bit     (look_bit)
  );

  // write queues
  logic [7:0]   read_select;
  logic [7:0]   read_row;
  logic [7:0]   sram_ce;
  logic [7:0]   sram_we;
  logic [7:0]   sram_addr  [8];
  logic [127:0] sram_wdata [8];
  logic [127:0] sram_rdata [8];

  for (genvar x = 0; x < 8; x++) begin : g_queue
    sbr_layer_write_queue #(
      .DEPTH (WQ_DEPTH)
    ) u_queue (
      .clk          (clk),
      .rst_n        (store_rst_n),
      .push         (queue_push[x]),
      .push_row     (queue_row[x]),
      .push_data    (queue_data[x]),
      .room         (queue_room[x]),
      .full         (queue_full[x]),
      .holds_buffer (queue_holds[x]),
      .read_select  (read_select[x]),
      .read_row     (read_row),
      .sram_ce      (sram_ce[x]),
      .sram_we      (sram_we[x]),
      .sram_addr    (sram_addr[x]),
      .sram_wdata   (sram_wdata[x])
    );
  end

  // banks
  logic         mbist_ce;
  logic         mbist_we;
  logic [7:0]   mbist_addr;
  logic [127:0] mbist_wdata;

  sbr_sram_256x128 u_bank0 (
    .clk        (clk),
    .ce         (sram_ce[0]),
    .we         (sram_we[0]),
    .addr       (sram_addr[0]),
    .wdata      (sram_wdata[0]),
    .rdata      (sram_rdata[0]),
    .bist_mode  (bist_mode_q),
    .bist_ce    (mbist_ce),
    .bist_we    (mbist_we),
    .bist_addr  (mbist_addr),
    .bist_wdata (mbist_wdata)
  );

  sbr_sram_256x128 u_bank1 (
    .clk        (clk),
    .ce         (sram_ce[1]),
    .we         (sram_we[1]),
    .addr       (sram_addr[1]),
    .wdata      (sram_wdata[1]),
    .rdata      (sram_rdata[1]),
    .bist_mode  (bist_mode_q),
    .bist_ce    (mbist_ce),
    .bist_we    (mbist_we),
    .bist_addr  (mbist_addr),
    .bist_wdata (mbist_wdata)
  );

  sbr_sram_256x128 u_bank2 (
    .clk        (clk),
    .ce         (sram_ce[2]),
    .we         (sram_we[2]),
    .addr       (sram_addr[2]),
    .wdata      (sram_wdata[2]),
    .rdata      (sram_rdata[2]),
    .bist_mode  (bist_mode_q),
    .bist_ce    (mbist_ce),
    .bist_we    (mbist_we),
    .bist_addr  (mbist_addr),
    .bist_wdata (mbist_wdata)
  );

  sbr_sram_256x128 u_bank3 (
    .clk        (clk),
    .ce         (sram_ce[3]),
    .we         (sram_we[3]),
    .addr       (sram_addr[3]),
    .wdata      (sram_wdata[3]),
    .rdata      (sram_rdata[3]),
    .bist_mode  (bist_mode_q),
    .bist_ce    (mbist_ce),
    .bist_we    (mbist_we),
    .bist_addr  (mbist_addr),
    .bist_wdata (mbist_wdata)
  );

  sbr_sram_256x128 u_bank4 (
    .clk        (clk),
    .ce         (sram_ce[4]),
    .we         (sram_we[4]),
    .addr       (sram_addr[4]),
    .wdata      (sram_wdata[4]),
    .rdata      (sram_rdata[4]),
    .bist_mode  (bist_mode_q),
    .bist_ce    (mbist_ce),
    .bist_we    (mbist_we),
    .bist_addr  (mbist_addr),
    .bist_wdata (mbist_wdata)
  );

  sbr_sram_256x128 u_bank5 (
    .clk        (clk),
    .ce         (sram_ce[5]),
    .we         (sram_we[5]),
    .addr       (sram_addr[5]),
    .wdata      (sram_wdata[5]),
    .rdata      (sram_rdata[5]),
    .bist_mode  (bist_mode_q),
    .bist_ce    (mbist_ce),
    .bist_we    (mbist_we),
    .bist_addr  (mbist_addr),
    .bist_wdata (mbist_wdata)
  );

  sbr_sram_256x128 u_bank6 (
    .clk        (clk),
    .ce         (sram_ce[6]),
    .we         (sram_we[6]),
    .addr       (sram_addr[6]),
    .wdata      (sram_wdata[6]),
    .rdata      (sram_rdata[6]),
    .bist_mode  (bist_mode_q),
    .bist_ce    (mbist_ce),
    .bist_we    (mbist_we),
    .bist_addr  (mbist_addr),
    .bist_wdata (mbist_wdata)
  );

  sbr_sram_256x128 u_bank7 (
    .clk        (clk),
    .ce         (sram_ce[7]),
    .we         (sram_we[7]),
    .addr       (sram_addr[7]),
    .wdata      (sram_wdata[7]),
    .rdata      (sram_rdata[7]),
    .bist_mode  (bist_mode_q),
    .bist_ce    (mbist_ce),
    .bist_we    (mbist_we),
    .bist_addr  (mbist_addr),
    .bist_wdata (mbist_wdata)
  );

  // readout engine and readout register
  sbr_layer_readout u_readout (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .cfg_num_prb    (cfg_num_prb_q),
    .bist_mode      (bist_mode_q),
    .buffer_ready   (buffer_ready),
    .buffer_copy    (buffer_copy),
    .copy_ready     (copy_ready),
    .buffer_sym     (buffer_sym),
    .running        (read_running),
    .read_buffer    (read_buffer),
    .last_pass      (read_last_pass),
    .read_prb       (read_prb),
    .release_buffer (read_release),
    .look_buffer    (look_buffer),
    .look_repeat    (look_repeat),
    .look_group     (look_group),
    .look_offset    (look_offset),
    .look_bit       (look_bit),
    .clear_valid    (clear_valid),
    .clear_buffer   (clear_buffer),
    .clear_prb      (clear_prb),
    .queue_full     (queue_full),
    .read_select    (read_select),
    .read_row       (read_row),
    .bank_rdata     (sram_rdata),
    .ifft_valid     (ifft_valid),
    .ifft_last      (ifft_last),
    .ifft_data      (ifft_data),
    .ifft_sym       (ifft_sym),
    .ifft_ready     (ifft_ready)
  );

  // memory BIST over the eight banks; leaving BIST mode clears done and fail
  logic mbist_rst_n;

  assign mbist_rst_n = rst_sync_n && bist_mode_q;

  sbr_mbist_engine #(
    .NUM_MEM    (8),
    .WIDTH      (128),
    .ADDR_WIDTH (8)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (mbist_rst_n),
    .start     (bist_start_q),
    .done      (bist_done),
    .fail      (bist_fail),
    .mem_ce    (mbist_ce),
    .mem_we    (mbist_we),
    .mem_addr  (mbist_addr),
    .mem_wdata (mbist_wdata),
    .mem_rdata ({sram_rdata[7], sram_rdata[6], sram_rdata[5], sram_rdata[4],
                 sram_rdata[3], sram_rdata[2], sram_rdata[1], sram_rdata[0]})
  );

endmodule
