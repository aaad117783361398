#!/usr/bin/env python3
"""Flat timing across the hierarchy: setup and hold of the top with every
partition instance expanded and annotated, one session for each mode and
corner, with scripts/flat_timing.tcl. The scan_enable mode times scan_en to
every scan enable at the protocol's change time, and the functional mode's
clock arrivals are held to the clock limits."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'flat_timing.tcl')

# The partitions' registers and ctl_clk must be clocked within 22 ps of the
# top's clk mean at every corner (section Clock balance of the top); the
# 30 ps of the port registers' window is reported beside it.
CLOCK_LIMIT_PS = 22.0
CLOCK_WINDOW_PS = 30.0


def read_report(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if len(words) == 2:
                figures[words[0]] = words[1].strip()
    return figures


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def read_arrivals(path):
    means = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'clock (\S+) level (\S+) registers (\d+) mean_ps (\S+) min_ps (\S+) max_ps (\S+)$', line.strip())
            if not match:
                raise ValueError(f'{path}: line not understood: {line.strip()}')
            means[(match.group(1), match.group(2))] = float(match.group(4))
    return means


def clock_limits(path, top, corner):
    """Lines and failures for the clock means of one corner's functional report."""
    lines, failures = [], []
    if not os.path.exists(path):
        return lines, [f'clocks {corner}: no clock arrival report {path}']
    means = read_arrivals(path)
    base = means.get(('clk', top))
    levels = {level: mean for (clock, level), mean in means.items() if clock == 'clk' and level != top}
    control = means.get(('ctl_clk', top))
    if base is None or not levels or control is None:
        return lines, [f'clocks {corner}: {path} lacks clk or ctl_clk at the top, or clk in the partitions']
    compared = [(f'{level} clk', mean) for level, mean in sorted(levels.items())] + [('ctl_clk', control)]
    for name, mean in compared:
        distance = mean - base
        within = abs(distance) <= CLOCK_LIMIT_PS
        window = 'within' if abs(distance) <= CLOCK_WINDOW_PS else 'beyond'
        lines.append(f'clocks {corner}: {name} mean {mean:.1f} ps, top clk mean {base:.1f} ps, {distance:+.1f} ps '
                     f'(limit {CLOCK_LIMIT_PS:.0f} ps: {"met" if within else "missed"}; {window} the '
                     f'{CLOCK_WINDOW_PS:.0f} ps window)')
        if not within:
            failures.append(f'clocks {corner}: {name} {abs(distance):.1f} ps from the top\'s clk mean, over '
                            f'{CLOCK_LIMIT_PS:.0f} ps')
    return lines, failures


