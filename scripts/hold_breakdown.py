#!/usr/bin/env python3
"""Hold buffers by the class of path they fix, from scripts/hold_breakdown.tcl."""

import argparse
import collections
import pathlib
import re
import statistics
import subprocess
import sys

PATH_FIELDS = ('mode', 'corner', 'derate', 'buffer', 'state', 'start', 'end', 'start_clock', 'end_clock', 'slack',
               'arrival', 'required', 'capture_clock', 'crpr', 'margin', 'launch', 'capture', 'buffer_delay')
NUMBERS = ('slack', 'arrival', 'required', 'capture_clock', 'crpr', 'margin', 'launch', 'capture', 'buffer_delay')
PARTITIONS = re.compile(r'^u_layer\d$')

TOP_INPUTS = (('ul_in_*', r'ul_in_'), ('up_*', r'up_'), ('cp_*', r'cp_'), ('s_axil_*', r's_axil_'),
              ('ifft?_ready', r'ifft\d_ready'), ('scan_in*', r'scan_in'))
TOP_OUTPUTS = (('ul_out_*', r'ul_out_'), ('ifft?_*', r'ifft\d_'), ('s_axil_*', r's_axil_'), ('scan_out*', r'scan_out'))
LAYER_INPUTS = (('prb_*', r'prb_'), ('ifft_ready', r'ifft_ready'), ('scan_in*', r'scan_in'),
                ('bist_* and cfg_*', r'(bist_|cfg_)'), ('rst_n', r'rst_n'))
LAYER_OUTPUTS = (('ifft_*', r'ifft_'), ('prb_credit', r'prb_credit'), ('scan_out*', r'scan_out'), ('bist_*', r'bist_'))

TOP_CLASSES = ('input ports to registers', 'registers to output ports', 'scan shift, Q to SI',
               'scan shift across lockup latches', 'top registers to partition pins',
               'partition pins to top registers', 'register to register in the top', 'rest')
LAYER_CLASSES = ('input ports to registers', 'registers to output ports', 'scan shift, Q to SI',
                 'register to register', 'bank macro pins', 'rest')


class Failure(Exception):
    pass


def group(port, groups):
    for name, pattern in groups:
        if re.match(pattern, port):
            return name
    return 'others'


def split(pin):
    return pin.rsplit('/', 1) if '/' in pin else ('', pin)


def classify(level, path):
    """Class and subclass of a path by its start and end point."""
    start_cell, start_pin = split(path['start'])
    end_cell, end_pin = split(path['end'])
    top = level == 'sbr_top'
    inputs, outputs = (TOP_INPUTS, TOP_OUTPUTS) if top else (LAYER_INPUTS, LAYER_OUTPUTS)
    if not start_cell and not end_cell:
        return 'rest', 'port to port'
    if not start_cell:
        return 'input ports to registers', group(start_pin, inputs)
    if not end_cell:
        return 'registers to output ports', group(end_pin, outputs)
    if top:
        if start_cell.startswith('scan_lockup_') or end_cell.startswith('scan_lockup_'):
            return 'scan shift across lockup latches', f'to {end_pin}'
        if PARTITIONS.match(end_cell):
            return 'top registers to partition pins', 'scan_in' if end_pin.startswith('scan_in') else 'data'
        if PARTITIONS.match(start_cell):
            return 'partition pins to top registers', f'to {end_pin}'
    elif '.u_macro' in start_cell or '.u_macro' in end_cell:
        return 'bank macro pins', 'from the banks' if '.u_macro' in start_cell else 'to the banks'
    if end_pin == 'SI':
        return 'scan shift, Q to SI', ''
    if end_pin == 'D':
        return ('register to register in the top' if top else 'register to register'), ''
    if re.match(r'(wd_in|addr_in|we_in|ce_in)', end_pin):
        return 'rest', 'table macro inputs'
    return 'rest', f'{end_pin} pins'


