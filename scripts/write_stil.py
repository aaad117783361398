#!/usr/bin/env python3
"""Write the pattern generator's pattern set as STIL (IEEE 1450-1999) with
the scan chain order beside it, or read a written STIL back and hold it to
the pattern set: signals, groups, scan structures, procedures and every
pattern's data."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_protocol import Protocol, ProtocolError, port_pattern  # noqa: E402


class PatternError(Exception):
    pass


class Chain:
    def __init__(self, index, length, scan_in, scan_out):
        self.index = index
        self.length = length
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.cells = {}

    def ordered(self):
        return [self.cells[position] for position in range(1, self.length + 1)]

    def inversion(self):
        inversions = {cell[1] ^ cell[2] for cell in self.cells.values()}
        if len(inversions) != 1:
            raise PatternError(f'chain {self.index}: its cells disagree on the inversion from scan_in to scan_out')
        return inversions.pop()


class Pattern:
    def __init__(self, number, kind, captures):
        self.number = number
        self.kind = kind
        self.captures = captures
        self.loads = {}
        self.forces = {}
        self.measures = {}
        self.unloads = {}


class PatternSet:
    """The generator's pattern file, read strictly: any line that it does not know stops the reading."""

    def __init__(self, path):
        self.path = path
        self.design = None
        self.protocol = None
        self.held = {}
        self.shift = {}
        self.capture = {}
        self.clocks = []
        self.chains = {}
        self.inputs = {}
        self.outputs = {}
        self.patterns = []
        with open(path) as handle:
            self.read(handle)
        self.validate()

    def read(self, handle):
        current = None
        seen_format = False
        ended = False
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            key, values = words[0], words[1:]
            where = f'{self.path}:{number}'
            try:
                if key == 'format':
                    if values != ['sbr-patterns', '1']:
                        raise PatternError(f'{where}: unknown format {" ".join(values)}')
                    seen_format = True
                elif key == 'design':
                    self.design, = values
                elif key == 'protocol':
                    self.protocol, = values
                elif key in ('hold', 'shift', 'capture'):
                    port, value = values
                    getattr(self, 'held' if key == 'hold' else key)[port] = value
                elif key == 'clock':
                    self.clocks.append(values[0])
                elif key == 'chain':
                    index, length, scan_in, scan_out = values
                    self.chains[int(index)] = Chain(int(index), int(length), scan_in, scan_out)
                elif key == 'cell':
                    index, position, path, in_parity, out_parity = values
                    self.chains[int(index)].cells[int(position)] = (path, int(in_parity), int(out_parity))
                elif key in ('input', 'output'):
                    column, port = values
                    (self.inputs if key == 'input' else self.outputs)[int(column)] = port
                elif key == 'pattern':
                    number_text, kind, captures = values
                    if current is not None:
                        self.patterns.append(current)
                    current = Pattern(int(number_text), kind, int(captures))
                elif key in ('load', 'force', 'measure', 'unload'):
                    if current is None:
                        raise PatternError(f'{where}: {key} outside a pattern')
                    index, bits = values
                    target = {'load': current.loads, 'force': current.forces, 'measure': current.measures,
                              'unload': current.unloads}[key]
                    target[int(index)] = bits
                elif key == 'end':
                    if current is None:
                        raise PatternError(f'{where}: end outside a pattern')
                    self.patterns.append(current)
                    current = None
                    ended = True
                else:
                    raise PatternError(f'{where}: unknown line {key}')
            except (ValueError, KeyError):
                raise PatternError(f'{where}: cannot read "{line.strip()[:80]}"')
        if not seen_format:
            raise PatternError(f'{self.path}: no format line')
        if current is not None or not ended:
            raise PatternError(f'{self.path}: the file does not end with an end line')

    def validate(self):
        if not self.chains or not self.patterns:
            raise PatternError(f'{self.path}: no chains or no patterns')
        if sorted(self.chains) != list(range(len(self.chains))):
            raise PatternError(f'{self.path}: chains are not numbered from 0')
        for chain in self.chains.values():
            if sorted(chain.cells) != list(range(1, chain.length + 1)):
                raise PatternError(f'chain {chain.index}: cells are not positions 1 to {chain.length}')
            chain.inversion()
        for table, name in ((self.inputs, 'input'), (self.outputs, 'output')):
            if sorted(table) != list(range(len(table))):
                raise PatternError(f'{self.path}: {name} columns are not numbered from 0')
        first = self.patterns[0].number
        for order, pattern in enumerate(self.patterns):
            where = f'pattern {pattern.number}'
            if first not in (0, 1) or pattern.number != first + order:
                raise PatternError(f'{where}: patterns are not numbered in order from 0 or 1')
            if pattern.kind not in ('chain', 'capture'):
                raise PatternError(f'{where}: unknown kind {pattern.kind}')
            if pattern.kind == 'chain' and pattern.captures != 0:
                raise PatternError(f'{where}: a chain pattern has no capture')
            if pattern.kind == 'capture' and pattern.captures < 1:
                raise PatternError(f'{where}: a capture pattern has at least one capture')
            for kind, table in (('load', pattern.loads), ('unload', pattern.unloads)):
                if sorted(table) != sorted(self.chains):
                    raise PatternError(f'{where}: {kind} does not cover every chain')
                for index, bits in table.items():
                    allowed = '01' if kind == 'load' else '01X'
                    if len(bits) != self.chains[index].length or set(bits) - set(allowed):
                        raise PatternError(f'{where}: {kind} {index} is not {self.chains[index].length} of {allowed}')
            if pattern.kind == 'chain' and pattern.loads != pattern.unloads:
                raise PatternError(f'{where}: a chain pattern unloads what it loaded')
            for kind, table, width in (('force', pattern.forces, len(self.inputs)),
                                       ('measure', pattern.measures, len(self.outputs))):
                if pattern.captures and sorted(table) != list(range(1, pattern.captures + 1)):
                    raise PatternError(f'{where}: {kind} is not given for captures 1 to {pattern.captures}')
                for index, bits in table.items():
                    allowed = '01X'
                    if len(bits) != width or set(bits) - set(allowed):
                        raise PatternError(f'{where}: {kind} {index} is not {width} of {allowed}')

    def longest(self):
        return max(chain.length for chain in self.chains.values())


