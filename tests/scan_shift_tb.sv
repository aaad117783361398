`timescale 1ns / 1ps

// the chain file has a line a chain: index, length in flops, inversion (0 or 1)
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 32;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  // both core clocks shift together at the scan period; the TAP stays in reset
  sbr_top dut (
    .clk       (clk),
    .ctl_clk   (clk),
    .rst_n     (1'b1),
    .ctl_rst_n (1'b1),
    .tck       (1'b0),
    .trst_n    (1'b0),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  sbr_layer dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  int length [CHAINS];
  bit inversion [CHAINS];
  logic observed [CHAINS][MAX_CYCLES];
  int window = 128;
  int cycles;

  // a bit of chain c's stream at cycle k, from an integer hash so that no
  // shifted copy of the stream matches it over a window
  function automatic bit stream(int c, int k);
    bit [31:0] x;
    x = 32'(k) * 32'h9E3779B1 ^ 32'(c + 1) * 32'h85EBCA77;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x[7];
  endfunction

  function automatic int differences(int c, int delay, bit invert, int first);
    int count = 0;
    for (int k = first; k < cycles; k++) begin
      if (observed[c][k] !== (stream(c, k - delay) ^ invert)) count++;
    end
    return count;
  endfunction

  initial begin
    string path;
    int file;
    int c;
    int l;
    int i;
    int longest;
    int failures;

    longest = 0;
    failures = 0;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    void'($value$plusargs("window=%d", window));
    for (int n = 0; n < CHAINS; n++) length[n] = -1;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%d %d %d", c, l, i) == 3) begin
      if (c < 0 || c >= CHAINS || l < 1) $fatal(1, "bad line in %s: %0d %0d %0d", path, c, l, i);
      length[c] = l;
      inversion[c] = i[0];
      if (l > longest) longest = l;
    end
    $fclose(file);
    for (int n = 0; n < CHAINS; n++) begin
      if (length[n] < 0) $fatal(1, "%s gives no length for chain %0d", path, n);
    end
    cycles = longest + window;
    if (cycles > MAX_CYCLES) $fatal(1, "chains of %0d flops are longer than this bench holds", longest);

    // drive on the falling edge, after sampling what the last rising edge shifted out
    for (int k = 0; k < cycles; k++) begin
      #2.5;
      for (int n = 0; n < CHAINS; n++) begin
        observed[n][k] = scan_out[n];
        scan_in[n] = stream(n, k);
      end
      #2.5;
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end

    // the bit taken at cycle k reaches the output at cycle k + length
    for (int n = 0; n < CHAINS; n++) begin
      int wrong;
      wrong = differences(n, length[n], inversion[n], length[n]);
      if (wrong == 0) begin
        $display("chain %0d: %0d flops, %s: pass, %0d bits compared", n, length[n],
                 inversion[n] ? "inverting" : "not inverting", cycles - length[n]);
      end else begin
        string seen;
        seen = "matches no chain length";
        failures++;
        for (int delay = 1; delay <= longest + window / 2; delay++) begin
          for (int invert = 0; invert < 2; invert++) begin
            if (differences(n, delay, invert[0], delay) == 0) begin
              seen = $sformatf("behaves as %0d flops, %s", delay, invert ? "inverting" : "not inverting");
            end
          end
        end
        $display("chain %0d: %0d flops, %s: FAIL, %0d of %0d bits differ, output %s", n, length[n],
                 inversion[n] ? "inverting" : "not inverting", wrong, cycles - length[n], seen);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
