"""Pattern files (format sbr-patterns 1) and fault lists (faults.tsv) of the
pattern generator, read for the gate-level proofs."""

import csv


class Cell:
    def __init__(self, chain, position, path, in_parity, out_parity):
        self.chain = chain
        self.position = position
        self.path = path
        self.in_parity = in_parity
        self.out_parity = out_parity


class Pattern:
    def __init__(self, number, kind, captures, line):
        self.number = number
        self.kind = kind
        self.captures = captures
        self.line = line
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
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.patterns = []

    @property
    def longest(self):
        return max(length for length, _, _ in self.chains.values())

    def cell_order(self):
        """Every scan cell, chain by chain, position 1 first."""
        return [self.cells[chain][position] for chain in sorted(self.chains)
                for position in range(1, self.chains[chain][0] + 1)]


def read_patterns(path):
    found = PatternSet()
    current = None
    seen_format = False
    finished = False
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            words = text.split()
            if not words or words[0].startswith('#'):
                continue
            key = words[0]
            where = f'{path}:{number}'
            if finished:
                raise ValueError(f'{where}: a line after the closing end')
            try:
                if key == 'format':
                    if words[1:] != ['sbr-patterns', '1']:
                        raise ValueError(f'unknown format {" ".join(words[1:])}')
                    seen_format = True
                elif key == 'design':
                    found.design = words[1]
                elif key == 'protocol':
                    found.protocol = words[1]
                elif key in ('hold', 'shift', 'capture'):
                    getattr(found, key)[words[1]] = words[2]
                elif key == 'clock':
                    found.clocks.append(words[1])
                elif key == 'chain':
                    found.chains[int(words[1])] = (int(words[2]), words[3], words[4])
                elif key == 'cell':
                    chain, position = int(words[1]), int(words[2])
                    found.cells.setdefault(chain, {})[position] = Cell(chain, position, words[3], int(words[4]),
                                                                       int(words[5]))
                elif key == 'input':
                    if int(words[1]) != len(found.inputs):
                        raise ValueError('input columns out of order')
                    found.inputs.append(words[2])
                elif key == 'output':
                    if int(words[1]) != len(found.outputs):
                        raise ValueError('output columns out of order')
                    found.outputs.append(words[2])
                elif key == 'pattern':
                    if current is not None:
                        found.patterns.append(current)
                    current = Pattern(int(words[1]), words[2], int(words[3]), number)
                    if current.kind not in ('chain', 'capture'):
                        raise ValueError(f'unknown pattern kind {current.kind}')
                elif key in ('load', 'unload'):
                    getattr(current, key)[int(words[1])] = words[2]
                elif key in ('force', 'measure'):
                    getattr(current, key)[int(words[1])] = words[2]
                elif key == 'end' and current is None:
                    finished = True
                elif key == 'end':
                    found.patterns.append(current)
                    current = None
                else:
                    raise ValueError(f'unknown line {key}')
            except (IndexError, AttributeError) as error:
                raise ValueError(f'{where}: cannot read {text.strip()!r} ({error})')
            except ValueError as error:
                raise ValueError(f'{where}: {error}')
    if not seen_format:
        raise ValueError(f'{path}: no format line')
    if current is not None:
        raise ValueError(f'{path}: no end after pattern {current.number}')
    check_patterns(found, path)
    return found


def check_patterns(found, path):
    width = {'force': len(found.inputs), 'measure': len(found.outputs)}
    for chain, (length, _, _) in found.chains.items():
        positions = found.cells.get(chain, {})
        if sorted(positions) != list(range(1, length + 1)):
            raise ValueError(f'{path}: chain {chain} has {len(positions)} cell lines for {length} cells')
    for pattern in found.patterns:
        name = f'{path}: pattern {pattern.number}'
        for key in ('load', 'unload'):
            bits = getattr(pattern, key)
            if sorted(bits) != sorted(found.chains):
                raise ValueError(f'{name}: {key} lines for chains {sorted(bits)}')
            for chain, value in bits.items():
                if len(value) != found.chains[chain][0] or set(value) - set('01X'):
                    raise ValueError(f'{name}: {key} of chain {chain} is not {found.chains[chain][0]} of 0, 1, X')
        for key in ('force', 'measure'):
            cycles = getattr(pattern, key)
            wanted = list(range(1, pattern.captures + 1))
            if pattern.kind == 'chain':
                wanted = [1] if key == 'force' and 1 in cycles else []
            if sorted(cycles) != wanted:
                raise ValueError(f'{name}: {key} lines for cycles {sorted(cycles)}, expected {wanted}')
            for value in cycles.values():
                if len(value) != width[key] or set(value) - set('01X'):
                    raise ValueError(f'{name}: a {key} line is not {width[key]} of 0, 1, X')
        if pattern.kind == 'chain' and (pattern.captures != 0 or pattern.unload != pattern.load):
            raise ValueError(f'{name}: a chain pattern must have no capture and unload its load')


FAULT_FIELDS = ['id', 'site', 'stuck', 'class', 'representative', 'pattern', 'block', 'cause']
CLASSES = ('DT', 'TI', 'UU', 'BL', 'RE', 'AU', 'AB', 'UD')


def read_faults(path):
    with open(path, newline='') as handle:
        rows = list(csv.reader(handle, delimiter='\t'))
    if not rows or rows[0][:len(FAULT_FIELDS)] != FAULT_FIELDS:
        raise ValueError(f'{path}: the header is not {" ".join(FAULT_FIELDS)}')
    faults = []
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        if len(row) < len(FAULT_FIELDS):
            raise ValueError(f'{path}:{number}: {len(row)} fields')
        fault = dict(zip(FAULT_FIELDS, row))
        if fault['class'] not in CLASSES or fault['stuck'] not in ('0', '1'):
            raise ValueError(f'{path}:{number}: class {fault["class"]}, stuck {fault["stuck"]}')
        if (fault['class'] == 'DT') != (fault['pattern'] != '-'):
            raise ValueError(f'{path}:{number}: class {fault["class"]} with pattern {fault["pattern"]}')
        faults.append(fault)
    return faults