def quoted(name):
    return '"' + name.replace('"', '\\"') + '"'


def group(names):
    return "'" + ' + '.join(quoted(name) for name in names) + "'"


# the data of one call, as the STIL carries it

def scan_in_data(patterns, chain, bits):
    """The chain's scan_in stream, first shift first: padding, then the cell at position L-t+1 of shift cycle t."""
    longest = patterns.longest()
    stream = []
    for cycle in range(1, longest + 1):
        position = longest - cycle + 1
        if position > chain.length:
            stream.append('0')
        else:
            stored = int(bits[position - 1])
            stream.append(str(stored ^ chain.cells[position][1]))
    return ''.join(stream)


def scan_out_data(patterns, chain, bits):
    """Expected scan_out before each shift edge: the cell at position m-k+1 before edge k, then masked."""
    stream = []
    for edge in range(1, patterns.longest() + 1):
        position = chain.length - edge + 1
        if position < 1 or bits is None or bits[position - 1] == 'X':
            stream.append('X')
        else:
            value = int(bits[position - 1]) ^ chain.cells[position][2]
            stream.append('H' if value else 'L')
    return ''.join(stream)


class Layout:
    """Signals, groups and each call's data, from the protocol and the pattern set.

    The pattern set's input and output columns may hold the scan ports and
    the TAP's pins. Scan ports are carried by the scan groups in every
    cycle. A strobe on an output that the protocol does not strobe is
    masked, and an input that the protocol leaves free is driven as the
    pattern set gives it.
    """

    def __init__(self, protocol, patterns):
        self.patterns = patterns
        self.protocol = protocol
        inputs = [patterns.inputs[column] for column in range(len(patterns.inputs))]
        outputs = [patterns.outputs[column] for column in range(len(patterns.outputs))]
        self.chains = [patterns.chains[index] for index in sorted(patterns.chains)]
        self.scan_ins = [chain.scan_in for chain in self.chains]
        self.scan_outs = [chain.scan_out for chain in self.chains]
        self.clocks = list(protocol.clocks)
        if sorted(self.clocks) != sorted(patterns.clocks):
            raise PatternError(f'the pattern set pulses {" ".join(patterns.clocks)}, the protocol '
                               f'{" ".join(self.clocks)}')
        for name, found, expected in (('held', patterns.held, protocol.held),
                                      ('shift', patterns.shift, protocol.mode_values['shift']),
                                      ('capture', patterns.capture, protocol.mode_values['capture'])):
            if found != {port: str(value) for port, value in expected.items()}:
                raise PatternError(f'the pattern set\'s {name} values differ from the protocol\'s')
        self.held = dict(protocol.held)

        # columns: scan ports apart, the rest in the pattern set's order
        self.pi_columns = [column for column, port in enumerate(inputs) if port not in self.scan_ins]
        self.po_columns = [column for column, port in enumerate(outputs) if port not in self.scan_outs]
        self.si_columns = {port: column for column, port in enumerate(inputs) if port in self.scan_ins}
        self.so_columns = {port: column for column, port in enumerate(outputs) if port in self.scan_outs}
        self.inputs = [inputs[column] for column in self.pi_columns]
        self.outputs = [outputs[column] for column in self.po_columns]
        strobed = [port_pattern(text) for clock, group, text in protocol.strobes]
        self.masked = {column for column in self.po_columns if not any(item.match(outputs[column]) for item in strobed)}
        resets = [port_pattern(text) for clock, group, text in protocol.drives if group == 'reset']
        self.resets = {position for position, port in enumerate(self.inputs) if any(item.match(port) for item in resets)}

        taken = set(inputs) | set(self.clocks) | set(self.held)
        mode_pins = sorted(set(protocol.mode_values['shift']) | set(protocol.mode_values['capture']))
        self.controls = [port for port in mode_pins if port not in taken]
        self.free = sorted(set(protocol.free) - taken)
        self.unstrobed = sorted(set(protocol.unstrobed) - set(outputs))
        clashes = (set(inputs) & (set(self.clocks) | set(self.held) | set(self.controls)))
        if clashes:
            raise PatternError(f'the pattern set drives {" ".join(sorted(clashes))}, which the protocol holds or pulses')
        self.signals_in = self.clocks + sorted(self.held) + self.controls + self.free + self.scan_ins + self.inputs
        self.signals_out = self.scan_outs + self.outputs + self.unstrobed
        names = self.signals_in + self.signals_out
        if len(names) != len(set(names)):
            doubled = sorted({name for name in names if names.count(name) > 1})
            raise PatternError(f'signals given more than one role: {" ".join(doubled[:5])}')

    def shift_inputs(self, pattern):
        """The inputs while a pattern loads: its first capture's values, X driven as N, resets at 1."""
        bits = pattern.forces.get(1) if pattern else None
        values = []
        for position, column in enumerate(self.pi_columns):
            if position in self.resets:
                values.append('1')
            else:
                values.append('N' if bits is None or bits[column] == 'X' else bits[column])
        return ''.join(values)

    def load_call(self, pattern, previous):
        """Parameters of one load_unload call, by signal or group."""
        data = {'_pi': self.shift_inputs(pattern)}
        longest = self.patterns.longest()
        for chain in self.chains:
            data[chain.scan_in] = scan_in_data(self.patterns, chain, pattern.loads[chain.index]) if pattern \
                else '0' * longest
            data[chain.scan_out] = scan_out_data(self.patterns, chain,
                                                 previous.unloads[chain.index] if previous else None)
        return data

    def capture_call(self, pattern):
        cycles = range(1, pattern.captures + 1)
        forces = [pattern.forces[cycle] for cycle in cycles]
        measures = [pattern.measures[cycle] for cycle in cycles]
        return {
            '_pi': ''.join(''.join('N' if bits[column] == 'X' else bits[column] for column in self.pi_columns)
                           for bits in forces),
            '_po': ''.join(''.join('X' if column in self.masked else {'0': 'L', '1': 'H', 'X': 'X'}[bits[column]]
                                   for column in self.po_columns) for bits in measures),
            '_si': ''.join(''.join('0' if port not in self.si_columns or bits[self.si_columns[port]] == 'X'
                                   else bits[self.si_columns[port]] for port in self.scan_ins) for bits in forces),
            '_so': ''.join(''.join('X' if port not in self.so_columns else
                                   {'0': 'L', '1': 'H', 'X': 'X'}[bits[self.so_columns[port]]]
                                   for port in self.scan_outs) for bits in measures),
        }

    def masked_strobes(self):
        """Strobes that the pattern set expects on outputs that the protocol does not strobe."""
        return sum(1 for pattern in self.patterns.patterns for bits in pattern.measures.values()
                   for column in self.masked if bits[column] != 'X')


