#!/usr/bin/env python3
"""Gate-level proofs of the scan patterns on the final netlists: the good
machine in the full-shift and capture-only forms, and sampled stuck-at faults
injected one at a time and held to the generator's classes."""

import argparse
import concurrent.futures
import glob
import json
import os
import random
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import FLAVORS, KIT_MODEL_DIR, Design, read_kit_pins, read_model_pins, read_netlists  # noqa: E402
from pattern_bench import (LoadSlots, Ports, load_models, macro_paths, resolve_site, rewire_netlists,  # noqa: E402
                           write_bench)
from pattern_reader import read_faults, read_patterns  # noqa: E402
from pattern_vectors import VectorWriter, describe  # noqa: E402
from simulation import command_template, kit_models  # noqa: E402
from fault_sample import COUNTED, lower_bound, sample_faults  # noqa: E402

BENCH_TOP = 'pattern_proof_tb'


def load_design(args):
    cells = read_kit_pins(args.flow_home)
    cells.update(read_model_pins(args.model))
    return Design(read_netlists(args.netlist), cells)


def cell_masters(design, top, cells):
    masters = []
    for cell in cells:
        module = design.modules[top]
        parts = cell.path.split('/')
        for level in parts[:-1]:
            module = design.modules[module.instances[level].master]
        if parts[-1] not in module.instances:
            raise ValueError(f'scan cell {cell.path} is not in the netlist')
        masters.append(module.instances[parts[-1]].master)
    return masters


def build(args, patterns, design, sites, netlists, folder, loadable=True, edits=None, macros=None):
    """Bench and file list of one simulation folder."""
    os.makedirs(folder, exist_ok=True)
    ports = Ports(design.modules[patterns.design], patterns.clocks)
    for name in patterns.inputs:
        if name not in ports.input_index:
            raise ValueError(f'input column {name} is no input port bit of {patterns.design}')
    for name in patterns.outputs:
        if name not in ports.output_index:
            raise ValueError(f'output column {name} is no output port bit of {patterns.design}')
    for port in list(patterns.hold) + list(patterns.shift) + list(patterns.capture):
        if port not in ports.spans or ports.spans[port][0] != 'input':
            raise ValueError(f'held pin {port} is no input port of {patterns.design}')
    cells = patterns.cell_order()
    bench = os.path.join(folder, 'pattern_proof_tb.sv')
    chain_ports = [patterns.chains[chain][1] for chain in sorted(patterns.chains)]
    if chain_ports != [f'scan_in[{chain}]' for chain in sorted(patterns.chains)]:
        raise ValueError('chain c must start at scan_in[c]')
    slots = LoadSlots(design, patterns.design) if loadable else None
    if macros is None:
        macros = macro_paths(design, patterns.design)
    if slots or edits:
        notes = []
        if edits:
            notes.append(f'{len(edits)} cell inputs fed through their own wires for fault injection')
        if slots:
            notes.append('the load port of every SDFH flop connected')
        netlists = rewire_netlists(netlists, design, edits or {}, os.path.join(folder, 'netlist'), ', '.join(notes),
                                   slots)
    write_bench(bench, patterns.design, ports, cells, cell_masters(design, patterns.design, cells), sites,
                sorted(patterns.chains), slots, macros)
    if loadable:
        originals = sorted(path for path in glob.glob(os.path.join(args.flow_home, KIT_MODEL_DIR, '*.v'))
                           if os.path.basename(path) != 'dff.v')
        models = load_models(originals, os.path.join(args.out, 'cells_load'), FLAVORS)
    else:
        models = kit_models(args.flow_home, os.path.join(args.out, 'cells'))
    files = models + args.model + netlists + [bench]
    file_list = os.path.join(folder, 'files.f')
    with open(file_list, 'w') as handle:
        for path in files:
            handle.write(os.path.abspath(path) + '\n')
    return ports, file_list, slots


def start(file_list, plusargs, log):
    command = command_template('SIM_NETLIST_RUN').format(top=BENCH_TOP, files=file_list).split() + plusargs
    handle = open(log, 'w')
    handle.write(' '.join(command) + '\n')
    handle.flush()
    return subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT), handle


def wait_all(runs, timeout):
    deadline = time.time() + timeout
    status = []
    for process, handle in runs:
        try:
            status.append(process.wait(timeout=max(1, deadline - time.time())))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status.append(None)
        handle.close()
    return status


