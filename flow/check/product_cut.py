# Charge products cut out of a flat netlist
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L'}
STOP_CELLS = ('DFF', 'SDF', 'ASYNC', 'DHL', 'DLL', 'ICG', 'fake', 'txs_part')


# Read every instance of the netlist with its pin connections
def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r'^ (\w+) (\\\S+|\w+)\s+\((.*?)\);', text, flags=re.M | re.S):
        kind, name, body = match.groups()
        pins = dict((pin, net.strip()) for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body))
        cells[name] = (kind, pins)
    drivers = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.endswith('_out'):
                drivers[net] = name
    return text, cells, drivers


# Collect the logic between a register's D pin and the registers before it
def cone(cells, drivers, register):
    seen = set()
    stack = [cells[register][1]['D']]
    while stack:
        cell = drivers.get(stack.pop())
        if cell is None or cell in seen or cells[cell][0].startswith(STOP_CELLS):
            continue
        seen.add(cell)
        stack += [net for pin, net in cells[cell][1].items() if pin not in OUTPUT_PINS]
    return seen


# Find the flops of one register word, by bit
def register_bits(cells, register):
    pattern = re.compile(r'\\' + re.escape(register) + r'\[(\d+)\]\$')
    bits = {}
    for name, (kind, pins) in cells.items():
        match = pattern.match(name)
        if match and 'D' in pins:
            bits[int(match.group(1))] = name
    return bits


# Read a level's rows of the table: register, unit and the register bits
# that feed each input of the unit
def read_table(path, level):
    rows = []
    for line in Path(path).read_text().splitlines():
        words = line.split('#')[0].split()
        if not words or words[0] != level:
            continue
        inputs = []
        for word in words[3:]:
            match = re.fullmatch(r'([\w.]+)\[(\d+):(\d+)\]=(\w+)', word)
            if not match:
                sys.exit(f'product_cut: cannot read {word!r} in {path}')
            source, high, low, port = match.groups()
            inputs.append((source, int(high), int(low), port))
        rows.append((words[1], words[2], inputs))
    return rows


def net_name(net):
    return net + ' ' if net.startswith('\\') else net


# Write one product as a module of its own: the cone's cells as placed, fed
# from the unit's inputs through a cell that gives each source flop's output
def write_unit(cells, drivers, register, unit, inputs, path):
    bits = register_bits(cells, register)
    if not bits:
        sys.exit(f'product_cut: no flops of {register}')
    inside = set()
    for name in bits.values():
        inside |= cone(cells, drivers, name)

    # Bind every net that enters the cone to an input bit
    bound = {}
    for source, high, low, port in inputs:
        for bit in range(low, high + 1):
            bound[(source, bit)] = f'{port}[{bit - low}]'
    leaves = {}
    for cell in sorted(inside):
        for pin, net in cells[cell][1].items():
            if pin in OUTPUT_PINS or drivers.get(net) in inside or re.fullmatch(r"1'b[01]", net):
                continue
            driver = drivers.get(net)
            match = re.match(r'\\([\w.]+)\[(\d+)\]\$', driver or '')
            key = (match.group(1), int(match.group(2))) if match else None
            source_pin = [pin for pin, other in cells[driver][1].items() if other == net][0] if driver else None
            if key not in bound or source_pin not in ('Q', 'QN'):
                sys.exit(f'product_cut: {register}: net {net} enters the cone from {driver} {source_pin}, '
                         'which no input of the table gives')
            leaves[net] = (bound[key], source_pin)

    # Every output must come from the cone, an entering net or a constant
    for bit, name in bits.items():
        net = cells[name][1]['D']
        if drivers.get(net) not in inside and net not in leaves and not re.fullmatch(r"1'b[01]", net):
            sys.exit(f'product_cut: {register}[{bit}] takes {net}, which nothing in the cone drives')

    # Declare the nets, with the bits of a bus under one name
    widths = defaultdict(int)
    singles = set()
    for net in set(leaves) | {net for cell in inside for net in cells[cell][1].values()}:
        match = re.fullmatch(r'(\w+)\[(\d+)\]', net)
        if match:
            widths[match.group(1)] = max(widths[match.group(1)], int(match.group(2)) + 1)
        elif not re.fullmatch(r"1'b[01]", net):
            singles.add(net)
    ports = {port: high - low + 1 for source, high, low, port in inputs}
    lines = [f'module {unit} ({", ".join(list(ports) + ["charge"])});']
    lines += [f' input [{width - 1}:0] {port};' for port, width in ports.items()]
    lines.append(f' output [{max(bits)}:0] charge;')
    lines += [f' wire [{width - 1}:0] {name};' for name, width in sorted(widths.items()) if name not in ports]
    lines += [f' wire {net_name(net)};' for net in sorted(singles)]

    # Drive each entering net as its flop did, then the cone, then the outputs
    for index, (net, (bit, source_pin)) in enumerate(sorted(leaves.items())):
        kind = 'INVx1_ASAP7_75t_L' if source_pin == 'QN' else 'BUFx2_ASAP7_75t_L'
        lines.append(f' {kind} cut_{index} (.A({bit}), .Y({net_name(net)}));')
    for cell in sorted(inside):
        kind, pins = cells[cell]
        connections = ', '.join(f'.{pin}({net_name(net)})' for pin, net in pins.items())
        lines.append(f' {kind} {net_name(cell)}({connections});')
    for bit, name in sorted(bits.items()):
        lines.append(f' assign charge[{bit}] = {net_name(cells[name][1]["D"])};')
    lines.append('endmodule')
    Path(path).write_text('\n'.join(lines) + '\n')
    return len(inside), len(leaves)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('level')
    parser.add_argument('netlist')
    parser.add_argument('table')
    parser.add_argument('out')
    args = parser.parse_args()
    rows = read_table(args.table, args.level)
    if not rows:
        sys.exit(f'product_cut: no products of {args.level} in {args.table}')
    text, cells, drivers = read_netlist(args.netlist)
    Path(args.out).mkdir(parents=True, exist_ok=True)
    for register, unit, inputs in rows:
        path = Path(args.out) / f'{register}.v'
        count, entering = write_unit(cells, drivers, register, unit, inputs, path)
        print(f'product_cut: {register}: {count} cells, {entering} nets entering, as {unit}', file=sys.stderr)
        print(register, unit, path)


if __name__ == '__main__':
    main()
