"""A pattern file and fault list for testing the proof harness itself, before
the generator's own exist. Loads and capture inputs are random, and every
expected value is recorded from the simulator, so these files prove nothing
about the netlist: they only exercise the benches, the two forms against each
other, fault injection and resumption."""

import argparse
import os
import random

from netlist import cell_kind
from pattern_bench import macro_paths
from pattern_reader import Cell, Pattern, PatternSet, read_patterns
from pattern_vectors import VectorWriter
from scan_chains import trace

HOLD = {'test_mode': '1', 'tck': '0', 'trst_n': '0'}
SHIFT = {'scan_en': '1', 'rst_n': '1', 'ctl_rst_n': '1'}
CAPTURE = {'scan_en': '0'}
CLOCKS = ['clk', 'ctl_clk']
UNDRIVEN = ('scan_in', 'tap_tms', 'tap_tdi')
UNSTROBED = ('scan_out', 'tap_tdo')


def record(args, pattern_sim, patterns, design, folder, write):
    """A run that writes what it strobes. The macros' outputs are held at X
    in it, because after a forced load they hold what the shift history left
    there, which the full-shift form does not repeat."""
    macros = macro_paths(design, patterns.design)
    ports, file_list, slots = pattern_sim.build(args, patterns, design, [], list(args.netlist), folder,
                                                macros=macros)
    vectors = os.path.join(folder, 'record.vec')
    writer = VectorWriter(patterns, ports, vectors, 'harness recording run', slots)
    write(writer)
    writer.close()
    recorded = os.path.join(folder, 'record.txt')
    run = pattern_sim.start(file_list, [f'+vectors={vectors}', f'+results={os.path.join(folder, "record.result")}',
                                        f'+record={recorded}', '+macros_unknown'], os.path.join(folder, 'record.log'))
    if pattern_sim.wait_all([run], args.timeout) != [0]:
        raise RuntimeError(f'the recording run failed: {os.path.join(folder, "record.log")}')
    lines = {}
    with open(recorded) as handle:
        for text in handle:
            number, seen = text.split()
            lines[int(number)] = seen.upper().replace('Z', 'X')
    return ports, writer, lines


