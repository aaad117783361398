#!/usr/bin/env python3
"""Table of both levels' clock trees from the records of
scripts/clock_tree_report.tcl and the sign-off runs' power tables."""

import argparse
import collections
import csv
import json
import os
import statistics
import sys

LEVELS = {'sbr_top': {'clk': 'func', 'ctl_clk': 'func', 'tck': 'mbist'}, 'sbr_layer': {'clk': 'func'}}
ROLES = [('buffer', 'tree buffers'), ('inverter', 'tree inverters'), ('gate', 'clock gates'),
         ('balance', 'ctl_clk balance buffers'), ('partition', 'partition clock buffers'),
         ('macro', 'macro clock buffers')]


class ReportError(Exception):
    pass


def read_records(path):
    if not os.path.exists(path):
        raise ReportError(f'{path} does not exist')
    records = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                records[words[0]].append(words[1:])
    for kind in ('source', 'die', 'port', 'cell', 'net', 'register', 'mean', 'stage'):
        if not records[kind]:
            raise ReportError(f'{path} has no {kind} record')
    return records


def check_tree(level, clock, mode, corner, records):
    registers = [item for item in records['register'] if item[0] == clock]
    times = [float(item[6]) for item in registers if len(item) == 7]
    stages = [int(item[2]) for item in registers]
    if not registers:
        raise ReportError(f'{level} {clock}: no register on the clock')
    if len(times) != len(registers):
        raise ReportError(f'{level} {clock} {mode} {corner}: {len(registers) - len(times)} registers have no arrival')
    buffers = [item for item in records['cell'] if item[0] == clock and item[3] in ('buffer', 'inverter')]
    if not buffers or max(times) <= 0:
        raise ReportError(f'{level} {clock}: no clock tree, registers hang on the clock pin')
    return registers, times, stages


def manhattan(port, item):
    return abs(float(item[3]) - port[0]) + abs(float(item[4]) - port[1])


def power_rows(run):
    path = os.path.join(run, 'power', 'instances.tsv')
    if not os.path.exists(path):
        raise ReportError(f'{path} does not exist')
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter='\t'))
    if not rows or 'total_w' not in rows[0]:
        raise ReportError(f'{path} is not a power table')
    return {row['instance']: row for row in rows}