def select_patterns(patterns, first, drawn, seed):
    """The chain test, the first patterns, some drawn at random and every
    pattern with more than one capture, in pattern order."""
    capture = [pattern for pattern in patterns.patterns if pattern.kind == 'capture']
    chosen = {pattern.number for pattern in patterns.patterns if pattern.kind == 'chain'}
    chosen |= {pattern.number for pattern in capture[:first]}
    rest = sorted(pattern.number for pattern in capture[first:])
    chosen |= set(random.Random(seed).sample(rest, min(drawn, len(rest))))
    chosen |= {pattern.number for pattern in capture if pattern.captures > 1}
    return [pattern for pattern in patterns.patterns if pattern.number in chosen]


def read_good(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        lines = [line for line in handle if line.startswith('good ')]
    if len(lines) != 1:
        return None
    words = lines[0].split()
    known = words.index('known')
    return {'compared': int(words[2]), 'masked': int(words[4]), 'mismatches': int(words[6]),
            'unknown': int(words[8]), 'first': words[10:known], 'known': words[known + 1:]}


def good(args):
    patterns = read_patterns(args.patterns)
    if args.limit_patterns:
        patterns.patterns = patterns.patterns[:args.limit_patterns]
    design = load_design(args)
    netlists = list(args.netlist)
    failures = []
    credited = None
    if args.inject_fault:
        netlists, credited = inject_netlists(args, design, patterns)
        design = load_design(argparse.Namespace(**{**vars(args), 'netlist': netlists}))
    folder = os.path.join(args.out, 'good')
    selected = select_patterns(patterns, args.first, args.drawn, args.seed)
    forms = {}
    file_lists = {}

    # the full-shift form runs on the kit's own models, the capture-only form
    # on the copy with the flops' load port
    ports, file_lists['full-shift'], _ = build(args, patterns, design, [], netlists,
                                               os.path.join(folder, 'full-shift'), loadable=False)
    writer = VectorWriter(patterns, ports, os.path.join(folder, 'full-shift', 'vectors.vec'),
                          f'{len(selected)} patterns of {args.patterns} in the full-shift form')
    writer.full_shift(selected)
    writer.close()
    forms['full-shift'] = writer
    ports, file_lists['capture-only'], slots = build(args, patterns, design, [], netlists,
                                                     os.path.join(folder, 'capture-only'))
    writer = VectorWriter(patterns, ports, os.path.join(folder, 'capture-only', 'vectors.vec'),
                          f'{len(patterns.patterns)} patterns of {args.patterns} in the capture-only form', slots)
    writer.capture_only(patterns.patterns)
    writer.close()
    forms['capture-only'] = writer
    chains = sum(1 for pattern in selected if pattern.kind == 'chain')
    multiple = sum(1 for pattern in selected if pattern.captures > 1)
    print(f'full-shift form: {len(selected)} patterns ({chains} chain, first {args.first}, {args.drawn} drawn with '
          f'seed {args.seed}, {multiple} with more than one capture), {patterns.longest} shift cycles a load')
    print(f'capture-only form: {len(patterns.patterns)} patterns')

    runs = []
    started = time.time()
    for name, writer in forms.items():
        result = os.path.join(folder, name, 'result.txt')
        if os.path.exists(result):
            os.remove(result)
        runs.append(start(file_lists[name], [f'+vectors={os.path.abspath(writer.handle.name)}', f'+results={result}'],
                          os.path.join(folder, name, 'simulation.log')))
        if args.processes < 2:
            runs[-1] = (runs[-1], wait_all([runs[-1]], args.timeout)[0])
    if args.processes < 2:
        status = [code for _, code in runs]
    else:
        status = wait_all(runs, args.timeout)
    print(f'simulation: {time.time() - started:.0f} s for both forms')
    first_patterns = {}
    for (name, writer), code in zip(forms.items(), status):
        summary = read_good(os.path.join(folder, name, 'result.txt'))
        if code != 0 or summary is None:
            failures.append(f'{name}: simulator exit {code}, no result (log {os.path.join(folder, name, "simulation.log")})')
            continue
        print(f'{name}: {summary["compared"]} strobes compared, {summary["masked"]} masked, '
              f'{summary["mismatches"]} mismatches ({summary["unknown"]} unknown)')
        if summary['compared'] == 0:
            failures.append(f'{name}: no strobe compared')
        if summary['mismatches']:
            owner, _, kind, line, column, expected, seen = summary['first']
            text = describe(writer.where, patterns, ports, kind, int(line), int(column))
            failures.append(f'{name}: {summary["mismatches"]} mismatches, the first in pattern {owner} at {text}: '
                            f'expected {expected}, simulated {seen}')
        if len(summary['known']) == 7:
            owner, _, kind, line, column, expected, seen = summary['known']
            first_patterns[name] = int(owner)
            text = describe(writer.where, patterns, ports, kind, int(line), int(column))
            failures.append(f'{name}: the first known value that differs is in pattern {owner} at {text}: '
                            f'expected {expected}, simulated {seen}')
            with open(os.path.join(folder, name, 'simulation.log')) as handle:
                for line_text in handle:
                    if line_text.startswith('mismatch '):
                        owner, _, kind, line, column, expected, seen = line_text.split()[1:8]
                        print(f'  pattern {owner}: {describe(writer.where, patterns, ports, kind, int(line), int(column))}'
                              f': expected {expected}, simulated {seen}')

    if credited is not None:
        first = first_patterns.get('capture-only')
        print(f'injected fault credited to pattern {credited}, first known value that differs in the capture-only '
              f'form: pattern {first if first is not None else "none"}')
        if first == credited:
            failures.append(f'capture-only: the injected fault fails first at pattern {first}, its credited pattern')
    for failure in failures:
        print('FAIL ' + failure)
    verdict = 'FAIL' if failures else 'PASS'
    print(f'pattern_sim good {patterns.design}: {verdict}')
    return 1 if failures else 0


def inject_netlists(args, design, patterns):
    """Copies of the netlists with one detected fault tied in, for the check
    that must then fail."""
    listed = read_faults(args.faults)
    capture = {pattern.number for pattern in patterns.patterns if pattern.kind == 'capture'}
    if args.inject_fault == 'auto':
        # a detected fault on a cell input of the top, credited to a capture
        # pattern; a partition's netlist would carry it into all four instances
        candidates = [fault for fault in listed if fault['class'] == 'DT' and fault['representative'] == fault['id']
                      and int(fault['pattern']) in capture and fault['site'].count('/') == 1]
        random.Random(args.seed).shuffle(candidates)
    else:
        candidates = [fault for fault in listed if fault['id'] == args.inject_fault and fault['class'] == 'DT']
    fault = site = None
    for candidate in candidates:
        site = resolve_site(candidate['site'], design, patterns.design)
        if site.rewire is not None and site.note != 'output':
            fault = candidate
            break
    if fault is None:
        raise ValueError(f'no detected fault on a cell input for {args.inject_fault} in {args.faults}')
    if fault['site'].count('/') != 1:
        raise ValueError(f'fault {fault["id"]} sits in a partition, whose netlist every instance shares')
    folder = os.path.join(args.out, 'injected_netlist')
    netlists = rewire_netlists(args.netlist, design, {site.rewire: ('fault_tie', f"1'b{fault['stuck']}")}, folder,
                               f'fault {fault["id"]}, {fault["site"]} stuck at {fault["stuck"]}, tied in')
    print(f'injected: fault {fault["id"]} {fault["site"]} stuck at {fault["stuck"]}, credited to pattern '
          f'{fault["pattern"]}')
    return netlists, int(fault['pattern'])


def read_fault_results(folder):
    done = {}
    for path in sorted(glob.glob(os.path.join(folder, 'run*_*.txt'))):
        with open(os.path.join(os.path.dirname(path), os.path.basename(path).replace('.txt', '.map'))) as handle:
            index_to_id = json.load(handle)
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 6 or words[0] != 'fault':
                    continue
                fault_id = index_to_id[words[1]]
                first = None if words[5] == '-' else words[5:12]
                injection = words[words.index('injection') + 1] if 'injection' in words else '?'
                done[fault_id] = (first, injection)
    return done


def faults(args):
    patterns = read_patterns(args.patterns)
    listed = read_faults(args.faults)
    design = load_design(args)
    capture_patterns = [pattern for pattern in patterns.patterns if pattern.kind == 'capture']
    chain_patterns = [pattern for pattern in patterns.patterns if pattern.kind == 'chain']
    if chain_patterns and capture_patterns and max(p.number for p in chain_patterns) > capture_patterns[0].number:
        raise ValueError('a chain pattern follows a capture pattern: the runs assume the chain test comes first')
    if args.limit_patterns:
        capture_patterns = capture_patterns[:args.limit_patterns]
    if args.last_patterns:
        # a window at the end of the set: only faults credited in it, or to the chain test, or not detected
        capture_patterns = capture_patterns[-args.last_patterns:]
        window = {pattern.number for pattern in capture_patterns + chain_patterns}
        listed = [fault for fault in listed if fault['class'] != 'DT' or int(fault['pattern']) in window]
    last = capture_patterns[-1].number if capture_patterns else chain_patterns[-1].number
    counted, other = sample_faults(listed, args.sample, args.extra, args.seed)
    if args.limit_patterns:
        # a fault credited past the kept patterns has nothing to be held to
        counted = [fault for fault in counted if fault['class'] != 'DT' or int(fault['pattern']) <= last]
        other = [fault for fault in other if fault['class'] != 'DT' or int(fault['pattern']) <= last]
    if args.claim_inactive == ['auto']:
        # the bad input of the reduction: a detected fault credited to a capture pattern, said never activated
        chosen = next((fault for fault in counted + other
                       if fault['class'] == 'DT' and fault['cause'] == '-'
                       and int(fault['pattern']) in {p.number for p in capture_patterns}), None)
        if chosen is None:
            raise ValueError('no sampled fault credited to a capture pattern to claim inactive')
        args.claim_inactive = [chosen['id']]
        print(f'bad input: fault {chosen["id"]} said to hold its stuck value in every pattern')
    if args.fault_ids == ['auto']:
        args.fault_ids = args.claim_inactive
    elif args.fault_ids:
        # named faults, as the sample
        named = {fault['id']: fault for fault in listed if fault['id'] in args.fault_ids}
        counted = [named[key] for key in args.fault_ids if key in named and named[key]['class'] in COUNTED]
        other = [named[key] for key in args.fault_ids if key in named and named[key]['class'] not in COUNTED]
    sampled = counted + other
    print(f'fault sample: {len(counted)} of the faults that test coverage counts (DT AU AB UD), {len(other)} of '
          f'TI UU BL RE, seed {args.seed}, from {len(listed)} listed faults')

    # force targets; an input pin gets its own wire so that the force reaches that cell alone
    sites = []
    edits = {}
    for fault in sampled:
        site = resolve_site(fault['site'], design, patterns.design)
        if site.rewire is not None:
            if site.rewire not in edits:
                edits[site.rewire] = (f'fault_pin_{len(edits)}', 'output' if site.note == 'output' else None)
            levels = [part.lstrip('\\').strip() for part in fault['site'].split('/')[:-2]]
            wire = '.'.join(['dut'] + levels + [edits[site.rewire][0]])
            if site.note == 'output':
                site.source = wire
            else:
                site.force = wire
        sites.append(site)
    folder = os.path.join(args.out, 'faults_reduced' if args.reduce else 'faults')
    if args.report_only:
        # the running simulations read these files, so they are not written again
        ports = Ports(design.modules[patterns.design], patterns.clocks)
        slots = LoadSlots(design, patterns.design)
        file_list = None
    else:
        ports, file_list, slots = build(args, patterns, design, sites, list(args.netlist), folder, edits=edits)
    chain_file = os.path.join(folder, 'chain_test.vec')
    writer = VectorWriter(patterns, ports, os.devnull if args.report_only else chain_file,
                          'the chain test in the full-shift form from two power-up states', slots)
    writer.chain_test_presets(chain_patterns)
    writer.close()
    files = {0: writer}
    capture_file = os.path.join(folder, 'capture_only.vec')
    writer = VectorWriter(patterns, ports, os.devnull if args.report_only else capture_file,
                          f'{len(capture_patterns)} patterns in the capture-only form', slots)
    writer.capture_only(capture_patterns)
    writer.close()
    files[1] = writer

    results = os.path.join(folder, 'results')
    os.makedirs(results, exist_ok=True)
    done = read_fault_results(results)
    selections = None
    if args.reduce and not args.report_only:
        selections = reduced_patterns(args, patterns, ports, slots, design, folder, file_list, capture_file,
                                      capture_patterns, sampled, sites)
    # cheapest first, so that a stopped run has judged as many faults as it could
    capture_numbers = {pattern.number for pattern in capture_patterns}

    def cost(index):
        fault = sampled[index]
        if fault['class'] == 'DT' and int(fault['pattern']) in capture_numbers:
            return int(fault['pattern'])
        return len(patterns.patterns) + 1

    remaining = sorted((index for index, fault in enumerate(sampled) if fault['id'] not in done
                        and (args.fault_ids is None or fault['id'] in args.fault_ids)), key=cost)
    untargeted = [fault['id'] for fault, site in zip(sampled, sites) if site.force is None]
    print(f'resume: {len(sampled) - len(remaining)} faults have results, {len(remaining)} to run '
          f'on {args.processes} processes')
    if args.report_only:
        remaining = []
    run = len({os.path.basename(path).split('_')[0] for path in glob.glob(os.path.join(results, 'run*_*.map'))})
    started = time.time()
    cells = patterns.cell_order()
    masters = cell_masters(design, patterns.design, cells)
    macros = macro_paths(design, patterns.design)
    files_text = ''
    if file_list:
        with open(file_list) as handle:
            files_text = handle.read()
    base_bench = os.path.abspath(os.path.join(folder, 'pattern_proof_tb.sv'))
    capture_index = {pattern.number: position for position, pattern in enumerate(capture_patterns)}
    shift_credited = {int(fault['pattern']) for fault in sampled if fault['class'] == 'DT'
                      and fault['cause'] == 'full shift' and int(fault['pattern']) in capture_index}

    def shift_file(number, path=os.devnull):
        """The credited pattern and the one after it in the full-shift form,
        so that the unload of the credited pattern is shifted out."""
        position = capture_index[number]
        writer = VectorWriter(patterns, ports, path, f'pattern {number} in the full-shift form')
        writer.full_shift(capture_patterns[position:position + 2])
        writer.close()
        files[('shift', number)] = writer
        return path

    files['shift'] = shift_file

    # one simulation a fault, each with a bench that holds that fault alone
    def run_part(part, share, stem):
        folder_part = os.path.join(results, f'part{part}')
        os.makedirs(folder_part, exist_ok=True)
        bench = os.path.join(folder_part, 'pattern_proof_tb.sv')
        part_list = os.path.join(folder_part, 'files.f')
        with open(part_list, 'w') as handle:
            handle.write(files_text.replace(base_bench, os.path.abspath(bench)))
        codes = []
        for index in share:
            fault = sampled[index]
            write_bench(bench, patterns.design, ports, cells, masters, sites, sorted(patterns.chains), slots,
                        macros, only={index})
            stop = int(fault['pattern']) if fault['class'] == 'DT' else -1
            with open(stem + '.fault', 'w') as handle:
                handle.write(f'{index} {fault["stuck"]} {stop}\n')
            # in pattern order: the chain test, then the capture patterns
            vectors = [chain_file, capture_file]
            skip = list(selections[index]) if selections is not None else []
            if stop in shift_credited:
                # the shift simulation credited this capture pattern, so it runs in the full-shift form
                skip += [pattern.number for pattern in capture_patterns if pattern.number >= stop]
                vectors.append(shift_file(stop, stem + '.shift.vec'))
            plusargs = [f'+vectors={",".join(vectors)}', f'+faults={stem}.fault', f'+results={stem}.one']
            if skip:
                with open(stem + '.skip', 'w') as handle:
                    handle.write(''.join(f'{number}\n' for number in skip))
                plusargs += [f'+skip={stem}.skip', '+skip_in=1']
            began = time.time()
            process = start(part_list, plusargs, stem + '.log')
            codes.append(wait_all([process], args.timeout)[0])
            if os.path.exists(stem + '.one'):
                with open(stem + '.one') as handle, open(stem + '.txt', 'a') as results_handle:
                    results_handle.write(handle.read())
                os.remove(stem + '.one')
            with open(stem + '.times', 'a') as handle:
                handle.write(f'{fault["id"]} {time.time() - began:.1f}\n')
        return max(codes, key=lambda code: code != 0) if codes else 0

    parts = []
    for part in range(args.processes):
        share = remaining[part::args.processes]
        if not share:
            continue
        stem = os.path.join(results, f'run{run}_part{part}')
        with open(stem + '.map', 'w') as handle:
            json.dump({str(index): sampled[index]['id'] for index in share}, handle)
        parts.append((part, share, stem))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(len(parts), 1)) as pool:
        status = list(pool.map(lambda item: run_part(*item), parts))
    elapsed = time.time() - started
    if remaining:
        print(f'simulation: {len(remaining)} faults in {elapsed:.0f} s, simulator exits {status}')
    done = read_fault_results(results)
    return judge(args, patterns, ports, files, sampled, counted, sites, done, untargeted, status)


