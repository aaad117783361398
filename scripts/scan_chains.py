"""Scan chains traced through a netlist hierarchy, from each scan output back
to its scan input, through buffers, inverters, lockup latches and the scan
segments of hardened partitions."""

import re

from netlist import cell_kind


class Segment:
    """A path from an input port bit to an output net, in shift order."""

    def __init__(self):
        self.start = None
        self.elements = []
        self.inversions = 0
        self.error = None


class Element:
    def __init__(self, kind, path, master, clock, level):
        self.kind = kind
        self.path = path
        self.master = master
        self.clock = clock
        self.level = level


class Tracer:
    def __init__(self, design, scan_enable='scan_en'):
        self.design = design
        self.scan_enable = scan_enable
        self.segments = {}
        self.sources = {}
        self.problems = []

    def source(self, module, net, through_gates=False):
        """Input port bit that drives a net through buffers and inverters (and
        clock gates if asked), with the number of inversions, or an error."""
        key = (module.name, net, through_gates)
        if key in self.sources:
            return self.sources[key]
        inversions = 0
        seen = set()
        result = None
        while result is None:
            if net in seen:
                result = (None, 0, f'a loop at {net}')
                break
            seen.add(net)
            driver = self.design.driver(module, net)
            if driver is None:
                result = (None, 0, f'{net} has no driver')
            elif driver[0] == 'port':
                result = (driver[1], inversions, None)
            elif driver[0] == 'constant':
                result = (None, 0, f'{net} is tied to {driver[1]}')
            elif driver[0] == 'assign':
                net = driver[1]
            else:
                _, instance, pin, _ = driver
                kind = cell_kind(instance.master)
                if kind in ('buffer', 'inverter'):
                    inversions += kind == 'inverter'
                    net = self.design.pin_bit(instance, 'A')
                elif kind == 'clock_gate' and through_gates:
                    net = self.design.pin_bit(instance, 'CLK')
                else:
                    result = (None, 0, f'{net} comes from {instance.master} {instance.name}')
        self.sources[key] = result
        return result

    def lift_clock(self, module, instance, clock):
        """A partition's clock port, seen from the module that holds it."""
        if clock is None:
            return None
        sub = self.design.modules[instance.master]
        name, offset = self.design.port_offset(sub, clock)
        net = self.design.pin_bit(instance, name, offset)
        port, _, error = self.source(module, net, through_gates=True)
        return port if error is None else None

    def segment(self, module, out_bit):
        """Trace one output port bit of a module back to an input port bit."""
        key = (module.name, out_bit)
        if key in self.segments:
            return self.segments[key]
        segment = Segment()
        backward = []
        net = out_bit
        seen = set()
        while True:
            if net in seen:
                segment.error = f'a loop at {net}'
                break
            seen.add(net)
            driver = self.design.driver(module, net)
            if driver is None:
                segment.error = f'{net} has no driver'
                break
            if driver[0] == 'port':
                segment.start = driver[1]
                break
            if driver[0] == 'constant':
                segment.error = f'tied to {driver[1]}'
                break
            if driver[0] == 'assign':
                net = driver[1]
                continue
            _, instance, pin, offset = driver
            kind = cell_kind(instance.master)
            if kind in ('buffer', 'inverter'):
                segment.inversions += kind == 'inverter'
                net = self.design.pin_bit(instance, 'A')
            elif kind == 'scan_flop':
                segment.inversions += pin == 'QN'
                clock, _, _ = self.source(module, self.design.pin_bit(instance, 'CLK'), through_gates=True)
                backward.append(Element('flop', instance.name, instance.master, clock, ''))
                enable, inverted, error = self.source(module, self.design.pin_bit(instance, 'SE'))
                if error or enable != self.scan_enable or inverted % 2:
                    self.problems.append(f'{module.name}: scan enable of {instance.name}: '
                                         f'{error or f"from {enable}" + (" inverted" if inverted % 2 else "")}')
                net = self.design.pin_bit(instance, 'SI')
            elif kind == 'latch':
                clock, _, _ = self.source(module, self.design.pin_bit(instance, 'CLK'), through_gates=True)
                backward.append(Element('latch', instance.name, instance.master, clock, ''))
                net = self.design.pin_bit(instance, 'D')
            elif instance.master in self.design.modules:
                sub = self.design.modules[instance.master]
                port_bits = sub.bits(pin)
                inner = self.segment(sub, port_bits[len(port_bits) - 1 - offset])
                for element in reversed(inner.elements):
                    level = instance.name + ('/' + element.level if element.level else '')
                    backward.append(Element(element.kind, f'{instance.name}/{element.path}', element.master,
                                            self.lift_clock(module, instance, element.clock), level))
                segment.inversions += inner.inversions
                if inner.error:
                    segment.error = f'in {instance.name}: {inner.error}'
                    break
                name, start_offset = self.design.port_offset(sub, inner.start)
                net = self.design.pin_bit(instance, name, start_offset)
            else:
                segment.error = f'passes through {instance.master} {instance.name}'
                break
        segment.elements = list(reversed(backward))
        self.segments[key] = segment
        return segment


