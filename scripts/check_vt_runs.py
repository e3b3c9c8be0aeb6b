#!/usr/bin/env python3
# ============================================================================
# check_vt_runs.py: threshold-layer width along the rows
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# Threshold type of each cell flavour. RVT cells draw no threshold layer.
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
LAYERED = ("LVT", "SLVT")
FLAVOUR = re.compile(r"_ASAP7_75t_([A-Z]+)$")
# Minimum horizontal width of LVT and SLVT (ASAP7 design rule manual, section 3.7)
MIN_WIDTH_NM = 108
ROW_ORIENTS = ("N", "S", "FN", "FS")
TURNED_ORIENTS = ("E", "W", "FE", "FW")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            raise InputError(f"LEF {path}: {error.strerror}")
        name = None
        fields = {}
        properties = False
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                properties = words[0] != "END"
                continue
            if name is None:
                if words[0] == "MACRO" and len(words) > 1 and not properties:
                    name, fields = words[1], {}
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                if "size" not in fields:
                    raise InputError(f"LEF {path}: macro {name} has no SIZE")
                entry = (fields.get("class", ""), fields["size"])
                if name in masters and masters[name] != entry:
                    raise InputError(f"LEF {path}: macro {name} differs from an earlier LEF")
                masters[name] = entry
                name = None
            elif words[0] == "CLASS" and len(words) > 1:
                fields.setdefault("class", words[1].rstrip(";"))
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                fields.setdefault("size", (words[1], words[3].rstrip(";")))
    if not masters:
        raise InputError("no macros in the LEFs")
    return masters


