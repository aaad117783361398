#!/usr/bin/env python3
"""Cells that each layout stage of a level added and removed, by what added
them, from the synthesized netlist and the DEF of every stage."""

import argparse
import collections
import glob
import os
import re
import sys

STAGES = ['synth', 'floorplan', 'pdn', 'place_global', 'place', 'cts', 'global_route', 'route', 'final']
# the top repairs its clock balance and hold once more on the routed database
LEVEL_STAGES = {'sbr_top': STAGES[:-1] + ['eco', 'final']}

# causes in the order of the flow: (key, label)
CAUSES = [
    ('synthesis', 'Synthesized logic and flops'),
    ('clock_gates', 'Clock gates from synthesis'),
    ('ties', 'Tie cells'),
    ('blocks', 'Partitions and macros'),
    ('taps', 'Tap cells (TAP_*)'),
    ('end_caps', 'End caps (PHY_EDGE_ROW_*)'),
    ('scan_lockups', 'Scan lockup latches (scan_lockup_*)'),
    ('scan_outputs', 'Scan output buffers (scan_out_buffer_*)'),
    ('scan_enable', 'Scan enable tree (scan_enable_buffer_*)'),
    ('placement_buffers', 'Buffers of timing-driven global placement (rebuffer*)'),
    ('input_buffers', 'Input port buffers (input*)'),
    ('output_buffers', 'Output port buffers (output*)'),
    ('design_repair', 'Slew, capacitance and fanout buffers (load_slew*, max_cap*, fanout*)'),
    ('long_wires', 'Long-wire repeaters (max_length*, wire*)'),
    ('setup_buffers', 'Setup repair buffers (rebuffer*, split*)'),
    ('setup_clones', 'Setup repair gate clones (clone*)'),
    ('setup_rebuilt', 'Setup repair rebuilt logic (remap*)'),
    ('hold', 'Hold repair buffers (hold*)'),
    ('clock_tree', 'Clock tree buffers (clkbuf_*)'),
    ('clock_loads', 'Clock tree dummy loads (clkload*)'),
    ('macro_clocks', 'Macro clock buffers (*_macro_clock*)'),
    ('clock_balance', 'Delay buffers at the ctl_clk root (ctl_clk_balance*)'),
    ('clock_delays', 'Delay cells ahead of early port registers (clock_delay*)'),
    ('partition_balance', 'Buffers ahead of the partitions\' clock pins (*_clock_balance*)'),
    ('decaps', 'Decap cells (FILLER_*, DECAP*)'),
    ('fillers', 'Filler cells (FILLER_*, FILLER*)'),
]
FILL = {'decaps', 'fillers'}
FILL_AND_TAPS = FILL | {'taps', 'end_caps'}

# (cause, instance name, master, stages where it applies or None for any)
RULES = [
    ('taps', r'TAP_\w+', r'TAPCELL\w*', None),
    ('end_caps', r'PHY_EDGE_ROW_\w+', r'TAPCELL\w*', None),
    ('decaps', r'FILLER_\w+', r'DECAP\w+', None),
    ('fillers', r'FILLER_\w+', r'FILLER\w*', None),
    ('scan_lockups', r'scan_lockup_(clk_|ctl_clk_)?\d+', r'DLL\w+', None),
    ('scan_outputs', r'scan_out_buffer_\d+', r'BUF\w+', None),
    ('scan_enable', r'scan_enable_buffer_\d+_\d+', r'BUF\w+', None),
    ('placement_buffers', r'rebuffer\d+', r'(BUF|INV)\w+', {'place_global'}),
    ('input_buffers', r'input\d+', r'BUF\w+', None),
    ('output_buffers', r'output\d+', r'BUF\w+', None),
    ('design_repair', r'(load_slew|max_cap|fanout)\d+', r'(BUF|INV)\w+', None),
    ('long_wires', r'(max_length|wire)\d+', r'(BUF|INV)\w+', None),
    ('setup_buffers', r'(rebuffer|split)\d+', r'(BUF|INV)\w+', None),
    ('setup_clones', r'clone_?\d\w*', r'\w+', None),
    ('setup_rebuilt', r'remap\d+', r'\w+', None),
    ('hold', r'hold\d+', r'(BUF|INV|HB)\w+', None),
    ('clock_tree', r'clkbuf_\w+', r'(BUF|INV)\w+', None),
    ('clock_loads', r'clkload\d+', r'\w+', None),
    ('macro_clocks', r'\w+_macro_clock(_buffer)?', r'BUF\w+', {'cts'}),
    ('clock_balance', r'ctl_clk_balance\d+', r'BUF\w+', {'cts', 'eco'}),
    ('clock_delays', r'clock_delay\d+', r'(BUF|HB)\w+', {'eco'}),
    ('partition_balance', r'\w+_clock_balance\d+', r'BUF\w+', {'eco'}),
    ('ties', r'\S+', r'TIE(HI|LO)\w+', None),
]
RULES = [(cause, re.compile(name), re.compile(master), stages) for cause, name, master, stages in RULES]

