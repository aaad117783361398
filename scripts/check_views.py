#!/usr/bin/env python3
"""Read back the hand-off views of one level: the abstract against the
routed DEF, the netlist's ports, the GDS outline, the bumps over their
straps, and the timing views, parasitics and mode constraints in the open
timing tool (scripts/check_views.tcl)."""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'check_views.tcl')
SUPPLIES = ('VDD', 'VSS')
# a LEF or DEF coordinate is exact to the database unit, 1 nm
TOLERANCE = 0.0015


def rect_key(layer, box):
    return (layer,) + tuple(round(value, 3) for value in box)


def read_lef(path, level):
    macro = {'size': None, 'pins': {}, 'obstructions': collections.defaultdict(list)}
    inside = False
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for raw in handle:
            words = raw.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                inside = words[1] == level
                continue
            if not inside:
                continue
            if words[0] == 'SIZE':
                macro['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = {'direction': None, 'use': None, 'shapes': []}
                macro['pins'][words[1]] = pin
                section = 'pin'
            elif words[0] == 'OBS':
                section = 'obstruction'
            elif words[0] == 'DIRECTION' and section == 'pin':
                pin['direction'] = words[1]
            elif words[0] == 'USE' and section == 'pin':
                pin['use'] = words[1]
            elif words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT':
                box = tuple(float(value) for value in words[1:5])
                if section == 'pin':
                    pin['shapes'].append(rect_key(layer, box))
                elif section == 'obstruction':
                    macro['obstructions'][layer].append(box)
            elif words[0] == 'END' and len(words) > 1 and words[1] == level:
                inside = False
    if macro['size'] is None:
        raise RuntimeError(f'{path} has no macro {level}')
    return macro


def read_def(path):
    design = {'die': None, 'pins': {}, 'straps': collections.defaultdict(list), 'layers': set()}
    units = None
    section = None
    pin = None
    port = []
    net = None
    shape = re.compile(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)')
    place = re.compile(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)')
    stripe = re.compile(r'(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)')
    wire = re.compile(r'(?:ROUTED|NEW) (M\d+)')
    special = re.compile(r'(?:ROUTED|NEW) (M\d+) \d+')
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith('UNITS DISTANCE MICRONS'):
                units = int(text.split()[3])
            elif text.startswith('DIEAREA'):
                numbers = [int(value) for value in re.findall(r'-?\d+', text)]
                design['die'] = tuple(value / units for value in numbers[:4])
            elif text.startswith('PINS '):
                section = 'pins'
            elif text.startswith('SPECIALNETS '):
                section = 'special'
            elif text.startswith('NETS '):
                section = 'nets'
            elif text.startswith('END '):
                section = None
            elif section == 'pins':
                if text.startswith('- '):
                    words = text.split()
                    pin = {'direction': None, 'use': None, 'shapes': []}
                    design['pins'][words[1]] = pin
                    port = []
                    for key, value in zip(words, words[1:]):
                        if key == 'DIRECTION':
                            pin['direction'] = value
                        elif key == 'USE':
                            pin['use'] = value
                for match in shape.finditer(text):
                    port.append((match.group(1), [int(value) for value in match.groups()[1:]]))
                match = place.search(text)
                if match:
                    x, y, orientation = int(match.group(1)), int(match.group(2)), match.group(3)
                    if orientation != 'N':
                        raise RuntimeError(f'{path}: pin {next(reversed(design["pins"]))} has orientation {orientation}')
                    for layer, (x0, y0, x1, y1) in port:
                        pin['shapes'].append(rect_key(layer, ((x + x0) / units, (y + y0) / units,
                                                              (x + x1) / units, (y + y1) / units)))
                    port = []
            elif section == 'special':
                if text.startswith('- '):
                    net = text.split()[1]
                for match in special.finditer(text):
                    design['layers'].add(match.group(1))
                for match in stripe.finditer(text):
                    layer = match.group(1)
                    width = int(match.group(2)) / units
                    x0, y0 = int(match.group(3)), int(match.group(4))
                    x1 = x0 if match.group(5) == '*' else int(match.group(5))
                    y1 = y0 if match.group(6) == '*' else int(match.group(6))
                    if width == 0:
                        continue
                    if x0 == x1:
                        box = (x0 / units - width / 2, min(y0, y1) / units, x0 / units + width / 2, max(y0, y1) / units)
                    else:
                        box = (min(x0, x1) / units, y0 / units - width / 2, max(x0, x1) / units, y0 / units + width / 2)
                    design['straps'][net].append(rect_key(layer, box))
            elif section == 'nets':
                for match in wire.finditer(text):
                    design['layers'].add(match.group(1))
    if design['die'] is None or not design['pins']:
        raise RuntimeError(f'{path}: no die area or no pins read')
    return design


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    if abs(x0) < TOLERANCE:
        return 'west'
    if abs(x1 - width) < TOLERANCE:
        return 'east'
    if abs(y0) < TOLERANCE:
        return 'south'
    if abs(y1 - height) < TOLERANCE:
        return 'north'
    return None


def check_abstract(lef, design, level, results):
    width, height = lef['size']
    x0, y0, x1, y1 = design['die']
    results.check(abs(x0) < TOLERANCE and abs(y0) < TOLERANCE and abs(x1 - width) < TOLERANCE
                  and abs(y1 - height) < TOLERANCE,
                  f'outline {width} x {height} um against the DEF die {x1 - x0:g} x {y1 - y0:g} um')

    signals = {name: pin for name, pin in design['pins'].items() if pin['use'] not in ('POWER', 'GROUND')}
    abstract = {name: pin for name, pin in lef['pins'].items() if pin['use'] not in ('POWER', 'GROUND')}
    missing = sorted(set(signals) - set(abstract))
    extra = sorted(set(abstract) - set(signals))
    results.check(not missing and not extra, f'{len(abstract)} signal pins in the abstract, {len(signals)} in the DEF'
                  + (f'; missing from the abstract: {" ".join(missing[:8])}' if missing else '')
                  + (f'; not in the DEF: {" ".join(extra[:8])}' if extra else ''))
    moved = [name for name in signals if name in abstract
             and (sorted(abstract[name]['shapes']) != sorted(signals[name]['shapes'])
                  or abstract[name]['direction'] != signals[name]['direction'])]
    results.check(not moved, f'{len(signals) - len(moved)} signal pins with the DEF\'s direction, layer and shape'
                  + (f'; differing: {" ".join(moved[:8])}' if moved else ''))

    sides = collections.Counter()
    off_edge = []
    for name, pin in abstract.items():
        for layer, *box in pin['shapes']:
            side = edge_of(box, width, height)
            if side is None:
                off_edge.append(name)
            else:
                sides[(side, layer)] += 1
    results.check(not off_edge, 'every signal pin on the outline'
                  + (f'; inside it: {" ".join(off_edge[:8])}' if off_edge else ''))
    results.table('pins by edge and layer', sorted(sides.items()))

    for net in SUPPLIES:
        shapes = sorted(lef['pins'].get(net, {}).get('shapes', []))
        pins = sorted(design['pins'].get(net, {}).get('shapes', []))
        layers = sorted({shape[0] for shape in pins})
        straps = sorted(strap for strap in design['straps'][net] if strap[0] in layers)
        results.check(bool(shapes) and shapes == pins,
                      f'{net}: {len(shapes)} pin shapes on {" ".join(sorted({s[0] for s in shapes})) or "no layer"}, '
                      f'{len(pins)} in the DEF')
        results.check(bool(shapes) and set(shapes) <= set(straps),
                      f'{net}: every pin shape is a strap of the DEF\'s power grid on {" ".join(layers) or "no layer"}'
                      f' ({len(straps)} straps)')

    unblocked = []
    for layer in sorted(design['layers']):
        boxes = lef['obstructions'].get(layer, [])
        if not any(box[0] <= TOLERANCE and box[1] <= TOLERANCE and box[2] >= width - TOLERANCE
                   and box[3] >= height - TOLERANCE for box in boxes):
            unblocked.append(layer)
    results.check(not unblocked, f'obstructions over the whole outline on every layer that the DEF uses '
                  f'({" ".join(sorted(design["layers"]))})'
                  + (f'; open: {" ".join(unblocked)}' if unblocked else ''))


def read_ports(path, level):
    ports = {}
    inside = False
    declaration = re.compile(r'^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);')
    with open(path) as handle:
        for line in handle:
            if re.match(rf'\s*module\s+{re.escape(level)}\b', line):
                inside = True
                continue
            if not inside:
                continue
            match = declaration.match(line)
            if not match:
                if ports and re.match(r'\s*(endmodule|wire|assign|\w+\s+\S+\s*\()', line):
                    break
                continue
            kind, high, low, names = match.groups()
            for name in (name.strip() for name in names.split(',')):
                if high is None:
                    ports[name] = kind
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f'{name}[{bit}]'] = kind
    if not ports:
        raise RuntimeError(f'{path}: no ports of module {level}')
    return ports