def read_table(path, fields):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        values = line.split('\t')
        if len(values) == 5 and values[4] == 'untimed' and len(fields) == len(PATH_FIELDS):
            rows.append(dict(zip(fields, values)))
            continue
        if len(values) != len(fields):
            raise Failure(f'{path} line {number}: {len(values)} fields, {len(fields)} expected')
        row = dict(zip(fields, values))
        try:
            for key in fields:
                if key in NUMBERS:
                    row[key] = float(row[key]) if row[key] != '-' else None
        except ValueError as error:
            raise Failure(f'{path} line {number}: {error}') from error
        rows.append(row)
    if not rows:
        raise Failure(f'{path}: empty')
    return rows


def signoff_slacks(run):
    """Sign-off's own worst hold slack of each end point, in ps, by mode and corner."""
    slacks = collections.defaultdict(dict)
    timing = run / 'timing'
    for facts in sorted(timing.glob('*/*/sta.tsv')):
        mode, corner = facts.parent.parent.name, facts.parent.name
        if corner not in ('SS', 'FF'):
            continue
        for line in facts.read_text().splitlines():
            values = line.split('\t')
            if values[:2] == ['slack', 'min']:
                end, slack = values[5], float(values[4]) * 1000
                table = slacks[(mode, corner)]
                table[end] = min(slack, table.get(end, slack))
    if not slacks:
        raise Failure(f'{timing}: no sign-off timing facts')
    return slacks


def quantiles(values, points):
    ordered = sorted(values)
    return [ordered[min(len(ordered) - 1, int(point * len(ordered)))] for point in points]


