`timescale 1ns / 1ps

// The AXI4-Lite readies after a core reset that loses no request. The interface description
// (Resets at the ports) has the core leave reset at one clk edge, where cp_tready and
// up_tready rise, and s_axil_awready, s_axil_wready and s_axil_arready rise at the first
// ctl_clk edge at which the core is out of reset and the channel's lost requests have been
// answered. With the channels idle nothing is lost, so all three rise at the first ctl_clk
// edge at or after the edge where cp_tready rises. Pulses of 16 to 23 clk cycles hold the
// slave's view of the core in reset for every count of ctl_clk edges modulo 4.
module sbr_axil_reset_tb;

  import sbr_tb_pkg::*;

  localparam int FIRST_LENGTH = 16;
  localparam int LENGTHS = 8;
  localparam int WAIT_EDGES = 40;
  localparam bit [31:0] CONFIG_VALUE = 32'd131;

  real period_ns = 0.941;
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = 1'b1;
      ctl_clk = !ctl_clk;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  always #10ns tck = !tck;

  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic [31:0] scan_out;
  logic cp_tready;
  logic up_tready;
  logic ifft_valid [4];
  logic ifft_last [4];
  logic [127:0] ifft_data [4];
  logic [3:0] ifft_user [4];
  logic ul_out_valid;
  logic [511:0] ul_out_data;
  logic awvalid = 1'b0;
  logic awready;
  logic [11:0] awaddr = '0;
  logic wvalid = 1'b0;
  logic wready;
  logic [31:0] wdata = '0;
  logic bvalid;
  logic bready = 1'b0;
  logic [1:0] bresp;
  logic arvalid = 1'b0;
  logic arready;
  logic [11:0] araddr = '0;
  logic rvalid;
  logic rready = 1'b0;
  logic [1:0] rresp;
  logic [31:0] rdata;
  logic tap_tdo;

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
    .cp_tvalid      (1'b0),
    .cp_tready      (cp_tready),
    .cp_tdata       (64'd0),
    .cp_tlast       (1'b0),
    .up_tvalid      (1'b0),
    .up_tready      (up_tready),
    .up_tdata       (256'd0),
    .up_tuser       (30'd0),
    .ifft0_valid    (ifft_valid[0]),
    .ifft0_ready    (1'b1),
    .ifft0_last     (ifft_last[0]),
    .ifft0_data     (ifft_data[0]),
    .ifft0_user     (ifft_user[0]),
    .ifft1_valid    (ifft_valid[1]),
    .ifft1_ready    (1'b1),
    .ifft1_last     (ifft_last[1]),
    .ifft1_data     (ifft_data[1]),
    .ifft1_user     (ifft_user[1]),
    .ifft2_valid    (ifft_valid[2]),
    .ifft2_ready    (1'b1),
    .ifft2_last     (ifft_last[2]),
    .ifft2_data     (ifft_data[2]),
    .ifft2_user     (ifft_user[2]),
    .ifft3_valid    (ifft_valid[3]),
    .ifft3_ready    (1'b1),
    .ifft3_last     (ifft_last[3]),
    .ifft3_data     (ifft_data[3]),
    .ifft3_user     (ifft_user[3]),
    .ul_in_valid    (1'b0),
    .ul_in_data     (512'd0),
    .ul_out_valid   (ul_out_valid),
    .ul_out_data    (ul_out_data),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_awaddr  (awaddr),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_araddr  (araddr),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .s_axil_rresp   (rresp),
    .s_axil_rdata   (rdata),
    .tap_tms        (1'b1),
    .tap_tdi        (1'b0),
    .tap_tdo        (tap_tdo)
  );

  int errors = 0;
  string names [3] = '{"s_axil_awready", "s_axil_wready", "s_axil_arready"};

  task automatic fail(string message);
    errors++;
    $display("ERROR at %.3f ns: %s", $realtime, message);
  endtask

  // clk edges, counted at each rising edge; the outputs are sampled 0.1 ns after the falling
  // edge, where they hold what the last rising edge gave them
  longint edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  task automatic sample();
    @(negedge clk);
    #0.1ns;
  endtask

  // at a sampling point with ctl_clk low the next rising clk edge is a ctl_clk edge
  task automatic before_ctl_edge();
    do sample(); while (ctl_clk !== 1'b0);
  endtask

  // AXI4-Lite master in the ctl_clk domain: inputs change after the falling clk edge before
  // a ctl_clk edge, and a transfer whose valid and ready are high there is taken at that edge
  task automatic axi_write(bit [11:0] addr, bit [31:0] data, output logic [1:0] resp);
    bit aw_take;
    bit w_take;
    bit answered;
    before_ctl_edge();
    awvalid = 1'b1;
    awaddr = addr;
    wvalid = 1'b1;
    wdata = data;
    bready = 1'b1;
    resp = 2'b11;
    answered = 1'b0;
    for (int step = 0; step < 64 && (awvalid || wvalid || !answered); step++) begin
      aw_take = awvalid && awready === 1'b1;
      w_take = wvalid && wready === 1'b1;
      if (bvalid === 1'b1) begin
        resp = bresp;
        answered = 1'b1;
      end
      before_ctl_edge();
      if (aw_take) awvalid = 1'b0;
      if (w_take) wvalid = 1'b0;
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    if (!answered) fail($sformatf("write of %h not answered within 64 ctl_clk edges", addr));
  endtask

  task automatic axi_read(bit [11:0] addr, output logic [1:0] resp, output logic [31:0] data);
    bit ar_take;
    bit answered;
    before_ctl_edge();
    arvalid = 1'b1;
    araddr = addr;
    rready = 1'b1;
    resp = 2'b11;
    data = '0;
    answered = 1'b0;
    for (int step = 0; step < 64 && (arvalid || !answered); step++) begin
      ar_take = arvalid && arready === 1'b1;
      if (rvalid === 1'b1) begin
        resp = rresp;
        data = rdata;
        answered = 1'b1;
      end
      before_ctl_edge();
      if (ar_take) arvalid = 1'b0;
    end
    arvalid = 1'b0;
    rready = 1'b0;
    if (!answered) fail($sformatf("read of %h not answered within 64 ctl_clk edges", addr));
  endtask

  // one core reset of the given length, asserted just after a ctl_clk edge; returns the edge
  // at which cp_tready rose, the first ctl_clk edge at or after it, and the edges at which the
  // three readies rose, -1 where none did
  task automatic core_reset(int length, output longint out_edge, output longint expected,
                            output longint rise [3]);
    logic [2:0] ready;
    before_ctl_edge();
    @(posedge clk);
    #0.2ns;
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #0.2ns;
    rst_n = 1'b1;
    out_edge = -1;
    expected = -1;
    rise = '{-1, -1, -1};
    for (int step = 0; step < WAIT_EDGES; step++) begin
      sample();
      ready = {arready, wready, awready};
      if (out_edge < 0 && cp_tready === 1'b1) begin
        out_edge = edge_count;
        // ctl_clk is high after the rising clk edges that are ctl_clk edges
        expected = (ctl_clk === 1'b1) ? edge_count : edge_count + 1;
      end
      for (int c = 0; c < 3; c++) begin
        if (rise[c] < 0 && ready[c] === 1'b1) begin
          rise[c] = edge_count;
          if (out_edge < 0) begin
            fail($sformatf("core reset of %0d cycles: %s rose before cp_tready", length, names[c]));
          end
        end
      end
    end
  endtask

  initial begin
    longint out_edge;
    longint expected;
    longint rise [3];
    string line;
    logic [1:0] resp;
    logic [31:0] data;
    // every reset from the start
    repeat (20) @(posedge clk);
    #0.2ns;
    trst_n = 1'b1;
    ctl_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    if (cp_tready !== 1'b1 || awready !== 1'b1 || wready !== 1'b1 || arready !== 1'b1) begin
      fail("cp_tready or an AXI4-Lite ready low 20 cycles after the first reset");
    end
    line = "";
    for (int length = FIRST_LENGTH; length < FIRST_LENGTH + LENGTHS; length++) begin
      core_reset(length, out_edge, expected, rise);
      if (out_edge < 0) begin
        fail($sformatf("core reset of %0d cycles: cp_tready still low %0d edges after the pin rose",
                       length, WAIT_EDGES));
      end
      for (int c = 0; c < 3; c++) begin
        if (rise[c] < 0) begin
          fail($sformatf("core reset of %0d cycles: %s still low %0d edges after the pin rose",
                         length, names[c], WAIT_EDGES));
        end else if (expected >= 0 && rise[c] != expected) begin
          fail($sformatf("core reset of %0d cycles: %s rose %0d clk edge(s) after the core's first ctl_clk edge out of reset",
                         length, names[c], rise[c] - expected));
        end
      end
      line = {line, $sformatf(" %0d:%0d/%0d/%0d", length, rise[0] - expected, rise[1] - expected,
                              rise[2] - expected)};
    end
    $display("pulse length:AW/W/AR ready rise after the core's first ctl_clk edge out of reset, in clk edges:%s",
             line);
    // the slave takes requests again: CONFIG, which the core reset set to 273, written and read
    axi_write(ADDR_CONFIG, CONFIG_VALUE, resp);
    if (resp !== 2'(RESP_OKAY)) fail($sformatf("write of CONFIG after the resets answered %b", resp));
    axi_read(ADDR_CONFIG, resp, data);
    if (resp !== 2'(RESP_OKAY) || data !== CONFIG_VALUE) begin
      fail($sformatf("CONFIG after the resets read %h/%b, expected %h/00", data, resp, CONFIG_VALUE));
    end
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