def good_value_target(site):
    """The net that carries a fault site's good value, or None where the
    bench cannot watch it."""
    if site.force is None:
        return None
    if site.rewire is not None and site.note != 'output':
        return site.source
    return site.force


def reduced_patterns(args, patterns, ports, slots, design, folder, file_list, capture_file, capture_patterns,
                     sampled, sites):
    """The capture patterns that each sampled fault leaves out. It runs those
    in which the good machine's value at its site is not the stuck value
    throughout (X counts as activated), each with the pattern after it,
    since the state that a load does not set (off-chain registers, macros)
    carries one pattern's effect into the next."""
    targets = [good_value_target(site) for site in sites]
    watched = [index for index, target in enumerate(targets) if target]
    record = args.activation or os.path.join(folder, 'activation', 'activation.txt')
    if not args.activation and not os.path.exists(record):
        run_folder = os.path.dirname(record)
        os.makedirs(run_folder, exist_ok=True)
        bench = os.path.join(run_folder, 'pattern_proof_tb.sv')
        cells = patterns.cell_order()
        write_bench(bench, patterns.design, ports, cells, cell_masters(design, patterns.design, cells), sites,
                    sorted(patterns.chains), slots, macro_paths(design, patterns.design), only=set(),
                    monitors=[targets[index] for index in watched])
        base_bench = os.path.abspath(os.path.join(folder, 'pattern_proof_tb.sv'))
        with open(file_list) as handle:
            files_text = handle.read()
        run_list = os.path.join(run_folder, 'files.f')
        with open(run_list, 'w') as handle:
            handle.write(files_text.replace(base_bench, os.path.abspath(bench)))
        started = time.time()
        process = start(run_list, [f'+vectors={capture_file}', f'+results={os.path.join(run_folder, "result.txt")}',
                                   f'+monitor={record}.new'], os.path.join(run_folder, 'simulation.log'))
        code = wait_all([process], args.timeout)[0]
        if code != 0:
            raise RuntimeError(f'the good machine with the site monitors failed (exit {code}, log '
                               f'{os.path.join(run_folder, "simulation.log")})')
        os.replace(record + '.new', record)
        print(f'activation: good machine with {len(watched)} site monitors over {len(capture_patterns)} patterns '
              f'in {time.time() - started:.0f} s')
    held = {}
    with open(record) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2 or len(words[1]) != max(len(watched), 1):
                raise ValueError(f'{record}: a line of {len(line)} characters for {len(watched)} sites')
            held[int(words[0])] = words[1]
    numbers = [pattern.number for pattern in capture_patterns]
    missing = [number for number in numbers if number not in held]
    if missing:
        raise ValueError(f'{record}: no record of pattern {missing[0]} ({len(missing)} patterns in all)')
    column = {index: position for position, index in enumerate(watched)}
    selections = {}
    skipped = 0
    for index, fault in enumerate(sampled):
        if index not in column or fault['id'] in args.claim_inactive:
            # the bad input of the check claims that this site held its stuck value throughout
            active = [fault['id'] not in args.claim_inactive] * len(numbers)
        else:
            active = [held[number][column[index]] != fault['stuck'] for number in numbers]
        left_out = [number for position, number in enumerate(numbers)
                    if not active[position] and not (position > 0 and active[position - 1])]
        selections[index] = left_out
        skipped += len(left_out)
    total = len(numbers) * len(sampled)
    print(f'reduction: {total - skipped} of {total} fault-pattern pairs run '
          f'({100.0 * (total - skipped) / max(total, 1):.1f}%), {len(watched)} of {len(sampled)} sites watched')
    return selections


