# Functional patch of a routed netlist from a resynthesized one
import argparse
import gzip
import hashlib
import random
import re
import sys
from pathlib import Path

BITS = 8192
MASK = (1 << BITS) - 1
SEQUENTIAL = ('DFF', 'SDF', 'ASYNC', 'DHL', 'DLL', 'ICG')


# Read each cell's output functions from Liberty, as Python expressions
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        direction = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell:
                    direction = match.group(1)
                    if direction == 'output':
                        functions[cell].setdefault(pin, None)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin and direction == 'output':
                    text = match.group(1)
                    text = text.replace('!', '~').replace('*', '&').replace('+', '|')
                    text = re.sub(r'\b1\b', 'MASK', re.sub(r'\b0\b', 'ZERO', text))
                    functions[cell][pin] = text
    return functions


# Read a flat netlist: ports, and every instance with its pins and nets
def read_netlist(path):
    text = Path(path).read_text()
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', text, flags=re.M):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    cells = {}
    for kind, name, body in re.findall(r'^\s*(\w+) (\\\S+|\w+)\s+\((.*?)\);', text, flags=re.M | re.S):
        if kind in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {}
        for pin, nets in re.findall(r'\.(\w+)\(([^()]*)\)', body):
            nets = nets.strip()
            if nets.startswith('{'):
                bits = [net.strip() for net in nets[1:-1].split(',')]
                for index, net in enumerate(reversed(bits)):
                    pins[f'{pin}[{index}]'] = net
            elif nets:
                pins[pin] = nets
        cells[name] = (kind, pins)
    return ports, cells


# Read the output pins of the macros from their LEF views
def macro_outputs(lef_files):
    outputs = {}
    for path in lef_files:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[:1] == ['PIN'] and macro:
                pin = re.sub(r'\[\d+\]$', '', words[1])
            elif words[:2] == ['DIRECTION', 'OUTPUT'] and macro and pin:
                outputs[macro].add(pin)
    return outputs


def leaf_value(key):
    seed = int(hashlib.sha1(key.encode()).hexdigest(), 16)
    return random.Random(seed).getrandbits(BITS)