def table(title, header, rows):
    lines = [f'.. list-table:: {title}', '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append(f'   * - {row[0]}')
        lines.extend(f'     - {cell}' for cell in row[1:])
    return lines + ['']


def heading(text, mark):
    return [text, mark * len(text), '']


def level_section(level, records, run):
    func_ss = records[(level, 'func', 'SS')]
    lines = heading(level, '-')
    figures = []
    power_cells = {}
    for clock, mode in LEVELS[level].items():
        by_corner = {}
        for corner in ('SS', 'FF'):
            registers, times, stages = check_tree(level, clock, mode, corner, records[(level, mode, corner)])
            mean = {item[0]: float(item[2]) for item in records[(level, mode, corner)]['mean']}[clock]
            driven = {item[0]: float(item[2]) for item in records[(level, mode, corner)]['driven']}[clock]
            by_corner[corner] = (registers, times, stages, mean, driven)
        registers, times, stages, mean, driven = by_corner['SS']
        port = [(float(item[1]), float(item[2])) for item in func_ss['port'] if item[0] == clock][0]
        common = collections.Counter(stages).most_common(1)[0][0]
        row = [f'``{clock}``' + (f' ({mode})' if mode != 'func' else ''), f'{len(registers):,}']
        for corner in ('SS', 'FF'):
            registers, times, stages, mean, driven = by_corner[corner]
            if abs(mean - statistics.fmean(times)) > 0.5:
                raise ReportError(f'{level} {clock} {corner}: the helper\'s mean {mean} differs from the registers\' {statistics.fmean(times):.2f}')
            row += [f'{mean:.1f}', f'{min(times):.1f} to {max(times):.1f}', f'{driven:.1f}']
        row += [f'{min(stages)} / {max(stages)} / {common}',
                f'{max(manhattan(port, item) for item in registers):.0f}']
        figures.append(row)
    lines += table(f'Insertion in ps at the registers\' clock pins ({level})',
                   ['Clock', 'Registers', 'SS mean', 'SS range', 'SS with driver', 'FF mean', 'FF range',
                    'FF with driver', 'Levels min / max / common', 'Farthest register (um)'], figures)

    # block clock pins
    pins = []
    for item in sorted(func_ss.get('macro', [])):
        ff = {other[1]: other for other in records[(level, 'func', 'FF')]['macro']}[item[1]]
        pins.append([f'``{item[1]}``', item[0], item[2], f'{float(item[6]):.1f}', f'{float(ff[6]):.1f}'])
    if pins:
        lines += table(f'Clock arrival in ps at the macro and partition clock pins ({level})',
                       ['Pin', 'Clock', 'Levels', 'SS', 'FF'], pins)

    # cells and wire
    cells = collections.defaultdict(lambda: [0, 0.0])
    for clock, name, master, role, stage, area, x, y, driver in func_ss['cell']:
        cells[(clock, role, master)][0] += 1
        cells[(clock, role, master)][1] += float(area)
        power_cells[name] = role
    wire = collections.defaultdict(float)
    for clock, net, stage, length in func_ss['net']:
        wire[clock] += float(length)
    rows = []
    for clock in LEVELS[level]:
        for role, label in ROLES:
            for (owner, kind, master), (count, area) in sorted(cells.items()):
                if owner == clock and kind == role:
                    rows.append([f'``{clock}``', label, f'``{master}``', str(count), f'{area:.2f}'])
        total = [value for key, value in cells.items() if key[0] == clock]
        rows.append([f'``{clock}``', 'all cells', '', str(sum(v[0] for v in total)), f'{sum(v[1] for v in total):.2f}'])
        rows.append([f'``{clock}``', 'routed wire (um)', '', '', f'{wire[clock]:.0f}'])
    others = [key for key in cells if key[1] == 'other']
    if others:
        raise ReportError(f'{level}: cells of no known role on a clock tree: {others}')
    lines += table(f'Cells and wire of the trees ({level})', ['Clock', 'Kind', 'Master', 'Count', 'Area (um2)'], rows)

    # power in the burst window
    rows_by_name = power_rows(run)
    missing = [name for name in power_cells if name not in rows_by_name]
    if missing:
        raise ReportError(f'{level}: {len(missing)} tree cells have no row in the power table, e.g. {missing[0]}')
    network = collections.defaultdict(float)
    for name, role in power_cells.items():
        network[role] += float(rows_by_name[name]['total_w'])
    own = sum(float(row['total_w']) for row in rows_by_name.values())
    flops = sum(float(row['total_w']) for row in rows_by_name.values()
                if row['cell'].startswith(('DFF', 'SDF', 'DHL', 'DLL')))
    with open(os.path.join(run, 'report.json')) as handle:
        figures = json.load(handle)['figures']
    total = figures['power_mw'] / 1e3
    clock_total = sum(network.values())
    if abs(clock_total * 1e3 - figures['clock_power_mw']) > 0.01 * figures['clock_power_mw']:
        raise ReportError(f'{level}: the tree cells draw {clock_total * 1e3:.3f} mW, sign-off\'s clock power is '
                          f'{figures["clock_power_mw"]:.3f} mW')
    rows = [[label, f'{network[role] * 1e3:.2f}', f'{100 * network[role] / own:.1f}'] for role, label in ROLES if role in network]
    rows.append(['clock network', f'{clock_total * 1e3:.2f}', f'{100 * clock_total / own:.1f}'])
    rows.append(['registers (their clock pins inside)', f'{flops * 1e3:.2f}', f'{100 * flops / own:.1f}'])
    rows.append(['every row of the table', f'{own * 1e3:.2f}', '100.0'])
    rows.append(['sign-off\'s total (``power_mw``)', f'{total * 1e3:.2f}', f'{100 * total / own:.1f}'])
    lines += table(f'Power in the burst window, from ``{os.path.join(run, "power", "instances.tsv")}``',
                   ['Rows', 'mW', '% of the rows'], rows)
    lines += [f'The clock network draws {100 * clock_total / own:.1f}% of the power in the table\'s rows and '
              f'{100 * clock_total / total:.1f}% of sign-off\'s total for the level, which adds 3 mW for every '
              'active macro' + (' and counts each partition at its own run\'s total, since the partitions\' rows '
                                'in this table are zero' if level == 'sbr_top' else '') +
              '. Its sum agrees with sign-off\'s ``clock_power_mw``. The internal power of the registers\' own '
              'clock pins is inside the registers\' rows, which give one figure an instance, so it is outside this '
              'share and cannot be separated from their data switching.', '']

    # stages of the path to a typical and to the latest register at SS
    for clock, mode in LEVELS[level].items():
        for kind in ('typical', 'latest'):
            steps = [item for item in records[(level, mode, 'SS')]['stage'] if item[0] == clock and item[1] == kind]
            if not steps:
                raise ReportError(f'{level} {clock}: no {kind} path')
            rows = []
            previous = 0.0
            for index, (pin, master, rise, fall) in enumerate(item[2:6] for item in steps):
                time = float(rise)
                step = 'cell' if index % 2 else 'wire'
                rows.append([f'``{pin}``', f'``{master}``', step, f'{time - previous:.1f}', f'{time:.1f}'])
                previous = time
            lines += table(f'``{clock}`` at SS, path to the {kind} register ({level})',
                           ['Pin', 'Cell', 'Step', 'Delay (ps)', 'Arrival (ps)'], rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--records', required=True)
    parser.add_argument('--release', required=True)
    parser.add_argument('--build', required=True)
    parser.add_argument('--commit', required=True)
    parser.add_argument('--top-run', required=True)
    parser.add_argument('--layer-run', required=True)
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    records = {}
    for level, clocks in LEVELS.items():
        for mode in sorted(set(clocks.values())):
            for corner in ('SS', 'FF'):
                records[(level, mode, corner)] = read_records(os.path.join(args.records, f'{level}_{mode}_{corner}.txt'))
        check = os.path.join(args.records, f'{level}_views_SS.txt')
        records[(level, 'views', 'SS')] = read_records(check)

    title = f'Clock trees of release {args.release}'
    lines = heading(title, '=')
    sources = sorted({(item[0], item[1], item[2]) for key, value in records.items() for item in value['source']})
    lines += [f'Generated by ``make doc-clock-trees`` from the databases in ``{args.build}`` '
              f'(commit {args.commit}) with the parasitics of the sign-off runs ``{args.top_run}`` and '
              f'``{args.layer_run}``, one timing session a corner. Insertion is the mean of the early and late '
              'arrival of the active edge, with the constraints\' 5% derates, from the clock pin with no driving '
              'cell. The columns "with driver" give the mean again with sign-off\'s ``BUFx4_ASAP7_75t_L`` on the '
              'pin. ``tck`` is stopped in ``func``, so its figures come from the ``mbist`` mode. The sessions '
              'read:', '']
    lines += [f'* ``{level}``: ``{odb}``, ``{spef}``' for level, odb, spef in sources] + ['']

    body = []
    for level, run in (('sbr_top', args.top_run), ('sbr_layer', args.layer_run)):
        body += level_section(level, records, run)

    # the views step's own extraction, on which the integration notes rest
    rows = []
    for level in LEVELS:
        views = records[(level, 'views', 'SS')]
        for clock, count, mean in views['mean']:
            if float(mean) > 0:
                signoff = {item[0]: item[2] for item in records[(level, 'func', 'SS')]['mean']}[clock]
                rows.append([level, f'``{clock}``', count, mean, signoff])
    lines += body + heading('Extraction', '-')
    lines += ['The views step extracts the routed database on its own, without the via resistances that '
              'sign-off sets, and the integration notes give its figures. The same script on that extraction '
              'gives them back, so the difference below is the extraction\'s.', '']
    lines += table('Mean insertion in ps at SS by extraction', ['Level', 'Clock', 'Registers', 'views step',
                                                                  'sign-off'], rows)

    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines))
    print(f'clock_tree_report: PASS, {args.output}')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (ReportError, OSError, KeyError, IndexError, ValueError) as error:
        print(f'clock_tree_report: FAIL: {error}')
        sys.exit(1)
