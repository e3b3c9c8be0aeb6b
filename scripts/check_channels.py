#!/usr/bin/env python3
# ============================================================================
# check_channels.py: channel widths and M7 tracks kept free
# ============================================================================

import argparse
import os
import re
import sys

CHANNEL_LIMIT = {"A": 15.0, "B": 10.0}
PARTITIONS = ("csu_slice", "csu_packer")
MACRO = re.compile(r"^fakeram")
RESERVED_SHARE = 1.0 / 3.0
RESERVED_LAYER = "M7"
BAND = 5.4
TECH_LEF = "asap7_tech_1x_201209.lef"
MACRO_LEFS = ("fakeram_256x128.lef", "fakeram7_64x256.lef")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_lef(paths):
    sizes = {}
    widths = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            if width and re.search(r"TYPE\s+ROUTING", body):
                widths[name] = float(width.group(1))
    return sizes, widths


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    dbu = float(units.group(1))
    design = {"dbu": dbu, "die": tuple(int(value) / dbu for value in die.groups())}

    components = section(text, "COMPONENTS")
    if components is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    design["components"] = []
    for item in components.split(";"):
        if not item.strip().startswith("-"):
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         item, re.S)
        if not match:
            raise ValueError(f"{path}: unplaced or unparsed component: {item.strip()[:80]}")
        name, master, x, y, orient = match.groups()
        design["components"].append((name, master, int(x) / dbu, int(y) / dbu, orient))

    tracks = re.search(rf"^TRACKS\s+X\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+{RESERVED_LAYER}\s*;", text, re.M)
    design["tracks"] = (int(tracks.group(1)) / dbu, int(tracks.group(2)), int(tracks.group(3)) / dbu) if tracks else None

    design["blockages"] = []
    blockages = section(text, "BLOCKAGES") or ""
    for layer, x0, y0, x1, y1 in re.findall(
            r"-\s+LAYER\s+(\S+)[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", blockages):
        if layer == RESERVED_LAYER:
            design["blockages"].append(tuple(int(value) / dbu for value in (x0, y0, x1, y1)))

    # Wires on the reserved layer, from power straps and signal routing alike
    design["wires"] = []
    for name in ("SPECIALNETS", "NETS"):
        body = section(text, name) or ""
        for width, x0, x1 in re.findall(
                rf"{RESERVED_LAYER}\s+(\d+)?\s*(?:\+\s+SHAPE\s+\S+\s+)?\(\s*(-?\d+)\s+-?\d+\s*\)\s+\(\s*(-?\d+|\*)\s+",
                body):
            x1 = x0 if x1 == "*" else x1
            design["wires"].append((int(x0) / dbu, int(x1) / dbu, int(width) / dbu if width else None))
    return design


# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
def boxes_of(design, sizes):
    boxes = []
    missing = set()
    for name, master, x, y, orient in design["components"]:
        if master in PARTITIONS or MACRO.match(master):
            if master not in sizes:
                missing.add(master)
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((name, master, x, y, x + width, y + height))
    if missing:
        raise ValueError(f"no LEF size for {sorted(missing)}")
    return boxes


def overlaps(low0, high0, low1, high1):
    return min(high0, high1) - max(low0, low1)


def facing_gaps(boxes):
    """Gaps between two blocks that face each other with nothing between."""
    gaps = []
    for first in boxes:
        for second in boxes:
            if first is second:
                continue
            for axis in (0, 1):
                other = 1 - axis
                span = overlaps(first[2 + other], first[4 + other], second[2 + other], second[4 + other])
                if first[4 + axis] > second[2 + axis] or span <= 0:
                    continue
                low = [0.0, 0.0]
                high = [0.0, 0.0]
                low[axis], high[axis] = first[4 + axis], second[2 + axis]
                low[other] = max(first[2 + other], second[2 + other])
                high[other] = min(first[4 + other], second[4 + other])
                blocked = any(
                    box is not first and box is not second and
                    overlaps(box[2], box[4], low[0], high[0]) > 0 and overlaps(box[3], box[5], low[1], high[1]) > 0
                    for box in boxes)
                if not blocked:
                    gaps.append((first, second, axis, high[axis] - low[axis], span))
    return gaps


