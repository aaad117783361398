#!/usr/bin/env python3
"""Hold a placed partition (DEF) and the flow's settings to the floorplan and
scan targets of the specification, sections Floorplan and Test."""

import argparse
import fnmatch
import re
import sys

# the specification's targets for the partition
TARGETS = {
    'utilization': 0.52,
    'aspect_ratio': 1.3,
    'min_routing_layer': 'M2',
    'max_routing_layer': 'M6',
    'grid_layers': ['M1', 'M2', 'M5', 'M6'],
    'grid_pin_layer': 'M6',
    'scan_chains': 8,
    'scan_max_length': 1200,
    'scan_balance': 0.05,
}
# how far a placed design may stray from the planned utilization and aspect
UTILIZATION_TOLERANCE = 0.04
ASPECT_TOLERANCE = 0.05
# the narrowest logic channel that a bank's pin edge may face, in um
MIN_CHANNEL = 30.0
LAYER_ORDER = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9', 'Pad']


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*set\s+(\w+)\s+(.*?)\s*$', line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith('{') and value.endswith('}'):
                value = value[1:-1].split()
            else:
                try:
                    value = float(value)
                except ValueError:
                    pass
            settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r'^MACRO\s+(\S+)(.*?)^END\s+\1', text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
            kind = re.search(r'CLASS\s+(\w+)', body)
            pins = {}
            for pin in re.finditer(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1', body, re.S | re.M):
                direction = re.search(r'DIRECTION\s+(\w+)', pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else 'INOUT'
            masters[macro.group(1)] = {
                'width': float(size.group(1)),
                'height': float(size.group(2)),
                'class': kind.group(1) if kind else '',
                'pins': pins,
            }
    return masters


def unescape(name):
    return name.replace('\\', '')


def section(text, name):
    match = re.search(r'^%s\b[^;]*;(.*?)^END %s' % (name, name), text, re.S | re.M)
    return match.group(1) if match else ''


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text)
    scale = float(units.group(1)) if units else 1000.0
    die = re.search(r'DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
    design['die'] = [int(value) / scale for value in die.groups()]

    rows = []
    for row in re.finditer(r'^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)', text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        rows.append((int(x) / scale, int(y) / scale, (int(x) + int(count_x) * int(step_x)) / scale, int(count_y), int(step_y) / scale))
    design['rows'] = rows

    components = {}
    for statement in section(text, 'COMPONENTS').split(';'):
        match = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?', statement, re.S)
        if not match:
            continue
        name, master, status, x, y, orient = match.groups()
        components[unescape(name)] = {
            'master': master,
            'status': status,
            'x': int(x) / scale if x else None,
            'y': int(y) / scale if y else None,
            'orient': orient,
        }
    design['components'] = components

    pins = {}
    for statement in section(text, 'PINS').split(';'):
        match = re.search(r'-\s+(\S+)\s+\+\s+NET\s+(\S+)', statement)
        if not match:
            continue
        layers = re.findall(r'\+\s+LAYER\s+(\S+)', statement)
        places = re.findall(r'\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', statement)
        use = re.search(r'\+\s+USE\s+(\w+)', statement)
        pins[unescape(match.group(1))] = {
            'net': unescape(match.group(2)),
            'layers': layers,
            'places': [(int(x) / scale, int(y) / scale) for x, y in places],
            'use': use.group(1) if use else 'SIGNAL',
        }
    design['pins'] = pins

    nets = {}
    routed_layers = set()
    for statement in section(text, 'NETS').split(';'):
        match = re.search(r'-\s+(\S+)', statement)
        if not match:
            continue
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', statement.split('+')[0])]
        nets[unescape(match.group(1))] = [(inst, pin) for inst, pin in connections if not re.match(r'^-?\d+$', inst) and inst != '*']
        routed_layers.update(re.findall(r'(?:ROUTED|NEW)\s+(\S+)', statement))
    design['nets'] = nets
    design['routed_layers'] = routed_layers

    special_layers = set()
    for statement in section(text, 'SPECIALNETS').split(';'):
        # straps and rails; a via's entry has width 0, and the patches that
        # pad a via stack to the layer's least area are marked DRCFILL
        for layer, width, shape in re.findall(r'(?:ROUTED|NEW)\s+(M\d|Pad)\s+(\d+)(?:\s+\+\s+SHAPE\s+(\w+))?', statement):
            if int(width) > 0 and shape != 'DRCFILL':
                special_layers.add(layer)
        special_layers.update(re.findall(r'\+\s+RECT\s+(M\d|Pad)\b', statement))
    design['special_layers'] = special_layers
    return design


def box(component, masters):
    master = masters[component['master']]
    width, height = master['width'], master['height']
    if component['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (component['x'], component['y'], component['x'] + width, component['y'] + height)


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


class Checker:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, passed, message):
        self.lines.append(('pass ' if passed else 'FAIL ') + message)
        if not passed:
            self.failures += 1


def check_settings(settings, check):
    for key in ('utilization', 'aspect_ratio', 'min_routing_layer', 'max_routing_layer', 'grid_layers', 'grid_pin_layer',
                'scan_chains', 'scan_max_length', 'scan_balance'):
        value = settings.get(key)
        target = TARGETS[key]
        if isinstance(target, float) and isinstance(value, float):
            passed = abs(value - target) < 1e-9
        else:
            passed = value == target
        check.check(passed, f'setting {key} is {value}, the target is {target}')
    check.check(settings.get('scan_chains', 0) <= 32, 'the partition has no more chains than the tester has channels (32)')


def check_floorplan(design, masters, settings, check):
    rows = design['rows']
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] + row[3] * row[4] for row in rows)) if rows else None
    check.check(core is not None, 'the DEF has placement rows')
    if core is None:
        return
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    core_area = core_width * core_height

    components = design['components']
    unknown = sorted({item['master'] for item in components.values() if item['master'] not in masters})
    check.check(not unknown, 'every master has a LEF' + (f' (missing: {", ".join(unknown[:5])})' if unknown else ''))
    if unknown:
        return
    macros = {name: item for name, item in components.items() if masters[item['master']]['class'] == 'BLOCK'}
    cells = {name: item for name, item in components.items() if name not in macros}
    cell_area = sum(masters[item['master']]['width'] * masters[item['master']]['height'] for item in cells.values())
    macro_area = sum(masters[item['master']]['width'] * masters[item['master']]['height'] for item in macros.values())

    utilization = (cell_area + macro_area) / core_area
    check.check(abs(utilization - TARGETS['utilization']) <= UTILIZATION_TOLERANCE,
                f'utilization {utilization:.3f} (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2), '
                f'target {TARGETS["utilization"]} within {UTILIZATION_TOLERANCE}')
    aspect = core_height / core_width
    check.check(abs(aspect / TARGETS['aspect_ratio'] - 1) <= ASPECT_TOLERANCE,
                f'core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f} (height over width), target {TARGETS["aspect_ratio"]} within {ASPECT_TOLERANCE:.0%}')

    unplaced = [name for name, item in components.items() if item['status'] == 'UNPLACED' or item['x'] is None]
    check.check(not unplaced, f'every instance is placed ({len(unplaced)} are not)')
    if unplaced:
        return

    # banks: count, fixed, upright, columns of two, pin edge facing a channel
    bank_master = settings.get('bank_master')
    banks = {name: item for name, item in macros.items() if item['master'] == bank_master}
    columns = int(settings.get('bank_columns', 4))
    check.check(len(banks) == 2 * columns, f'{len(banks)} banks of {bank_master}, planned {2 * columns}')
    boxes = {name: box(item, masters) for name, item in macros.items()}
    for name, item in sorted(banks.items()):
        check.check(item['status'] in ('FIXED', 'FIRM', 'COVER'), f'bank {name} is fixed ({item["status"]})')
        check.check(item['orient'] in ('N', 'FN'), f'bank {name} stands upright with its pins on a long side ({item["orient"]})')
        left, bottom, right, top = boxes[name]
        inside = core[0] - 1e-6 <= left and right <= core[2] + 1e-6 and core[1] - 1e-6 <= bottom and top <= core[3] + 1e-6
        check.check(inside, f'bank {name} lies in the core')
        # the LEF's pins are on the west edge in N; FN mirrors them east
        if item['orient'] == 'N':
            edge, direction = left, -1
        else:
            edge, direction = right, 1
        free = core[2] - edge if direction > 0 else edge - core[0]
        for other, other_box in boxes.items():
            if other == name or other_box[3] <= bottom + 1e-6 or other_box[1] >= top - 1e-6:
                continue
            if direction > 0 and other_box[0] >= edge - 1e-6:
                free = min(free, other_box[0] - edge)
            if direction < 0 and other_box[2] <= edge + 1e-6:
                free = min(free, edge - other_box[2])
        check.check(free >= MIN_CHANNEL, f'bank {name} faces a channel of {free:.1f} um with its pins (at least {MIN_CHANNEL})')
    column_edges = sorted({round(boxes[name][0], 3) for name in banks})
    check.check(len(column_edges) == columns, f'banks stand in {len(column_edges)} columns, planned {columns}')
    for first in boxes:
        for second in boxes:
            if first < second:
                check.check(not overlaps(boxes[first], boxes[second]), f'macros {first} and {second} do not overlap')

    # keep-outs: no cell within the halo of a bank
    halo = float(settings.get('bank_halo', 0))
    intruders = []
    for name, item in cells.items():
        cell_box = box(item, masters)
        for macro_box in boxes.values():
            zone = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
            if overlaps(cell_box, zone):
                intruders.append(name)
                break
    check.check(not intruders, f'no cell lies within {halo} um of a bank' + (f' ({len(intruders)} do, such as {intruders[0]})' if intruders else ''))

    # pin sides
    die = design['die']
    north = settings.get('north_pins', [])
    south = settings.get('south_pins', [])
    wrong = []
    for name, pin in design['pins'].items():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in north):
            side, wanted = 'north', die[3]
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in south):
            side, wanted = 'south', die[1]
        else:
            wrong.append(f'{name} (no side planned)')
            continue
        if not pin['places'] or abs(pin['places'][0][1] - wanted) > 1.0:
            wrong.append(f'{name} (not on the {side} edge)')
    check.check(not wrong, 'feed pins north, readout, BIST, configuration and test pins south' + (f': {len(wrong)} misplaced, such as {", ".join(wrong[:3])}' if wrong else ''))

    # routing layers
    low = LAYER_ORDER.index(TARGETS['min_routing_layer'])
    high = LAYER_ORDER.index(TARGETS['max_routing_layer'])
    signal_layers = {layer for pin in design['pins'].values() if pin['use'] not in ('POWER', 'GROUND') for layer in pin['layers']}
    signal_layers |= {layer for layer in design['routed_layers'] if layer in LAYER_ORDER}
    outside = sorted(layer for layer in signal_layers if not low <= LAYER_ORDER.index(layer) <= high)
    check.check(not outside, f'signal pins and wires on {TARGETS["min_routing_layer"]} to {TARGETS["max_routing_layer"]}' + (f' (also on {", ".join(outside)})' if outside else ''))
    grid = sorted(design['special_layers'])
    check.check(grid == sorted(TARGETS['grid_layers']), f'power grid on {", ".join(grid) or "no layer"}, planned {", ".join(TARGETS["grid_layers"])}')
    supply_layers = sorted({layer for pin in design['pins'].values() if pin['use'] in ('POWER', 'GROUND') for layer in pin['layers']})
    check.check(supply_layers == [TARGETS['grid_pin_layer']], f'supply pins on {", ".join(supply_layers) or "no layer"}, planned {TARGETS["grid_pin_layer"]}')