def level_table(level, folder, run):
    sessions = sorted(path.stem for path in folder.glob('*.paths') if path.stem != 'flow')
    if not sessions:
        raise Failure(f'{folder}: no session')
    for needed in ('flow.paths', 'flow.ends', sessions[0] + '.buffers'):
        if not (folder / needed).exists():
            raise Failure(f'{folder / needed}: missing')

    # buffers, and the last buffer of each chain or tree below them
    children, masters = {}, {}
    for number, line in enumerate((folder / f'{sessions[0]}.buffers').read_text().splitlines(), 1):
        values = line.split('\t')
        if len(values) < 3 or values[2] not in ('0', '1'):
            raise Failure(f'{folder}/{sessions[0]}.buffers line {number}: not understood')
        masters[values[0]] = values[1]
        children[values[0]] = (values[2] == '1', values[3:])
    if not masters:
        raise Failure(f'{folder}: no hold buffer')

    def leaves(buffer, seen=()):
        is_leaf, driven = children[buffer]
        found = [buffer] if is_leaf else []
        for child in driven:
            if child not in seen:
                found += leaves(child, seen + (buffer,))
        return found

    # worst path through each leaf in every session, derated and not
    paths = collections.defaultdict(dict)
    ends = collections.defaultdict(dict)
    for session in sessions:
        for row in read_table(folder / f'{session}.paths', PATH_FIELDS):
            paths[(row['mode'], row['corner'], row['derate'])][row['buffer']] = row
        for row in read_table(folder / f'{session}.ends', ('mode', 'corner', 'end', 'slack')):
            table = ends[(row['mode'], row['corner'])]
            table[row['end']] = min(row['slack'], table.get(row['end'], row['slack']))
    flow_ends = collections.defaultdict(dict)
    for row in read_table(folder / 'flow.ends', ('mode', 'corner', 'end', 'slack')):
        table = flow_ends[row['corner']]
        table[row['end']] = min(row['slack'], table.get(row['end'], row['slack']))
    scenes = [key for key in paths if key[2] == 'constrained']

    # each leaf by its worst path over all modes and corners
    binding = {}
    for leaf in (buffer for buffer, (is_leaf, _) in children.items() if is_leaf):
        timed = [(paths[key][leaf]['slack'], key) for key in scenes
                 if leaf in paths[key] and paths[key][leaf]['state'] == 'timed']
        if not len([key for key in scenes if leaf in paths[key]]) == len(scenes):
            raise Failure(f'{folder}: buffer {leaf} missing from a session')
        binding[leaf] = min(timed)[1] if timed else None

    classes = TOP_CLASSES if level == 'sbr_top' else LAYER_CLASSES
    leaf_class = {}
    for leaf, key in binding.items():
        leaf_class[leaf] = ('untimed', 'no timed path in any mode') if key is None else classify(level, paths[key][leaf])
        if leaf_class[leaf][0] not in classes + ('untimed',):
            raise Failure(f'{folder}: unknown class {leaf_class[leaf][0]}')

    def worst_leaf(buffer):
        found = leaves(buffer)
        if not found:
            raise Failure(f'{folder}: buffer {buffer} drives no path')
        timed = [leaf for leaf in found if binding[leaf]]
        if not timed:
            return found[0]
        return min(timed, key=lambda leaf: paths[binding[leaf]][leaf]['slack'])

    counts = collections.Counter()
    subclasses = collections.defaultdict(collections.Counter)
    for buffer in masters:
        name, sub = leaf_class[worst_leaf(buffer)]
        counts[name] += 1
        if sub:
            subclasses[name][sub] += 1

    # binding mode and corner of each class by its end points
    rows = []
    signoff = signoff_slacks(run)
    for name in classes + ('untimed',):
        members = [leaf for leaf in binding if leaf_class[leaf][0] == name and binding[leaf]]
        if not counts[name]:
            continue
        row = {'class': name, 'buffers': counts[name], 'subclasses': subclasses[name]}
        rows.append(row)
        if not members:
            continue
        endpoints = {paths[binding[leaf]][leaf]['end'] for leaf in members}
        votes = collections.Counter()
        for end in endpoints:
            slacks = {key: signoff[key][end] for key in signoff if end in signoff[key]}
            if not slacks:
                raise Failure(f'{run}: sign-off timed no hold at {end}')
            low = min(slacks.values())
            for key, slack in slacks.items():
                if slack <= low + 0.05:
                    votes[key] += 1
        ranked = sorted(votes.items(), key=lambda item: (-item[1], item[0][1] != 'FF', item[0][0]))
        mode, corner = ranked[0][0]
        row['binding'] = f'{mode} {corner}'
        row['bound_share'] = ranked[0][1] / len(endpoints)
        row['also'] = [f'{key[0]} {key[1]}' for key, count in ranked[1:] if count == ranked[0][1]]
        row['endpoints'] = len(endpoints)

        # the class's paths at that mode and corner, one per end point
        derated, unit = paths[(mode, corner, 'constrained')], paths[(mode, corner, 'unit')]
        chosen = {}
        for leaf in members:
            path = derated.get(leaf)
            if path and path['state'] == 'timed' and path['launch'] is not None and path['capture'] is not None:
                if path['end'] not in chosen or path['slack'] < derated[chosen[path['end']]]['slack']:
                    chosen[path['end']] = leaf
        spread, share, requirement, data, own = [], [], [], [], []
        for leaf in chosen.values():
            path, plain = derated[leaf], unit.get(leaf)
            spread.append(path['capture'] - path['launch'])
            required = path['required'] - path['launch']
            requirement.append(required)
            own.append(path['buffer_delay'])
            data.append(path['arrival'] - path['launch'] - path['buffer_delay'])
            if (plain and plain['state'] == 'timed' and plain['start'] == path['start'] and plain['end'] == path['end']
                    and plain['launch'] is not None and plain['capture'] is not None and required > 0):
                skew = path['capture'] - path['launch'] + path['crpr']
                plain_skew = plain['capture'] - plain['launch'] + plain['crpr']
                share.append((skew - plain_skew) / required)
        if spread:
            row['spread'] = (statistics.median(spread), min(spread), max(spread))
            row['requirement'] = statistics.median(requirement)
            row['data'] = statistics.median(data)
            row['own'] = statistics.median(own)
            row['share'] = statistics.median(share) if share else None
            row['shared'] = len(share)

        # the flow's slack on the global routes against sign-off's, at each end point
        gaps, agreement = [], []
        for end in endpoints:
            flow = [flow_ends[scene][end] for scene in flow_ends if end in flow_ends[scene]]
            final = [signoff[key][end] for key in signoff if end in signoff[key]]
            mine = [ends[key][end] for key in ends if end in ends[key]]
            if flow and final:
                gaps.append(min(flow) - min(final))
            if mine and final:
                agreement.append(min(mine) - min(final))
        if gaps:
            row['gap'] = quantiles(gaps, (0.0, 0.01, 0.05, 0.5))
            row['gap_count'] = len(gaps)
        if agreement:
            row['agreement'] = statistics.median(agreement), sum(abs(value) <= 0.5 for value in agreement) / len(agreement)
    return rows, len(masters), sessions


