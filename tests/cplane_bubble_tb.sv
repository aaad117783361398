`timescale 1ns / 1ps

// U-plane beats lost at the port to one C-plane packet, with table 1 held and table 0 free
module sbr_cplane_bubble_tb;

  import sbr_tb_pkg::*;

  localparam int NUM_PRB = 8;
  localparam int NUM_QUADS = 3 * NUM_PRB;
  localparam int WINDOW_CYCLES = 300;
  localparam int PACKET_EDGE = 150;
  localparam int MOST_LOST = 2;
  localparam int WAIT_LIMIT_CYCLES = 5000;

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

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR: %s", message);
  endtask

  // slot numbers, S even
  localparam bit [7:0] SLOT_S = 8'd4;
  localparam bit [7:0] SLOT_HELD = SLOT_S + 8'd1;
  localparam bit [7:0] SLOT_NEXT = SLOT_S + 8'd2;
  localparam bit [11:0] STREAM_SID = 12'd60;
  localparam bit [11:0] TEST_SID = 12'd9;

  function automatic bit [63:0] header(bit [7:0] slot, bit [11:0] sid, bit [1:0] layer,
                                       bit [8:0] prb_start, bit [8:0] prb_count, bit [1:0] ext,
                                       bit [3:0] ranges);
    bit [63:0] beat;
    beat = '0;
    beat[11:0] = sid;
    beat[13:12] = layer;
    beat[21:14] = slot;
    beat[25:22] = 4'd0;
    beat[29:26] = 4'd14;
    beat[38:30] = prb_start;
    beat[47:39] = prb_count;
    beat[55:48] = 8'h91;
    beat[57:56] = ext;
    beat[62:59] = ranges;
    return beat;
  endfunction

  function automatic bit [29:0] user(bit [1:0] layer, bit parity, bit [3:0] symbol,
                                     bit [11:0] sid, bit [8:0] index, bit eos, bit marker);
    return {marker, eos, index, sid, symbol, parity, layer};
  endfunction

  function automatic bit [255:0] test_data();
    bit [255:0] data;
    data = '0;
    for (int re = 0; re < 12; re++) begin
      data[18*re +: 9] = 9'(re + 2);
      data[18*re+9 +: 9] = 9'(-(re + 5));
    end
    data[219:216] = 4'd3;
    return data;
  endfunction

  // C-plane packet beats
  bit [63:0] cp_beats[$];
  bit cp_lasts[$];

  // one packet of the trial: the held slot's table or the next slot's, of one extension
  task automatic push_packet(bit opens, int ext, output bit [1:0] layer, output bit parity,
                             output bit [8:0] index, output int address);
    bit [7:0] slot;
    slot = opens ? SLOT_NEXT : SLOT_HELD;
    layer = opens ? 2'd2 : 2'd3;
    parity = slot[0];
    case (ext)
      0: begin
        cp_beats.push_back(header(slot, TEST_SID, layer, 9'd2, 9'd2, 2'd0, 4'd0));
        cp_lasts.push_back(1'b1);
        index = 9'd0;
        address = 2;
      end
      1: begin
        cp_beats.push_back(header(slot, TEST_SID, layer, 9'd0, 9'd0, 2'd1, 4'd0));
        cp_lasts.push_back(1'b0);
        cp_beats.push_back({33'd0, 3'd0, 28'h000_0008});
        cp_lasts.push_back(1'b1);
        index = 9'd0;
        address = 3;
      end
      default: begin
        cp_beats.push_back(header(slot, TEST_SID, layer, 9'd0, 9'd0, 2'd2, 4'd2));
        cp_lasts.push_back(1'b0);
        cp_beats.push_back({46'd0, 9'd1, 9'd1});
        cp_lasts.push_back(1'b0);
        cp_beats.push_back({46'd0, 9'd2, 9'd5});
        cp_lasts.push_back(1'b1);
        index = 9'd1;
        address = 5;
      end
    endcase
  endtask

  // readout of all four ports; the quads of the probe's PRB must hold its data, all others zero
  int quad_index [4] = '{0, 0, 0, 0};
  int symbols_read [4] = '{0, 0, 0, 0};
  int quads_wrong = 0;
  int probe_quads = 0;
  bit probe_armed = 1'b0;
  int probe_port = 0;
  int probe_address = 0;
  prb_t probe_prb;

  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (rst_n && ifft_valid[port] === 1'b1) begin
        quad_t expected;
        expected = '0;
        if (probe_armed && port == probe_port && quad_index[port] / 3 == probe_address) begin
          expected = probe_prb[128*(quad_index[port]%3) +: 128];
        end
        if (ifft_data[port] !== expected || ifft_last[port] !== (quad_index[port] == NUM_QUADS - 1)) begin
          quads_wrong++;
        end else if (expected != 0) begin
          probe_quads++;
        end
        if (ifft_last[port] === 1'b1 || quad_index[port] == NUM_QUADS - 1) begin
          symbols_read[port]++;
          quad_index[port] = 0;
        end else begin
          quad_index[port]++;
        end
      end
    end
  end

  task automatic step();
    @(posedge clk);
    #0.1ns;
  endtask

  task automatic ctl_step();
    @(posedge ctl_clk);
    #0.1ns;
  endtask

  task automatic axi_write(bit [11:0] addr, bit [31:0] data);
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
    if (bresp != 2'd0) fail($sformatf("write of %03h answered %0d", addr, bresp));
    ctl_step();
  endtask

  task automatic axi_read(bit [11:0] addr, output bit [31:0] data);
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
    if (rresp != 2'd0) fail($sformatf("read of %03h answered %0d", addr, rresp));
    ctl_step();
  endtask

  task automatic read_counters(output bit [31:0] counters [NUM_COUNTERS]);
    for (int i = 0; i < NUM_COUNTERS; i++) axi_read(ADDR_COUNTER0 + 12'(4 * i), counters[i]);
  endtask

  task automatic core_reset();
    bit [31:0] config_value;
    step();
    rst_n = 1'b0;
    cp_tvalid = 1'b0;
    up_tvalid = 1'b0;
    repeat (20) step();
    rst_n = 1'b1;
    while (cp_tready !== 1'b1 || up_tready !== 1'b1) step();
    quad_index = '{0, 0, 0, 0};
    symbols_read = '{0, 0, 0, 0};
    quads_wrong = 0;
    probe_quads = 0;
    probe_armed = 1'b0;
    axi_write(ADDR_CONFIG, NUM_PRB);
    axi_read(ADDR_CONFIG, config_value);
    if (config_value != NUM_PRB) fail($sformatf("CONFIG reads %0d after writing %0d", config_value, NUM_PRB));
    repeat (8) step();
  endtask

  task automatic send_cplane();
    int cycles;
    cycles = 0;
    while (cp_beats.size() > 0) begin
      cp_tvalid = 1'b1;
      cp_tdata = cp_beats[0];
      cp_tlast = cp_lasts[0];
      if (cp_tready) begin
        void'(cp_beats.pop_front());
        void'(cp_lasts.pop_front());
      end
      step();
      cycles++;
      if (cycles > WAIT_LIMIT_CYCLES) begin
        fail("C-plane beats not taken");
        cp_beats.delete();
        cp_lasts.delete();
      end
    end
    cp_tvalid = 1'b0;
    repeat (40) step();
  endtask

  task automatic send_uplane(bit [255:0] data, bit [29:0] tuser);
    int cycles;
    cycles = 0;
    up_tvalid = 1'b1;
    up_tdata = data;
    up_tuser = tuser;
    while (up_tready !== 1'b1 && cycles < WAIT_LIMIT_CYCLES) begin
      step();
      cycles++;
    end
    if (cycles >= WAIT_LIMIT_CYCLES) fail("U-plane beat not taken");
    step();
    up_tvalid = 1'b0;
  endtask

  task automatic wait_symbols(int expected [4]);
    int cycles;
    cycles = 0;
    while (symbols_read != expected && cycles < WAIT_LIMIT_CYCLES) begin
      step();
      cycles++;
    end
    if (symbols_read != expected) begin
      fail($sformatf("symbols read out %0d %0d %0d %0d, expected %0d %0d %0d %0d", symbols_read[0],
                     symbols_read[1], symbols_read[2], symbols_read[3], expected[0], expected[1],
                     expected[2], expected[3]));
    end
    repeat (20) step();
  endtask

  // slot S has a section on layer 0 and slot S+1 one on layer 1. every layer ends slot S, so
  // table 0 is free, and layer 3 stays inside slot S+1, so table 1 is held
  task automatic setup();
    bit [31:0] counters [NUM_COUNTERS];
    bit [31:0] status;
    cp_beats.push_back(header(SLOT_S, 12'd1, 2'd0, 9'd0, 9'd5, 2'd0, 4'd0));
    cp_lasts.push_back(1'b1);
    cp_beats.push_back(header(SLOT_HELD, 12'd2, 2'd1, 9'd0, 9'd5, 2'd0, 4'd0));
    cp_lasts.push_back(1'b1);
    send_cplane();
    for (int symbol = 0; symbol < NUM_SYMBOLS; symbol++) begin
      for (int layer = 0; layer < 4; layer++) begin
        send_uplane('0, user(2'(layer), SLOT_S[0], 4'(symbol), 12'd0, 9'd0, 1'b1, 1'b1));
      end
    end
    for (int symbol = 0; symbol < NUM_SYMBOLS; symbol++) begin
      for (int layer = 0; layer < 3; layer++) begin
        send_uplane('0, user(2'(layer), SLOT_HELD[0], 4'(symbol), 12'd0, 9'd0, 1'b1, 1'b1));
      end
    end
    wait_symbols('{28, 28, 28, 14});
    axi_read(ADDR_STATUS, status);
    if (status != 32'd2) fail($sformatf("STATUS is %0d before the window, expected 2", status));
    read_counters(counters);
    foreach (counters[i]) begin
      if (counters[i] != 0) fail($sformatf("%s is %0d before the window", counter_name(i), counters[i]));
    end
  endtask

  // one window: the stream at every edge, the packet's first beat offered at PACKET_EDGE
  task automatic window(output int lost, output int taken, output int last_beat_edge,
                        output string lost_edges);
    bit cp_take;
    lost = 0;
    lost_edges = "";
    taken = 0;
    last_beat_edge = -1;
    cp_take = 1'b0;
    for (int edge_index = 0; edge_index < WINDOW_CYCLES; edge_index++) begin
      if (cp_take) begin
        if (cp_lasts[0]) last_beat_edge = edge_index - 1;
        void'(cp_beats.pop_front());
        void'(cp_lasts.pop_front());
      end
      cp_tvalid = edge_index >= PACKET_EDGE && cp_beats.size() > 0;
      if (cp_tvalid) begin
        cp_tdata = cp_beats[0];
        cp_tlast = cp_lasts[0];
      end
      cp_take = cp_tvalid && cp_tready;
      up_tvalid = 1'b1;
      up_tdata = '0;
      up_tuser = user(2'd0, SLOT_NEXT[0], 4'd0, STREAM_SID, 9'd0, 1'b0, 1'b0);
      if (up_tready) begin
        taken++;
      end else begin
        lost++;
        lost_edges = {lost_edges, $sformatf(" %0d", edge_index)};
      end
      step();
    end
    if (cp_take) begin
      if (cp_lasts[0]) last_beat_edge = WINDOW_CYCLES - 1;
      void'(cp_beats.pop_front());
      void'(cp_lasts.pop_front());
    end
    cp_tvalid = 1'b0;
    up_tvalid = 1'b0;
  endtask

  // returns the beats lost in the window; with a packet, its PRB must then be found
  task automatic trial(string name, bit with_packet, bit opens, int ext, output int lost);
    bit [31:0] counters [NUM_COUNTERS];
    bit [1:0] layer;
    bit parity;
    bit [8:0] index;
    int taken;
    int last_beat_edge;
    string lost_edges;
    int expected_symbols [4];
    core_reset();
    setup();
    if (with_packet) begin
      push_packet(opens, ext, layer, parity, index, probe_address);
    end
    window(lost, taken, last_beat_edge, lost_edges);
    repeat (60) step();
    if (with_packet) begin
      if (cp_beats.size() != 0 || last_beat_edge < 0) begin
        fail($sformatf("%s: packet not taken within the window", name));
        cp_beats.delete();
        cp_lasts.delete();
      end
      probe_port = int'(layer);
      probe_prb = decompress(test_data());
      probe_armed = 1'b1;
      expected_symbols = symbols_read;
      expected_symbols[layer]++;
      send_uplane(test_data(), user(layer, parity, 4'd0, TEST_SID, index, 1'b1, 1'b0));
      wait_symbols(expected_symbols);
      if (probe_quads != 3) fail($sformatf("%s: %0d of the PRB's 3 quads read out at PRB %0d",
                                           name, probe_quads, probe_address));
    end
    if (quads_wrong != 0) fail($sformatf("%s: %0d wrong quads", name, quads_wrong));
    read_counters(counters);
    if (counters[CNT_UP_NODESC] != 32'(taken)) begin
      fail($sformatf("%s: UP_NODESC %0d, expected the %0d beats of the stream", name,
                     counters[CNT_UP_NODESC], taken));
    end
    if (counters[CNT_CP_DUP] != 0 || counters[CNT_CP_BAD] != 0 || counters[CNT_UP_RANGE] != 0
        || counters[CNT_UP_ADDR] != 0 || counters[CNT_UP_COPY] != 0) begin
      fail($sformatf("%s: counters %0d %0d %0d %0d %0d %0d", name, counters[0], counters[1],
                     counters[2], counters[3], counters[4], counters[5]));
    end
    if (lost_edges == "") lost_edges = " none";
    if (with_packet) begin
      $display("%s: lost beats %0d (edges%s), last beat taken at edge %0d", name, lost, lost_edges,
               last_beat_edge);
    end else begin
      $display("%s: lost beats %0d", name, lost);
    end
  endtask

  // the stream's rows are written before the first reset and keep an extension-0 descriptor
  // through the resets. the stage-2 prefetch reads a row's extension field whatever its valid
  // flop holds, and a row that read as extension 2 would hold the writer's range entries
  task automatic fill_stream_rows();
    core_reset();
    cp_beats.push_back(header(SLOT_S, STREAM_SID, 2'd0, 9'd0, 9'd1, 2'd0, 4'd0));
    cp_lasts.push_back(1'b1);
    cp_beats.push_back(header(SLOT_HELD, STREAM_SID, 2'd0, 9'd0, 9'd1, 2'd0, 4'd0));
    cp_lasts.push_back(1'b1);
    send_cplane();
  endtask

  initial begin
    int lost;
    string name;
    repeat (20) step();
    ctl_rst_n = 1'b1;
    trst_n = 1'b1;
    fill_stream_rows();
    trial("no packet", 1'b0, 1'b0, 0, lost);
    if (lost != 0) fail($sformatf("no packet: %0d beats lost, expected 0", lost));
    for (int ext = 0; ext < 3; ext++) begin
      for (int opens = 0; opens < 2; opens++) begin
        if (opens) name = $sformatf("extension %0d, slot S+2, opens table 0", ext);
        else name = $sformatf("extension %0d, slot S+1, table held", ext);
        trial(name, 1'b1, opens[0], ext, lost);
        if (lost > MOST_LOST) fail($sformatf("%s: %0d beats lost, at most %0d allowed", name, lost, MOST_LOST));
      end
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
