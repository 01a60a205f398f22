#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"scan_shift_sim: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            module, header, body = match.groups()
            pins = directions.setdefault(module, {})
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;,()]*?)(\w+)\s*(?=[,;)]|$)", header + ";" + body):
                pins[declaration.group(3)] = declaration.group(1)
    return directions


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"{path}: no module header")
    body = text[header.end():text.rindex("endmodule")]
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()\s]*)\s*\)", connections):
            if pin.group(2):
                pins[pin.group(1)] = clean(pin.group(2))
        instances.append((cell, clean(name), pins))
    return header.group(1), instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--report", help="scan_chains.txt written by the stitching step")
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--extra-cells", required=True)
    parser.add_argument("--length-offset", default="", help="chain:offset added to a derived length")
    arguments = parser.parse_args()

    directions = read_directions(arguments.cells)
    top, instances = read_netlist(arguments.netlist)

    # cells with no model: integrated clock gates and physical-only cells
    extra = []
    missing = sorted({cell for cell, _, _ in instances if cell not in directions})
    for cell in missing:
        if re.match(r"ICGx\d\w*_ASAP7_75t_\w+$", cell):
            extra.append(f"module {cell} (output GCLK, input ENA, input SE, input CLK);\n"
                         "  reg enable_latch;\n"
                         "  always @(CLK or ENA or SE)\n"
                         "    if (!CLK)\n"
                         "      enable_latch <= ENA | SE;\n"
                         "  assign GCLK = CLK & enable_latch;\n"
                         "endmodule\n")
            directions[cell] = {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}
        elif re.match(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$", cell):
            extra.append(f"module {cell};\nendmodule\n")
            directions[cell] = {}
        else:
            fail(f"no model for cell {cell}")
    with open(arguments.extra_cells, "w") as handle:
        handle.write("".join(extra))

    # one driver per net
    drivers = {}
    scan_flops = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                fail(f"{name}: pin {pin} unknown on {cell}")
            if direction == "output":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (cell, name, pin, pins)
        if re.match(r"SDFH", cell):
            scan_flops[name] = pins

    # walk each chain back from its scan_out port to a scan_in port
    chains = []
    on_chain = {}
    for chain in range(arguments.chains):
        net = f"scan_out[{chain}]"
        flops = []
        inverters = 0
        seen = set()
        while True:
            if net in seen:
                fail(f"chain {chain}: loop at net {net}")
            seen.add(net)
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match:
                if int(match.group(1)) != chain:
                    fail(f"chain {chain}: starts at {net}")
                break
            if net not in drivers:
                fail(f"chain {chain}: net {net} has no driver")
            cell, name, pin, pins = drivers[net]
            if re.match(r"SDFH", cell) and pin == "QN":
                if name in on_chain:
                    fail(f"chain {chain}: {name} already on chain {on_chain[name]}")
                on_chain[name] = chain
                flops.append(name)
                net = pins.get("SI", "")
            elif re.match(r"(BUF|HB)", cell):
                net = pins.get("A", "")
            elif re.match(r"INV", cell):
                inverters += 1
                net = pins.get("A", "")
            else:
                fail(f"chain {chain}: net {net} driven by {cell} {name}/{pin}")
        flops.reverse()
        parity = (len(flops) + inverters) % 2
        chains.append((len(flops), parity, inverters, flops))

    # a synchronizer's first stage feeds its second stage alone
    first_stages = sorted(name for name in on_chain if "stage1" in name)
    if first_stages:
        fail(f"synchronizer first stage on a chain: {first_stages[0]}")

    # every scan flop must sit on exactly one chain, with scan_en on SE
    stray = sorted(set(scan_flops) - set(on_chain))
    if stray:
        fail(f"{len(stray)} scan flops on no chain, for example {stray[0]}")
    for net in {pins.get("SE", "") for pins in scan_flops.values()}:
        source = net
        while source != "scan_en":
            if source not in drivers or not re.match(r"(BUF|HB)", drivers[source][0]):
                fail(f"scan enable net {net} does not come from scan_en through buffers")
            source = drivers[source][3].get("A", "")

    # the stitching step's own record
    if arguments.report:
        with open(arguments.report) as handle:
            recorded = {}
            for line in handle:
                if not line.strip():
                    continue
                match = re.match(r"chain (\d+): (\d+) flops, (\S+) to (\S+)$", line.strip())
                if not match:
                    fail(f"{arguments.report}: unparsed line: {line.strip()}")
                recorded[int(match.group(1))] = (int(match.group(2)), clean(match.group(3).replace("\\", "")),
                                                 clean(match.group(4).replace("\\", "")))
        for chain, (length, _, _, flops) in enumerate(chains):
            if chain not in recorded:
                fail(f"{arguments.report}: chain {chain} missing")
            count, first, last = recorded[chain]
            if (count, first, last) != (length, flops[0], flops[-1]):
                fail(f"chain {chain}: netlist has {length} flops, {flops[0]} to {flops[-1]}, "
                     f"the report {count}, {first} to {last}")

    offsets = {}
    if arguments.length_offset:
        chain, offset = arguments.length_offset.split(":")
        offsets[int(chain)] = int(offset)

    # stimulus: a walking one at a position of its own per chain, then alternating bits over the longest
    # chain, then ones
    longest = max(length for length, _, _, _ in chains)
    width = longest + 40
    with open(arguments.stimulus, "w") as handle:
        for cycle in range(width):
            word = 0
            for chain in range(arguments.chains):
                if cycle < 32:
                    bit = int(cycle == 4 + 3 * chain)
                elif cycle < 32 + longest:
                    bit = (cycle + chain) & 1
                else:
                    bit = 1
                word |= bit << chain
            handle.write(f"{word:02x}\n")

    plusargs = [f"+stimulus={arguments.stimulus}", f"+width={width}"]
    for chain, (length, parity, inverters, flops) in enumerate(chains):
        expected = length + offsets.get(chain, 0)
        plusargs += [f"+length_{chain}={expected}", f"+parity_{chain}={parity}"]
        print(f"chain {chain}: {length} flops, {inverters} inverters, "
              f"{'inverting' if parity else 'non-inverting'}, {flops[0]} to {flops[-1]}")
    print(f"{len(scan_flops)} scan flops, all on chains; {len(instances)} instances in {top}")
    with open(arguments.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