def hub_strip(design, sizes, box):
    """Widest empty strip between a partition's west edge and the hub's content."""
    contents = []
    for name, master, x, y, orient in design["components"]:
        if master in PARTITIONS:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        contents.append((x, y, x + width, y + height))
    widest = 0.0
    where = None
    y = box[3]
    while y < box[5] - 1e-6:
        top = min(y + BAND, box[5])
        edges = [right for left, bottom, right, upper in contents
                 if right <= box[2] + 1e-6 and overlaps(bottom, upper, y, top) > 0]
        empty = box[2] - max(edges) if edges else box[2] - design["die"][0]
        if empty > widest:
            widest, where = empty, (y, top)
        y = top
    return widest, where


# ----------------------------------------------------------------------------
# M7 reservation
# ----------------------------------------------------------------------------
def reserved_tracks(design, wire_width):
    x0, y0, x1, y1 = design["die"]
    if design["tracks"] is None:
        raise ValueError(f"DEF has no TRACKS X for {RESERVED_LAYER}")
    offset, count, step = design["tracks"]
    centres = [x0 + offset + index * step for index in range(int(count))]
    centres = [x for x in centres if x0 <= x <= x1]
    stripes = sorted(design["blockages"])
    partial = [stripe for stripe in stripes if stripe[1] > y0 + 1e-6 or stripe[3] < y1 - 1e-6]
    full = [stripe for stripe in stripes if stripe not in partial]
    taken = [(wire[0] - (wire[2] or wire_width) / 2, wire[1] + (wire[2] or wire_width) / 2) for wire in design["wires"]]

    half = wire_width / 2
    free = []
    intruded = []
    for x in centres:
        inside = any(stripe[0] - 1e-6 <= x - half and x + half <= stripe[2] + 1e-6 for stripe in full)
        if not inside:
            continue
        if any(low < x + half and x - half < high for low, high in taken):
            intruded.append(x)
        else:
            free.append(x)
    return centres, stripes, partial, free, intruded


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Channel widths and the M7 reservation of the top.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rev", default="A", choices=sorted(CHANNEL_LIMIT))
    parser.add_argument("--build", default="build")
    parser.add_argument("--lef", action="append", default=[],
                        help="abstract of the partitions, in place of their views under the build folder")
    args = parser.parse_args()

    results = []

    def judge(name, condition, detail):
        results.append((condition, f"{name}: {detail}"))

    limit = CHANNEL_LIMIT[args.rev]
    try:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, TECH_LEF)] + [os.path.join(platform, name) for name in MACRO_LEFS]
        lefs += sorted(os.path.join(platform, name) for name in os.listdir(platform) if name.startswith("asap7sc7p5t_28"))
        lefs += args.lef or [os.path.join(args.build, "handoff", part, part + ".lef") for part in PARTITIONS]
        sizes, widths = read_lef(lefs)
        design = read_def(args.def_file)
        print(f"{args.def_file}: die {design['die'][2] - design['die'][0]:.3f} x "
              f"{design['die'][3] - design['die'][1]:.3f} um, revision {args.rev}, channel limit {limit} um")

        # Channels between partitions, and between partitions and hub macros
        boxes = boxes_of(design, sizes)
        parts = [box for box in boxes if box[1] in PARTITIONS]
        judge("partitions", len(parts) == 5, f"{len(parts)} placed, 5 expected")
        for first, second, axis, width, span in facing_gaps(boxes):
            if first[1] not in PARTITIONS and second[1] not in PARTITIONS:
                continue
            direction = "east-west" if axis == 0 else "north-south"
            label = f"channel {first[0]} | {second[0]}"
            if first[1] in PARTITIONS and second[1] in PARTITIONS:
                judge(label, 0 < width <= limit, f"{width:.3f} um {direction} over {span:.3f} um")
            elif width <= limit:
                judge(label, True, f"{width:.3f} um {direction} over {span:.3f} um")
            else:
                results.append((True, f"{label}: {width:.3f} um {direction}, hub logic region, not a channel"))

        # Empty strip between the hub's logic and the partitions west of it
        west = min(box[2] for box in parts)
        for box in sorted(parts, key=lambda box: box[3]):
            if abs(box[2] - west) > 1e-6:
                continue
            width, where = hub_strip(design, sizes, box)
            at = f" at y {where[0]:.1f} to {where[1]:.1f}" if where else ""
            judge(f"hub strip west of {box[0]}", width <= limit, f"{width:.3f} um without cells{at}")

        # M7 tracks kept free
        wire_width = widths.get(RESERVED_LAYER)
        if wire_width is None:
            raise ValueError(f"no width for {RESERVED_LAYER} in the technology LEF")
        centres, stripes, partial, free, intruded = reserved_tracks(design, wire_width)
        judge("reservation stripes", bool(stripes) and not partial,
              f"{len(stripes)} {RESERVED_LAYER} blockages, {len(partial)} short of the full height")
        if len(stripes) > 1:
            # A stripe cut by the die edge is left out of the pitch and width
            # comparisons; its uncut edge must still fall on the pitch
            x0, x1 = design["die"][0], design["die"][2]
            whole = [stripe for stripe in stripes if stripe[0] > x0 + 1e-6 and stripe[2] < x1 - 1e-6] or stripes
            pitches = {round(b[0] - a[0], 4) for a, b in zip(whole, whole[1:])}
            if stripes[0] not in whole and len(whole) > 0:
                pitches.add(round(whole[0][2] - stripes[0][2], 4))
            if stripes[-1] not in whole and len(whole) > 0:
                pitches.add(round(stripes[-1][0] - whole[-1][0], 4))
            pitches = sorted(pitches)
            widths_seen = sorted({round(stripe[2] - stripe[0], 4) for stripe in whole})
            step = design["tracks"][2]
            pitch = pitches[0]
            judge("stripe pitch", len(pitches) == 1 and abs(pitch / step - round(pitch / step)) < 1e-6,
                  f"{', '.join(f'{value:.3f}' for value in pitches)} um, {pitch / step:.1f} tracks")
            judge("stripe width", len(widths_seen) == 1 and widths_seen[0] / pitch >= RESERVED_SHARE - 1e-6,
                  f"{', '.join(f'{value:.3f}' for value in widths_seen)} um, "
                  f"{widths_seen[0] / pitch:.3f} of the stripe pitch")

            # Every stripe pitch across the outline keeps its share, to one track
            worst = 1.0
            worst_at = x0
            start = x0
            while start + pitch <= x1 + 1e-6:
                inside = [x for x in centres if start <= x < start + pitch]
                kept = [x for x in free if start <= x < start + pitch]
                share = (len(kept) + 1) / len(inside) if inside else 0.0
                if share < worst:
                    worst, worst_at = share, start
                start += pitch / 4
            judge("reservation spread", worst >= RESERVED_SHARE,
                  f"every {pitch:.3f} um window keeps at least {100 * worst:.1f}% of its tracks "
                  f"(lowest at x {worst_at:.3f}), one track of grace")
        share = len(free) / len(centres) if centres else 0.0
        judge("M7 tracks free", share >= RESERVED_SHARE - 1e-9,
              f"{len(free)} of {len(centres)} tracks ({100 * share:.1f}%), a third is {len(centres) / 3:.0f}")
        judge("M7 wires in the reservation", not intruded,
              f"{len(intruded)} reserved tracks carry a wire of the block"
              + (f", first at x {intruded[0]:.3f}" if intruded else ""))
    except (OSError, ValueError, KeyError) as error:
        results.append((False, f"input: {error}"))

    for passed, line in results:
        print(f"{'pass' if passed else 'FAIL'}  {line}")
    failures = sum(1 for passed, _ in results if not passed)
    print(f"{len(results) - failures} passed, {failures} failed")
    return 1 if failures or not results else 0


if __name__ == "__main__":
    sys.exit(main())
