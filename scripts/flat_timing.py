#!/usr/bin/env python3
"""Flat timing across the hierarchy: setup and hold of the top with every
partition instance expanded and annotated, one session for each mode and
corner, with scripts/flat_timing.tcl."""

import argparse
import os
import subprocess
import sys
import time

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'flat_timing.tcl')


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top', required=True)
    parser.add_argument('--partition', required=True)
    parser.add_argument('--netlist', nargs='+', required=True, help='the top netlist, then the partition netlist')
    parser.add_argument('--sdc', nargs='+', required=True)
    parser.add_argument('--modes', nargs='+', required=True)
    parser.add_argument('--libs', nargs='+', action='append', required=True, metavar=('CORNER', 'LIB'),
                        help='a corner and its Liberty files; repeat for each corner')
    parser.add_argument('--top-spef')
    parser.add_argument('--partition-spef')
    parser.add_argument('--no-parasitics', action='store_true',
                        help='a trial on netlists without parasitics and with ideal clocks, not a sign-off result')
    parser.add_argument('--sta', default='sta')
    parser.add_argument('--threads', type=int, default=2)
    parser.add_argument('--out', required=True)
    parser.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    failures = []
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
    for corner, *libs in args.libs:
        for mode in args.modes:
            environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=os.path.abspath(args.out),
                               FLAT_TOP=args.top, FLAT_PARTITION=args.partition, FLAT_PARASITICS=parasitics,
                               FLAT_LIBS=' '.join(os.path.abspath(lib) for lib in libs),
                               FLAT_NETLISTS=' '.join(os.path.abspath(path) for path in args.netlist),
                               FLAT_SDC=' '.join(os.path.abspath(path) for path in args.sdc),
                               FLAT_TOP_SPEF=os.path.abspath(args.top_spef) if args.top_spef else '',
                               FLAT_PARTITION_SPEF=os.path.abspath(args.partition_spef) if args.partition_spef else '')
            log = os.path.join(args.out, f'flat_{mode}_{corner}.log')
            report = os.path.join(args.out, f'timing_{mode}_{corner}.rpt')
            if os.path.exists(report):
                os.remove(report)
            start = time.time()
            with open(log, 'w') as handle:
                try:
                    status = subprocess.run([args.sta, '-no_splash', '-exit', '-threads', str(args.threads), SCRIPT],
                                            stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                            timeout=args.timeout).returncode
                except subprocess.TimeoutExpired:
                    status = None
            seconds = time.time() - start
            if status != 0 or not os.path.exists(report):
                failures.append(f'{mode} {corner}: the timer stopped (exit {status}), log {log}')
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