def check_netlist(path, level, design, results):
    ports = read_ports(path, level)
    signals = {name for name, pin in design['pins'].items() if pin['use'] not in ('POWER', 'GROUND')}
    directions = {'INPUT': 'input', 'OUTPUT': 'output', 'INOUT': 'inout'}
    wrong = sorted(name for name in signals if ports.get(name) != directions.get(design['pins'][name]['direction']))
    extra = sorted(set(ports) - signals)
    results.check(not wrong and not extra, f'netlist: module {level} with {len(ports)} ports, the DEF\'s signal pins'
                  + (f'; missing or turned: {" ".join(wrong[:8])}' if wrong else '')
                  + (f'; not in the DEF: {" ".join(extra[:8])}' if extra else ''))
    return ports


def check_gds(path, level, design, blocks, results):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    top = [cell for cell in layout.top_cells()]
    names = [cell.name for cell in top]
    results.check(names == [level], f'GDS: top cell {" ".join(names)}')
    if names != [level]:
        return
    box = top[0].dbbox()
    x0, y0, x1, y1 = design['die']
    results.check(box.left >= x0 - TOLERANCE and box.bottom >= y0 - TOLERANCE and box.right <= x1 + TOLERANCE
                  and box.top <= y1 + TOLERANCE,
                  f'GDS: drawn extent {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} um within the die')
    for name, count in blocks:
        cell = layout.cell(name)
        placed = 0
        if cell is not None:
            placed = sum(1 for instance in top[0].each_inst() if instance.cell.name == name)
        shapes = 0
        if cell is not None:
            for index in layout.layer_indexes():
                shapes += cell.shapes(index).size()
        results.check(placed == count and shapes > 0,
                      f'GDS: {placed} placements of {name} (expected {count}), its own cell with {shapes} shapes')


