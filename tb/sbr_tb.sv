`timescale 1ns / 1ps

module sbr_tb;

  import sbr_tb_pkg::*;

  // clocks: ctl_clk is clk divided by two with rising edges aligned, tck is unrelated
  real period_ns = 0.941;
  int clk_low_ps;
  int clk_high_ps;
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic tck = 1'b0;
  bit tck_run = 1'b1;
  longint cycle = 0;
  longint ctl_cycle = 0;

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
      if (tck_run) begin
        tck = 1'b1;
        #10ns;
        tck = 1'b0;
        #10ns;
      end else begin
        #1ns;
      end
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ctl_clk) ctl_cycle <= ctl_cycle + 1;

  // device under test
  logic rst_n = 1'b1;
  logic ctl_rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic cp_tvalid = 1'b0;
  logic cp_tready;
  logic [63:0] cp_tdata = '0;
  logic cp_tlast = 1'b0;
  logic up_tvalid = 1'b0;
  logic up_tready;
  logic [255:0] up_tdata = '0;
  logic [29:0] up_tuser = '0;
  logic ifft_valid [NUM_LAYERS];
  logic ifft_ready [NUM_LAYERS];
  logic ifft_last [NUM_LAYERS];
  logic [127:0] ifft_data [NUM_LAYERS];
  logic [3:0] ifft_user [NUM_LAYERS];
  logic ul_in_valid = 1'b0;
  logic [511:0] ul_in_data = '0;
  logic ul_out_valid;
  logic [511:0] ul_out_data;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [1:0] s_axil_rresp;
  logic [31:0] s_axil_rdata;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;

  initial begin
    for (int l = 0; l < NUM_LAYERS; l++) ifft_ready[l] = 1'b0;
  end

  sbr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n),
    .tck            (tck),
    .trst_n         (trst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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
    .ul_in_valid    (ul_in_valid),
    .ul_in_data     (ul_in_data),
    .ul_out_valid   (ul_out_valid),
    .ul_out_data    (ul_out_data),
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
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo)
  );

  // run state
  string test = "workload";
  int seed = 1;
  Rng rng;
  Rng ready_rng;
  Rng ul_rng;
  RefModel model;
  Item items[$];
  Expected segments[$];
  int seg_index = 0;
  int errors = 0;
  bit finished = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 25) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // source state, shared by the drivers and the monitors
  bit [63:0] cp_beats[$];
  bit cp_lasts[$];
  int cp_gap_percent = 0;
  int cp_packets_pushed = 0;
  int cp_packets_done = 0;
  longint cp_done_cycle[$];
  CpPacket cp_current = new();
  bit cp_flush = 0;
  bit cp_accept = 0;
  Item up_queue[$];
  int pace_mode = 2;
  int pace_param = 90;
  longint tokens = 0;
  int flood_left = 0;
  bit [29:0] flood_user;
  bit up_from_flood = 0;
  bit up_flush = 0;
  int phase_id = 0;
  string phase_name [8];
  longint phase_first [8];
  longint phase_last [8];
  longint phase_prbs [8];
  longint phase_beats [8];
  realtime phase_first_ns [8];
  realtime phase_last_ns [8];
  longint burst_quads_first [NUM_LAYERS];
  longint burst_half_prbs = -1;
  longint burst_half_cycle = 0;
  longint burst_quads_last [NUM_LAYERS];
  bit up_accept = 0;

  // reset synchronizers as the specification gives them: two clearing flops release the
  // reset, two plain flops make its assertion synchronous
  bit [1:0] core_release_q = 2'b00;
  bit [1:0] core_assert_q = 2'b11;
  bit [1:0] ctl_release_q = 2'b00;
  bit [1:0] ctl_assert_q = 2'b11;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_release_q <= 2'b00;
    else core_release_q <= {core_release_q[0], 1'b1};
  end

  always @(posedge clk) core_assert_q <= {core_assert_q[0], core_release_q[1]};

  always @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) ctl_release_q <= 2'b00;
    else ctl_release_q <= {ctl_release_q[0], 1'b1};
  end

  always @(posedge ctl_clk) ctl_assert_q <= {ctl_assert_q[0], ctl_release_q[1]};

  // core domain: reset state of the outputs, readout checks, pass-through
  bit core_reset_applied = 0;
  bit core_sync_prev = 1;
  bit core_live = 0;
  bit cut_armed = 0;
  bit cut_advance = 0;
  bit cut_done = 0;
  bit bist_select = 0;
  longint bist_select_cycle = 0;
  int quad_pos [NUM_LAYERS];
  int file_pos [NUM_LAYERS];
  int check_index = 0;
  int port_quads_seg [NUM_LAYERS];
  longint port_quads_total [NUM_LAYERS];
  longint symbol_first_cycle [NUM_LAYERS][$];
  longint symbol_last_cycle [NUM_LAYERS][$];
  bit out_hold [NUM_LAYERS];
  logic [127:0] out_hold_data [NUM_LAYERS];
  logic out_hold_last [NUM_LAYERS];
  logic [3:0] out_hold_user [NUM_LAYERS];
  int mismatches_reported = 0;
  longint tag_first [8][NUM_LAYERS];
  longint tag_last [8][NUM_LAYERS];
  longint tag_quads [8][NUM_LAYERS];
  bit ul_stage1_valid = 0;
  bit ul_stage2_valid = 0;
  bit [511:0] ul_stage1_data;
  bit [511:0] ul_stage2_data;

  initial begin
    for (int l = 0; l < NUM_LAYERS; l++) begin
      quad_pos[l] = 0;
      file_pos[l] = 0;
      port_quads_seg[l] = 0;
      port_quads_total[l] = 0;
      out_hold[l] = 0;
      for (int t = 0; t < 8; t++) begin
        tag_first[t][l] = 0;
        tag_last[t][l] = 0;
        tag_quads[t][l] = 0;
      end
    end
  end

  function automatic void cut_segment();
    model.reset();
    for (int l = 0; l < NUM_LAYERS; l++) begin
      quad_pos[l] = 0;
      file_pos[l] = 0;
      port_quads_seg[l] = 0;
      out_hold[l] = 0;
      symbol_first_cycle[l].delete();
      symbol_last_cycle[l].delete();
    end
    if (cut_advance) begin
      seg_index++;
      check_index = 0;
    end
    cut_armed = 0;
    cut_done = 1;
  endfunction

  function automatic void report_mismatch(string what, int layer, Symbol symbol, int q,
                                          quad_t want, logic [127:0] got);
    if (mismatches_reported < 8) begin
      $display("  port %0d symbol %0d quad %0d (PRB %0d.%0d): expected %h got %h", layer,
               symbol.symbol, q, q / 3, q % 3, want, got);
    end
    mismatches_reported++;
    fail($sformatf("readout data differs from %s on port %0d", what, layer));
  endfunction

  function automatic void check_quad(int layer);
    Symbol symbol;
    Symbol from_file;
    int q;
    bit last;
    if (model.expected[layer].size() == 0) begin
      fail($sformatf("port %0d sent a quad (user %0d) when no symbol was due", layer,
                     ifft_user[layer]));
      return;
    end
    symbol = model.expected[layer][0];
    q = quad_pos[layer];
    last = (q == symbol.num_quads() - 1);
    if (ifft_data[layer] !== symbol.quad(q)) begin
      report_mismatch("the bench model", layer, symbol, q, symbol.quad(q), ifft_data[layer]);
    end
    if (ifft_last[layer] !== last) begin
      fail($sformatf("port %0d last=%b on quad %0d of %0d (symbol %0d)", layer,
                     ifft_last[layer], q, symbol.num_quads(), symbol.symbol));
    end
    if (ifft_user[layer] !== 4'(symbol.symbol)) begin
      fail($sformatf("port %0d user %0d, expected symbol %0d (quad %0d)", layer,
                     ifft_user[layer], symbol.symbol, q));
    end
    if (seg_index < segments.size() && file_pos[layer] < segments[seg_index].streams[layer].size()) begin
      from_file = segments[seg_index].streams[layer][file_pos[layer]];
      if (from_file.symbol != symbol.symbol || from_file.num_prb != symbol.num_prb) begin
        if (q == 0) begin
          fail($sformatf("port %0d: reference model expects symbol %0d of %0d PRBs, bench model %0d of %0d",
                         layer, from_file.symbol, from_file.num_prb, symbol.symbol, symbol.num_prb));
        end
      end else if (ifft_data[layer] !== from_file.quad(q)) begin
        report_mismatch("the reference model's stream", layer, from_file, q, from_file.quad(q),
                        ifft_data[layer]);
      end
    end else if (q == 0) begin
      fail($sformatf("port %0d: symbol %0d is beyond the reference model's stream", layer,
                     symbol.symbol));
    end
    if (symbol.tag >= 0 && symbol.tag < 8) begin
      if (tag_quads[symbol.tag][layer] == 0) tag_first[symbol.tag][layer] = cycle;
      tag_last[symbol.tag][layer] = cycle;
      tag_quads[symbol.tag][layer]++;
    end
    port_quads_seg[layer]++;
    port_quads_total[layer]++;
    if (q == 0) symbol_first_cycle[layer].push_back(cycle);
    if (last) symbol_last_cycle[layer].push_back(cycle);
    if (last) begin
      void'(model.expected[layer].pop_front());
      quad_pos[layer] = 0;
      file_pos[layer]++;
    end else begin
      quad_pos[layer] = q + 1;
    end
  endfunction

  // monitors sample after the drivers, half a cycle before the edge that they judge; the
  // top's outputs are registers, so they are settled there
  always @(negedge clk) begin
    #0.1ns;
    core_live = core_reset_applied && core_sync_prev;

    if (cut_armed && core_reset_applied && !core_sync_prev) cut_segment();

    // every port idles while the logic behind it is in reset
    if (core_reset_applied && !core_sync_prev) begin
      if (up_tready !== 1'b0) fail("up_tready high during core reset");
      if (cp_tready !== 1'b0) fail("cp_tready high during core reset");
      for (int l = 0; l < NUM_LAYERS; l++) begin
        if (ifft_valid[l] !== 1'b0) fail($sformatf("ifft%0d_valid high during core reset", l));
      end
    end

    // BIST select stops ingress and readout
    if (bist_select && cycle > bist_select_cycle + 12) begin
      if (up_tready !== 1'b0) fail("up_tready high with BIST select set");
      if (cp_tready !== 1'b0) fail("cp_tready high with BIST select set");
      for (int l = 0; l < NUM_LAYERS; l++) begin
        if (ifft_valid[l] !== 1'b0) fail($sformatf("ifft%0d_valid high with BIST select set", l));
      end
    end

    // C-plane and U-plane beats taken at the coming edge
    cp_accept = cp_tvalid && cp_tready === 1'b1;
    if (cp_accept) begin
      cp_current.beats.push_back(cp_tdata);
      if (cp_tlast) begin
        model.push_cplane(cp_current);
        cp_current = new();
        cp_packets_done++;
        cp_done_cycle.push_back(cycle);
      end
    end
    up_accept = up_tvalid && up_tready === 1'b1;
    if (up_accept) begin
      model.uplane(up_tdata, up_tuser);
      if (phase_beats[phase_id] == 0) begin
        phase_first[phase_id] = cycle;
        phase_first_ns[phase_id] = $realtime;
        for (int l = 0; l < NUM_LAYERS; l++) burst_quads_first[l] = port_quads_total[l];
      end
      phase_last[phase_id] = cycle;
      phase_last_ns[phase_id] = $realtime;
      for (int l = 0; l < NUM_LAYERS; l++) burst_quads_last[l] = port_quads_total[l];
      phase_beats[phase_id]++;
      if (!up_tuser[29]) begin
        phase_prbs[phase_id]++;
        if (phase_prbs[phase_id] == burst_half_prbs) burst_half_cycle = cycle;
      end
    end

    // readout: a held quad stays as it was, and every transfer is checked
    for (int l = 0; l < NUM_LAYERS; l++) begin
      if (core_live) begin
        if (out_hold[l] && (ifft_valid[l] !== 1'b1 || ifft_data[l] !== out_hold_data[l]
                            || ifft_last[l] !== out_hold_last[l] || ifft_user[l] !== out_hold_user[l])) begin
          fail($sformatf("port %0d dropped or changed a quad before ready", l));
        end
        if (ifft_valid[l] === 1'b1 && ifft_ready[l] === 1'b1) check_quad(l);
        out_hold[l] = (ifft_valid[l] === 1'b1) && (ifft_ready[l] !== 1'b1);
        out_hold_data[l] = ifft_data[l];
        out_hold_last[l] = ifft_last[l];
        out_hold_user[l] = ifft_user[l];
      end else begin
        out_hold[l] = 0;
      end
    end

    // pass-through: exactly two registers, valid cleared by the core reset
    if (core_reset_applied) begin
      if (ul_out_valid !== ul_stage2_valid) begin
        fail($sformatf("ul_out_valid %b, expected %b", ul_out_valid, ul_stage2_valid));
      end else if (ul_stage2_valid && ul_out_data !== ul_stage2_data) begin
        fail("ul_out_data is not ul_in_data of two cycles before");
      end
    end
    if (!core_assert_q[1]) begin
      ul_stage1_valid = 0;
      ul_stage2_valid = 0;
    end else begin
      ul_stage2_valid = ul_stage1_valid;
      ul_stage2_data = ul_stage1_data;
      ul_stage1_valid = ul_in_valid;
      ul_stage1_data = ul_in_data;
    end

    core_sync_prev = core_assert_q[1];
    if (!core_assert_q[1]) core_reset_applied = 1;
  end

  // control domain: AXI4-Lite protocol and reset state
  longint aw_handshake_cycle = 0;
  longint w_handshake_cycle = 0;
  longint ar_handshake_cycle = 0;
  realtime aw_handshake_ns = 0;
  bit ctl_reset_applied = 0;
  bit ctl_sync_prev = 1;
  bit [1:0] core_seen_by_ctl = 2'b11;
  int aw_accepted = 0;
  int w_accepted = 0;
  int b_sent = 0;
  int ar_accepted = 0;
  int r_sent = 0;
  bit b_hold = 0;
  bit r_hold = 0;
  logic [1:0] b_hold_resp;
  logic [1:0] r_hold_resp;
  logic [31:0] r_hold_data;

  always @(negedge clk) begin
    #0.1ns;
    if (ctl_clk === 1'b0) ctl_monitor();
  end

  task automatic ctl_monitor();
    if (s_axil_awvalid && s_axil_awready === 1'b1) begin
      aw_handshake_cycle = ctl_cycle;
      aw_handshake_ns = $realtime;
    end
    if (s_axil_wvalid && s_axil_wready === 1'b1) w_handshake_cycle = ctl_cycle;
    if (s_axil_arvalid && s_axil_arready === 1'b1) ar_handshake_cycle = ctl_cycle;
    if (ctl_reset_applied && !ctl_sync_prev) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
        fail("AXI4-Lite ready high during ctl_rst_n");
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail("AXI4-Lite response valid during ctl_rst_n");
      aw_accepted = 0;
      w_accepted = 0;
      b_sent = 0;
      ar_accepted = 0;
      r_sent = 0;
      b_hold = 0;
      r_hold = 0;
    end else if (ctl_reset_applied) begin
      // no write is accepted while the core, which holds the registers, is in reset
      if (core_seen_by_ctl == 2'b00 && core_reset_applied) begin
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
          fail("AXI4-Lite ready high while the core is in reset");
      end
      if (s_axil_bvalid === 1'b1 && b_sent >= ((aw_accepted < w_accepted) ? aw_accepted : w_accepted))
        fail("bvalid with no write outstanding");
      if (s_axil_rvalid === 1'b1 && r_sent >= ar_accepted)
        fail("rvalid with no read outstanding");
      if (b_hold && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_hold_resp))
        fail("write response dropped or changed before bready");
      if (r_hold && (s_axil_rvalid !== 1'b1 || s_axil_rresp !== r_hold_resp || s_axil_rdata !== r_hold_data))
        fail("read response dropped or changed before rready");
      if (s_axil_bvalid === 1'b1 && s_axil_bready) b_sent++;
      if (s_axil_rvalid === 1'b1 && s_axil_rready) r_sent++;
      b_hold = s_axil_bvalid === 1'b1 && !s_axil_bready;
      r_hold = s_axil_rvalid === 1'b1 && !s_axil_rready;
      b_hold_resp = s_axil_bresp;
      r_hold_resp = s_axil_rresp;
      r_hold_data = s_axil_rdata;
      if (s_axil_awvalid && s_axil_awready === 1'b1) aw_accepted++;
      if (s_axil_wvalid && s_axil_wready === 1'b1) w_accepted++;
      if (s_axil_arvalid && s_axil_arready === 1'b1) ar_accepted++;
    end
    core_seen_by_ctl = {core_seen_by_ctl[0], core_assert_q[1]};
    ctl_sync_prev = ctl_assert_q[1];
    if (!ctl_assert_q[1]) ctl_reset_applied = 1;
  endtask

  // TAP: TDO changes on the falling edge of tck
  bit tdo_check = 0;

  always @(tap_tdo) begin
    if (tdo_check && trst_n === 1'b1 && tck === 1'b1) fail("tap_tdo changed while tck was high");
  end

  // readout ready
  int ready_mode = 0;
  int ready_percent = 100;
  longint hold_until [NUM_LAYERS];
  int pattern_kind [NUM_LAYERS];
  longint pattern_until [NUM_LAYERS];
  int pattern_count [NUM_LAYERS];
  int pattern_period [NUM_LAYERS];

  initial begin
    for (int l = 0; l < NUM_LAYERS; l++) begin
      hold_until[l] = 0;
      pattern_kind[l] = 0;
      pattern_until[l] = 0;
      pattern_count[l] = 0;
      pattern_period[l] = 4;
    end
  end

  function automatic bit next_ready(int l);
    if (cycle < hold_until[l]) return 0;
    if (ready_mode == 0) return 1;
    if (ready_mode == 1) return ready_rng.chance(ready_percent);
    // mixed patterns: steady, random, single-cycle drops, long stalls
    if (cycle >= pattern_until[l]) begin
      pattern_kind[l] = ready_rng.below(5);
      pattern_until[l] = cycle + 150 + ready_rng.below(450);
      pattern_count[l] = 0;
      pattern_period[l] = 2 + ready_rng.below(8);
    end
    pattern_count[l]++;
    case (pattern_kind[l])
      0: return 1;
      1: return ready_rng.chance(50);
      2: return (pattern_count[l] % pattern_period[l]) != 0;
      3: return (pattern_count[l] % (40 * pattern_period[l])) >= 12 * pattern_period[l];
      default: return ready_rng.chance(85);
    endcase
  endfunction

  // drivers act on the falling edge of clk
  always @(negedge clk) begin
    for (int l = 0; l < NUM_LAYERS; l++) ifft_ready[l] = next_ready(l);
  end

  // pass-through source and idle scan inputs
  int ul_percent = 50;

  always @(negedge clk) begin
    ul_in_valid = ul_rng.chance(ul_percent);
    ul_in_data = ul_rng.wide512();
    scan_in = ul_rng.next();
  end

  // C-plane source

  always @(negedge clk) begin
    bit consumed;
    consumed = cp_accept;
    cp_accept = 0;
    if (consumed) begin
      void'(cp_beats.pop_front());
      void'(cp_lasts.pop_front());
    end
    if (cp_flush) begin
      cp_beats.delete();
      cp_lasts.delete();
      cp_current = new();
      while (cp_done_cycle.size() < cp_packets_pushed) cp_done_cycle.push_back(cycle);
      cp_packets_done = cp_packets_pushed;
      cp_tvalid = 1'b0;
      cp_flush = 0;
    end else if (!(cp_tvalid && !consumed)) begin
      if (cp_beats.size() > 0 && !rng.chance(cp_gap_percent)) begin
        cp_tvalid = 1'b1;
        cp_tdata = cp_beats[0];
        cp_tlast = cp_lasts[0];
      end else begin
        cp_tvalid = 1'b0;
        cp_tdata = {rng.next(), rng.next()};
        cp_tlast = rng.next() % 2;
      end
    end
  end

  // U-plane source
  initial begin
    for (int t = 0; t < 8; t++) begin
      phase_name[t] = "";
      phase_prbs[t] = 0;
      phase_beats[t] = 0;
    end
  end


  always @(negedge clk) begin
    bit consumed;
    bit go;
    consumed = up_accept;
    up_accept = 0;
    if (consumed) begin
      if (up_from_flood) flood_left--;
      else void'(up_queue.pop_front());
      if (pace_mode == 0) tokens -= 1000;
    end
    if (pace_mode == 0 && up_queue.size() > 0) tokens += pace_param;
    if (up_flush) begin
      up_queue.delete();
      flood_left = 0;
      up_tvalid = 1'b0;
      up_flush = 0;
    end else if (!(up_tvalid && !consumed)) begin
      go = (up_queue.size() > 0 || flood_left > 0)
           && (pace_mode == 1 || (pace_mode == 0 && tokens >= 1000)
               || (pace_mode == 2 && rng.chance(pace_param)));
      if (go && up_queue.size() > 0) begin
        up_tvalid = 1'b1;
        up_tdata = up_queue[0].tdata;
        up_tuser = up_queue[0].tuser;
        up_from_flood = 0;
      end else if (go) begin
        up_tvalid = 1'b1;
        up_tdata = rng.wide256();
        up_tuser = flood_user;
        up_from_flood = 1;
      end else begin
        up_tvalid = 1'b0;
        up_tdata = rng.wide256();
        up_tuser = 30'(rng.next());
      end
    end
  end

  // AXI4-Lite master; callers take turns
  int axi_ticket_next = 0;
  int axi_ticket_serving = 0;
  bit ctl_abort = 0;
  int ctl_resets = 0;

  // a transaction is abandoned by a ctl_rst_n that starts after it
  function automatic bit aborted(int generation);
    return ctl_abort || ctl_resets != generation;
  endfunction

  // the falling edge of clk just before a rising edge of ctl_clk
  task automatic ctl_step();
    do @(negedge clk); while (ctl_clk !== 1'b0);
  endtask

  task automatic axi_lock();
    int ticket;
    ticket = axi_ticket_next;
    axi_ticket_next++;
    while (axi_ticket_serving != ticket) ctl_step();
  endtask

  task automatic axi_unlock();
    axi_ticket_serving++;
  endtask

  task automatic axi_idle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic axi_write_raw(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strobe,
                               output int resp, input int aw_delay = 0, input int w_delay = 0,
                               input int b_delay = 0);
    int generation;
    while (ctl_rst_n !== 1'b1) ctl_step();
    generation = ctl_resets;
    fork
      begin
        repeat (aw_delay) ctl_step();
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = addr;
        while (s_axil_awready !== 1'b1 && !aborted(generation)) ctl_step();
        ctl_step();
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 12'(rng.next());
      end
      begin
        repeat (w_delay) ctl_step();
        s_axil_wvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        while (s_axil_wready !== 1'b1 && !aborted(generation)) ctl_step();
        ctl_step();
        s_axil_wvalid = 1'b0;
        s_axil_wdata = rng.next();
      end
    join
    resp = RESP_ABANDONED;
    if (!aborted(generation)) begin
      repeat (b_delay) ctl_step();
      s_axil_bready = 1'b1;
      while (s_axil_bvalid !== 1'b1 && !aborted(generation)) ctl_step();
      if (!aborted(generation)) resp = int'(s_axil_bresp);
      ctl_step();
      s_axil_bready = 1'b0;
    end
    if (aborted(generation)) axi_idle();
  endtask

  task automatic axi_read_raw(input bit [11:0] addr, output bit [31:0] data, output int resp,
                              input int r_delay = 0);
    int generation;
    while (ctl_rst_n !== 1'b1) ctl_step();
    generation = ctl_resets;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = addr;
    while (s_axil_arready !== 1'b1 && !aborted(generation)) ctl_step();
    ctl_step();
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'(rng.next());
    resp = RESP_ABANDONED;
    data = 0;
    if (!aborted(generation)) begin
      repeat (r_delay) ctl_step();
      s_axil_rready = 1'b1;
      while (s_axil_rvalid !== 1'b1 && !aborted(generation)) ctl_step();
      if (!aborted(generation)) begin
        resp = int'(s_axil_rresp);
        data = s_axil_rdata;
      end
      ctl_step();
      s_axil_rready = 1'b0;
    end
    if (aborted(generation)) axi_idle();
  endtask

  task automatic axi_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strobe,
                           output int resp, input int aw_delay = 0, input int w_delay = 0,
                           input int b_delay = 0);
    axi_lock();
    ctl_step();
    axi_write_raw(addr, data, strobe, resp, aw_delay, w_delay, b_delay);
    axi_unlock();
  endtask

  task automatic axi_read(input bit [11:0] addr, output bit [31:0] data, output int resp,
                          input int r_delay = 0);
    axi_lock();
    ctl_step();
    axi_read_raw(addr, data, resp, r_delay);
    axi_unlock();
  endtask

  task automatic expect_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe, int want,
                              string what, int aw_delay = 0, int w_delay = 0, int b_delay = 0);
    int resp;
    axi_write(addr, data, strobe, resp, aw_delay, w_delay, b_delay);
    if (resp != want) fail($sformatf("%s: write %03h answered %0d, expected %0d", what, addr, resp, want));
  endtask

  task automatic expect_read(bit [11:0] addr, bit [31:0] want_data, int want_resp, string what,
                             int r_delay = 0);
    int resp;
    bit [31:0] data;
    axi_read(addr, data, resp, r_delay);
    if (resp != want_resp || data !== want_data) begin
      fail($sformatf("%s: read %03h gave %08h/%0d, expected %08h/%0d", what, addr, data, resp,
                     want_data, want_resp));
    end
  endtask

  // TAP master: inputs change on the falling edge, TDO is taken on the rising edge
  bit [31:0] idcode_ref = 0;
  bit idcode_known = 0;
  int tap_ticket_next = 0;
  int tap_ticket_serving = 0;

  task automatic tap_lock();
    int ticket;
    ticket = tap_ticket_next;
    tap_ticket_next++;
    while (tap_ticket_serving != ticket) #1ns;
  endtask

  task automatic tap_unlock();
    tap_ticket_serving++;
  endtask

  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
    @(negedge tck);
  endtask

  task automatic tap_to_idle();
    logic tdo;
    @(negedge tck);
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // the TAP leaves reset two tck edges after trst_n rises (its release synchronizer), so
  // TMS stays high for those edges before run-test/idle
  task automatic tap_leave_reset();
    logic tdo;
    @(negedge tck);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir(input bit [3:0] value, output logic [3:0] captured);
    logic tdo;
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
  endtask

  task automatic tap_dr(input int length, input bit [63:0] value, output logic [63:0] captured,
                        output realtime capture_ns, output realtime update_ns);
    logic tdo;
    captured = 0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    capture_ns = $realtime + 10.0;
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    update_ns = $realtime;
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // the same scans through the pause states, splitting the shift after split bits
  task automatic tap_ir_paused(input bit [3:0] value, input int split, output logic [3:0] captured);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == split - 1 || i == 3, value[i], tdo);
      captured[i] = tdo;
      if (i == split - 1) begin
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
      end
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_dr_paused(input int length, input int split, input bit [63:0] value,
                               output logic [63:0] captured);
    logic tdo;
    captured = 0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == split - 1 || i == length - 1, value[i], tdo);
      captured[i] = tdo;
      if (i == split - 1) begin
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
      end
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // capture-DR straight to exit1-DR, with no shift
  task automatic tap_dr_empty();
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_check_idcode(string what);
    logic [63:0] value;
    realtime capture_ns;
    realtime update_ns;
    tap_dr(32, {32'h0, rng.next()}, value, capture_ns, update_ns);
    if ($isunknown(value[31:0]) || value[0] !== 1'b1 || value[31:0] === 32'hFFFF_FFFF) begin
      fail($sformatf("%s: IDCODE %08h has no LSB of 1", what, value[31:0]));
    end
    if (!idcode_known) begin
      idcode_ref = value[31:0];
      idcode_known = 1;
      $display("IDCODE %08h", idcode_ref);
    end else if (value[31:0] !== idcode_ref) begin
      fail($sformatf("%s: IDCODE %08h, earlier %08h", what, value[31:0], idcode_ref));
    end
  endtask

  // resets, each at the specification's minimum length
  int reset_events_running = 0;

  task automatic assert_core(bit advance);
    rst_n = 1'b0;
    cut_advance = advance;
    cut_done = 0;
    cut_armed = 1;
    up_flush = 1;
    cp_flush = 1;
  endtask

  task automatic core_reset_pulse(bit advance);
    @(posedge clk);
    #0.2ns;
    assert_core(advance);
    repeat (16) @(posedge clk);
    #0.2ns;
    rst_n = 1'b1;
  endtask

  task automatic ctl_reset_pulse();
    @(posedge ctl_clk);
    #0.3ns;
    ctl_rst_n = 1'b0;
    ctl_abort = 1;
    ctl_resets++;
    repeat (8) @(posedge ctl_clk);
    #0.3ns;
    ctl_rst_n = 1'b1;
    ctl_abort = 0;
  endtask

  task automatic tap_reset_pulse();
    #0.7ns;
    trst_n = 1'b0;
    bist_select = 0;
    #20ns;
    trst_n = 1'b1;
  endtask

  task automatic reset_event(string kind, int delay);
    repeat (delay) @(posedge clk);
    if (kind == "core") begin
      core_reset_pulse(1);
    end else if (kind == "ctl") begin
      ctl_reset_pulse();
      expect_read(ADDR_ID, ID_VALUE, RESP_OKAY, "first access after ctl_rst_n");
    end else if (kind == "tap") begin
      tap_lock();
      tap_reset_pulse();
      tap_leave_reset();
      tap_check_idcode("first access after trst_n");
      tap_unlock();
    end else begin
      tap_lock();
      @(posedge clk);
      #0.2ns;
      assert_core(1);
      ctl_rst_n = 1'b0;
      ctl_abort = 1;
      ctl_resets++;
      trst_n = 1'b0;
      bist_select = 0;
      fork
        begin
          #20ns;
          trst_n = 1'b1;
        end
        begin
          repeat (16) @(posedge clk);
          #0.2ns;
          rst_n = 1'b1;
          ctl_rst_n = 1'b1;
          ctl_abort = 0;
        end
      join
      fork
        expect_read(ADDR_ID, ID_VALUE, RESP_OKAY, "first access after all resets");
        begin
          tap_leave_reset();
          tap_check_idcode("first access after all resets");
        end
      join
      tap_unlock();
    end
    reset_events_running--;
  endtask

  // stimulus items in file order
  bit skipping = 0;

  task automatic wait_sources_idle();
    while (up_queue.size() > 0 || flood_left > 0 || up_tvalid) @(posedge clk);
  endtask

  function automatic bit expected_pending();
    for (int l = 0; l < NUM_LAYERS; l++) begin
      if (model.expected[l].size() > 0) return 1;
    end
    return 0;
  endfunction

  task automatic do_drain();
    while (cp_beats.size() > 0) @(posedge clk);
    while (expected_pending()) @(posedge clk);
    repeat (64) @(posedge clk);
  endtask

  task automatic do_cfg(int value);
    int resp;
    axi_write(ADDR_CONFIG, 32'(value), 4'hF, resp);
    if (resp != RESP_OKAY) fail($sformatf("CONFIG write of %0d answered %0d", value, resp));
    void'(model.write_reg(ADDR_CONFIG, 32'(value), 4'hF));
    repeat (8) @(posedge clk);
  endtask

  task automatic do_sync(int packets);
    while (cp_packets_done < packets) @(posedge clk);
    if (packets > 0) begin
      while (cycle < cp_done_cycle[packets-1] + 32) @(posedge clk);
    end
  endtask

  task automatic do_check();
    bit [31:0] data;
    int resp;
    bit [11:0] addr;
    int want_model;
    bit have_file;
    string line;
    have_file = seg_index < segments.size() && check_index < segments[seg_index].checks.size();
    if (!have_file) fail("the reference model has no values for this check");
    line = $sformatf("check %0d:", check_index);
    for (int i = 0; i <= NUM_COUNTERS; i++) begin
      addr = (i < NUM_COUNTERS) ? ADDR_COUNTER0 + 12'(4 * i) : ADDR_STATUS;
      axi_read(addr, data, resp);
      want_model = (i < NUM_COUNTERS) ? model.counters[i] : int'(model.status());
      line = {line, $sformatf(" %s=%0d", (i < NUM_COUNTERS) ? counter_name(i) : "status", data)};
      if (resp != RESP_OKAY) fail($sformatf("read of %03h answered %0d", addr, resp));
      if (data != 32'(want_model)) begin
        fail($sformatf("%s is %0d, the bench model has %0d",
                       (i < NUM_COUNTERS) ? counter_name(i) : "STATUS", data, want_model));
      end
      if (have_file && data != 32'(segments[seg_index].checks[check_index][i])) begin
        fail($sformatf("%s is %0d, the reference model has %0d",
                       (i < NUM_COUNTERS) ? counter_name(i) : "STATUS", data,
                       segments[seg_index].checks[check_index][i]));
      end
    end
    $display("%s", line);
    check_index++;
  endtask

  task automatic do_clear();
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      expect_write(ADDR_COUNTER0 + 12'(4 * i), rng.next(), 4'hF, RESP_OKAY, "counter clear");
      void'(model.write_reg(ADDR_COUNTER0 + 12'(4 * i), 0, 4'hF));
    end
  endtask

  // pairs of symbols A, B on one port, each sent into an idle partition with B's one PRB a set
  // number of cycles after A's, twice at each offset: first with A's last quad read from the
  // bank of one of B's writes, then with A's PRB read from other banks. B is read once its
  // writes have left the queues, and a queued write waits in the cycle in which its bank is
  // read, so the gap from A's last quad to B's first is the same in both, except at the one
  // offset where B's write meets A's last read and the first gap is a cycle longer
  task automatic do_gaps(int layer, int offsets);
    int total;
    int base;
    int longer;
    longint gap_read;
    longint gap_empty;
    string line;
    do_drain();
    total = symbol_last_cycle[layer].size();
    if (total < 4 * offsets || symbol_first_cycle[layer].size() != total) begin
      fail($sformatf("port %0d read %0d symbols, fewer than the %0d of the gap pairs", layer, total,
                     4 * offsets));
      return;
    end
    base = total - 4 * offsets;
    longer = 0;
    line = "";
    for (int i = 0; i < offsets; i++) begin
      gap_read = symbol_first_cycle[layer][base + 4 * i + 1] - symbol_last_cycle[layer][base + 4 * i];
      gap_empty = symbol_first_cycle[layer][base + 4 * i + 3] - symbol_last_cycle[layer][base + 4 * i + 2];
      line = {line, $sformatf(" %0d/%0d", gap_read, gap_empty)};
      if (gap_read == gap_empty + 1) begin
        longer++;
      end else if (gap_read != gap_empty) begin
        fail($sformatf("port %0d, pair %0d: gap %0d after a read of the bank, %0d without", layer, i,
                       gap_read, gap_empty));
      end
    end
    $display("port %0d gaps with a read of the bank and without:%s", layer, line);
    if (longer != 1) begin
      fail($sformatf("port %0d: %0d offsets where B's write waited for A's read, expected 1", layer,
                     longer));
    end
  endtask

  task automatic start_hold(int mask, int cycles, int layer, int quads);
    longint hold_end;
    if (layer >= 0) begin
      while (port_quads_seg[layer] < quads) @(posedge clk);
    end
    hold_end = cycle + cycles;
    for (int l = 0; l < NUM_LAYERS; l++) begin
      if (mask[l] && hold_until[l] < hold_end) hold_until[l] = hold_end;
    end
  endtask

  task automatic set_phase(Item item);
    phase_id = item.args[0];
    phase_name[phase_id] = item.label;
    model.tag = item.args[0];
    pace_param = item.args[1];
    if (item.name == "rate") pace_mode = 0;
    else if (item.name == "burst") pace_mode = 1;
    else pace_mode = 2;
  endtask

  task automatic run_items();
    Item item;
    for (int i = 0; i < items.size(); i++) begin
      item = items[i];
      if (skipping && item.kind != "up" && item.kind != "seg") continue;
      if (item.kind == "up") begin
        up_queue.push_back(item);
        continue;
      end
      wait_sources_idle();
      if (item.kind == "cfg") begin
        do_cfg(item.args[0]);
      end else if (item.kind == "cp") begin
        cp_beats.push_back(item.beat);
        cp_lasts.push_back(item.args[0] != 0);
        if (item.args[0] != 0) cp_packets_pushed++;
      end else if (item.kind == "sync") begin
        do_sync(item.args[0]);
      end else if (item.kind == "phase") begin
        set_phase(item);
      end else if (item.kind == "drain") begin
        do_drain();
      end else if (item.kind == "check") begin
        do_check();
      end else if (item.kind == "clear") begin
        do_clear();
      end else if (item.kind == "hold") begin
        automatic int mask = item.args[0];
        automatic int cycles = item.args[1];
        automatic int layer = item.args[2];
        automatic int quads = item.args[3];
        fork
          start_hold(mask, cycles, layer, quads);
        join_none
      end else if (item.kind == "rst") begin
        automatic string kind = item.name;
        automatic int delay = item.args[0];
        reset_events_running++;
        if (kind == "core" || kind == "all") cut_done = 0;
        fork
          reset_event(kind, delay);
        join_none
        if (kind == "core" || kind == "all") skipping = 1;
      end else if (item.kind == "seg") begin
        while (reset_events_running > 0 || !cut_done) @(posedge clk);
        skipping = 0;
      end else if (item.kind == "ready") begin
        ready_mode = item.args[0];
        ready_percent = item.args[1];
      end else if (item.kind == "mark") begin
        run_hook(item.name);
      end else if (item.kind == "flood") begin
        flood_user = item.tuser;
        flood_left = item.args[0];
        while (flood_left > 0) @(posedge clk);
      end else if (item.kind == "wait") begin
        repeat (item.args[0]) @(posedge clk);
      end else if (item.kind == "gaps") begin
        do_gaps(item.args[0], item.args[1]);
      end else if (item.kind == "end") begin
        do_drain();
        return;
      end else begin
        fail({"unknown stimulus item ", item.kind});
      end
    end
  endtask

  // registers over AXI4-Lite

  task automatic set_config(int value, int strobe, int want, string what, int aw_delay = 0,
                            int w_delay = 0, int b_delay = 0);
    expect_write(ADDR_CONFIG, 32'(value), 4'(strobe), want, what, aw_delay, w_delay, b_delay);
    void'(model.write_reg(ADDR_CONFIG, 32'(value), 4'(strobe)));
  endtask

  task automatic hook_registers();
    bit [31:0] data;
    bit [31:0] config_before;
    int read_resp;
    int write_resp;
    bit [11:0] undecoded [7] = '{12'h00C, 12'h028, 12'h02C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    config_before = 32'(model.num_prb);
    expect_read(ADDR_ID, ID_VALUE, RESP_OKAY, "ID");
    expect_read(ADDR_CONFIG, config_before, RESP_OKAY, "CONFIG");
    expect_read(ADDR_STATUS, model.status(), RESP_OKAY, "STATUS");
    foreach (undecoded[i]) begin
      expect_read(undecoded[i], 0, RESP_DECERR, "undecoded read");
      expect_write(undecoded[i], rng.next(), 4'hF, RESP_DECERR, "undecoded write");
    end
    expect_write(ADDR_ID, 32'h1234_5678, 4'hF, RESP_SLVERR, "write to ID");
    expect_read(ADDR_ID, ID_VALUE, RESP_OKAY, "ID after a write");
    expect_write(ADDR_STATUS, 32'h3, 4'hF, RESP_SLVERR, "write to STATUS");
    expect_read(ADDR_STATUS, model.status(), RESP_OKAY, "STATUS after a write");

    // N outside 1..273 is refused and changes nothing
    set_config(0, 4'hF, RESP_SLVERR, "CONFIG = 0");
    set_config(274, 4'hF, RESP_SLVERR, "CONFIG = 274");
    set_config(511, 4'hF, RESP_SLVERR, "CONFIG = 511");
    expect_read(ADDR_CONFIG, config_before, RESP_OKAY, "CONFIG after refused writes");
    set_config(100, 4'h0, RESP_OKAY, "CONFIG with no strobe");
    expect_read(ADDR_CONFIG, config_before, RESP_OKAY, "CONFIG after a write with no strobe");
    set_config(261, 4'h1, RESP_OKAY, "CONFIG with one strobe");
    expect_read(ADDR_CONFIG, 261, RESP_OKAY, "CONFIG after a write with one strobe");

    // address and data in either order, late response ready
    set_config(1, 4'hF, RESP_OKAY, "CONFIG data first", 5, 0, 0);
    expect_read(ADDR_CONFIG, 1, RESP_OKAY, "CONFIG = 1");
    set_config(273, 4'hF, RESP_OKAY, "CONFIG address first", 0, 6, 0);
    expect_read(ADDR_CONFIG, 273, RESP_OKAY, "CONFIG = 273");
    set_config(77, 4'hF, RESP_OKAY, "CONFIG late bready", 0, 0, 9);
    expect_read(ADDR_CONFIG, 77, RESP_OKAY, "CONFIG = 77 late rready", 7);

    // a read and a write presented together
    axi_lock();
    ctl_step();
    fork
      axi_read_raw(ADDR_CONFIG, data, read_resp);
      axi_write_raw(ADDR_CONFIG, 32'd50, 4'hF, write_resp);
    join
    axi_unlock();
    if (read_resp != RESP_OKAY || write_resp != RESP_OKAY) fail("read and write together refused");
    if (ar_handshake_cycle <= aw_handshake_cycle && ar_handshake_cycle <= w_handshake_cycle) begin
      if (data != 77) fail($sformatf("read accepted with a write returned %0d, not the old 77", data));
    end else begin
      $display("note: the write was accepted before the read; read returned %0d", data);
      if (data != 50) fail($sformatf("read after the write returned %0d, not 50", data));
    end
    void'(model.write_reg(ADDR_CONFIG, 50, 4'hF));
    expect_read(ADDR_CONFIG, 50, RESP_OKAY, "CONFIG after the pair");

    // a counter write with no strobe keeps the count
    expect_write(ADDR_COUNTER0 + 12'(4 * CNT_UP_RANGE), 0, 4'h0, RESP_OKAY, "counter, no strobe");
    expect_read(ADDR_COUNTER0 + 12'(4 * CNT_UP_RANGE), 32'(model.counters[CNT_UP_RANGE]), RESP_OKAY,
                "counter after a write with no strobe");
    set_config(int'(config_before), 4'hF, RESP_OKAY, "CONFIG restored");
  endtask

  // MBIST through the TAP
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  int mbist_worst_cycles = 0;

  task automatic tap_instruction(bit [3:0] value, string what);
    logic [3:0] captured;
    tap_ir(value, captured);
    if (captured[1:0] !== 2'b01) fail($sformatf("%s: IR captured %b, not xx01", what, captured));
  endtask

  task automatic tap_check_bypass(string what);
    logic [63:0] value;
    bit [15:0] pattern;
    realtime capture_ns;
    realtime update_ns;
    pattern = 16'(rng.next());
    tap_dr(17, {48'h0, pattern}, value, capture_ns, update_ns);
    if (value[0] !== 1'b0 || value[16:1] !== pattern) begin
      fail($sformatf("%s: BYPASS returned %05h for %04h", what, value[16:0], pattern));
    end
  endtask

  task automatic mbist_control(bit [1:0] value, output realtime update_ns);
    logic [63:0] captured;
    realtime capture_ns;
    tap_instruction(IR_MBIST_CTRL, "MBIST_CTRL");
    tap_dr(2, {62'h0, value}, captured, capture_ns, update_ns);
  endtask

  task automatic mbist_status(output logic [35:0] status, output realtime capture_ns);
    logic [63:0] captured;
    realtime update_ns;
    tap_dr(36, 0, captured, capture_ns, update_ns);
    status = captured[35:0];
    if ($isunknown(status)) fail($sformatf("MBIST_STATUS read %09h with unknown bits", status));
  endtask

  // March C- over two backgrounds takes 2 x 10 x 256 operations
  localparam int MBIST_MIN_CYCLES = 5120;

  task automatic run_mbist(int run, bit done_before, logic [34:0] want_fail);
    realtime start_ns;
    realtime capture_ns;
    realtime last_busy_ns;
    logic [35:0] status;
    int polls;
    int upper;
    int lower;
    mbist_control(2'b01, start_ns);
    if (done_before) begin
      // BIST select alone starts nothing: the last run's result stays
      tap_instruction(IR_MBIST_STATUS, "MBIST_STATUS");
      repeat (200) @(posedge clk);
      mbist_status(status, capture_ns);
      if (!status[35]) fail("writing BIST select alone cleared done");
    end
    mbist_control(2'b11, start_ns);
    tap_instruction(IR_MBIST_STATUS, "MBIST_STATUS");
    polls = 0;
    last_busy_ns = start_ns;
    do begin
      mbist_status(status, capture_ns);
      polls++;
      if (!status[35]) last_busy_ns = capture_ns;
    end while (!status[35] && polls < 100);
    upper = int'((capture_ns - start_ns) / period_ns);
    lower = int'((last_busy_ns - start_ns) / period_ns);
    if (!status[35]) begin
      fail($sformatf("MBIST run %0d not done after %0d core cycles", run, upper));
    end else begin
      if (polls == 1) fail($sformatf("MBIST run %0d reported done at the first poll", run));
      if (status[34:0] !== want_fail) begin
        fail($sformatf("MBIST run %0d fail flags %09h, expected %09h", run, status[34:0], want_fail));
      end
      if (upper >= 20000) fail($sformatf("MBIST run %0d took %0d core cycles", run, upper));
      if (upper < MBIST_MIN_CYCLES) fail($sformatf("MBIST run %0d done after %0d core cycles, too few for March C-", run, upper));
      $display("MBIST run %0d: done between %0d and %0d core cycles after start, fail flags %09h",
               run, lower, upper, status[34:0]);
      if (upper > mbist_worst_cycles) mbist_worst_cycles = upper;
    end
  endtask

  task automatic hook_mbist();
    logic [35:0] status;
    realtime capture_ns;
    realtime update_ns;
    tap_lock();
    tap_to_idle();
    tap_check_idcode("IDCODE after test-logic-reset");
    tap_instruction(IR_IDCODE, "IDCODE");
    tap_check_idcode("IDCODE instruction");
    tap_instruction(IR_BYPASS, "BYPASS");
    tap_check_bypass("BYPASS");
    tap_instruction(4'b0101, "unused instruction");
    tap_check_bypass("unused instruction");

    // pause states keep the shift register, and an empty scan changes nothing
    begin
      logic [3:0] captured;
      logic [63:0] value;
      tap_ir_paused(IR_IDCODE, 2, captured);
      if (captured[1:0] !== 2'b01) fail($sformatf("paused IR scan captured %b", captured));
      tap_dr_paused(32, 13, {32'h0, rng.next()}, value);
      if (value[31:0] !== idcode_ref) fail($sformatf("paused IDCODE scan gave %08h", value[31:0]));
      tap_dr_empty();
      tap_check_idcode("IDCODE after an empty scan");
    end

    // BIST select alone stops ingress and readout
    mbist_control(2'b01, update_ns);
    bist_select = 1;
    bist_select_cycle = cycle;
    repeat (60) @(posedge clk);
    tap_instruction(IR_MBIST_STATUS, "MBIST_STATUS");
    mbist_status(status, capture_ns);
    if (status[35]) fail("MBIST done before any start");
    run_mbist(1, 0, '0);
    run_mbist(2, 1, '0);

    // a core reset stops a run; BIST select comes back from the TAP, but no run starts
    // without a new start
    mbist_control(2'b11, update_ns);
    repeat (1000) @(posedge clk);
    core_reset_pulse(0);
    while (!core_assert_q[1]) @(posedge clk);
    // the ingress leaves reset and is stopped again once select is back in the core
    bist_select_cycle = cycle;
    tap_instruction(IR_MBIST_STATUS, "MBIST_STATUS");
    mbist_status(status, capture_ns);
    if (status !== '0) fail($sformatf("MBIST_STATUS %09h just after a core reset during a run", status));
    repeat (MBIST_MIN_CYCLES + 300) @(posedge clk);
    mbist_status(status, capture_ns);
    if (status !== '0) fail($sformatf("MBIST_STATUS %09h long after a core reset: a run started without a start", status));
    run_mbist(3, 0, '0);
    bist_select = 0;
    mbist_control(2'b00, update_ns);
    tap_instruction(IR_MBIST_STATUS, "MBIST_STATUS");
    repeat (20) @(posedge clk);
    mbist_status(status, capture_ns);
    if (status[35]) fail("MBIST done still set after BIST select fell");
    $display("FIGURE mbist_cycles %0d", mbist_worst_cycles);
    tap_unlock();
  endtask

  // each macro that +sram_fault names has a stuck read bit in its model, so BIST must flag
  // exactly those
  function automatic logic [34:0] fault_flags(string list);
    logic [34:0] flags;
    string entry;
    int start;
    int stop;
    flags = '0;
    start = 0;
    while (start < list.len()) begin
      stop = start;
      while (stop < list.len() && list[stop] != "," && list[stop] != ":") stop++;
      entry = list.substr(start, stop - 1);
      while (stop < list.len() && list[stop] != ",") stop++;
      start = stop + 1;
      if (entry.len() == 16 && entry.substr(0, 6) == "u_layer" && entry.substr(8, 14) == ".u_bank"
          && entry[7] inside {["0":"3"]} && entry[15] inside {["0":"7"]}) begin
        flags[8 * (entry[7] - "0") + (entry[15] - "0")] = 1'b1;
      end else if (entry == "u_table0") begin
        flags[32] = 1'b1;
      end else if (entry == "u_table1") begin
        flags[33] = 1'b1;
      end else if (entry == "u_range") begin
        flags[34] = 1'b1;
      end else begin
        fail({"+sram_fault names no macro of the status register: ", entry});
      end
    end
    return flags;
  endfunction

  task automatic hook_mbist_fault();
    logic [35:0] status;
    logic [34:0] want;
    realtime capture_ns;
    realtime update_ns;
    string list;
    if (!$value$plusargs("sram_fault=%s", list)) begin
      fail("this run needs +sram_fault");
      return;
    end
    want = fault_flags(list);
    if (want == '0) fail("+sram_fault names no macro");
    tap_lock();
    tap_to_idle();
    mbist_control(2'b01, update_ns);
    bist_select = 1;
    bist_select_cycle = cycle;
    repeat (60) @(posedge clk);
    run_mbist(1, 0, want);
    bist_select = 0;
    mbist_control(2'b00, update_ns);
    tap_instruction(IR_MBIST_STATUS, "MBIST_STATUS");
    repeat (20) @(posedge clk);
    mbist_status(status, capture_ns);
    if (status !== '0) fail($sformatf("MBIST_STATUS %09h after BIST select fell", status));
    tap_unlock();
  endtask

  // trst_n clears BIST select with tck stopped
  task automatic hook_select_trst();
    realtime update_ns;
    tap_lock();
    tap_to_idle();
    mbist_control(2'b01, update_ns);
    bist_select = 1;
    bist_select_cycle = cycle;
    repeat (60) @(posedge clk);
    @(negedge tck);
    tck_run = 0;
    #35ns;
    tap_reset_pulse();
    repeat (12) @(posedge clk);
    if (up_tready !== 1'b1) fail("ingress still stopped: trst_n did not clear BIST select without tck");
    if (cp_tready !== 1'b1) fail("C-plane still stopped: trst_n did not clear BIST select without tck");
    tck_run = 1;
    tap_leave_reset();
    tap_check_idcode("IDCODE after trst_n without tck");
    tap_unlock();
  endtask

  task automatic run_hook(string name);
    if (name == "registers") hook_registers();
    else if (name == "mbist") hook_mbist();
    else if (name == "select_trst") hook_select_trst();
    else if (name == "mbist_fault") hook_mbist_fault();
    else fail({"unknown hook ", name});
  endtask

  // a reset in each cycle of a register access between the clocks: the access is presented
  // 16 core cycles after the sweep starts, and the reset is asserted at each offset
  localparam int SWEEP_LEAD = 16;
  localparam int SWEEP_CYCLES = 40;

  task automatic core_reset_during_transfers();
    int resp;
    bit [31:0] value;
    bit [31:0] data;
    int read_resp;
    realtime release_ns;
    int outcome [4];
    for (int i = 0; i < 4; i++) outcome[i] = 0;
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      value = 32'(100 + offset);
      resp = -2;
      ctl_step();
      fork
        begin
          repeat (SWEEP_LEAD / 2 - 1) ctl_step();
          axi_write(ADDR_CONFIG, value, 4'hF, resp);
        end
        begin
          repeat (offset) @(posedge clk);
          #0.2ns;
          assert_core(0);
          repeat (16) @(posedge clk);
          #0.2ns;
          rst_n = 1'b1;
          release_ns = $realtime;
        end
      join
      while (!core_assert_q[1]) @(posedge clk);
      repeat (4) @(posedge clk);
      if (resp != RESP_OKAY && resp != RESP_SLVERR) begin
        fail($sformatf("core reset at offset %0d: write answered %0d", offset, resp));
      end
      axi_read(ADDR_CONFIG, data, read_resp);
      if (aw_handshake_ns > release_ns) begin
        if (data != value || resp != RESP_OKAY) begin
          fail($sformatf("offset %0d: write accepted after the reset gave %0d, CONFIG %0d", offset, resp, data));
        end
        outcome[0]++;
      end else begin
        if (data != NUM_PRB_MAX) fail($sformatf("offset %0d: CONFIG %0d after the core reset, not 273", offset, data));
        outcome[(resp == RESP_SLVERR) ? 2 : 1]++;
      end
      void'(model.write_reg(ADDR_CONFIG, data, 4'hF));
    end
    $display("core reset across a write: %0d accepted after the reset, %0d answered OKAY before it, %0d answered SLVERR",
             outcome[0], outcome[1], outcome[2]);
    for (int i = 0; i < 4; i++) outcome[i] = 0;
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      ctl_step();
      fork
        begin
          repeat (SWEEP_LEAD / 2 - 1) ctl_step();
          axi_read(ADDR_ID, data, read_resp);
        end
        begin
          repeat (offset) @(posedge clk);
          #0.2ns;
          assert_core(0);
          repeat (16) @(posedge clk);
          #0.2ns;
          rst_n = 1'b1;
        end
      join
      if (read_resp == RESP_OKAY && data == ID_VALUE) outcome[0]++;
      else if (read_resp == RESP_SLVERR && data == 0) outcome[2]++;
      else fail($sformatf("core reset at offset %0d of a read: %08h/%0d", offset, data, read_resp));
      while (!core_assert_q[1]) @(posedge clk);
    end
    $display("core reset across a read: %0d answered OKAY, %0d answered SLVERR", outcome[0], outcome[2]);
    repeat (8) @(posedge clk);
    expect_read(ADDR_ID, ID_VALUE, RESP_OKAY, "ID after the reset series");
  endtask

  task automatic ctl_reset_during_transfers();
    int resp;
    bit [31:0] value;
    bit [31:0] data;
    bit [31:0] old;
    int read_resp;
    int outcome [3];
    for (int i = 0; i < 3; i++) outcome[i] = 0;
    old = 32'(model.num_prb);
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      value = 32'(30 + offset);
      ctl_step();
      fork
        begin
          repeat (SWEEP_LEAD / 2 - 1) ctl_step();
          axi_write(ADDR_CONFIG, value, 4'hF, resp);
        end
        begin
          repeat (offset) @(posedge clk);
          #0.3ns;
          ctl_rst_n = 1'b0;
          ctl_abort = 1;
          ctl_resets++;
          repeat (8) @(posedge ctl_clk);
          #0.3ns;
          ctl_rst_n = 1'b1;
          ctl_abort = 0;
        end
      join
      axi_read(ADDR_CONFIG, data, read_resp);
      if (read_resp != RESP_OKAY) fail($sformatf("offset %0d: first read after ctl_rst_n answered %0d", offset, read_resp));
      if (resp == RESP_OKAY && data != value) begin
        fail($sformatf("offset %0d: write answered OKAY but CONFIG is %0d", offset, data));
      end else if (data != value && data != old) begin
        fail($sformatf("offset %0d: CONFIG %0d is neither the old %0d nor the new %0d", offset, data, old, value));
      end
      if (resp == RESP_OKAY) outcome[0]++;
      else if (data == value) outcome[1]++;
      else outcome[2]++;
      old = data;
      void'(model.write_reg(ADDR_CONFIG, data, 4'hF));
    end
    $display("ctl reset across a write: %0d answered, %0d abandoned but written, %0d abandoned and not written",
             outcome[0], outcome[1], outcome[2]);
  endtask

  // figures of the workload
  task automatic report_workload();
    real rate;
    real phase_worst;
    real worst;
    real ingress;
    real burst_readout;
    longint span;
    worst = 1.0e9;
    for (int t = 1; t <= 4; t++) begin
      phase_worst = 1.0e9;
      for (int l = 0; l < NUM_LAYERS; l++) begin
        span = tag_last[t][l] - tag_first[t][l] + 1;
        rate = (tag_quads[t][l] > 0) ? real'(tag_quads[t][l]) / real'(span) : 0.0;
        $display("order %s port %0d: %0d quads in %0d cycles, %.4f quad/cycle", phase_name[t], l,
                 tag_quads[t][l], span, rate);
        if (rate < phase_worst) phase_worst = rate;
      end
      span = phase_last[t] - phase_first[t] + 1;
      $display("order %s ingress: %0d PRBs accepted in %0d cycles, %.4f PRB/cycle", phase_name[t],
               phase_prbs[t], span, real'(phase_prbs[t]) / real'(span));
      $display("FIGURE readout_rate_%s %.4f", phase_name[t], phase_worst);
      if (phase_worst < worst) worst = phase_worst;
    end
    $display("FIGURE readout_rate_min %.4f", worst);
    span = phase_last[5] - phase_first[5] + 1;
    ingress = real'(phase_prbs[5]) / real'(span);
    burst_readout = 1.0e9;
    for (int l = 0; l < NUM_LAYERS; l++) begin
      rate = real'(burst_quads_last[l] - burst_quads_first[l]) / real'(span);
      $display("burst port %0d: %.4f quad/cycle", l, rate);
      if (rate < burst_readout) burst_readout = rate;
    end
    $display("burst: %0d PRBs accepted in %0d cycles", phase_prbs[5], span);
    $display("FIGURE ingress_rate_peak %.4f", ingress);
    $display("FIGURE ingress_rate_sustained %.4f",
             real'(phase_prbs[5] - burst_half_prbs) / real'(phase_last[5] - burst_half_cycle));
    $display("FIGURE burst_readout_rate_min %.4f", burst_readout);
    $display("FIGURE burst_start_ns %.1f", phase_first_ns[5]);
    $display("FIGURE burst_end_ns %.1f", phase_last_ns[5]);
    if (worst < 0.9) fail($sformatf("readout_rate_min %.4f is below the specification's 0.9", worst));
    if (ingress < 0.84) fail($sformatf("ingress_rate_peak %.4f is below the specification's 0.84", ingress));
  endtask

  // a phase named single sends one layer's whole symbol at full rate into an idle partition
  task automatic report_single_layer();
    real rate;
    for (int t = 0; t < 8; t++) begin
      if (phase_name[t] == "single") begin
        rate = real'(phase_beats[t]) / real'(phase_last[t] - phase_first[t] + 1);
        $display("one layer at full rate: %0d beats accepted in %0d cycles", phase_beats[t],
                 phase_last[t] - phase_first[t] + 1);
        $display("FIGURE single_layer_ingress_rate %.4f", rate);
        if (rate < 0.97) fail($sformatf("one layer took %.4f PRB per cycle, not one", rate));
      end
    end
  endtask

  task automatic verify_streams();
    if (seg_index != segments.size() - 1) begin
      fail($sformatf("ended in segment %0d of %0d", seg_index, segments.size()));
      return;
    end
    for (int l = 0; l < NUM_LAYERS; l++) begin
      if (file_pos[l] != segments[seg_index].streams[l].size()) begin
        fail($sformatf("port %0d sent %0d of the %0d symbols in the reference model's stream", l,
                       file_pos[l], segments[seg_index].streams[l].size()));
      end
      if (ifft_valid[l] !== 1'b0) fail($sformatf("port %0d still valid after the last symbol", l));
    end
    if (check_index != segments[seg_index].checks.size()) begin
      fail($sformatf("%0d of %0d checks made", check_index, segments[seg_index].checks.size()));
    end
  endtask

  // run selection
  string case_name;
  realtime watchdog_ns = 100000.0;

  function automatic bit configure_run();
    case (test)
      "workload": begin
        case_name = "workload";
        ready_mode = 0;
        cp_gap_percent = 0;
      end
      "backpressure": begin
        case_name = "backpressure";
        ready_mode = 2;
        cp_gap_percent = 30;
      end
      "errors": begin
        case_name = "errors";
        ready_mode = 1;
        ready_percent = 90;
        cp_gap_percent = 20;
      end
      "buffers": begin
        case_name = "buffers";
        ready_mode = 0;
      end
      "rank2": begin
        case_name = "rank2";
        ready_mode = 1;
        ready_percent = 97;
        cp_gap_percent = 10;
      end
      "reset_core": begin
        case_name = "resets_core";
        ready_mode = 1;
        ready_percent = 90;
        cp_gap_percent = 20;
      end
      "reset_ctl": begin
        case_name = "resets_ctl";
        ready_mode = 1;
        ready_percent = 90;
        cp_gap_percent = 20;
      end
      "reset_all": begin
        case_name = "resets_all";
        ready_mode = 2;
        cp_gap_percent = 20;
      end
      "axi": begin
        case_name = "axi";
        ready_mode = 1;
        ready_percent = 90;
        cp_gap_percent = 20;
        watchdog_ns = 200000.0;
      end
      "mbist": begin
        case_name = "mbist";
        ready_mode = 1;
        ready_percent = 90;
        cp_gap_percent = 20;
      end
      "mbist_fault": begin
        case_name = "mbist_fault";
        ready_mode = 0;
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  initial begin
    #1ns;
    #(watchdog_ns * 1ns);
    if (!finished) begin
      $display("BENCH FAIL: watchdog after %0d core cycles (test %s)", cycle, test);
      $finish;
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    rng = new(64'(seed) * 64'd7919 + 64'd1);
    ready_rng = new(64'(seed) * 64'd104729 + 64'd3);
    ul_rng = new(64'(seed) * 64'd1299709 + 64'd5);
    model = new();
    if (!configure_run()) begin
      $display("BENCH FAIL: unknown test %s", test);
      $finish;
    end
    if (!read_stimulus({"tests/cases/", case_name, ".stim"}, items)
        || !read_expected({"tests/cases/", case_name, ".exp"}, segments)) begin
      $display("BENCH FAIL: cannot read tests/cases/%s.stim or .exp", case_name);
      $finish;
    end
    begin
      int current;
      longint prbs [8];
      current = 0;
      for (int t = 0; t < 8; t++) prbs[t] = 0;
      foreach (items[i]) begin
        if (items[i].kind == "phase") current = items[i].args[0];
        if (items[i].kind == "up" && !items[i].tuser[29]) prbs[current]++;
      end
      burst_half_prbs = prbs[5] / 2;
    end
    $display("test %s: %0d stimulus items, %0d segments, clk %.3f ns", test, items.size(),
             segments.size(), period_ns);

    // every reset from the start at its minimum length, asserted by a real edge so that
    // the asynchronous clears act at once
    #0.1ns;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        repeat (16) @(posedge clk);
        #0.2ns;
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge ctl_clk);
        #0.3ns;
        ctl_rst_n = 1'b1;
      end
      begin
        #20ns;
        trst_n = 1'b1;
      end
    join
    while (!core_assert_q[1] || !ctl_assert_q[1]) @(posedge clk);
    tdo_check = 1;

    run_items();
    verify_streams();
    if (test == "reset_core") core_reset_during_transfers();
    if (test == "reset_ctl") ctl_reset_during_transfers();
    if (test == "workload") report_workload();
    report_single_layer();
    $display("FIGURE cycles %0d", cycle);
    finished = 1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end
endmodule
