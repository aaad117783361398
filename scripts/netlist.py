"""Structural Verilog netlists as written by the layout flow, with the pin
directions of the kit's cells, the macros and the hardened partitions."""

import glob
import os
import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<other>\S)
""", re.S | re.X)

KIT_MODEL_DIR = 'platforms/asap7/verilog/stdcell'
FLAVORS = ('R', 'L', 'SL')


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == 'space':
            continue
        value = match.group(kind)
        if kind == 'escaped':
            value = value[1:]
            kind = 'name'
        yield kind, value


def constant_bits(text):
    """Bits of a constant, most significant first, as const:0, const:1 or const:x."""
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", text)
    if not match:
        value = int(text)
        return ['const:' + str((value >> bit) & 1) for bit in reversed(range(32))]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace('_', '')
    per_digit = {'b': 1, 'o': 3, 'h': 4}.get(base)
    bits = []
    if per_digit is None:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in reversed(range(width))]
    else:
        for digit in digits:
            if digit in 'xXzZ?':
                bits += ['x'] * per_digit
            else:
                bits += list(format(int(digit, 16), f'0{per_digit}b'))
    bits = (['0'] * width + bits)[-width:]
    return ['const:' + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = {}

    def bits(self, name):
        """Bit names of a declared net or port, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f'{name}[{index}]' for index in range(high, low + step, step)]

    def port_bits(self, direction=None):
        return [bit for port in self.ports if direction in (None, self.directions[port]) for bit in self.bits(port)]


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.stream[index] if index < len(self.stream) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if expected is not None and value != expected:
            raise ValueError(f'netlist: expected {expected!r}, found {value!r} at token {self.position}')
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range(self):
        self.take('[')
        high = int(self.take())
        self.take(':')
        low = int(self.take())
        self.take(']')
        return high, low

    def expression(self, module):
        """Bits of a connection, most significant first."""
        kind, value = self.peek()
        if value == '{':
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == '}':
                    return bits
        if kind == 'number':
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == '[':
            self.take()
            high = int(self.take())
            if self.peek()[1] == ':':
                self.take()
                low = int(self.take())
                self.take(']')
                step = -1 if high >= low else 1
                return [f'{name}[{index}]' for index in range(high, low + step, step)]
            self.take(']')
            return [f'{name}[{high}]']
        return module.bits(name)

    def module(self):
        self.take('module')
        module = Module(self.take())
        if self.peek()[1] == '(':
            self.take()
            while self.peek()[1] != ')':
                value = self.take()
                if value != ',':
                    module.ports.append(value)
            self.take(')')
        self.take(';')
        while True:
            kind, value = self.peek()
            if value == 'endmodule':
                self.take()
                return module
            if value in ('input', 'output', 'inout', 'wire', 'supply0', 'supply1', 'tri'):
                self.take()
                span = self.range() if self.peek()[1] == '[' else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if value in ('input', 'output', 'inout'):
                        module.directions[name] = value
                    if self.take() == ';':
                        break
            elif value == 'assign':
                self.take()
                left = self.expression(module)
                self.take('=')
                right = self.expression(module)
                self.take(';')
                for target, source in zip(left, right):
                    module.assigns[target] = source
            elif kind == 'name':
                master = self.take()
                if self.peek()[1] == '#':
                    raise ValueError(f'netlist: parameters on an instance of {master}')
                instance = Instance(self.take(), master)
                self.take('(')
                while self.peek()[1] != ')':
                    if self.peek()[1] == ',':
                        self.take()
                        continue
                    self.take('.')
                    pin = self.take()
                    self.take('(')
                    instance.pins[pin] = self.expression(module) if self.peek()[1] != ')' else []
                    self.take(')')
                self.take(')')
                self.take(';')
                module.instances[instance.name] = instance
            else:
                raise ValueError(f'netlist: unexpected {value!r} in module {module.name}')

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.peek()[1] == 'module':
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


def read_kit_pins(flow_home):
    """Output pins of every cell in the kit's models, for each threshold flavor."""
    outputs = {}
    paths = sorted(glob.glob(os.path.join(flow_home, KIT_MODEL_DIR, '*.v')))
    if not paths:
        raise FileNotFoundError(f'no cell models under {os.path.join(flow_home, KIT_MODEL_DIR)}')
    for path in paths:
        if os.path.basename(path) == 'dff.v':
            continue
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule', text, re.S | re.M):
            names = set()
            for declaration in re.findall(r'^\s*output\s+([^;]*);', match.group(0), re.M):
                names.update(name.strip() for name in declaration.split(',') if name.strip())
            for flavor in FLAVORS:
                outputs[f'{match.group(1)}_ASAP7_75t_{flavor}'] = names
    return outputs