def harness(args):
    import pattern_sim
    generator = random.Random(args.seed)
    folder = os.path.join(args.out, 'harness')
    os.makedirs(folder, exist_ok=True)
    design = pattern_sim.load_design(args)
    top = 'sbr_top'
    chains, _, missing, _, problems = trace(design, top)
    if missing or problems or any(chain.errors for chain in chains):
        raise RuntimeError(f'the chains do not trace: {len(missing)} flops off the chains, {problems[:2]}')

    patterns = PatternSet()
    patterns.design = top
    patterns.hold = dict(HOLD)
    patterns.shift = dict(SHIFT)
    patterns.capture = dict(CAPTURE)
    patterns.clocks = list(CLOCKS)
    for chain in chains:
        patterns.chains[chain.index] = (chain.length, f'scan_in[{chain.index}]', f'scan_out[{chain.index}]')
        patterns.cells[chain.index] = {position: Cell(chain.index, position, flop.path, 0, 0)
                                       for position, flop in enumerate(chain.flops, 1)}
    module = design.modules[top]
    held = set(HOLD) | {'scan_en'} | set(CLOCKS)
    for port in module.ports:
        name_bits = module.bits(port) if port in module.ranges else [port]
        name_bits = sorted(name_bits, key=lambda bit: int(bit.split('[')[1][:-1]) if '[' in bit else 0)
        if module.directions[port] == 'input' and port not in held and port not in UNDRIVEN:
            patterns.inputs += name_bits
        if module.directions[port] == 'output' and port not in UNSTROBED:
            patterns.outputs += name_bits

    # parities: a load of zeros through every chain, read back from the cells
    ports, writer, lines = record(args, pattern_sim, patterns, design, os.path.join(folder, 'parity'),
                                  lambda writer: (writer.drive(None, 1, True), writer.shift(None, None),
                                                  writer.write(writer.unload_line(['X'] * len(writer.cells)))))
    readback = lines[max(lines)][::-1]
    if set(readback) - set('01'):
        raise RuntimeError('a load of zeros leaves unknown cells: the chains do not shift')
    inversion = {chain.index: chain.inversion for chain in chains}
    for cell, value in zip(patterns.cell_order(), readback):
        cell.in_parity = int(value)
        cell.out_parity = cell.in_parity ^ inversion[cell.chain]

    # random loads and inputs; resets stay released in capture
    for number in range(args.harness_patterns):
        kind = 'chain' if number == 0 else 'capture'
        captures = 0 if number == 0 else 3 if number % 7 == 6 else 2 if number % 5 == 4 else 1
        pattern = Pattern(number, kind, captures, 0)
        for chain, (length, _, _) in patterns.chains.items():
            pattern.load[chain] = ''.join(generator.choice('01') for _ in range(length))
        for cycle in range(1, max(captures, 1) + 1):
            choices = '01X' if args.harness_unknown_inputs and number % 3 == 2 else '01'
            pattern.force[cycle] = ''.join('1' if bit.endswith('rst_n') else generator.choice(choices)
                                           for bit in patterns.inputs)
            if captures:
                pattern.measure[cycle] = 'X' * len(patterns.outputs)
        pattern.unload = dict(pattern.load)
        patterns.patterns.append(pattern)
    ports, writer, lines = record(args, pattern_sim, patterns, design, os.path.join(folder, 'expected'),
                                  lambda writer: writer.capture_only(patterns.patterns, record_unload=True))
    cells = patterns.cell_order()
    by_number = {pattern.number: pattern for pattern in patterns.patterns}
    for line, (role, number, cycle) in writer.where.items():
        pattern = by_number[number]
        seen = lines[line]
        if role == 'capture':
            pattern.measure[cycle] = ''.join(seen[ports.output_index[bit]] for bit in patterns.outputs)
        elif role == 'unload':
            unload = {chain: [''] * length for chain, (length, _, _) in patterns.chains.items()}
            for cell, value in zip(cells, reversed(seen)):
                unload[cell.chain][cell.position - 1] = value
            unload = {chain: ''.join(values) for chain, values in unload.items()}
            if pattern.kind == 'chain' and unload != pattern.load:
                raise RuntimeError('the forced load of the chain pattern does not read back')
            pattern.unload = unload

    path = os.path.join(folder, 'patterns.txt')
    with open(path, 'w') as out:
        out.write('# generated by scripts/pattern_sim.py harness: a test of the proof harness only. Loads and inputs\n'
                  f'# are random (seed {args.seed}) and every expected value was recorded from the simulator, so\n'
                  '# this file proves nothing about the netlist.\n')
        out.write(f'format sbr-patterns 1\ndesign {top}\n')
        for key in ('hold', 'shift', 'capture'):
            for port, value in getattr(patterns, key).items():
                out.write(f'{key} {port} {value}\n')
        for clock in patterns.clocks:
            out.write(f'clock {clock}\n')
        for chain in sorted(patterns.chains):
            length, scan_in, scan_out = patterns.chains[chain]
            out.write(f'chain {chain} {length} {scan_in} {scan_out}\n')
        for cell in cells:
            out.write(f'cell {cell.chain} {cell.position} {cell.path} {cell.in_parity} {cell.out_parity}\n')
        for column, bit in enumerate(patterns.inputs):
            out.write(f'input {column} {bit}\n')
        for column, bit in enumerate(patterns.outputs):
            out.write(f'output {column} {bit}\n')
        for pattern in patterns.patterns:
            out.write(f'pattern {pattern.number} {pattern.kind} {pattern.captures}\n')
            for chain in sorted(pattern.load):
                out.write(f'load {chain} {pattern.load[chain]}\n')
            for cycle in sorted(pattern.force):
                out.write(f'force {cycle} {pattern.force[cycle]}\n')
            for cycle in sorted(pattern.measure):
                out.write(f'measure {cycle} {pattern.measure[cycle]}\n')
            for chain in sorted(pattern.unload):
                out.write(f'unload {chain} {pattern.unload[chain]}\n')
            out.write('end\n')
    read_patterns(path)
    print(f'harness patterns: {path}, {len(patterns.patterns)} patterns, {len(cells)} cells')

    # faults: random cell pins of both levels, classed by a first run
    sites = []
    layer = design.modules['sbr_layer']
    for owner, prefix in ((module, ''), (layer, 'u_layer{}/')):
        for instance in sorted(owner.instances.values(), key=lambda instance: instance.name):
            if instance.master in design.modules or not instance.pins:
                continue
            if cell_kind(instance.master) == 'other' and not instance.master.startswith('fakeram'):
                continue
            for pin, bits in sorted(instance.pins.items()):
                names = [pin] if len(bits) == 1 else [f'{pin}[{index}]' for index in range(len(bits))]
                sites += [(prefix, instance.name, name) for name in names]
    chosen = generator.sample(sites, args.harness_faults)
    probe = os.path.join(folder, 'probe_faults.tsv')
    with open(probe, 'w') as out:
        out.write('id\tsite\tstuck\tclass\trepresentative\tpattern\tblock\tcause\n')
        for number, (prefix, instance, pin) in enumerate(chosen):
            partition = generator.randrange(4)
            site = prefix.format(partition) + instance + '/' + pin
            out.write(f'h{number}\t{site}\t{generator.randrange(2)}\tUD\th{number}\t-\t'
                      f'{"u_layer" + str(partition) if prefix else "top"}\t-\n')
    probe_args = argparse.Namespace(**{**vars(args), 'patterns': path, 'faults': probe,
                                       'out': os.path.join(folder, 'probe'), 'sample': len(chosen), 'extra': 0})
    pattern_sim.faults(probe_args)
    done = pattern_sim.read_fault_results(os.path.join(folder, 'probe', 'faults', 'results'))
    with open(probe) as handle:
        rows = [line.rstrip('\n').split('\t') for line in handle][1:]
    with open(os.path.join(folder, 'faults.tsv'), 'w') as out:
        out.write('id\tsite\tstuck\tclass\trepresentative\tpattern\tblock\tcause\n')
        for row in rows:
            first = done.get(row[0], (None, None))[0]
            if first:
                row[3], row[5] = 'DT', first[0]
            out.write('\t'.join(row) + '\n')
    detected = sum(1 for row in rows if done.get(row[0], (None, None))[0])
    print(f'harness faults: {len(rows)} random pins, {detected} fail in a first run and are classed DT at that '
          f'pattern, the rest UD (harness test only)')
    return 0
