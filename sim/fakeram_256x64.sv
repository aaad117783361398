module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0]  mem [0:255];

  // fault injection for the memory BIST runs: +sram_fault=PATH[:BIT[:VALUE]],... makes one
  // data bit of each macro whose instance path contains PATH read as VALUE (default bit 0,
  // stuck at 1). Without the plusarg both masks stay zero and reads are unchanged.
  logic [63:0]  stuck_high = '0;
  logic [63:0]  stuck_low = '0;

  initial begin
    string list;
    string path;
    string own;
    string entry;
    int bit_index;
    int value;
    int start;
    int stop;
    int colon;
    if ($value$plusargs("sram_fault=%s", list)) begin
      // escaped netlist names may print with a backslash and a trailing space
      path = $sformatf("%m");
      own = "";
      for (int i = 0; i < path.len(); i++) begin
        if (path[i] != "\\" && path[i] != " ") own = {own, path.substr(i, i)};
      end
      start = 0;
      while (start < list.len()) begin
        stop = start;
        while (stop < list.len() && list[stop] != ",") stop++;
        entry = list.substr(start, stop - 1);
        start = stop + 1;
        bit_index = 0;
        value = 1;
        colon = 0;
        while (colon < entry.len() && entry[colon] != ":") colon++;
        if (colon < entry.len()) begin
          void'($sscanf(entry.substr(colon + 1, entry.len() - 1), "%d:%d", bit_index, value));
          entry = entry.substr(0, colon - 1);
        end
        for (int i = 0; i + entry.len() <= own.len(); i++) begin
          if (entry.len() > 0 && own.substr(i, i + entry.len() - 1) == entry) begin
            if (value != 0) stuck_high[bit_index % 64] = 1'b1;
            else stuck_low[bit_index % 64] = 1'b1;
            $display("%s: read bit %0d stuck at %0d", own, bit_index % 64, value != 0);
          end
        end
      end
    end
  end

  // a write stores the word as given; the output holds until the next read
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= (mem[addr_in] | stuck_high) & ~stuck_low;
      end
    end
  end

endmodule
