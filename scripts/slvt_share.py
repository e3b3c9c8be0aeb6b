#!/usr/bin/env python3
# ============================================================================
# slvt_share.py: threshold-voltage mix of a placed level
# ============================================================================

import argparse
import re
import sys

LIMIT_PCT = 25.0
CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = ("SL", "L", "R")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------
def def_masters(text):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError("DEF has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), re.M)
    if len(masters) != int(match.group(1)):
        raise ValueError(f"COMPONENTS lists {match.group(1)} but {len(masters)} were read")
    return masters


def verilog_masters(text, top):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {name: body for name, body in re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule", text, re.S)}
    if top not in modules:
        raise ValueError(f"netlist has no module {top}")
    masters = []
    for statement in modules[top].split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
            masters.append(match.group(1))
    if not masters:
        raise ValueError(f"module {top} has no instances")
    return masters


def read_masters(path, top):
    text = open(path).read()
    return def_masters(text) if re.search(r"^DESIGN\s", text, re.M) else verilog_masters(text, top)


def count(masters, blocks):
    counts = {flavour: 0 for flavour in FLAVOURS}
    physical = 0
    placed_blocks = {}
    unknown = set()
    for master in masters:
        match = CELL.match(master)
        if match and PHYSICAL.match(master):
            physical += 1
        elif match:
            counts[match.group(1)] += 1
        elif any(re.fullmatch(pattern, master) for pattern in blocks):
            placed_blocks[master] = placed_blocks.get(master, 0) + 1
        else:
            unknown.add(master)
    return counts, physical, placed_blocks, unknown


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def report(label, counts, physical):
    total = sum(counts.values())
    shares = {flavour: 100.0 * counts[flavour] / total if total else 0.0 for flavour in FLAVOURS}
    columns = "  ".join(f"{NAMES[flavour]} {counts[flavour]:7d} {shares[flavour]:5.1f}%" for flavour in FLAVOURS)
    print(f"{label:28s} cells {total:7d}  {columns}  (physical {physical} not counted)")
    return total, shares["SL"]


def main():
    parser = argparse.ArgumentParser(description="SLVT, LVT and RVT shares of a placed level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--input", required=True, help="DEF or Verilog netlist of the level")
    parser.add_argument("--part", action="append", default=[],
                        help="NAME=FILE: a hardened block's own DEF or netlist, counted once for every copy")
    parser.add_argument("--macro", action="append", default=[r"fakeram\w*"],
                        help="pattern of masters that are macros and not counted")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    failures = []
    try:
        parts = dict(item.split("=", 1) for item in args.part)
        masters = read_masters(args.input, args.level)
        counts, physical, blocks, unknown = count(masters, args.macro + [re.escape(name) for name in parts])
        if unknown:
            failures.append(f"masters of no known kind: {sorted(unknown)[:5]}")
        total, share = report(args.level, counts, physical)
        if total == 0:
            failures.append("no standard cells found")
        if share > args.limit:
            failures.append(f"{args.level}: SLVT {share:.1f}% of cells, limit {args.limit:.0f}%")

        # The whole block, each partition counted once a copy
        if parts:
            for name, path in parts.items():
                copies = blocks.get(name, 0)
                if copies == 0:
                    failures.append(f"{args.level} holds no copy of {name}")
                    continue
                part_counts, part_physical, _, part_unknown = count(read_masters(path, name), args.macro)
                if part_unknown:
                    failures.append(f"{name}: masters of no known kind: {sorted(part_unknown)[:5]}")
                report(f"  {name} x {copies}", part_counts, part_physical)
                for flavour in FLAVOURS:
                    counts[flavour] += copies * part_counts[flavour]
                physical += copies * part_physical
            total, share = report(f"{args.level} with partitions", counts, physical)
            if share > args.limit:
                failures.append(f"whole block: SLVT {share:.1f}% of cells, limit {args.limit:.0f}%")
    except (OSError, ValueError) as error:
        failures.append(f"input: {error}")

    for failure in failures:
        print(f"FAIL  {failure}")
    if not failures:
        print(f"pass  SLVT share within {args.limit:.0f}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
