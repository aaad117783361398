`timescale 1ns / 1ps

module sbr_bist_select_tb;

  import sbr_tb_pkg::*;

  real period_ns = 0.941;
  int clk_low_ps;
  int clk_high_ps;
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic tck = 1'b0;
  longint cycle = 0;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      ctl_clk = !ctl_clk;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    #3.7ns;
    forever begin
      tck = 1'b1;
      #10ns;
      tck = 1'b0;
      #10ns;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  logic rst_n = 1'b1;
  logic ctl_rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic [31:0] scan_out;
  logic cp_tvalid = 1'b0;
  logic cp_tready;
  logic [63:0] cp_tdata = '0;
  logic cp_tlast = 1'b0;
  logic up_tvalid = 1'b0;
  logic up_tready;
  logic [255:0] up_tdata = '0;
  logic [29:0] up_tuser = '0;
  logic ifft_valid [4];
  logic ifft_ready [4];
  logic ifft_last [4];
  logic [127:0] ifft_data [4];
  logic [3:0] ifft_user [4];
  logic ul_out_valid;
  logic [511:0] ul_out_data;
  logic awready;
  logic wready;
  logic bvalid;
  logic [1:0] bresp;
  logic arready;
  logic rvalid;
  logic [1:0] rresp;
  logic [31:0] rdata;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;

  initial begin
    ifft_ready[0] = 1'b1;
    for (int l = 1; l < 4; l++) ifft_ready[l] = 1'b1;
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
    .scan_in        (32'd0),
    .scan_out       (scan_out),
    .cp_tvalid      (cp_tvalid),
    .cp_tready      (cp_tready),
    .cp_tdata       (cp_tdata),
    .cp_tlast       (cp_tlast),
    .up_tvalid      (up_tvalid),
    .up_tready      (up_tready),
    .up_tdata       (up_tdata),
    .up_tuser       (up_tuser),
    .ifft0_valid    (ifft_valid[0]),
    .ifft0_ready    (ifft_ready[0]),
    .ifft0_last     (ifft_last[0]),
    .ifft0_data     (ifft_data[0]),
    .ifft0_user     (ifft_user[0]),
    .ifft1_valid    (ifft_valid[1]),
    .ifft1_ready    (ifft_ready[1]),
    .ifft1_last     (ifft_last[1]),
    .ifft1_data     (ifft_data[1]),
    .ifft1_user     (ifft_user[1]),
    .ifft2_valid    (ifft_valid[2]),
    .ifft2_ready    (ifft_ready[2]),
    .ifft2_last     (ifft_last[2]),
    .ifft2_data     (ifft_data[2]),
    .ifft2_user     (ifft_user[2]),
    .ifft3_valid    (ifft_valid[3]),
    .ifft3_ready    (ifft_ready[3]),
    .ifft3_last     (ifft_last[3]),
    .ifft3_data     (ifft_data[3]),
    .ifft3_user     (ifft_user[3]),
    .ul_in_valid    (1'b0),
    .ul_in_data     (512'd0),
    .ul_out_valid   (ul_out_valid),
    .ul_out_data    (ul_out_data),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (awready),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (arready),
    .s_axil_araddr  (12'd0),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rresp   (rresp),
    .s_axil_rdata   (rdata),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo)
  );

  string select_fall = "ctrl";
  int errors = 0;
  bit finished = 0;
  Rng rng = new(64'd29);

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // scoreboard of port 0: every symbol sent, in order
  Symbol expected [$];
  int quad_pos = 0;
  int quads_taken = 0;
  int quads_wrong = 0;

  always @(posedge clk) begin
    if (ifft_valid[0] === 1'b1 && ifft_ready[0] === 1'b1) begin
      quads_taken++;
      check_quad();
    end
    for (int l = 1; l < 4; l++) begin
      if (ifft_valid[l] === 1'b1 && rst_n === 1'b1) fail($sformatf("port %0d sent a quad", l));
    end
  end

  function automatic void check_quad();
    Symbol symbol;
    bit last;
    if (expected.size() == 0) begin
      quads_wrong++;
      if (quads_wrong <= 4) begin
        fail($sformatf("port 0 sent a quad with no symbol due: user %0d last %b data %032h",
                       ifft_user[0], ifft_last[0], ifft_data[0]));
      end
      return;
    end
    symbol = expected[0];
    last = quad_pos == symbol.num_quads() - 1;
    if (ifft_data[0] !== symbol.quad(quad_pos) || ifft_last[0] !== last
        || ifft_user[0] !== 4'(symbol.symbol)) begin
      quads_wrong++;
      if (quads_wrong <= 4) begin
        fail($sformatf("port 0 quad %0d of symbol %0d: user %0d last %b data %032h, expected %032h",
                       quad_pos, symbol.symbol, ifft_user[0], ifft_last[0], ifft_data[0],
                       symbol.quad(quad_pos)));
      end
    end
    if (last) begin
      void'(expected.pop_front());
      quad_pos = 0;
    end else begin
      quad_pos++;
    end
  endfunction

  // C-plane and U-plane sources
  task automatic send_cp(bit [63:0] beat);
    @(negedge clk);
    cp_tvalid = 1'b1;
    cp_tdata = beat;
    cp_tlast = 1'b1;
    @(posedge clk);
    while (cp_tready !== 1'b1) @(posedge clk);
    @(negedge clk);
    cp_tvalid = 1'b0;
  endtask

  // one section on layer 0 over every PRB and symbol
  task automatic open_section();
    send_cp(64'd1 | (64'd14 << 26) | (64'd273 << 39) | (64'h91 << 48));
    repeat (50) @(posedge clk);
  endtask

  task automatic send_symbol(int number);
    Symbol symbol;
    bit [255:0] tdata;
    symbol = new();
    symbol.layer = 0;
    symbol.symbol = number;
    symbol.num_prb = NUM_PRB_MAX;
    expected.push_back(symbol);
    for (int p = 0; p < NUM_PRB_MAX; p++) begin
      tdata = rng.wide256();
      symbol.prbs[p] = decompress(tdata);
      @(negedge clk);
      up_tvalid = 1'b1;
      up_tdata = tdata;
      up_tuser = (30'(number) << 3) | (30'd1 << 7) | (30'(p) << 19)
               | (30'(p == NUM_PRB_MAX - 1) << 28);
      @(posedge clk);
      while (up_tready !== 1'b1) @(posedge clk);
    end
    @(negedge clk);
    up_tvalid = 1'b0;
  endtask

  // ifft0_ready rises at ready_cycle while the source sends
  longint ready_cycle = 0;

  always @(negedge clk) begin
    if (ready_cycle != 0 && cycle >= ready_cycle) begin
      ifft_ready[0] = 1'b1;
      ready_cycle = 0;
    end
  end

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  // TAP master: TMS and TDI change on the falling edge of tck
  task automatic tap_step(bit tms, bit tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
    @(negedge tck);
  endtask

  task automatic tap_idle_from_reset();
    logic tdo;
    @(negedge tck);
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir(bit [3:0] value);
    logic tdo;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, value[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured[1:0] !== 2'b01) fail($sformatf("IR captured %b", captured));
  endtask

  task automatic tap_dr(int length, bit [63:0] value, output logic [63:0] captured);
    logic tdo;
    captured = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int MBIST_WAIT_CYCLES = 6000;
  localparam int TRST_WAIT_CYCLES = 2000;

  // quads that the readout register and the two skid buffers of the port can hold
  localparam int HELD_QUADS = 5;

  task automatic mbist_ctrl(bit [1:0] value);
    logic [63:0] captured;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(2, {62'd0, value}, captured);
  endtask

  task automatic check_status_done();
    logic [63:0] captured;
    tap_ir(IR_MBIST_STATUS);
    tap_dr(36, '0, captured);
    if (captured[35] !== 1'b1 || captured[34:0] !== '0) begin
      fail($sformatf("MBIST_STATUS %09h after the run, expected done with no fail flag", captured[35:0]));
    end
  endtask

  logic tap_tdo_unused;
  int quads_remaining;
  int named;
  int taken_before;
  int wrong_before;
  int after_select;

  initial begin
    void'($value$plusargs("select_fall=%s", select_fall));
    if (select_fall != "ctrl" && select_fall != "trst") begin
      $display("BENCH FAIL: +select_fall must be ctrl or trst");
      $finish;
    end

    #0.1ns;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    trst_n = 1'b0;
    #20ns;
    trst_n = 1'b1;
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    tap_idle_from_reset();

    // symbols 0 and 1 whole, then the iFFT stops during the readout of symbol 0
    open_section();
    send_symbol(0);
    send_symbol(1);
    repeat (400) @(posedge clk);
    @(negedge clk);
    ifft_ready[0] = 1'b0;
    if (quads_taken == 0 || quads_taken >= 3 * NUM_PRB_MAX) begin
      fail($sformatf("ready fell after %0d quads, not during the readout of symbol 0", quads_taken));
    end
    quads_remaining = 2 * 3 * NUM_PRB_MAX - quads_taken;
    named = (quads_remaining < HELD_QUADS) ? quads_remaining : HELD_QUADS;
    repeat (200) @(posedge clk);

    // a whole run, then select falls through MBIST_CTRL or trst_n
    mbist_ctrl(2'b11);
    if (select_fall == "ctrl") begin
      repeat (MBIST_WAIT_CYCLES) @(posedge clk);
      check_status_done();
      mbist_ctrl(2'b00);
    end else begin
      repeat (TRST_WAIT_CYCLES) @(posedge clk);
      @(negedge tck);
      #0.7ns;
      trst_n = 1'b0;
      #20ns;
      trst_n = 1'b1;
      @(negedge tck);
      tap_step(1'b1, 1'b0, tap_tdo_unused);
      tap_step(1'b1, 1'b0, tap_tdo_unused);
      tap_step(1'b0, 1'b0, tap_tdo_unused);
    end
    repeat (20) @(posedge clk);

    // only the held quads, then nothing until the core reset
    taken_before = quads_taken;
    wrong_before = quads_wrong;
    @(negedge clk);
    ifft_ready[0] = 1'b1;
    repeat (3000) @(posedge clk);
    after_select = quads_taken - taken_before;
    $display("select fell by %s: %0d quads after select fell, %0d wrong, %0d held when it rose",
             select_fall, after_select, quads_wrong - wrong_before, named);
    if (after_select != named) begin
      fail($sformatf("%0d quads left port 0 after select fell, expected the %0d held ones",
                     after_select, named));
    end
    if (ifft_valid[0] !== 1'b0) fail("ifft0_valid still high before the core reset");

    // a core reset is a clean start: three symbols with the iFFT stopped, so that the
    // third waits at the input buffer head until its credits run out
    core_reset();
    expected.delete();
    quad_pos = 0;
    wrong_before = quads_wrong;
    taken_before = quads_taken;
    @(negedge clk);
    ifft_ready[0] = 1'b0;
    open_section();
    ready_cycle = cycle + 1500;
    send_symbol(2);
    send_symbol(3);
    send_symbol(4);
    repeat (3000) @(posedge clk);
    $display("after the core reset: %0d quads, %0d wrong, %0d symbols not read out",
             quads_taken - taken_before, quads_wrong - wrong_before, expected.size());
    if (expected.size() != 0 || quads_taken - taken_before != 3 * 3 * NUM_PRB_MAX) begin
      fail($sformatf("after the core reset %0d quads of %0d were read out",
                     quads_taken - taken_before, 3 * 3 * NUM_PRB_MAX));
    end

    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #100us;
    if (!finished) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
  end

endmodule