def write_stil(protocol, patterns, layout, source, path):
    period = protocol.period / 1000
    rise, fall = (edge / 1000 for edge in next(iter(protocol.clocks.values())))
    drive = protocol.input_delay / 1000
    strobe = (protocol.period - protocol.output_delay) / 1000
    change = protocol.changes['scan_en'] / 1000
    captures = sorted({pattern.captures for pattern in patterns.patterns if pattern.captures})
    out = []
    write = out.append

    write('STIL 1.0;')
    write('')
    write('Header {')
    write(f'  Title "{patterns.design} stuck-at pattern set";')
    write(f'  Source "{os.path.basename(source)}";')
    write('  Ann {* generated by scripts/write_stil.py from the pattern generator\'s pattern set; do not edit *}')
    write('}')
    write('')

    write('Signals {')
    for name in layout.signals_in:
        write(f'  {quoted(name)} In' + (' { ScanIn; }' if name in layout.scan_ins else ';'))
    for name in layout.signals_out:
        write(f'  {quoted(name)} Out' + (' { ScanOut; }' if name in layout.scan_outs else ';'))
    write('}')
    write('')

    # a group with no signal is left out, with every reference to it
    groups = {name: members for name, members in (
        ('_clocks', layout.clocks), ('_held', sorted(layout.held)), ('_controls', layout.controls),
        ('_free', layout.free), ('_si', layout.scan_ins), ('_pi', layout.inputs), ('_so', layout.scan_outs),
        ('_po', layout.outputs), ('_unstrobed', layout.unstrobed)) if members}
    write('SignalGroups {')
    for name, members in groups.items():
        write(f'  "{name}" = {group(members)};')
    write('}')
    write('')

    write('ScanStructures {')
    for index in sorted(patterns.chains):
        chain = patterns.chains[index]
        write(f'  ScanChain "chain{index}" {{')
        write(f'    ScanLength {chain.length};')
        write(f'    ScanIn {quoted(chain.scan_in)};')
        write(f'    ScanOut {quoted(chain.scan_out)};')
        write(f'    ScanInversion {chain.inversion()};')
        write(f'    ScanMasterClock {" ".join(quoted(clock) for clock in layout.clocks)};')
        cells = []
        previous = 0
        for instance, in_parity, out_parity in chain.ordered():
            cells.append(('! ' if in_parity != previous else '') + quoted(instance))
            previous = in_parity
        write('    ScanCells')
        for start in range(0, len(cells), 8):
            write('      ' + ' '.join(cells[start:start + 8]))
        write('    ;')
        write('  }')
    write('}')
    write('')

    # Each tester cycle starts at a rising edge of both clocks: a P clock
    # pulses at the start of the cycle, inputs change after the edge and
    # outputs are strobed before the next edge, so the data of one cycle
    # belong to the next cycle's edge.
    write('Timing {')
    write('  WaveformTable "_scan_" {')
    write(f"    Period '{period:g}ns';")
    write('    Waveforms {')
    write(f"      \"_clocks\" {{ 01P {{ '0ns' D/U/U; '{fall - rise:g}ns' D/U/D; }} }}")
    for name in ('_held', '_controls', '_free', '_si', '_pi'):
        if name in groups:
            time = change if name == '_controls' else drive
            write(f"      \"{name}\" {{ 01N {{ '0ns' P; '{time:g}ns' D/U/N; }} }}")
    for name in ('_so', '_po', '_unstrobed'):
        if name in groups:
            write(f"      \"{name}\" {{ LHX {{ '0ns' X; '{strobe:g}ns' L/H/X; }} }}")
    write('    }')
    write('  }')
    write('}')
    write('')

    write('PatternBurst "_burst_" {')
    write('  PatList { "_patterns_"; }')
    write('}')
    write('')
    write('PatternExec {')
    write('  PatternBurst "_burst_";')
    write('}')
    write('')

    def vector(**values):
        return 'V { ' + ' '.join(f'"_{name}"={data};' for name, data in values.items() if f'_{name}' in groups) + ' }'

    held = ''.join(str(layout.held[name]) for name in sorted(layout.held))
    shift_controls = ''.join(str(layout.protocol.mode_values['shift'][name]) for name in layout.controls)
    capture_controls = ''.join(str(layout.protocol.mode_values['capture'].get(name,
                               layout.protocol.mode_values['shift'][name])) for name in layout.controls)
    clocks_off = '0' * len(layout.clocks)
    clocks_on = 'P' * len(layout.clocks)

    write('Procedures {')
    write('  "test_setup" {')
    write('    W "_scan_";')
    write('    ' + vector(clocks=clocks_off, held=held, controls=shift_controls, free='0' * len(layout.free),
                          si='0' * len(layout.scan_ins), pi=layout.shift_inputs(None), so='X' * len(layout.scan_outs),
                          po='X' * len(layout.outputs), unstrobed='X' * len(layout.unstrobed)))
    write('    ' + vector(clocks=clocks_off))
    write('  }')
    # The first cycle pulses the last capture edge of the pattern before, or
    # the last shift edge of a chain pattern, and sets the shift values.
    write('  "load_unload" {')
    write('    W "_scan_";')
    write('    ' + vector(clocks=clocks_on, controls=shift_controls, pi='#', po='X' * len(layout.outputs), si='#', so='#'))
    write('    Shift { ' + vector(clocks=clocks_on, si='#', so='#') + ' }')
    write('  }')
    for count in captures:
        write(f'  "capture_{count}" {{')
        write('    W "_scan_";')
        write('    ' + vector(clocks=clocks_on, controls=capture_controls, si='#', so='#', pi='#', po='#'))
        for _ in range(count - 1):
            write('    ' + vector(clocks=clocks_on, si='#', so='#', pi='#', po='#'))
        write('  }')
    write('}')
    write('')

    write('Pattern "_patterns_" {')
    write('  W "_scan_";')
    write('  Call "test_setup";')
    previous = None
    for pattern in patterns.patterns + [None]:
        label = f'"pattern {pattern.number}": ' if pattern else '"unload": '
        write(f'  {label}Call "load_unload" {{')
        for name, data in layout.load_call(pattern, previous).items():
            write(f'    {quoted(name)}={data};')
        write('  }')
        if pattern and pattern.captures:
            write(f'  Call "capture_{pattern.captures}" {{')
            for name, data in layout.capture_call(pattern).items():
                write(f'    {quoted(name)}={data};')
            write('  }')
        previous = pattern
    write('}')

    with open(path, 'w') as handle:
        handle.write('\n'.join(out) + '\n')


