#!/usr/bin/env python3
"""Write an eqcheck job and a copy of a layout netlist without the given output ports."""
import argparse
import re
import sys


def remove_ports(text, ports):
    for port in ports:
        name = re.escape(port)
        text = re.sub(r'(\(|,)\s*' + name + r'\s*(?=[,)])', r'\1', text, count=1)
        text = re.sub(r'\(\s*,', '(', text)
        text = re.sub(r',\s*\)', ')', text)
        text = re.sub(r'^\s*output\s*(\[[^\]]*\])?\s*' + name + r'\s*;\s*\n', '', text, flags=re.M)
        text = re.sub(r'^\s*assign\s+' + name + r'(\[\d+\])?\s*=[^;]*;\s*\n', '', text, flags=re.M)
        if re.search(r'\b' + name + r'\b(?!_)', text):
            sys.exit(f'prepare.py: {port} is still used in the netlist')
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--remove-port', nargs='*', default=[])
    parser.add_argument('--job', required=True)
    parser.add_argument('--job-out', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--libs', nargs='*', default=[])
    parser.add_argument('--zero', nargs='*', default=[])
    parser.add_argument('--threads', default='6')
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.out, 'w') as handle:
        handle.write(remove_ports(text, args.remove_port))

    with open(args.job) as handle:
        job = handle.read()
    job = job.replace('@TOP@', args.top)
    job = job.replace('@LIBS@', '[' + ', '.join(f"'{lib}'" for lib in args.libs) + ']')
    job = job.replace('@CONSTANTS@', '{' + ', '.join(f'{name}: 0' for name in args.zero) + '}')
    job = job.replace('@THREADS@', args.threads)
    with open(args.job_out, 'w') as handle:
        handle.write(job)


if __name__ == '__main__':
    main()
