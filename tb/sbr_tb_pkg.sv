`timescale 1ns / 1ps

package sbr_tb_pkg;

  localparam int NUM_LAYERS = 4;
  localparam int NUM_SYMBOLS = 14;
  localparam int NUM_PRB_MAX = 273;
  localparam int SECTION_ROWS = 64;
  localparam int RANGE_ROWS_PER_PARITY = 128;
  localparam int COUNTER_MAX = 16'hFFFF;
  localparam int NUM_COUNTERS = 6;

  localparam bit [31:0] ID_VALUE = 32'h5342_0100;
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONFIG = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_COUNTER0 = 12'h010;

  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_DECERR = 3;
  localparam int RESP_ABANDONED = -1;

  localparam int CNT_CP_DUP = 0;
  localparam int CNT_CP_BAD = 1;
  localparam int CNT_UP_NODESC = 2;
  localparam int CNT_UP_RANGE = 3;
  localparam int CNT_UP_ADDR = 4;
  localparam int CNT_UP_COPY = 5;

  typedef bit [383:0] prb_t;
  typedef bit [127:0] quad_t;

  function automatic string counter_name(int index);
    case (index)
      CNT_CP_DUP: return "cp_dup";
      CNT_CP_BAD: return "cp_bad";
      CNT_UP_NODESC: return "up_nodesc";
      CNT_UP_RANGE: return "up_range";
      CNT_UP_ADDR: return "up_addr";
      default: return "up_copy";
    endcase
  endfunction

  // xorshift, so that runs repeat whatever the simulator's own generator does
  class Rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int n);
      return int'(next() % n);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [255:0] wide256();
      bit [255:0] value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = next();
      return value;
    endfunction

    function bit [511:0] wide512();
      bit [511:0] value;
      for (int i = 0; i < 16; i++) value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  // decompression of one U-plane beat: 12 REs, I low and Q high in each 32 bits
  function automatic prb_t decompress(bit [255:0] tdata);
    prb_t prb;
    int exponent;
    bit signed [31:0] i_value;
    bit signed [31:0] q_value;
    exponent = int'(tdata[219:216]);
    for (int re = 0; re < 12; re++) begin
      i_value = 32'(signed'(tdata[18*re +: 9]));
      q_value = 32'(signed'(tdata[18*re+9 +: 9]));
      i_value = i_value <<< exponent;
      q_value = q_value <<< exponent;
      prb[32*re +: 16] = i_value[15:0];
      prb[32*re+16 +: 16] = q_value[15:0];
    end
    return prb;
  endfunction

  class Symbol;
    int layer;
    int symbol;
    int tag;
    int num_prb;
    prb_t prbs[int];

    function quad_t quad(int q);
      prb_t prb;
      prb = prbs.exists(q / 3) ? prbs[q / 3] : '0;
      return prb[128 * (q % 3) +: 128];
    endfunction

    function int num_quads();
      return 3 * num_prb;
    endfunction
  endclass

  class Descriptor;
    int section_high;
    int start_symbol;
    int num_symbols;
    bit repeat_flag;
    int allocation[$];
  endclass

  class Filling;
    int symbol;
    prb_t prbs[int];
    bit repeated[int];
  endclass

  class CpPacket;
    bit [63:0] beats[$];
  endclass

  // the specification's behaviour from the C-plane and U-plane ports to the readout ports
  class RefModel;
    int num_prb;
    int counters[NUM_COUNTERS];
    bit row_valid[2][NUM_LAYERS*SECTION_ROWS];
    Descriptor rows[2][NUM_LAYERS*SECTION_ROWS];
    bit table_open[2];
    int table_slot[2];
    int range_used[2];
    bit passed_last[2][NUM_LAYERS];
    CpPacket cp_queue[$];
    Filling filling[NUM_LAYERS];
    int copy_pending[NUM_LAYERS];
    Symbol copy_source[NUM_LAYERS];
    Symbol expected[NUM_LAYERS][$];
    int tag;

    function new();
      reset();
    endfunction

    function void reset();
      num_prb = NUM_PRB_MAX;
      for (int i = 0; i < NUM_COUNTERS; i++) counters[i] = 0;
      for (int p = 0; p < 2; p++) begin
        for (int r = 0; r < NUM_LAYERS * SECTION_ROWS; r++) begin
          row_valid[p][r] = 0;
          rows[p][r] = null;
        end
        table_open[p] = 0;
        table_slot[p] = -1;
        range_used[p] = 0;
        for (int l = 0; l < NUM_LAYERS; l++) passed_last[p][l] = 0;
      end
      cp_queue.delete();
      for (int l = 0; l < NUM_LAYERS; l++) begin
        filling[l] = null;
        copy_pending[l] = -1;
        copy_source[l] = null;
        expected[l].delete();
      end
      tag = 0;
    endfunction

    function void count(int index);
      if (counters[index] < COUNTER_MAX) counters[index]++;
    endfunction

    function bit table_busy(int parity);
      bit all_passed;
      all_passed = 1;
      for (int l = 0; l < NUM_LAYERS; l++) all_passed &= passed_last[parity][l];
      return table_open[parity] && !all_passed;
    endfunction

    function bit [31:0] status();
      return {30'd0, table_busy(1), table_busy(0)};
    endfunction

    // registers
    function int read_reg(bit [11:0] addr, output bit [31:0] data);
      data = 0;
      if (addr == ADDR_ID) begin
        data = ID_VALUE;
        return RESP_OKAY;
      end
      if (addr == ADDR_CONFIG) begin
        data = 32'(num_prb);
        return RESP_OKAY;
      end
      if (addr == ADDR_STATUS) begin
        data = status();
        return RESP_OKAY;
      end
      if (addr >= ADDR_COUNTER0 && addr < ADDR_COUNTER0 + 4 * NUM_COUNTERS && addr[1:0] == 0) begin
        data = 32'(counters[(addr - ADDR_COUNTER0) / 4]);
        return RESP_OKAY;
      end
      return RESP_DECERR;
    endfunction

    function int write_reg(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe);
      if (addr == ADDR_ID || addr == ADDR_STATUS) return RESP_SLVERR;
      if (addr == ADDR_CONFIG) begin
        if (strobe == 0) return RESP_OKAY;
        if (data < 1 || data > NUM_PRB_MAX) return RESP_SLVERR;
        num_prb = int'(data);
        return RESP_OKAY;
      end
      if (addr >= ADDR_COUNTER0 && addr < ADDR_COUNTER0 + 4 * NUM_COUNTERS && addr[1:0] == 0) begin
        if (strobe != 0) counters[(addr - ADDR_COUNTER0) / 4] = 0;
        return RESP_OKAY;
      end
      return RESP_DECERR;
    endfunction

    // C-plane
    function void push_cplane(CpPacket packet);
      cp_queue.push_back(packet);
      service_cplane();
    endfunction

    function bit needs_open(bit [63:0] header);
      int parity;
      parity = int'(header[14]);
      return !table_open[parity] || table_slot[parity] != int'(header[21:14]);
    endfunction

    function void service_cplane();
      while (cp_queue.size() > 0) begin
        if (needs_open(cp_queue[0].beats[0]) && table_busy(int'(cp_queue[0].beats[0][14]))) return;
        void'(cplane(cp_queue.pop_front()));
      end
    endfunction

    function bit allocation_of(CpPacket packet, int range_free, ref int allocation[$]);
      bit [63:0] header;
      int ext;
      int expected_beats;
      int size;
      header = packet.beats[0];
      ext = int'(header[57:56]);
      allocation.delete();
      if (ext == 3) return 0;
      if (header[55:48] != 8'h91) return 0;
      if (header[29:26] == 0 || int'(header[25:22]) + int'(header[29:26]) > NUM_SYMBOLS) return 0;
      expected_beats = (ext == 1) ? 2 : (ext == 2) ? 1 + int'(header[62:59]) : 1;
      if (packet.beats.size() != expected_beats) return 0;
      if (ext == 0) begin
        if (header[47:39] == 0) return 0;
        for (int i = 0; i < int'(header[47:39]); i++) allocation.push_back(int'(header[38:30]) + i);
        return 1;
      end
      if (ext == 1) begin
        if (packet.beats[1][30:28] > 4) return 0;
        size = 1 << packet.beats[1][30:28];
        for (int b = 0; b < 28; b++) begin
          if (packet.beats[1][b]) begin
            for (int j = 0; j < size; j++) allocation.push_back(int'(header[38:30]) + b * size + j);
          end
        end
        return 1;
      end
      if (header[62:59] == 0 || int'(header[62:59]) > range_free) return 0;
      for (int r = 1; r < packet.beats.size(); r++) begin
        if (packet.beats[r][17:9] == 0) return 0;
        for (int j = 0; j < int'(packet.beats[r][17:9]); j++) begin
          allocation.push_back(int'(packet.beats[r][8:0]) + j);
        end
      end
      return 1;
    endfunction

    function string cplane(CpPacket packet);
      bit [63:0] header;
      int parity;
      int row;
      bit reopen;
      int range_free;
      int allocation[$];
      Descriptor descriptor;
      header = packet.beats[0];
      parity = int'(header[14]);
      reopen = needs_open(header);
      range_free = RANGE_ROWS_PER_PARITY - (reopen ? 0 : range_used[parity]);
      if (!allocation_of(packet, range_free, allocation)) begin
        count(CNT_CP_BAD);
        return "bad";
      end
      if (reopen) begin
        table_open[parity] = 1;
        table_slot[parity] = int'(header[21:14]);
        range_used[parity] = 0;
        for (int r = 0; r < NUM_LAYERS * SECTION_ROWS; r++) begin
          row_valid[parity][r] = 0;
          rows[parity][r] = null;
        end
        for (int l = 0; l < NUM_LAYERS; l++) passed_last[parity][l] = 0;
      end
      row = int'(header[13:12]) * SECTION_ROWS + int'(header[5:0]);
      if (row_valid[parity][row]) begin
        count(CNT_CP_DUP);
        return "dup";
      end
      if (header[57:56] == 2) range_used[parity] += int'(header[62:59]);
      descriptor = new();
      descriptor.section_high = int'(header[11:6]);
      descriptor.start_symbol = int'(header[25:22]);
      descriptor.num_symbols = int'(header[29:26]);
      descriptor.repeat_flag = header[58];
      descriptor.allocation = allocation;
      row_valid[parity][row] = 1;
      rows[parity][row] = descriptor;
      return "ok";
    endfunction

    // U-plane
    function void uplane(bit [255:0] tdata, bit [29:0] tuser);
      int layer;
      int parity;
      int symbol;
      int section;
      int index;
      int row;
      int verdict;
      int addr;
      Descriptor descriptor;
      layer = int'(tuser[1:0]);
      parity = int'(tuser[2]);
      symbol = int'(tuser[6:3]);
      section = int'(tuser[18:7]);
      index = int'(tuser[27:19]);
      if (tuser[29]) begin
        feed(layer, parity, symbol, 1, -1, '0, 0);
        service_cplane();
        return;
      end
      row = layer * SECTION_ROWS + (section % SECTION_ROWS);
      descriptor = row_valid[parity][row] ? rows[parity][row] : null;
      verdict = -1;
      addr = -1;
      if (descriptor == null || descriptor.section_high != section / SECTION_ROWS
          || symbol < descriptor.start_symbol
          || symbol >= descriptor.start_symbol + descriptor.num_symbols) begin
        verdict = CNT_UP_NODESC;
      end else if (index >= descriptor.allocation.size()) begin
        verdict = CNT_UP_RANGE;
      end else begin
        addr = descriptor.allocation[index];
        if (addr >= num_prb) verdict = CNT_UP_ADDR;
        else if (copy_pending[layer] == symbol) verdict = CNT_UP_COPY;
      end
      if (verdict >= 0) begin
        count(verdict);
        if (tuser[28]) feed(layer, parity, symbol, 1, -1, '0, 0);
      end else begin
        feed(layer, parity, symbol, tuser[28], addr, decompress(tdata), descriptor.repeat_flag);
      end
      service_cplane();
    endfunction

    function void emit(int layer, int symbol, Symbol source_symbol, Filling source_filling);
      Symbol out;
      out = new();
      out.layer = layer;
      out.symbol = symbol;
      out.tag = tag;
      out.num_prb = num_prb;
      if (source_symbol != null) out.prbs = source_symbol.prbs;
      if (source_filling != null) out.prbs = source_filling.prbs;
      expected[layer].push_back(out);
    endfunction

    function void feed(int layer, int parity, int symbol, bit eos, int addr, prb_t data,
                       bit repeat_flag);
      Symbol copy;
      if (copy_pending[layer] == symbol) begin
        if (eos) begin
          emit(layer, symbol, copy_source[layer], null);
          copy_pending[layer] = -1;
          copy_source[layer] = null;
          end_of_symbol(layer, parity, symbol);
        end
        return;
      end
      if (filling[layer] == null || filling[layer].symbol != symbol) begin
        filling[layer] = new();
        filling[layer].symbol = symbol;
      end
      if (addr >= 0) begin
        filling[layer].prbs[addr] = data;
        if (repeat_flag) filling[layer].repeated[addr] = 1;
      end
      if (eos) begin
        emit(layer, symbol, null, filling[layer]);
        if (filling[layer].repeated.size() > 0) begin
          copy = new();
          foreach (filling[layer].repeated[p]) copy.prbs[p] = filling[layer].prbs[p];
          copy_pending[layer] = (symbol + 1) % NUM_SYMBOLS;
          copy_source[layer] = copy;
        end
        filling[layer] = null;
        end_of_symbol(layer, parity, symbol);
      end
    endfunction

    function void end_of_symbol(int layer, int parity, int symbol);
      if (symbol == NUM_SYMBOLS - 1) passed_last[parity][layer] = 1;
    endfunction
  endclass

  // one line of a stimulus file
  class Item;
    string kind;
    bit [255:0] tdata;
    bit [29:0] tuser;
    bit [63:0] beat;
    int args[4];
    string name;
    string label;
  endclass

  class Expected;
    Symbol streams[NUM_LAYERS][$];
    int checks[$][NUM_COUNTERS+1];
  endclass

  function automatic bit read_stimulus(string path, ref Item items[$]);
    int fd;
    string line;
    string kind;
    Item item;
    int n;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() == 0 || line[0] == "#") continue;
      item = new();
      n = $sscanf(line, "%s", kind);
      item.kind = kind;
      if (kind == "up") begin
        n = $sscanf(line, "up %h %h", item.tdata, item.tuser);
      end else if (kind == "cp") begin
        n = $sscanf(line, "cp %h %d", item.beat, item.args[0]);
      end else if (kind == "flood") begin
        n = $sscanf(line, "flood %d %h", item.args[0], item.tuser);
      end else if (kind == "phase") begin
        n = $sscanf(line, "phase %d %s %d %s", item.args[0], item.name, item.args[1], item.label);
      end else if (kind == "mark") begin
        n = $sscanf(line, "mark %s", item.name);
      end else if (kind == "rst") begin
        n = $sscanf(line, "rst %s %d", item.name, item.args[0]);
      end else if (kind == "hold") begin
        n = $sscanf(line, "hold %d %d %d %d", item.args[0], item.args[1], item.args[2],
                    item.args[3]);
      end else begin
        n = $sscanf(line, "%s %d %d", kind, item.args[0], item.args[1]);
      end
      items.push_back(item);
    end
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit read_expected(string path, ref Expected segments[$]);
    int fd;
    string line;
    string kind;
    Expected segment;
    Symbol symbol;
    int n;
    int index;
    int present;
    prb_t data;
    int values[NUM_COUNTERS+1];
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    segment = null;
    while ($fgets(line, fd) > 0) begin
      if (line.len() == 0 || line[0] == "#") continue;
      n = $sscanf(line, "%s", kind);
      if (kind == "seg") begin
        segment = new();
        segments.push_back(segment);
      end else if (kind == "sym") begin
        symbol = new();
        n = $sscanf(line, "sym %d %d %d %d %d", symbol.layer, symbol.symbol, symbol.tag,
                    symbol.num_prb, present);
        segment.streams[symbol.layer].push_back(symbol);
      end else if (kind == "p") begin
        n = $sscanf(line, "p %d %h", index, data);
        symbol.prbs[index] = data;
      end else if (kind == "check") begin
        n = $sscanf(line, "check %d %d %d %d %d %d %d", values[0], values[1], values[2],
                    values[3], values[4], values[5], values[6]);
        segment.checks.push_back(values);
      end
    end
    $fclose(fd);
    return 1;
  endfunction

endpackage