def section(text, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return (int(match.group(1)), match.group(2)) if match else (None, None)


def read_def(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"DEF {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise InputError(f"DEF {path}: no UNITS")
    design = re.search(r"^\s*DESIGN\s+(\S+)", text, re.M)

    rows = []
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+"
                             r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;", text, re.M):
        name, x, y, across, up, step_x, step_y = match.groups()
        across, up = int(across or 1), int(up or 1)
        if up != 1:
            raise InputError(f"DEF {path}: row {name} is vertical ({across} by {up})")
        rows.append((name, int(x), int(y), int(step_x or 0), across))
    if not rows:
        raise InputError(f"DEF {path}: no ROW statements")

    count, body = section(text, "COMPONENTS")
    if body is None:
        raise InputError(f"DEF {path}: no COMPONENTS section")
    components = []
    unplaced = []
    for item in body.split(";"):
        item = item.strip()
        if not item.startswith("-"):
            continue
        words = item.split()
        if len(words) < 3:
            raise InputError(f"DEF {path}: unparsed component: {item[:80]}")
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
        if not place:
            unplaced.append(words[1])
            continue
        components.append((words[1], words[2], int(place.group(1)), int(place.group(2)), place.group(3)))
    if not components and not unplaced:
        raise InputError(f"DEF {path}: empty COMPONENTS section")
    if count != len(components) + len(unplaced):
        raise InputError(f"DEF {path}: COMPONENTS declares {count}, holds {len(components) + len(unplaced)}")
    return {"design": design.group(1) if design else "?", "dbu": int(units.group(1)),
            "rows": rows, "components": components, "unplaced": unplaced}


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
class Problems:
    SHOWN = 5

    def __init__(self):
        self.lines = []
        self.counts = defaultdict(int)

    def add(self, kind, text):
        self.counts[kind] += 1
        if self.counts[kind] <= self.SHOWN:
            self.lines.append(text)

    def close(self):
        for kind, count in self.counts.items():
            if count > self.SHOWN:
                self.lines.append(f"{count} {kind} in all")
        return self.lines


def to_dbu(microns, dbu):
    whole, _, fraction = microns.partition(".")
    value = int(whole or 0) * dbu
    if fraction:
        scale = 10 ** len(fraction)
        if int(fraction) * dbu % scale:
            raise InputError(f"{microns} um is off the grid of {dbu} per micron")
        value += int(fraction) * dbu // scale
    return value


def covered(segments, point):
    return any(start <= point < end for start, end, _ in segments)


def build_rows(design, masters, problems):
    dbu = design["dbu"]
    segments = defaultdict(list)
    for name, x, y, step, across in design["rows"]:
        segments[y].append((x, x + step * across, name))
    heights = sorted(segments)

    lines = defaultdict(list)
    counts = defaultdict(int)
    for name, master, x, y, orient in design["components"]:
        if master not in masters:
            problems.add("cells without a LEF macro", f"no LEF macro for {master} ({name})")
            continue
        kind, (width, height) = masters[master]
        width, height = to_dbu(width, dbu), to_dbu(height, dbu)
        if orient in TURNED_ORIENTS:
            width, height = height, width
        spanned = [line for line in heights if y <= line < y + height]

        # A block ends the runs beside it. Its own cells are judged in its own DEF.
        if kind == "BLOCK":
            counts["block"] += 1
            for line in spanned:
                lines[line].append((x, x + width, "block", name, master))
            continue

        flavour = FLAVOUR.search(master)
        if not flavour or flavour.group(1) not in FLAVOURS:
            problems.add("cells of unknown threshold type", f"unknown threshold type of {master} ({name})")
            continue
        if orient not in ROW_ORIENTS:
            problems.add("turned cells", f"{name} ({master}) is turned {orient}")
            continue
        if y not in segments or any(not (covered(segments[line], x) and covered(segments[line], x + width - 1))
                                    for line in spanned):
            problems.add("cells off the rows", f"{name} ({master}) at x {x / dbu:.3f} y {y / dbu:.3f} is off the rows")
            continue
        vt = FLAVOURS[flavour.group(1)]
        counts[vt] += 1
        for line in spanned:
            lines[line].append((x, x + width, vt, name, master))
    return lines, segments, counts


def neighbour(cells, index, step, edge, segments):
    other = index + step
    if 0 <= other < len(cells) and cells[other][1 if step < 0 else 0] == edge:
        return f"{cells[other][2]} {cells[other][3]}"
    if not covered(segments, edge - 1 if step < 0 else edge):
        return "the row end"
    return "a gap"


def vt_runs(lines, segments, dbu, problems):
    runs = []
    for line in sorted(lines):
        cells = sorted(lines[line])
        reach = None
        for cell in cells:
            if reach and cell[0] < reach[1]:
                problems.add("overlapping cells", f"{reach[3]} and {cell[3]} overlap at x {cell[0] / dbu:.3f} "
                             f"y {line / dbu:.3f}")
            if not reach or cell[1] > reach[1]:
                reach = cell

        # Maximal runs of one type, each cell abutting the next
        start = 0
        while start < len(cells):
            end = start
            while (end + 1 < len(cells) and cells[end + 1][2] == cells[start][2]
                   and cells[end + 1][0] == cells[end][1]):
                end += 1
            if cells[start][2] in LAYERED:
                low, high = cells[start][0], cells[end][1]
                row = next(name for first, last, name in segments[line] if first <= low < last)
                runs.append((row, low, high, cells[start][2], neighbour(cells, start, -1, low, segments[line]),
                             neighbour(cells, end, 1, high, segments[line]), cells[start:end + 1]))
            start = end + 1
    return runs


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Runs of one threshold layer narrower than its minimum width.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    problems = Problems()
    try:
        masters = read_lefs(args.lef)
        design = read_def(args.def_file)
        dbu = design["dbu"]
        for name in design["unplaced"]:
            problems.add("unplaced cells", f"{name} is unplaced")
        lines, segments, counts = build_rows(design, masters, problems)
    except InputError as error:
        print(f"FAIL  input: {error}")
        return 1
    runs = vt_runs(lines, segments, dbu, problems)
    if not any(counts[vt] for vt in FLAVOURS.values()):
        problems.add("designs without cells", "no standard cells in the rows")

    blocks = f"{counts['block']} block{'' if counts['block'] == 1 else 's'}"
    print(f"{args.def_file}: {design['design']}, {counts['LVT']} LVT, {counts['RVT']} RVT and "
          f"{counts['SLVT']} SLVT cells, {blocks} skipped")
    for text in problems.close():
        print(f"FAIL  {text}")

    narrow = 0
    for row, low, high, vt, left, right, cells in runs:
        if (high - low) * 1000 >= MIN_WIDTH_NM * dbu:
            continue
        narrow += 1
        members = ", ".join(f"{name} {master}" for _, _, _, name, master in cells)
        print(f"FAIL  {row} x={low / dbu:.3f} : {vt} run of {(high - low) / dbu:.3f} um "
              f"between {left} and {right} ({members})")
    print(f"vt runs: {len(segments)} rows, {len(runs)} runs, {narrow} narrower than {MIN_WIDTH_NM / 1000:.3f} um")
    return 1 if narrow or problems.lines else 0


if __name__ == "__main__":
    sys.exit(main())
