#!/usr/bin/env python3
"""Exhaustive stuck-at fault simulation of small scan circuits, checked
against the pattern generator's faults.tsv and patterns.txt.

A test counts as detecting a fault only if it does so from every power-up
state and whatever pattern follows it, since neither is known to a single
pattern. This script shares no code with the generator, so that the two can
disagree.
"""

import argparse
import gzip
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

from simulation import command_template, kit_models


class CheckError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)
CELL_START = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []


def parse_liberty_group(tokens, position, group):
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            return position + 1
        name = token
        position += 1
        if tokens[position] == ':':
            value = tokens[position + 1]
            position += 2
            if position < len(tokens) and tokens[position] == ';':
                position += 1
            group.attrs[name] = value.strip('"')
        elif tokens[position] == '(':
            end = tokens.index(')', position)
            args = [t.strip('"') for t in tokens[position + 1:end] if t != ',']
            position = end + 1
            if position < len(tokens) and tokens[position] == '{':
                child = Group(name, args)
                position = parse_liberty_group(tokens, position + 1, child)
                group.groups.append(child)
            elif position < len(tokens) and tokens[position] == ';':
                position += 1
        else:
            raise CheckError(f'liberty: unexpected token {tokens[position]!r} after {name!r}')
    raise CheckError('liberty: unterminated group')


class LibCell:
    def __init__(self, group):
        self.name = group.args[0]
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.internal = {}
        self.ff = None
        self.latch = None
        self.table = None
        self.memory = None
        for child in group.groups:
            if child.kind == 'memory':
                self.memory = (int(child.attrs['address_width']), int(child.attrs['word_width']))
        for child in group.groups:
            if child.kind == 'pin':
                pin = child.args[0]
                direction = child.attrs.get('direction')
                if direction == 'input':
                    self.inputs.append(pin)
                elif direction == 'output':
                    self.outputs.append(pin)
                    text = child.attrs.get('function', child.attrs.get('state_function'))
                    if text is None:
                        raise CheckError(f'liberty: {self.name}/{pin} has no function')
                    self.functions[pin] = parse_expression(text)
                elif direction == 'internal':
                    self.internal[pin] = child.attrs.get('internal_node', pin)
                else:
                    raise CheckError(f'liberty: {self.name}/{pin} has direction {direction}')
            elif child.kind in ('ff', 'latch'):
                spec = {'vars': child.args}
                for key, value in child.attrs.items():
                    if key in ('clocked_on', 'next_state', 'enable', 'data_in', 'clear', 'preset'):
                        spec[key] = parse_expression(value)
                    elif key in ('clear_preset_var1', 'clear_preset_var2'):
                        spec[key] = value
                if child.kind == 'ff':
                    self.ff = spec
                else:
                    self.latch = spec
            elif child.kind == 'statetable':
                self.table = parse_statetable(self.name, child)
            elif child.kind == 'bus' and self.memory:
                # a RAM's buses, as wide as its memory group says
                pin = child.args[0]
                width = self.memory[0] if pin == 'addr_in' else self.memory[1]
                bits = [f'{pin}[{i}]' for i in range(width)]
                direction = child.attrs.get('direction')
                if (pin, direction) not in (('addr_in', 'input'), ('wd_in', 'input'), ('rd_out', 'output')):
                    raise CheckError(f'liberty: {self.name} bus {pin} is not a RAM pin')
                (self.inputs if direction == 'input' else self.outputs).extend(bits)
            elif child.kind in ('ff_bank', 'latch_bank', 'bus', 'bundle'):
                raise CheckError(f'liberty: {self.name} has a {child.kind} group, which is not modelled')
        if sum(x is not None for x in (self.ff, self.latch, self.table, self.memory)) > 1:
            raise CheckError(f'liberty: {self.name} has more than one storage group')
        if self.memory and sorted(self.inputs) != sorted(['clk', 'ce_in', 'we_in'] + [f'addr_in[{i}]' for i in range(self.memory[0])]
                                                         + [f'wd_in[{i}]' for i in range(self.memory[1])]):
            raise CheckError(f'liberty: {self.name} does not have the pins of a RAM')

    @property
    def storage(self):
        return self.ff is not None or self.latch is not None or self.table is not None or self.memory is not None


def parse_statetable(cell, group):
    inputs = group.args[0].split()
    nodes = group.args[1].split()
    if len(nodes) != 1:
        raise CheckError(f'liberty: {cell} statetable with {len(nodes)} internal nodes')
    rows = []
    for row in group.attrs['table'].replace('\\', ' ').split(','):
        fields = row.split(':')
        if len(fields) != 3:
            raise CheckError(f'liberty: {cell} statetable row {row!r}')
        levels = fields[0].split()
        current = fields[1].strip()
        following = fields[2].strip()
        if len(levels) != len(inputs):
            raise CheckError(f'liberty: {cell} statetable row {row!r}')
        if any(level not in ('L', 'H', '-') for level in levels) or current not in ('L', 'H', '-') \
                or following not in ('L', 'H', 'N'):
            raise CheckError(f'liberty: {cell} statetable row {row!r} uses a symbol that is not modelled')
        rows.append((levels, current, following))
    for m in range(1 << (len(inputs) + 1)):
        bits = [(m >> i) & 1 for i in range(len(inputs) + 1)]
        matching = [row for row in rows
                    if all(level == '-' or (level == 'H') == bool(bit) for level, bit in zip(row[0] + [row[1]], bits))]
        if len({row[2] for row in matching}) != 1:
            raise CheckError(f'liberty: {cell} statetable is incomplete or contradictory at {bits}')
    return {'inputs': inputs, 'node': nodes[0], 'rows': rows}


