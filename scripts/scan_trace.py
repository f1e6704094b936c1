#!/usr/bin/env python3
# ==============================================================================
# scan_trace.py  Scan chain lengths traced through a netlist
# ==============================================================================

import argparse
import re
import sys

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
PIN_RE = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)')
DIRECTION_RE = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
FUNCTION_RE = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
LATCH_RE = re.compile(r'^\s*latch\s*\(')


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.latch = False

    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == 'input']

    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == 'output']

    def through(self):
        """Input, output and inversion of a cell that passes the chain on."""
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) == 1 and len(outputs) == 1:
            text = self.function.get(outputs[0], '').replace(' ', '')
            if text in (inputs[0], '(' + inputs[0] + ')'):
                return inputs[0], outputs[0], False
            if text in ('!' + inputs[0], inputs[0] + "'", '(!' + inputs[0] + ')'):
                return inputs[0], outputs[0], True
        # A lockup latch adds no shift cycle
        if self.latch and 'D' in inputs and 'Q' in outputs:
            return 'D', 'Q', False
        return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = CELL_RE.match(line)
                if match:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = PIN_RE.match(line)
                if match:
                    pin = match.group(1)
                    continue
                if LATCH_RE.match(line):
                    cell.latch = True
                    continue
                match = DIRECTION_RE.match(line)
                if match and pin is not None and pin not in cell.direction:
                    cell.direction[pin] = match.group(1)
                    continue
                match = FUNCTION_RE.match(line)
                if match and pin is not None:
                    cell.function[pin] = match.group(1)
    return cells


# ------------------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------------------

TOKEN_RE = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}.,;:=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    for token in TOKEN_RE.findall(text):
        if token.startswith('\\'):
            token = token[1:]
        yield token


def read_netlist(paths):
    modules = {}
    for path in paths:
        stream = list(tokens(path))
        index = 0

        def take():
            nonlocal index
            index += 1
            return stream[index - 1]

        def index_back():
            nonlocal index
            index -= 1

        def expression():
            """One connection: a net, a bit, a range, a constant or a list."""
            token = take()
            if token == '{':
                items = []
                while True:
                    items.extend(expression())
                    if take() == '}':
                        return items
            if token == ')':
                index_back()
                return []
            if "'" in token:
                return ['const:' + token]
            if stream[index] == '[':
                take()
                high = int(take())
                if stream[index] == ':':
                    take()
                    low = int(take())
                    take()
                    return [('range', token, high, low)]
                take()
                return [f'{token}[{high}]']
            return [('whole', token)]

        module = None
        while index < len(stream):
            token = take()
            if token == 'module':
                module = Module(take())
                modules[module.name] = module
                if stream[index] == '(':
                    take()
                    while True:
                        item = take()
                        if item == ')':
                            break
                        if item != ',':
                            module.ports.append(item)
                take()
            elif token in ('input', 'output', 'inout', 'wire') and module is not None:
                span = None
                if stream[index] == 'signed':
                    take()
                if stream[index] == '[':
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    span = (high, low)
                while True:
                    name = take()
                    if name == ';':
                        break
                    if name == ',':
                        continue
                    if token != 'wire':
                        module.direction[name] = token
                    if span is not None:
                        module.ranges[name] = span
            elif token == 'assign' and module is not None:
                left = expression()
                take()
                right = expression()
                take()
                module.assigns.append((left, right))
            elif token == 'endmodule':
                module = None
            elif module is not None and re.match(r'[A-Za-z_$]', token) and stream[index] not in ('(', '='):
                name = take()
                take()
                connections = {}
                while True:
                    item = take()
                    if item == ')':
                        break
                    if item == '.':
                        pin = take()
                        take()
                        connections[pin] = expression()
                        take()
                take()
                module.instances.append((token, name, connections))
    return modules


def bits(module, items):
    """Expand a connection into single-bit net names, most significant first."""
    result = []
    for item in items:
        if isinstance(item, tuple):
            kind, name = item[0], item[1]
            if kind == 'range':
                high, low = item[2], item[3]
            elif name in module.ranges:
                high, low = module.ranges[name]
            else:
                result.append(name)
                continue
            step = -1 if high >= low else 1
            result.extend(f'{name}[{bit}]' for bit in range(high, low + step, step))
        else:
            result.append(item)
    return result