def write_chains(patterns, source, path):
    with open(path, 'w') as handle:
        handle.write(f'# generated by scripts/write_stil.py from {os.path.basename(source)}; position 1 is next to '
                     'scan_in; a parity of 1 inverts the bit on its way in from scan_in or out to scan_out\n')
        handle.write('chain\tscan_in\tscan_out\tlength\tposition\tinstance\tin_parity\tout_parity\n')
        for index in sorted(patterns.chains):
            chain = patterns.chains[index]
            for position, (cell, in_parity, out_parity) in enumerate(chain.ordered(), 1):
                handle.write(f'{index}\t{chain.scan_in}\t{chain.scan_out}\t{chain.length}\t{position}\t{cell}\t'
                             f'{in_parity}\t{out_parity}\n')


# reading a STIL file back

def stil_tokens(text):
    pattern = re.compile(r"""\s+|//[^\n]*|Ann\s*\{\*.*?\*\}|"(?:[^"\\]|\\.)*"|'[^']*'|[{};=:]|[^\s{};=:"']+""", re.S)
    position = 0
    tokens = []
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise PatternError(f'STIL: cannot read at offset {position}: {text[position:position + 40]!r}')
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith('//') or token.startswith('Ann'):
            continue
        tokens.append(token)
    return tokens


