`timescale 1ns / 1ps

module sbr_cplane_tb;

  import sbr_tb_pkg::*;

  localparam int SYNC_LIMIT_CYCLES = 30000;
  localparam int QUIET_CYCLES = 2000;
  localparam int DRAIN_LIMIT_CYCLES = 400000;
  localparam int MAX_REPORTS = 20;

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
  logic cp_tvalid = 1'b0;
  logic cp_tready;
  logic [63:0] cp_tdata = '0;
  logic cp_tlast = 1'b0;
  logic up_tvalid = 1'b0;
  logic up_tready;
  logic [255:0] up_tdata = '0;
  logic [29:0] up_tuser = '0;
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
  logic [1:0] bresp;
  logic arvalid = 1'b0;
  logic arready;
  logic [11:0] araddr = '0;
  logic rvalid;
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
    .cp_tvalid      (cp_tvalid),
    .cp_tready      (cp_tready),
    .cp_tdata       (cp_tdata),
    .cp_tlast       (cp_tlast),
    .up_tvalid      (up_tvalid),
    .up_tready      (up_tready),
    .up_tdata       (up_tdata),
    .up_tuser       (up_tuser),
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
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_araddr  (araddr),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rresp   (rresp),
    .s_axil_rdata   (rdata),
    .tap_tms        (1'b1),
    .tap_tdi        (1'b0),
    .tap_tdo        (tap_tdo)
  );

  string test = "";
  Item items[$];
  Expected segments[$];
  int errors = 0;
  longint cycle = 0;
  longint last_activity = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // C-plane source
  bit [63:0] cp_beats[$];
  bit cp_lasts[$];
  int cp_packets_done = 0;
  longint cp_done_cycle[$];

  always @(posedge clk) begin
    if (cp_tvalid && cp_tready) begin
      if (cp_tlast) begin
        cp_packets_done++;
        cp_done_cycle.push_back(cycle);
      end
      void'(cp_beats.pop_front());
      void'(cp_lasts.pop_front());
      last_activity = cycle;
    end
    cp_tvalid <= cp_beats.size() > 0;
    if (cp_beats.size() > 0) begin
      cp_tdata <= cp_beats[0];
      cp_tlast <= cp_lasts[0];
    end
  end

  // U-plane source
  bit [255:0] up_datas[$];
  bit [29:0] up_users[$];

  always @(posedge clk) begin
    if (up_tvalid && up_tready) begin
      void'(up_datas.pop_front());
      void'(up_users.pop_front());
      last_activity = cycle;
    end
    up_tvalid <= up_datas.size() > 0;
    if (up_datas.size() > 0) begin
      up_tdata <= up_datas[0];
      up_tuser <= up_users[0];
    end
  end

  // readout, checked quad by quad against the expected streams
  int symbol_index [4] = '{0, 0, 0, 0};
  int quad_index [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    for (int layer = 0; layer < 4; layer++) begin
      if (ifft_valid[layer] === 1'b1 && segments.size() > 0) begin
        last_activity = cycle;
        check_quad(layer);
      end
    end
  end

  task automatic check_quad(int layer);
    Symbol symbol;
    int q;
    if (symbol_index[layer] >= segments[0].streams[layer].size()) begin
      fail($sformatf("port %0d sends a quad beyond its %0d expected symbols", layer,
                     segments[0].streams[layer].size()));
      return;
    end
    symbol = segments[0].streams[layer][symbol_index[layer]];
    q = quad_index[layer];
    if (ifft_user[layer] !== 4'(symbol.symbol)) begin
      fail($sformatf("port %0d symbol %0d quad %0d carries symbol number %0d, expected %0d", layer,
                     symbol_index[layer], q, ifft_user[layer], symbol.symbol));
    end
    if (ifft_data[layer] !== symbol.quad(q)) begin
      fail($sformatf("port %0d symbol %0d (number %0d) quad %0d is %032h, expected %032h", layer,
                     symbol_index[layer], symbol.symbol, q, ifft_data[layer], symbol.quad(q)));
    end
    if (ifft_last[layer] !== (q == symbol.num_quads() - 1)) begin
      fail($sformatf("port %0d symbol %0d quad %0d has last %0b", layer, symbol_index[layer], q,
                     ifft_last[layer]));
    end
    if (ifft_last[layer] === 1'b1 || q == symbol.num_quads() - 1) begin
      symbol_index[layer]++;
      quad_index[layer] = 0;
    end else begin
      quad_index[layer]++;
    end
  endtask

  // AXI4-Lite master, driven and sampled just after each ctl_clk edge
  task automatic ctl_step();
    @(posedge ctl_clk);
    #0.1ns;
  endtask

  task automatic axi_write(bit [11:0] addr, bit [31:0] data, output int resp);
    bit address_taken;
    bit data_taken;
    ctl_step();
    awvalid = 1'b1;
    awaddr = addr;
    wvalid = 1'b1;
    wdata = data;
    while (awvalid || wvalid) begin
      address_taken = awvalid && awready;
      data_taken = wvalid && wready;
      ctl_step();
      if (address_taken) awvalid = 1'b0;
      if (data_taken) wvalid = 1'b0;
    end
    while (bvalid !== 1'b1) ctl_step();
    resp = int'(bresp);
    ctl_step();
  endtask

  task automatic axi_read(bit [11:0] addr, output bit [31:0] data, output int resp);
    bit address_taken;
    ctl_step();
    arvalid = 1'b1;
    araddr = addr;
    while (arvalid) begin
      address_taken = arready;
      ctl_step();
      if (address_taken) arvalid = 1'b0;
    end
    while (rvalid !== 1'b1) ctl_step();
    data = rdata;
    resp = int'(rresp);
    ctl_step();
  endtask

  // stimulus items
  task automatic wait_sources_idle();
    while (up_datas.size() > 0 || up_tvalid) @(posedge clk);
  endtask

  task automatic do_cfg(int value);
    int resp;
    axi_write(ADDR_CONFIG, 32'(value), resp);
    if (resp != RESP_OKAY) fail($sformatf("CONFIG write of %0d answered %0d", value, resp));
    repeat (8) @(posedge clk);
  endtask

  // a packet that is never taken is the hang that this bench looks for
  task automatic do_sync(int packets);
    longint start;
    start = cycle;
    while (cp_packets_done < packets) begin
      @(posedge clk);
      if (cycle - start > SYNC_LIMIT_CYCLES) begin
        fail($sformatf("C-plane hang: %0d of %0d packets taken after %0d cycles, cp_tready %0b",
                       cp_packets_done, packets, SYNC_LIMIT_CYCLES, cp_tready));
        report_status();
        finish_run();
      end
    end
    if (packets > 0) begin
      while (cycle < cp_done_cycle[packets-1] + 32) @(posedge clk);
    end
  endtask

  task automatic do_drain();
    longint start;
    start = cycle;
    while (cp_beats.size() > 0 || up_datas.size() > 0 || cycle - last_activity < QUIET_CYCLES) begin
      @(posedge clk);
      if (cycle - start > DRAIN_LIMIT_CYCLES) begin
        fail($sformatf("no quiet spell of %0d cycles within %0d cycles, %0d C-plane beats waiting",
                       QUIET_CYCLES, DRAIN_LIMIT_CYCLES, cp_beats.size()));
        finish_run();
      end
    end
  endtask

  int check_index = 0;

  task automatic do_check();
    bit [31:0] data;
    int resp;
    bit [11:0] addr;
    string line;
    if (check_index >= segments[0].checks.size()) begin
      fail("the expected file has no values for this check");
      return;
    end
    line = $sformatf("check %0d:", check_index);
    for (int i = 0; i <= NUM_COUNTERS; i++) begin
      addr = (i < NUM_COUNTERS) ? ADDR_COUNTER0 + 12'(4 * i) : ADDR_STATUS;
      axi_read(addr, data, resp);
      line = {line, $sformatf(" %s=%0d", (i < NUM_COUNTERS) ? counter_name(i) : "status", data)};
      if (resp != RESP_OKAY) fail($sformatf("read of %03h answered %0d", addr, resp));
      if (data != 32'(segments[0].checks[check_index][i])) begin
        fail($sformatf("%s is %0d, expected %0d", (i < NUM_COUNTERS) ? counter_name(i) : "STATUS",
                       data, segments[0].checks[check_index][i]));
      end
    end
    $display("%s", line);
    check_index++;
  endtask

  task automatic report_status();
    bit [31:0] data;
    int resp;
    axi_read(ADDR_STATUS, data, resp);
    $display("STATUS %0d, symbols read out %0d %0d %0d %0d", data, symbol_index[0],
             symbol_index[1], symbol_index[2], symbol_index[3]);
  endtask

  task automatic finish_run();
    for (int layer = 0; layer < 4; layer++) begin
      if (symbol_index[layer] != segments[0].streams[layer].size() || quad_index[layer] != 0) begin
        fail($sformatf("port %0d read out %0d symbols and %0d quads, expected %0d symbols", layer,
                       symbol_index[layer], quad_index[layer], segments[0].streams[layer].size()));
      end
    end
    if (check_index != segments[0].checks.size()) begin
      fail($sformatf("%0d checks made, the expected file has %0d", check_index,
                     segments[0].checks.size()));
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors (test %s)", errors, test);
    $finish;
  endtask

  task automatic run_items();
    foreach (items[i]) begin
      if (items[i].kind == "up") begin
        up_datas.push_back(items[i].tdata);
        up_users.push_back(items[i].tuser);
        continue;
      end
      wait_sources_idle();
      case (items[i].kind)
        "cfg": do_cfg(items[i].args[0]);
        "cp": begin
          cp_beats.push_back(items[i].beat);
          cp_lasts.push_back(items[i].args[0] != 0);
        end
        "sync": do_sync(items[i].args[0]);
        "drain": do_drain();
        "check": do_check();
        "end": begin
          do_drain();
          return;
        end
        default: fail({"unknown stimulus item ", items[i].kind});
      endcase
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    if (!read_stimulus({"tests/cases/", test, ".stim"}, items)
        || !read_expected({"tests/cases/", test, ".exp"}, segments)) begin
      $display("BENCH FAIL: no case files for +test=%s", test);
      $finish;
    end
    if (segments.size() != 1) begin
      $display("BENCH FAIL: %0d segments in the expected file; this bench runs one", segments.size());
      $finish;
    end
    repeat (20) @(posedge clk);
    #0.1ns;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    trst_n = 1'b1;
    while (cp_tready !== 1'b1 || up_tready !== 1'b1) @(posedge clk);
    run_items();
    finish_run();
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog after %0d cycles (test %s)", cycle, test);
    $finish;
  end

endmodule
