#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
PLAIN_FLOP = re.compile(r"^(DFF\w*|ASYNC_DFF\w*)_ASAP7_75t_[A-Z]+$")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dx\w+)_ASAP7_75t_[A-Z]+$")
INVERTER = re.compile(r"^(INVx\d+|CKINVDCx\d+)_ASAP7_75t_[A-Z]+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def read_module(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"scan_chains: module {top} not found in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]

    ports = {}
    for direction, msb, lsb, names in PORT.findall(body):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        for name in names.split(","):
            ports[name.strip()] = (direction, width)

    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in {"input", "output", "inout", "wire", "assign"}:
            continue
        instances[name] = (cell, bit_pins(CONNECTION.findall(pins)))

    # A port driven through an assign, as the layout netlist writes an
    # output whose driver's net has another name, is read as a load of
    # that net.
    aliases = {}
    for target, source in ASSIGN.findall(body):
        aliases.setdefault(source, []).append(target)
    return ports, instances, aliases


# A bus pin given as a concatenation becomes one pin a bit, most
# significant first as written.
def bit_pins(connections):
    pins = {}
    for pin, value in connections:
        if value.startswith("{"):
            bits = [bit.strip() for bit in value.strip("{} ").split(",")]
            for index, net in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = net
        else:
            pins[pin] = value
    return pins


def reader_map(instances, blocks):
    readers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net and pin not in OUTPUT_PINS and not (cell in blocks and pin.startswith("scan_out")):
                readers.setdefault(net, []).append((name, pin))
    return readers


# Chain table of a block traced at its own level: length and inversion a chain.
def read_block(folder):
    words = [int(line, 16) for line in (Path(folder) / "chains.hex").read_text().split()]
    return list(zip(words[0::2], words[1::2]))


# From a net, through buffers and inverters, to every scan input or scan
# output it reaches, with the inversions on the way.
def scan_loads(net, readers, instances, blocks, scan_outputs, aliases):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in scan_outputs:
            found.append(("port", current, inversions))
        for target in aliases.get(current, []):
            pending.append((target, inversions))
        for name, pin in readers.get(current, []):
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif cell in blocks and pin.startswith("scan_in["):
                found.append(("block", (name, int(pin[8:-1])), inversions))
            elif BUFFER.match(cell) and pin == "A":
                pending.append((pins["Y"], inversions))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((pins["Y"], inversions + 1))
    return found


def trace(ports, instances, aliases, blocks, scan_in, scan_out, selected):
    readers = reader_map(instances, blocks)
    chains = ports[scan_in][1] or 1
    names_in = [f"{scan_in}[{c}]" if ports[scan_in][1] else scan_in for c in range(chains)]
    names_out = [f"{scan_out}[{c}]" if ports[scan_out][1] else scan_out for c in range(chains)]
    scan_outputs = set(names_out)

    problems = []
    results = []
    on_chain = set()
    for chain in selected or range(chains):
        net = names_in[chain]
        flops = []
        length = 0
        inversions = 0
        while True:
            loads = scan_loads(net, readers, instances, blocks, scan_outputs, aliases)
            if len(loads) != 1:
                where = flops[-1] if flops else names_in[chain]
                targets = ", ".join(str(load[1]) for load in loads) or "nothing"
                problems.append(f"chain {chain}: after {where} the scan path reaches {targets}")
                break
            kind, target, path_inversions = loads[0]
            inversions += path_inversions
            if kind == "port":
                if target != names_out[chain]:
                    problems.append(f"chain {chain} ends at {target}")
                break
            if target in on_chain:
                problems.append(f"chain {chain}: {target} is reached a second time")
                break
            on_chain.add(target)
            if kind == "block":
                name, block_chain = target
                block_length, block_inverted = blocks[instances[name][0]][block_chain]
                flops.append(f"{name} chain {block_chain}")
                length += block_length
                inversions += block_inverted
                net = instances[name][1].get(f"scan_out[{block_chain}]", "")
            else:
                flops.append(target)
                length += 1
                inversions += 1
                net = instances[target][1].get("QN", "")
        results.append((chain, length, inversions % 2, flops))

    # Blocks are counted by their own tables, whose cover was checked at their level.
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    total = len(scan_flops)
    for name, (cell, _) in instances.items():
        if cell in blocks:
            total += sum(length for length, _ in blocks[cell])
    if selected is None:
        missing = sorted(scan_flops - on_chain)
        if missing:
            problems.append(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, "
                            f"for example {', '.join(missing[:3])}")
        plain = sum(1 for cell, _ in instances.values() if PLAIN_FLOP.match(cell))
        if plain:
            problems.append(f"{plain} flops are not scan flops")
        for name, (cell, _) in sorted(instances.items()):
            for block_chain in range(len(blocks.get(cell, []))):
                if (name, block_chain) not in on_chain:
                    problems.append(f"chain {block_chain} of {name} is on no chain")
    return results, total, problems