def compare_runs(args):
    """The reduced run must give every fault the same first failing pattern
    and strobe as the full bench."""
    def read(path):
        rows = {}
        with open(path) as handle:
            for line in handle:
                if line.startswith('#') or line.startswith('id\t'):
                    continue
                words = line.rstrip('\n').split('\t')
                rows[words[0]] = (words[5], words[7])
        return rows

    reference = read(args.reference)
    reduced = read(args.reduced)
    common = sorted(set(reference) & set(reduced), key=int)
    failures = []
    for fault_id in common:
        if reference[fault_id] != reduced[fault_id]:
            failures.append(f'fault {fault_id}: full bench {reference[fault_id][0]} ({reference[fault_id][1]}), '
                            f'reduced {reduced[fault_id][0]} ({reduced[fault_id][1]})')
    extra = sorted(set(reduced) - set(reference), key=int)
    if extra:
        failures.append(f'{len(extra)} faults of the reduced run are not in the full bench\'s, the first {extra[0]}')
    missing = sorted(set(reference) - set(reduced), key=int)
    if missing and not args.subset:
        failures.append(f'{len(missing)} faults of the full bench have no reduced result, the first {missing[0]}')
    if not common:
        failures.append('no fault judged in both runs')
    print(f'compared: {len(common)} faults, {len(common) - len(failures)} with the same first failing pattern and '
          f'strobe')
    for failure in failures:
        print('FAIL ' + failure)
    print(f'pattern_sim compare: {"FAIL" if failures else "PASS"}')
    return 1 if failures else 0


