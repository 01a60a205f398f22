#!/usr/bin/env python3
"""Nets of the patched netlist that the start netlist already computes.

Both netlists are simulated on the same random values at the same leaves: register and latch outputs by
register name, macro outputs by instance and pin, input ports by name, tie cells as constants. A register
that synthesis names by number takes the leaf of the named register with the same master and inputs, as the
patch step's own reading does. Each gate is evaluated from the function in the Liberty files. A net of the
patched netlist whose values equal those of a net of the start netlist, or their complement, is written out
with its candidates; the patch step then takes the database's net in place of a copy of the gates. Values
that stay constant over the patterns (a decode that is rarely true) match nothing by value; such a net is
matched only by its name, where both netlists keep the RTL's name for it and the values agree.

A candidate must also reach the same leaves: random values alone match a net that a rarely true decode
(an address, a write strobe) gates with a net that does not depend on that decode at all. Equal values on
random patterns are evidence, not proof: the sign-off's equivalence check compares the
patched database with the patched RTL and is the proof. The patterns are wide enough that a difference that
needs one value of a 7-bit address, and a few more conditions, is still seen many times.

usage: match.py START_NETLIST PATCHED_NETLIST OUTPUT LIBERTY...
"""
import random
import re
import sys

WIDTH = 16384
SEED = 20261224
MASK = (1 << WIDTH) - 1
LEAF = re.compile(r'^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|TIE)')
REGISTER = re.compile(r'^(DFF|SDF|ASYNC_DFF|DHL|DLL)')


def read_liberty(paths):
    """cell -> ({pin or bus: direction}, {output pin: (input pins, compiled function)})"""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    cells[cell] = ({}, {})
                    pin = None
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    cells[cell][0][pin] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin and not LEAF.match(cell):
                    text = match.group(1)
                    if re.search(r"[\^'&|]", text):
                        raise SystemExit(f'match: function of {cell}/{pin} not read: {text}')
                    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
                    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
                    cells[cell][1][pin] = (names, eval(f'lambda {", ".join(names)}: ({expression})'))
    return cells


def read_netlist(path):
    """ports {name: direction}, cells {name: (master, {pin: net})}; names as written, bits split"""
    ports = {}
    cells = {}
    text = open(path).read()
    for direction, high, low, name in re.findall(
            r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);', text, re.M):
        if high == '':
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f'{name}[{bit}]'] = direction
    for master, name, body in re.findall(r'^\s*(\w+)\s+(\\\S+|\S+)\s+\((.*?)\);', text, re.M | re.S):
        if master in ('module', 'input', 'output', 'inout', 'wire'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\(((?:[^()]|\{[^}]*\})*)\)', body):
            net = net.strip()
            if net.startswith('{'):
                bits = re.findall(r'\\\S+|[^\s,{}]+', net)
                for index, bit in enumerate(bits):
                    pins[f'{pin}[{len(bits) - 1 - index}]'] = plain(bit)
            else:
                pins[pin] = plain(net)
        cells[plain(name)] = (master, pins)
    return ports, cells


def plain(name):
    """a name as the database writes it: an escaped identifier loses its backslash and has its brackets
    escaped, a bit of a vector keeps its index"""
    name = name.strip()
    if name.startswith('\\'):
        return name[1:].replace('[', '\\[').replace(']', '\\]')
    return name


