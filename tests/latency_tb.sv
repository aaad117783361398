`timescale 1ns / 1ps

package sbr_latency_pkg;

  class WriteRecord;
    string path;
    realtime edge_ns;
    bit [7:0] addr;
    bit [127:0] data;
  endclass

  WriteRecord writes[$];

endpackage

// every write that a 256x128 macro takes, with the time of its clock edge
module sbr_write_probe (
  input logic         clk,
  input logic         ce_in,
  input logic         we_in,
  input logic [7:0]   addr_in,
  input logic [127:0] wd_in
);

  import sbr_latency_pkg::*;

  string path;

  initial path = $sformatf("%m");

  always @(negedge clk) begin
    WriteRecord record;
    #0.1ns;
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      record = new();
      record.path = path;
      record.edge_ns = $realtime;
      record.addr = addr_in;
      record.data = wd_in;
      writes.push_back(record);
    end
  end

endmodule

bind fakeram_256x128 sbr_write_probe u_write_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);

module sbr_latency_tb;

  import sbr_latency_pkg::*;
  import sbr_tb_pkg::*;

  localparam int LIMIT_CYCLES = 12;

  real period_ns = 0.941;
  int clk_low_ps;
  int clk_high_ps;
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic tck = 1'b0;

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

  always #10ns tck = !tck;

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
    .tap_tms        (1'b1),
    .tap_tdi        (1'b0),
    .tap_tdo        (tap_tdo)
  );

  int errors = 0;
  int worst = 0;
  Rng rng = new(64'd17);

  // one C-plane beat, held until taken
  task automatic send_cp(bit [63:0] beat, bit last);
    @(negedge clk);
    cp_tvalid = 1'b1;
    cp_tdata = beat;
    cp_tlast = last;
    #0.1ns;
    while (cp_tready !== 1'b1) begin
      @(negedge clk);
      #0.1ns;
    end
    @(negedge clk);
    cp_tvalid = 1'b0;
  endtask

  // one U-plane beat; returns the time of the clock edge that takes it
  task automatic send_up(bit [255:0] tdata, bit [29:0] tuser, output realtime accept_ns);
    @(negedge clk);
    up_tvalid = 1'b1;
    up_tdata = tdata;
    up_tuser = tuser;
    #0.1ns;
    while (up_tready !== 1'b1) begin
      @(negedge clk);
      #0.1ns;
    end
    @(posedge clk);
    accept_ns = $realtime;
    @(negedge clk);
    up_tvalid = 1'b0;
  endtask

  // layer and bank from an instance path such as dut.u_layer2.u_bank5.u_macro.u_write_probe
  function automatic int index_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) return path[i + key.len()] - "0";
    end
    return -1;
  endfunction

  task automatic measure(int layer, int symbol, int prb, int buffer);
    bit [255:0] tdata;
    bit [29:0] tuser;
    prb_t expected;
    realtime accept_ns;
    int found;
    int latency;
    int q;
    realtime write_ns;
    tdata = rng.wide256();
    tuser = 30'(layer) | (30'(symbol) << 3) | (30'(1) << 7) | (30'(prb) << 19) | (30'(1) << 28);
    expected = decompress(tdata);
    writes.delete();
    send_up(tdata, tuser, accept_ns);
    repeat (40) @(posedge clk);
    for (int k = 0; k < 3; k++) begin
      found = 0;
      foreach (writes[i]) begin
        if (writes[i].data == expected[128*k +: 128] && writes[i].edge_ns > accept_ns) begin
          // the probe samples 0.1 ns after the falling edge before the write edge
          write_ns = writes[i].edge_ns - 0.1 + clk_low_ps / 1000.0;
          latency = int'((write_ns - accept_ns) / period_ns + 0.5);
          if (found == 0) begin
            q = 3 * prb + k;
            if (index_after(writes[i].path, "u_layer") != layer
                || index_after(writes[i].path, "u_bank") != (q + 4 * buffer) % 8
                || writes[i].addr != 8'(128 * buffer + q / 8)) begin
              $display("ERROR: quad %0d of buffer %0d written at %s row %0d, expected bank %0d row %0d",
                       q, buffer, writes[i].path, writes[i].addr, (q + 4 * buffer) % 8, 128 * buffer + q / 8);
              errors++;
            end
            $display("layer %0d symbol %0d PRB %0d quad %0d: written %0d cycles after the beat was taken (%s row %0d)",
                     layer, symbol, prb, k, latency, writes[i].path, writes[i].addr);
            if (latency > worst) worst = latency;
            if (latency > LIMIT_CYCLES) begin
              $display("ERROR: %0d cycles is over the limit of %0d", latency, LIMIT_CYCLES);
              errors++;
            end
          end
          found++;
        end
      end
      if (found != 1) begin
        $display("ERROR: layer %0d PRB %0d quad %0d written %0d times", layer, prb, k, found);
        errors++;
      end
    end
  endtask

  int prbs [5] = '{0, 1, 2, 100, 272};

  initial begin
    #0.1ns;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (16) @(posedge clk);
    #0.2ns;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (20) @(posedge clk);

    // one section a layer, contiguous over every PRB and symbol
    for (int layer = 0; layer < 4; layer++) begin
      send_cp(64'd1 | (64'(layer) << 12) | (64'd14 << 26) | (64'd273 << 39) | (64'h91 << 48), 1'b1);
    end
    repeat (100) @(posedge clk);

    // the design is idle before each beat: the previous symbol has been read out, and each
    // new symbol takes the other buffer
    for (int layer = 0; layer < 4; layer++) begin
      for (int i = 0; i < 5; i++) begin
        measure(layer, i, prbs[i], i % 2);
        repeat (900) @(posedge clk);
      end
    end

    $display("worst ingress-to-bank-write latency: %0d cycles (limit %0d)", worst, LIMIT_CYCLES);
    $display("FIGURE ingress_write_latency_cycles %0d", worst);
    if (errors == 0 && worst > 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