def scan_enable_result(path, corner, parasitics):
    figures, unreached, others = {}, [], []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == 'unreached':
                unreached.append(words[1])
            elif words and words[0] == 'other':
                others.append(words[1])
            elif len(words) >= 2:
                figures[words[0]] = words[1:]
    failures = []
    annotated = figures.get('parasitics', [])
    if parasitics and ('top' not in annotated or len(annotated) < 2):
        failures.append(f'scan_enable {corner}: parasitics were not read for every level')
    pins = int(figures.get('enable_pins', ['0'])[0])
    reached = int(figures.get('reached_pins', ['0'])[0])
    if pins == 0:
        failures.append(f'scan_enable {corner}: no scan enable pin found')
    if reached != pins:
        failures.append(f'scan_enable {corner}: {pins - reached} of {pins} scan enable pins not timed from scan_en, '
                        f'as {" ".join(unreached[:3])}')
    sources = figures.get('other_sources', [None])[0]
    if sources != '0':
        failures.append(f'scan_enable {corner}: {sources or "unknown"} scan enable pins are timed from elsewhere than '
                        f'scan_en, as {" ".join(others[:3])}')
    margins = {}
    for kind in ('setup', 'hold'):
        words = figures.get(f'{kind}_ps')
        margins[kind] = (number(words[0]), words[1]) if words and len(words) == 2 else (None, '-')
        if margins[kind][0] is None:
            failures.append(f'scan_enable {corner}: no {kind} margin in {path}')
        elif margins[kind][0] < 0:
            failures.append(f'scan_enable {corner}: {kind} margin {margins[kind][0]:.1f} ps at {margins[kind][1]}')
    line = (f'scan_enable  {corner}: change {figures.get("change_ps", ["?"])[0]} ps after the edge, {reached} of {pins} '
            f'enable pins timed ({figures.get("scan_flop_pins", ["?"])[0]} scan flops, '
            f'{figures.get("clock_gate_pins", ["?"])[0]} clock gates), worst setup {margins["setup"][0]} ps at '
            f'{margins["setup"][1]}, worst hold {margins["hold"][0]} ps at {margins["hold"][1]}')
    return line, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top', required=True)
    parser.add_argument('--partition', required=True)
    parser.add_argument('--netlist', nargs='+', help='the top netlist, then the partition netlist')
    parser.add_argument('--sdc', nargs='+')
    parser.add_argument('--modes', nargs='+', help='modes of the constraints, and scan_enable for the timing of scan_en')
    parser.add_argument('--libs', nargs='+', action='append', metavar=('CORNER', 'LIB'),
                        help='a corner and its Liberty files; repeat for each corner')
    parser.add_argument('--protocol', help='the scan test protocol, which gives the time at which scan_en changes')
    parser.add_argument('--clocks-from', metavar='FOLDER',
                        help='only hold the clock reports in FOLDER to the clock limits, without timing')
    parser.add_argument('--corners', nargs='+', default=['SS', 'FF'], help='corners of --clocks-from')
    parser.add_argument('--top-spef')
    parser.add_argument('--partition-spef')
    parser.add_argument('--no-parasitics', action='store_true',
                        help='a trial on netlists without parasitics and with ideal clocks, not a sign-off result')
    parser.add_argument('--sta', default='sta')
    parser.add_argument('--threads', type=int, default=2)
    parser.add_argument('--jobs', type=int, default=1, help='timer sessions run side by side')
    parser.add_argument('--out')
    parser.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()

    if args.clocks_from:
        failures = []
        for corner in args.corners:
            lines, missed = clock_limits(os.path.join(args.clocks_from, f'clock_arrival_func_{corner}.rpt'),
                                         args.top, corner)
            for line in lines:
                print(line)
            failures += missed
        for failure in failures:
            print('FAIL ' + failure)
        print(f'flat_timing: {"FAIL" if failures else "PASS"} (clock limits of the reports in {args.clocks_from})')
        return 1 if failures else 0
    for name in ('netlist', 'sdc', 'modes', 'libs', 'out'):
        if not getattr(args, name):
            parser.error(f'--{name} is needed unless --clocks-from is given')

    os.makedirs(args.out, exist_ok=True)
    failures = []
    change = None
    if 'scan_enable' in args.modes:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        from check_protocol import Protocol, ProtocolError
        if not args.protocol:
            failures.append('scan_enable needs the protocol (--protocol)')
        else:
            try:
                change = Protocol(args.protocol).changes.get('scan_en')
            except ProtocolError as error:
                failures.append(str(error))
            else:
                if change is None:
                    failures.append(f'{args.protocol} gives no change time for scan_en')
    inputs = list(args.netlist) + list(args.sdc) + [lib for corner in args.libs for lib in corner[1:]]
    if not args.no_parasitics:
        for name, path in (('top', args.top_spef), ('partition', args.partition_spef)):
            if not path:
                failures.append(f'no parasitics given for the {name}')
            else:
                inputs.append(path)
    missing = [path for path in inputs if not os.path.exists(path)]
    for path in missing:
        failures.append(f'cannot run: {path} does not exist')
    if failures:
        for failure in failures:
            print('FAIL ' + failure)
        print('flat_timing: FAIL: not run')
        return 1

    parasitics = 'none' if args.no_parasitics else 'required'

    def run_session(corner, libs, mode):
        """one timer session; returns its exit status (None on a time-out) and seconds"""
        environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=os.path.abspath(args.out),
                           FLAT_TOP=args.top, FLAT_PARTITION=args.partition, FLAT_PARASITICS=parasitics,
                           FLAT_LIBS=' '.join(os.path.abspath(lib) for lib in libs),
                           FLAT_NETLISTS=' '.join(os.path.abspath(path) for path in args.netlist),
                           FLAT_SDC=' '.join(os.path.abspath(path) for path in args.sdc),
                           FLAT_SCAN_ENABLE_CHANGE=str(change),
                           FLAT_TOP_SPEF=os.path.abspath(args.top_spef) if args.top_spef else '',
                           FLAT_PARTITION_SPEF=os.path.abspath(args.partition_spef) if args.partition_spef else '')
        log = os.path.join(args.out, f'flat_{mode}_{corner}.log')
        start = time.time()
        with open(log, 'w') as handle:
            try:
                status = subprocess.run([args.sta, '-no_splash', '-exit', '-threads', str(args.threads), SCRIPT],
                                        stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                        timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status = None
        return status, time.time() - start

    sessions = []
    for corner, *libs in args.libs:
        for mode in args.modes:
            report = os.path.join(args.out, f'scan_enable_{corner}.rpt' if mode == 'scan_enable' else
                                  f'timing_{mode}_{corner}.rpt')
            if os.path.exists(report):
                os.remove(report)
            sessions.append((corner, libs, mode, report))

    # the sessions are independent: they run side by side, and their results
    # are read in the order of the corners and modes
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run_session, corner, libs, mode) for corner, libs, mode, _ in sessions]
        for (corner, libs, mode, report), future in zip(sessions, futures):
            status, seconds = future.result()
            log = os.path.join(args.out, f'flat_{mode}_{corner}.log')
            if status != 0 or not os.path.exists(report):
                failures.append(f'{mode} {corner}: the timer stopped (exit {status}), log {log}')
                continue
            if mode == 'scan_enable':
                line, missed = scan_enable_result(report, corner, not args.no_parasitics)
                print(f'{line} ({seconds:.0f} s)')
                failures += missed
                continue
            figures = read_report(report)
            setup = number(figures.get('setup_ps'))
            hold = number(figures.get('hold_ps'))
            line = (f'{mode:12s} {corner}: setup {figures.get("setup_ps")} ps (TNS {figures.get("setup_tns_ps")}), '
                    f'hold {figures.get("hold_ps")} ps, across the partition edge setup '
                    f'{figures.get("boundary_setup_ps")} ps, hold {figures.get("boundary_hold_ps")} ps, '
                    f'setup but at lockup latches {figures.get("setup_without_lockups_ps")} ps, '
                    f'hold into and out of lockup latches {figures.get("lockup_hold_in_ps")} and '
                    f'{figures.get("lockup_hold_out_ps")} ps, '
                    f'parasitics {figures.get("parasitics")} ({seconds:.0f} s)')
            print(line)
            if setup is None or setup < 0:
                failures.append(f'{mode} {corner}: setup slack {figures.get("setup_ps")} ps')
            if hold is None or hold < 0:
                failures.append(f'{mode} {corner}: hold slack {figures.get("hold_ps")} ps')
            annotated = figures.get('parasitics', '').split()
            if not args.no_parasitics and ('top' not in annotated or len(annotated) < 2):
                failures.append(f'{mode} {corner}: parasitics were not read for every level')
            if mode == 'func' and not args.no_parasitics:
                lines, missed = clock_limits(os.path.join(args.out, f'clock_arrival_func_{corner}.rpt'), args.top, corner)
                for line in lines:
                    print(line)
                failures += missed

    for failure in failures:
        print('FAIL ' + failure)
    kind = 'trial without parasitics and with ideal clocks, not a sign-off result' if args.no_parasitics else 'with parasitics'
    print(f'flat_timing: {"FAIL" if failures else "PASS"} ({kind})')
    return 1 if failures else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, RuntimeError, KeyError, ValueError) as error:
        print(f'FAIL {error}')
        print('flat_timing: FAIL: not run')
        sys.exit(1)