def open_text(path):
    if str(path).endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        starts = [(m.start(), m.end(), m.group(1)) for m in CELL_START.finditer(text)]
        for index, (start, body, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            tokens = LIBERTY_TOKEN.findall(text[body:end])
            group = Group('cell', [name])
            parse_liberty_group(tokens, 0, group)
            cells[name] = LibCell(group)
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise CheckError('liberty: no cell ' + ', '.join(missing))
    return cells


# boolean expressions of the liberty

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'()*&+|^])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == '':
                break
            raise CheckError(f'liberty: cannot read expression {text!r}')
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    state = {'i': 0}

    def peek():
        return tokens[state['i']]

    def take():
        token = tokens[state['i']]
        state['i'] += 1
        return token

    def factor():
        token = take()
        if token == '!':
            node = ('not', factor())
        elif token == '(':
            node = disjunction()
            if take() != ')':
                raise CheckError(f'liberty: unbalanced expression {text!r}')
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif token is not None and re.match(r'[A-Za-z_]', token):
            node = ('var', token)
        else:
            raise CheckError(f'liberty: cannot read expression {text!r}')
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def exclusive():
        node = factor()
        while peek() == '^':
            take()
            node = ('xor', node, factor())
        return node

    def conjunction():
        terms = [exclusive()]
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', ')', '^', "'")):
            if peek() in ('*', '&'):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ('and', terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ('+', '|'):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ('or', terms)

    tree = disjunction()
    if peek() is not None:
        raise CheckError(f'liberty: trailing text in expression {text!r}')
    return tree


def expression_variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == 'var':
        found.add(tree[1])
    elif tree[0] == 'not':
        expression_variables(tree[1], found)
    elif tree[0] == 'xor':
        expression_variables(tree[1], found)
        expression_variables(tree[2], found)
    elif tree[0] in ('and', 'or'):
        for term in tree[1]:
            expression_variables(term, found)
    return found


# structural verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bB][01]|\d+|[()\[\]:;,.{}]|\S")


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = VERILOG_TOKEN.findall(text)
    try:
        start = next(i for i in range(len(tokens) - 1) if tokens[i] == 'module' and tokens[i + 1] == top)
    except StopIteration:
        raise CheckError(f'netlist: no module {top} in {path}')
    end = tokens.index('endmodule', start)
    body = tokens[start:end]
    statements = []
    current = []
    for token in body:
        if token == ';':
            statements.append(current)
            current = []
        else:
            current.append(token)
    module = {'inputs': [], 'outputs': [], 'instances': []}
    for statement in statements[1:]:
        if not statement:
            continue
        keyword = statement[0]
        if keyword in ('input', 'output', 'wire'):
            bits = declared_bits(statement[1:])
            if keyword != 'wire':
                module[keyword + 's'].extend(bits)
        elif keyword == 'assign':
            raise CheckError(f'netlist: assign statements are not read ({" ".join(statement)})')
        else:
            module['instances'].append(read_instance(statement))
    return module


def declared_bits(tokens):
    msb = lsb = None
    if tokens and tokens[0] == '[':
        close = tokens.index(']')
        msb, lsb = int(tokens[1]), int(tokens[3])
        tokens = tokens[close + 1:]
    names = [t.lstrip('\\') for t in tokens if t != ',']
    bits = []
    for name in names:
        if msb is None:
            bits.append(name)
        else:
            step = -1 if msb >= lsb else 1
            bits.extend(f'{name}[{i}]' for i in range(msb, lsb + step, step))
    return bits


def read_instance(statement):
    cell = statement[0]
    name = statement[1].lstrip('\\')
    if statement[2] != '(' or statement[-1] != ')':
        raise CheckError(f'netlist: cannot read instance {" ".join(statement)}')
    pins = {}
    tokens = statement[3:-1]
    position = 0
    while position < len(tokens):
        if tokens[position] == ',':
            position += 1
            continue
        if tokens[position] != '.':
            raise CheckError(f'netlist: {name}: positional connections are not read')
        pin = tokens[position + 1]
        close = tokens.index(')', position)
        inner = tokens[position + 3:close]
        position = close + 1
        if inner and inner[0] == '{' and inner[-1] == '}':
            # a concatenation on a bus pin, most significant bit first
            items = []
            for item in ' '.join(inner[1:-1]).split(','):
                parts = item.split()
                if len(parts) == 1:
                    items.append(parts[0].lstrip('\\'))
                elif len(parts) == 4 and parts[1] == '[' and parts[3] == ']':
                    items.append(f'{parts[0].lstrip(chr(92))}[{parts[2]}]')
                else:
                    raise CheckError(f'netlist: {name}.{pin}: cannot read {item}')
            for offset, net in enumerate(items):
                pins[f'{pin}[{len(items) - 1 - offset}]'] = net
            continue
        if not inner:
            pins[pin] = None
        elif len(inner) == 1:
            pins[pin] = inner[0].lstrip('\\')
        elif len(inner) == 4 and inner[1] == '[' and inner[3] == ']':
            pins[pin] = f'{inner[0].lstrip(chr(92))}[{inner[2]}]'
        else:
            raise CheckError(f'netlist: {name}.{pin}: cannot read {" ".join(inner)}')
    return {'cell': cell, 'name': name, 'pins': pins}


# circuit model and generated three-valued evaluation

class Circuit:
    def __init__(self, module, library):
        self.inputs = module['inputs']
        self.outputs = module['outputs']
        self.instances = module['instances']
        self.library = library
        self.nets = {}
        self.drivers = {}
        self.loads = {}
        for port in self.inputs:
            self.net(port)
            self.drivers[port] = ('port', port)
        for instance in self.instances:
            cell = library[instance['cell']]
            # one net on a bus pin of one bit
            for pin in list(instance['pins']):
                if pin not in cell.inputs + cell.outputs and f'{pin}[0]' in cell.inputs + cell.outputs \
                        and f'{pin}[1]' not in cell.inputs + cell.outputs:
                    instance['pins'][f'{pin}[0]'] = instance['pins'].pop(pin)
            for pin, net in instance['pins'].items():
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise CheckError(f'netlist: {instance["name"]} has no pin {pin} in {cell.name}')
                if net is None:
                    continue
                if re.fullmatch(r"\d+'[bB][01]", net):
                    raise CheckError(f'netlist: {instance["name"]}.{pin} is tied by a constant, not a tie cell')
                self.net(net)
                if pin in cell.outputs:
                    if net in self.drivers:
                        raise CheckError(f'netlist: net {net} has two drivers')
                    self.drivers[net] = (instance['name'], pin)
                else:
                    self.loads.setdefault(net, []).append((instance['name'], pin))
            for pin in cell.inputs:
                if instance['pins'].get(pin) is None:
                    raise CheckError(f'netlist: {instance["name"]}.{pin} is not connected')
        for port in self.outputs:
            self.net(port)
            self.loads.setdefault(port, []).append(('port', port))
        for net in self.nets:
            if net not in self.drivers:
                raise CheckError(f'netlist: net {net} has no driver')
        self.by_name = {instance['name']: instance for instance in self.instances}
        # one storage element per flop, latch or table, and per bit of a RAM:
        # its words, then its output register
        self.storage = []
        self.storage_index = {}
        self.memory_bits = []
        for instance in self.instances:
            cell = library[instance['cell']]
            if not cell.storage:
                continue
            self.storage_index[instance['name']] = len(self.storage)
            if cell.memory:
                address, width = cell.memory
                names = [f'{instance["name"]}.word{k}[{j}]' for k in range(1 << address) for j in range(width)]
                names += [f'{instance["name"]}.read[{j}]' for j in range(width)]
                self.memory_bits.extend(range(len(self.storage), len(self.storage) + len(names)))
                self.storage.extend(names)
            else:
                self.storage.append(instance['name'])
        self.order = self.level_order()

    def net(self, name):
        if name not in self.nets:
            self.nets[name] = len(self.nets)
        return self.nets[name]

    def level_inputs(self, instance):
        cell = self.library[instance['cell']]
        used = set()
        for tree in cell.functions.values():
            used |= expression_variables(tree)
        spec = cell.ff or cell.latch
        if spec:
            for key in ('clear', 'preset', 'enable', 'data_in'):
                if key in spec:
                    used |= expression_variables(spec[key])
        if cell.table:
            used |= set(cell.table['inputs'])
        return [pin for pin in cell.inputs if pin in used]

    def level_order(self):
        pending = {}
        users = {}
        for instance in self.instances:
            sources = set()
            for pin in self.level_inputs(instance):
                driver = self.drivers[instance['pins'][pin]]
                if driver[0] != 'port':
                    sources.add(driver[0])
            pending[instance['name']] = len(sources)
            for source in sources:
                users.setdefault(source, []).append(instance['name'])
        ready = [i['name'] for i in self.instances if pending[i['name']] == 0]
        order = []
        while ready:
            name = ready.pop(0)
            order.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(self.instances):
            loop = sorted(name for name, count in pending.items() if count)
            raise CheckError('netlist: combinational loop through ' + ', '.join(loop[:8]))
        return order

    def faults(self):
        found = []
        for instance in self.instances:
            cell = self.library[instance['cell']]
            for pin in cell.inputs + cell.outputs:
                for stuck in (0, 1):
                    found.append((f'{instance["name"]}/{pin}', stuck))
        return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'const':
        return tree[1]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    if kind == 'xor':
        return evaluate(tree[1], values) ^ evaluate(tree[2], values)
    if kind == 'and':
        return int(all(evaluate(term, values) for term in tree[1]))
    return int(any(evaluate(term, values) for term in tree[1]))


def prime_implicants(variables, minterms):
    """Prime cubes (care mask, value) of the function with these minterms."""
    count = len(variables)
    full = (1 << count) - 1
    cubes = {(full, m) for m in minterms}
    primes = set()
    while cubes:
        merged = set()
        used = set()
        listed = sorted(cubes)
        for i, (mask, value) in enumerate(listed):
            for other_mask, other_value in listed[i + 1:]:
                if other_mask != mask:
                    continue
                difference = value ^ other_value
                if difference and difference & (difference - 1) == 0:
                    merged.add((mask & ~difference, value & ~difference))
                    used.add((mask, value))
                    used.add((other_mask, other_value))
        primes |= cubes - used
        cubes = merged
    return sorted(primes)


PRIME_CACHE = {}


def ternary_cover(tree):
    """Primes of the function and of its complement, which give its exact
    three-valued value: known one where a prime of the function holds,
    known zero where a prime of the complement holds."""
    key = repr(tree)
    if key not in PRIME_CACHE:
        variables = sorted(expression_variables(tree))
        if len(variables) > 12:
            raise CheckError(f'liberty: function of {len(variables)} variables')
        ones = []
        zeros = []
        for m in range(1 << len(variables)):
            values = {v: (m >> i) & 1 for i, v in enumerate(variables)}
            (ones if evaluate(tree, values) else zeros).append(m)
        PRIME_CACHE[key] = (variables, prime_implicants(variables, ones), prime_implicants(variables, zeros))
    return PRIME_CACHE[key]


class Emitter:
    def __init__(self):
        self.lines = []
        self.count = 0

    def cover(self, tree, env):
        variables, ones, zeros = ternary_cover(tree)
        for v in variables:
            if v not in env:
                raise CheckError(f'liberty: expression uses {v}, which the cell does not define')

        def side(primes):
            terms = []
            for mask, value in primes:
                literals = []
                for i, v in enumerate(variables):
                    if mask >> i & 1:
                        literals.append(env[v][0] if value >> i & 1 else env[v][1])
                terms.append('(' + ' & '.join(literals) + ')' if literals else 'A')
            return '(' + ' | '.join(terms) + ')' if terms else '0'
        return self.temp(side(ones), side(zeros))

    def temp(self, one, zero):
        self.count += 1
        name = f't{self.count}'
        self.lines.append(f'    {name}_1 = {one}')
        self.lines.append(f'    {name}_0 = {zero}')
        return (f'{name}_1', f'{name}_0')

    def expression(self, tree, env):
        if tree[0] not in ('const', 'var'):
            return self.cover(tree, env)
        kind = tree[0]
        if kind == 'const':
            return ('A', '0') if tree[1] else ('0', 'A')
        if kind == 'var':
            if tree[1] not in env:
                raise CheckError(f'liberty: expression uses {tree[1]}, which the cell does not define')
            return env[tree[1]]
        if kind == 'not':
            one, zero = self.expression(tree[1], env)
            return (zero, one)
        if kind == 'and':
            parts = [self.expression(term, env) for term in tree[1]]
            return self.temp(' & '.join(p[0] for p in parts), '(' + ' | '.join(p[1] for p in parts) + ')')
        if kind == 'or':
            parts = [self.expression(term, env) for term in tree[1]]
            return self.temp('(' + ' | '.join(p[0] for p in parts) + ')', ' & '.join(p[1] for p in parts))
        if kind == 'xor':
            a = self.temp(*self.expression(tree[1], env))
            b = self.temp(*self.expression(tree[2], env))
            return self.temp(f'({a[0]} & {b[1]}) | ({a[1]} & {b[0]})', f'({a[0]} & {b[0]}) | ({a[1]} & {b[1]})')
        raise CheckError(f'liberty: expression node {kind}')

    def mux(self, select, high, low):
        return self.temp(f'({select[0]} & {high[0]}) | ({select[1]} & {low[0]}) | ({high[0]} & {low[0]})',
                         f'({select[0]} & {high[1]}) | ({select[1]} & {low[1]}) | ({high[1]} & {low[1]})')


def level_value(code):
    return {'L': ('0', 'A'), 'H': ('A', '0')}.get(code, ('0', '0'))


def compile_machine(circuit, fault=None):
    """Generated settle and clock functions for one machine (good, or with one fault).

    A fault is (kind, name, pin, stuck) with kind 'pin' (an instance pin) or
    'port' (a port bit)."""
    library = circuit.library
    stuck_branch = {}
    stuck_net = {}
    stuck_output_port = {}
    if fault:
        kind, name, pin, stuck = fault
        value = ('A', '0') if stuck else ('0', 'A')
        if kind == 'port':
            if name in circuit.inputs:
                stuck_net[circuit.nets[name]] = value
            else:
                stuck_output_port[name] = value
        else:
            cell = library[circuit.by_name[name]['cell']]
            if pin in cell.outputs:
                net = circuit.by_name[name]['pins'].get(pin)
                if net is not None:
                    stuck_net[circuit.nets[net]] = value
            else:
                stuck_branch[(name, pin)] = value

    def pin_env(instance, pin, source):
        if (instance['name'], pin) in stuck_branch:
            return stuck_branch[(instance['name'], pin)]
        index = circuit.nets[instance['pins'][pin]]
        if source == 'local':
            return (f'n{index}_1', f'n{index}_0')
        return (f'{source}1[{index}]', f'{source}0[{index}]')

    # settle: every net from the inputs and the stored state
    settle = Emitter()
    for port_index, port in enumerate(circuit.inputs):
        index = circuit.nets[port]
        if index in stuck_net:
            settle.lines.append(f'    n{index}_1 = {stuck_net[index][0]}')
            settle.lines.append(f'    n{index}_0 = {stuck_net[index][1]}')
        else:
            settle.lines.append(f'    n{index}_1 = I1[{port_index}]')
            settle.lines.append(f'    n{index}_0 = I0[{port_index}]')
    for name in circuit.order:
        instance = circuit.by_name[name]
        cell = library[instance['cell']]
        env = {pin: pin_env(instance, pin, 'local') for pin in cell.inputs}
        state = circuit.storage_index.get(name)
        if cell.ff or cell.latch:
            spec = cell.ff or cell.latch
            first, second = spec['vars']
            held = (f'S1[{state}]', f'S0[{state}]')
            if cell.latch:
                enable = settle.expression(spec['enable'], env)
                data = settle.expression(spec['data_in'], env)
                held = settle.mux(enable, data, held)
                settle.lines.append(f'    U[{state}] |= A & ~{enable[1]}')
            value = held
            inverse = (held[1], held[0])
            if 'clear' in spec or 'preset' in spec:
                clear = settle.expression(spec['clear'], env) if 'clear' in spec else ('0', 'A')
                preset = settle.expression(spec['preset'], env) if 'preset' in spec else ('0', 'A')
                both = level_value(spec.get('clear_preset_var1', 'X'))
                both_inverse = level_value(spec.get('clear_preset_var2', 'X'))
                with_preset = settle.mux(preset, both, ('0', 'A'))
                without_preset = settle.mux(preset, ('A', '0'), held)
                value = settle.mux(clear, with_preset, without_preset)
                active = settle.temp(f'{clear[0]} & {preset[0]}', f'({clear[1]} | {preset[1]})')
                inverse = settle.mux(active, both_inverse, (value[1], value[0]))
            settle.lines.append(f'    S1[{state}] = {value[0]}')
            settle.lines.append(f'    S0[{state}] = {value[1]}')
            env[first] = value
            env[second] = inverse
        elif cell.table:
            table = cell.table
            node = table['node']
            current = (f'S1[{state}]', f'S0[{state}]')
            terms_one = []
            terms_zero = []
            hold_terms = []
            for levels, present, following in table['rows']:
                condition = []
                for pin, level in zip(table['inputs'], levels):
                    if level != '-':
                        condition.append(env[pin] if level == 'H' else (env[pin][1], env[pin][0]))
                if present != '-':
                    condition.append(current if present == 'H' else (current[1], current[0]))
                if condition:
                    cond = settle.temp(' & '.join(c[0] for c in condition), '(' + ' | '.join(c[1] for c in condition) + ')')
                else:
                    cond = ('A', '0')
                result = current if following == 'N' else level_value(following)
                if following == 'N':
                    hold_terms.append(cond)
                terms_one.append(f'({cond[1]} | {result[0]})')
                terms_zero.append(f'({cond[1]} | {result[1]})')
            value = settle.temp('A & ' + ' & '.join(terms_one), 'A & ' + ' & '.join(terms_zero))
            settle.lines.append(f'    S1[{state}] = {value[0]}')
            settle.lines.append(f'    S0[{state}] = {value[1]}')
            if hold_terms:
                settle.lines.append(f'    U[{state}] |= A & ~(' + ' | '.join(h[0] for h in hold_terms) + ')')
            else:
                settle.lines.append(f'    U[{state}] |= A')
            env[node] = value
            for pin, internal in cell.internal.items():
                env[pin] = value
        for pin in cell.outputs:
            if cell.memory:
                # the output register of the RAM
                bit = int(pin[pin.index('[') + 1:-1])
                index = state + (1 << cell.memory[0]) * cell.memory[1] + bit
                value = (f'S1[{index}]', f'S0[{index}]')
            else:
                value = settle.expression(cell.functions[pin], env)
            net = instance['pins'].get(pin)
            if net is None:
                continue
            index = circuit.nets[net]
            if index in stuck_net:
                value = stuck_net[index]
            settle.lines.append(f'    n{index}_1 = {value[0]}')
            settle.lines.append(f'    n{index}_0 = {value[1]}')
    count = len(circuit.nets)
    settle.lines.append('    return [' + ', '.join(f'n{i}_1' for i in range(count)) + '], ['
                        + ', '.join(f'n{i}_0' for i in range(count)) + ']')

    # rising edges of the flops, sampled on the nets before the edge
    clock = Emitter()
    updates = []
    for name in circuit.storage_index:
        instance = circuit.by_name[name]
        cell = library[instance['cell']]
        if cell.memory:
            updates += ram_edge(clock, circuit, instance, cell, pin_env)
            continue
        if not cell.ff:
            continue
        state = circuit.storage_index[name]
        spec = cell.ff
        low = {pin: pin_env(instance, pin, 'L') for pin in cell.inputs}
        high = {pin: pin_env(instance, pin, 'H') for pin in cell.inputs}
        current = (f'S1[{state}]', f'S0[{state}]')
        low[spec['vars'][0]] = current
        low[spec['vars'][1]] = (current[1], current[0])
        before = clock.expression(spec['clocked_on'], low)
        after = clock.expression(spec['clocked_on'], high)
        following = clock.expression(spec['next_state'], low)
        edge = clock.temp(f'{before[1]} & {after[0]}', f'({before[0]} | {after[1]})')
        clocked = clock.temp(f'({edge[0]} & {following[0]}) | ({edge[1]} & {current[0]}) | ({following[0]} & {current[0]})',
                             f'({edge[0]} & {following[1]}) | ({edge[1]} & {current[1]}) | ({following[1]} & {current[1]})')
        # an edge while the flop is held in set or reset changes nothing
        if 'clear' in spec or 'preset' in spec:
            clear = clock.expression(spec['clear'], high) if 'clear' in spec else ('0', 'A')
            preset = clock.expression(spec['preset'], high) if 'preset' in spec else ('0', 'A')
            both = level_value(spec.get('clear_preset_var1', 'X'))
            with_preset = clock.mux(preset, both, ('0', 'A'))
            without_preset = clock.mux(preset, ('A', '0'), clocked)
            clocked = clock.mux(clear, with_preset, without_preset)
        clock.lines.append(f'    R{state}_1 = {clocked[0]}')
        clock.lines.append(f'    R{state}_0 = {clocked[1]}')
        clock.lines.append(f'    U[{state}] |= A & ~{edge[1]}')
        updates.append(state)
    for state in updates:
        clock.lines.append(f'    S1[{state}] = R{state}_1')
        clock.lines.append(f'    S0[{state}] = R{state}_0')
    clock.lines.append('    return None')

    source = 'def settle(I1, I0, S1, S0, U, A):\n' + '\n'.join(settle.lines) + '\n'
    source += 'def clock(L1, L0, H1, H0, S1, S0, U, A):\n' + '\n'.join(clock.lines) + '\n'
    scope = {}
    exec(compile(source, f'<machine {fault}>', 'exec'), scope)
    return scope['settle'], scope['clock'], stuck_output_port


def ram_edge(clock, circuit, instance, cell, pin_env):
    """A RAM's rising edge as the project's own simulation model has it: with
    the enable, a write stores the word and leaves the output as it was, a
    read loads the output register from the addressed word. Unknown controls
    and addresses merge the words and outputs that they may reach."""
    address, width = cell.memory
    base = circuit.storage_index[instance['name']]
    low = {pin: pin_env(instance, pin, 'L') for pin in cell.inputs}
    high = {pin: pin_env(instance, pin, 'H') for pin in cell.inputs}
    edge = clock.temp(f'{low["clk"][1]} & {high["clk"][0]}', f'({low["clk"][0]} | {high["clk"][1]})')
    enable = clock.temp(f'{edge[0]} & {low["ce_in"][0]}', f'({edge[1]} | {low["ce_in"][1]})')
    write = clock.temp(f'{enable[0]} & {low["we_in"][0]}', f'({enable[1]} | {low["we_in"][1]})')
    read = clock.temp(f'{enable[0]} & {low["we_in"][1]}', f'({enable[1]} | {low["we_in"][0]})')
    updates = []
    matches = []
    for k in range(1 << address):
        ones = [low[f'addr_in[{i}]'][(k >> i & 1) ^ 1] for i in range(address)]
        misses = [low[f'addr_in[{i}]'][k >> i & 1] for i in range(address)]
        matches.append(clock.temp(' & '.join(ones), '(' + ' | '.join(misses) + ')'))
    for k in range(1 << address):
        select = clock.temp(f'{write[0]} & {matches[k][0]}', f'({write[1]} | {matches[k][1]})')
        for j in range(width):
            state = base + k * width + j
            current = (f'S1[{state}]', f'S0[{state}]')
            value = clock.mux(select, low[f'wd_in[{j}]'], current)
            clock.lines.append(f'    R{state}_1 = {value[0]}')
            clock.lines.append(f'    R{state}_0 = {value[1]}')
            clock.lines.append(f'    U[{state}] |= A & ~{select[1]}')
            updates.append(state)
    for j in range(width):
        word = [base + k * width + j for k in range(1 << address)]
        data = clock.temp(' & '.join(f'({matches[k][1]} | S1[{word[k]}])' for k in range(1 << address)),
                          ' & '.join(f'({matches[k][1]} | S0[{word[k]}])' for k in range(1 << address)))
        state = base + (1 << address) * width + j
        value = clock.mux(read, data, (f'S1[{state}]', f'S0[{state}]'))
        clock.lines.append(f'    R{state}_1 = {value[0]}')
        clock.lines.append(f'    R{state}_0 = {value[1]}')
        clock.lines.append(f'    U[{state}] |= A & ~{read[1]}')
        updates.append(state)
    return updates


# chains, traced from the netlist

def trace_chains(circuit, scan_ins, scan_outs):
    library = circuit.library
    chains = []
    for scan_in, scan_out in zip(scan_ins, scan_outs):
        cells = []
        net = scan_in
        parity = 0
        seen = set()
        while True:
            followers = []
            for name, pin in circuit.loads.get(net, []):
                if name == 'port':
                    if pin == scan_out:
                        followers.append(('out', pin, None))
                    continue
                cell = library[circuit.by_name[name]['cell']]
                if cell.ff and pin == 'SI':
                    followers.append(('cell', name, cell))
                elif cell.latch and pin in expression_variables(cell.latch['data_in']):
                    followers.append(('latch', name, cell))
                elif not cell.storage and len(cell.inputs) == 1 and len(cell.outputs) == 1:
                    tree = cell.functions[cell.outputs[0]]
                    if tree == ('var', pin):
                        followers.append(('buffer', name, 0))
                    elif tree == ('not', ('var', pin)):
                        followers.append(('buffer', name, 1))
            if len(followers) != 1:
                raise CheckError(f'chain {scan_in}: {len(followers)} ways on from net {net}')
            kind, name, detail = followers[0]
            if kind == 'out':
                if cells:
                    cells[-1]['out_parity_path'] = parity
                break
            if name in seen:
                raise CheckError(f'chain {scan_in}: loops at {name}')
            seen.add(name)
            instance = circuit.by_name[name]
            if kind == 'buffer':
                parity ^= detail
                net = instance['pins'][library[instance['cell']].outputs[0]]
            elif kind == 'latch':
                output = detail.outputs[0]
                tree = detail.functions[output]
                first, second = detail.latch['vars']
                if tree in (('var', second), ('not', ('var', first))):
                    parity ^= 1
                elif tree != ('var', first):
                    raise CheckError(f'chain {scan_in}: cannot follow latch {name}')
                net = instance['pins'][output]
            else:
                if cells:
                    cells[-1]['out_parity_path'] = parity
                cells.append({'name': name, 'in_parity': None, 'arrival': parity})
                outputs = [pin for pin in detail.outputs if instance['pins'].get(pin)]
                if outputs != ['QN'] or detail.functions['QN'] != ('var', detail.ff['vars'][0]):
                    raise CheckError(f'chain {scan_in}: {name} is not a scan flop with QN as its only output')
                net = instance['pins']['QN']
                parity = 1
        if not cells:
            raise CheckError(f'chain {scan_in}: no scan cell before {scan_out}')
        # the stored value is SI at the edge, and QN is its complement
        for position, cell in enumerate(cells):
            if position == 0:
                cell['in_parity'] = cell['arrival']
            else:
                previous = cells[position - 1]
                cell['in_parity'] = previous['in_parity'] ^ cell['arrival']
        outward = 0
        for cell in reversed(cells):
            outward ^= cell['out_parity_path']
            cell['out_parity'] = outward
        chains.append({'scan_in': scan_in, 'scan_out': scan_out,
                       'cells': [(c['name'], c['in_parity'], c['out_parity']) for c in cells]})
    return chains


# lanes: every combination of the variables is one bit of an integer

CHUNK_BITS = 16


def variable_mask(variable, bits):
    period = 1 << (variable + 1)
    half = 1 << variable
    block = ((1 << half) - 1) << half
    total = 1 << bits
    repunit = ((1 << total) - 1) // ((1 << period) - 1)
    return block * repunit


class LaneSpace:
    """Lanes over scenario variables (lowest bits) and combination variables,
    cut into chunks of at most 2**CHUNK_BITS lanes."""

    def __init__(self, scenario, combination):
        self.scenario = list(scenario)
        self.combination = list(combination)
        self.names = self.scenario + self.combination
        self.local = min(len(self.names), CHUNK_BITS)
        self.chunks = 1 << (len(self.names) - self.local)
        self.all = (1 << (1 << self.local)) - 1
        self.masks = [variable_mask(v, self.local) for v in range(self.local)]
        self.index = {name: v for v, name in enumerate(self.names)}

    def value(self, name, chunk):
        v = self.index[name]
        if v < self.local:
            mask = self.masks[v]
            return (mask, self.all ^ mask)
        bit = (chunk >> (v - self.local)) & 1
        return (self.all, 0) if bit else (0, self.all)

    def block_all(self, mask):
        k = len(self.scenario)
        for i in range(k):
            mask &= mask >> (1 << i)
        if k == 0:
            return mask
        starts = self.all // ((1 << (1 << k)) - 1)
        return mask & starts

    def assignment(self, chunk, lane):
        result = {}
        for v, name in enumerate(self.names):
            if v < self.local:
                result[name] = (lane >> v) & 1
            else:
                result[name] = (chunk >> (v - self.local)) & 1
        return result


X = (0, 0)


def constant(bit, full):
    return (full, 0) if bit else (0, full)


def flip(value, parity):
    return (value[1], value[0]) if parity else value


# the test protocol and its cycles

class Protocol:
    def __init__(self, circuit, stated, chains):
        self.circuit = circuit
        self.clocks = list(stated['clocks'])
        self.held = dict(stated['held'])
        self.scan_enable = stated['scan_enable']
        self.resets = list(stated.get('resets', []))
        self.inputs = list(stated['inputs'])
        self.outputs = list(stated['outputs'])
        self.chains = chains
        self.length = max(len(chain['cells']) for chain in chains)
        self.shift_values = {self.scan_enable: 1}
        self.shift_values.update({port: 1 for port in self.resets})
        self.capture_values = {self.scan_enable: 0}
        self.columns_in = list(self.inputs)
        self.columns_out = list(self.outputs)
        self.padding = X
        for port in list(self.clocks) + list(self.held) + [self.scan_enable] + self.inputs:
            if port not in circuit.inputs:
                raise CheckError(f'protocol: {port} is not an input of the netlist')
        for port in self.outputs:
            if port not in circuit.outputs:
                raise CheckError(f'protocol: {port} is not an output')

    def shift_inputs(self, scan_bits, force, full):
        values = []
        scan_ins = {chain['scan_in']: c for c, chain in enumerate(self.chains)}
        for port in self.circuit.inputs:
            if port in self.clocks:
                value = (0, full)
            elif port in self.held:
                value = constant(self.held[port], full)
            elif port in self.shift_values:
                value = constant(self.shift_values[port], full)
            elif port in scan_ins:
                value = scan_bits[scan_ins[port]]
            else:
                value = force.get(port, X)
            values.append(value)
        return values

    def capture_inputs(self, force, full):
        values = []
        for port in self.circuit.inputs:
            if port in self.clocks:
                value = (0, full)
            elif port in self.held:
                value = constant(self.held[port], full)
            elif port in force:
                value = force[port]
            elif port in self.capture_values:
                value = constant(self.capture_values[port], full)
            else:
                value = X
            values.append(value)
        return values

    def cycles(self, load, forces, shift_force, unload_force, unload_bits, full):
        """load[c][p-1]: stored value of position p after the load; forces: one
        dict per capture; unload_bits[c][t-1]: scan_in at unload cycle t."""
        cycles = []
        length = self.length
        for t in range(1, length + 1):
            bits = []
            for c, chain in enumerate(self.chains):
                cells = chain['cells']
                position = length - t + 1
                if position <= len(cells):
                    bits.append(flip(load[c][position - 1], cells[position - 1][1]))
                else:
                    bits.append(self.padding if self.padding == X else constant(self.padding, full))
            # the last load edge leaves the RAMs' words and outputs unknown
            cycles.append((self.shift_inputs(bits, shift_force, full), [], 'load' if t == length else 'shift'))
        for j, force in enumerate(forces, start=1):
            strobes = [(('measure', j, k), port) for k, port in enumerate(self.columns_out)]
            cycles.append((self.capture_inputs(force, full), strobes, True))
        for k in range(1, length + 1):
            strobes = []
            bits = []
            for c, chain in enumerate(self.chains):
                m = len(chain['cells'])
                if k <= m:
                    strobes.append((('unload', c, m - k + 1), chain['scan_out']))
                bits.append(unload_bits[c][k - 1] if unload_bits else X)
            cycles.append((self.shift_inputs(bits, unload_force, full), strobes, 'shift' if k < length else False))
        return cycles


def simulate(circuit, machine, protocol, cycles, state, full, after_load=None):
    """after_load: value of each RAM bit after a load, unknown where not given."""
    settle, clock, stuck_output = machine
    after_load = after_load or {}
    clock_indices = [circuit.inputs.index(port) for port in protocol.clocks]
    S1, S0 = state
    S1 = list(S1)
    S0 = list(S0)
    updated = [0] * len(S1)
    results = []
    for values, strobes, pulse in cycles:
        I1 = [v[0] for v in values]
        I0 = [v[1] for v in values]
        L1, L0 = settle(I1, I0, S1, S0, updated, full)
        for tag, port in strobes:
            if port in stuck_output:
                one, zero = stuck_output[port]
                results.append((tag, full if one == 'A' else 0, full if zero == 'A' else 0))
            else:
                index = circuit.nets[port]
                results.append((tag, L1[index], L0[index]))
        if pulse:
            for index in clock_indices:
                I1[index] = full
                I0[index] = 0
            H1, H0 = settle(I1, I0, S1, S0, updated, full)
            clock(L1, L0, H1, H0, S1, S0, updated, full)
            # a RAM read or written by a shift edge counts for nothing: its
            # words and output are unknown after every shift edge, and after
            # the last edge of a load they take the values being enumerated
            if pulse == 'shift':
                for k in circuit.memory_bits:
                    S1[k], S0[k] = X
            elif pulse == 'load':
                for k in circuit.memory_bits:
                    S1[k], S0[k] = after_load.get(k, X)
    return results, updated


def compare(good, faulty, full):
    detected = 0
    possible = 0
    for (tag, g1, g0), (_, f1, f0) in zip(good, faulty):
        detected |= (g1 & f0) | (g0 & f1)
        possible |= (g1 | g0) & ~(f1 | f0)
    return detected, possible & full


# exhaustive search

MAX_LANE_BITS = 27


class Context:
    def __init__(self, circuit, protocol, drive_ports):
        self.circuit = circuit
        self.protocol = protocol
        self.drive_ports = drive_ports
        driven = set(protocol.clocks) | set(protocol.held) | set(protocol.capture_values) | set(drive_ports)
        self.free_ports = [p for p in circuit.inputs if p not in driven and circuit.loads.get(p)]
        self.machines = {}
        self.good_cache = {}
        self.good_machine = compile_machine(circuit)

    def machine(self, fault):
        if fault not in self.machines:
            self.machines[fault] = compile_machine(self.circuit, fault)
        return self.machines[fault]

    def combination(self, depth):
        names = []
        for c, chain in enumerate(self.protocol.chains):
            names.extend(('load', c, p) for p in range(1, len(chain['cells']) + 1))
        for j in range(1, depth + 1):
            names.extend(('force', j, port) for port in self.drive_ports)
        return names

    def cycles(self, space, chunk, depth):
        load = [[space.value(('load', c, p), chunk) for p in range(1, len(chain['cells']) + 1)]
                for c, chain in enumerate(self.protocol.chains)]
        forces = []
        for j in range(1, depth + 1):
            force = {port: space.value(('force', j, port), chunk) for port in self.drive_ports}
            for port in self.free_ports:
                if ('free', j, port) in space.index:
                    force[port] = space.value(('free', j, port), chunk)
            forces.append(force)
        # the chain test drives every input at 0 while it shifts
        first = forces[0] if forces else {port: (0, space.all) for port in self.drive_ports}
        # the next pattern is unknown: a test must detect whatever follows it
        following = {port: space.value(('next', port), chunk) for port in self.drive_ports
                     if ('next', port) in space.index}
        return self.protocol.cycles(load, forces, first, following, None, space.all)

    def after_load(self, space, chunk):
        return {k: space.value(('mem', k), chunk) for k in self.circuit.memory_bits if ('mem', k) in space.index}

    def initial(self, space, chunk):
        count = len(self.circuit.storage)
        S1 = [0] * count
        S0 = [0] * count
        for name in space.scenario:
            if name[0] == 'init':
                S1[name[1]], S0[name[1]] = space.value(name, chunk)
        return S1, S0

    def good(self, space, chunk, depth):
        key = (depth, tuple(space.scenario), chunk)
        if key not in self.good_cache:
            if len(self.good_cache) > 64:
                self.good_cache.clear()
            cycles = self.cycles(space, chunk, depth)
            count = len(self.circuit.storage)
            self.good_cache[key] = (cycles, simulate(self.circuit, self.good_machine, self.protocol, cycles,
                                                     ([0] * count, [0] * count), space.all, self.after_load(space, chunk))[0])
        return self.good_cache[key]

    def run(self, fault, depth, scenario, stop_on_detection=True):
        space = LaneSpace(scenario, self.combination(depth))
        if len(space.names) > MAX_LANE_BITS:
            return {'verdict': 'undecided', 'reason': f'{len(space.names)} lane variables'}
        machine = self.machine(fault)
        signature = []
        possible = False
        never = set(range(len(self.circuit.storage)))
        witness = None
        for chunk in range(space.chunks):
            cycles, good = self.good(space, chunk, depth)
            faulty, updated = simulate(self.circuit, machine, self.protocol, cycles, self.initial(space, chunk), space.all,
                                       self.after_load(space, chunk))
            detected, maybe = compare(good, faulty, space.all)
            hit = space.block_all(detected)
            if hit and witness is None:
                lane = (hit & -hit).bit_length() - 1
                witness = space.assignment(chunk, lane)
                if stop_on_detection:
                    break
            if maybe:
                possible = True
            never &= {k for k, u in enumerate(updated) if u == 0}
            if not stop_on_detection:
                signature.append(tuple((f1, f0) for _, f1, f0 in faulty))
        if witness is not None:
            return {'verdict': 'detected', 'witness': witness, 'signature': signature}
        if not possible:
            return {'verdict': 'undetectable', 'signature': signature}
        return {'verdict': 'possible', 'never': never, 'signature': signature}

    def decide(self, fault, depth, first=None):
        """Three-valued search first. Where the faulty machine leaves a strobe
        unknown, power-up values and undriven inputs become lane variables, so
        that a test counts only if it detects the fault from every start: the
        stopped elements first, then every element. A verdict reached with
        fewer variables holds with more, since the rest stay unknown."""
        result = first if first is not None else self.run(fault, depth, [])
        free = [('free', j, port) for j in range(1, depth + 1) for port in self.free_ports]
        shifted = set(self.protocol.shift_values) | {chain['scan_in'] for chain in self.protocol.chains}
        free += [('next', port) for port in self.drive_ports if port not in shifted]
        # a RAM's power-up values never reach a capture, since every load
        # leaves its words and output unknown: those are enumerated instead
        memory = set(self.circuit.memory_bits)
        everything = {('init', k) for k in range(len(self.circuit.storage)) if k not in memory}
        everything |= {('mem', k) for k in memory}
        tried = set()
        stopped = set()
        reason = 'unknown values remain with every start enumerated'
        while result['verdict'] == 'possible':
            stopped |= {('init', k) for k in result['never'] if k not in memory}
            candidates = [stopped, stopped | set(free), everything, everything | set(free)]
            scenario = None
            for candidate in candidates:
                key = tuple(sorted(candidate))
                if key in tried or not candidate:
                    continue
                if len(candidate) + len(self.combination(depth)) > MAX_LANE_BITS:
                    reason = f'{len(candidate) + len(self.combination(depth))} lane variables'
                    tried.add(key)
                    continue
                scenario = list(key)
                break
            if scenario is None:
                return {'verdict': 'undecided', 'reason': reason, 'scenario': sorted(tried)[-1] if tried else []}
            tried.add(tuple(scenario))
            result = self.run(fault, depth, scenario)
            result['scenario'] = scenario
        result.setdefault('scenario', [])
        return result


def parse_fault(circuit, site, stuck):
    if '/' in site:
        name, pin = site.rsplit('/', 1)
        if name not in circuit.by_name:
            raise CheckError(f'fault site {site}: no instance {name}')
        cell = circuit.library[circuit.by_name[name]['cell']]
        if pin not in cell.inputs and pin not in cell.outputs:
            raise CheckError(f'fault site {site}: no pin {pin}')
        return ('pin', name, pin, stuck)
    if site in circuit.inputs or site in circuit.outputs:
        return ('port', site, None, stuck)
    raise CheckError(f'fault site {site}: neither a pin nor a port')


def fault_site(fault):
    kind, name, pin, stuck = fault
    return f'{name}/{pin}' if kind == 'pin' else name


def describe_witness(witness, depth):
    loads = {}
    forces = {}
    starts = 0
    unknown = 0
    for name, bit in witness.items():
        if name[0] == 'load':
            loads.setdefault(name[1], {})[name[2]] = str(bit)
        elif name[0] == 'force':
            forces.setdefault(name[1], []).append(f'{name[2]}={bit}')
        elif name[0] in ('init', 'mem'):
            starts += 1
        else:
            unknown += 1
    text = ' '.join(f'load{c}=' + ''.join(v[p] for p in sorted(v)) for c, v in sorted(loads.items()))
    for j in sorted(forces):
        text += f' force{j}:' + ','.join(forces[j])
    if starts or unknown:
        text += f' (shown for every power-up value of {starts} elements and every value of {unknown} undriven inputs)'
    return f'{depth} captures: {text}'


# generator output

def read_patterns(path):
    data = {'hold': {}, 'shift': {}, 'capture': {}, 'clock': [], 'chains': {}, 'cells': {},
            'inputs': {}, 'outputs': {}, 'patterns': []}
    current = None
    with open(path) as handle:
        for number, raw in enumerate(handle, start=1):
            line = raw.strip()
            if not line or line.startswith('#'):
                continue
            fields = line.split()
            key = fields[0]

            def fail():
                raise CheckError(f'{path}:{number}: cannot read {line!r}')
            try:
                if key == 'format':
                    if fields[1:] != ['sbr-patterns', '1']:
                        fail()
                elif key == 'design':
                    data['design'] = fields[1]
                elif key == 'protocol' and current is None:
                    data['protocol'] = fields[1]
                elif key in ('hold', 'shift', 'capture') and current is None:
                    if len(fields) != 3 or fields[2] not in ('0', '1'):
                        fail()
                    data[key][fields[1]] = int(fields[2])
                elif key == 'clock':
                    data['clock'].append(fields[1])
                elif key == 'chain':
                    data['chains'][int(fields[1])] = (int(fields[2]), fields[3], fields[4])
                elif key == 'cell':
                    data['cells'][(int(fields[1]), int(fields[2]))] = (fields[3], int(fields[4]), int(fields[5]))
                elif key == 'input':
                    data['inputs'][int(fields[1])] = fields[2]
                elif key == 'output':
                    data['outputs'][int(fields[1])] = fields[2]
                elif key == 'pattern':
                    if current is not None:
                        data['patterns'].append(current)
                    if len(fields) != 4 or fields[2] not in ('chain', 'capture'):
                        fail()
                    current = {'number': int(fields[1]), 'kind': fields[2], 'captures': int(fields[3]),
                               'load': {}, 'force': {}, 'measure': {}, 'unload': {}, 'line': number}
                elif key in ('load', 'force', 'measure', 'unload') and current is not None:
                    if len(fields) != 3 or set(fields[2]) - set('01X'):
                        fail()
                    current[key][int(fields[1])] = fields[2]
                elif key == 'end':
                    if current is not None:
                        data['patterns'].append(current)
                    current = None
                else:
                    fail()
            except (IndexError, ValueError):
                fail()
    if current is not None:
        data['patterns'].append(current)
    return data


FAULT_COLUMNS = ['id', 'site', 'stuck', 'class', 'representative', 'pattern', 'block', 'cause']
CLASSES = ('DT', 'TI', 'UU', 'BL', 'RE', 'AU', 'AB', 'UD')


def read_faults(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != FAULT_COLUMNS:
            raise CheckError(f'{path}: header {header} is not {FAULT_COLUMNS}')
        for number, raw in enumerate(handle, start=2):
            line = raw.rstrip('\n')
            if not line:
                continue
            fields = line.split('\t')
            if len(fields) != len(FAULT_COLUMNS) or fields[2] not in ('0', '1') or fields[3] not in CLASSES:
                raise CheckError(f'{path}:{number}: cannot read {line!r}')
            rows.append(dict(zip(FAULT_COLUMNS, fields)))
    return rows


# one circuit

def pattern_values(bits, full):
    return [X if b == 'X' else constant(int(b), full) for b in bits]


def file_protocol(circuit, stated, chains, patterns, problems):
    protocol = Protocol(circuit, stated, chains)
    protocol.held = dict(patterns['hold'])
    protocol.shift_values = dict(patterns['shift'])
    protocol.capture_values = dict(patterns['capture'])
    protocol.clocks = list(patterns['clock'])
    protocol.columns_in = [patterns['inputs'][k] for k in sorted(patterns['inputs'])]
    protocol.columns_out = [patterns['outputs'][k] for k in sorted(patterns['outputs'])]
    protocol.padding = 0
    for port in protocol.columns_in + list(protocol.held) + list(protocol.shift_values) + protocol.clocks:
        if port not in circuit.inputs:
            problems.append(f'protocol: patterns name {port}, which is not an input')
    for port in protocol.columns_out:
        if port not in circuit.outputs:
            problems.append(f'protocol: patterns strobe {port}, which is not an output')
    if patterns['hold'] != stated['held']:
        problems.append(f'protocol: held pins {patterns["hold"]}, stated {stated["held"]}')
    if sorted(patterns['clock']) != sorted(stated['clocks']):
        problems.append(f'protocol: clocks {patterns["clock"]}, stated {stated["clocks"]}')
    expected_shift = {stated['scan_enable']: 1, **{port: 1 for port in stated.get('resets', [])}}
    if patterns['shift'] != expected_shift:
        problems.append(f'protocol: shift values {patterns["shift"]}, stated {expected_shift}')
    if patterns['capture'].get(stated['scan_enable']) != 0:
        problems.append(f'protocol: {stated["scan_enable"]} is not 0 in capture')
    for port in stated['inputs']:
        if circuit.loads.get(port) and port not in protocol.columns_in:
            problems.append(f'protocol: input {port} is not driven in capture')
    for port in stated['outputs']:
        if port not in protocol.columns_out:
            problems.append(f'protocol: output {port} is not strobed')
    if len(patterns['chains']) != len(chains):
        problems.append(f'chains: patterns have {len(patterns["chains"])}, the netlist {len(chains)}')
    mapping = {}
    for number, (length, scan_in, scan_out) in sorted(patterns['chains'].items()):
        match = [c for c, chain in enumerate(chains) if chain['scan_in'] == scan_in]
        if not match or chains[match[0]]['scan_out'] != scan_out or len(chains[match[0]]['cells']) != length:
            problems.append(f'chains: chain {number} ({length} cells, {scan_in} to {scan_out}) is not in the netlist')
            continue
        mapping[number] = match[0]
        traced = chains[match[0]]['cells']
        for position, (name, in_parity, out_parity) in enumerate(traced, start=1):
            declared = patterns['cells'].get((number, position))
            if declared != (name, in_parity, out_parity):
                problems.append(f'chains: chain {number} position {position} is {declared}, traced {(name, in_parity, out_parity)}')
    return protocol, mapping


def pattern_cycles(protocol, mapping, pattern, following, full):
    chains = protocol.chains
    load = [[X] * len(chain['cells']) for chain in chains]
    for number, bits in pattern['load'].items():
        if number not in mapping or len(bits) != len(chains[mapping[number]]['cells']):
            raise CheckError(f'pattern {pattern["number"]}: load {number} {bits} does not fit the chain')
        load[mapping[number]] = pattern_values(bits, full)
    columns = protocol.columns_in

    def force(bits):
        if len(bits) != len(columns):
            raise CheckError(f'pattern {pattern["number"]}: force {bits} has {len(bits)} columns, not {len(columns)}')
        return dict(zip(columns, pattern_values(bits, full)))
    forces = [force(pattern['force'].get(j, 'X' * len(columns))) for j in range(1, pattern['captures'] + 1)]

    # the chain test drives every input at 0 while it shifts
    def shifting(other):
        if 1 in other['force']:
            return dict(zip(columns, pattern_values(other['force'][1], full)))
        return {port: (0, full) for port in columns}
    first = shifting(pattern)
    unload_force = {}
    unload_bits = None
    if following is not None:
        unload_force = shifting(following)
        length = protocol.length
        unload_bits = []
        for c, chain in enumerate(chains):
            number = next((n for n, m in mapping.items() if m == c), None)
            bits = following['load'].get(number)
            cycle_bits = []
            for t in range(1, length + 1):
                position = length - t + 1
                if bits is None or bits[position - 1:position] == 'X':
                    cycle_bits.append(X)
                elif position > len(chain['cells']):
                    cycle_bits.append(constant(0, full))
                else:
                    cycle_bits.append(constant(int(bits[position - 1]) ^ chain['cells'][position - 1][1], full))
            unload_bits.append(cycle_bits)
    return protocol.cycles(load, forces, first, unload_force, unload_bits, full)


def expected_strobes(protocol, mapping, pattern):
    expected = {}
    for j, bits in pattern['measure'].items():
        if len(bits) != len(protocol.columns_out):
            raise CheckError(f'pattern {pattern["number"]}: measure {j} {bits} does not fit the outputs')
        for k, bit in enumerate(bits):
            expected[('measure', j, k)] = bit
    for number, bits in pattern['unload'].items():
        chain = protocol.chains[mapping[number]]
        if len(bits) != len(chain['cells']):
            raise CheckError(f'pattern {pattern["number"]}: unload {number} {bits} does not fit the chain')
        for position, bit in enumerate(bits, start=1):
            out_parity = chain['cells'][position - 1][2]
            expected[('unload', mapping[number], position)] = bit if bit == 'X' else str(int(bit) ^ out_parity)
    return expected


class Sequence:
    """The pattern set as the tester applies it, from an unknown power-up
    state, with the lanes given to power-up values where that decides."""

    def __init__(self, circuit, protocol, mapping, patterns):
        self.circuit = circuit
        self.protocol = protocol
        self.patterns = patterns
        self.expected = {}
        for pattern in patterns:
            for tag, bit in expected_strobes(protocol, mapping, pattern).items():
                self.expected[(pattern['number'],) + tag] = bit
        self.cycles = self.merge(patterns, mapping)

    def merge(self, patterns, mapping):
        length = self.protocol.length
        merged = []
        for index, pattern in enumerate(patterns):
            following = patterns[index + 1] if index + 1 < len(patterns) else None
            cycles = pattern_cycles(self.protocol, mapping, pattern, following, 1)
            # each load after the first is the previous pattern's unload
            body = cycles if index == 0 else cycles[length:]
            if index > 0:
                # the previous unload's last edge is this pattern's last load edge
                values, tagged, _ = merged[-1]
                merged[-1] = (values, tagged, 'load')
            for position, (values, strobes, pulse) in enumerate(body):
                tagged = [((pattern['number'],) + tag, port) for tag, port in strobes]
                last = index == len(patterns) - 1 and position == len(body) - 1
                merged.append((values, tagged, False if last else pulse or 'shift'))
        return merged

    def run(self, machine, scenario, until=None):
        space = LaneSpace(scenario, [])
        full = space.all
        count = len(self.circuit.storage)
        S1 = [0] * count
        S0 = [0] * count
        for name in space.scenario:
            if name[0] == 'init':
                S1[name[1]], S0[name[1]] = space.value(name, 0)
        after_load = {name[1]: space.value(name, 0) for name in space.scenario if name[0] == 'mem'}
        cycles = []
        for values, strobes, pulse in self.cycles:
            cycles.append(([(v[0] and full, v[1] and full) for v in values], strobes, pulse))
            if until is not None and strobes and strobes[0][0][0] > until:
                break
        results, updated = simulate(self.circuit, machine, self.protocol, cycles, (S1, S0), full, after_load)
        return space, results, updated

    def detects(self, good, machine, number):
        scenario = []
        memory = set(self.circuit.memory_bits)
        everything = sorted([('init', k) for k in range(len(self.circuit.storage)) if k not in memory]
                            + [('mem', k) for k in memory])
        while True:
            space, faulty, updated = self.run(machine, scenario, until=number)
            full = space.all
            detected = 0
            possible = 0
            for (tag, g1, g0), (_, f1, f0) in zip(good, faulty):
                if tag[0] != number or self.expected.get(tag, 'X') == 'X':
                    continue
                g1 = full if g1 else 0
                g0 = full if g0 else 0
                detected |= (g1 & f0) | (g0 & f1)
                possible |= (g1 | g0) & ~(f1 | f0) & full
            if space.block_all(detected) & 1:
                return 'detected'
            if not possible:
                return 'not detected'
            grown = sorted(set(scenario) | {('init', k) for k, u in enumerate(updated) if u == 0 and k not in memory})
            if grown == scenario:
                grown = everything
            if grown == scenario:
                return 'undecided'
            scenario = grown


def strobe_name(tag, protocol):
    if tag[0] == 'measure':
        return f'{protocol.columns_out[tag[2]]} before capture edge {tag[1]}'
    chain = protocol.chains[tag[1]]
    return f'{chain["scan_out"]} showing position {tag[2]} ({chain["cells"][tag[2] - 1][0]})'


def check_circuit(name, expect_path, library, generated, report):
    problems = []
    expect = tomllib.loads(Path(expect_path).read_text())
    module = read_netlist(Path(expect_path).parent / expect['netlist'], expect['top'])
    circuit = Circuit(module, library)
    stated = expect['protocol']
    chains = trace_chains(circuit, [c['scan_in'] for c in expect['chain']], [c['scan_out'] for c in expect['chain']])

    # the circuit as written
    for chain, declared in zip(chains, expect['chain']):
        cells = [tuple(cell) for cell in declared['cells']]
        if chain['cells'] != cells:
            problems.append(f'expected chain {declared["scan_in"]}: traced {chain["cells"]}, written {cells}')
    pin_faults = [parse_fault(circuit, site, stuck) for site, stuck in circuit.faults()]
    if len(pin_faults) != expect['faults']['pins']:
        problems.append(f'expected {expect["faults"]["pins"]} pin faults, the netlist has {len(pin_faults)}')

    # generator output
    directory = Path(generated) / name
    patterns = read_patterns(directory / 'patterns.txt')
    rows = read_faults(directory / 'faults.tsv')
    unusable = []
    if patterns.get('design') != expect['top']:
        unusable.append(f'patterns are for design {patterns.get("design")}, not {expect["top"]}')
    protocol_file, mapping = file_protocol(circuit, stated, chains, patterns, unusable)

    listed = {}
    for row in rows:
        try:
            fault = parse_fault(circuit, row['site'], int(row['stuck']))
        except CheckError as error:
            problems.append(str(error))
            continue
        if fault in listed:
            problems.append(f'fault {row["site"]} stuck-at-{row["stuck"]} is listed twice')
        listed[fault] = row
    for fault in pin_faults:
        if fault not in listed:
            problems.append(f'fault {fault_site(fault)} stuck-at-{fault[3]} is missing from faults.tsv')
    universe = pin_faults + [f for f in listed if f[0] == 'port']

    # search space: the stated protocol with every column that the patterns add
    protocol = Protocol(circuit, stated, chains)
    protocol.columns_in = list(dict.fromkeys(stated['inputs'] + protocol_file.columns_in))
    protocol.columns_out = list(dict.fromkeys(stated['outputs'] + protocol_file.columns_out))
    drive_ports = [p for p in protocol.columns_in if circuit.loads.get(p)]
    depth_limit = max([1] + [p['captures'] for p in patterns['patterns']])
    context = Context(circuit, protocol, drive_ports)

    verdicts = {}
    signatures = {fault: [] for fault in universe}
    for depth in range(0, depth_limit + 1):
        for fault in universe:
            if depth > 1 and fault in verdicts and verdicts[fault]['verdict'] == 'detected':
                continue
            if depth <= 1:
                first = context.run(fault, depth, [], stop_on_detection=False)
                signatures[fault].append(first.pop('signature'))
            else:
                first = None
            if fault in verdicts and verdicts[fault]['verdict'] == 'detected':
                continue
            result = context.decide(fault, depth, first)
            result['depth'] = depth
            previous = verdicts.get(fault)
            if previous is None or result['verdict'] == 'detected' or previous['verdict'] != 'undecided':
                verdicts[fault] = result
            else:
                verdicts[fault] = previous
        if depth == 1:
            single = {fault: verdicts[fault]['verdict'] for fault in universe}

    # generator classes against the search
    numbers = [p['number'] for p in patterns['patterns']]
    if len(set(numbers)) != len(numbers):
        unusable.append('patterns: a pattern number is used twice')
    for pattern in patterns['patterns']:
        if pattern['kind'] == 'chain' and (pattern['captures'] != 0 or pattern['load'] != pattern['unload']):
            unusable.append(f'pattern {pattern["number"]}: a chain pattern must have no capture and unload its load')
        if pattern['kind'] == 'capture' and pattern['captures'] < 1:
            unusable.append(f'pattern {pattern["number"]}: a capture pattern without a capture')
        if sorted(pattern['load']) != sorted(mapping) or sorted(pattern['unload']) != sorted(mapping):
            unusable.append(f'pattern {pattern["number"]}: load or unload lines do not cover every chain')
        if sorted(pattern['measure']) != list(range(1, pattern['captures'] + 1)) \
                or sorted(pattern['force']) != list(range(1, pattern['captures'] + 1)):
            unusable.append(f'pattern {pattern["number"]}: force or measure lines do not match its captures')
    if not patterns['patterns'] or patterns['patterns'][0]['kind'] != 'chain':
        unusable.append('patterns: the set does not start with a chain pattern')
    masked = 0
    compared = 0
    sequence = None
    good = []
    problems += unusable
    if not unusable:
        sequence = Sequence(circuit, protocol_file, mapping, patterns['patterns'])
        _, good, _ = sequence.run(context.good_machine, [])
        seen = set()
        for tag, g1, g0 in good:
            seen.add(tag)
            want = sequence.expected.get(tag)
            if want is None:
                problems.append(f'pattern {tag[0]}: no expected value for {strobe_name(tag[1:], protocol_file)}')
                continue
            if want == 'X':
                masked += 1
                continue
            compared += 1
            have = '1' if g1 else '0' if g0 else 'X'
            if have != want:
                problems.append(f'pattern {tag[0]}: {strobe_name(tag[1:], protocol_file)} expects {want}, simulation gives {have}')
        for tag in sorted(set(sequence.expected) - seen):
            problems.append(f'pattern {tag[0]}: expected value for {strobe_name(tag[1:], protocol_file)} is never strobed')

    disagreements = []
    sequence_only = []
    unsimulated = 0
    for fault in universe:
        row = listed.get(fault)
        if row is None:
            continue
        verdict = verdicts[fault]
        label = f'{fault_site(fault)} stuck-at-{fault[3]}'
        if verdict['verdict'] == 'undecided' and row['class'] != 'DT':
            disagreements.append(f'{label}: the exhaustive search is undecided ({verdict.get("reason")}), '
                                 f'so class {row["class"]} is unproven')
            continue
        if row['class'] == 'DT':
            number = int(row['pattern']) if row['pattern'].isdigit() else None
            if number not in numbers:
                disagreements.append(f'{label}: DT with pattern {row["pattern"]}, which is not in patterns.txt')
                continue
            if sequence is None:
                unsimulated += 1
                continue
            outcome = sequence.detects(good, context.machine(fault), number)
            if outcome != 'detected':
                disagreements.append(f'{label}: DT by pattern {number}, which does not detect it in simulation ({outcome})')
            elif verdict['verdict'] != 'detected':
                sequence_only.append(f'{label}: pattern {number}')
        elif verdict['verdict'] == 'detected':
            disagreements.append(f'{label}: classed {row["class"]}, but detected by '
                                 + describe_witness(verdict['witness'], verdict['depth']))

    if unsimulated:
        disagreements.append(f'{unsimulated} DT faults were not simulated, because the patterns cannot be used')

    # collapsed classes
    members = {}
    by_id = {row['id']: (fault, row) for fault, row in listed.items()}
    for fault, row in listed.items():
        members.setdefault(row['representative'], []).append((fault, row))
    for representative, group in sorted(members.items()):
        if representative not in by_id:
            disagreements.append(f'class {representative}: its representative is not in faults.tsv')
            continue
        head_fault, head_row = by_id[representative]
        if head_row['representative'] != representative:
            disagreements.append(f'class {representative}: its representative stands for class {head_row["representative"]}')
        for fault, row in group:
            label = f'{fault_site(fault)} stuck-at-{fault[3]}'
            if row['class'] != head_row['class']:
                disagreements.append(f'class {representative}: {label} is {row["class"]}, the representative {head_row["class"]}')
            if signatures[fault] != signatures[head_fault]:
                disagreements.append(f'class {representative}: {label} responds unlike {fault_site(head_fault)} '
                                     f'stuck-at-{head_fault[3]}')
            if verdicts[fault]['verdict'] != verdicts[head_fault]['verdict']:
                disagreements.append(f'class {representative}: {label} is {verdicts[fault]["verdict"]}, '
                                     f'{fault_site(head_fault)} stuck-at-{head_fault[3]} {verdicts[head_fault]["verdict"]}')

    # faults written into the circuit as undetectable by a test of one capture
    written = set(expect['faults'].get('undetectable', []))
    for text, port in expect['faults'].get('undetectable_if_undriven', {}).items():
        if port not in drive_ports:
            written.add(text)
    for text in sorted(written):
        site, stuck = text.rsplit(' ', 1)
        fault = parse_fault(circuit, site, int(stuck))
        if single.get(fault) != 'undetectable':
            problems.append(f'written as undetectable in one capture: {text} is {single.get(fault)}')
    for fault in pin_faults:
        text = f'{fault_site(fault)} {fault[3]}'
        if single[fault] != 'detected' and text not in written:
            problems.append(f'written as detectable in one capture: {text} is {single[fault]}')

    # counts
    counts = {c: 0 for c in CLASSES}
    collapsed = {c: 0 for c in CLASSES}
    for fault, row in listed.items():
        counts[row['class']] += 1
        if row['representative'] == row['id']:
            collapsed[row['class']] += 1
    found = {v: sum(1 for f in universe if verdicts[f]['verdict'] == v) for v in ('detected', 'undetectable', 'undecided')}
    failed = problems + disagreements
    status = 'FAIL' if failed else 'PASS'
    summary = (f'{name}: {len(universe)} faults, {sum(collapsed.values())} collapsed, '
               f'{len(patterns["patterns"])} patterns, up to {depth_limit} captures; exhaustive '
               f'{found["detected"]} detectable {found["undetectable"]} undetectable {found["undecided"]} undecided; '
               'generator ' + ' '.join(f'{c} {counts[c]}' for c in CLASSES)
               + f' (collapsed ' + ' '.join(f'{c} {collapsed[c]}' for c in CLASSES if collapsed[c]) + ')'
               + f'; strobes compared {compared}, masked {masked}; disagreements {len(failed)}: {status}')

    lines = ['# generated by scripts/exhaustive_faults.py', summary, '']
    lines += [f'problem: {text}' for text in problems]
    lines += [f'disagreement: {text}' for text in disagreements]
    lines += [f'detected by its pattern only within this sequence (state or inputs of the patterns around it): {text}' for text in sequence_only]
    lines += ['', 'fault\tstuck\tclass\texhaustive\tdepth\ttest']
    for fault in universe:
        verdict = verdicts[fault]
        row = listed.get(fault, {'class': '-'})
        test = describe_witness(verdict['witness'], verdict['depth']) if verdict['verdict'] == 'detected' else ''
        lines.append(f'{fault_site(fault)}\t{fault[3]}\t{row["class"]}\t{verdict["verdict"]}\t{verdict["depth"]}\t{test}')
    Path(report).parent.mkdir(parents=True, exist_ok=True)
    Path(report).write_text('\n'.join(lines) + '\n')
    run = {'circuit': circuit, 'sequence': sequence, 'good': good, 'faults': universe, 'context': context,
           'netlist': Path(expect_path).parent / expect['netlist'], 'top': expect['top'],
           'models': [Path(expect_path).parent / model for model in expect.get('models', [])]}
    return not failed, summary, failed, run


# the same patterns in the simulator with the kit's cell models

def write_testbench(path, circuit, top, faults):
    clocks = [port for port in circuit.inputs if port in ('clk', 'ctl_clk')]

    def grouped(bits):
        groups = {}
        for bit in bits:
            groups.setdefault(bit.split('[')[0], []).append(bit)
        return groups
    count_in = len(circuit.inputs)
    count_out = len(circuit.outputs)
    connections = []
    for base, bits in grouped(circuit.inputs).items():
        names = [f'clock_{b}' if b in clocks else f'inputs[{count_in - 1 - circuit.inputs.index(b)}]' for b in bits]
        connections.append(f'.{base}({{{", ".join(names)}}})')
    for base, bits in grouped(circuit.outputs).items():
        names = [f'outputs[{count_out - 1 - circuit.outputs.index(b)}]' for b in bits]
        connections.append(f'.{base}({{{", ".join(names)}}})')
    # a pin fault is written into a copy of the netlist instead, because a
    # force on an input pin of a cell reaches the whole net in the simulator
    forces = []
    for number, (kind, name, pin, stuck) in enumerate(faults):
        if kind == 'port' and name in circuit.inputs:
            forces.append(f"      {number}: force dut.{name} = 1'b{stuck};")
    lowered = ' '.join(f'clock_{c} = 0;' for c in clocks)
    raised = ' '.join(f'clock_{c} = 1;' for c in clocks)
    text = f"""// generated by scripts/exhaustive_faults.py
`timescale 1ns/1ps
module atpg_models_tb;
  logic [{count_in - 1}:0] inputs;
  wire [{count_out - 1}:0] outputs;
  logic {', '.join(f'clock_{c}' for c in clocks)};
  logic [{count_in - 1}:0] following;
  integer fault, vectors, results, status, pulse;
  string vector_file, result_file;
  {top} dut ({', '.join(connections)});
  initial begin
    if (!$value$plusargs("fault=%d", fault)) fault = -1;
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("results=%s", result_file))
      $fatal(1, "vectors and results must be given");
    case (fault)
{chr(10).join(forces)}
      default: ;
    endcase
    {lowered}
    inputs = 'x;
    vectors = $fopen(vector_file, "r");
    results = $fopen(result_file, "w");
    while (!$feof(vectors)) begin
      status = $fscanf(vectors, "%b %d\\n", following, pulse);
      if (status != 2) break;
      #4 inputs = following;
      #1 {lowered}
      #1 $fdisplay(results, "%b", outputs);
      #4 if (pulse) begin {raised} end
    end
    $fclose(results);
    $finish;
  end
endmodule
"""
    Path(path).write_text(text)


def faulty_netlist(source, circuit, fault):
    _, name, pin, stuck = fault
    if '[' in pin:
        return faulty_bus_netlist(source, circuit, fault)
    connection = re.compile(r'(\b' + re.escape(name) + r'\s*\([^;]*?\.' + re.escape(pin) + r'\s*\()([^)]*)(\))', re.S)
    instance = circuit.by_name[name]
    if pin in circuit.library[instance['cell']].outputs:
        net = instance['pins'].get(pin)
        text, count = connection.subn(lambda m: m.group(1) + 'fault_open' + m.group(3), source, count=1)
        if net is not None:
            text = text.replace('endmodule', f"  wire fault_open;\n  assign {net} = 1'b{stuck};\nendmodule", 1)
    else:
        text, count = connection.subn(lambda m: m.group(1) + f"1'b{stuck}" + m.group(3), source, count=1)
    if count != 1:
        raise CheckError(f'cannot write {fault_site(fault)} stuck-at-{stuck} into the netlist')
    return text


def faulty_bus_netlist(source, circuit, fault):
    # one bit of a concatenation on a bus pin
    _, name, pin, stuck = fault
    base, bit = pin[:-1].split('[')
    instance = circuit.by_name[name]
    width = sum(1 for other in instance['pins'] if other.startswith(base + '['))
    connection = re.compile(r'(\b' + re.escape(name) + r'\s*\([^;]*?\.' + re.escape(base) + r'\s*\(\s*\{)([^}]*)(\})', re.S)
    match = connection.search(source)
    if not match:
        raise CheckError(f'cannot write {fault_site(fault)} stuck-at-{stuck} into the netlist')
    items = [item.strip() for item in match.group(2).split(',')]
    position = width - 1 - int(bit)
    net = instance['pins'].get(pin)
    extra = ''
    if pin in circuit.library[instance['cell']].outputs:
        items[position] = 'fault_open'
        if net is not None:
            extra = f"  wire fault_open;\n  assign {net} = 1'b{stuck};\n"
    else:
        items[position] = f"1'b{stuck}"
    text = source[:match.start(2)] + ', '.join(items) + source[match.end(2):]
    return text.replace('endmodule', extra + 'endmodule', 1)


def compare_models(run, folder, flow_home):
    circuit = run['circuit']
    sequence = run['sequence']
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    vectors = folder / 'vectors.txt'
    with open(vectors, 'w') as handle:
        for values, strobes, pulse in sequence.cycles:
            bits = ''.join('1' if v[0] else '0' if v[1] else 'x' for v in values)
            handle.write(f'{bits} {int(bool(pulse))}\n')
    faults = [f for f in run['faults'] if f[0] == 'pin' or f[1] in circuit.inputs]
    write_testbench(folder / 'atpg_models_tb.sv', circuit, run['top'], faults)
    models = kit_models(flow_home, str(folder / 'models'))
    source = Path(run['netlist']).read_text()
    template = command_template('SIM_NETLIST_RUN')
    totals = {'machines': len(faults) + 1, 'strobes': 0, 'contradictions': 0, 'known here only': 0, 'known there only': 0}
    contradictions = []
    for number, fault in [(-1, None)] + list(enumerate(faults)):
        machine = run['context'].good_machine if fault is None else run['context'].machine(fault)
        _, predicted, _ = sequence.run(machine, [])
        netlist = folder / 'netlist.v'
        netlist.write_text(source if fault is None or fault[0] == 'port' else faulty_netlist(source, circuit, fault))
        (folder / 'files.f').write_text(''.join(str(Path(f).resolve()) + '\n'
                                                for f in [netlist, folder / 'atpg_models_tb.sv'] + models + run['models']))
        results = folder / 'results.txt'
        results.unlink(missing_ok=True)
        command = shlex.split(template.format(top='atpg_models_tb', files=folder / 'files.f'))
        command += [f'+fault={number}', f'+vectors={vectors}', f'+results={results}']
        finished = subprocess.run(command, capture_output=True, text=True, timeout=300)
        if finished.returncode != 0 or not results.exists():
            raise CheckError(f'simulator exit {finished.returncode} for fault {number}: {(finished.stdout + finished.stderr)[-600:]}')
        observed = results.read_text().split()
        if len(observed) != len(sequence.cycles):
            raise CheckError(f'simulator wrote {len(observed)} cycles, not {len(sequence.cycles)}')
        values = iter(predicted)
        for cycle, (_, strobes, _) in enumerate(sequence.cycles):
            for tag, port in strobes:
                _, one, zero = next(values)
                mine = '1' if one else '0' if zero else 'x'
                theirs = observed[cycle][circuit.outputs.index(port)].lower()
                totals['strobes'] += 1
                if mine != 'x' and theirs in '01' and mine != theirs:
                    totals['contradictions'] += 1
                    label = 'good machine' if fault is None else f'{fault_site(fault)} stuck-at-{fault[3]}'
                    contradictions.append(f'{label}: cycle {cycle + 1} {port} is {mine} here, {theirs} with the kit models')
                elif mine != 'x' and theirs not in '01':
                    totals['known here only'] += 1
                elif mine == 'x' and theirs in '01':
                    totals['known there only'] += 1
    return totals, contradictions


def main():
    parser = argparse.ArgumentParser(description='check the pattern generator against exhaustive fault simulation')
    parser.add_argument('--cases', required=True, help='folder of circuits, one NAME.toml each')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--generated', required=True, help='folder with NAME/patterns.txt and NAME/faults.tsv')
    parser.add_argument('--report', required=True, help='folder for one report per circuit')
    parser.add_argument('--only', nargs='*', help='circuits to check (default: all)')
    parser.add_argument('--models', help='folder in which every pattern set is also simulated, fault by fault, '
                        'with the kit\'s cell models')
    parser.add_argument('--flow-home', default='/opt/orfs/flow')
    args = parser.parse_args()

    cases = sorted(Path(args.cases).glob('*.toml'))
    if args.only:
        cases = [c for c in cases if c.stem in args.only]
        missing = set(args.only) - {c.stem for c in cases}
        if missing:
            print('no circuit ' + ', '.join(sorted(missing)))
            print('FAIL')
            return 1
    if not cases:
        print(f'no circuits in {args.cases}')
        print('FAIL')
        return 1
    try:
        wanted = set()
        for case in cases:
            expect = tomllib.loads(case.read_text())
            wanted |= {i['cell'] for i in read_netlist(case.parent / expect['netlist'], expect['top'])['instances']}
        library = read_liberty(args.liberty, wanted)
    except (CheckError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f'cannot read the circuits or the Liberty: {error}')
        print('FAIL')
        return 1
    passed = 0
    for case in cases:
        try:
            ok, summary, failed, run = check_circuit(case.stem, case, library, args.generated,
                                                     Path(args.report) / f'{case.stem}.txt')
            if args.models:
                if run['sequence'] is None:
                    raise CheckError('the patterns cannot be used, so the kit models are not run')
                totals, contradictions = compare_models(run, Path(args.models) / case.stem, args.flow_home)
                summary += (f'; kit models: {totals["machines"]} machines, {totals["strobes"]} strobes, '
                            f'{totals["contradictions"]} contradictions, {totals["known here only"]} known only here, '
                            f'{totals["known there only"]} known only there')
                failed = failed + contradictions
                if contradictions:
                    ok = False
                    summary = summary.replace(': PASS', ': FAIL')
        except (CheckError, OSError, KeyError, RuntimeError, tomllib.TOMLDecodeError) as error:
            ok, summary, failed = False, f'{case.stem}: cannot be checked: {error}: FAIL', []
        print(summary)
        for text in failed[:20]:
            print(f'  {text}')
        if len(failed) > 20:
            print(f'  ... {len(failed) - 20} more in {Path(args.report) / (case.stem + ".txt")}')
        passed += ok
    print(f'{passed} passed, {len(cases) - passed} failed')
    print('PASS' if passed == len(cases) else 'FAIL')
    return 0 if passed == len(cases) else 1


if __name__ == '__main__':
    sys.exit(main())
