#!/usr/bin/env python3
# ============================================================================
# scan_shift.py: scan shift simulation of a stitched netlist
# ============================================================================

import argparse
import os
import random
import re
import sys

PORTS = 23
FLUSH = 64
CLOCK_PORTS = ("clk", "ring_clk")
RESET_PORTS = ("rst_n", "ring_rst_n")
INVERTING = re.compile(r"^(INV|CKINV)")
BUFFERING = re.compile(r"^(BUF|HB)")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_modules(path):
    """Ports, instances and assignments of every module in a netlist."""
    text = strip_comments(open(path).read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        ports = {}
        for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
            bits = 1
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                bits = abs(high - low) + 1
            for port in names.split(","):
                ports[net_name(port)] = (direction, bits)
        instances = []
        assigns = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire|reg)\b", statement):
                continue
            assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                assigns.append((net_name(assign.group(1)), net_name(assign.group(2))))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", instance.group(3)):
                pins[pin] = net_name(net)
            instances.append((instance.group(1), net_name(instance.group(2)), pins))
        modules[name] = {"ports": ports, "instances": instances, "assigns": assigns}
    if not modules:
        raise ValueError(f"{path}: no module found")
    return modules


def trace_chain(module, index):
    """Flops and inversions from scan_in[index] to scan_out[index]."""
    loads = {}
    drivers = {}
    for master, name, pins in module["instances"]:
        for pin, net in pins.items():
            if pin in ("QN", "Q", "Y", "GCLK", "H", "L", "SN", "CON"):
                drivers[net] = (master, name, pin)
            else:
                loads.setdefault(net, []).append((master, name, pin, pins))
    alias = {}
    for target, source in module["assigns"]:
        alias.setdefault(source, []).append(target)

    end = f"scan_out[{index}]"

    def steps_from(net):
        steps = []
        for candidate in [net] + alias.get(net, []):
            for master, name, pin, pins in loads.get(candidate, []):
                if pin == "SI" and master.startswith("SDFH"):
                    steps.append(("flop", pins.get("QN")))
                elif pin == "A" and BUFFERING.match(master):
                    steps.append(("buffer", pins.get("Y")))
                elif pin == "A" and INVERTING.match(master):
                    steps.append(("inverter", pins.get("Y")))
        return steps

    # Flop outputs also feed logic through buffers and inverters, so such a
    # branch counts only where it leads on to a scan input or the port
    def leads_on(net, depth=0):
        if net is None or depth > 16:
            return False
        if net == end or end in alias.get(net, []):
            return True
        return any(kind == "flop" or leads_on(output, depth + 1) for kind, output in steps_from(net))

    net = f"scan_in[{index}]"
    flops = 0
    inversions = 0
    for _ in range(10 ** 6):
        if net == end or end in alias.get(net, []):
            return flops, inversions
        steps = [step for step in steps_from(net) if step[0] == "flop" or leads_on(step[1])]
        if len(steps) != 1:
            raise ValueError(f"chain {index}: {len(steps)} scan loads on net {net} after {flops} flops")
        kind, net = steps[0]
        if net is None:
            raise ValueError(f"chain {index}: open output after {flops} flops")
        if kind == "flop":
            flops += 1
            inversions += 1
        elif kind == "inverter":
            inversions += 1
    raise ValueError(f"chain {index}: no end found")