CHANGES = [
    ('scan_swap', 'Scan flops swapped in (DFFHQN* to SDFH*)'),
    ('resized', 'Resized, same threshold'),
    ('threshold', 'Threshold swapped, same size'),
    ('resized_threshold', 'Resized and threshold swapped'),
]
FLAVOR = re.compile(r'^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$')
DEF_SKIPPED = {'VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'UNITS', 'DIEAREA', 'ROW', 'TRACKS', 'GCELLGRID',
               'HISTORY', 'TECHNOLOGY'}
DEF_SECTIONS = {'PROPERTYDEFINITIONS', 'VIAS', 'NONDEFAULTRULES', 'REGIONS', 'PINS', 'PINPROPERTIES', 'BLOCKAGES',
                'SPECIALNETS', 'NETS', 'GROUPS', 'FILLS', 'STYLES', 'SCANCHAINS'}


class Failure(Exception):
    pass


def read_lefs(paths):
    """{master: (width, height, class)} in um."""
    masters = {}
    for path in paths:
        name = None
        size = None
        kind = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if line.startswith('MACRO ') and len(words) == 2:
                    name, size, kind = words[1], None, None
                elif name and words[0] == 'SIZE':
                    if len(words) < 5 or words[2] != 'BY':
                        raise Failure(f'{path}:{number}: SIZE not understood: {line.strip()}')
                    size = (float(words[1]), float(words[3]))
                elif name and words[0] == 'CLASS' and kind is None:
                    kind = words[1].rstrip(';')
                elif name and words[0] == 'END' and len(words) == 2 and words[1] == name:
                    if size is None:
                        raise Failure(f'{path}: macro {name} has no SIZE')
                    entry = (size[0], size[1], kind)
                    if name in masters and masters[name] != entry:
                        entry = None
                    masters[name] = entry
                    name = None
    return masters