def check_bumps(path, lef, pad, results):
    straps = collections.defaultdict(list)
    for net in SUPPLIES:
        for layer, x0, y0, x1, y1 in lef['pins'].get(net, {}).get('shapes', []):
            straps[net].append((x0, y0, x1, y1))
    bumps = 0
    lost = []
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ['net', 'x_um', 'y_um']:
            raise RuntimeError(f'{path}: unexpected header {header}')
        for line in handle:
            net, x, y = line.split()
            x, y = float(x), float(y)
            bumps += 1
            under = [box for box in straps[net]
                     if abs((box[0] + box[2]) / 2 - x) <= pad / 2 and box[1] <= y <= box[3]]
            if len(under) < 2:
                lost.append(f'{net}@{x:g},{y:g}')
    results.check(bumps > 0 and not lost, f'bumps: {bumps}, each over at least two supply pin straps of its net'
                  + f' under its {pad:g} um pad' + (f'; short of straps: {" ".join(lost[:8])}' if lost else ''))


def run_timer(sta, environment, log, timeout):
    with open(log, 'w') as handle:
        try:
            return subprocess.run([sta, '-no_splash', '-exit', '-threads', '1', SCRIPT], stdout=handle,
                                  stderr=subprocess.STDOUT, env=environment, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def read_figures(path):
    figures = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2:
                    figures[words[0]] = words[1]
    return figures


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def write_wrapper(path, level, ports):
    names = sorted({re.sub(r'\[\d+\]$', '', name) for name in ports})
    widths = collections.defaultdict(list)
    for name, kind in ports.items():
        match = re.match(r'(.*)\[(\d+)\]$', name)
        if match:
            widths[match.group(1)].append(int(match.group(2)))
    with open(path, 'w') as handle:
        handle.write(f'// written by scripts/check_views.py\nmodule {level}_wrapper ({", ".join(names)});\n')
        for name in names:
            kind = ports.get(name) or ports[f'{name}[{widths[name][0]}]']
            bits = f'[{max(widths[name])}:{min(widths[name])}] ' if widths[name] else ''
            handle.write(f'  {kind} {bits}{name};\n')
        connections = ', '.join(f'.{name}({name})' for name in names)
        handle.write(f'  {level} u_{level} ({connections});\nendmodule\n')


class Results:
    def __init__(self, level, report):
        self.level = level
        self.failures = 0
        self.report = open(report, 'w')

    def write(self, text):
        print(text)
        self.report.write(text + '\n')

    def check(self, passed, text):
        self.write(f'{"PASS" if passed else "FAIL"}  {self.level}: {text}')
        if not passed:
            self.failures += 1

    def table(self, title, rows):
        self.write(f'      {self.level}: {title}: ' + ', '.join(f'{side} {layer} {count}' for (side, layer), count in rows))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', required=True)
    parser.add_argument('--def', dest='def_path', required=True, help='the routed DEF that the views come from')
    parser.add_argument('--lef')
    parser.add_argument('--netlist')
    parser.add_argument('--gds')
    parser.add_argument('--block', nargs=2, action='append', default=[], metavar=('CELL', 'COUNT'),
                        help='a hardened block that the GDS must hold, merged, COUNT times')
    parser.add_argument('--bumps')
    parser.add_argument('--bump-pad', type=float, default=16.0)
    parser.add_argument('--model', nargs=2, action='append', default=[], metavar=('CORNER', 'LIB'))
    parser.add_argument('--spef', nargs=2, action='append', default=[], metavar=('CORNER', 'SPEF'))
    parser.add_argument('--libs', nargs='+', action='append', default=[], metavar=('CORNER', 'LIB'),
                        help='a corner and the libraries that the netlist needs; repeat for each corner')
    parser.add_argument('--sdc', nargs=2, action='append', default=[], metavar=('MODE', 'SDC'))
    parser.add_argument('--view-sdc', help='the constraints that the timing views were written from')
    parser.add_argument('--clock', nargs=2, action='append', default=[], metavar=('PORT', 'PERIOD_PS'))
    parser.add_argument('--sta', default='sta')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--timeout', type=int, default=1200)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    results = Results(args.level, os.path.join(args.out, 'check_views.txt'))
    inputs = [args.def_path, args.lef, args.netlist, args.gds, args.bumps, args.view_sdc]
    inputs += [path for _, path in args.model + args.spef + args.sdc]
    inputs += [path for corner in args.libs for path in corner[1:]]
    missing = [path for path in inputs if path and not os.path.exists(path)]
    if missing:
        for path in missing:
            results.check(False, f'cannot run: {path} does not exist')
        results.write(f'check_views {args.level}: FAIL: not run')
        return 1

    design = read_def(args.def_path)
    lef = None
    if args.lef:
        lef = read_lef(args.lef, args.level)
        check_abstract(lef, design, args.level, results)
    ports = None
    if args.netlist:
        ports = check_netlist(args.netlist, args.level, design, results)
    if args.gds:
        check_gds(args.gds, args.level, design, [(name, int(count)) for name, count in args.block], results)
    if args.bumps:
        if lef is None:
            raise RuntimeError('the bumps are checked against the abstract: give --lef')
        check_bumps(args.bumps, lef, args.bump_pad, results)
    if args.view_sdc:
        with open(args.view_sdc) as handle:
            drivers = sum(1 for line in handle if line.lstrip().startswith('set_driving_cell'))
        results.check(drivers == 0, f'the constraints of the timing views set {drivers} driving cells')

    # the timing tool's sessions, side by side
    corner_libs = {corner[0]: corner[1:] for corner in args.libs}
    jobs = []
    if args.model:
        if ports is None:
            raise RuntimeError('the timing views are checked through a wrapper of the netlist\'s ports: give --netlist')
        wrapper = os.path.join(args.out, f'{args.level}_wrapper.v')
        write_wrapper(wrapper, args.level, ports)
        clocks = ' '.join(f'{port} {period}' for port, period in args.clock)
        for corner, lib in args.model:
            pins = os.path.abspath(os.path.join(args.out, f'model_{corner}.pins'))
            jobs.append(('model', corner, dict(VIEW_LIBS=os.path.abspath(lib), VIEW_WRAPPER=os.path.abspath(wrapper),
                                               VIEW_CLOCKS=clocks, VIEW_PINS=pins)))
    for corner, spef in args.spef:
        if corner not in corner_libs or not args.netlist:
            raise RuntimeError(f'parasitics of {corner} need --netlist and --libs {corner}')
        jobs.append(('parasitics', corner, dict(VIEW_LIBS=' '.join(os.path.abspath(lib) for lib in corner_libs[corner]),
                                                VIEW_NETLIST=os.path.abspath(args.netlist),
                                                VIEW_SPEF=os.path.abspath(spef))))
    for mode, sdc in args.sdc:
        if 'SS' not in corner_libs or not args.netlist:
            raise RuntimeError('constraints are read on the netlist with the SS libraries: give --netlist and --libs SS')
        jobs.append(('constraints', mode, dict(VIEW_LIBS=' '.join(os.path.abspath(lib) for lib in corner_libs['SS']),
                                               VIEW_NETLIST=os.path.abspath(args.netlist),
                                               VIEW_SDC=os.path.abspath(sdc))))

    def run(job):
        step, name, extra = job
        report = os.path.join(args.out, f'{step}_{name}.txt')
        log = os.path.join(args.out, f'{step}_{name}.log')
        if os.path.exists(report):
            os.remove(report)
        environment = dict(os.environ, VIEW_STEP=step, VIEW_LEVEL=args.level, VIEW_REPORT=os.path.abspath(report),
                           **extra)
        status = run_timer(args.sta, environment, log, args.timeout)
        return step, name, status, read_figures(report), log

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        outcomes = list(pool.map(run, jobs))

    models = {}
    for step, name, status, figures, log in outcomes:
        if status != 0 or not figures:
            results.check(False, f'{step} {name}: the timing tool stopped (exit {status}), log {log}')
            continue
        if step == 'model':
            pins = {}
            with open(os.path.join(args.out, f'model_{name}.pins')) as handle:
                for line in handle:
                    pin, direction = line.split()
                    pins[pin] = direction
            differing = sorted(pin for pin in set(pins) | set(ports) if pins.get(pin) != ports.get(pin))
            results.check(figures.get('cells') == '1' and not differing,
                          f'Liberty {name}: read and linked, {figures.get("cells")} cell with {len(pins)} pins, '
                          f'the netlist\'s ports and directions'
                          + (f'; differing: {" ".join(differing[:8])}' if differing else ''))
            results.write(f'      {args.level}: Liberty {name}: setup {figures.get("setup_ps")} ps, '
                          f'hold {figures.get("hold_ps")} ps, worst output {figures.get("output_setup_ps")} ps at '
                          f'{figures.get("output_endpoint")}, every port against clk with nothing outside')
            models[name] = number(figures.get('output_setup_ps'))
        elif step == 'parasitics':
            unannotated = int(figures.get('unannotated', -1))
            dangling = int(figures.get('dangling', -1))
            results.check(unannotated >= 0 and unannotated == dangling,
                          f'SPEF {name}: {figures.get("nets")} nets, {unannotated} drivers without parasitics, '
                          f'{dangling} of them with no load')
        else:
            with open(log) as handle:
                text = handle.read()
            inside = text.split('check_views: constraints begin', 1)[-1].split('check_views: constraints end', 1)[0]
            complaints = [line for line in inside.splitlines() if re.match(r'\s*(Warning|Error)', line)]
            read = 'check_views: constraints end' in text
            results.check(read and not complaints and number(figures.get('clocks')) not in (None, 0),
                          f'SDC {name}: read on the netlist with {len(complaints)} warnings, {figures.get("clocks")} clocks, '
                          f'setup {figures.get("setup_ps")} ps, hold {figures.get("hold_ps")} ps without parasitics'
                          + (f'; first: {complaints[0].strip()}' if complaints else ''))

    # the fast view must not carry the slow corner's clock to output
    order = [corner for corner in ('SS', 'TT', 'FF') if corner in models]
    if len(order) > 1:
        values = [models[corner] for corner in order]
        rising = all(value is not None for value in values) and all(a < b for a, b in zip(values, values[1:]))
        results.check(rising, 'output slack grows from ' + ' to '.join(order) + ': '
                      + ', '.join(f'{corner} {models[corner]} ps' for corner in order))

    results.write(f'check_views {args.level}: {"FAIL" if results.failures else "PASS"}'
                  + (f', {results.failures} checks failed' if results.failures else ''))
    return 1 if results.failures else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, RuntimeError, KeyError, ValueError, IndexError) as error:
        print(f'FAIL {error}')
        print('check_views: FAIL: not run')
        sys.exit(1)
