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

  function automatic bit in_order(string own, string entry);
    int from;
    int part_start;
    int part_stop;
    string part;
    bit found;
    from = 0;
    part_start = 0;
    while (part_start < entry.len()) begin
      part_stop = part_start;
      while (part_stop < entry.len() && entry[part_stop] != ".") part_stop++;
      part = entry.substr(part_start, part_stop - 1);
      part_start = part_stop + 1;
      found = 0;
      for (int i = from; i + part.len() <= own.len(); i++) begin
        if (!found && own.substr(i, i + part.len() - 1) == part) begin
          found = 1;
          from = i + part.len();
        end
      end
      if (!found) return 0;
    end
    return 1;
  endfunction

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
        // each dot-separated part of PATH must appear in the instance path in
        // order, so that a netlist's renamed instances (u_u_bank6.u_macro) match too
        if (entry.len() > 0 && in_order(own, entry)) begin
          if (value != 0) stuck_high[bit_index % 64] = 1'b1;
          else stuck_low[bit_index % 64] = 1'b1;
          $display("%s: read bit %0d stuck at %0d", own, bit_index % 64, value != 0);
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
