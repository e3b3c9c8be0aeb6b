#!/usr/bin/env python3
# ============================================================================
# check_revision.py: revision B's top against revision A
# ============================================================================
# The narrower revision keeps every pin on the north, south and west edges
# where revision A has it, moves each east pin with the edge (same y, same
# layer, x shifted by the change of width), and places the partitions from
# the same hand-off files at the same positions. Fails on any difference, and
# on a DEF that cannot be read.

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.S | re.M)
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                       re.M)


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise ValueError(f"no {name} section")
    return text[start:end]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ValueError(f"{path}: no units or die area")
    # Signal pins as their layer and absolute rectangle; supply pins are the
    # grid's straps and follow the outline
    pins = {}
    for match in PIN.finditer(section(text, "PINS")):
        body = match.group(2)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", body):
            continue
        layer = LAYER.search(body)
        placed = PLACED.search(body)
        if not layer or not placed:
            raise ValueError(f"{path}: pin {match.group(1)} has no layer or placement")
        if placed.group(3) != "N":
            raise ValueError(f"{path}: pin {match.group(1)} is placed {placed.group(3)}, only N is read")
        x, y = int(placed.group(1)), int(placed.group(2))
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        pins[match.group(1)] = (layer.group(1), x + x0, y + y0, x + x1, y + y1)
    components = {}
    for match in COMPONENT.finditer(section(text, "COMPONENTS")):
        components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return int(units.group(1)), [int(value) for value in die.groups()], pins, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a", required=True, help="revision A's final DEF")
    parser.add_argument("--b", required=True, help="revision B's final DEF")
    parser.add_argument("--stamp-a", required=True, help="revision A's stamp of the clock tree stage")
    parser.add_argument("--stamp-b", required=True, help="revision B's stamp of the clock tree stage")
    args = parser.parse_args()

    failures = 0

    def report(ok, text):
        nonlocal failures
        print(f"{'pass' if ok else 'FAIL'}  {text}")
        failures += not ok

    try:
        units_a, die_a, pins_a, parts_a = read_def(args.a)
        units_b, die_b, pins_b, parts_b = read_def(args.b)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
    if units_a != units_b:
        report(False, f"units differ: {units_a} and {units_b}")
        sys.exit(1)
    shift = die_b[2] - die_a[2]
    report(shift < 0 and die_a[1] == die_b[1] and die_a[3] == die_b[3],
           f"die: {die_a[2] / units_a} to {die_b[2] / units_b} um wide, height kept")

    # Pins: kept edges unchanged, east pins shifted with the edge
    report(set(pins_a) == set(pins_b), f"signal pins: {len(pins_a)} in A, {len(pins_b)} in B, same names")
    # A pin matches when its layer is the same and each edge of its shape
    # lies within one database unit of revision A's (the hand-off of the pin
    # list rounds to the nanometre); an east pin moves with the east edge
    moved, kept, east, worst = [], 0, 0, 0
    for name, (layer, x0, y0, x1, y1) in sorted(pins_a.items()):
        if name not in pins_b:
            continue
        dx = shift if x1 >= die_a[2] else 0
        east += dx != 0
        kept += dx == 0
        other = pins_b[name]
        offset = max(abs(a - b) for a, b in zip((x0 + dx, y0, x1 + dx, y1), other[1:]))
        worst = max(worst, offset)
        if other[0] != layer or offset > 1:
            moved.append(name)
    report(not moved, f"pin coordinates: {kept} on the kept edges, {east} east pins shifted by "
           f"{shift / units_a} um, within {worst} nm; {len(moved)} differ {moved[:5]}")
    order_a = [name for name, pin in sorted(pins_a.items(), key=lambda item: item[1][2]) if pin[3] >= die_a[2]]
    order_b = [name for name, pin in sorted(pins_b.items(), key=lambda item: item[1][2]) if pin[3] >= die_b[2]]
    report(order_a == order_b and bool(order_a), f"east pin order: {len(order_a)} pins, same order from the south")

    # Partitions: same masters at the same positions
    blocks_a = {name: value for name, value in parts_a.items() if value[0] in ("csu_slice", "csu_packer")}
    blocks_b = {name: value for name, value in parts_b.items() if value[0] in ("csu_slice", "csu_packer")}
    report(blocks_a == blocks_b and len(blocks_a) == 5,
           f"partitions: {len(blocks_a)} in A, {len(blocks_b)} in B, same masters and positions")

    # Partition databases: the stamps of the two layouts hold the hashes of
    # the partitions' views that each read
    views = {}
    for revision, stamp in (("A", args.stamp_a), ("B", args.stamp_b)):
        try:
            lines = Path(stamp).read_text().splitlines()
        except OSError as error:
            report(False, f"stamp of revision {revision}: {error}")
            continue
        views[revision] = sorted((line.split()[0], Path(line.split()[1]).name + " of " + Path(line.split()[1]).parent.name)
                                 for line in lines
                                 if len(line.split()) == 2 and re.search(r"/csu_(slice|packer)/", line.split()[1]))
    if len(views) == 2:
        report(views["A"] == views["B"] and len(views["A"]) >= 6,
               f"partition views: {len(views['A'])} files read by A, {len(views['B'])} by B, same hashes")

    print(f"{failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
