#!/usr/bin/env python3
# ============================================================================
# check_views.py: read back each level's hand-off views
# ============================================================================

import argparse
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_suffix(".tcl")
CORNERS = ("SS", "TT", "FF")
GRADES = ("1g06", "1g15")
TOLERANCE_NM = 1.0
READ_TIMEOUT_S = 900
SHOWN = 8

KIT_LEFS = ("lef/asap7_tech_1x_201209.lef",
            "lef/asap7sc7p5t_28_L_1x_220121a.lef",
            "lef/asap7sc7p5t_28_R_1x_220121a.lef")
KIT_LIBS = ("lib/NLDM/asap7sc7p5t_AO_LVT_{corner}_nldm_211120.lib.gz",
            "lib/NLDM/asap7sc7p5t_INVBUF_LVT_{corner}_nldm_220122.lib.gz",
            "lib/NLDM/asap7sc7p5t_OA_LVT_{corner}_nldm_211120.lib.gz",
            "lib/NLDM/asap7sc7p5t_SIMPLE_LVT_{corner}_nldm_211120.lib.gz",
            "lib/NLDM/asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib",
            "lib/NLDM/asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib")

MESSAGE = re.compile(r"^\[(WARNING|ERROR) ([A-Z]+-\d+)\]|^(Error|Warning)\b")
KIT_DONE = "check_views: kit read"
VIEWS_DONE = "check_views: views read"

LEF_DIRECTION = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "FEEDTHRU": "inout"}
LIB_DIRECTION = {"input": "input", "output": "output", "tristate": "output", "bidirect": "inout"}
SUPPLY_USES = {"POWER", "GROUND"}