def judge(args, patterns, ports, files, sampled, counted, sites, done, untargeted, status):
    failures = []
    disagreements = []
    table = []
    detected_in_sample = 0
    counted_run = 0
    missing = []
    injections = {}
    for fault, site in zip(sampled, sites):
        if fault['id'] not in done:
            missing.append(fault['id'])
            continue
        first, injection = done[fault['id']]
        if injection not in ('1', '2', '3') or (injection == '3') != (site.force is None):
            failures.append(f'fault {fault["id"]} {fault["site"]}: the force did not hold or reached the pin\'s '
                            f'neighbours (injection {injection})')
        injections[injection] = injections.get(injection, 0) + 1
        credited = int(fault['pattern']) if fault['class'] == 'DT' else None
        failed_at = int(first[0]) if first else None
        if fault in counted:
            counted_run += 1
            detected_in_sample += failed_at is not None
        text = '-'
        if first:
            owner, file_index, kind, line, column, expected, seen = first
            if file_index == '2' and ('shift', credited) not in files:
                files['shift'](credited)
            writer = files[('shift', credited)] if file_index == '2' else files[int(file_index)]
            text = (f'pattern {owner}, {describe(writer.where, patterns, ports, kind, int(line), int(column))}'
                    f': expected {expected}, faulty {seen}')
        agree = failed_at == credited
        table.append(f'{fault["id"]}\t{fault["site"]}\t{fault["stuck"]}\t{fault["class"]}\t{fault["pattern"]}\t'
                     f'{failed_at if failed_at is not None else "-"}\t{"agree" if agree else "DISAGREE"}\t{text}')
        if not agree:
            disagreements.append(f'fault {fault["id"]} {fault["site"]} stuck at {fault["stuck"]}, class '
                                 f'{fault["class"]}, credited {fault["pattern"]}: '
                                 + (f'first fails at {text}' if first else 'never fails'
                                    + (f' up to pattern {credited}' if credited is not None else '')))
    with open(os.path.join(args.out, 'faults_reduced' if args.reduce else 'faults', 'fault_results.tsv'),
              'w') as handle:
        handle.write('# generated by scripts/pattern_sim.py faults: one line per sampled fault\n')
        handle.write('id\tsite\tstuck\tclass\tcredited\tfirst_failing\tverdict\tfirst_failing_strobe\n')
        handle.write('\n'.join(table) + '\n')
    by_class = {}
    for fault in sampled:
        by_class[fault['class']] = by_class.get(fault['class'], 0) + 1
    print('sample by class: ' + ', '.join(f'{name} {count}' for name, count in sorted(by_class.items())))
    if untargeted:
        print(f'{len(untargeted)} sampled faults sit on an unconnected or tied output pin and force nothing: '
              f'{" ".join(untargeted[:10])}')
    print(f'injection: {injections.get("1", 0)} cell inputs forced alone with their net unchanged, '
          f'{injections.get("2", 0)} nets forced, {injections.get("3", 0)} with nothing to force')
    agreeing = len(table) - len(disagreements)
    print(f'agreement: {agreeing} of {len(table)} judged faults agree with the generator, {len(missing)} not run')
    for line in disagreements:
        print('DISAGREE ' + line)
    if missing:
        failures.append(f'{len(missing)} of {len(sampled)} sampled faults have no result yet: the run stopped or '
                        f'has not reached them')
    n = counted_run
    if n and n < len(counted):
        # the judged faults are the cheapest, not a random part of the sample
        undetected = len(counted) - detected_in_sample
        bound = lower_bound(len(counted), undetected, 0.05)
        print(f'lower bound: {len(counted) - n} of the {len(counted)} sampled faults that test coverage counts have '
              f'no result; counting them as undetected, {detected_in_sample} of {len(counted)} fail in simulation, '
              f'one-sided 95% lower bound {100.0 * bound:.2f}%')
    elif n:
        bound = lower_bound(n, n - detected_in_sample, 0.05)
        print(f'sample of the test coverage: {detected_in_sample} of {n} judged faults fail in simulation '
              f'({100.0 * detected_in_sample / n:.2f}%), one-sided 95% lower bound {100.0 * bound:.2f}%')
    if any(code != 0 for code in status):
        failures.append(f'simulator exits {status}')
    failures += [f'{len(disagreements)} sampled faults disagree with the generator'] if disagreements else []
    for failure in failures:
        print('FAIL ' + failure)
    verdict = 'FAIL' if failures else 'PASS'
    print(f'pattern_sim faults {patterns.design}: {verdict}: {agreeing} of {len(sampled)} sampled faults agree')
    return 1 if failures else 0


