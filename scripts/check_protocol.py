#!/usr/bin/env python3
"""Hold the scan test protocol to the constraints of each scan mode, as the
timer reads them: the held pins against the case analysis, the pulsed clocks
against the clocks and their waveforms, and the driven and strobed ports
against their input and output delays. Any difference, or any constraint
that the comparison does not understand, fails."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SCAN_MODES = ('scan_shift', 'scan_capture')
GROUPS = ('scan', 'functional', 'reset')

# constraints that set nothing the protocol relies on
NEUTRAL = {'current_design', 'set_clock_uncertainty', 'set_load', 'set_driving_cell', 'set_timing_derate',
           'set_propagated_clock', 'set_input_transition', 'set_max_transition', 'set_max_capacitance',
           'set_max_fanout', 'set_max_time_borrow', 'set_units', 'set_operating_conditions', 'set_wire_load_mode',
           'group_path', 'set_clock_transition'}
EXCEPTIONS = {'set_false_path', 'set_multicycle_path', 'set_max_delay', 'set_min_delay'}


class ProtocolError(Exception):
    pass


def port_pattern(text):
    return re.compile('^' + re.escape(text).replace(r'\*', '.*').replace(r'\?', '.') + '$')


class Protocol:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.period = None
        self.clocks = {}
        self.held = {}
        self.mode_values = {'shift': {}, 'capture': {}}
        self.changes = {}
        self.input_delay = None
        self.output_delay = None
        self.drives = []
        self.strobes = []
        self.free = []
        self.unstrobed = []
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            lines = [(number, line.split()) for number, line in enumerate(handle, 1)]
        for number, words in lines:
            if not words or words[0].startswith('#'):
                continue
            key, values = words[0], words[1:]
            where = f'{path}:{number}'
            try:
                if key == 'format':
                    if values != ['sbr-protocol', '1']:
                        raise ProtocolError(f'{where}: unknown format {" ".join(values)}')
                elif key == 'design':
                    self.design, = values
                elif key == 'period':
                    self.period = float(values[0])
                elif key == 'clock':
                    port, rise, fall = values
                    self.clocks[port] = (float(rise), float(fall))
                elif key == 'hold':
                    port, value = values
                    self.held[port] = self.logic(value, where)
                elif key in ('shift', 'capture'):
                    port, value = values
                    self.mode_values[key][port] = self.logic(value, where)
                elif key == 'change':
                    port, time = values
                    self.changes[port] = float(time)
                elif key == 'input_delay':
                    self.input_delay = float(values[0])
                elif key == 'output_delay':
                    self.output_delay = float(values[0])
                elif key in ('drive', 'strobe'):
                    clock, group, *ports = values
                    if group not in GROUPS or not ports:
                        raise ProtocolError(f'{where}: expected {key} CLOCK {"|".join(GROUPS)} PORT...')
                    target = self.drives if key == 'drive' else self.strobes
                    target.extend((clock, group, port) for port in ports)
                elif key == 'free':
                    self.free.extend(values)
                elif key == 'unstrobed':
                    self.unstrobed.extend(values)
                else:
                    raise ProtocolError(f'{where}: unknown line {key}')
            except ValueError:
                raise ProtocolError(f'{where}: cannot read "{" ".join(words)}"')
        for name, value in (('design', self.design), ('period', self.period), ('input_delay', self.input_delay),
                            ('output_delay', self.output_delay)):
            if value is None:
                raise ProtocolError(f'{path}: no {name} line')
        if not self.clocks:
            raise ProtocolError(f'{path}: no clock line')

    @staticmethod
    def logic(value, where):
        if value not in ('0', '1'):
            raise ProtocolError(f'{where}: a held value is 0 or 1, not {value}')
        return int(value)

    def constants(self, mode):
        """Port values that the protocol keeps constant through every cycle of a scan mode."""
        values = dict(self.held)
        values.update(self.mode_values['shift' if mode == 'scan_shift' else 'capture'])
        return values

    def roles(self, ports):
        """Each port of the design with the roles that the protocol gives it."""
        found = {port: set() for port in ports}
        unmatched = []
        named = [('clock', port) for port in self.clocks] + [('hold', port) for port in self.held]
        named += [(mode, port) for mode, values in self.mode_values.items() for port in values]
        named += [('drive', port) for _, _, port in self.drives] + [('strobe', port) for _, _, port in self.strobes]
        named += [('free', port) for port in self.free] + [('unstrobed', port) for port in self.unstrobed]
        for role, text in named:
            pattern = port_pattern(text)
            matched = [port for port in ports if pattern.match(port)]
            if not matched:
                unmatched.append(f'{role} {text}')
            for port in matched:
                found[port].add(role)
        return found, unmatched

    def port_clock(self, entries, port):
        for clock, group, text in entries:
            if port_pattern(text).match(port):
                return clock, group
        return None


# a small reader of the constraints that the timer writes back

def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
        elif char == '{':
            depth, start = 1, index + 1
            index += 1
            while depth:
                depth += {'{': 1, '}': -1}.get(text[index], 0)
                index += 1
            words.append(('text', text[start:index - 1]))
        elif char == '[':
            depth, start = 1, index + 1
            index += 1
            while depth:
                depth += {'[': 1, ']': -1}.get(text[index], 0)
                index += 1
            words.append(('command', tcl_words(text[start:index - 1])))
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(('text', text[start:index]))
    return words


def objects(word):
    """(kind, names) of an object word: [get_ports {a b}], [list ...] or plain names."""
    kind, value = word
    if kind == 'text':
        return [('name', name) for name in value.split()]
    command = value[0][1]
    if command == 'list':
        return [item for part in value[1:] for item in objects(part)]
    if command.startswith('get_'):
        names = [name for part in value[1:] if not part[1].startswith('-') for name in part[1].split()]
        return [(command[4:], name) for name in names]
    raise ValueError(f'object command {command}')


class Constraints:
    def __init__(self, path):
        self.clocks = {}
        self.cases = {}
        self.pin_cases = {}
        self.input_delays = {}
        self.output_delays = {}
        self.exceptions = []
        self.groups = []
        self.disabled = []
        self.unread = []
        with open(path) as handle:
            text = handle.read().replace('\\\n', ' ')
        for number, line in enumerate(text.splitlines(), 1):
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            try:
                self.command(tcl_words(line))
            except (ValueError, IndexError, KeyError) as error:
                self.unread.append(f'{line[:100]} ({error})')

    def command(self, words):
        name = words[0][1]
        options, positional = {}, []
        index = 1
        while index < len(words):
            kind, value = words[index]
            if kind == 'text' and re.match(r'^-[a-z_]+$', value):
                if value in ('-name', '-period', '-waveform', '-clock', '-from', '-to', '-through', '-reference_pin',
                             '-rise_from', '-fall_from', '-rise_to', '-fall_to', '-rise_through', '-fall_through'):
                    options.setdefault(value, []).append(words[index + 1])
                    index += 2
                    continue
                options[value] = True
            else:
                positional.append(words[index])
            index += 1

        if name in NEUTRAL:
            return
        if name == 'create_clock':
            clock = options['-name'][0][1]
            period = float(options['-period'][0][1])
            waveform = [float(edge) for edge in options['-waveform'][0][1].split()] if '-waveform' in options \
                else [0.0, period / 2]
            ports = [item for word in positional for item in objects(word)]
            self.clocks[clock] = (period, tuple(waveform), ports)
        elif name == 'set_case_analysis':
            value = positional[0][1]
            for kind, item in objects(positional[1]):
                target = self.cases if kind == 'ports' else self.pin_cases
                target[item] = {'0': 0, '1': 1, 'zero': 0, 'one': 1}.get(value, value)
        elif name in ('set_input_delay', 'set_output_delay'):
            delay = float(positional[0][1])
            clock = objects(options['-clock'][0])[0][1] if '-clock' in options else None
            target = self.input_delays if name == 'set_input_delay' else self.output_delays
            edges = [edge for edge in ('-min', '-max') if edge in options] or ['-min', '-max']
            for kind, port in objects(positional[1]):
                for edge in edges:
                    target.setdefault(port, []).append((clock, edge[1:], delay, '-clock_fall' in options,
                                                        '-rise' in options or '-fall' in options))
        elif name in EXCEPTIONS:
            ends = {}
            for option in ('-from', '-to', '-through', '-rise_from', '-fall_from', '-rise_to', '-fall_to',
                           '-rise_through', '-fall_through'):
                for word in options.get(option, []):
                    ends.setdefault(option.split('_')[-1].lstrip('-'), []).extend(objects(word))
            self.exceptions.append((name, ends, ' '.join(w[1] if w[0] == 'text' else '[..]' for w in positional)))
        elif name == 'set_clock_groups':
            self.groups.append(options)
        elif name == 'set_disable_timing':
            self.disabled.append(positional)
        else:
            raise ValueError(f'command {name} not understood')


TCL = """foreach lib {{{libs}}} {{
  read_liberty $lib
}}
foreach netlist {{{netlists}}} {{
  read_verilog $netlist
}}
link_design {level}
set ::SIGNOFF_MODE {mode}
foreach sdc {{{sdc}}} {{
  source $sdc
}}
write_sdc -no_timestamp -digits 3 {written}
set ports [open {ports} w]
foreach port [all_inputs] {{
  puts $ports "input [get_full_name $port]"
}}
foreach port [all_outputs] {{
  puts $ports "output [get_full_name $port]"
}}
close $ports
"""


def read_constraints(sta, level, netlists, sdc, libs, mode, out, timeout):
    folder = os.path.join(out, f'{level}_{mode}')
    os.makedirs(folder, exist_ok=True)
    written = os.path.join(folder, 'constraints.sdc')
    ports = os.path.join(folder, 'ports.txt')
    for path in (written, ports):
        if os.path.exists(path):
            os.remove(path)
    script = os.path.join(folder, 'read.tcl')
    with open(script, 'w') as handle:
        handle.write(TCL.format(libs=' '.join(libs), netlists=' '.join(netlists), level=level, mode=mode,
                                sdc=' '.join(os.path.abspath(path) for path in sdc), written=written, ports=ports))
    log = os.path.join(folder, 'read.log')
    with open(log, 'w') as handle:
        try:
            status = subprocess.run([sta, '-no_splash', '-exit', script], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = 'time-out'
    if status != 0 or not os.path.exists(written) or not os.path.exists(ports):
        raise RuntimeError(f'{level} {mode}: the timer did not read the constraints (exit {status}), log {log}')
    directions = {}
    with open(ports) as handle:
        for line in handle:
            direction, port = line.split()
            directions[port] = direction
    return Constraints(written), directions


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, passed, text):
        self.failures += not passed
        self.lines.append(('PASS ' if passed else 'FAIL ') + text)

    def fail(self, text):
        self.check(False, text)


def compare_level(report, protocol, level, mode, constraints, directions, tester_level):
    where = f'{level} {mode}'
    ports = sorted(directions)
    held = protocol.constants(mode)

    for line in constraints.unread:
        report.fail(f'{where}: constraint not understood: {line}')
    for pin, value in sorted(constraints.pin_cases.items()):
        report.fail(f'{where}: case analysis holds pin {pin} at {value}, which the protocol does not control')
    for disabled in constraints.disabled:
        report.fail(f'{where}: set_disable_timing in a scan mode, which the protocol cannot judge')

    # held pins against the case analysis
    for port, value in sorted(constraints.cases.items()):
        if port not in held:
            report.fail(f'{where}: case analysis holds {port} at {value}, the protocol does not hold it')
        else:
            report.check(held[port] == value, f'{where}: {port} held at {held[port]}, case analysis {value}')
    for port, value in sorted(held.items()):
        if port not in directions or port in constraints.cases:
            continue
        timed = [delay for delay in constraints.input_delays.get(port, []) if delay[0] in protocol.clocks]
        report.check(bool(timed), f'{where}: {port} held at {value} by the protocol, which the constraints '
                     f'{"time as an input" if timed else "neither hold nor time"}')

    # pulsed clocks against the clocks of the mode
    by_port = {}
    for clock, (period, waveform, sources) in constraints.clocks.items():
        for kind, source in sources:
            by_port[source] = (clock, period, waveform)
    for port, (rise, fall) in sorted(protocol.clocks.items()):
        if port not in directions:
            continue
        if port not in by_port:
            report.fail(f'{where}: the protocol pulses {port}, which has no clock')
            continue
        clock, period, waveform = by_port[port]
        report.check(port not in constraints.cases, f'{where}: clock {port} pulsed by the protocol'
                     + (f', stopped by case analysis at {constraints.cases[port]}' if port in constraints.cases else
                        ', running in the mode'))
        report.check(abs(period - protocol.period) < 0.5 and abs(waveform[0] - rise) < 0.5 and
                     abs(waveform[1] - fall) < 0.5,
                     f'{where}: clock {clock} period {period:.0f} ps waveform {waveform[0]:.0f} {waveform[1]:.0f}, '
                     f'protocol {protocol.period:.0f} ps {rise:.0f} {fall:.0f}')
    for port, (clock, period, waveform) in sorted(by_port.items()):
        if port not in protocol.clocks and port not in constraints.cases:
            report.fail(f'{where}: clock {clock} runs in the mode but the protocol does not pulse {port}')

    # capture paths between the pulsed clocks, and the driven and strobed
    # ports, must keep their timing
    pulsed = {by_port[port][0] for port in protocol.clocks if port in by_port}
    relied = relied_ports(protocol, directions)
    for name, ends, value in constraints.exceptions:
        items = [(side, kind, item) for side in ends for kind, item in ends[side]]
        other = [f'{side} {kind} {item}' for side, kind, item in items if kind not in ('clocks', 'ports')]
        if other:
            report.fail(f'{where}: {name} {" ".join(other[:3])} in a scan mode, which the protocol cannot judge')
            continue
        touched = sorted({item for side, kind, item in items if kind == 'ports' and item in relied})
        if touched:
            report.fail(f'{where}: {name} on {" ".join(touched[:3])}, which the protocol drives or strobes')
            continue
        sides = {}
        for side in ('from', 'to'):
            kinds = {kind for kind, item in ends.get(side, [])}
            sides[side] = pulsed if not kinds else {item for kind, item in ends[side] if kind == 'clocks'} & pulsed
        if not any(kind == 'ports' for side, kind, item in items) and sides['from'] and sides['to']:
            report.fail(f'{where}: {name} from {" ".join(sorted(sides["from"]))} to {" ".join(sorted(sides["to"]))} '
                        'removes capture paths between pulsed clocks')
    for group in constraints.groups:
        report.fail(f'{where}: set_clock_groups in a scan mode, which would leave paths between pulsed clocks untimed')

    if not tester_level:
        return

    # every port has its place in the protocol
    roles, unmatched = protocol.roles(ports)
    for entry in unmatched:
        report.fail(f'{where}: the protocol names {entry}, which is no port of {level}')
    missing = [port for port, found in roles.items() if not found]
    report.check(not missing, f'{where}: {len(ports) - len(missing)} of {len(ports)} ports have a place in the protocol'
                 + (f', missing {" ".join(missing[:8])}' if missing else ''))
    for port, found in sorted(roles.items()):
        if 'free' in found and len(found) > 1:
            report.fail(f'{where}: {port} is free and also {" ".join(sorted(found - {"free"}))}')
        if 'hold' in found and len(found) > 1:
            report.fail(f'{where}: {port} is held and also {" ".join(sorted(found - {"hold"}))}')
        if ('drive' in found or 'free' in found or 'hold' in found) and directions[port] != 'input':
            report.fail(f'{where}: {port} is an output, but the protocol drives or holds it')
        if ('strobe' in found or 'unstrobed' in found) and directions[port] != 'output':
            report.fail(f'{where}: {port} is an input, but the protocol strobes it')

    # input and output delays of the driven and strobed ports
    checked = {'input': 0, 'output': 0}
    for entries, delays, direction, budget in ((protocol.drives, constraints.input_delays, 'input', protocol.input_delay),
                                               (protocol.strobes, constraints.output_delays, 'output',
                                                protocol.output_delay)):
        for port in ports:
            found = protocol.port_clock(entries, port)
            if not found:
                continue
            clock_port, group = found
            clock = by_port.get(clock_port, (None,))[0]
            given = delays.get(port, [])
            problems = []
            if not given:
                problems.append('no delay')
            for reference, edge, delay, falling, single in given:
                if reference != clock:
                    problems.append(f'against {reference}, not {clock}')
                if falling or single:
                    problems.append('against one edge only')
                if edge == 'max' and abs(delay - budget) > 0.5:
                    problems.append(f'maximum {delay:.0f} ps, protocol {budget:.0f} ps')
                if edge == 'min':
                    low, high = (0.0, budget) if direction == 'input' else (-budget, budget)
                    if not low - 0.5 <= delay <= high + 0.5:
                        problems.append(f'minimum {delay:.0f} ps outside {low:.0f} to {high:.0f} ps')
            if {edge for _, edge, _, _, _ in given} != {'min', 'max'} and given:
                problems.append('not both minimum and maximum')
            if problems:
                report.fail(f'{where}: {direction} {port} ({group}, {clock_port}): {"; ".join(sorted(set(problems)))}')
            else:
                checked[direction] += 1
    report.check(checked['input'] > 0 and checked['output'] > 0,
                 f'{where}: {checked["input"]} driven inputs at {protocol.input_delay:.0f} ps and {checked["output"]} '
                 f'strobed outputs at {protocol.output_delay:.0f} ps match their delays')


def relied_ports(protocol, directions):
    ports = set()
    for entries in (protocol.drives, protocol.strobes):
        for clock, group, text in entries:
            pattern = port_pattern(text)
            ports.update(port for port in directions if pattern.match(port))
    return ports


def compare_patterns(report, protocol, path):
    """The head of a pattern file must repeat the protocol's held values and
    clocks, its columns must be ports that the protocol drives or strobes,
    and it may expect no value on an output that the protocol does not strobe."""
    found = {'hold': {}, 'shift': {}, 'capture': {}, 'clock': set()}
    columns = {'input': {}, 'output': {}}
    expected_bits = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] in ('hold', 'shift', 'capture') and len(words) == 3:
                found[words[0]][words[1]] = int(words[2]) if words[2] in '01' else words[2]
            elif words[0] == 'clock':
                found['clock'].add(words[1])
            elif words[0] in ('input', 'output'):
                columns[words[0]][int(words[1])] = words[2]
            elif words[0] == 'measure':
                for column, bit in enumerate(words[2]):
                    if bit != 'X':
                        expected_bits[column] = expected_bits.get(column, 0) + 1
    expected = {'hold': protocol.held, 'shift': protocol.mode_values['shift'],
                'capture': protocol.mode_values['capture'], 'clock': set(protocol.clocks)}
    name = os.path.basename(path)
    for key in ('hold', 'shift', 'capture', 'clock'):
        report.check(found[key] == expected[key], f'patterns {name}: {key} lines '
                     f'{sorted(found[key].items()) if key != "clock" else sorted(found[key])}, protocol '
                     f'{sorted(expected[key].items()) if key != "clock" else sorted(expected[key])}')

    def matches(entries, port):
        return any(port_pattern(text).match(port) for text in entries)

    drives = [text for clock, group, text in protocol.drives]
    strobes = [text for clock, group, text in protocol.strobes]
    stray = [port for port in columns['input'].values() if not matches(drives + protocol.free, port)]
    report.check(not stray, f'patterns {name}: {len(columns["input"])} input columns, '
                 + (f'not driven by the protocol: {" ".join(stray[:5])}' if stray else 'each driven or free'))
    stray = [port for port in columns['output'].values() if not matches(strobes + protocol.unstrobed, port)]
    report.check(not stray, f'patterns {name}: {len(columns["output"])} output columns, '
                 + (f'unknown to the protocol: {" ".join(stray[:5])}' if stray else 'each strobed or unstrobed'))
    unstrobed = {column: port for column, port in columns['output'].items() if not matches(strobes, port)}
    relied = {port: expected_bits[column] for column, port in unstrobed.items() if expected_bits.get(column)}
    report.check(not relied, f'patterns {name}: '
                 + (f'expected values on outputs that the protocol does not strobe: '
                    + ' '.join(f'{port} ({count})' for port, count in sorted(relied.items())) if relied else
                    'no expected value on an output that the protocol does not strobe'))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--protocol', required=True)
    parser.add_argument('--level', nargs='+', action='append', required=True, metavar=('NAME', 'FILE'),
                        help='a level, its constraints (.sdc) and its netlists (.v); the first level is the tester\'s')
    parser.add_argument('--libs', nargs='+', required=True)
    parser.add_argument('--modes', nargs='+', default=list(SCAN_MODES))
    parser.add_argument('--patterns', help='a pattern file whose head must repeat the protocol')
    parser.add_argument('--sta', default='sta')
    parser.add_argument('--jobs', type=int, default=2)
    parser.add_argument('--timeout', type=int, default=900)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    protocol = Protocol(args.protocol)
    levels = []
    for name, *files in args.level:
        sdc = [path for path in files if path.endswith('.sdc')]
        netlists = [path for path in files if not path.endswith('.sdc')]
        if not sdc or not netlists:
            raise ProtocolError(f'level {name} needs constraints and netlists')
        for path in files + args.libs:
            if not os.path.exists(path):
                raise ProtocolError(f'{path} does not exist')
        levels.append((name, sdc, netlists))
    if levels[0][0] != protocol.design:
        raise ProtocolError(f'the protocol is for {protocol.design}, the first level is {levels[0][0]}')

    work = [(name, sdc, netlists, mode) for name, sdc, netlists in levels for mode in args.modes]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: read_constraints(args.sta, item[0], item[2], item[1], args.libs, item[3],
                                                              args.out, args.timeout), work))

    report = Report()
    for (name, sdc, netlists, mode), (constraints, directions) in zip(work, results):
        compare_level(report, protocol, name, mode, constraints, directions, name == protocol.design)
    if args.patterns:
        compare_patterns(report, protocol, args.patterns)
    else:
        report.lines.append('NOTE no pattern file given, so no pattern set\'s head was compared')

    text = '\n'.join(report.lines)
    verdict = 'FAIL' if report.failures else 'PASS'
    compared = sum(1 for line in report.lines if not line.startswith('NOTE'))
    summary = (f'check_protocol: {verdict}: {compared} comparisons, {report.failures} differences, '
               f'protocol {args.protocol}, modes {" ".join(args.modes)}, levels {" ".join(level[0] for level in levels)}')
    with open(os.path.join(args.out, 'report.txt'), 'w') as handle:
        handle.write(f'# generated by scripts/check_protocol.py\n{text}\n{summary}\n')
    print(text)
    print(summary)
    return 1 if report.failures else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ProtocolError, RuntimeError) as error:
        print(f'FAIL {error}')
        print('check_protocol: FAIL: not run')
        sys.exit(1)