def simulate(ports, cells, functions, rng_values, leaf_bit):
    """net -> value and net -> support (a bit for each leaf that its cone reaches); leaves take their values
    from rng_values(key) and their support bit from leaf_bit(key)"""
    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in functions:
            raise SystemExit(f'match: no Liberty view of {master} ({name})')
        directions = functions[master][0]
        for pin, net in pins.items():
            direction = directions.get(pin, directions.get(pin.split('[')[0]))
            if direction is None:
                raise SystemExit(f'match: {master} has no pin {pin}')
            if direction == 'output':
                drivers[net] = (name, pin)
    # numbered registers read as the named register with the same master and inputs
    by_inputs = {}
    numbered = []
    for name, (master, pins) in cells.items():
        if REGISTER.match(master):
            key = (master, tuple(sorted((pin, net) for pin, net in pins.items() if pin not in ('Q', 'QN'))))
            if re.fullmatch(r'_\d+_', name):
                numbered.append((name, key))
            else:
                by_inputs.setdefault(key, []).append(name)
    alias = {}
    for name, key in numbered:
        if len(by_inputs.get(key, [])) != 1:
            raise SystemExit(f'match: register {name} is no copy of exactly one named register')
        alias[name] = by_inputs[key][0]
    values = {}
    supports = {}
    sys.setrecursionlimit(100000)

    def value(net):
        if net in values:
            return values[net]
        support = 0
        if net not in drivers:
            if net in ('1\'h0', '1\'b0'):
                result = 0
            elif net in ('1\'h1', '1\'b1'):
                result = MASK
            else:
                result = rng_values(f'port {net}')
                support = leaf_bit(f'port {net}')
            values[net] = result
            supports[net] = support
            return result
        cell, pin = drivers[net]
        master, pins = cells[cell]
        if master.startswith('TIEHI'):
            result = MASK
        elif master.startswith('TIELO'):
            result = 0
        elif LEAF.match(master) or pin not in functions[master][1]:
            result = rng_values(f'cell {alias.get(cell, cell)}/{pin}')
            support = leaf_bit(f'cell {alias.get(cell, cell)}/{pin}')
        else:
            names, function = functions[master][1][pin]
            result = function(*(value(pins[input_pin]) for input_pin in names)) & MASK
            for input_pin in names:
                support |= supports[pins[input_pin]]
        values[net] = result
        supports[net] = support
        return result

    for net in list(drivers):
        value(net)
    return values, supports, drivers


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    start_path, patched_path, output_path = sys.argv[1:4]
    functions = read_liberty(sys.argv[4:])
    leaves = {}

    def rng_values(key):
        if key not in leaves:
            leaves[key] = random.Random(f'{SEED} {key}').getrandbits(WIDTH)
        return leaves[key]

    leaf_index = {}

    def leaf_bit(key):
        return 1 << leaf_index.setdefault(key, len(leaf_index))

    old_ports, old_cells = read_netlist(start_path)
    new_ports, new_cells = read_netlist(patched_path)
    old_values, old_supports, old_drivers = simulate(old_ports, old_cells, functions, rng_values, leaf_bit)
    new_values, new_supports, new_drivers = simulate(new_ports, new_cells, functions, rng_values, leaf_bit)

    by_value = {}
    for net in sorted(old_drivers):
        by_value.setdefault(old_values[net], []).append(net)
    written = 0
    with open(output_path, 'w') as handle:
        handle.write('# written by eco/match.py: patched net, polarity (0 equal, 1 complement), start nets\n')
        for net in sorted(new_drivers):
            cell, pin = new_drivers[net]
            if LEAF.match(new_cells[cell][0]):
                continue
            # a net named after the RTL keeps its name in both netlists; with equal values it is taken even
            # where the values are constant over the patterns, as a rarely true decode is
            support = new_supports[net]
            if not re.fullmatch(r'_\d+_', net) and net in old_values and old_values[net] == new_values[net] \
                    and old_supports[net] == support:
                handle.write(f'{net}\t0\t{net}\n')
                written += 1
                continue
            if new_values[net] in (0, MASK):
                continue
            for polarity, target in ((0, new_values[net]), (1, new_values[net] ^ MASK)):
                candidates = [old for old in by_value.get(target, []) if old_supports[old] == support]
                if candidates:
                    handle.write(f'{net}\t{polarity}\t' + '\t'.join(candidates[:8]) + '\n')
                    written += 1
                    break
    print(f'match: {len(new_drivers)} driven nets in the patched netlist, {written} computed by the start netlist')


if __name__ == '__main__':
    main()