def stil_blocks(tokens):
    """A nested list of statements: each is (words, children or None)."""
    def parse(index):
        statements = []
        words = []
        while index < len(tokens):
            token = tokens[index]
            if token == '{':
                children, index = parse(index + 1)
                statements.append((words, children))
                words = []
            elif token == '}':
                if words:
                    raise PatternError(f'STIL: statement {" ".join(words[:4])} has no ";"')
                return statements, index + 1
            elif token == ';':
                statements.append((words, None))
                words = []
                index += 1
            else:
                words.append(token)
                index += 1
            if token == '{':
                continue
        if words:
            raise PatternError('STIL: the file ends inside a statement')
        return statements, index

    statements, index = parse(0)
    if index < len(tokens):
        raise PatternError('STIL: an unmatched "}"')
    return statements


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def assignments(children):
    found = {}
    for words, inner in children:
        if inner is None and len(words) >= 3 and words[1] == '=':
            found[unquote(words[0])] = ''.join(words[2:])
    return found


def verify(protocol, patterns, layout, stil_path, chains_path):
    failures = []

    def check(passed, text):
        if not passed:
            failures.append(text)

    with open(stil_path) as handle:
        statements = stil_blocks(stil_tokens(handle.read()))
    top = {}
    for words, children in statements:
        top.setdefault(words[0] if words else '', []).append((words, children))
    check(bool(statements) and statements[0][0][:2] == ['STIL', '1.0'], 'the file does not start with STIL 1.0')
    for block in ('Header', 'Signals', 'SignalGroups', 'ScanStructures', 'Timing', 'PatternBurst', 'PatternExec',
                  'Procedures', 'Pattern'):
        check(block in top, f'no {block} block')
    if failures:
        return failures, {}

    # signals
    signals = {unquote(words[0]): words[1] for words, children in top['Signals'][0][1]}
    inputs = [name for name, kind in signals.items() if kind == 'In']
    outputs = [name for name, kind in signals.items() if kind == 'Out']
    check(sorted(inputs) == sorted(layout.signals_in),
          f'Signals: {len(inputs)} inputs, the pattern set and protocol give {len(layout.signals_in)}')
    check(sorted(outputs) == sorted(layout.signals_out),
          f'Signals: {len(outputs)} outputs, the pattern set and protocol give {len(layout.signals_out)}')
    scan_marked = [unquote(words[0]) for words, children in top['Signals'][0][1]
                   if children and any(inner[0] in (['ScanIn'], ['ScanOut']) for inner in children)]
    check(sorted(scan_marked) == sorted(layout.scan_ins + layout.scan_outs),
          f'Signals: {len(scan_marked)} scan signals, expected {len(layout.scan_ins + layout.scan_outs)}')

    # groups
    groups = {}
    for words, children in top['SignalGroups'][0][1]:
        expression = ''.join(words[2:]).strip("'")
        groups[unquote(words[0])] = [unquote(item.strip()) for item in expression.split('+') if item.strip()]
    for name, members in (('_pi', layout.inputs), ('_po', layout.outputs), ('_si', layout.scan_ins),
                          ('_so', layout.scan_outs), ('_clocks', layout.clocks)):
        check(groups.get(name) == members, f'SignalGroups: {name} has {len(groups.get(name, []))} signals, expected '
              f'{len(members)} in the pattern set\'s order')

    # scan structures against the pattern set and the chain order
    order = {}
    if chains_path:
        with open(chains_path) as handle:
            for line in handle:
                if line.startswith('#') or line.startswith('chain\t'):
                    continue
                index, scan_in, scan_out, length, position, cell, in_parity, out_parity = line.rstrip('\n').split('\t')
                order.setdefault(int(index), []).append(cell)
    structures = [entry for entry in top['ScanStructures'][0][1] if entry[0][:1] == ['ScanChain']]
    check(len(structures) == len(patterns.chains),
          f'ScanStructures: {len(structures)} chains, the pattern set has {len(patterns.chains)}')
    for words, children in structures:
        name = unquote(words[1])
        match = re.match(r'chain(\d+)$', name)
        if not match or int(match.group(1)) not in patterns.chains:
            failures.append(f'ScanStructures: unknown chain {name}')
            continue
        chain = patterns.chains[int(match.group(1))]
        fields = {entry[0][0]: entry[0][1:] for entry in children}
        length = int(fields.get('ScanLength', ['-1'])[0])
        check(length == chain.length, f'{name}: ScanLength {length}, the pattern set gives {chain.length}')
        check(unquote(fields.get('ScanIn', [''])[0]) == chain.scan_in, f'{name}: ScanIn differs')
        check(unquote(fields.get('ScanOut', [''])[0]) == chain.scan_out, f'{name}: ScanOut differs')
        check(fields.get('ScanInversion', [''])[0] == str(chain.inversion()), f'{name}: ScanInversion differs')
        cells, parity, flips = [], 0, []
        for word in fields.get('ScanCells', []):
            if word == '!':
                parity ^= 1
            else:
                cells.append(unquote(word))
                flips.append(parity)
        expected = chain.ordered()
        check(cells == [cell[0] for cell in expected], f'{name}: ScanCells list {len(cells)} cells, not the '
              f'{chain.length} of the pattern set in order')
        check(flips == [cell[1] for cell in expected], f'{name}: the inversions among ScanCells differ')
        if chains_path:
            check(order.get(chain.index) == [cell[0] for cell in expected], f'{name}: the chain order file differs')

    # timing: one table, the protocol's period
    tables = [entry for entry in top['Timing'][0][1] if entry[0][:1] == ['WaveformTable']]
    period = [entry[0][1] for table in tables for entry in table[1] if entry[0][:1] == ['Period']]
    check(period == [f"'{protocol.period / 1000:g}ns'"], f'Timing: period {period}, protocol {protocol.period:g} ps')

    # procedures
    procedures = {unquote(words[0]): children for words, children in top['Procedures'][0][1]}
    captures = sorted({pattern.captures for pattern in patterns.patterns if pattern.captures})
    for name in ['test_setup', 'load_unload'] + [f'capture_{count}' for count in captures]:
        check(name in procedures, f'Procedures: no {name}')
    if 'load_unload' in procedures:
        shifts = [entry for entry in procedures['load_unload'] if entry[0][:1] == ['Shift']]
        check(len(shifts) == 1, 'Procedures: load_unload has no Shift block')
    for count in captures:
        vectors = [entry for entry in procedures.get(f'capture_{count}', []) if entry[0][:1] == ['V']]
        check(len(vectors) == count, f'Procedures: capture_{count} has {len(vectors)} cycles')

    # patterns: every call against the pattern set
    calls = []
    for words, children in top['Pattern'][0][1]:
        if 'Call' in words:
            calls.append((words, unquote(words[words.index('Call') + 1]), children or []))
    labels = [unquote(words[0]) for words, name, children in calls if words[0] != 'Call']
    numbered = [label for label in labels if label.startswith('pattern ')]
    check(len(numbered) == len(patterns.patterns),
          f'Pattern: {len(numbered)} patterns, the pattern set has {len(patterns.patterns)}')
    loads = [children for words, name, children in calls if name == 'load_unload']
    check(len(loads) == len(patterns.patterns) + 1,
          f'Pattern: {len(loads)} load_unload calls for {len(patterns.patterns)} patterns')
    capture_calls = [(name, children) for words, name, children in calls if name.startswith('capture_')]
    masked = 0
    capture_index = 0
    previous = None
    for index, children in enumerate(loads):
        pattern = patterns.patterns[index] if index < len(patterns.patterns) else None
        label = f'pattern {pattern.number}' if pattern else 'the last unload'
        data = assignments(children)
        for name, expected in layout.load_call(pattern, previous).items():
            masked += expected.count('X') if name in layout.scan_outs else 0
            if data.get(name) != expected:
                failures.append(f'{label}: {name} of load_unload differs from the pattern set')
        if pattern and pattern.captures:
            if capture_index >= len(capture_calls):
                failures.append(f'{label}: no capture call')
            else:
                name, inner = capture_calls[capture_index]
                capture_index += 1
                data = assignments(inner)
                check(name == f'capture_{pattern.captures}', f'{label}: {name} for {pattern.captures} captures')
                for group, expected in layout.capture_call(pattern).items():
                    masked += expected.count('X') if group in ('_po', '_so') else 0
                    check(data.get(group) == expected, f'{label}: {group} of the capture differs from the pattern set')
        previous = pattern
    check(capture_index == len(capture_calls), f'Pattern: {len(capture_calls) - capture_index} capture calls left over')
    figures = {'signals_in': len(inputs), 'signals_out': len(outputs), 'chains': len(structures),
               'patterns': len(numbered), 'captures': len(capture_calls), 'masked': masked}
    return failures, figures


