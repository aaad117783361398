#!/usr/bin/env python3
"""Reader of the pattern generator's pattern set (patterns.txt) and fault list
(faults.tsv), with the scan streams that a tester applies and expects."""

import argparse
import re
import sys

CLASSES = ('DT', 'TI', 'UU', 'BL', 'RE', 'AU', 'AB', 'UD')
FAULT_COLUMNS = ['id', 'site', 'stuck', 'class', 'representative', 'pattern', 'block', 'cause']
COVERAGE_SECTIONS = ('[faults]', '[causes]', '[off_chain]', '[patterns]')


class FormatError(Exception):
    pass


class Chain:
    def __init__(self, index, length, scan_in, scan_out):
        self.index = index
        self.length = length
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.cells = []  # (instance, in_parity, out_parity), position 1 first


class Pattern:
    def __init__(self, number, kind, captures):
        self.number = number
        self.kind = kind
        self.captures = captures
        self.load = {}
        self.force = {}
        self.measure = {}
        self.unload = {}


class PatternSet:
    def __init__(self):
        self.design = None
        self.protocol = None
        self.hold = {}
        self.shift = {}
        self.capture = {}
        self.clocks = []
        self.chains = {}
        self.inputs = []
        self.outputs = []
        self.patterns = []

    @property
    def longest(self):
        return max(chain.length for chain in self.chains.values())

    def shift_in(self, pattern):
        """Bits applied at each chain's scan input, shift cycle 1 first."""
        longest = self.longest
        streams = {}
        for index, chain in self.chains.items():
            bits = pattern.load[index]
            stream = []
            for cycle in range(1, longest + 1):
                position = longest - cycle + 1
                if position > chain.length:
                    stream.append('0')
                    continue
                value = bits[position - 1]
                parity = chain.cells[position - 1][1]
                stream.append(value if value == 'X' else str(int(value) ^ parity))
            streams[index] = ''.join(stream)
        return streams

    def shift_out(self, pattern):
        """Values expected at each chain's scan output before unload edge k = 1, 2, ..."""
        streams = {}
        for index, chain in self.chains.items():
            bits = pattern.unload[index]
            stream = []
            for edge in range(1, chain.length + 1):
                position = chain.length - edge + 1
                value = bits[position - 1]
                parity = chain.cells[position - 1][2]
                stream.append(value if value == 'X' else str(int(value) ^ parity))
            streams[index] = ''.join(stream)
        return streams


def _bits(text, length, where, allowed='01X'):
    if len(text) != length or any(c not in allowed for c in text):
        raise FormatError(f'{where}: expected {length} characters of {allowed}, found {len(text)}')
    return text


def read_patterns(path):
    result = PatternSet()
    current = None
    seen_format = False
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f'{path}:{number}'
            line = line.rstrip('\n')
            if not line or line.startswith('#'):
                continue
            if ended:
                raise FormatError(f'{where}: text after end')
            words = line.split()
            key = words[0]
            try:
                if key == 'format':
                    if words[1:] != ['sbr-patterns', '1']:
                        raise FormatError(f'{where}: unknown format {" ".join(words[1:])}')
                    seen_format = True
                elif not seen_format:
                    raise FormatError(f'{where}: the file does not start with its format line')
                elif key == 'design' and len(words) == 2:
                    result.design = words[1]
                elif key == 'protocol' and len(words) == 2:
                    result.protocol = words[1]
                elif key in ('hold', 'shift', 'capture') and len(words) == 3 and words[2] in ('0', '1'):
                    getattr(result, key)[words[1]] = int(words[2])
                elif key == 'clock' and len(words) == 2:
                    result.clocks.append(words[1])
                elif key == 'chain' and len(words) == 5:
                    chain = Chain(int(words[1]), int(words[2]), words[3], words[4])
                    result.chains[chain.index] = chain
                elif key == 'cell' and len(words) == 6:
                    chain = result.chains[int(words[1])]
                    position = int(words[2])
                    if position != len(chain.cells) + 1:
                        raise FormatError(f'{where}: cell position {position} out of order')
                    chain.cells.append((words[3], int(words[4]), int(words[5])))
                elif key == 'input' and len(words) == 3:
                    if int(words[1]) != len(result.inputs):
                        raise FormatError(f'{where}: input column out of order')
                    result.inputs.append(words[2])
                elif key == 'output' and len(words) == 3:
                    if int(words[1]) != len(result.outputs):
                        raise FormatError(f'{where}: output column out of order')
                    result.outputs.append(words[2])
                elif key == 'pattern' and len(words) == 4 and words[2] in ('chain', 'capture'):
                    current = Pattern(int(words[1]), words[2], int(words[3]))
                    if current.number != len(result.patterns) + 1:
                        raise FormatError(f'{where}: pattern {current.number} out of order')
                    result.patterns.append(current)
                elif key in ('load', 'unload') and len(words) == 3 and current is not None:
                    chain = result.chains[int(words[1])]
                    getattr(current, key)[chain.index] = _bits(words[2], chain.length, where)
                elif key == 'force' and len(words) == 3 and current is not None:
                    current.force[int(words[1])] = _bits(words[2], len(result.inputs), where)
                elif key == 'measure' and len(words) == 3 and current is not None:
                    current.measure[int(words[1])] = _bits(words[2], len(result.outputs), where)
                elif key == 'end' and len(words) == 1:
                    ended = True
                else:
                    raise FormatError(f'{where}: cannot parse {line!r}')
            except (KeyError, ValueError, IndexError) as error:
                raise FormatError(f'{where}: cannot parse {line!r} ({error})') from None
    if not ended:
        raise FormatError(f'{path}: no end line')
    for chain in result.chains.values():
        if len(chain.cells) != chain.length:
            raise FormatError(f'{path}: chain {chain.index} lists {len(chain.cells)} cells for length {chain.length}')
    for pattern in result.patterns:
        for key in ('load', 'unload'):
            if set(getattr(pattern, key)) != set(result.chains):
                raise FormatError(f'{path}: pattern {pattern.number} lacks a {key} line of some chain')
        if pattern.kind == 'chain':
            if pattern.captures != 0 or pattern.load != pattern.unload:
                raise FormatError(f'{path}: chain pattern {pattern.number} is not a flush')
        else:
            for cycle in range(1, pattern.captures + 1):
                if cycle not in pattern.force or cycle not in pattern.measure:
                    raise FormatError(f'{path}: pattern {pattern.number} lacks force or measure {cycle}')
    return result


