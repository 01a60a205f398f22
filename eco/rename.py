"""Gives the patched netlist's registers the start netlist's names where synthesis named an array otherwise.

Synthesis names the registers of a register array either by entry and bit (name[entry][bit]_reg) or by chunk
of entries and flat bit (name[chunk][entry_in_chunk * width + bit]_reg), and the choice can change when
anything else in the module changes. The patch step pairs registers by name, so a renamed array takes the
start netlist's names here. The pairing is accepted only if every register of the array then reads the same
registers of the array as its counterpart in the start netlist.
"""
import re
import sys

start_path, patched_path, record_path = sys.argv[1:4]

CELL = re.compile(r'^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')
OUTPUTS = {'Y', 'Q', 'QN', 'CON', 'SN', 'GCLK', 'H', 'L'}
ARRAY_BIT = re.compile(r'^(\\\S+)\[(\d+)\]\[(\d+)\]_reg$')


def read_netlist(path):
    text = open(path).read()
    registers = {}
    drivers = {}
    for match in CELL.finditer(text):
        master, name, body = match.groups()
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(body))
        if 'DFF' in master:
            registers[name] = pins
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (master, name, pins)
    return text, registers, drivers


def cone_registers(drivers, net):
    seen = set()
    found = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        master, name, pins = driver
        if 'DFF' in master:
            found.add(name)
            continue
        stack.extend(value for pin, value in pins.items() if pin not in OUTPUTS)
    return found


def arrays(registers):
    result = {}
    for name in registers:
        match = ARRAY_BIT.match(name)
        if match:
            prefix, first, second = match.group(1), int(match.group(2)), int(match.group(3))
            result.setdefault(prefix, []).append((first, second, name))
    return result


start_text, start_registers, start_drivers = read_netlist(start_path)
patched_text, patched_registers, patched_drivers = read_netlist(patched_path)
start_arrays = arrays(start_registers)
patched_arrays = arrays(patched_registers)

renames = {}
for prefix, bits in sorted(patched_arrays.items()):
    names = {name for _, _, name in bits}
    if prefix not in start_arrays or all(name in start_registers for name in names):
        continue
    start_bits = start_arrays[prefix]
    if len(start_bits) != len(bits):
        sys.exit(f'rename: {prefix} has {len(bits)} registers, {len(start_bits)} in the start netlist')
    width = max(second for _, second, _ in start_bits) + 1
    entries = max(first for first, _, _ in start_bits) + 1
    chunks = max(first for first, _, _ in bits) + 1
    if entries * width != len(bits) or entries % chunks:
        sys.exit(f'rename: {prefix} is neither {entries} entries of {width} bits nor in {chunks} equal chunks')
    per_chunk = entries // chunks
    mapping = {}
    for chunk, flat, name in bits:
        entry, bit = chunk * per_chunk + flat // width, flat % width
        mapping[name] = f'{prefix}[{entry}][{bit}]_reg'
    if set(mapping.values()) != {name for _, _, name in start_bits}:
        sys.exit(f'rename: {prefix} does not map onto the start netlist\'s registers')

    # each register must read the same registers of the array as its counterpart
    for name, target in mapping.items():
        patched_reads = {mapping[read] for read in cone_registers(patched_drivers, patched_registers[name]['D'])
                         if read in mapping}
        start_reads = {read for read in cone_registers(start_drivers, start_registers[target]['D'])
                       if ARRAY_BIT.match(read) and ARRAY_BIT.match(read).group(1) == prefix}
        if patched_reads != start_reads:
            sys.exit(f'rename: {name} as {target} reads {sorted(patched_reads)}, the start netlist '
                     f'{sorted(start_reads)}')
    renames.update(mapping)
    print(f'rename: {prefix}, {len(mapping)} registers named by entry and bit as in the start netlist')

with open(record_path, 'w') as record:
    for name, target in sorted(renames.items()):
        record.write(f'{name} {target}\n')
if renames:
    pattern = re.compile('|'.join(re.escape(name + ' ') for name in sorted(renames, key=len, reverse=True)))
    patched_text = pattern.sub(lambda match: renames[match.group(0)[:-1]] + ' ', patched_text)
    with open(patched_path, 'w') as handle:
        handle.write(patched_text)
print(f'rename: {len(renames)} registers renamed')
