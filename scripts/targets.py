#!/usr/bin/env python3
"""The specification's targets that sign-off does not measure, read from the
placed or final layouts, the netlists, the MBIST and latency runs and the
flat timing's clock report. One line a target; any miss or unreadable
figure fails."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Design, read_kit_pins, read_model_pins, read_netlists  # noqa: E402
from scan_chains import trace  # noqa: E402
from simulation import simulate  # noqa: E402

# the specification's targets (sections Targets, Floorplan, Scan, Sizes and
# margins); "about" in the outline is read as the tolerances below
SLVT_SHARE = 0.35
CHAINS = 32
CHAIN_LENGTH = 1200
CHAIN_BALANCE = 0.05
BIST_CYCLES = 20000
PARTITION_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.04
PARTITION_ASPECT = 1.3
TOP_ASPECT = 2.5
ASPECT_TOLERANCE = 0.05
CHANNEL_UM = 12.0
LATENCY_CYCLES = 12
# port registers sit within 30 ps of their level's mean arrival (section
# Boundary budgets), so the levels' means and the two core clocks' means at
# the top must agree to that window for the boundary budgets to hold
CLOCK_BALANCE_PS = 30.0
PHYSICAL_ONLY = re.compile(r'^(TAPCELL|FILLER|DECAP)')
# filler and decap cells fill the free rows of a final layout
FILL = re.compile(r'^(FILLER|DECAP)')


class Table:
    def __init__(self):
        self.failures = 0

    def line(self, name, limit, figure, passed):
        verdict = 'PASS' if passed else 'FAIL'
        self.failures += not passed
        print(f'{verdict}  {name:52s} limit {limit:22s} figure {figure}')

    def unread(self, name, limit, reason):
        self.line(name, limit, f'cannot be read: {reason}', False)

    def note(self, text):
        print(f'note  {text}')


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'^MACRO\s+(\S+)(.*?)^END\s+\1', text, re.S | re.M):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', match.group(2))
            kind = re.search(r'CLASS\s+(\w+)', match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else '')
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text)
    scale = float(units.group(1)) if units else 1000.0
    die = re.search(r'DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
    rows = [(int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale)
            for x, y, count, step in re.findall(r'^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)', text, re.M)]
    body = re.search(r'^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS', text, re.S | re.M)
    components = []
    for name, master, x, y, orient in re.findall(
            r'-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)', body.group(1) if body else ''):
        components.append((name.replace('\\', ''), master, int(x) / scale, int(y) / scale, orient))
    return {'die': [int(value) / scale for value in die.groups()] if die else None, 'rows': rows,
            'components': components, 'count': len(re.findall(r'^\s*-\s', body.group(1), re.M)) if body else 0}


def floorplan(table, level, layout, sizes, utilization_target, aspect_target, tall):
    die = layout['die']
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = height / width if tall else width / height
    table.line(f'{level}: aspect ratio ({"height to width" if tall else "width to height"})',
               f'{aspect_target} +- {ASPECT_TOLERANCE:.0%}', f'{aspect:.3f} ({width:.1f} x {height:.1f} um)',
               abs(aspect / aspect_target - 1) <= ASPECT_TOLERANCE)
    heights = sorted({row[1] for row in layout['rows']})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:])) if len(heights) > 1 else 0.27
    core = (min(row[0] for row in layout['rows']), min(row[1] for row in layout['rows']),
            max(row[2] for row in layout['rows']), max(row[1] for row in layout['rows']) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    unknown = sorted({master for _, master, *_ in layout['components'] if master not in sizes})
    if unknown:
        table.unread(f'{level}: utilization', '', f'no LEF for {", ".join(unknown[:3])}')
        return
    used = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in layout['components'] if not FILL.match(master))
    utilization = used / core_area
    figure = f'{utilization:.1%} ({used:.0f} of {core_area:.0f} um2 of core)'
    if utilization_target is None:
        table.note(f'{level}: utilization {figure}, no target in the specification')
    else:
        table.line(f'{level}: utilization', f'{utilization_target:.0%} +- {UTILIZATION_TOLERANCE:.0%}', figure,
                   abs(utilization - utilization_target) <= UTILIZATION_TOLERANCE)


def slvt(layout, sizes):
    counts = {'R': 0, 'L': 0, 'SL': 0}
    for _, master, *_ in layout['components']:
        match = re.search(r'_ASAP7_75t_(R|L|SL)$', master)
        if match and not PHYSICAL_ONLY.match(master):
            counts[match.group(1)] += 1
    return counts


def channels(layout, sizes, partition):
    """Gaps between neighbouring partitions that face each other across a channel."""
    boxes = []
    for name, master, x, y, orient in layout['components']:
        if master == partition:
            width, height, _ = sizes[master]
            if orient in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            boxes.append((x, y, x + width, y + height, name))
    gaps = []
    for box in boxes:
        east = [other for other in boxes if other[0] >= box[2] - 1e-6 and other[1] < box[3] and box[1] < other[3]]
        if east:
            nearest = min(east, key=lambda other: other[0])
            gaps.append((nearest[0] - box[2], box[4], nearest[4]))
    return gaps


def clock_balance(table, folder, top, corners, netlist_time):
    """Means of clock arrival by level, from the flat timing of the final views."""
    needed = (f'{folder}/clock_arrival_func_CORNER.rpt, which make flat-timing writes from the final '
              'netlists and parasitics of both levels')
    for corner in corners:
        path = os.path.join(folder, f'clock_arrival_func_{corner}.rpt')
        name_core = f'clock: levels against the top, clk, {corner}'
        name_control = f'clock: ctl_clk against clk at the top, {corner}'
        limit = f'<= {CLOCK_BALANCE_PS:.0f} ps apart'
        if not os.path.exists(path):
            table.unread(name_core, limit, f'no report, needs {needed}')
            table.unread(name_control, limit, 'no report, as above')
            continue
        if os.path.getmtime(path) < netlist_time:
            table.unread(name_core, limit, f'{path} is older than the netlists')
            table.unread(name_control, limit, f'{path} is older than the netlists')
            continue
        means = {}
        with open(path) as handle:
            for line in handle:
                match = re.match(r'clock (\S+) level (\S+) registers (\d+) mean_ps (\S+) min_ps (\S+) max_ps (\S+)', line)
                if match:
                    means[(match.group(1), match.group(2))] = (float(match.group(4)), float(match.group(5)), float(match.group(6)))
        base = means.get(('clk', top))
        levels = {level: value for (clock, level), value in means.items() if clock == 'clk' and level != top}
        if base is None or not levels:
            table.unread(name_core, limit, f'{path} lacks clk at the top or in the partitions')
        else:
            worst = max(levels, key=lambda level: abs(levels[level][0] - base[0]))
            spread = abs(levels[worst][0] - base[0])
            table.line(name_core, limit, f'{spread:.1f} ps ({worst} mean {levels[worst][0]:.1f} ps, top mean '
                       f'{base[0]:.1f} ps, insertion {min(value[1] for value in means.values()):.1f} to '
                       f'{max(value[2] for value in means.values()):.1f} ps)', spread <= CLOCK_BALANCE_PS)
        control = means.get(('ctl_clk', top))
        if base is None or control is None:
            table.unread(name_control, limit, f'{path} lacks ctl_clk or clk at the top')
        else:
            spread = abs(control[0] - base[0])
            table.line(name_control, limit, f'{spread:.1f} ps (ctl_clk mean {control[0]:.1f} ps, clk {base[0]:.1f} ps)',
                       spread <= CLOCK_BALANCE_PS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top', default='sbr_top')
    parser.add_argument('--partition', default='sbr_layer')
    parser.add_argument('--top-def', required=True)
    parser.add_argument('--partition-def', required=True)
    parser.add_argument('--top-netlist', required=True)
    parser.add_argument('--partition-netlist', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='cell, macro and partition LEFs')
    parser.add_argument('--model', nargs='*', default=[], help='behavioral models of the macros')
    parser.add_argument('--mbist-result', required=True, help='result of the MBIST check on the netlists')
    parser.add_argument('--latency-sources', nargs='+', required=True, help='RTL, macro models and benches of the latency run')
    parser.add_argument('--clock-reports', required=True, help="folder of the flat timing's clock reports")
    parser.add_argument('--corners', nargs='+', default=['SS', 'FF'])
    parser.add_argument('--flow-home', default=os.environ.get('FLOW_HOME', '/opt/orfs/flow'))
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    table = Table()
    sizes = read_lef_sizes(args.lef)

    # layouts
    layouts = {}
    for level, path in ((args.partition, args.partition_def), (args.top, args.top_def)):
        if os.path.exists(path):
            layouts[level] = read_def(path)
        else:
            table.unread(f'{level}: layout', '', f'{path} does not exist')
    if args.partition in layouts:
        floorplan(table, args.partition, layouts[args.partition], sizes, PARTITION_UTILIZATION, PARTITION_ASPECT, True)
    if args.top in layouts:
        floorplan(table, args.top, layouts[args.top], sizes, None, TOP_ASPECT, False)
        if args.partition not in sizes:
            table.unread('top: channels between partitions', f'<= {CHANNEL_UM:.0f} um', f'no LEF of {args.partition}')
        else:
            gaps = channels(layouts[args.top], sizes, args.partition)
            if not gaps:
                table.unread('top: channels between partitions', f'<= {CHANNEL_UM:.0f} um', 'no neighbouring partitions found')
            else:
                widest = max(gaps)
                table.line('top: channels between partitions', f'<= {CHANNEL_UM:.0f} um',
                           f'{widest[0]:.2f} um widest ({widest[1]} to {widest[2]}), '
                           f'{" ".join(f"{gap[0]:.2f}" for gap in gaps)}', widest[0] <= CHANNEL_UM + 1e-6)

    # threshold flavors, by level and over the chip with every partition instance
    if len(layouts) == 2:
        partition_counts = slvt(layouts[args.partition], sizes)
        top_counts = slvt(layouts[args.top], sizes)
        instances = sum(1 for _, master, *_ in layouts[args.top]['components'] if master == args.partition)
        chip = {flavor: top_counts[flavor] + instances * partition_counts[flavor] for flavor in top_counts}
        for name, counts in ((args.partition, partition_counts), (args.top, top_counts),
                             (f'chip (top and {instances} partitions)', chip)):
            total = sum(counts.values())
            share = counts['SL'] / total if total else 1.0
            table.line(f'{name}: SLVT share of cells', f'<= {SLVT_SHARE:.0%}',
                       f'{share:.1%} ({counts["SL"]} of {total}; LVT {counts["L"]}, RVT {counts["R"]})',
                       total > 0 and share <= SLVT_SHARE)

    # scan chains, traced through both netlists
    try:
        cells = read_kit_pins(args.flow_home)
        cells.update(read_model_pins(args.model))
        modules = read_netlists([args.top_netlist, args.partition_netlist])
        chains, every, missing, twice, problems = trace(Design(modules, cells), args.top)
        good = [chain for chain in chains if not chain.errors]
        lengths = [chain.length for chain in chains]
        table.line('scan: chains from scan_in to scan_out', f'{CHAINS}', f'{len(good)} of {len(chains)} traced',
                   len(good) == len(chains) == CHAINS)
        table.line('scan: scan flops on a chain', 'all', f'{len(every) - len(missing)} of {len(every)}'
                   + (f', {len(twice)} on two' if twice else ''), not missing and not twice)
        table.line('scan: longest chain', f'<= {CHAIN_LENGTH} flops', f'{max(lengths)} flops', max(lengths) <= CHAIN_LENGTH)
        balance = (max(lengths) - min(lengths)) / max(lengths)
        table.line('scan: balance, (longest - shortest) / longest', f'<= {CHAIN_BALANCE:.0%}',
                   f'{balance:.2%} ({min(lengths)} to {max(lengths)} flops)', balance <= CHAIN_BALANCE)
    except (OSError, KeyError, ValueError) as error:
        for name, limit in (('scan: chains from scan_in to scan_out', f'{CHAINS}'), ('scan: longest chain', f'<= {CHAIN_LENGTH} flops'),
                            ('scan: balance, (longest - shortest) / longest', f'<= {CHAIN_BALANCE:.0%}')):
            table.unread(name, limit, str(error))

    # MBIST length, from the last MBIST check on the netlists
    netlist_time = max((os.path.getmtime(path) for path in (args.top_netlist, args.partition_netlist) if os.path.exists(path)),
                       default=0.0)
    name, limit = 'MBIST: cycles from start to done', f'< {BIST_CYCLES}'
    try:
        if os.path.getmtime(args.mbist_result) < netlist_time:
            raise OSError(f'{args.mbist_result} is older than the netlists')
        with open(args.mbist_result) as handle:
            result = dict(line.split(None, 1) for line in handle.read().splitlines() if line.strip())
        if 'mbist_cycles' not in result:
            table.unread(name, limit, f'no figure in {args.mbist_result}')
        else:
            cycles = int(result['mbist_cycles'])
            passed = result.get('verdict') == 'PASS'
            table.line(name, limit, f'{cycles} core cycles{"" if passed else " (the MBIST check on the netlists failed)"}',
                       cycles < BIST_CYCLES and passed)
    except (OSError, ValueError) as error:
        table.unread(name, limit, str(error))

    # ingress beat to bank write, from the latency bench on the RTL
    try:
        status, log = simulate('SIM_RTL_RUN', 'sbr_latency_tb', args.latency_sources, [], ['+period_ns=0.941'],
                               args.out, 'latency', 900)
        latency = re.search(r'^FIGURE ingress_write_latency_cycles (\d+)$', log, re.M)
        passed = status == 0 and re.search(r'^BENCH PASS$', log, re.M)
        if not latency:
            table.unread('latency: ingress beat to bank write', f'<= {LATENCY_CYCLES} cycles', 'no FIGURE in the latency run')
        else:
            table.line('latency: ingress beat to bank write', f'<= {LATENCY_CYCLES} cycles',
                       f'{latency.group(1)} cycles{"" if passed else " (the run failed)"}',
                       int(latency.group(1)) <= LATENCY_CYCLES and bool(passed))
    except (OSError, RuntimeError) as error:
        table.unread('latency: ingress beat to bank write', f'<= {LATENCY_CYCLES} cycles', str(error))

    # clock balance between the levels and the core clocks
    clock_balance(table, args.clock_reports, args.top, args.corners, netlist_time)

    print(f'targets: {"FAIL" if table.failures else "PASS"}, {table.failures} targets missed or unread')
    return 1 if table.failures else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, RuntimeError, KeyError, ValueError) as error:
        print(f'FAIL {error}')
        print('targets: FAIL: not run')
        sys.exit(1)