# A netlist simulated with random values on its registers, macros and inputs
class Netlist:
    def __init__(self, path, functions, outputs):
        self.ports, self.cells = read_netlist(path)
        self.functions = functions
        self.outputs = outputs
        self.driver = {}
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(kind, pin):
                    self.driver[net] = (name, pin)
        self.values = {}

    def is_sequential(self, kind):
        return kind.startswith(SEQUENTIAL) or kind in self.outputs

    def is_output(self, kind, pin):
        base = re.sub(r'\[\d+\]$', '', pin)
        if kind in self.outputs:
            return base in self.outputs[kind]
        return pin in self.functions.get(kind, {})

    # Value of a net: a leaf's own random word, or its gate's function
    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            constant = re.fullmatch(r"1'b([01])", current)
            if constant:
                self.values[current] = MASK if constant.group(1) == '1' else 0
                stack.pop()
                continue
            if current not in self.driver:
                if self.ports.get(current) != 'input':
                    sys.exit(f'patch: net {current} has no driver')
                self.values[current] = leaf_value('port:' + current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            kind, pins = self.cells[name]
            if self.is_sequential(kind):
                self.values[current] = leaf_value(f'reg:{name}/{pin}')
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if not self.is_output(kind, p)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack += missing
                continue
            function = self.functions[kind][pin]
            if function is None:
                sys.exit(f'patch: no function for {kind}/{pin}')
            scope = {p: self.values[n] for p, n in inputs.items()}
            scope.update(MASK=MASK, ZERO=0)
            self.values[current] = eval(function, {}, scope) & MASK
            stack.pop()
        return self.values[net]

    # Inputs of registers, clock gates and macros, and the output ports
    def endpoints(self):
        points = {}
        for name, (kind, pins) in self.cells.items():
            if self.is_sequential(kind):
                for pin, net in pins.items():
                    if not self.is_output(kind, pin):
                        points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == 'output':
                points[('', port)] = port
        return points


def ignored(point, patterns):
    return not point[0] and any(re.fullmatch(pattern.replace('*', '.*').replace('[', r'\[').replace(']', r'\]'), point[1])
                                for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('routed', help='netlist of the routed database')
    parser.add_argument('patched', help='netlist synthesized from the patched RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--lef', nargs='*', default=[])
    parser.add_argument('--prefix', default='eco_', help='name of the new cells, before their number')
    parser.add_argument('--ignore', nargs='*', default=[], help='output ports that the layout adds or rewires')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    outputs = macro_outputs(args.lef)
    routed = Netlist(args.routed, functions, outputs)
    patched = Netlist(args.patched, functions, outputs)
    print(f'patch: {len(routed.cells)} cells routed, {len(patched.cells)} synthesized from the patched RTL')

    # Compare the endpoints that both netlists have, on random words
    routed_points = {p: n for p, n in routed.endpoints().items() if not ignored(p, args.ignore)}
    patched_points = {p: n for p, n in patched.endpoints().items() if not ignored(p, args.ignore)}
    missing = sorted(set(patched_points) - set(routed_points))
    if missing:
        for name, pin in missing[:20]:
            print(f'patch: endpoint {name}/{pin} of the patched netlist is not in the routed one')
        sys.exit('patch: the patched netlist adds registers, macros or outputs; this script takes only changed logic')
    removed = sorted(point for point in set(routed_points) - set(patched_points)
                     if not routed.cells.get(point[0], ('', {}))[0].startswith(('SDF', 'ICG', 'DLL')) and point[0])
    changed = []
    for point in sorted(patched_points):
        if routed.value(routed_points[point]) != patched.value(patched_points[point]):
            changed.append(point)
            print(f'patch: changed endpoint {point[0]}/{point[1]}' if point[0] else f'patch: changed output {point[1]}')
    if not changed:
        sys.exit('patch: no endpoint changed')

    # Index the routed nets by value, leaving out constants and nets that
    # the random words never set or never clear
    known = {}
    for net in routed.driver:
        value = routed.value(net)
        if value not in (0, MASK):
            known.setdefault(value, []).append(net)
    for port, direction in routed.ports.items():
        if direction == 'input':
            known.setdefault(routed.value(port), []).append(port)

    # Copy each changed cone from the patched netlist down to the nets whose
    # function the routed netlist already has
    cells = {}
    names = {}

    def source(net):
        value = patched.value(net)
        constant = re.fullmatch(r"1'b([01])", net)
        if constant:
            return {'constant': int(constant.group(1))}
        if value in known:
            return {'net': known[value]}
        name, pin = patched.driver[net]
        kind, pins = patched.cells[name]
        if patched.is_sequential(kind):
            sys.exit(f'patch: register output {name}/{pin} has no net in the routed netlist')
        if name not in names:
            names[name] = f'{args.prefix}{len(names)}'
            cells[names[name]] = {'master': kind, 'from': name,
                                  'inputs': {p: source(n) for p, n in pins.items() if not patched.is_output(kind, p)}}
        return {'cell': [names[name], pin]}

    reconnect = []
    for name, pin in changed:
        net = patched_points[(name, pin)]
        reconnect.append({'instance': name, 'pin': pin, 'old_net': routed_points[(name, pin)], 'source': source(net)})
    # Write the patch as lines of plain words: each new cell with its
    # inputs, then each changed endpoint with its new source
    lines = []
    for name, cell in cells.items():
        print(f"patch: new cell {name} {cell['master']} (synthesized as {cell['from']})")
        lines.append(f"cell {name} {cell['master']}")
    for name, cell in cells.items():
        for pin, origin in sorted(cell['inputs'].items()):
            lines.append(f"input {name} {pin} {describe(origin)}")
    for entry in reconnect:
        lines.append(f"endpoint {entry['instance'] or '-'} {entry['pin']} {describe(entry['source'])}")
    Path(args.out).write_text('\n'.join(lines) + '\n')
    print(f'patch: {len(changed)} changed endpoints, {len(cells)} new cells, written to {args.out}')


def describe(origin):
    if 'cell' in origin:
        return 'cell ' + ' '.join(origin['cell'])
    if 'net' in origin:
        return 'net ' + ' '.join(origin['net'])
    return f"constant {origin['constant']}"


main()
