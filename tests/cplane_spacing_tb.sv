`timescale 1ns / 1ps

// spacing between a section's C-plane packet and its first U-plane PRB. each trial resets the
// core, sends one packet and one PRB of its section at a set number of edges after the edge
// that takes the packet's last beat, and reads UP_NODESC and the symbol's readout
module sbr_cplane_spacing_tb;

  import sbr_tb_pkg::*;

  localparam int TRIAL_LIMIT_CYCLES = 4000;
  localparam int NUM_QUADS = 3 * NUM_PRB_MAX;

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

  // packet fields
  localparam bit [6:0] SLOT = 7'd2;
  localparam bit [11:0] TEST_SID = 12'd5;
  localparam bit [11:0] OTHER_SID = 12'd60;
  localparam bit [3:0] TEST_SYM = 4'd2;

  function automatic bit [63:0] header(bit [11:0] sid, bit [1:0] layer, bit [8:0] prb_start,
                                       bit [8:0] prb_count, bit [1:0] ext, bit [3:0] ranges);
    bit [63:0] beat;
    beat = '0;
    beat[11:0] = sid;
    beat[13:12] = layer;
    beat[21:14] = {SLOT, 1'b0};
    beat[25:22] = 4'd0;
    beat[29:26] = 4'd14;
    beat[38:30] = prb_start;
    beat[47:39] = prb_count;
    beat[55:48] = 8'h91;
    beat[57:56] = ext;
    beat[62:59] = ranges;
    return beat;
  endfunction

  function automatic bit [29:0] user(bit [1:0] layer, bit [11:0] sid, bit [8:0] index,
                                     bit eos, bit marker);
    return {marker, eos, index, sid, TEST_SYM, 1'b0, layer};
  endfunction

  function automatic bit [255:0] test_data();
    bit [255:0] data;
    data = '0;
    for (int re = 0; re < 12; re++) begin
      data[18*re +: 9] = 9'(re + 1);
      data[18*re+9 +: 9] = 9'(-(re + 3));
    end
    data[219:216] = 4'd2;
    return data;
  endfunction

  typedef struct {
    string name;
    int ext;
    int ranges;
    bit opens;
    int ahead;
    int ahead_ext;
    int traffic;
    int first;
    int last;
    int found_from;
  } case_t;

  // C-plane source
  bit [63:0] cp_beats[$];
  bit cp_lasts[$];
  bit cp_marks[$];

  // one trial
  int test_addr;
  int quads_seen;
  int quads_wrong;
  int quads_written;
  bit reading = 1'b0;
  prb_t expected_prb;

  always @(posedge clk) begin
    if (reading && ifft_valid[0] === 1'b1) begin
      if (quads_seen / 3 == test_addr && ifft_data[0] === expected_prb[128*(quads_seen%3) +: 128]) begin
        quads_written++;
      end else if (ifft_data[0] !== 128'd0) begin
        quads_wrong++;
      end
      quads_seen++;
    end
  end

  task automatic ctl_step();
    @(posedge ctl_clk);
    #0.1ns;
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

  task automatic step();
    @(posedge clk);
    #0.1ns;
  endtask

  task automatic core_reset();
    step();
    rst_n = 1'b0;
    cp_tvalid = 1'b0;
    up_tvalid = 1'b0;
    repeat (20) step();
    rst_n = 1'b1;
    while (cp_tready !== 1'b1 || up_tready !== 1'b1) step();
    repeat (20) step();
  endtask

  task automatic push_packet(bit [11:0] sid, bit [1:0] layer, int ext, int ranges, bit mark);
    case (ext)
      0: begin
        cp_beats.push_back(header(sid, layer, 9'd20, 9'd4, 2'd0, 4'd0));
        cp_lasts.push_back(1'b1);
        cp_marks.push_back(mark);
      end
      1: begin
        cp_beats.push_back(header(sid, layer, 9'd0, 9'd0, 2'd1, 4'd0));
        cp_lasts.push_back(1'b0);
        cp_marks.push_back(1'b0);
        cp_beats.push_back({33'd0, 3'd1, 28'h000_0008});
        cp_lasts.push_back(1'b1);
        cp_marks.push_back(mark);
      end
      default: begin
        cp_beats.push_back(header(sid, layer, 9'd0, 9'd0, 2'd2, 4'(ranges)));
        cp_lasts.push_back(1'b0);
        cp_marks.push_back(1'b0);
        for (int range = 0; range < ranges; range++) begin
          cp_beats.push_back({46'd0, 9'd2, 9'(30 + 5 * range)});
          cp_lasts.push_back(range == ranges - 1);
          cp_marks.push_back(mark && range == ranges - 1);
        end
      end
    endcase
  endtask

  // drives both streams edge by edge: the values set here are taken at the next edge
  task automatic drive(case_t c, int offset, output int measured);
    int edge_index;
    int last_edge;
    int test_edge;
    bit cp_take;
    bit up_take;
    bit up_is_test;
    bit up_is_marker;
    bit test_sent;
    bit marker_sent;
    edge_index = 0;
    last_edge = -1;
    test_edge = -1;
    cp_take = 1'b0;
    up_take = 1'b0;
    up_is_test = 1'b0;
    up_is_marker = 1'b0;
    test_sent = 1'b0;
    marker_sent = 1'b0;
    while (!marker_sent || up_tvalid) begin
      step();
      edge_index++;
      if (edge_index > TRIAL_LIMIT_CYCLES) begin
        fail($sformatf("%s offset %0d: streams not taken after %0d cycles", c.name, offset,
                       TRIAL_LIMIT_CYCLES));
        break;
      end
      // transfers of the edge just passed
      if (cp_take) begin
        if (cp_marks[0]) last_edge = edge_index;
        void'(cp_beats.pop_front());
        void'(cp_lasts.pop_front());
        void'(cp_marks.pop_front());
      end
      if (up_take) begin
        if (up_is_test) test_edge = edge_index;
        if (up_is_marker) marker_sent = 1'b1;
      end
      // C-plane beats back to back
      cp_tvalid = cp_beats.size() > 0;
      if (cp_beats.size() > 0) begin
        cp_tdata = cp_beats[0];
        cp_tlast = cp_lasts[0];
      end
      cp_take = cp_tvalid && cp_tready;
      // U-plane: the test PRB when due, else range-list traffic, then the symbol's end
      if (!up_tvalid || up_take) begin
        up_tvalid = 1'b0;
        up_is_test = 1'b0;
        up_is_marker = 1'b0;
        if (!test_sent && ((offset == 0 && cp_take && cp_marks[0])
                           || (last_edge >= 0 && edge_index + 1 >= last_edge + offset))) begin
          up_tvalid = 1'b1;
          up_tdata = test_data();
          up_tuser = user(2'd0, TEST_SID, 9'd0, 1'b0, 1'b0);
          up_is_test = 1'b1;
          test_sent = 1'b1;
        end else if (c.traffic >= 0 && (last_edge < 0 || edge_index + 1 <= last_edge + c.traffic)) begin
          up_tvalid = 1'b1;
          up_tdata = '0;
          up_tuser = user(2'd1, OTHER_SID, 9'd100, 1'b0, 1'b0);
        end else if (test_edge >= 0 && edge_index >= test_edge + 40 && !marker_sent) begin
          up_tvalid = 1'b1;
          up_tdata = '0;
          up_tuser = user(2'd0, 12'd0, 9'd0, 1'b1, 1'b1);
          up_is_marker = 1'b1;
        end
      end
      up_take = up_tvalid && up_tready;
    end
    up_tvalid = 1'b0;
    measured = (last_edge >= 0 && test_edge >= 0) ? test_edge - last_edge : -99;
  endtask

  // found is UP_NODESC 0 with the PRB read out
  task automatic trial(case_t c, int offset, output int measured, output bit found);
    bit [31:0] counters [NUM_COUNTERS];
    int wait_cycles;
    core_reset();
    // a packet that opens the table, of another section and layer
    if (!c.opens) begin
      push_packet(OTHER_SID, 2'd1, 2, 1, 1'b0);
      cp_beats[cp_beats.size()-1][17:9] = 9'd2;
      cp_beats[cp_beats.size()-1][8:0] = 9'd100;
      while (cp_beats.size() > 0) begin
        cp_tvalid = 1'b1;
        cp_tdata = cp_beats[0];
        cp_tlast = cp_lasts[0];
        if (cp_tready) begin
          void'(cp_beats.pop_front());
          void'(cp_lasts.pop_front());
          void'(cp_marks.pop_front());
        end
        step();
      end
      cp_tvalid = 1'b0;
      repeat (80) step();
    end
    for (int packet = 0; packet < c.ahead; packet++) begin
      push_packet(OTHER_SID + 12'(packet + 1), 2'd0, c.ahead_ext, 1, 1'b0);
    end
    push_packet(TEST_SID, 2'd0, c.ext, c.ranges, 1'b1);
    test_addr = (c.ext == 0) ? 20 : (c.ext == 1) ? 6 : 30;
    expected_prb = decompress(test_data());
    quads_seen = 0;
    quads_wrong = 0;
    quads_written = 0;
    reading = 1'b1;
    drive(c, offset, measured);
    wait_cycles = 0;
    while (quads_seen < NUM_QUADS && wait_cycles < TRIAL_LIMIT_CYCLES) begin
      step();
      wait_cycles++;
    end
    repeat (20) step();
    reading = 1'b0;
    for (int i = 0; i < NUM_COUNTERS; i++) axi_read(ADDR_COUNTER0 + 12'(4 * i), counters[i]);
    found = counters[CNT_UP_NODESC] == 0;
    if (quads_seen != NUM_QUADS) begin
      fail($sformatf("%s offset %0d: %0d quads read out, expected %0d", c.name, offset,
                     quads_seen, NUM_QUADS));
    end
    if (quads_wrong != 0 || (quads_written != 0 && quads_written != 3)) begin
      fail($sformatf("%s offset %0d: %0d wrong quads, %0d of the PRB's quads", c.name, offset,
                     quads_wrong, quads_written));
    end
    if (counters[CNT_UP_NODESC] > 1 || found != (quads_written == 3)) begin
      fail($sformatf("%s offset %0d: UP_NODESC %0d with %0d of the PRB's quads read out", c.name,
                     offset, counters[CNT_UP_NODESC], quads_written));
    end
    if (counters[CNT_CP_DUP] != 0 || counters[CNT_CP_BAD] != 0 || counters[CNT_UP_ADDR] != 0
        || counters[CNT_UP_COPY] != 0 || (c.traffic < 0 && counters[CNT_UP_RANGE] != 0)) begin
      fail($sformatf("%s offset %0d: counters %0d %0d %0d %0d %0d %0d", c.name, offset,
                     counters[0], counters[1], counters[2], counters[3], counters[4], counters[5]));
    end
  endtask

  case_t cases[$];


  initial begin
    string line;
    int measured;
    bit found;
    // name, extension, ranges, opens, packets ahead and their extension, range-list traffic up
    // to that edge after the last beat (-1 none), offsets, first offset found
    cases.push_back('{"extension 0", 0, 0, 1'b0, 0, 0, -1, 0, 6, 1});
    cases.push_back('{"extension 1", 1, 0, 1'b0, 0, 0, -1, 0, 6, 1});
    cases.push_back('{"extension 2, 1 range", 2, 1, 1'b0, 0, 0, -1, 0, 6, 2});
    cases.push_back('{"extension 2, 2 ranges", 2, 2, 1'b0, 0, 0, -1, 0, 8, 3});
    cases.push_back('{"extension 2, 3 ranges", 2, 3, 1'b0, 0, 0, -1, 0, 8, 4});
    cases.push_back('{"extension 2, 5 ranges", 2, 5, 1'b0, 0, 0, -1, 0, 10, 4});
    cases.push_back('{"extension 2, 15 ranges", 2, 15, 1'b0, 0, 0, -1, 0, 10, 4});
    cases.push_back('{"extension 0, 1 packet ahead", 0, 0, 1'b0, 1, 0, -1, 0, 8, 3});
    cases.push_back('{"extension 0, 2 packets ahead", 0, 0, 1'b0, 2, 0, -1, 0, 10, 5});
    cases.push_back('{"extension 0, 1 of extension 1 ahead", 0, 0, 1'b0, 1, 1, -1, 0, 8, 3});
    cases.push_back('{"extension 0, 1 of extension 2 ahead", 0, 0, 1'b0, 1, 2, -1, 0, 8, 4});
    cases.push_back('{"extension 2, traffic to edge 5", 2, 1, 1'b0, 0, 0, 5, 0, 12, 8});
    cases.push_back('{"extension 2, traffic to edge 10", 2, 1, 1'b0, 0, 0, 10, 0, 16, 13});
    cases.push_back('{"extension 2, traffic to edge 13", 2, 1, 1'b0, 0, 0, 13, 0, 20, 16});
    cases.push_back('{"extension 2, traffic to edge 40", 2, 1, 1'b0, 0, 0, 40, 0, 24, 16});
    cases.push_back('{"extension 0, opening", 0, 0, 1'b1, 0, 0, -1, 0, 8, 4});
    cases.push_back('{"extension 1, opening", 1, 0, 1'b1, 0, 0, -1, 0, 8, 4});
    cases.push_back('{"extension 2, 1 range, opening", 2, 1, 1'b1, 0, 0, -1, 0, 24, 21});
    cases.push_back('{"extension 2, 3 ranges, opening", 2, 3, 1'b1, 0, 0, -1, 0, 24, 21});
    cases.push_back('{"extension 2, 15 ranges, opening", 2, 15, 1'b1, 0, 0, -1, 0, 24, 21});
    repeat (20) step();
    ctl_rst_n = 1'b1;
    trst_n = 1'b1;
    foreach (cases[i]) begin
      line = $sformatf("%-34s", cases[i].name);
      for (int offset = cases[i].first; offset <= cases[i].last; offset++) begin
        trial(cases[i], offset, measured, found);
        line = {line, $sformatf(" %0d%s", measured, found ? "+" : "-")};
        if (found != (measured >= cases[i].found_from)) begin
          fail($sformatf("%s: PRB at %0d edges %s, expected %s from %0d", cases[i].name, measured,
                         found ? "found" : "dropped", "found", cases[i].found_from));
        end
      end
      $display("%s", line);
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
