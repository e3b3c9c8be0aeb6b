#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: placed level against its floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
import tkinter

PLATFORM_LEFS = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeram_256x128.lef",
]
TOP_LAYER = {"csu_slice": "M6", "csu_packer": "M6", "csu_top": "M7"}
CHANNEL_LIMIT = {"A": 15.0, "B": 10.0}
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R90", "W": "R270", "FE": "MXR90", "FW": "MYR90"}
TAP_MASTERS = ("TAPCELL",)
SRAMS = ("fakeram7_64x256", "fakeram_256x128")
START_TOLERANCE = 5.0
PLACED_CEILING = 70.0
REPEATERS = ("BUF", "HB", "INV", "CKINV")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_settings(folder, level, rev):
    tcl = tkinter.Tcl()
    tcl.eval(f"set rev {rev}")
    tcl.eval(f"source {{{os.path.join(folder, 'floorplan.tcl')}}}")
    tcl.eval(f"source {{{os.path.join(folder, level + '.tcl')}}}")
    return tcl


def tcl_list(tcl, value):
    return list(tcl.splitlist(value))


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         kind.group(1) if kind else "CORE")
    return sizes


def def_section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"DEF has no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ValueError("DEF has no UNITS or DIEAREA")
    dbu = float(units.group(1))
    design["die"] = [int(value) / dbu for value in die.groups()]

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.M)
    if not rows:
        raise ValueError("DEF has no rows")

    design["components"] = {}
    for item in def_section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if not match:
            unplaced = re.match(r"-\s+(\S+)\s+(\S+)", item)
            design["components"][unplaced.group(1)] = (unplaced.group(2), None, None, None, "UNPLACED")
            continue
        name, master, status, x, y, orient = match.groups()
        design["components"][name] = (master, int(x) / dbu, int(y) / dbu, orient, status)

    design["pins"] = {}
    for item in def_section(text, "PINS"):
        name = item.split()[1]
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", item):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        if not layer or not place:
            design["pins"][name] = None
            continue
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        cx = int(place.group(2)) + (x0 + x1) / 2
        cy = int(place.group(3)) + (y0 + y1) / 2
        design["pins"][name] = (layer.group(1), cx / dbu, cy / dbu)

    design["nets"] = {}
    for item in def_section(text, "NETS"):
        name = item.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)

    design["straps"] = []
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    if special:
        for layer, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)",
                special.group(1)):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            design["straps"].append((layer, int(x0) / dbu, int(y0) / dbu, int(x1) / dbu, int(y1) / dbu))

    design["blockages"] = []
    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.S | re.M)
    if blockages:
        for layer, x0, y0, x1, y1 in re.findall(
                r"-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                blockages.group(1), re.S):
            design["blockages"].append((layer, int(x0) / dbu, int(y0) / dbu, int(x1) / dbu, int(y1) / dbu))
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# About 3:1, long side to the south, within a tenth
OUTLINE_RATIO = (2.7, 3.3)


class Result:
    def __init__(self):
        self.failures = []
        self.passes = []
        self.names = {}

    def check(self, name, condition, detail):
        (self.passes if condition else self.failures).append(f"{name}: {detail}")
        self.names[f"{name}: {detail}"] = name


# Rows of the open-items list whose key is a check's name with its level, as
# in starting_utilization_csu_packer, mark a known miss: it is printed as
# OPEN and does not fail the run. A listed row whose check passes fails, so
# that the list stays true.
def read_pending(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                key, _, reason = line.partition(" ")
                rows[key] = reason.strip()
    return rows


def apply_pending(result, rows, level):
    opened = []
    for line in list(result.failures):
        key = result.names.get(line, "").replace(" ", "_") + "_" + level
        if key in rows:
            result.failures.remove(line)
            opened.append(f"{line} (listed as {key})")
    for line in result.passes:
        key = result.names.get(line, "").replace(" ", "_") + "_" + level
        if key in rows:
            result.failures.append(f"{key}: listed as open, but the check passes: {line}")
    return opened


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, x, y, orient, status) in design["components"].items():
        if master in sizes and sizes[master][2] == "BLOCK":
            width, height, _ = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (master, x, y, x + width, y + height, orient, status)
    return boxes


def check_outline(result, tcl, design, level):
    width = float(tcl.eval("set die_width"))
    height = float(tcl.eval("set die_height"))
    x0, y0, x1, y1 = design["die"]
    result.check("die", abs(x1 - x0 - width) < 0.001 and abs(y1 - y0 - height) < 0.001,
                 f"{x1 - x0:.3f} x {y1 - y0:.3f} um against {width:.3f} x {height:.3f}")
    if level == "csu_top":
        ratio = (x1 - x0) / (y1 - y0)
        result.check("outline ratio", OUTLINE_RATIO[0] <= ratio <= OUTLINE_RATIO[1],
                     f"{ratio:.2f}:1, about 3:1 taken as {OUTLINE_RATIO[0]} to {OUTLINE_RATIO[1]}")


def cell_area(design, sizes, boxes, missing):
    area = 0.0
    for name, (master, *_rest) in design["components"].items():
        if name in boxes or master.startswith(TAP_MASTERS):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
    return area


# Utilization is the standard-cell area over the die less its SRAMs and
# their halos. The start, on the synthesized netlist, is held to the target;
# the placed design, with scan flops and repairs, to a ceiling for routing.
def check_utilization(result, tcl, design, start, sizes, boxes, level):
    x0, y0, x1, y1 = design["die"]
    halo_x, halo_y = (float(value) for value in tcl_list(tcl, tcl.eval("set macro_halo")))
    free = (x1 - x0) * (y1 - y0)
    for box in boxes.values():
        if box[0] in SRAMS:
            free -= (box[3] - box[1] + 2 * halo_x) * (box[4] - box[2] + 2 * halo_y)
        else:
            free -= (box[3] - box[1]) * (box[4] - box[2])
    missing = set()
    placed = 100.0 * cell_area(design, sizes, boxes, missing) / free
    starting = 100.0 * cell_area(start, sizes, macro_boxes(start, sizes), missing) / free
    result.check("lef", not missing, f"masters without a LEF size: {sorted(missing)[:5]}" if missing else "every master sized")
    if int(tcl.eval("info exists target_util")):
        target = float(tcl.eval("set target_util"))
        result.check("starting utilization", abs(starting - target) <= START_TOLERANCE,
                     f"{starting:.1f}% at the floorplan, target {target:.0f} +/- {START_TOLERANCE:.0f}%")
    else:
        result.passes.append(f"starting utilization: {starting:.1f}% at the floorplan, no target for {level}")
    result.check("placed utilization", placed <= PLACED_CEILING,
                 f"{placed:.1f}% after placement, ceiling {PLACED_CEILING:.0f}%")


def check_macros(result, tcl, design, boxes, level):
    slots = []
    for master_slots in ([tcl.eval("set macro_master"), tcl.eval("set macro_slots")],):
        master, listed = master_slots
        names = sorted((name for name, box in boxes.items() if box[0] == master), key=natural)
        entries = [tcl_list(tcl, slot) for slot in tcl_list(tcl, listed)]
        result.check("macro count", len(names) == len(entries), f"{len(names)} {master} for {len(entries)} slots")
        free = list(names)
        chosen = {}
        for index, entry in enumerate(entries):
            if len(entry) > 3:
                match = [name for name in free if fnmatch.fnmatchcase(name.replace("\\", ""), entry[3])]
                if not match:
                    result.failures.append(f"macro slot {index}: no {master} matches {entry[3]}")
                    continue
                chosen[index] = match[0]
                free.remove(match[0])
        for index, entry in enumerate(entries):
            name = chosen.get(index) or (free.pop(0) if len(entry) <= 3 and free else None)
            if name:
                slots.append((name, float(entry[0]), float(entry[1]), entry[2]))
    if level == "csu_top":
        pairs = tcl_list(tcl, tcl.eval("set partition_slots"))
        for master, listed in zip(pairs[0::2], pairs[1::2]):
            names = sorted((name for name, box in boxes.items() if box[0] == master), key=natural)
            entries = [tcl_list(tcl, slot) for slot in tcl_list(tcl, listed)]
            result.check("partition count", len(names) == len(entries), f"{len(names)} {master} for {len(entries)} slots")
            for name, entry in zip(names, entries):
                slots.append((name, float(entry[0]), float(entry[1]), entry[2]))
    for name, x, y, orient in slots:
        box = boxes[name]
        placed = ORIENT.get(box[5], box[5])
        result.check(f"macro {name}", abs(box[1] - x) < 0.001 and abs(box[2] - y) < 0.001 and placed == orient
                     and placed in ("R0", "MY") and box[6] in ("FIXED", "FIRM"),
                     f"at ({box[1]:.3f}, {box[2]:.3f}) {placed} {box[6]}, planned ({x:.3f}, {y:.3f}) {orient}")


def check_keepouts(result, tcl, design, sizes, boxes):
    halo_x, halo_y = (float(value) for value in tcl_list(tcl, tcl.eval("set macro_halo")))
    intruders = []
    for name, (master, x, y, orient, status) in design["components"].items():
        if name in boxes or master not in sizes or master.startswith(TAP_MASTERS) or x is None:
            continue
        width, height, _ = sizes[master]
        for box in boxes.values():
            if (x < box[3] + halo_x - 0.001 and x + width > box[1] - halo_x + 0.001 and
                    y < box[4] + halo_y - 0.001 and y + height > box[2] - halo_y + 0.001):
                intruders.append(name)
                break
    result.check("keep-outs", not intruders,
                 f"{len(intruders)} cells within {halo_x} x {halo_y} um of a macro {intruders[:5]}")


def check_regions(result, tcl, design, sizes):
    if not int(tcl.eval("info exists place_regions")):
        return
    for region in tcl_list(tcl, tcl.eval("set place_regions")):
        name, pattern, boxes = tcl_list(tcl, region)
        boxes = [[float(value) for value in tcl_list(tcl, box)] for box in tcl_list(tcl, boxes)]
        members = 0
        outside = []
        for inst, (master, x, y, orient, status) in design["components"].items():
            plain = inst.replace("\\", "")
            hit = re.search(pattern, plain) if pattern.startswith("^") else fnmatch.fnmatchcase(plain, pattern)
            if not hit:
                continue
            members += 1
            width, height, _ = sizes.get(master, (0.0, 0.0, ""))
            if x is None or not any(box[0] - 0.001 <= x and x + width <= box[2] + 0.001 and
                                    box[1] - 0.001 <= y and y + height <= box[3] + 0.001 for box in boxes):
                outside.append(inst)
        result.check(f"region {name}", members and not outside,
                     f"{members} cells, {len(outside)} outside the region {outside[:3]}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bus_bits(pins, base):
    bits = []
    for name in pins:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if name == base:
            bits.append((-1, name))
        elif match and match.group(1) == base:
            bits.append((int(match.group(2)), name))
    return [name for _, name in sorted(bits)]


def check_pins(result, tcl, design, level, rev):
    pins = design["pins"]
    x0, y0, x1, y1 = design["die"]
    unplaced = [name for name, pin in pins.items() if pin is None]
    result.check("pins placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:5]}")

    def edge_of(pin):
        layer, x, y = pin
        distances = {"left": x - x0, "right": x1 - x, "bottom": y - y0, "top": y1 - y}
        return min(distances, key=distances.get)

    checked = set()
    pitch = float(tcl.eval("set bus_pitch"))
    layer = tcl.eval("set bus_layer")
    track = 0.012
    hor = tcl_list(tcl, tcl.eval("set pin_layers_hor"))
    for bus in tcl_list(tcl, tcl.eval("set bus_pins")):
        edge, offset, bases = tcl_list(tcl, bus)
        names = []
        misplaced = []
        for base in tcl_list(tcl, bases):
            bits = bus_bits(pins, base)
            if not bits:
                misplaced.append(f"{base} missing")
            names.extend(bits)
        checked.update(names)
        if edge in ("north", "south"):
            side = "top" if edge == "north" else "bottom"
            x = float(offset) + track
            for name in names:
                pin = pins.get(name)
                if pin is None or pin[0] != layer or abs(pin[1] - x) > 0.002 or edge_of(pin) != side:
                    misplaced.append(name)
                x += pitch
        else:
            # Side buses: bit order from the south on the horizontal pin
            # layers, starting at the offset
            side = "right" if edge == "east" else "left"
            last = float(offset) - 0.001
            for name in names:
                pin = pins.get(name)
                if pin is None or pin[0] not in hor or edge_of(pin) != side or pin[2] <= last:
                    misplaced.append(name)
                else:
                    last = pin[2]
        result.check(f"bus {tcl_list(tcl, bases)[0]}", not misplaced,
                     f"{len(misplaced)} bits off the {edge} edge order {misplaced[:3]}")

    ver = tcl_list(tcl, tcl.eval("set pin_layers_ver"))
    for region in tcl_list(tcl, tcl.eval("set pin_regions")):
        patterns, edge, begin, end = tcl_list(tcl, region)
        patterns = tcl_list(tcl, patterns)
        names = [name for name in pins if name not in checked and any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        wrong = []
        for name in names:
            checked.add(name)
            pin = pins[name]
            if pin is None:
                continue
            along = pin[2] if edge in ("left", "right") else pin[1]
            layers = hor if edge in ("left", "right") else ver
            if level == "csu_top" and rev != "A" and edge == "right":
                shift = float(tcl.eval("set die_width_A")) - (x1 - x0)
                along = pin[2]
            if edge_of(pin) != edge or pin[0] not in layers or not (float(begin) - 0.01 <= along <= float(end) + 0.01):
                wrong.append(name)
        result.check(f"pins {' '.join(patterns)}", names and not wrong,
                     f"{len(names)} on {edge} {begin}-{end}, {len(wrong)} elsewhere {wrong[:3]}")
    rest = [name for name in pins if name not in checked]
    result.check("pins covered", not rest, f"{len(rest)} ports with no planned edge {rest[:5]}")

    top = int(TOP_LAYER[level][1:])
    high = [name for name, pin in pins.items() if pin and not 3 <= int(pin[0][1:]) <= top]
    result.check("pin layers", not high, f"{len(high)} pins outside M3 to M{top} {high[:3]}")


def check_scan(result, tcl, design, sizes):
    components = design["components"]
    nets = design["nets"]
    output_net = {}
    port_net = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            if inst == "PIN":
                port_net[pin] = net
            elif pin in ("QN", "Y"):
                output_net[inst] = net

    # Repair may put buffers or inverter pairs on any link of a chain, so
    # links are followed through both
    def scan_loads(net, depth=0):
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN" or inst not in components:
                continue
            if pin == "SI":
                found.append(inst)
            elif pin == "A" and components[inst][0].startswith(REPEATERS) and depth < 64:
                found += scan_loads(output_net.get(inst), depth + 1)
        return found

    def reaches_port(net, port, depth=0):
        for inst, pin in nets.get(net, []):
            if inst == "PIN" and pin == port:
                return True
            if inst != "PIN" and pin == "A" and components.get(inst, ("",))[0].startswith(REPEATERS) and depth < 64:
                if reaches_port(output_net.get(inst), port, depth + 1):
                    return True
        return False

    plain = [name for name, comp in components.items() if re.match(r"DFF|DHL|DLL", comp[0])]
    result.check("scan flops", not plain, f"{len(plain)} flops without scan {plain[:3]}")

    scan_flops = {name for name, comp in components.items() if comp[0].startswith("SDFH")}
    first_stage = tcl.eval("set sync_first_stage")
    expected = [index for spec in tcl_list(tcl, tcl.eval("set scan_chains")) for index in tcl_list(tcl, spec)[1:]]
    seen = set()
    found = 0
    for index in expected:
        net = port_net.get(f"scan_in[{index}]")
        chain = []
        while net is not None and len(chain) <= len(scan_flops):
            loads = scan_loads(net)
            if len(loads) != 1:
                break
            chain.append(loads[0])
            net = output_net.get(loads[0])
        reached = bool(chain) and reaches_port(output_net.get(chain[-1]), f"scan_out[{index}]")
        ok = reached and not fnmatch.fnmatchcase(chain[-1], first_stage)
        result.check(f"chain {index}", ok,
                     f"{len(chain)} flops, {'reaches' if reached else 'misses'} scan_out[{index}], ends on {chain[-1] if chain else '-'}")
        if ok:
            found += 1
        seen.update(chain)
    result.check("chains", found == len(expected), f"{found} of {len(expected)} chains traced")
    left = scan_flops - seen
    result.check("chain cover", not left, f"{len(left)} scan flops in no chain {sorted(left)[:3]}")


def check_layers(result, tcl, design, level, rev):
    top = tcl.eval("set max_layer")
    result.check("routing layers", top == TOP_LAYER[level], f"signal layers up to {top}, allowed {TOP_LAYER[level]}")
    if level != "csu_top":
        return
    x0, y0, x1, y1 = design["die"]
    period = float(tcl.eval("set reserve_period"))
    width = float(tcl.eval("set reserve_width"))
    offset = float(tcl.eval("set reserve_offset"))
    stripes = sorted(b for b in design["blockages"] if b[0] == "M7")
    covered = sum(min(b[3], x1) - max(b[1], x0) for b in stripes if b[2] <= y0 + 0.001 and b[4] >= y1 - 0.001)
    first = offset - period * int(offset // period)
    first = first - period if first - period + width > x0 else first
    regular = all(abs(max(first + k * period, x0) - b[1]) < 0.001 for k, b in enumerate(stripes))
    result.check("M7 reservation", stripes and regular and covered >= (x1 - x0) / 3.0 - width,
                 f"{len(stripes)} stripes, {covered:.1f} of {x1 - x0:.1f} um kept free")


def check_partitions(result, tcl, design, boxes, rev):
    x0, y0, x1, y1 = design["die"]
    strip = float(tcl.eval("set port_strip"))
    limit = CHANNEL_LIMIT.get(rev, 10.0)
    parts = sorted((box for box in boxes.values() if box[0] in ("csu_slice", "csu_packer")), key=lambda box: box[1])
    slices = [box for box in parts if box[0] == "csu_slice"]
    packer = [box for box in parts if box[0] == "csu_packer"]
    gaps = [right[1] - left[3] for left, right in zip(slices, slices[1:])]
    if slices and packer:
        gaps.append(packer[0][2] - max(box[4] for box in slices))
    result.check("channels", gaps and all(0 < gap <= limit for gap in gaps),
                 f"{', '.join(f'{gap:.3f}' for gap in gaps)} um, limit {limit}")
    edges = [box[2] - y0 for box in slices] + [y1 - box[4] for box in packer] + [x1 - max(box[3] for box in parts)]
    result.check("port strips", all(edge >= strip - 0.001 for edge in edges),
                 f"partitions at least {min(edges):.3f} um inside the die, planned {strip}")
    east = x1 - max(box[3] for box in parts)
    if rev != "A":
        result.check("east channel", east <= limit, f"{east:.3f} um east of the last partition, limit {limit}")
    offset = float(tcl.eval("set line_bus_offset"))
    span = float(tcl.eval("set bus_pitch")) * 521

    # Line buses cross the spine on their pin layer, so no strap of that
    # layer may stand in their ranges there
    layer = tcl.eval("set bus_layer")
    spine = (max(box[4] for box in slices), packer[0][2])
    ranges = [(box[1] + offset, box[1] + offset + span) for box in slices]
    blocking = [strap for strap in design["straps"] if strap[0] == layer
                and max(strap[2], strap[4]) > spine[0] and min(strap[2], strap[4]) < spine[1]
                and any(low <= strap[1] <= high for low, high in ranges)]
    result.check("spine straps", design["straps"] and not blocking,
                 f"{len(blocking)} {layer} straps inside the line bus ranges in the spine")
    # Buses under the packer enter its south edge whole; the others lie
    # wholly east of it and turn west to its east edge
    south = [int(index) for index in tcl_list(tcl, tcl.eval("set south_buses"))]
    cover = [min(packer[0][3], box[1] + offset + span) - max(packer[0][1], box[1] + offset) for box in slices]
    wrong = [index for index, box in enumerate(slices)
             if (abs(cover[index] - span) > 0.01 if index in south else box[1] + offset < packer[0][3])]
    result.check("bus cover", not wrong,
                 f"packer covers {', '.join(f'{max(c, 0.0):.1f}' for c in cover)} um of each {span:.1f} um line bus, "
                 f"south buses {south}, misplaced slices {wrong}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--rev", default="A")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def", dest="floorplan_def", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", help="open-items list whose rows mark known misses")
    args = parser.parse_args()

    result = Result()
    try:
        tcl = read_settings(args.settings, args.level, args.rev)
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, name) for name in PLATFORM_LEFS]
        if args.level == "csu_top":
            lefs += [os.path.join(args.build, "handoff", part, part + ".lef") for part in ("csu_slice", "csu_packer")]
        sizes = read_lef_sizes(lefs)
        design = read_def(args.def_file)
        start = read_def(args.floorplan_def)
        boxes = macro_boxes(design, sizes)
        check_outline(result, tcl, design, args.level)
        check_utilization(result, tcl, design, start, sizes, boxes, args.level)
        check_macros(result, tcl, design, boxes, args.level)
        check_keepouts(result, tcl, design, sizes, boxes)
        check_regions(result, tcl, design, sizes)
        check_pins(result, tcl, design, args.level, args.rev)
        check_scan(result, tcl, design, sizes)
        check_layers(result, tcl, design, args.level, args.rev)
        if args.level == "csu_top":
            check_partitions(result, tcl, design, boxes, args.rev)
    except (OSError, ValueError, KeyError, IndexError, tkinter.TclError) as error:
        result.failures.append(f"input: {error}")

    opened = []
    if args.pending:
        try:
            opened = apply_pending(result, read_pending(args.pending), args.level)
        except OSError as error:
            result.failures.append(f"input: {error}")

    for line in result.passes:
        print(f"pass  {line}")
    for line in opened:
        print(f"OPEN  {line}")
    for line in result.failures:
        print(f"FAIL  {line}")
    print(f"{len(result.passes)} passed, {len(result.failures)} failed")
    return 1 if result.failures or not result.passes else 0


if __name__ == "__main__":
    sys.exit(main())
