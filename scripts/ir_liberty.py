#!/usr/bin/env python3
# ============================================================================
# ir_liberty.py: power views for the top's IR drop estimate
# ============================================================================

import argparse
import csv
import json
import os
import re
import sys
import tomllib

LEAKAGE_UNITS = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3, "1W": 1.0}
TAP_NETS = (("VDD", "POWER"), ("VSS", "GROUND"))


def fail(message):
    print(f"ir_liberty: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_report_power(path):
    with open(path) as stream:
        report = json.load(stream)
    # The run's top is the partition's cell; the run's own name may carry
    # its grade
    name = report.get("top")
    power = report.get("figures", {}).get("power_mw")
    if not name:
        fail(f"{path} names no top")
    if not isinstance(power, (int, float)) or power <= 0:
        fail(f"{path} gives no power_mw")
    return name, power * 1e-3


def read_macro_power(path):
    with open(path, "rb") as stream:
        limits = tomllib.load(stream)
    return {cell: value * 1e-3 for cell, value in limits.get("power", {}).get("macro_mw", {}).items()}


def read_instances(path):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header is None or header[0] != "instance" or header[1] != "cell" or header[-1] != "total_w":
            fail(f"{path}: not a power report by instance")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                fail(f"{path} line {number}: {len(row)} fields, {len(header)} expected")
            try:
                rows.append((row[0], row[1], float(row[-1])))
            except ValueError:
                fail(f"{path} line {number}: total_w is not a number")
    if not rows:
        fail(f"{path} lists no instance")
    return rows


# ----------------------------------------------------------------------------
# Partition Liberty
# ----------------------------------------------------------------------------
# The copy keeps the timing view as it is and only states the partition's
# signed-off power as leakage, so that the analysis takes it as the block's
# static current.
def write_liberty(source, cell, watts, target):
    text = open(source).read()
    unit = re.search(r"leakage_power_unit\s*:\s*\"?(\w+)\"?\s*;", text)
    if not unit or unit.group(1) not in LEAKAGE_UNITS:
        fail(f"{source}: leakage_power_unit not understood")
    value = watts / LEAKAGE_UNITS[unit.group(1)]

    opening = re.search(r"^\s*cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{\s*$", text, re.M)
    if not opening:
        fail(f"{source} holds no cell {cell}")
    body = text[opening.end():]
    body = re.sub(r"^\s*cell_leakage_power\s*:[^;]*;\s*\n", "", body, count=1, flags=re.M)
    line = f"\n    cell_leakage_power : {value:.6e};"

    library = re.search(r"^library\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    if not library:
        fail(f"{source}: no library group")
    head = text[:opening.end()]
    head = head[:library.start(1)] + library.group(1) + "_ir" + head[library.end(1):]
    with open(target, "w") as stream:
        stream.write("/* For the IR drop estimate only: cell_leakage_power is the partition's"
                     " signed-off power */\n")
        stream.write(head + line + body)


# ----------------------------------------------------------------------------
# Current taps
# ----------------------------------------------------------------------------
# A tap is a square pin on the partitions' supply pin layer. Placed on a
# partition strap, it draws current at that point alone.
def write_taps(target, layer, size):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
             "UNITS", "  DATABASE MICRONS 1000 ;", "END UNITS", ""]
    for net, use in TAP_NETS:
        name = f"IR_TAP_{net}"
        lines += [f"MACRO {name}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {size:.3f} BY {size:.3f} ;",
                  f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT 0 0 {size:.3f} {size:.3f} ;",
                  "    END", f"  END {net}", f"END {name}", ""]
    lines.append("END LIBRARY")
    with open(target, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Power views for the top's IR drop estimate.")
    parser.add_argument("--instances", required=True, help="the top's power report by instance (TSV)")
    parser.add_argument("--limits", required=True, help="the top's limits with [power] macro_mw")
    parser.add_argument("--partition", action="append", default=[], metavar="LIB:REPORT",
                        help="a partition's typical Liberty and its sign-off report.json")
    parser.add_argument("--tap-layer", default="M6")
    parser.add_argument("--tap-size", type=float, default=0.144)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not args.partition:
        fail("no partition given")
    os.makedirs(args.out, exist_ok=True)

    # Partitions
    partitions = {}
    for item in args.partition:
        liberty, _, report = item.partition(":")
        if not report:
            fail(f"--partition {item}: LIB:REPORT expected")
        cell, watts = read_report_power(report)
        write_liberty(liberty, cell, watts, os.path.join(args.out, f"{cell}.ir.lib"))
        partitions[cell] = watts
        print(f"ir_liberty: {cell} {watts * 1e3:.3f} mW as leakage")
    with open(os.path.join(args.out, "partitions.tsv"), "w") as stream:
        for cell, watts in partitions.items():
            stream.write(f"{cell}\t{watts!r}\n")

    # Top cells and SRAMs
    macro_power = read_macro_power(args.limits)
    total = 0.0
    count = 0
    with open(os.path.join(args.out, "powers.tsv"), "w") as stream:
        for instance, cell, watts in read_instances(args.instances):
            if cell in partitions:
                continue
            watts += macro_power.get(cell, 0.0)
            if watts <= 0:
                continue
            stream.write(f"{instance}\t{cell}\t{watts!r}\n")
            total += watts
            count += 1
    print(f"ir_liberty: {count} top instances, {total * 1e3:.3f} mW")

    write_taps(os.path.join(args.out, "ir_taps.lef"), args.tap_layer, args.tap_size)
    return 0


if __name__ == "__main__":
    sys.exit(main())