TIE_CELL = re.compile(r"^TIE(HI|LO)")
PASS_CELL = re.compile(r"^(BUF|HB\d|INV)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def level_of(folder):
    return re.sub(r"_rev[A-Za-z0-9]+$", "", Path(folder).name)


def view_names(level):
    return [f"{level}.gds", f"{level}.lef"] + [f"{level}.{corner}.lib" for corner in CORNERS] + \
           [f"{level}.v", f"{level}.spef"] + \
           [f"{level}.{mode}.{grade}.sdc" for mode in ("func", "shift") for grade in GRADES]


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def listed(items, count=SHOWN):
    items = sorted(items)
    text = ", ".join(str(item) for item in items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


class Level:
    def __init__(self, folder, def_file):
        self.folder = Path(folder)
        self.def_file = Path(def_file)
        self.name = self.folder.name
        self.level = level_of(folder)
        self.failures = []
        self.facts = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL  {self.name:14} {text}")

    def path(self, suffix):
        return self.folder / f"{self.level}.{suffix}"


# ----------------------------------------------------------------------------
# Files and checksums
# ----------------------------------------------------------------------------
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def check_files(level):
    if not level.folder.is_dir():
        level.fail(f"no hand-off folder {level.folder}")
        return
    expected = view_names(level.level)
    missing = [name for name in expected + ["SHA256SUMS"] if not (level.folder / name).is_file()]
    empty = [name for name in expected + ["SHA256SUMS"]
             if (level.folder / name).is_file() and (level.folder / name).stat().st_size == 0]
    if missing:
        level.fail(f"missing views: {listed(missing)}")
    if empty:
        level.fail(f"empty views: {listed(empty)}")

    sums_file = level.folder / "SHA256SUMS"
    if sums_file.is_file():
        sums = {}
        for number, line in enumerate(sums_file.read_text(errors="replace").splitlines(), 1):
            entry = re.fullmatch(r"([0-9a-f]{64}) [ *](.+)", line)
            if not entry:
                level.fail(f"SHA256SUMS line {number} unreadable: {line[:60]!r}")
                continue
            if entry.group(2) in sums:
                level.fail(f"SHA256SUMS lists {entry.group(2)} twice")
            sums[entry.group(2)] = entry.group(1)
        unlisted = set(expected) - set(sums)
        if unlisted:
            level.fail(f"views not in SHA256SUMS: {listed(unlisted)}")
        foreign = set(sums) - set(expected)
        if foreign:
            level.fail(f"SHA256SUMS lists files that are not views: {listed(foreign)}")
        changed = [name for name, digest in sums.items()
                   if name in expected and (level.folder / name).is_file() and sha256(level.folder / name) != digest]
        if changed:
            level.fail(f"checksum differs: {listed(changed)}")
    stray = [entry.name for entry in level.folder.iterdir() if entry.name not in expected + ["SHA256SUMS"]]
    if stray:
        level.fail(f"files beside the views: {listed(stray)}")

    # Headers
    gds = level.path("gds")
    if gds.is_file() and gds.stat().st_size:
        with open(gds, "rb") as stream:
            if stream.read(4) != b"\x00\x06\x00\x02":
                level.fail(f"{gds.name} does not begin with a GDSII header record")
    spef = level.path("spef")
    if spef.is_file() and spef.stat().st_size:
        with open(spef, errors="replace") as stream:
            head = stream.read(4096)
        design = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
        if not design or design.group(1) != level.level:
            level.fail(f"{spef.name} names design {design.group(1) if design else 'none'}, not {level.level}")

    if not (missing or empty):
        level.facts.append(f"{len(expected) + 1} files")


# ----------------------------------------------------------------------------
# Read-back beside the kit
# ----------------------------------------------------------------------------
def parse_report(path):
    report = {"dbu": None, "masters": {}, "pins": {}, "shapes": {}, "libraries": [], "cells": {},
              "ports": {}, "arcs": {}, "complete": False}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "dbu":
            report["dbu"] = int(fields[1])
        elif kind == "master":
            report["masters"][fields[1]] = (fields[2], *(int(value) for value in fields[3:7]))
        elif kind == "pin":
            report["pins"].setdefault(fields[1], {})[fields[2]] = (fields[3], fields[4])
        elif kind == "shape":
            report["shapes"].setdefault(fields[1], []).append((fields[2], *(int(value) for value in fields[3:7])))
        elif kind == "library":
            report["libraries"].append(fields[1])
        elif kind == "cell":
            report["cells"].setdefault(fields[1], []).append(fields[2])
        elif kind == "port":
            report["ports"].setdefault(fields[1], {})[fields[2]] = fields[3]
        elif kind == "arc":
            report["arcs"].setdefault(fields[1], []).append((fields[2], fields[3], fields[4]))
        elif kind == "end":
            report["complete"] = True
        else:
            raise ValueError(f"unknown line in {path}: {line[:60]!r}")
    return report


def read_back(level, args, work):
    platform = Path(args.platform)
    kit_lefs = [platform / name for name in KIT_LEFS]
    absent = [str(path) for path in kit_lefs if not path.is_file()]
    absent += [str(platform / name.format(corner=corner)) for corner in CORNERS for name in KIT_LIBS
               if not (platform / name.format(corner=corner)).is_file()]
    if absent:
        level.fail(f"kit files not found: {listed(absent, 3)}")
        return {}

    sessions = {}
    for corner in CORNERS:
        lef, lib = level.path("lef"), level.path(f"{corner}.lib")
        if not (lef.is_file() and lib.is_file()):
            level.fail(f"{corner}: not read, {lef.name if not lef.is_file() else lib.name} is missing")
            continue
        report = work / f"{corner}.tsv"
        log = work / f"{corner}.log"
        report.unlink(missing_ok=True)
        env = dict(os.environ,
                   CHECK_KIT_LEFS=" ".join(str(path) for path in kit_lefs),
                   CHECK_KIT_LIBS=" ".join(str(platform / name.format(corner=corner)) for name in KIT_LIBS),
                   CHECK_LEF=str(lef.resolve()),
                   CHECK_LIB=str(lib.resolve()),
                   CHECK_REPORT=str(report))
        try:
            with open(log, "w") as stream:
                status = subprocess.run(shlex.split(args.pnr) + [str(SCRIPT)], env=env, stdout=stream,
                                        stderr=subprocess.STDOUT, timeout=READ_TIMEOUT_S).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            level.fail(f"{corner}: the reader did not run: {error}")
            continue
        lines = log.read_text(errors="replace").splitlines()
        if status != 0 or KIT_DONE not in lines or VIEWS_DONE not in lines or not report.is_file():
            errors = [line for line in lines if MESSAGE.search(line)]
            level.fail(f"{corner}: the reader stopped (exit {status}): "
                       f"{errors[-1] if errors else (lines[-1] if lines else 'no output')}, see {log}")
            continue
        try:
            parsed = parse_report(report)
        except (ValueError, IndexError) as error:
            level.fail(f"{corner}: report unreadable: {error}")
            continue
        if not parsed["complete"]:
            level.fail(f"{corner}: report {report} is incomplete")
            continue
        view_lines = lines[lines.index(KIT_DONE) + 1:]
        parsed["messages"] = [line for line in view_lines if MESSAGE.search(line)]
        parsed["log"] = log
        sessions[corner] = parsed
    return sessions


# ----------------------------------------------------------------------------
# DEF and netlist
# ----------------------------------------------------------------------------
def next_option(tokens, start):
    for index in range(start, len(tokens)):
        if tokens[index] == "+":
            return index
    return len(tokens)


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    start = re.search(r"^PINS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^END PINS", text, re.M)
    if not units or not die or not start or not end:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = 1000.0 / int(units.group(1))

    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs, ys = sorted({x for x, _ in points}), sorted({y for _, y in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise ValueError(f"{path}: DIEAREA is not a rectangle: {die.group(1).strip()}")
    die_nm = tuple(value * scale for value in (xs[0], ys[0], xs[1], ys[1]))

    pins = {}
    for statement in text[start.end():end.start()].split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise ValueError(f"{path}: unreadable pin statement {' '.join(tokens[:6])}")
        name = tokens[1].replace("\\", "")
        use, direction, ports, port = "SIGNAL", "", [], None
        index = next_option(tokens, 2)
        while index < len(tokens) - 1:
            key = tokens[index + 1]
            if key == "PORT":
                port = {"shapes": [], "place": None}
                ports.append(port)
            elif key == "USE":
                use = tokens[index + 2]
            elif key == "DIRECTION":
                direction = tokens[index + 2]
            elif key == "LAYER":
                if port is None:
                    port = {"shapes": [], "place": None}
                    ports.append(port)
                body = " ".join(tokens[index + 2:next_option(tokens, index + 1)])
                corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
                if len(corners) != 2:
                    raise ValueError(f"{path}: pin {name} has an unreadable LAYER rectangle")
                port["shapes"].append((tokens[index + 2], *(int(value) for pair in corners for value in pair)))
            elif key in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"shapes": [], "place": None}
                    ports.append(port)
                body = tokens[index + 2:next_option(tokens, index + 1)]
                if len(body) != 5 or body[0] != "(" or body[3] != ")":
                    raise ValueError(f"{path}: pin {name} has an unreadable placement")
                port["place"] = (int(body[1]), int(body[2]), body[4])
            elif key in ("POLYGON", "VIA"):
                raise ValueError(f"{path}: pin {name} has a {key} shape, which is not read")
            index = next_option(tokens, index + 1)

        shapes = []
        for port in ports:
            if port["place"] is None:
                raise ValueError(f"{path}: pin {name} is not placed")
            x, y, orient = port["place"]
            if orient != "N":
                raise ValueError(f"{path}: pin {name} is placed {orient}, only N is read")
            for layer, x0, y0, x1, y1 in port["shapes"]:
                shapes.append((layer,
                               (x + min(x0, x1)) * scale - die_nm[0], (y + min(y0, y1)) * scale - die_nm[1],
                               (x + max(x0, x1)) * scale - die_nm[0], (y + max(y0, y1)) * scale - die_nm[1]))
        pins[name] = (use, direction, shapes)
    if len(pins) != int(start.group(1)):
        raise ValueError(f"{path}: {len(pins)} pins read, the PINS section declares {start.group(1)}")
    return die_nm, pins


def expand(ports, kind, width, name):
    name = name.strip().lstrip("\\")
    if width:
        msb, lsb = (int(value) for value in re.findall(r"-?\d+", width))
        for bit in range(min(msb, lsb), max(msb, lsb) + 1):
            ports[f"{name}[{bit}]"] = kind
    else:
        ports[name] = kind


def read_netlist(path, module):
    text = Path(path).read_text(errors="replace")
    header = re.search(rf"^\s*module\s+\\?{re.escape(module)}\s*(?:\((.*?)\))?\s*;", text, re.M | re.S)
    if not header:
        raise ValueError(f"{path}: no module {module}")
    finish = text.find("endmodule", header.end())
    if finish < 0:
        raise ValueError(f"{path}: module {module} has no endmodule")
    body = text[header.end():finish]

    # Header: ANSI declarations carry their direction to the names after them
    ports, listed_names, kind, width = {}, [], None, None
    for item in (header.group(1) or "").split(","):
        item = item.strip()
        if not item:
            continue
        declared = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[[^\]]*\])?\s*(\S+)", item, re.S)
        if declared:
            kind, width, item = declared.groups()
        if kind:
            expand(ports, kind, width, item)
        else:
            listed_names.append(item.lstrip("\\"))

    # Body declarations of a port list
    declared_names = set()
    for kind, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[[^\]]*\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            expand(ports, kind, width, name)
            declared_names.add(name.strip().lstrip("\\"))
    undeclared = [name for name in listed_names if name not in declared_names]
    if undeclared:
        raise ValueError(f"{path}: ports without a direction: {listed(undeclared)}")
    return ports, body


def constant_source(net, drivers):
    """Tie cell or literal that holds a net constant, through buffers and inverters."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if re.fullmatch(r"\d*'[bB][01]", net):
            return f"literal {net}"
        driver = drivers.get(net)
        if driver is None:
            return None
        cell, instance, connections = driver
        if TIE_CELL.match(cell):
            return f"{cell} {instance}"
        if cell != "assign" and not PASS_CELL.match(cell) or "A" not in connections:
            return None
        net = connections["A"]
    return None


def driver_map(body):
    drivers = {}
    for left, right in ASSIGN.findall(body):
        drivers[left.lstrip("\\")] = ("assign", "", {"A": right.lstrip("\\")})
    for cell, instance, pins in INSTANCE.findall(body):
        if cell in KEYWORDS:
            continue
        connections = {pin: net.lstrip("\\").strip() for pin, net in CONNECTION.findall(pins)}
        for pin in ("Y", "H", "L"):
            if pin in connections:
                drivers[connections[pin]] = (cell, instance, connections)
    return drivers


# ----------------------------------------------------------------------------
# Comparisons
# ----------------------------------------------------------------------------
def match_shapes(def_shapes, lef_shapes):
    """Worst offset in nm between paired shapes, or None if they cannot be paired."""
    if len(def_shapes) != len(lef_shapes):
        return None
    free = list(lef_shapes)
    worst = 0.0
    for layer, *box in def_shapes:
        best = None
        for candidate in free:
            if candidate[0] != layer:
                continue
            offset = max(abs(a - b) for a, b in zip(box, candidate[1:]))
            if best is None or offset < best[0]:
                best = (offset, candidate)
        if best is None:
            return None
        free.remove(best[1])
        worst = max(worst, best[0])
    return worst


def check_abstract(level, session, die, def_pins):
    scale = 1000.0 / session["dbu"]
    masters = session["masters"]
    if list(masters) != [level.level]:
        level.fail(f"LEF holds macros {listed(masters) or 'none'}, exactly {level.level} was expected")
        if level.level not in masters:
            return {}
    kind, width, height, origin_x, origin_y = masters[level.level]
    if kind != "BLOCK":
        level.fail(f"LEF macro is CLASS {kind}, BLOCK was expected")
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    if abs(width * scale - die_width) > TOLERANCE_NM or abs(height * scale - die_height) > TOLERANCE_NM:
        level.fail(f"LEF SIZE {width * scale / 1000:.3f} x {height * scale / 1000:.3f} um, "
                   f"DIEAREA {die_width / 1000:.3f} x {die_height / 1000:.3f} um")
    if origin_x or origin_y:
        level.fail(f"LEF ORIGIN {origin_x * scale / 1000:.3f} {origin_y * scale / 1000:.3f} um, "
                   f"0 0 at the DIEAREA's lower left corner was expected")

    lef_pins = {}
    lef_supplies = set()
    for name, (direction, use) in session["pins"].get(level.level, {}).items():
        if use in SUPPLY_USES:
            lef_supplies.add(name)
            continue
        shapes = [(layer, *(value * scale for value in box)) for layer, *box in session["shapes"].get(name, [])]
        lef_pins[name] = (LEF_DIRECTION.get(direction, direction.lower()), shapes)

    signals = {name: pin for name, pin in def_pins.items() if pin[0] not in SUPPLY_USES}
    supplies = {name for name, pin in def_pins.items() if pin[0] in SUPPLY_USES}
    missing = set(signals) - set(lef_pins)
    extra = set(lef_pins) - set(signals)
    if missing:
        level.fail(f"{counted(len(missing), 'DEF pin')} missing from the LEF: {listed(missing)}")
    if extra:
        level.fail(f"{counted(len(extra), 'LEF pin')} not in the DEF: {listed(extra)}")
    if supplies != lef_supplies:
        level.fail(f"supply pins differ: DEF {listed(supplies)}, LEF {listed(lef_supplies)}")

    moved, turned, worst = [], [], 0.0
    for name in sorted(set(signals) & set(lef_pins)):
        _, def_direction, def_shapes = signals[name]
        lef_direction, lef_shapes = lef_pins[name]
        offset = match_shapes(def_shapes, lef_shapes)
        if offset is None or offset > TOLERANCE_NM:
            moved.append(f"{name} ({'layer or shape count differs' if offset is None else f'{offset:g} nm'})")
        else:
            worst = max(worst, offset)
        if def_direction and LEF_DIRECTION.get(def_direction, def_direction.lower()) != lef_direction:
            turned.append(f"{name} (DEF {def_direction}, LEF {lef_direction})")
    if moved:
        level.fail(f"{counted(len(moved), 'pin')} moved against the DEF: {listed(moved)}")
    if turned:
        level.fail(f"direction differs from the DEF on {counted(len(turned), 'pin')}: {listed(turned)}")
    if not (missing or extra or moved or turned):
        level.facts.append(f"die {die_width / 1000:.3f} x {die_height / 1000:.3f} um, "
                           f"{len(lef_pins)} signal pins within {worst:g} nm")
    return {name: direction for name, (direction, _) in lef_pins.items()}


def untimed_outputs(session, cell, ports):
    timed = set()
    for _, to_port, _ in session["arcs"].get(cell, []):
        timed.add(to_port)
    buses = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    for name in list(timed):
        if name in buses and name not in ports:
            timed.update(port for port in ports if port.startswith(name + "["))
    return {name for name, direction in ports.items() if direction == "output" and name not in timed}


def check_liberty(level, sessions, lef_pins):
    untimed = {}
    failures = len(level.failures)
    for corner, session in sessions.items():
        libraries = session["libraries"]
        if len(libraries) != 1:
            level.fail(f"{corner}: Liberty gave {len(libraries)} libraries, one was expected")
            continue
        cells = session["cells"].get(libraries[0], [])
        if cells != [level.level]:
            level.fail(f"{corner}: Liberty cells {listed(cells) or 'none'}, exactly {level.level} was expected")
        for cell in cells:
            ports = {name: LIB_DIRECTION.get(direction, direction)
                     for name, direction in session["ports"].get(cell, {}).items()}
            missing = set(lef_pins) - set(ports)
            extra = set(ports) - set(lef_pins)
            turned = [f"{name} (Liberty {ports[name]}, LEF {lef_pins[name]})"
                      for name in sorted(set(ports) & set(lef_pins)) if ports[name] != lef_pins[name]]
            if missing:
                level.fail(f"{corner}: {counted(len(missing), 'LEF pin')} missing from Liberty cell {cell}: "
                           f"{listed(missing)}")
            if extra:
                level.fail(f"{corner}: {counted(len(extra), 'Liberty pin')} of {cell} not in the LEF: "
                           f"{listed(extra)}")
            if turned:
                level.fail(f"{corner}: Liberty direction differs from the LEF on {counted(len(turned), 'pin')}: "
                           f"{listed(turned)}")
            if cell == level.level:
                untimed[corner] = untimed_outputs(session, cell, ports)
    if len(level.failures) == failures and list(sessions) == list(CORNERS):
        level.facts.append("Liberty " + " ".join(CORNERS))
    return untimed


def check_netlist(level, lef_pins, supplies):
    netlist = level.path("v")
    if not netlist.is_file():
        level.fail(f"netlist not read, {netlist.name} is missing")
        return None
    try:
        ports, body = read_netlist(netlist, level.level)
    except ValueError as error:
        level.fail(str(error))
        return None
    supply_ports = {name for name in ports if name in supplies}
    signal_ports = {name: direction for name, direction in ports.items() if name not in supply_ports}
    missing = set(lef_pins) - set(signal_ports)
    extra = set(signal_ports) - set(lef_pins)
    turned = [f"{name} (netlist {signal_ports[name]}, LEF {lef_pins[name]})"
              for name in sorted(set(signal_ports) & set(lef_pins)) if signal_ports[name] != lef_pins[name]]
    if missing:
        level.fail(f"{counted(len(missing), 'LEF pin')} missing from module {level.level}: {listed(missing)}")
    if extra:
        level.fail(f"{counted(len(extra), 'port')} of module {level.level} not in the LEF: {listed(extra)}")
    if turned:
        level.fail(f"netlist direction differs from the LEF on {counted(len(turned), 'port')}: {listed(turned)}")
    if not (missing or extra or turned):
        level.facts.append(f"netlist {len(signal_ports)} ports")
    return body


def check_messages(level, sessions, untimed, tied, args):
    # Every message on the views fails, but for the untimed-output warning
    # where each untimed output is proven tied and the count agrees
    for corner, session in sessions.items():
        lib_name = level.path(f"{corner}.lib").name
        for line in session["messages"]:
            message = MESSAGE.search(line)
            accepted = False
            if message.group(1) == "WARNING" and message.group(2) == args.untimed_warning:
                pins = [name for name in untimed.get(corner, ())
                        if re.search(rf"\b{re.escape(name)}(?=\s|$)", line)]
                more = re.search(r"\b(\d+) more\b", line)
                count = 1 + (int(more.group(1)) if more else 0)
                accepted = (lib_name in line and bool(pins) and untimed[corner] <= tied
                            and count == len(untimed[corner]))
            if not accepted:
                level.fail(f"{corner}: reader message on the views: {line.strip()}")


def check_level(folder, def_file, args):
    level = Level(folder, def_file)
    work = Path(args.work) / level.name
    work.mkdir(parents=True, exist_ok=True)

    check_files(level)

    try:
        die, def_pins = read_def(level.def_file)
    except (OSError, ValueError) as error:
        level.fail(f"DEF not read: {error}")
        die, def_pins = None, {}

    sessions = read_back(level, args, work)
    lef_pins = {}
    if sessions and die:
        first = sessions[next(iter(sessions))]
        for corner, session in sessions.items():
            if any(session[key] != first[key] for key in ("dbu", "masters", "pins", "shapes")):
                level.fail(f"{corner}: the LEF was read differently from the first corner")
        lef_pins = check_abstract(level, first, die, def_pins)
    elif not die:
        level.fail("pins not compared, the DEF was not read")
    else:
        level.fail("pins not compared, the LEF was not read")

    supplies = {name for name, pin in def_pins.items() if pin[0] in SUPPLY_USES}
    untimed = check_liberty(level, sessions, lef_pins) if lef_pins else {}
    body = check_netlist(level, lef_pins, supplies) if lef_pins else None

    # Outputs without a timing arc must be constants
    tied = set()
    all_untimed = set().union(*untimed.values()) if untimed else set()
    if all_untimed:
        if body is None:
            level.fail(f"{counted(len(all_untimed), 'output')} without a timing arc, and the netlist was not read")
        else:
            drivers = driver_map(body)
            loose = []
            for name in sorted(all_untimed):
                if constant_source(name, drivers):
                    tied.add(name)
                else:
                    loose.append(name)
            if loose:
                level.fail(f"{counted(len(loose), 'output')} without a timing arc not tied off: {listed(loose)}")
            else:
                level.facts.append(f"{len(tied)} untimed outputs tied off")
    check_messages(level, sessions, untimed, tied, args)

    verdict = "FAIL" if level.failures else "PASS"
    detail = ", ".join([counted(len(level.failures), "failure")] * bool(level.failures) + level.facts)
    print(f"{verdict}  {level.name:14} {detail}")
    return not level.failures


# ----------------------------------------------------------------------------
# Damaged copies for the bad-input test
# ----------------------------------------------------------------------------
def format_um(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def edit_lef_pin(text, pin, shift_nm=None):
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    if not block:
        raise ValueError(f"no pin {pin} in the LEF")
    if shift_nm is None:
        return text[:block.start()] + text[block.end():]

    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        x0, x1 = x0 + shift_nm / 1000, x1 + shift_nm / 1000
        return f"RECT  {format_um(x0)} {format_um(y0)} {format_um(x1)} {format_um(y1)} ;"

    moved, count = re.subn(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", shift, block.group(0))
    if not count:
        raise ValueError(f"pin {pin} has no RECT")
    return text[:block.start()] + moved + text[block.end():]


def damage(args):
    source = Path(args.handoff)
    target = Path(args.out) / source.name
    level = level_of(source)
    if not source.is_dir():
        sys.exit(f"check_views: no hand-off folder {source}")
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)

    # Untouched views are linked, edited ones written
    for entry in source.iterdir():
        (target / entry.name).symlink_to(entry.resolve())
    edited = []
    lef = target / f"{level}.lef"
    if args.move_pin or args.remove_pin:
        text = (source / lef.name).read_text()
        if args.move_pin:
            text = edit_lef_pin(text, args.move_pin, args.by)
        if args.remove_pin:
            text = edit_lef_pin(text, args.remove_pin)
        lef.unlink()
        lef.write_text(text)
        edited.append(lef.name)
    for name in args.remove_view:
        path = target / f"{level}.{name}"
        if not path.is_symlink():
            sys.exit(f"check_views: no view {path.name} to remove")
        path.unlink()

    # Sums of edited views are brought up to date, unless a stale sum is wanted
    if edited and not args.stale_sums:
        sums = target / "SHA256SUMS"
        fresh = {name: sha256(target / name) for name in edited}
        lines = []
        for line in (source / "SHA256SUMS").read_text().splitlines():
            name = line.split(maxsplit=1)[-1].lstrip("*")
            lines.append(f"{fresh[name]}  {name}" if name in fresh else line)
        sums.unlink()
        sums.write_text("\n".join(lines) + "\n")
    print(f"damaged copy of {source.name} in {target}: "
          + ", ".join(filter(None, [args.move_pin and f"pin {args.move_pin} moved {args.by:g} nm",
                                    args.remove_pin and f"pin {args.remove_pin} removed",
                                    args.remove_view and f"removed {', '.join(args.remove_view)}",
                                    args.stale_sums and "sums left stale"])))


def main():
    parser = argparse.ArgumentParser(description="Reads each level's hand-off views back beside the kit and "
                                     "holds them against the level's final DEF.")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="check hand-off folders against their DEFs")
    check.add_argument("--handoff", action="append", required=True, help="hand-off folder, once per level")
    check.add_argument("--def", dest="def_file", action="append", required=True,
                       help="final DEF of the level, in the order of --handoff")
    check.add_argument("--work", required=True, help="folder for the reader's logs and reports")
    check.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7"))
    check.add_argument("--pnr", default=os.environ.get("PNR", "openroad -no_init -exit"),
                       help="command that runs the Tcl script")
    check.add_argument("--untimed-warning", default="",
                       help="message ID of the reader's warning on an output pin without timing arcs")

    bad = commands.add_parser("damage", help="copy a hand-off folder with one fault")
    bad.add_argument("--handoff", required=True)
    bad.add_argument("--out", required=True)
    bad.add_argument("--move-pin", help="LEF pin to move along x")
    bad.add_argument("--by", type=float, default=5.0, help="nm")
    bad.add_argument("--remove-pin", help="LEF pin to remove")
    bad.add_argument("--remove-view", action="append", default=[], help="view suffix to delete, such as FF.lib")
    bad.add_argument("--stale-sums", action="store_true", help="keep the old sums of edited views")
    args = parser.parse_args()

    if args.command == "damage":
        try:
            damage(args)
        except (OSError, ValueError) as error:
            sys.exit(f"check_views: {error}")
        return

    if len(args.handoff) != len(args.def_file):
        sys.exit("check_views: give one --def for each --handoff")
    results = [check_level(folder, def_file, args) for folder, def_file in zip(args.handoff, args.def_file)]
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