def scan_flops(design, module, prefix=''):
    found = []
    for instance in module.instances.values():
        if cell_kind(instance.master) == 'scan_flop':
            found.append(prefix + instance.name)
        elif instance.master in design.modules:
            found += scan_flops(design, design.modules[instance.master], prefix + instance.name + '/')
    return found


class Chain:
    def __init__(self, index, segment, scan_in):
        self.index = index
        self.segment = segment
        self.scan_in = scan_in
        self.errors = []

    @property
    def flops(self):
        return [element for element in self.segment.elements if element.kind == 'flop']

    @property
    def latches(self):
        return [element for element in self.segment.elements if element.kind == 'latch']

    @property
    def length(self):
        return len(self.flops)

    @property
    def inversion(self):
        return self.segment.inversions % 2

    def levels(self):
        """Flop counts of the chain's runs through each level, in shift order."""
        runs = []
        for element in self.flops:
            if runs and runs[-1][0] == element.level:
                runs[-1][1] += 1
            else:
                runs.append([element.level, 1])
        return runs


def trace(design, top, scan_in='scan_in', scan_out='scan_out', scan_enable='scan_en'):
    """Every chain of the top module, with the problems found on the way."""
    module = design.modules[top]
    tracer = Tracer(design, scan_enable)
    chains = []
    for out_bit in module.bits(scan_out):
        index = int(re.search(r'\[(\d+)\]$', out_bit).group(1)) if '[' in out_bit else 0
        segment = tracer.segment(module, out_bit)
        chain = Chain(index, segment, f'{scan_in}[{index}]')
        if segment.error:
            chain.errors.append(f'{segment.error} after {chain.length} flops back from {out_bit}')
        elif segment.start != chain.scan_in:
            chain.errors.append(f'starts at {segment.start}, not {chain.scan_in}')
        if not chain.errors and not chain.length:
            chain.errors.append('holds no flop')

        # a lockup latch, clocked like the launching flop and open while its
        # clock is low, between flops of different levels or clock trees
        elements = segment.elements
        previous = None
        pending = []
        for element in elements:
            if element.kind == 'latch':
                pending.append(element)
                continue
            if previous is not None:
                crossing = []
                if element.level != previous.level:
                    crossing.append(f'from {previous.level or "the top"} into {element.level or "the top"}')
                if element.clock != previous.clock:
                    crossing.append(f'from the {previous.clock} tree to the {element.clock} tree')
                if crossing and not pending:
                    chain.errors.append(f'no lockup latch between {previous.path} and {element.path} '
                                        f'({", ".join(crossing)})')
                for latch in pending:
                    if not latch.master.startswith('DLL'):
                        chain.errors.append(f'lockup latch {latch.path} is a {latch.master}, not a DLL')
                    if latch.clock != previous.clock:
                        chain.errors.append(f'lockup latch {latch.path} is clocked by {latch.clock}, '
                                            f'not by the launching flop\'s {previous.clock}')
            previous = element
            pending = []
        chains.append(chain)

    # every scan flop on exactly one chain
    seen = {}
    for chain in chains:
        for element in chain.flops:
            seen.setdefault(element.path, []).append(chain.index)
    twice = {path: found for path, found in seen.items() if len(found) > 1}
    every = scan_flops(design, module)
    missing = [path for path in every if path not in seen]
    return chains, every, missing, twice, sorted(set(tracer.problems))


def flow_lengths(log_path):
    """Chain lengths from the flow's last stitching line, 'scan: N chains of A B ... flops'."""
    found = None
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r'scan: (\d+) chains of ([\d ]+) flops', line)
            if match:
                found = [int(value) for value in match.group(2).split()]
                if len(found) != int(match.group(1)):
                    raise ValueError(f'{log_path}: {match.group(1)} chains but {len(found)} lengths')
    return found