def read_chains(path):
    chains = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:3] != ["chain", "clock", "flops"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                raise ValueError(f"{path}: unparsed line {line!r}")
            chains.append((int(fields[0]), fields[1], int(fields[2])))
    if not chains:
        raise ValueError(f"{path}: no chains")
    return chains


# ----------------------------------------------------------------------------
# Preparation
# ----------------------------------------------------------------------------
def write_wrapper(path, level, ports, chains):
    """scan_dut: the level with 23-bit scan ports and every other input low."""
    lines = [
        "module scan_dut (",
        "  input  logic        clk,",
        "  input  logic        rst_n,",
        "  input  logic        scan_en,",
        "  input  logic        test_mode,",
        f"  input  logic [{PORTS - 1}:0] scan_in,",
        f"  output logic [{PORTS - 1}:0] scan_out",
        ");",
    ]
    width_in = ports["scan_in"][1]
    width_out = ports["scan_out"][1]
    if width_in != width_out:
        raise ValueError(f"{level}: scan_in has {width_in} bits and scan_out {width_out}")
    outside = [index for index, _, _ in chains if index >= width_in]
    if outside:
        raise ValueError(f"{level}: chains {outside} have no scan port bit")
    lines.append(f"  wire [{width_out - 1}:0] level_scan_out;")
    lines.append(f"  {level} u_level (")
    connections = []
    for port, (direction, bits) in sorted(ports.items()):
        if port == "scan_in":
            connections.append(f"    .scan_in(scan_in[{width_in - 1}:0])")
        elif port == "scan_out":
            connections.append("    .scan_out(level_scan_out)")
        elif port in CLOCK_PORTS:
            connections.append(f"    .{port}(clk)")
        elif port in RESET_PORTS:
            connections.append(f"    .{port}(rst_n)")
        elif port in ("scan_en", "test_mode"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}({bits}'b0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append(f"  assign scan_out = {PORTS}'(level_scan_out);")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_stubs(path, modules, netlists):
    """Empty modules for blocks that the netlist instantiates but does not hold."""
    written = []
    with open(path, "w") as stream:
        for netlist in netlists:
            for name, module in read_modules(netlist).items():
                if name in modules or name in written:
                    continue
                declarations = []
                for port, (direction, bits) in module["ports"].items():
                    width = f"[{bits - 1}:0] " if bits > 1 else ""
                    declarations.append(f"  {direction} wire {width}{port}")
                stream.write(f"module {name} (\n" + ",\n".join(declarations) + "\n);\nendmodule\n")
                written.append(name)
    return written


def prepare(args):
    os.makedirs(args.work, exist_ok=True)
    modules = read_modules(args.netlist)
    if args.level not in modules:
        raise ValueError(f"{args.netlist}: no module {args.level}")
    module = modules[args.level]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in module["ports"]:
            raise ValueError(f"{args.level}: no port {port}")
    chains = read_chains(args.chains)

    wrapper = os.path.join(args.work, "scan_dut.sv")
    write_wrapper(wrapper, args.level, module["ports"], chains)
    sources = list(args.models) + [args.cells, args.netlist]
    if args.stub:
        stubs = os.path.join(args.work, "blocks.sv")
        names = write_stubs(stubs, modules, args.stub)
        print(f"blocks left empty: {' '.join(names)}")
        sources.append(stubs)
    sources += [wrapper, args.bench]
    with open(os.path.join(args.work, "sources.f"), "w") as stream:
        stream.write("\n".join(os.path.abspath(source) for source in sources) + "\n")

    # Expected length from the flow's record, inversions from the netlist
    longest = max(flops for _, _, flops in chains)
    cycles = longest + FLUSH + 2 * FLUSH
    generator = random.Random(args.seed)
    stimulus = [[0] * PORTS for _ in range(cycles)]
    with open(os.path.join(args.work, "chains.tsv"), "w") as stream:
        stream.write("chain\tclock\tflops\tinversions\ttrace\n")
        for index, clock, flops in chains:
            # A chain that cannot be traced is still shifted, to show how it
            # fails, and is failed whatever comes out
            try:
                traced, inversions = trace_chain(module, index)
                note = "traced" if traced == flops else f"{traced} flops in the netlist"
            except ValueError as error:
                inversions, note = flops, str(error)
            stream.write(f"{index}\t{clock}\t{flops}\t{inversions}\t{note}\n")
            for cycle in range(cycles):
                stimulus[cycle][index] = generator.randint(0, 1)
    with open(os.path.join(args.work, "stimulus.mem"), "w") as stream:
        for vector in stimulus:
            stream.write("".join(str(bit) for bit in reversed(vector)) + "\n")
    with open(os.path.join(args.work, "plusargs"), "w") as stream:
        stream.write(f"+cycles={cycles} +stimulus={os.path.abspath(os.path.join(args.work, 'stimulus.mem'))} "
                     f"+response={os.path.abspath(os.path.join(args.work, 'response.txt'))}\n")
    print(f"scan shift {args.level}: {len(chains)} chains, {cycles} cycles prepared in {args.work}")
    return 0


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def read_vectors(path, width):
    vectors = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not re.fullmatch(rf"[01xzXZ]{{{width}}}", line):
                raise ValueError(f"{path}:{number}: unparsed line {line!r}")
            vectors.append(line[::-1].lower())
    return vectors


def check(args):
    chains = []
    with open(os.path.join(args.work, "chains.tsv")) as stream:
        stream.readline()
        for line in stream:
            index, clock, flops, inversions, note = line.rstrip("\n").split("\t")
            chains.append((int(index), clock, int(flops), int(inversions), note))
    stimulus = read_vectors(os.path.join(args.work, "stimulus.mem"), PORTS)
    response = read_vectors(os.path.join(args.work, "response.txt"), PORTS)
    if len(response) != len(stimulus):
        raise ValueError(f"response has {len(response)} cycles, stimulus {len(stimulus)}")

    failures = 0
    for index, clock, flops, inversions, note in chains:
        invert = inversions % 2
        sent = [int(vector[index]) for vector in stimulus]
        seen = [vector[index] for vector in response]
        expected = [str(sent[cycle - flops] ^ invert) for cycle in range(flops, len(seen))]
        got = seen[flops:]
        wrong = [cycle for cycle, (want, have) in enumerate(zip(expected, got), flops) if want != have]
        polarity = "inverted" if invert else "true"
        if not wrong and len(got) >= FLUSH and note == "traced":
            print(f"pass  chain {index:2d} on {clock:8s} {flops:5d} flops, {len(got)} bits out {polarity}")
            continue
        failures += 1
        unknown = sum(1 for value in got if value not in "01")
        found = None
        for length in range(len(seen) - FLUSH):
            for flip in (0, 1):
                if all(seen[cycle] == str(sent[cycle - length] ^ flip) for cycle in range(length, len(seen))):
                    found = (length, flip)
                    break
            if found:
                break
        shape = (f"shifts as {found[0]} flops {'inverted' if found[1] else 'true'}" if found
                 else "no shifted copy of the pattern")
        start = f" from cycle {wrong[0]}" if wrong else ""
        print(f"FAIL  chain {index:2d} on {clock:8s} {len(wrong)} of {len(got)} bits wrong{start}, "
              f"{unknown} unknown, expected {flops} flops {polarity}, {shape}; netlist: {note}")
    print(f"{len(chains) - failures} passed, {failures} failed")
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist.")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--cells", required=True)
    setup.add_argument("--bench", default="tb/scan_tb.sv")
    setup.add_argument("--models", nargs="*", default=[])
    setup.add_argument("--stub", nargs="*", default=[])
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--work", required=True)
    result = commands.add_parser("check")
    result.add_argument("--work", required=True)
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else check(args)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