def flip_bit(args):
    """A copy of a pattern file with one expected bit flipped."""
    patterns = read_patterns(args.patterns)
    target = next((pattern for pattern in patterns.patterns if pattern.kind == 'capture'
                   and (args.pattern is None or pattern.number == args.pattern)), None)
    if target is None:
        raise ValueError('no capture pattern to flip a bit in')
    chain = next((chain for chain in sorted(target.unload) if set(target.unload[chain]) & set('01')), None)
    if chain is None:
        raise ValueError(f'pattern {target.number} unloads no known bit')
    position = next(index for index, value in enumerate(target.unload[chain]) if value in '01')
    with open(args.patterns) as handle:
        lines = handle.readlines()
    inside = False
    changed = False
    for number, text in enumerate(lines):
        words = text.split()
        if words[:2] == ['pattern', str(target.number)]:
            inside = True
        elif inside and words[:2] == ['unload', str(chain)]:
            bits = list(words[2])
            bits[position] = '1' if bits[position] == '0' else '0'
            lines[number] = f'unload {chain} {"".join(bits)}\n'
            changed = True
            break
    if not changed:
        raise ValueError('the unload line was not found')
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, 'w') as handle:
        handle.write(f'# generated by scripts/pattern_sim.py flip: {args.patterns} with the unload of chain {chain} '
                     f'position {position + 1} of pattern {target.number} flipped\n')
        handle.writelines(lines)
    print(f'flipped: pattern {target.number}, chain {chain}, position {position + 1}')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('mode', choices=['good', 'faults', 'flip', 'harness', 'compare'])
    parser.add_argument('--patterns')
    parser.add_argument('--faults')
    parser.add_argument('--netlist', nargs='+', default=[])
    parser.add_argument('--model', nargs='*', default=[])
    parser.add_argument('--flow-home', default=os.environ.get('FLOW_HOME', '/opt/orfs/flow'))
    parser.add_argument('--out')
    parser.add_argument('--output', help='flip: the pattern file to write')
    parser.add_argument('--pattern', type=int, help='flip: the pattern whose unload changes')
    parser.add_argument('--first', type=int, default=64)
    parser.add_argument('--drawn', type=int, default=64)
    parser.add_argument('--sample', type=int, default=1000)
    parser.add_argument('--extra', type=int, default=200)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--processes', type=int, default=4)
    parser.add_argument('--limit-patterns', type=int)
    parser.add_argument('--last-patterns', type=int, help='faults: the chain test and the last N capture patterns')
    parser.add_argument('--inject-fault', help='good: tie this detected fault into a copy of the netlists')
    parser.add_argument('--harness-patterns', type=int, default=24)
    parser.add_argument('--harness-faults', type=int, default=40)
    parser.add_argument('--harness-unknown-inputs', action='store_true',
                        help='harness: every third pattern drives some inputs at X')
    parser.add_argument('--timeout', type=int, default=4 * 3600)
    parser.add_argument('--report-only', action='store_true', help='faults: judge the results so far, run nothing')
    parser.add_argument('--reduce', action='store_true',
                        help='faults: run each fault only in the patterns that activate it, and the one after each')
    parser.add_argument('--activation', help='faults --reduce: a record of the good values at the sites to use')
    parser.add_argument('--claim-inactive', nargs='*', default=[],
                        help='faults --reduce: a bad input, these faults\' sites said to hold the stuck value')
    parser.add_argument('--reference', help='compare: fault_results.tsv of the full bench')
    parser.add_argument('--reduced', help='compare: fault_results.tsv of the reduced run')
    parser.add_argument('--subset', action='store_true', help='compare: the reduced run holds some of the faults')
    parser.add_argument('--fault-ids', nargs='*', help='faults: run only these of the sample')
    args = parser.parse_args()
    if args.mode == 'flip':
        return flip_bit(args)
    if args.mode == 'compare':
        return compare_runs(args)
    os.makedirs(args.out, exist_ok=True)
    if args.mode == 'good':
        return good(args)
    if args.mode == 'faults':
        return faults(args)
    from pattern_harness import harness
    return harness(args)


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, RuntimeError, KeyError, ValueError) as error:
        print(f'FAIL {error}')
        print('pattern_sim: FAIL: not run')
        sys.exit(1)