def compare_netlist(patterns, netlists, models, flow_home):
    """The pattern set's chains against the chains traced through the netlists."""
    from netlist import Design, read_kit_pins, read_model_pins, read_netlists
    from scan_chains import trace

    cells = read_kit_pins(flow_home)
    cells.update(read_model_pins(models))
    traced, every, missing, twice, problems = trace(Design(read_netlists(netlists), cells), patterns.design)
    failures = [f'netlist: {problem}' for problem in problems]
    by_output = {f'scan_out[{chain.index}]': chain for chain in traced}
    for chain in traced:
        failures += [f'netlist: chain {chain.index} {error}' for error in chain.errors]
    for index, chain in sorted(patterns.chains.items()):
        found = by_output.get(chain.scan_out)
        if found is None:
            failures.append(f'chain{index}: no chain ends at {chain.scan_out} in the netlist')
            continue
        paths = [element.path for element in found.flops]
        if found.scan_in != chain.scan_in:
            failures.append(f'chain{index}: the netlist\'s chain starts at {found.scan_in}, not {chain.scan_in}')
        if paths != [cell[0] for cell in chain.ordered()]:
            first = next((position for position, (a, b) in enumerate(zip(paths, chain.ordered()), 1) if a != b[0]),
                         min(len(paths), chain.length) + 1)
            failures.append(f'chain{index}: {len(paths)} flops in the netlist against {chain.length}, first '
                            f'difference at position {first}')
        if found.inversion != chain.inversion():
            failures.append(f'chain{index}: the netlist inverts {found.inversion}, the pattern set {chain.inversion()}')
    return failures, len(traced)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('action', choices=('write', 'verify'))
    parser.add_argument('--patterns', required=True)
    parser.add_argument('--protocol', required=True)
    parser.add_argument('--stil', required=True)
    parser.add_argument('--chains')
    parser.add_argument('--netlist', nargs='+', help='verify: the netlists whose traced chains the pattern set must have')
    parser.add_argument('--model', nargs='*', default=[], help='verify: behavioral models of the macros')
    parser.add_argument('--flow-home', default=os.environ.get('FLOW_HOME', '/opt/orfs/flow'))
    args = parser.parse_args()

    protocol = Protocol(args.protocol)
    if 'scan_en' not in protocol.changes:
        raise PatternError(f'{args.protocol} gives no change time for scan_en')
    patterns = PatternSet(args.patterns)
    layout = Layout(protocol, patterns)
    if args.action == 'write':
        write_stil(protocol, patterns, layout, args.patterns, args.stil)
        if args.chains:
            write_chains(patterns, args.patterns, args.chains)
        masked = layout.masked_strobes()
        print(f'write_stil: {len(patterns.patterns)} patterns, {len(patterns.chains)} chains of '
              f'{min(chain.length for chain in patterns.chains.values())} to {patterns.longest()} cells, '
              f'{len(layout.signals_in)} inputs and {len(layout.signals_out)} outputs, in {args.stil}')
        if masked:
            names = ' '.join(sorted(layout.outputs[layout.po_columns.index(column)] for column in layout.masked))
            print(f'note  {masked} expected values on outputs that the protocol does not strobe ({names}) are '
                  'masked in the STIL')
        return 0

    failures, figures = verify(protocol, patterns, layout, args.stil, args.chains)
    traced = 'not compared with a netlist'
    if args.netlist:
        found, count = compare_netlist(patterns, args.netlist, args.model, args.flow_home)
        failures += found
        traced = f'{count} chains traced in the netlist, each as in the pattern set'
    for failure in failures[:50]:
        print(f'FAIL {failure}')
    if len(failures) > 50:
        print(f'FAIL and {len(failures) - 50} more')
    if failures:
        print(f'write_stil: FAIL: {args.stil} differs from {args.patterns} in {len(failures)} places')
        return 1
    print(f'write_stil: PASS: {args.stil} read back: {figures["signals_in"]} inputs, {figures["signals_out"]} outputs, '
          f'{figures["chains"]} scan chains, {figures["patterns"]} patterns with {figures["captures"]} capture calls, '
          f'{figures["masked"]} strobes masked, each as in {args.patterns}; {traced}')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, PatternError, ProtocolError, IndexError, KeyError, ValueError) as error:
        print(f'FAIL {error}')
        print('write_stil: FAIL: not done')
        sys.exit(1)
