"""Generated testbench and vector files of the gate-level pattern proofs: the
top netlist driven cycle by cycle, scan cells loaded by force and read back,
and stuck-at faults injected one at a time."""

import os
import re

from netlist import cell_kind, verilog_name

SIMPLE_NAME = re.compile(r'^[A-Za-z_][A-Za-z0-9_$]*$')


def sv_name(part):
    part = part.strip()
    if part.startswith('\\'):
        part = part[1:].strip()
    return part if SIMPLE_NAME.match(part) else '\\' + part + ' '


def sv_path(parts):
    return '.'.join(['dut'] + [sv_name(part) for part in parts])


def split_bit(name):
    match = re.match(r'^(.*)\[(\d+)\]$', name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


class Ports:
    """Input and output bits of the top in the order of the bench's vectors."""

    def __init__(self, module, clocks):
        self.module = module
        self.clocks = list(clocks)
        self.inputs = []
        self.outputs = []
        self.spans = {}
        for port in module.ports:
            if port in self.clocks:
                continue
            direction = module.directions[port]
            target = self.inputs if direction == 'input' else self.outputs
            if direction not in ('input', 'output'):
                raise ValueError(f'port {port} is {direction}')
            high, low = module.ranges.get(port, (None, None))
            base = len(target)
            if high is None:
                target.append(port)
            else:
                if high < low:
                    raise ValueError(f'port {port} has an ascending range')
                target.extend(f'{port}[{index}]' for index in range(low, high + 1))
            self.spans[port] = (direction, base, high, low)
        self.input_index = {name: index for index, name in enumerate(self.inputs)}
        self.output_index = {name: index for index, name in enumerate(self.outputs)}

    def connections(self, load_port=False):
        lines = []
        if load_port:
            lines += ['    .load_enable(loading)', '    .load_clock(load_clock)', '    .load_value(load_value)']
        for port in self.module.ports:
            if port in self.clocks:
                lines.append(f'    .{port}(clk)')
                continue
            direction, base, high, low = self.spans[port]
            vector = 'drive' if direction == 'input' else 'sense'
            select = f'[{base}]' if high is None else f'[{base + high - low}:{base}]'
            lines.append(f'    .{port}({vector}{select})')
        return ',\n'.join(lines)


class FaultSite:
    """Where a stuck-at value is forced: a cell's output net, a wire added in
    front of one cell input, or a top port bit."""

    def __init__(self, key, force, rewire=None, note=None, source=None):
        self.key = key
        self.force = force
        self.rewire = rewire
        self.note = note
        self.source = source


def resolve_site(site, design, top):
    """The force target of a fault site, and the netlist edit that an input
    pin needs so that the force reaches only that cell."""
    parts = [part for part in site.split('/')]
    module = design.modules[top]
    if len(parts) == 1:
        name, index = split_bit(parts[0])
        if name not in module.directions:
            raise ValueError(f'fault site {site}: no port {name}')
        return FaultSite(site, sv_path([]) + '.' + verilog_name(module, parts[0]).strip()
                         if index is None else f'dut.{sv_name(name)}[{index}]')
    pin_name, pin_bit = split_bit(parts[-1])
    levels = [part.lstrip('\\').strip() for part in parts[:-2]]
    instance_name = parts[-2].lstrip('\\').strip()
    for level in levels:
        if level not in module.instances or module.instances[level].master not in design.modules:
            raise ValueError(f'fault site {site}: no partition {level}')
        module = design.modules[module.instances[level].master]
    if instance_name not in module.instances:
        raise ValueError(f'fault site {site}: no instance {instance_name} in {module.name}')
    instance = module.instances[instance_name]
    if cell_kind(instance.master) == 'other' and instance.master not in design.cell_outputs:
        raise ValueError(f'fault site {site}: no model of {instance.master}')
    bits = instance.pins.get(pin_name)
    outputs = design.outputs_of(instance.master)
    if bits is None and pin_name in outputs:
        return FaultSite(site, None, note='output pin not connected')
    if bits is None:
        bits = []
    offset = len(bits) - 1 - (pin_bit or 0)
    if pin_bit is not None and not 0 <= offset < len(bits):
        raise ValueError(f'fault site {site}: pin {pin_name} has {len(bits)} bits')
    if pin_name in outputs:
        net = bits[offset]
        if net.startswith('const:'):
            return FaultSite(site, None, note='output pin tied')
        target = sv_path(levels) + '.' + verilog_name(module, net).strip()
        if instance.master.startswith('SDFH'):
            # the scan cell's state is read at its QN, so the force goes on
            # the net behind a wire of its own
            return FaultSite(site, target, rewire=(module.name, instance_name, pin_name, pin_bit), note='output')
        return FaultSite(site, target)
    key = (module.name, instance_name, pin_name, pin_bit)
    source = None
    if bits and not bits[offset if pin_bit is not None else -1].startswith('const:'):
        source = sv_path(levels) + '.' + verilog_name(module, bits[offset if pin_bit is not None else -1]).strip()
    return FaultSite(site, None, rewire=key, source=source)


def source_expression(module, bits, offset):
    if not bits:
        return "1'bz"
    bit = bits[offset]
    if bit.startswith('const:'):
        value = bit[6:]
        return f"1'b{value}"
    return verilog_name(module, bit)


class LoadSlots:
    """Bits of the bench's load vector: the top's own SDFH flops, then each
    partition instance's, in netlist order."""

    def __init__(self, design, top):
        self.own = {}
        self.partitions = {}
        self.bases = {}
        module = design.modules[top]
        for name, instance in module.instances.items():
            if instance.master.startswith('SDFH'):
                self.own.setdefault(top, {})[name] = len(self.own.get(top, {}))
        for name, instance in module.instances.items():
            if instance.master in design.modules:
                sub = design.modules[instance.master]
                if instance.master not in self.own:
                    self.own[instance.master] = {}
                    for inner, cell in sub.instances.items():
                        if cell.master in design.modules:
                            raise ValueError(f'{instance.master} holds a partition of its own: one level only')
                        if cell.master.startswith('SDFH'):
                            self.own[instance.master][inner] = len(self.own[instance.master])
                self.partitions[name] = instance.master
        self.top = top
        total = len(self.own.get(top, {}))
        for name, master in self.partitions.items():
            self.bases[name] = total
            total += len(self.own[master])
        self.total = total

    def slot(self, path):
        parts = path.split('/')
        if len(parts) == 1:
            return self.own[self.top][parts[0]]
        return self.bases[parts[0]] + self.own[self.partitions[parts[0]]][parts[1]]


def rewire_netlists(paths, design, edits, out, note, slots=None):
    """Copies of the netlists with each edited input pin fed from a new wire,
    and with the load port of every SDFH flop connected if slots are given.
    edits maps (module, instance, pin, bit) to (wire name, driving expression
    or None for the original net)."""
    by_module = {}
    for (module_name, instance_name, pin_name, pin_bit), (wire, expression) in edits.items():
        by_module.setdefault(module_name, {}).setdefault(instance_name, []).append((pin_name, pin_bit, wire,
                                                                                    expression))
    wanted = set(by_module) | (set(slots.own) if slots else set())
    written = []
    os.makedirs(out, exist_ok=True)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        pieces = []
        position = 0
        for match in re.finditer(r'^module\s+(\S+)\s*[(;]', text, re.M):
            name = match.group(1)
            if name not in wanted:
                continue
            wanted.discard(name)
            end = text.index('\nendmodule', match.end())
            pieces.append(text[position:match.start()])
            pieces.append(edit_module(text[match.start():end], design.modules[name], by_module.pop(name, {}),
                                      slots))
            position = end
        pieces.append(text[position:])
        target = os.path.join(out, os.path.basename(os.path.dirname(os.path.abspath(path))) + '_'
                              + os.path.basename(path))
        with open(target, 'w') as handle:
            handle.write(f'// generated by scripts/pattern_bench.py from {path}: {note}\n')
            handle.write(''.join(pieces))
        written.append(target)
    if wanted:
        raise ValueError(f'no netlist holds module {", ".join(sorted(wanted))}')
    return written


def edit_module(text, module, instances, slots):
    declarations = []
    pending = dict(instances)
    own = slots.own.get(module.name) if slots else None

    def edit_instance(match):
        name = match.group(2).lstrip('\\').strip()
        statement = match.group(0)
        if name not in module.instances:
            return statement
        instance = module.instances[name]
        for pin_name, pin_bit, wire, expression in pending.pop(name, []):
            bits = list(instance.pins.get(pin_name, []))
            offset = len(bits) - 1 - (pin_bit or 0)
            if expression == 'output':
                declarations.append(f' wire {wire};\n assign {verilog_name(module, bits[offset])} = {wire};\n')
            else:
                source = expression or source_expression(module, bits, offset if bits else 0)
                declarations.append(f' wire {wire};\n assign {wire} = {source};\n')
            if bits:
                bits[offset] = wire
                connection = ', '.join(bit if bit == wire else verilog_name(module, bit) if not bit.startswith('const:')
                                       else f"1'b{bit[6:]}" for bit in bits)
                connection = connection if len(bits) == 1 else '{' + connection + '}'
                statement, count = re.subn(r'\.' + re.escape(pin_name) + r'\s*\([^()]*\)',
                                           lambda _: f'.{pin_name}({connection})', statement, count=1)
            else:
                statement, count = re.subn(r'\)\s*;\s*$', lambda _: f', .{pin_name}({wire}));', statement, count=1)
            if count != 1:
                raise ValueError(f'cannot rewire pin {pin_name} of {name} in {module.name}')
        extra = None
        if own is not None and name in own:
            extra = f'.LOAD(load_enable), .LOAD_CLK(load_clock), .LOAD_VALUE(load_value[{own[name]}])'
        elif own is not None and slots and name in slots.partitions:
            width = len(slots.own[slots.partitions[name]])
            base = slots.bases[name]
            extra = (f'.load_enable(load_enable), .load_clock(load_clock), '
                     f'.load_value(load_value[{base + width - 1}:{base}])')
        if extra:
            statement, count = re.subn(r'\)\s*;\s*$', lambda _: f', {extra});', statement, count=1)
            if count != 1:
                raise ValueError(f'cannot connect the load port of {name} in {module.name}')
        return statement

    text = re.sub(r'(?m)^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\([^;]*;', edit_instance, text)
    if pending:
        raise ValueError(f'{module.name}: no instance {", ".join(pending)}')
    if own is not None:
        width = len(own) if module.name != slots.top else slots.total
        text, count = re.subn(r'^(module\s+\S+\s*\()', r'\1load_enable, load_clock, load_value, ', text, count=1)
        header_end = text.index(');') + 2 if count else -1
        if header_end < 0:
            raise ValueError(f'cannot add the load port to {module.name}')
        text = (text[:header_end] + f'\n input load_enable;\n input load_clock;\n input [{max(width, 1) - 1}:0] '
                f'load_value;' + text[header_end:])
    return text + '\n' + ''.join(declarations)


def load_models(originals, folder, flavors):
    """The kit's cell models with a load port on every SDFH flop, for the
    capture-only form: while LOAD is high, the flop's clock and data come from
    the bench through ports that the netlist copy connects. Forcing or
    depositing the flops' internal nets, or reaching them by hierarchical
    names, slows the whole simulation about a hundredfold."""
    os.makedirs(folder, exist_ok=True)
    written = []
    text = ''
    for path in originals:
        with open(path) as handle:
            text += handle.read() + '\n'
    old = 'altos_dff (int_fwire_IQN, notifier, delayed_CLK, int_fwire_d, xcr_0);'
    new = ('wire load_data = LOAD ? ~LOAD_VALUE : int_fwire_d;\n'
           '\twire load_edge = LOAD ? LOAD_CLK : delayed_CLK;\n'
           '\taltos_dff (int_fwire_IQN, notifier, load_edge, load_data, xcr_0);')

    def edit(match):
        body = match.group(0)
        if body.count(old) != 1 or body.count('(QN, D, SE, SI, CLK);') != 1:
            raise ValueError(f'the model of {match.group(1)} is not the SDFH that the bench knows')
        body = body.replace('(QN, D, SE, SI, CLK);', '(QN, D, SE, SI, CLK, LOAD, LOAD_CLK, LOAD_VALUE);\n'
                            '\tinput LOAD, LOAD_CLK, LOAD_VALUE;')
        return body.replace(old, new)

    text, count = re.subn(r'(?ms)^module\s+(SDFH\w+)\b.*?^endmodule', edit, text)
    if count == 0:
        raise ValueError('no SDFH model in the kit')
    for flavor in flavors:
        target = os.path.join(folder, f'asap7_cells_load_{flavor}.v')
        with open(target, 'w') as handle:
            handle.write(f'// generated by scripts/pattern_bench.py from the kit\'s cell models: flavor {flavor}, '
                         f'SDFH flops with a load port for the capture-only form\n')
            handle.write(re.sub(r'_ASAP7_75t_R\b', f'_ASAP7_75t_{flavor}', text))
        written.append(target)
    return written


def macro_paths(design, top):
    found = []
    for name, instance in design.modules[top].instances.items():
        if instance.master.startswith('fakeram'):
            found.append(name)
        elif instance.master in design.modules:
            found += [f'{name}/{inner}' for inner, cell in design.modules[instance.master].instances.items()
                      if cell.master.startswith('fakeram')]
    return found


def write_bench(path, top, ports, cells, cell_masters, sites, chains, slots, macros=(), only=None, monitors=()):
    """The testbench: a cycle engine over vector files, with the generated
    load, read-back and fault tasks of this netlist."""
    for cell, master in zip(cells, cell_masters):
        if cell_kind(master) != 'scan_flop' or not master.startswith('SDFH'):
            raise ValueError(f'scan cell {cell.path} is a {master}: the bench loads SDFH flops only')
    scan_in = [ports.input_index[f'scan_in[{chain}]'] for chain in chains]
    scan_out = [ports.output_index[f'scan_out[{chain}]'] for chain in chains]
    paths = [sv_path(cell.path.split('/')) for cell in cells]
    with open(path, 'w') as out:
        out.write(f'// generated by scripts/pattern_bench.py: {len(cells)} scan cells, {len(sites)} fault sites\n')
        out.write(BENCH_HEAD.format(inputs=len(ports.inputs), outputs=len(ports.outputs), cells=len(cells),
                                    chains=len(chains), scan_in=', '.join(map(str, scan_in)),
                                    scan_out=', '.join(map(str, scan_out)), top=top,
                                    slots=max(slots.total if slots else 1, 1), loadable=int(slots is not None),
                                    connections=ports.connections(slots is not None)))

        out.write('  task automatic read_cells();\n')
        for index, target in enumerate(paths):
            out.write(f'    cell_state[{index}] = ~{target}.QN;\n')
        out.write('  endtask\n\n')

        # the protocol leaves the macros' words and read data unknown after a
        # load, so the capture-only form sets them to X rather than keep a
        # history that the tester's shift does not repeat
        out.write('  task automatic forget_macros();\n')
        for macro in macros:
            target = sv_path(macro.split('/'))
            out.write(f"    {target}.rd_out = 'x;\n    {target}.mem = '{{default: 'x}};\n")
        out.write('  endtask\n\n')

        out.write('  task automatic macros_unknown();\n')
        for macro in macros:
            out.write(f"    force {sv_path(macro.split('/'))}.rd_out = 'x;\n")
        out.write('  endtask\n\n')

        # every force that the bench can apply slows the whole simulation, so a
        # bench for one fault holds that fault's force alone; an input pin's
        # force must leave the net of the pin's neighbours as it was
        out.write('  task automatic inject(int index);\n    logic prior;\n    case (index)\n')
        chosen = [(index, site) for index, site in enumerate(sites) if only is None or index in only]
        for index, site in chosen:
            if site.force and site.rewire is not None and site.source:
                out.write(f'      {index}: begin\n        prior = {site.source};\n'
                          f'        force {site.force} = fault_value;\n        #0.01;\n'
                          f'        isolated = ({site.source} === prior && {site.force} === fault_value);\n'
                          f'      end\n')
            elif site.force:
                kind = 1 if site.rewire is not None else 2
                out.write(f'      {index}: begin\n        force {site.force} = fault_value;\n        #0.01;\n'
                          f'        isolated = ({site.force} === fault_value) ? {kind} : 0;\n      end\n')
        out.write('      default: ;\n    endcase\n  endtask\n\n  task automatic remove(int index);\n    case (index)\n')
        for index, site in chosen:
            if site.force:
                out.write(f'      {index}: release {site.force};\n')
        out.write('      default: ;\n    endcase\n  endtask\n\n')

        # the good value of each monitored fault site, every change included,
        # so that a glitch within a time step counts too
        out.write(f'  localparam int MONITORS = {max(len(monitors), 1)};\n')
        out.write('  task automatic seed_monitors();\n')
        for index, target in enumerate(monitors):
            out.write(f'    note_site({index}, {target});\n')
        out.write('  endtask\n\n')
        for index, target in enumerate(monitors):
            out.write(f'  always @({target}) if (monitoring) note_site({index}, {target});\n')
        out.write('\n')
        out.write(BENCH_ENGINE)


BENCH_HEAD = r'''`timescale 1ns / 1ps

module pattern_proof_tb;

  localparam int INPUTS = {inputs};
  localparam int OUTPUTS = {outputs};
  localparam int CELLS = {cells};
  localparam int CHAINS = {chains};
  localparam int SLOTS = {slots};
  localparam bit LOADABLE = {loadable};
  localparam int SCAN_IN [CHAINS] = '{{{scan_in}}};
  localparam int SCAN_OUT [CHAINS] = '{{{scan_out}}};

  logic clk = 1'b0;
  logic fault_value = 1'b0;
  logic loading = 1'b0;
  logic load_clock = 1'b0;
  logic [SLOTS-1:0] load_value = 'x;

  // injection: 1 an input pin forced alone, 2 a net forced, 0 the force did
  // not hold or reached the pin's neighbours, 3 nothing to force
  int isolated = 3;
  logic [INPUTS-1:0] drive;
  logic [INPUTS-1:0] shift_drive;
  wire [OUTPUTS-1:0] sense;
  logic [CELLS-1:0] cell_state;
  logic [CELLS-1:0] expect_value;
  logic [CELLS-1:0] expect_care;

  {top} dut (
{connections}
  );

'''

BENCH_ENGINE = r'''  // good values seen at the monitored sites within the current pattern
  bit monitoring = 0;
  int monitor_file = 0;
  int monitor_owner = -2;
  bit seen_zero [MONITORS];
  bit seen_one [MONITORS];
  bit seen_unknown [MONITORS];

  function automatic void note_site(int index, logic value);
    if (value === 1'b0) seen_zero[index] = 1;
    else if (value === 1'b1) seen_one[index] = 1;
    else seen_unknown[index] = 1;
  endfunction

  // one line a pattern: 0 or 1 where the site held that value throughout, X otherwise
  task automatic flush_monitors();
    string text;
    if (monitor_owner < 0) return;
    text = "";
    for (int i = 0; i < MONITORS; i++)
      text = {text, (seen_unknown[i] || (seen_zero[i] && seen_one[i])) ? "X" : seen_one[i] ? "1" : "0"};
    $fdisplay(monitor_file, "%0d %s", monitor_owner, text);
  endtask

  task automatic start_pattern(int number);
    if (!monitoring || number == monitor_owner) return;
    flush_monitors();
    monitor_owner = number;
    for (int i = 0; i < MONITORS; i++) begin
      seen_zero[i] = 0;
      seen_one[i] = 0;
      seen_unknown[i] = 0;
    end
    seed_monitors();
  endtask

  // runs of one pattern from different power-up states: it fails only if
  // every run fails, and the first run's strobe is reported
  int alternatives_left = -1;
  bit alternatives_failed = 1;
  string alternative_fail = "";

  // patterns that a faulty machine leaves out
  bit skipped [int];
  int skip_in = 1;
  int patterns_run = 0;

  // strobe bookkeeping of one run
  realtime edge_at = 0;
  int owner = -1;
  int line_number = 0;
  int file_index = 0;
  int compared = 0;
  int masked = 0;
  int mismatches = 0;
  int unknown = 0;
  bit failed = 0;
  string first_fail = "";
  string first_known = "";
  int record_file = 0;
  int report_limit = 20;
  bit faulty = 0;

  function automatic logic value_of(byte character);
    case (character)
      "0": return 1'b0;
      "1": return 1'b1;
      "Z", "z": return 1'bz;
      default: return 1'bx;
    endcase
  endfunction

  function automatic byte char_of(logic value);
    case (value)
      1'b0: return "0";
      1'b1: return "1";
      1'bz: return "Z";
      default: return "X";
    endcase
  endfunction

  task automatic settle(realtime offset);
    if (edge_at + offset > $realtime) #(edge_at + offset - $realtime);
  endtask

  // a known strobe that differs fails; an unknown value where a known one is
  // expected fails the good machine and is only counted in a faulty one
  task automatic strobe(string kind, int column, byte expected, logic seen);
    string where;
    if (expected == "-") return;
    if (expected == "X") begin
      masked++;
      return;
    end
    compared++;
    if (seen === value_of(expected)) return;
    if (seen !== 1'b0 && seen !== 1'b1) begin
      unknown++;
      if (faulty) return;
    end
    mismatches++;
    where = $sformatf("%0d %0d %s %0d %0d %c %c", owner, file_index, kind, line_number, column, expected,
                      char_of(seen));
    if (!failed) first_fail = where;
    if (first_known == "" && (seen === 1'b0 || seen === 1'b1)) first_known = where;
    failed = 1;
    if (!faulty && mismatches <= report_limit) $display("mismatch %s", where);
  endtask

  task automatic cycle(string text, bit shift);
    settle(4);
    drive = shift_drive;
    if (shift) begin
      for (int c = 0; c < CHAINS; c++) drive[SCAN_IN[c]] = value_of(text[2 + c]);
    end
    settle(5);
    clk = 1'b0;
    settle(6);
    if (record_file != 0) begin
      string seen = "";
      if (shift) begin
        for (int c = 0; c < CHAINS; c++) seen = {seen, string'(char_of(sense[SCAN_OUT[c]]))};
      end else begin
        for (int k = 0; k < OUTPUTS; k++) seen = {seen, string'(char_of(sense[k]))};
      end
      $fdisplay(record_file, "%0d %s", line_number, seen);
    end
    if (shift) begin
      for (int c = 0; c < CHAINS; c++) strobe("s", c, text[3 + CHAINS + c], sense[SCAN_OUT[c]]);
    end else begin
      for (int k = 0; k < OUTPUTS; k++) strobe("c", k, text[2 + k], sense[k]);
    end
    settle(10);
    clk = 1'b1;
    edge_at = edge_at + 10;
  endtask

  // the load follows an ordinary shift edge, which the rest of the design
  // sees, and replaces what that edge shifted into the scan cells; the line
  // holds the load port's bits, highest first
  task automatic load(string text);
    if (!LOADABLE) $fatal(1, "line %0d: this bench was built for the full-shift form only", line_number);
    if (text.len() < 2 + SLOTS) $fatal(1, "line %0d: a load of %0d bits", line_number, text.len() - 2);
    if ($sscanf(text.substr(2, 1 + SLOTS), "%b", load_value) != 1) $fatal(1, "line %0d: no load", line_number);
    load_cells();
  endtask

  // a power-up state: every scan cell at the same value before a run of the
  // chain test, since a cell whose clock a fault stops keeps that value
  task automatic preset(string text);
    if (!LOADABLE) $fatal(1, "line %0d: this bench was built for the full-shift form only", line_number);
    load_value = {SLOTS{value_of(text[2])}};
    load_cells();
  endtask

  task automatic load_cells();
    settle(4);
    drive = shift_drive;
    settle(5);
    clk = 1'b0;
    settle(10);
    clk = 1'b1;
    edge_at = edge_at + 10;
    settle(1);
    load_clock = 1'b0;
    loading = 1'b1;
    #0.1;
    load_clock = 1'b1;
    #0.1;
    loading = 1'b0;
    load_clock = 1'b0;
    forget_macros();
    #0.1;
  endtask

  // the line holds the expected values and then the strobe mask of every
  // cell, highest first; only a differing or unknown cell is looked at alone
  task automatic unload(string text);
    logic [CELLS-1:0] difference;
    int known;
    if (text.len() < 3 + 2 * CELLS) $fatal(1, "line %0d: an unload of %0d characters", line_number, text.len());
    if ($sscanf(text.substr(2, 1 + CELLS), "%b", expect_value) != 1
        || $sscanf(text.substr(3 + CELLS, 2 + 2 * CELLS), "%b", expect_care) != 1)
      $fatal(1, "line %0d: no unload", line_number);
    settle(1);
    read_cells();
    if (record_file != 0) $fdisplay(record_file, "%0d %b", line_number, cell_state);
    known = $countones(expect_care);
    compared += known;
    masked += CELLS - known;
    difference = (cell_state ^ expect_value) & expect_care;
    // a faulty machine only counts unknown cells, so the cells are looked at
    // alone only where a known value differs
    if (faulty && $countones(difference) == 0) begin
      unknown += $countbits(difference, 1'bx, 1'bz);
    end else if (difference !== '0) begin
      for (int i = 0; i < CELLS; i++) begin
        if (difference[i] !== 1'b0) begin
          compared--;
          strobe("u", i, char_of(expect_value[i]), cell_state[i]);
        end
      end
    end
  endtask

  // one vector file; returns 1 when the run is to stop: at the first failing
  // pattern, or at the end of the pattern given as stop
  function automatic bit stop_here(int pattern, int stop, bit first_only);
    return (first_only && failed) || pattern == stop;
  endfunction

  // a pattern that is not run leaves no edge, drive or strobe behind
  task automatic skip_pattern(int file, int number);
    string text;
    string last;
    last = $sformatf("e %0d", number);
    while ($fgets(text, file) > 0) begin
      line_number++;
      if (text.substr(0, last.len() - 1) == last && (text.len() == last.len() || text[last.len()] == "\n")) return;
    end
    $fatal(1, "line %0d: no end of pattern %0d", line_number, number);
  endtask

  task automatic run_file(string path, int stop, bit first_only, output bit stopped);
    int file;
    string text;
    int value;
    stopped = 0;
    line_number = 0;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while (!stopped && $fgets(text, file) > 0) begin
      line_number++;
      case (text[0])
        "d": for (int i = 0; i < INPUTS; i++) shift_drive[i] = value_of(text[2 + i]);
        "s": cycle(text, 1);
        "c": cycle(text, 0);
        "l": load(text);
        "u": unload(text);
        "t": begin
          void'($sscanf(text.substr(2, text.len() - 1), "%d", value));
          if (file_index == skip_in && skipped.exists(value)) begin
            skip_pattern(file, value);
          end else begin
            owner = value;
            start_pattern(value);
          end
        end
        "p": begin
          if (alternatives_left < 0) begin
            alternatives_failed = 1;
            alternative_fail = "";
          end
          void'($sscanf(text.substr(4, text.len() - 1), "%d", alternatives_left));
          preset(text);
        end
        "e": begin
          void'($sscanf(text.substr(2, text.len() - 1), "%d", value));
          patterns_run++;
          if (alternatives_left >= 0) begin
            alternatives_failed = alternatives_failed && failed;
            if (alternative_fail == "") alternative_fail = first_fail;
            failed = 0;
            first_fail = "";
            if (alternatives_left == 0) begin
              alternatives_left = -1;
              failed = alternatives_failed;
              first_fail = alternatives_failed ? alternative_fail : "";
              if (stop_here(value, stop, first_only)) stopped = 1;
            end
          end else if (stop_here(value, stop, first_only)) begin
            stopped = 1;
          end
        end
        "#", "\n": ;
        default: $fatal(1, "%s:%0d: unknown line %s", path, line_number, text);
      endcase
    end
    $fclose(file);
  endtask

  task automatic run_files(string list, int stop, bit first_only);
    int start = 0;
    bit stopped = 0;
    file_index = 0;
    for (int i = 0; i <= list.len() && !stopped; i++) begin
      if (i == list.len() || list[i] == ",") begin
        run_file(list.substr(start, i - 1), stop, first_only, stopped);
        file_index++;
        start = i + 1;
      end
    end
  endtask

  initial begin
    string vectors;
    string fault_list;
    string results;
    string record;
    int result_file;
    int fault_file;
    int index;
    int stop;
    logic stuck;
    int faults_run;
    int pattern_file;

    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors=FILE[,FILE]");
    if (!$value$plusargs("results=%s", results)) $fatal(1, "no +results=FILE");
    void'($value$plusargs("report_limit=%d", report_limit));
    if ($test$plusargs("macros_unknown")) macros_unknown();
    if ($value$plusargs("monitor=%s", record)) begin
      monitor_file = $fopen(record, "w");
      if (monitor_file == 0) $fatal(1, "cannot write %s", record);
      monitoring = 1;
    end
    record = "";
    if ($value$plusargs("record=%s", record)) begin
      record_file = $fopen(record, "w");
      if (record_file == 0) $fatal(1, "cannot write %s", record);
    end
    // a file opened to append ends the simulator's fast forms for the whole
    // run (about 25 times slower), so every run writes a file of its own
    result_file = $fopen(results, "w");
    if (result_file == 0) $fatal(1, "cannot write %s", results);
    drive = '0;
    shift_drive = '0;
    faults_run = 0;

    void'($value$plusargs("skip_in=%d", skip_in));
    if ($value$plusargs("skip=%s", record)) begin
      pattern_file = $fopen(record, "r");
      if (pattern_file == 0) $fatal(1, "cannot open %s", record);
      while ($fscanf(pattern_file, "%d", index) == 1) skipped[index] = 1;
      $fclose(pattern_file);
    end

    if (!$value$plusargs("faults=%s", fault_list)) begin
      run_files(vectors, -2, 0);
      if (monitoring) begin
        flush_monitors();
        $fclose(monitor_file);
      end
      $fdisplay(result_file, "good compared %0d masked %0d mismatches %0d unknown %0d first %s known %s", compared,
                masked, mismatches, unknown, failed ? first_fail : "-", first_known == "" ? "-" : first_known);
      $display("good machine: %0d strobes compared, %0d masked, %0d mismatches (%0d unknown)", compared, masked,
               mismatches, unknown);
    end else begin
      // each line: bench index of the fault, stuck value, pattern at which to stop (-1: run every pattern)
      faulty = 1;
      fault_file = $fopen(fault_list, "r");
      if (fault_file == 0) $fatal(1, "cannot open %s", fault_list);
      while ($fscanf(fault_file, "%d %d %d", index, stuck, stop) == 3) begin
        failed = 0;
        first_fail = "";
        compared = 0;
        masked = 0;
        mismatches = 0;
        unknown = 0;
        patterns_run = 0;
        fault_value = stuck;
        isolated = 3;
        // the neighbours' net is sampled only once the bench's first drive
        // has settled, at time 0 it may still be changing
        #1;
        inject(index);
        run_files(vectors, stop, 1);
        remove(index);
        $fdisplay(result_file,
                  "fault %0d stuck %0d first %s compared %0d masked %0d unknown %0d injection %0d patterns %0d",
                  index, stuck, failed ? first_fail : "-", compared, masked, unknown, isolated, patterns_run);
        $fflush(result_file);
        faults_run++;
      end
      $fclose(fault_file);
      $display("faulty machines: %0d run", faults_run);
    end
    $fclose(result_file);
    if (record_file != 0) $fclose(record_file);
    $finish;
  end

endmodule
'''