def check_chains(design, masters, settings, check):
    components = design['components']
    pin_net = {}
    for net, connections in design['nets'].items():
        for connection in connections:
            pin_net[connection] = net

    def is_input(inst, pin):
        if inst == 'PIN':
            return False
        return masters[components[inst]['master']]['pins'].get(pin) == 'INPUT'

    def is_scan_flop(inst):
        return inst in components and components[inst]['master'].startswith('SDFH')

    def is_repeater(inst):
        if inst not in components:
            return False
        directions = [direction for pin, direction in masters[components[inst]['master']]['pins'].items() if pin not in ('VDD', 'VSS')]
        return sorted(directions) == ['INPUT', 'OUTPUT']

    def follow(net, seen):
        """Scan inputs and scan-out ports reached from a net through buffers and inverters."""
        reached = []
        for inst, pin in design['nets'].get(net, []):
            if inst == 'PIN':
                if pin.startswith('scan_out'):
                    reached.append(('port', pin))
                continue
            if not is_input(inst, pin):
                continue
            if is_scan_flop(inst) and pin == 'SI':
                reached.append(('flop', inst))
            elif is_repeater(inst) and inst not in seen:
                seen.add(inst)
                for out_pin, direction in masters[components[inst]['master']]['pins'].items():
                    if direction == 'OUTPUT' and (inst, out_pin) in pin_net:
                        reached += follow(pin_net[(inst, out_pin)], seen)
        return reached

    count = int(settings.get('scan_chains', 0))
    sync_first = settings.get('sync_first_stages', [])
    lengths = []
    chained = set()
    for chain in range(count):
        port = f'scan_in[{chain}]'
        net = design['pins'].get(port, {}).get('net')
        members = []
        error = None
        reached = follow(net, set()) if net else []
        while True:
            if len(reached) != 1:
                error = f'branches to {len(reached)} places' if reached else 'ends before a scan output'
                break
            kind, name = reached[0]
            if kind == 'port':
                if name != f'scan_out[{chain}]':
                    error = f'ends on {name}'
                break
            if name in chained or name in members:
                error = f'passes {name} twice'
                break
            members.append(name)
            out = pin_net.get((name, 'QN'))
            reached = follow(out, set()) if out else []
        chained.update(members)
        lengths.append(len(members))
        check.check(error is None, f'chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] through {len(members)} flops' + (f', but {error}' if error else ''))
        if members:
            last = members[-1]
            check.check(not any(fnmatch.fnmatchcase(last, pattern) for pattern in sync_first),
                        f'chain {chain} ends on {last}, no synchronizer first stage')
    flops = [name for name in components if is_scan_flop(name)]
    missing = [name for name in flops if name not in chained]
    check.check(not missing, f'all {len(flops)} scan flops are on a chain' + (f' ({len(missing)} are not, such as {missing[0]})' if missing else ''))
    if lengths and max(lengths):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check.check(spread <= TARGETS['scan_balance'], f'chain lengths {min(lengths)} to {max(lengths)} differ by {spread:.1%}, at most {TARGETS["scan_balance"]:.0%}')
        check.check(max(lengths) <= TARGETS['scan_max_length'], f'longest chain {max(lengths)} flops, at most {TARGETS["scan_max_length"]}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--config', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--report')
    args = parser.parse_args()

    settings = read_settings(args.config)
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    check = Checker()
    check_settings(settings, check)
    check_floorplan(design, masters, settings, check)
    check_chains(design, masters, settings, check)

    verdict = f'{check.failures} failures' if check.failures else 'all targets met'
    text = '\n'.join(check.lines + [f'check_floorplan: {args.def_file}: {verdict}']) + '\n'
    if args.report:
        with open(args.report, 'w') as handle:
            handle.write(text)
    sys.stdout.write('\n'.join(line for line in text.splitlines() if not line.startswith('pass ')) + '\n')
    return 1 if check.failures else 0


if __name__ == '__main__':
    sys.exit(main())
