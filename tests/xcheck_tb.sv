`timescale 1ns / 1ps

module xcheck_tb;

  localparam int CHECK_CYCLES = 400;

  real period_ns = 0.941;
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b0;

  // ctl_clk is clk halved, with rising edges together
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2);
      clk = 1'b1;
      ctl_clk = !ctl_clk;
      #(period_ns / 2);
      clk = 1'b0;
    end
  end

`ifdef XCHECK_TOP
  localparam int CONTROLS = 17;
  logic ctl_rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic [3:0] ifft_ready = '0;
  logic s_axil_bready = 1'b0;
  logic s_axil_rready = 1'b0;
  wire [3:0] ifft_valid;
  wire [3:0] ifft_last;
  wire cp_tready;
  wire up_tready;
  wire ul_out_valid;
  wire [4:0] axil_ready_valid;
  wire tap_tdo;
  wire [CONTROLS-1:0] controls = {tap_tdo, axil_ready_valid, ul_out_valid, ifft_last, ifft_valid, up_tready, cp_tready};
  string names [CONTROLS] = '{
    "cp_tready", "up_tready", "ifft0_valid", "ifft1_valid", "ifft2_valid", "ifft3_valid",
    "ifft0_last", "ifft1_last", "ifft2_last", "ifft3_last", "ul_out_valid", "s_axil_awready",
    "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "tap_tdo"};

  initial begin
    #3.7;
    forever begin
      #10 tck = 1'b1;
      #10 tck = 1'b0;
    end
  end

  sbr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n),
    .tck            (tck),
    .trst_n         (trst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (32'h0),
    .scan_out       (),
    .cp_tvalid      (1'b0),
    .cp_tready      (cp_tready),
    .cp_tdata       (64'h0),
    .cp_tlast       (1'b0),
    .up_tvalid      (1'b0),
    .up_tready      (up_tready),
    .up_tdata       (256'h0),
    .up_tuser       (30'h0),
    .ifft0_valid    (ifft_valid[0]),
    .ifft0_ready    (ifft_ready[0]),
    .ifft0_last     (ifft_last[0]),
    .ifft0_data     (),
    .ifft0_user     (),
    .ifft1_valid    (ifft_valid[1]),
    .ifft1_ready    (ifft_ready[1]),
    .ifft1_last     (ifft_last[1]),
    .ifft1_data     (),
    .ifft1_user     (),
    .ifft2_valid    (ifft_valid[2]),
    .ifft2_ready    (ifft_ready[2]),
    .ifft2_last     (ifft_last[2]),
    .ifft2_data     (),
    .ifft2_user     (),
    .ifft3_valid    (ifft_valid[3]),
    .ifft3_ready    (ifft_ready[3]),
    .ifft3_last     (ifft_last[3]),
    .ifft3_data     (),
    .ifft3_user     (),
    .ul_in_valid    (1'b0),
    .ul_in_data     (512'h0),
    .ul_out_valid   (ul_out_valid),
    .ul_out_data    (),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (axil_ready_valid[0]),
    .s_axil_awaddr  (12'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (axil_ready_valid[1]),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_bvalid  (axil_ready_valid[2]),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (axil_ready_valid[3]),
    .s_axil_araddr  (12'h0),
    .s_axil_rvalid  (axil_ready_valid[4]),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rresp   (),
    .s_axil_rdata   (),
    .tap_tms        (1'b1),
    .tap_tdi        (1'b0),
    .tap_tdo        (tap_tdo)
  );

  // every reset at its minimum length: rst_n 16 clk cycles, ctl_rst_n 8
  // ctl_clk cycles, trst_n 20 ns
  task automatic reset();
    fork
      begin
        repeat (16) @(posedge clk);
        #0.2 rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge ctl_clk);
        #0.2 ctl_rst_n = 1'b1;
      end
      begin
        #20 trst_n = 1'b1;
      end
    join
  endtask

  task automatic toggle_readies();
    ifft_ready = 4'($urandom);
    s_axil_bready = 1'($urandom);
    s_axil_rready = 1'($urandom);
  endtask
`else
  localparam int CONTROLS = 12;
  logic ifft_ready = 1'b0;
  wire prb_credit;
  wire ifft_valid;
  wire ifft_last;
  wire bist_done;
  wire [7:0] bist_fail;
  wire [CONTROLS-1:0] controls = {bist_fail, bist_done, ifft_last, ifft_valid, prb_credit};
  string names [CONTROLS] = '{
    "prb_credit", "ifft_valid", "ifft_last", "bist_done", "bist_fail[0]", "bist_fail[1]",
    "bist_fail[2]", "bist_fail[3]", "bist_fail[4]", "bist_fail[5]", "bist_fail[6]", "bist_fail[7]"};

  sbr_layer dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h0),
    .scan_out    (),
    .prb_valid   (1'b0),
    .prb_data    (384'h0),
    .prb_sym     (4'h0),
    .prb_addr    (9'h0),
    .prb_rep     (1'b0),
    .prb_eos     (1'b0),
    .prb_marker  (1'b0),
    .prb_credit  (prb_credit),
    .ifft_valid  (ifft_valid),
    .ifft_last   (ifft_last),
    .ifft_data   (),
    .ifft_sym    (),
    .ifft_ready  (ifft_ready),
    .bist_mode   (1'b0),
    .bist_start  (1'b0),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .cfg_num_prb (9'd273)
  );

  // rst_n at its minimum length of 16 cycles
  task automatic reset();
    repeat (16) @(posedge clk);
    #0.2 rst_n = 1'b1;
  endtask

  task automatic toggle_readies();
    ifft_ready = 1'($urandom);
  endtask
`endif

  // from the first edge after the last reset ends, every control output must
  // be 0 or 1 at each falling edge of clk
  initial begin
    int unknown [CONTROLS];
    int first [CONTROLS];
    int failures;
    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      unknown[i] = 0;
      first[i] = -1;
    end
    reset();
    @(posedge clk);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          unknown[i]++;
          if (first[i] < 0) first[i] = cycle;
        end
      end
      toggle_readies();
    end
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] == 0) begin
        $display("output %s: known in all %0d cycles", names[i], CHECK_CYCLES);
      end else begin
        failures++;
        $display("output %s: unknown in %0d of %0d cycles, first %0d cycles after reset", names[i], unknown[i],
                 CHECK_CYCLES, first[i]);
      end
    end
    if (failures == 0) $display("XCHECK PASS: %0d control outputs", CONTROLS);
    else $error("XCHECK FAIL: %0d of %0d control outputs unknown after reset", failures, CONTROLS);
    $finish;
  end

endmodule