def read_faults(path):
    faults = []
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != FAULT_COLUMNS:
            raise FormatError(f'{path}: header is {header}, not {FAULT_COLUMNS}')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(FAULT_COLUMNS):
                raise FormatError(f'{path}:{number}: {len(fields)} fields')
            row = dict(zip(FAULT_COLUMNS, fields))
            try:
                row['id'] = int(row['id'])
                row['stuck'] = int(row['stuck'])
                row['representative'] = int(row['representative'])
                row['pattern'] = None if row['pattern'] == '-' else int(row['pattern'])
            except ValueError:
                raise FormatError(f'{path}:{number}: cannot parse {line.rstrip()!r}') from None
            if row['class'] not in CLASSES or row['stuck'] not in (0, 1) or row['id'] != len(faults):
                raise FormatError(f'{path}:{number}: cannot parse {line.rstrip()!r}')
            if (row['class'] == 'DT') != (row['pattern'] is not None):
                raise FormatError(f'{path}:{number}: a pattern number belongs to DT faults only')
            faults.append(row)
    return faults


def read_coverage(path):
    """Sections of coverage.txt, each a list of its lines."""
    sections = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip('\n')
            if line.startswith('#') or not line:
                continue
            if re.match(r'^\[\w+\]$', line):
                current = line
                sections[current] = []
            elif line == 'end':
                current = None
                sections['end'] = []
            elif current is not None:
                sections[current].append(line)
    missing = [name for name in COVERAGE_SECTIONS + ('end',) if name not in sections]
    if missing:
        raise FormatError(f'{path}: missing section {", ".join(missing)}')
    return sections


def check(patterns_path, faults_path, coverage_path=None):
    patterns = read_patterns(patterns_path)
    faults = read_faults(faults_path)
    count = len(patterns.patterns)
    for row in faults:
        representative = faults[row['representative']]
        if representative['representative'] != representative['id']:
            raise FormatError(f'{faults_path}: fault {row["id"]} has representative {representative["id"]}, which is not one')
        if row['class'] != representative['class']:
            raise FormatError(f'{faults_path}: fault {row["id"]} is {row["class"]}, its representative {representative["class"]}')
        if row['pattern'] is not None and not 1 <= row['pattern'] <= count:
            raise FormatError(f'{faults_path}: fault {row["id"]} names pattern {row["pattern"]} of {count}')
    if coverage_path:
        read_coverage(coverage_path)
    collapsed = [row for row in faults if row['representative'] == row['id']]
    counts = {name: sum(row['class'] == name for row in collapsed) for name in CLASSES}
    testable = len(collapsed) - counts['TI'] - counts['UU'] - counts['BL'] - counts['RE']
    print(f'patterns: {count} ({sum(p.kind == "chain" for p in patterns.patterns)} chain), '
          f'{len(patterns.chains)} chains, longest {patterns.longest}')
    print(f'faults: {len(faults)} uncollapsed, {len(collapsed)} collapsed, '
          + ', '.join(f'{name} {counts[name]}' for name in CLASSES))
    if testable:
        print(f'test coverage {100.0 * counts["DT"] / testable:.2f}%, fault coverage {100.0 * counts["DT"] / len(collapsed):.2f}%')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('patterns')
    parser.add_argument('faults')
    parser.add_argument('--coverage')
    args = parser.parse_args()
    try:
        check(args.patterns, args.faults, args.coverage)
    except (FormatError, OSError) as error:
        print(f'test_patterns: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