def read_model_pins(paths):
    """Output pins of behavioral models with ANSI port lists (the macros)."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'\bmodule\s+(\w+)\s*\((.*?)\);', text, re.S):
            names = set()
            direction = None
            for item in match.group(2).split(','):
                words = re.sub(r'\[[^\]]*\]', ' ', item).split()
                if not words:
                    continue
                if words[0] in ('input', 'output', 'inout'):
                    direction = words[0]
                if direction == 'output':
                    names.add(words[-1])
            outputs[match.group(1)] = names
    return outputs


class Design:
    """A hierarchy of netlist modules with a driver index for each."""

    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = dict(cell_outputs)
        for module in modules.values():
            self.cell_outputs[module.name] = {port for port in module.ports if module.directions[port] == 'output'}
        self.drivers = {}

    def outputs_of(self, master):
        if master not in self.cell_outputs:
            raise KeyError(f'no model gives the pins of {master}')
        return self.cell_outputs[master]

    def pin_bit(self, instance, pin, index=None):
        """The net on one bit of an instance pin; index counts from the pin's low end."""
        bits = instance.pins.get(pin, [])
        if not bits:
            return None
        if index is None:
            return bits[-1]
        return bits[len(bits) - 1 - index] if index < len(bits) else None

    def driver_index(self, module):
        if module.name not in self.drivers:
            index = {}
            for port in module.ports:
                if module.directions[port] == 'input':
                    for bit in module.bits(port):
                        index[bit] = ('port', bit)
            for target, source in module.assigns.items():
                index[target] = ('assign', source)
            for instance in module.instances.values():
                outputs = self.outputs_of(instance.master) if instance.pins else set()
                for pin in outputs:
                    bits = instance.pins.get(pin, [])
                    for offset, bit in enumerate(reversed(bits)):
                        if not bit.startswith('const:'):
                            index[bit] = ('pin', instance, pin, offset)
            self.drivers[module.name] = index
        return self.drivers[module.name]

    def driver(self, module, net):
        if net is None:
            return None
        if net.startswith('const:'):
            return ('constant', net[6:])
        return self.driver_index(module).get(net)

    def port_offset(self, module, bit):
        """Port name and offset from its low end of a port bit such as scan_in[3]."""
        match = re.match(r'(.*)\[(\d+)\]$', bit)
        if not match or match.group(1) not in module.ranges:
            return bit, 0
        name, index = match.group(1), int(match.group(2))
        high, low = module.ranges[name]
        return name, abs(index - low) if high >= low else abs(low - index)


def cell_kind(master):
    base = re.sub(r'_ASAP7_75t_(R|L|SL)$', '', master)
    if base == master:
        return 'other'
    if re.match(r'(BUF|HB)', base):
        return 'buffer'
    if re.match(r'(INV|CKINV)', base):
        return 'inverter'
    if base.startswith('SDF'):
        return 'scan_flop'
    if re.match(r'(DLL|DHL)', base):
        return 'latch'
    if base.startswith('ICG'):
        return 'clock_gate'
    if re.match(r'(DFF|ASYNC|DFFASRHQN)', base):
        return 'flop'
    return 'logic'


def verilog_name(module, bit):
    """A net bit as the netlist writes it."""
    match = re.match(r'(.*)\[(\d+)\]$', bit)
    if match and match.group(1) in module.ranges:
        base, select = match.group(1), f'[{match.group(2)}]'
    else:
        base, select = bit, ''
    if not re.match(r'^[A-Za-z_][A-Za-z0-9_$]*$', base):
        base = '\\' + base + ' '
    return base + select


def replace_pin(text, instance, pin, expression):
    """The netlist text with one pin of one instance connected to another expression."""
    name = re.escape('\\' + instance + ' ') if re.search(r'[^A-Za-z0-9_$]', instance) else re.escape(instance) + r'\b'
    pattern = re.compile(r'(\n\s*\S+\s+' + name + r'\s*\([^;]*?\.' + re.escape(pin) + r'\()([^()]*)(\))', re.S)
    text, count = pattern.subn(lambda match: match.group(1) + expression + match.group(3), text, count=1)
    if count != 1:
        raise RuntimeError(f'cannot find pin {pin} of {instance}')
    return text


def copy_path(folder, path):
    """Where a modified copy of a netlist goes, named after its level's folder."""
    return os.path.join(folder, os.path.basename(os.path.dirname(os.path.abspath(path))) + '_' + os.path.basename(path))