def port_bits(module, port):
    if port not in module.direction:
        # A bit-blasted bus: one port for each bit
        found = [name for name in module.direction if name.split('[')[0] == port]
        return sorted(found, key=lambda name: -int(name.split('[')[1].rstrip(']')))
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [f'{port}[{bit}]' for bit in range(high, low + step, step)]
    return [port]


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Graph:
    """Drivers and loads of every net of one module, assigns merged."""

    def __init__(self, module, cells, modules):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(bits(module, left), bits(module, right)):
                self.alias[target] = source
        self.drivers = {}
        self.loads = {}
        for port, way in module.direction.items():
            for net in port_bits(module, port):
                if way == 'input':
                    self.drive(net, ('port', port, net))
                else:
                    self.load(net, ('port', port, net))
        for target, source in self.alias.items():
            self.drive(target, ('assign', source))
        for kind, name, connections in module.instances:
            for pin, items in connections.items():
                nets = bits(module, items)
                if kind in modules:
                    pins = port_bits(modules[kind], pin)
                    way = modules[kind].direction.get(pin)
                elif kind in cells:
                    way = cells[kind].direction.get(pin)
                    pins = [pin] if len(nets) == 1 else [f'{pin}[{len(nets) - 1 - bit}]' for bit in range(len(nets))]
                else:
                    raise SystemExit(f'FAIL: cell {kind} of {name} has neither a Liberty view nor a netlist')
                for net, pin_bit in zip(nets, pins):
                    if net.startswith('const:'):
                        continue
                    entry = ('pin', kind, name, pin_bit)
                    if way == 'output':
                        self.drive(net, entry)
                    else:
                        self.load(net, entry)

    def root(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net

    def drive(self, net, entry):
        self.drivers.setdefault(net, []).append(entry)

    def load(self, net, entry):
        self.loads.setdefault(self.root(net), []).append(entry)
        if net != self.root(net):
            self.loads.setdefault(net, []).append(entry)


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

class TraceError(Exception):
    pass


class Tracer:
    def __init__(self, cells, modules):
        self.cells = cells
        self.modules = modules
        self.graphs = {}
        self.segments = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.modules[name], self.cells, self.modules)
        return self.graphs[name]

    def next_hops(self, graph, net, inverted):
        """Scan inputs, block pins and outputs reached from a net through buffers."""
        found = []
        pending = [(graph.root(net), inverted)]
        visited = set()
        while pending:
            net, inverted = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for entry in graph.loads.get(net, []):
                if entry[0] == 'port':
                    if entry[1].split('[')[0] == 'scan_out':
                        found.append((entry, inverted))
                    continue
                _, kind, name, pin = entry
                if kind in self.modules:
                    if pin.startswith('scan_in'):
                        found.append((entry, inverted))
                    continue
                cell = self.cells[kind]
                if pin == 'SCD':
                    found.append((entry, inverted))
                    continue
                through = cell.through()
                if through and through[0] == pin:
                    output = self.output_net(graph, name, through[1])
                    if output is not None:
                        pending.append((graph.root(output), inverted ^ through[2]))
        return found

    def output_net(self, graph, instance, pin):
        kind, connections = self.instance_index(graph)[instance]
        nets = bits(graph.module, connections.get(pin, []))
        return nets[0] if nets else None

    def instance_index(self, graph):
        if not hasattr(graph, 'by_name'):
            graph.by_name = {name: (kind, connections) for kind, name, connections in graph.module.instances}
        return graph.by_name

    def trace(self, module_name, start_net):
        """Flops, inversion and exit port of the chain entering at a port bit."""
        key = (module_name, start_net)
        if key in self.segments:
            return self.segments[key]
        graph = self.graph(module_name)
        index = self.instance_index(graph)
        net = start_net
        inverted = False
        flops = 0
        visited = set()
        while True:
            hops = self.next_hops(graph, net, inverted)
            ends = [hop for hop in hops if hop[0][0] == 'port']
            steps = [hop for hop in hops if hop[0][0] == 'pin']
            if len(ends) + len(steps) != 1:
                names = [hop[0][2] + '/' + hop[0][3] if hop[0][0] == 'pin' else hop[0][2] for hop in hops]
                count = f'{len(hops)} scan inputs' if hops else 'no scan input'
                raise TraceError(f'{module_name}: {start_net} after {flops} flops reaches {count} at net {net} {names[:4]}')
            if ends:
                (_, port, bit), inverted = ends[0]
                drivers = graph.drivers.get(bit, [])
                if len(drivers) > 1:
                    raise TraceError(f'{module_name}: output {bit} has {len(drivers)} drivers')
                result = (flops, inverted, bit)
                self.segments[key] = result
                return result
            (_, kind, name, pin), inverted = steps[0]
            if name in visited:
                raise TraceError(f'{module_name}: {start_net} loops back to {name}')
            visited.add(name)
            kind, connections = index[name]
            if kind in self.modules:
                inner, flip, exit_bit = self.trace(kind, pin)
                flops += inner
                inverted ^= flip
                block = self.modules[kind]
                if exit_bit in connections:
                    net = bits(graph.module, connections[exit_bit])[0]
                else:
                    port = exit_bit.split('[')[0]
                    position = port_bits(block, port).index(exit_bit)
                    net = bits(graph.module, connections[port])[position]
            else:
                flops += 1
                if 'Q' in connections:
                    net = bits(graph.module, connections['Q'])[0]
                else:
                    net = bits(graph.module, connections['Q_N'])[0]
                    inverted = not inverted


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Trace every scan chain of a netlist')
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', action='append', default=[])
    parser.add_argument('--plusargs', help='file for the chain lengths and inversions')
    parser.add_argument('--max-length', type=int, default=0, help='longest chain allowed')
    parser.add_argument('netlists', nargs='+')
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    modules = read_netlist(options.netlists)
    if options.top not in modules:
        print(f'FAIL: module {options.top} is not in the netlist')
        return 1
    top = modules[options.top]
    tracer = Tracer(cells, modules)

    errors = 0
    broken = 0
    plusargs = []
    scan_in = port_bits(top, 'scan_in')
    for chain, start in enumerate(reversed(scan_in)):
        try:
            flops, inverted, exit_bit = tracer.trace(options.top, start)
        except TraceError as error:
            print(f'FAIL: chain {chain}: {error}')
            broken += 1
            continue
        expected = f'scan_out[{chain}]'
        mark = ''
        if exit_bit != expected:
            mark = f'  FAIL: ends at {exit_bit}'
            broken += 1
        elif options.max_length and flops > options.max_length:
            mark = f'  FAIL: over {options.max_length}'
            errors += 1
        print(f'chain {chain:2d}  {start:12s} to {exit_bit:13s} {flops:6d} flops{"  inverted" if inverted else ""}{mark}')
        plusargs.append(f'+length{chain}={flops} +inverted{chain}={int(inverted)}')
    # A chain that could not be traced cannot be simulated
    if options.plusargs and not broken:
        with open(options.plusargs, 'w') as handle:
            handle.write(f'+chains={len(scan_in)}\n')
            handle.write('\n'.join(plusargs) + '\n')
    return 1 if errors or broken else 0


if __name__ == '__main__':
    sys.exit(main())