def port_range(width):
    return f"[{width - 1}:0] " if width else ""


# The wrapper gives every netlist the same pins: clocks from the shift
# clock, scan pins by chain, and every other input held.
def write_wrapper(path, top, ports, clocks, held, scan_enable, scan_in, scan_out, chains):
    lines = [f"`define SCAN_CHAINS {chains}", "",
             "module scan_dut (",
             "  input  logic clock,",
             "  input  logic scan_enable,",
             f"  input  logic [{chains - 1}:0] chain_in,",
             f"  output logic [{chains - 1}:0] chain_out",
             ");", ""]
    connections = []
    for name, (direction, width) in ports.items():
        if name in clocks:
            value = "clock"
        elif name == scan_enable:
            value = "scan_enable"
        elif name == scan_in:
            value = "chain_in"
        elif name == scan_out:
            value = "chain_out"
        elif direction == "input":
            value = f"{max(width, 1)}'d{held.get(name, 0)}"
        else:
            lines.append(f"  logic {port_range(width)}{name}_open;")
            value = f"{name}_open"
        connections.append(f"    .{name} ({value})")
    lines += ["", f"  {top} dut (", ",\n".join(connections), "  );", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE for an input")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--block", action="append", default=[], help="MODULE=FOLDER of its chain table")
    parser.add_argument("--chains", help="FIRST-LAST, to flush only some chains")
    args = parser.parse_args()

    blocks = {}
    for item in args.block:
        module, folder = item.split("=")
        blocks[module] = read_block(folder)
    selected = None
    if args.chains:
        first, last = (int(end) for end in args.chains.split("-"))
        selected = range(first, last + 1)

    ports, instances, aliases = read_module(args.netlist, args.top)
    results, total, problems = trace(ports, instances, aliases, blocks, args.scan_in, args.scan_out, selected)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.txt", "w") as report:
        for chain, length, inverted, flops in results:
            line = f"chain {chain}: {length} scan flops, {'inverting' if inverted else 'not inverting'}"
            print(line)
            report.write(line + "\n")
            report.writelines(f"  {flop}\n" for flop in flops)
    # Chains left out get length 0, which the testbench skips.
    chains = ports[args.scan_in][1] or 1
    table = {chain: (length, inverted) for chain, length, inverted, _ in results}
    with open(out / "chains.hex", "w") as hex_file:
        for chain in range(chains):
            length, inverted = table.get(chain, (0, 0))
            hex_file.write(f"{length:08x}\n{inverted:08x}\n")
    held = dict(item.split("=") for item in args.hold)
    write_wrapper(out / "scan_dut.sv", args.top, ports, set(args.clock), held,
                  args.scan_enable, args.scan_in, args.scan_out, chains)
    print(f"{sum(length for _, length, _, _ in results)} of {total} scan flops on "
          f"{len(results)} chains")

    for problem in problems:
        print(f"scan_chains: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
