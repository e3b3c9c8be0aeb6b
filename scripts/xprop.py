#!/usr/bin/env python3
# ============================================================================
# xprop.py: four-state reset check of control outputs
# ============================================================================

import argparse
import os
import re
import sys

CONTROL = re.compile(r"(valid|ready|ack|return|release)$")
CLOCKS = {"clk": "clk", "ring_clk": "ring_clk", "rst_n": "rst_n", "ring_rst_n": "ring_rst_n"}
RING_PREFIX = "ring_"


# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_ports(path, level):
    """Direction and range text of each port, from RTL or a netlist."""
    text = strip_comments(open(path).read())
    match = re.search(rf"\bmodule\s+{level}\b(.*?)\bendmodule", text, re.S)
    if not match:
        raise ValueError(f"{path}: no module {level}")
    body = match.group(1)
    ports = {}
    # ANSI header: direction, optional type, optional range, name
    header = body[:body.find(");")]
    for direction, width, name in re.findall(
            r"\b(input|output)\s+(?:logic|wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)", header):
        ports[name] = (direction, width)
    # Netlist: declarations after the header
    declarations = body[body.find(");") + 2:]
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", declarations, re.M):
        for name in names.split(","):
            ports[name.strip().lstrip("\\")] = (direction, width or "")
    if not ports:
        raise ValueError(f"{path}: no ports found for {level}")
    return ports


# ----------------------------------------------------------------------------
# Preparation
# ----------------------------------------------------------------------------
def prepare(args):
    os.makedirs(args.work, exist_ok=True)
    ports = read_ports(args.ports, args.level)
    for port in ("clk", "rst_n"):
        if ports.get(port, ("",))[0] != "input":
            raise ValueError(f"{args.level}: no input {port}")

    control = []
    ring = []
    for name, (direction, width) in sorted(ports.items()):
        if direction == "output" and CONTROL.search(name):
            (ring if name.startswith(RING_PREFIX) else control).append((name, width))
    if not control:
        raise ValueError(f"{args.level}: no control outputs")

    lines = [
        "package xprop_pkg;",
        f"  localparam int CONTROL = {len(control)};",
        f"  localparam int RING = {max(len(ring), 1)};",
        "endpackage",
        "",
        "module xprop_dut (",
        "  input  logic clk,",
        "  input  logic rst_n,",
        "  input  logic ring_clk,",
        "  input  logic ring_rst_n,",
        "  output logic [xprop_pkg::CONTROL-1:0] control,",
        "  output logic [xprop_pkg::RING-1:0]    ring_control",
        ");",
    ]
    for name, (direction, width) in sorted(ports.items()):
        if direction == "output":
            lines.append(f"  wire {width} out_{name};")
    lines.append(f"  {args.level} u_level (")
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in CLOCKS:
            connections.append(f"    .{name}({CLOCKS[name]})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}(out_{name})")
    lines.append(",\n".join(connections))
    lines.append("  );")

    # Every control output is one bit wide or a vector of one-bit flags
    names = []
    bits = []
    for name, width in control:
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width)[:2])
            for index in range(min(high, low), max(high, low) + 1):
                bits.append(f"out_{name}[{index}]")
                names.append(f"{name}[{index}]")
        else:
            bits.append(f"out_{name}")
            names.append(name)
    lines[1] = f"  localparam int CONTROL = {len(bits)};"
    lines.append("  assign control = {" + ", ".join(reversed(bits)) + "};")
    if ring:
        lines.append("  assign ring_control = {" + ", ".join(f"out_{name}" for name, _ in reversed(ring)) + "};")
    else:
        lines.append("  assign ring_control = 1'b0;")
    lines.append("endmodule")

    wrapper = os.path.join(args.work, "xprop_dut.sv")
    with open(wrapper, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(os.path.join(args.work, "outputs.tsv"), "w") as stream:
        stream.write("group\tbit\tport\n")
        for index, name in enumerate(names):
            stream.write(f"control\t{index}\t{name}\n")
        for index, (name, _) in enumerate(ring):
            stream.write(f"ring\t{index}\t{name}\n")
    with open(os.path.join(args.work, "sources.f"), "w") as stream:
        for source in list(args.files) + [wrapper, args.bench]:
            stream.write(os.path.abspath(source) + "\n")
    print(f"xprop {args.level}: {len(names)} control outputs on clk, {len(ring)} on ring_clk")
    print("  " + " ".join(names + [name for name, _ in ring]))
    return 0


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(args):
    outputs = {}
    with open(os.path.join(args.work, "outputs.tsv")) as stream:
        stream.readline()
        for line in stream:
            group, index, name = line.rstrip("\n").split("\t")
            outputs[(group, int(index))] = name
    log = open(args.log).read()
    summary = re.search(r"xprop_tb: (\d+) control and (\d+) ring outputs, (\d+) and (\d+) samples, (\d+) unknown", log)
    if not summary:
        print(f"FAIL  {args.log}: the bench did not finish")
        return 1
    control, ring, core_samples, ring_samples, unknown = (int(value) for value in summary.groups())

    failing = {}
    for group, index, value, time in re.findall(r"xprop_tb: UNKNOWN (control|ring) (\d+) = (\w) at ([\d.]+) ns", log):
        name = outputs.get((group, int(index)), f"{group} bit {index}")
        failing.setdefault(name, (value, time))
    for name, (value, time) in sorted(failing.items()):
        print(f"FAIL  {name} is {value} at {float(time):.3f} ns")
    if core_samples == 0:
        print("FAIL  no sample of the clk outputs was taken")
    ring_expected = any(group == "ring" for group, _ in outputs)
    if ring_expected and ring_samples == 0:
        print("FAIL  no sample of the ring_clk outputs was taken")
    # Assertions of the design are not this check's subject, but they are shown
    assertions = re.findall(r"ERROR: (\S+): \[ProcAssertFail\]", log)
    if assertions:
        print(f"note  {len(assertions)} assertion failures of the design in {args.log}, first at {assertions[0]}")
    passed = unknown == 0 and core_samples > 0 and (ring_samples > 0 or not ring_expected) and not failing
    print(f"{'pass' if passed else 'FAIL'}  {control + (ring if ring_expected else 0)} control outputs, "
          f"{core_samples} clk and {ring_samples} ring_clk samples, {unknown} unknown")
    return 0 if passed else 1


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of control outputs.")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", required=True)
    setup.add_argument("--ports", required=True, help="RTL or netlist file that holds the level's module")
    setup.add_argument("--files", nargs="+", required=True)
    setup.add_argument("--bench", default="tb/xprop_tb.sv")
    setup.add_argument("--work", required=True)
    result = commands.add_parser("check")
    result.add_argument("--work", required=True)
    result.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else check(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