def number(value, digits=1):
    return '-' if value is None else f'{value:.{digits}f}'


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, '']


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', nargs=3, action='append', required=True, metavar=('NAME', 'TABLES', 'RUN'),
                        help="a level's name, the folder of its session tables and its sign-off run folder")
    parser.add_argument('--title', required=True, help='the databases, runs and commit the record comes from')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    commit = subprocess.run(['git', 'rev-parse', '--short', 'HEAD'], capture_output=True, text=True).stdout.strip()
    lines = []
    try:
        for level, tables, run in args.level:
            rows, total, sessions = level_table(level, pathlib.Path(tables), pathlib.Path(run))
            counted = sum(row['buffers'] for row in rows)
            if counted != total:
                raise Failure(f'{level}: {counted} buffers classed of {total}')
            lines += [level, '-' * len(level), '',
                      f'{total} hold buffers, sessions {", ".join(sessions)} and the flow\'s session on the global routes.', '']
            header = ('Class', 'Buffers', 'End points', 'Binding', 'Share', 'Spread median', 'Spread range',
                      'Requirement', 'Derate share', 'Data path', 'Own delay')
            table = []
            for row in rows:
                spread = row.get('spread')
                table.append((row['class'], row['buffers'], row.get('endpoints', '-'), row.get('binding', '-'),
                              f'{row["bound_share"]:.0%}' if 'bound_share' in row else '-',
                              number(spread[0]) if spread else '-',
                              f'{spread[1]:.1f} to {spread[2]:.1f}' if spread else '-',
                              number(row.get('requirement')),
                              f'{row["share"]:.0%}' if row.get('share') is not None else '-',
                              number(row.get('data')), number(row.get('own'))))
            lines += rst_table(header, table)
            lines += rst_table(('Class', 'Parts'), [(row['class'], ', '.join(f'{name} {count}' for name, count in
                                                                              row['subclasses'].most_common()) or '-')
                                                   for row in rows])
            lines += rst_table(('Class', 'Also binding', 'Gap end points', 'Gap min', 'Gap 1%', 'Gap 5%', 'Gap median',
                                'Own session to sign-off'),
                               [(row['class'], ', '.join(row.get('also', [])) or '-', row.get('gap_count', '-'),
                                 *([number(value) for value in row['gap']] if 'gap' in row else ['-'] * 4),
                                 f'{row["agreement"][0]:+.1f}, {row["agreement"][1]:.0%} within 0.5'
                                 if 'agreement' in row else '-') for row in rows])
    except (OSError, Failure) as error:
        print(f'hold_breakdown: FAIL {error}')
        return 1
    text = [f'Generated by make doc-hold from {args.title}, at commit {commit}.', ''] + lines
    pathlib.Path(args.output).write_text('\n'.join(text))
    print(f'hold_breakdown: {args.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