def read_netlist(path):
    """{instance: master} of a flat gate-level netlist."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    instances = {}
    modules = 0
    instance = re.compile(r'^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.S)
    for statement in text.split(';'):
        statement = statement.strip()
        while statement.startswith('endmodule'):
            statement = statement[len('endmodule'):].strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == 'module':
            modules += 1
            continue
        if keyword in ('input', 'output', 'inout', 'wire', 'reg', 'assign', 'supply0', 'supply1', 'tri'):
            continue
        match = instance.match(statement)
        if not match:
            raise Failure(f'{path}: statement not understood: {statement[:80]}')
        name = match.group(2)
        if name.startswith('\\'):
            name = name[1:]
        if name in instances:
            raise Failure(f'{path}: instance {name} given twice')
        instances[name] = match.group(1)
    if modules != 1:
        raise Failure(f'{path}: {modules} modules, a flat netlist of one module is expected')
    return instances


def read_def(path):
    """{instance: master} from the COMPONENTS of a DEF; every other section is
    passed over, and a statement outside the known sections fails."""
    instances = {}
    declared = None
    section = None
    pending = ''
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section == 'COMPONENTS':
                if words[0] == 'END':
                    if words[1:] != ['COMPONENTS'] or pending:
                        raise Failure(f'{path}:{number}: COMPONENTS not closed as expected')
                    section = None
                    continue
                pending += ' ' + line.strip()
                if not pending.rstrip().endswith(';'):
                    continue
                statement = pending.split()
                pending = ''
                if len(statement) < 4 or statement[0] != '-':
                    raise Failure(f'{path}:{number}: component not understood: {" ".join(statement)[:80]}')
                name = statement[1].replace('\\', '')
                if name in instances:
                    raise Failure(f'{path}:{number}: component {name} given twice')
                instances[name] = statement[2]
            elif section:
                if words[0] == 'END' and words[1:] == [section]:
                    section = None
            elif words[0] == 'COMPONENTS':
                declared = int(words[1])
                section = 'COMPONENTS'
            elif words[0] in DEF_SECTIONS:
                section = words[0]
            elif words[0] == 'END' and words[1:] == ['DESIGN']:
                break
            elif words[0] not in DEF_SKIPPED:
                raise Failure(f'{path}:{number}: DEF section not understood: {line.strip()[:80]}')
        else:
            raise Failure(f'{path}: no END DESIGN')
    if section:
        raise Failure(f'{path}: section {section} not closed')
    if declared is None:
        raise Failure(f'{path}: no COMPONENTS section')
    if declared != len(instances):
        raise Failure(f'{path}: COMPONENTS declares {declared}, {len(instances)} read')
    return instances


def classify(name, master, stage, blocks):
    if master in blocks:
        return 'blocks'
    if stage == 'synth':
        if master.startswith('TIE'):
            return 'ties'
        if master.startswith('ICG'):
            return 'clock_gates'
        return 'synthesis'
    for cause, name_pattern, master_pattern, stages in RULES:
        if stages and stage not in stages:
            continue
        if name_pattern.fullmatch(name) and master_pattern.fullmatch(master):
            return cause
    return 'unclassified:' + re.sub(r'\d+', '#', name)


def change_kind(old, new):
    if old.startswith('DFFHQN') and new.startswith('SDFH'):
        return 'scan_swap'
    old_match = FLAVOR.match(old)
    new_match = FLAVOR.match(new)
    if not old_match or not new_match:
        return 'resized'
    if old_match.group(1) == new_match.group(1):
        return 'threshold'
    if old_match.group(2) == new_match.group(2):
        return 'resized'
    return 'resized_threshold'


def log_design_area(build, stage):
    path = os.path.join(build, 'logs', f'{stage}.log')
    if not os.path.exists(path):
        return None
    found = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r'Design area (\d+) um\^2', line)
            if match:
                found = int(match.group(1))
    return found


def breakdown(build, lefs):
    paths = {stage: os.path.join(build, 'synth.v' if stage == 'synth' else f'{stage}.def') for stage in STAGES}
    missing = [path for path in paths.values() if not os.path.exists(path)]
    if missing:
        raise Failure('missing stage files: ' + ', '.join(missing))
    masters = read_lefs(lefs)
    blocks = {name for name, entry in masters.items() if entry and entry[2] == 'BLOCK'}

    def area(master):
        entry = masters.get(master)
        if entry is None:
            raise Failure(f'master {master} has no size in the LEFs read, or two different ones')
        return entry[0] * entry[1]

    added = {stage: collections.Counter() for stage in STAGES}
    removed = {stage: collections.Counter() for stage in STAGES}
    changed = {stage: collections.Counter() for stage in STAGES}
    change_area = collections.Counter()
    examples = collections.defaultdict(list)
    totals = {}
    origin = {}
    previous = {}
    for stage in STAGES:
        current = read_netlist(paths[stage]) if stage == 'synth' else read_def(paths[stage])
        for name, master in current.items():
            old = previous.get(name)
            if old is None:
                cause = classify(name, master, stage, blocks)
                origin[name] = cause
                added[stage][cause] += 1
                if cause.startswith('unclassified:') and len(examples[cause]) < 3:
                    examples[cause].append(f'{name} ({master}, {stage})')
            elif old != master:
                kind = change_kind(old, master)
                changed[stage][kind] += 1
                change_area[kind] += area(master) - area(old)
        for name in previous:
            if name not in current:
                removed[stage][origin.pop(name)] += 1

        count = collections.Counter()
        cell_area = collections.Counter()
        for name, master in current.items():
            cause = origin[name]
            count[cause] += 1
            cell_area[cause] += area(master)
        totals[stage] = (count, cell_area)
        previous = current
    return added, removed, changed, change_area, examples, totals


def number(value):
    return f'{value:,}'


def signed(plus, minus):
    parts = []
    if plus:
        parts.append(f'+{plus:,}')
    if minus:
        parts.append(f'-{minus:,}')
    return ' / '.join(parts)


def list_table(header, rows, widths):
    lines = ['.. list-table::', '   :header-rows: 1', f'   :widths: {" ".join(str(width) for width in widths)}', '']
    for row in [header] + rows:
        lines.append(f'   * - {row[0]}')
        lines.extend(f'     - {cell}' if cell != '' else '     -' for cell in row[1:])
    return lines


def report(build, shown, lefs):
    added, removed, changed, change_area, examples, totals = breakdown(build, lefs)
    level = os.path.basename(os.path.normpath(build))
    final_count, final_area = totals['final']

    causes = [(key, label) for key, label in CAUSES
              if any(added[stage][key] or removed[stage][key] for stage in STAGES)]
    unclassified = sorted({key for stage in STAGES for key in list(added[stage]) + list(removed[stage])
                           if key.startswith('unclassified:')})
    for key in unclassified:
        causes.append((key, f'Unclassified {key.split(":", 1)[1]}, such as {"; ".join(examples[key])}'))

    header = ['Cause'] + STAGES + ['Cells at final', 'Area at final (um2)']
    rows = []
    for key, label in causes:
        cells = [number(added['synth'][key]) if added['synth'][key] else '']
        cells += [signed(added[stage][key], removed[stage][key]) for stage in STAGES[1:]]
        rows.append([label] + cells + [number(final_count[key]) if final_count[key] else '',
                                       f'{final_area[key]:,.1f}' if final_count[key] else ''])

    def summed(stage, keep):
        count, cell_area = totals[stage]
        return (sum(value for key, value in count.items() if keep(key)),
                sum(value for key, value in cell_area.items() if keep(key)))

    def outside_fill(key):
        return key not in FILL_AND_TAPS

    def standard(key):
        return key not in FILL_AND_TAPS and key != 'blocks'

    def placed(key):
        return key not in FILL

    change = ['Change outside fill and taps', '']
    for before, after in zip(STAGES, STAGES[1:]):
        difference = summed(after, outside_fill)[0] - summed(before, outside_fill)[0]
        change.append(f'{difference:+,}' if difference else '0')
    change += ['', '']
    rows.append(change)
    rows.append(['Cells outside fill and taps'] + [number(summed(stage, outside_fill)[0]) for stage in STAGES]
                + [number(summed('final', outside_fill)[0]), f'{summed("final", outside_fill)[1]:,.1f}'])
    rows.append(['Standard cells outside fill and taps'] + [number(summed(stage, standard)[0]) for stage in STAGES]
                + [number(summed('final', standard)[0]), f'{summed("final", standard)[1]:,.1f}'])
    rows.append(['All cells'] + [number(sum(totals[stage][0].values())) for stage in STAGES]
                + [number(sum(final_count.values())), f'{sum(final_area.values()):,.1f}'])
    rows.append(['Area outside fill, taps included (um2)'] + [f'{summed(stage, placed)[1]:,.0f}' for stage in STAGES]
                + ['', ''])

    logged = ['Design area in the stage log (um2)']
    mismatches = []
    for stage in STAGES:
        value = log_design_area(build, stage)
        logged.append(number(value) if value is not None else '')
        if value is not None and abs(value - summed(stage, placed)[1]) > 1.0:
            mismatches.append(f'{stage}: log {value} um2, DEF {summed(stage, placed)[1]:.1f} um2')
    rows.append(logged + ['', ''])
    if mismatches:
        raise Failure('area outside fill differs from the design area in the logs: ' + '; '.join(mismatches))

    change_rows = []
    for key, label in CHANGES:
        if any(changed[stage][key] for stage in STAGES):
            change_rows.append([label] + [number(changed[stage][key]) if changed[stage][key] else ''
                                          for stage in STAGES[1:]] + [f'{change_area[key]:+,.1f}'])

    title = f'Cells of {level} by stage'
    lines = [f'Generated by scripts/cell_breakdown.py from {shown}.', '', title, '=' * len(title), '']
    lines += [
        'The synth column counts the cells of the synthesized netlist. Every other column gives the cells',
        'that the stage added (+) and removed (-) against the DEF of the stage before it, so a cell that a',
        'stage inserts and takes out again is not seen. A removed cell is counted in the row of what added',
        'it. Rows are told apart by the instance names that the tools give and by master. Setup repair',
        'gives some of its buffers the load_slew prefix as well, so the row of slew, capacitance and fanout',
        'buffers holds a few of them from the clock tree stage on. The design area that a stage log reports',
        'counts the taps but no fill, and the area outside fill must match it to 1 um2.',
        '',
    ]
    lines += list_table(header, rows, [30] + [8] * len(STAGES) + [8, 10])
    lines += ['', 'Masters changed in place', '-' * len('Masters changed in place'), '',
              'These cells keep their names, so they change no count above. A cell that a stage resizes more',
              'than once counts once, and one that it sizes back counts not at all. The last column is the area',
              'that the changes added over all stages.', '']
    if change_rows:
        lines += list_table(['Change'] + STAGES[1:] + ['Area (um2)'], change_rows, [30] + [8] * (len(STAGES) - 1) + [10])
    else:
        lines.append('No master was changed.')
    lines.append('')
    if unclassified:
        lines.append(f'{len(unclassified)} name patterns could not be classified and stand in rows of their own.')
    else:
        lines.append('Every cell was classified.')
    return '\n'.join(lines) + '\n'


def default_lefs(build):
    kit = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'lef')
    views = os.path.join(os.path.dirname(os.path.abspath(build)), '*', 'views', '*.lef')
    return sorted(glob.glob(os.path.join(kit, '*.lef'))) + sorted(glob.glob(views))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('build', nargs='?', default='build/sbr_top', help='build folder of one level')
    parser.add_argument('--lef', nargs='+', help='LEFs with every master (default: the kit and the views beside the build)')
    parser.add_argument('--output', help='reStructuredText file (default: standard output)')
    arguments = parser.parse_args()

    global STAGES
    STAGES = LEVEL_STAGES.get(os.path.basename(os.path.normpath(arguments.build)), STAGES)
    lefs = arguments.lef or default_lefs(arguments.build)
    try:
        missing = [path for path in lefs if not os.path.exists(path)]
        if missing or not lefs:
            raise Failure('missing LEFs: ' + (', '.join(missing) or 'none given'))
        text = report(arguments.build, arguments.build.rstrip('/'), lefs)
    except Failure as failure:
        print(f'cell_breakdown: FAIL {failure}', file=sys.stderr)
        return 1
    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, 'w') as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
