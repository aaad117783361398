#!/usr/bin/env python3
import sys

NUM_LAYERS = 4
NUM_SYMBOLS = 14
NUM_PRB_MAX = 273
QUADS_PER_PRB = 3
SECTION_ROWS = 64
RANGE_ROWS_PER_PARITY = 128
COUNTER_MAX = 0xFFFF
ENDS_MIN = -8
ENDS_MAX = 7
SLOT_STEP_MAX = 15
SLOT_STEP_LATE = 64

ID_VALUE = 0x53420100
ADDR_ID = 0x000
ADDR_CONFIG = 0x004
ADDR_STATUS = 0x008
COUNTER_NAMES = ("cp_dup", "cp_bad", "up_nodesc", "up_range", "up_addr", "up_copy")
COUNTER_ADDR = {0x010 + 4 * i: name for i, name in enumerate(COUNTER_NAMES)}

RESP_OKAY = 0
RESP_SLVERR = 2
RESP_DECERR = 3

COMP_HEADER_BFP9 = 0x91


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def sign_extend(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def decompress(tdata):
    # 12 REs of 9-bit I/Q and one exponent -> 384 bits, RE r at [32r+31:32r], I low
    exponent = field(tdata, 216, 4)
    prb = 0
    for re in range(12):
        i_mant = sign_extend(field(tdata, 18 * re, 9), 9)
        q_mant = sign_extend(field(tdata, 18 * re + 9, 9), 9)
        i_val = (i_mant << exponent) & 0xFFFF
        q_val = (q_mant << exponent) & 0xFFFF
        prb |= (i_val | (q_val << 16)) << (32 * re)
    return prb


def prb_quads(prb):
    return [(prb >> (128 * k)) & ((1 << 128) - 1) for k in range(QUADS_PER_PRB)]


class Header:
    def __init__(self, beat):
        self.section = field(beat, 0, 12)
        self.layer = field(beat, 12, 2)
        self.slot = field(beat, 14, 8)
        self.parity = self.slot & 1
        self.start_symbol = field(beat, 22, 4)
        self.num_symbols = field(beat, 26, 4)
        self.start_prb = field(beat, 30, 9)
        self.prb_count = field(beat, 39, 9)
        self.comp_header = field(beat, 48, 8)
        self.ext = field(beat, 56, 2)
        self.repeat = field(beat, 58, 1)
        self.range_count = field(beat, 59, 4)

    def expected_beats(self):
        if self.ext == 1:
            return 2
        if self.ext == 2:
            return 1 + self.range_count
        return 1


class Descriptor:
    def __init__(self, header, allocation):
        self.section_high = header.section >> 6
        self.start_symbol = header.start_symbol
        self.num_symbols = header.num_symbols
        self.repeat = header.repeat
        self.allocation = allocation


class Symbol:
    def __init__(self, layer, symbol, prbs, num_prb, tag=0, copy=False):
        self.layer = layer
        self.symbol = symbol
        self.prbs = dict(prbs)
        self.num_prb = num_prb
        self.tag = tag
        self.copy = copy

    def quads(self):
        out = []
        for p in range(self.num_prb):
            out.extend(prb_quads(self.prbs.get(p, 0)))
        return out


def allocation_of(header, beats, range_free):
    """PRB list of a C-plane packet, or None when the packet is malformed."""
    if header.ext == 3:
        return None
    if header.comp_header != COMP_HEADER_BFP9:
        return None
    if header.num_symbols == 0 or header.start_symbol + header.num_symbols > NUM_SYMBOLS:
        return None
    if len(beats) != header.expected_beats():
        return None
    if header.ext == 0:
        if header.prb_count == 0:
            return None
        return [header.start_prb + i for i in range(header.prb_count)]
    if header.ext == 1:
        mask = field(beats[1], 0, 28)
        size_code = field(beats[1], 28, 3)
        if size_code > 4 or mask == 0:
            return None
        size = 1 << size_code
        return [header.start_prb + b * size + j
                for b in range(28) if (mask >> b) & 1 for j in range(size)]
    if header.range_count == 0 or header.range_count > range_free:
        return None
    allocation = []
    for beat in beats[1:]:
        start = field(beat, 0, 9)
        count = field(beat, 9, 9)
        if count == 0:
            return None
        allocation.extend(start + j for j in range(count))
    return allocation


class SbrModel:
    def __init__(self):
        self.reset()

    # core reset: tables, counters, configuration, partitions
    def reset(self):
        self.num_prb = NUM_PRB_MAX
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.row_valid = [[False] * (NUM_LAYERS * SECTION_ROWS) for _ in range(2)]
        self.rows = [[None] * (NUM_LAYERS * SECTION_ROWS) for _ in range(2)]
        self.table_open = [False, False]
        self.table_slot = [None, None]
        self.range_used = [0, 0]
        self.ends_ahead = [[0] * NUM_LAYERS for _ in range(2)]
        self.cp_queue = []
        self.filling = [None] * NUM_LAYERS
        self.copy_pending = [None] * NUM_LAYERS
        self.copy_prbs = [None] * NUM_LAYERS
        self.streams = [[] for _ in range(NUM_LAYERS)]
        self.tag = 0

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)

    def table_busy(self, parity):
        return self.table_open[parity] and min(self.ends_ahead[parity]) < 1

    def passed(self, parity):
        return min(self.ends_ahead[parity]) >= 1

    def slot_step(self, parity, slot):
        return ((slot - self.table_slot[parity]) % 256) >> 1

    # a packet for a slot that every layer has ended, or for one behind the recorded slot
    def late(self, header):
        if not any(self.table_open):
            return False
        step = self.slot_step(header.parity, header.slot)
        return step >= SLOT_STEP_LATE or (step == 0 and self.passed(header.parity))

    # once every layer has ended the slot after the recorded one, the table moves on to it
    def normalise(self):
        if not any(self.table_open):
            return
        for parity in range(2):
            while min(self.ends_ahead[parity]) >= 2:
                self.ends_ahead[parity] = [ends - 1 for ends in self.ends_ahead[parity]]
                self.table_slot[parity] = (self.table_slot[parity] + 2) % 256

    def status(self):
        return int(self.table_busy(0)) | (int(self.table_busy(1)) << 1)

    # AXI4-Lite registers
    def read(self, addr):
        if addr == ADDR_ID:
            return ID_VALUE, RESP_OKAY
        if addr == ADDR_CONFIG:
            return self.num_prb, RESP_OKAY
        if addr == ADDR_STATUS:
            return self.status(), RESP_OKAY
        if addr in COUNTER_ADDR:
            return self.counters[COUNTER_ADDR[addr]], RESP_OKAY
        return 0, RESP_DECERR

    def write(self, addr, data, strobe=0xF):
        if addr in (ADDR_ID, ADDR_STATUS):
            return RESP_SLVERR
        if addr == ADDR_CONFIG:
            if strobe == 0:
                return RESP_OKAY
            if not 1 <= data <= NUM_PRB_MAX:
                return RESP_SLVERR
            self.num_prb = data
            return RESP_OKAY
        if addr in COUNTER_ADDR:
            if strobe != 0:
                self.counters[COUNTER_ADDR[addr]] = 0
            return RESP_OKAY
        return RESP_DECERR

    # C-plane: packets queue in stream order, and a well-formed one that opens a busy table
    # waits; a malformed one never waits
    def push_cplane(self, beats):
        self.cp_queue.append(list(beats))
        self.service_cplane()

    def service_cplane(self):
        while self.cp_queue:
            beats = self.cp_queue[0]
            header = Header(beats[0])
            if (self.needs_open(header) and self.table_busy(header.parity)
                    and not self.late(header)
                    and allocation_of(header, beats, RANGE_ROWS_PER_PARITY) is not None):
                return
            self.cplane(self.cp_queue.pop(0))

    def needs_open(self, header):
        return not self.table_open[header.parity] or self.table_slot[header.parity] != header.slot

    def cplane(self, beats):
        header = Header(beats[0])
        parity = header.parity
        reopen = self.needs_open(header)
        range_free = RANGE_ROWS_PER_PARITY - (0 if reopen else self.range_used[parity])
        allocation = allocation_of(header, beats, range_free)
        if allocation is None or self.late(header):
            self.count("cp_bad")
            return "bad"
        if reopen:
            self.open_table(parity, header.slot)
        row = header.layer * SECTION_ROWS + (header.section & (SECTION_ROWS - 1))
        if self.row_valid[parity][row]:
            self.count("cp_dup")
            return "dup"
        if header.ext == 2:
            self.range_used[parity] += header.range_count
        self.row_valid[parity][row] = True
        self.rows[parity][row] = Descriptor(header, allocation)
        return "ok"

    def open_table(self, parity, slot):
        # the first opening after reset places the other parity's first slot after this one
        if not any(self.table_open):
            step = 0
            self.table_slot[1 - parity] = (slot + 1) % 256
        else:
            step = min(self.slot_step(parity, slot), SLOT_STEP_MAX)
        self.ends_ahead[parity] = [max(ENDS_MIN, ends - step) for ends in self.ends_ahead[parity]]
        self.table_open[parity] = True
        self.table_slot[parity] = slot
        self.row_valid[parity] = [False] * (NUM_LAYERS * SECTION_ROWS)
        self.rows[parity] = [None] * (NUM_LAYERS * SECTION_ROWS)
        self.range_used[parity] = 0
        self.normalise()

    # U-plane: one beat
    def uplane(self, tdata, tuser):
        verdict = self.uplane_beat(tdata, tuser)
        self.service_cplane()
        return verdict

    def uplane_beat(self, tdata, tuser):
        layer = field(tuser, 0, 2)
        parity = field(tuser, 2, 1)
        symbol = field(tuser, 3, 4)
        section = field(tuser, 7, 12)
        index = field(tuser, 19, 9)
        eos = field(tuser, 28, 1)
        marker = field(tuser, 29, 1)
        if marker:
            self.feed(layer, parity, symbol, eos=True)
            return "marker"
        verdict, addr, repeat = self.lookup(layer, parity, symbol, section, index)
        if verdict != "ok":
            self.count(verdict)
            if eos:
                self.feed(layer, parity, symbol, eos=True)
            return verdict
        self.feed(layer, parity, symbol, eos=bool(eos), addr=addr,
                  data=decompress(tdata), repeat=repeat)
        return "ok"

    def lookup(self, layer, parity, symbol, section, index):
        row = layer * SECTION_ROWS + (section & (SECTION_ROWS - 1))
        # a layer outside the held slot finds no descriptor
        inside = self.ends_ahead[parity][layer] == 0
        descriptor = self.rows[parity][row] if self.row_valid[parity][row] and inside else None
        if (descriptor is None or descriptor.section_high != section >> 6
                or not descriptor.start_symbol <= symbol
                < descriptor.start_symbol + descriptor.num_symbols):
            return "up_nodesc", None, 0
        if index >= len(descriptor.allocation):
            return "up_range", None, 0
        addr = descriptor.allocation[index]
        if addr >= self.num_prb:
            return "up_addr", None, 0
        if self.copy_pending[layer] == symbol:
            return "up_copy", None, 0
        return "ok", addr, descriptor.repeat

    # partition behaviour as seen at the readout port
    def feed(self, layer, parity, symbol, eos, addr=None, data=None, repeat=0):
        if self.copy_pending[layer] == symbol:
            if eos:
                self.streams[layer].append(Symbol(layer, symbol, self.copy_prbs[layer],
                                                  self.num_prb, self.tag, copy=True))
                self.copy_pending[layer] = None
                self.copy_prbs[layer] = None
                self.end_of_symbol(layer, parity, symbol)
            return
        if self.filling[layer] is None or self.filling[layer]["symbol"] != symbol:
            self.filling[layer] = {"symbol": symbol, "prbs": {}, "repeat": set()}
        filling = self.filling[layer]
        if addr is not None:
            filling["prbs"][addr] = data
            if repeat:
                filling["repeat"].add(addr)
        if eos:
            self.streams[layer].append(Symbol(layer, symbol, filling["prbs"],
                                              self.num_prb, self.tag))
            if filling["repeat"]:
                self.copy_pending[layer] = (symbol + 1) % NUM_SYMBOLS
                self.copy_prbs[layer] = {p: filling["prbs"][p] for p in filling["repeat"]}
            self.filling[layer] = None
            self.end_of_symbol(layer, parity, symbol)

    def end_of_symbol(self, layer, parity, symbol):
        if symbol == NUM_SYMBOLS - 1:
            self.ends_ahead[parity][layer] = min(ENDS_MAX, self.ends_ahead[parity][layer] + 1)
            self.normalise()


def self_test():
    model = SbrModel()
    assert model.write(ADDR_CONFIG, 8) == RESP_OKAY

    # contiguous section 3 of layer 1, symbols 2..3, PRBs 4..7
    header = (3 | (1 << 12) | (0 << 14) | (2 << 22) | (2 << 26) | (4 << 30)
              | (4 << 39) | (COMP_HEADER_BFP9 << 48))
    assert model.cplane([header]) == "ok"
    assert model.cplane([header]) == "dup"
    mantissa = 0x1FF | (0x001 << 9)
    tdata = mantissa | (3 << 216)
    tuser = 1 | (2 << 3) | (3 << 7) | (2 << 19) | (1 << 28)
    assert model.uplane(tdata, tuser) == "ok"
    stream = model.streams[1]
    assert len(stream) == 1 and stream[0].symbol == 2
    quads = stream[0].quads()
    assert len(quads) == 24
    assert quads[18] == 0xFFF8 | (0x0008 << 16), hex(quads[18])
    assert all(q == 0 for i, q in enumerate(quads) if i != 18)
    assert model.uplane(tdata, tuser | (9 << 19)) == "up_range"
    assert model.uplane(tdata, (tuser & ~(0xF << 3)) | (4 << 3)) == "up_nodesc"
    assert model.uplane(tdata, tuser | (64 << 7)) == "up_nodesc"
    # each dropped beat with end of symbol still finishes its symbol
    assert [s.symbol for s in stream] == [2, 2, 4, 2]
    assert not any(s.prbs for s in stream[1:])

    # range list beyond N and repetition into the copy symbol
    header = (9 | (0 << 12) | (5 << 22) | (3 << 26) | (COMP_HEADER_BFP9 << 48)
              | (2 << 56) | (1 << 58) | (2 << 59))
    ranges = [6 | (1 << 9), 0 | (2 << 9)]
    assert model.cplane([header] + ranges) == "ok"
    assert model.range_used[0] == 2
    base = 0 | (5 << 3) | (9 << 7)
    assert model.uplane(1, base | (1 << 19)) == "ok"
    assert model.uplane(2, base | (2 << 19)) == "ok"
    assert model.uplane(3, base | (0 << 19) | (1 << 28)) == "ok"
    assert model.uplane(4, (base & ~(0xF << 3)) | (6 << 3) | (1 << 28)) == "up_copy"
    assert model.uplane(0, (1 << 29) | (7 << 3)) == "marker"
    symbols = [(s.symbol, s.copy, sorted(s.prbs)) for s in model.streams[0]]
    assert symbols == [(5, False, [0, 1, 6]), (6, True, [0, 1, 6]), (7, False, [])], symbols
    assert model.counters == {"cp_dup": 1, "cp_bad": 0, "up_nodesc": 2,
                              "up_range": 1, "up_addr": 0, "up_copy": 1}

    # malformed packets
    assert model.cplane([header]) == "bad"
    assert model.cplane([header | (3 << 56)]) == "bad"
    assert model.cplane([(header & ~(0xFF << 48)) | (0x81 << 48)] + ranges) == "bad"
    assert model.read(0x014) == (3, RESP_OKAY)
    assert model.write(0x014, 0, 0) == RESP_OKAY and model.read(0x014)[0] == 3
    assert model.write(0x014, 0) == RESP_OKAY and model.read(0x014)[0] == 0
    assert model.write(ADDR_CONFIG, 274) == RESP_SLVERR and model.num_prb == 8
    assert model.read(0x00C) == (0, RESP_DECERR)
    assert model.read(ADDR_STATUS) == (1, RESP_OKAY)

    # a packet that opens a busy table waits for the last symbol of every layer
    new_slot = (1 | (2 << 14) | (0 << 22) | (1 << 26) | (1 << 39) | (COMP_HEADER_BFP9 << 48))
    model.push_cplane([new_slot])
    assert model.table_slot[0] == 0 and len(model.cp_queue) == 1
    for layer in range(NUM_LAYERS):
        model.uplane(0, layer | (13 << 3) | (1 << 29))
    assert model.table_slot[0] == 2 and not model.cp_queue
    assert model.read(ADDR_STATUS) == (1, RESP_OKAY)

    # a malformed packet with a new slot number neither waits nor opens the table
    stray = new_slot | (100 << 14) | (3 << 56)
    model.push_cplane([stray])
    assert not model.cp_queue and model.table_slot[0] == 2 and model.counters["cp_bad"] == 1

    # an end passed before its table opens counts for the slot that the table will hold
    model = SbrModel()
    model.uplane(0, 3 | (13 << 3) | (1 << 29))
    model.push_cplane([new_slot])
    assert model.ends_ahead[0] == [0, 0, 0, 1] and model.read(ADDR_STATUS) == (1, RESP_OKAY)
    for layer in range(3):
        model.uplane(0, layer | (13 << 3) | (1 << 29))
    assert model.read(ADDR_STATUS) == (0, RESP_OKAY)

    # a slot of the parity without sections is passed over: slot 6 holds the table until
    # every layer has passed the ends of slots 4 and 6
    model.push_cplane([new_slot | (6 << 14)])
    assert model.ends_ahead[0] == [-1] * NUM_LAYERS
    for layer in range(NUM_LAYERS):
        model.uplane(0, layer | (13 << 3) | (1 << 29))
    assert model.read(ADDR_STATUS) == (1, RESP_OKAY)
    for layer in range(NUM_LAYERS):
        model.uplane(0, layer | (13 << 3) | (1 << 29))
    assert model.read(ADDR_STATUS) == (0, RESP_OKAY)

    # twenty slots of the parity without sections: the table moves on with the layers, and a
    # packet for a slot that every layer has ended is late
    for _ in range(20):
        for layer in range(NUM_LAYERS):
            model.uplane(0, layer | (13 << 3) | (1 << 29))
    assert model.table_slot[0] == 46 and model.ends_ahead[0] == [1] * NUM_LAYERS
    base = new_slot & ~(0xFF << 14)
    assert model.cplane([base | (46 << 14)]) == "bad"
    assert model.cplane([base | (44 << 14)]) == "bad"
    assert model.cplane([base | (48 << 14)]) == "ok" and model.ends_ahead[0] == [0] * NUM_LAYERS

    # a layer that has ended the held slot finds no descriptor in it
    assert model.uplane(0, 0 | (1 << 7) | (1 << 28)) == "ok"
    model.uplane(0, 0 | (13 << 3) | (1 << 29))
    assert model.uplane(0, 0 | (1 << 7) | (1 << 28)) == "up_nodesc"
    print("model self-test passed")


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        self_test()
    else:
        print("usage: sbr_model.py --self-test", file=sys.stderr)
        sys.exit(2)
