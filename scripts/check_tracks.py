#!/usr/bin/env python3
# ============================================================================
# check_tracks.py: horizontal track use of the top's channels
# ============================================================================

import argparse
import bisect
import os
import sys
from collections import defaultdict

PARTITIONS = {"csu_slice": 4, "csu_packer": 1}
ROUTING_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
LAYER_INDEX = {layer: index for index, layer in enumerate(ROUTING_LAYERS)}
BUDGET_LAYERS = ("M4", "M6")
USABLE_PERCENT = 70
CHANNELS = ("spine", "packer_east", "south_strip", "north_strip")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "FIRM"}
SUPPLY_USES = {"POWER", "GROUND"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS",
                    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SCANCHAINS", "GROUPS", "BEGINEXT"}
READ_SECTIONS = ("COMPONENTS", "SPECIALNETS", "NETS")

# Net options that take one value, and special-net options that take one
NET_OPTIONS = {"SOURCE", "WEIGHT", "NONDEFAULTRULE", "SHIELDNET", "ORIGINAL", "PATTERN", "ESTCAP",
               "FREQUENCY", "XTALK"}
SPECIAL_OPTIONS = {"SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"}

TSV_COLUMNS = ("channel", "cut", "x_um", "x0_um", "x1_um", "y0_um", "y1_um") + ROUTING_LAYERS + (
    "m4m6_nets", "all_nets", "m4_tracks", "m6_tracks", "tracks", "usable", "used_pct", "m2_share_pct",
    "m4_supply_um", "m6_supply_um", "clear_tracks", "clear_usable", "clear_used_pct", "status")


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                tokens = line.replace(";", " ; ").split()
                if len(tokens) >= 2 and tokens[0] == "MACRO":
                    macro = tokens[1]
                elif macro and len(tokens) >= 4 and tokens[0] == "SIZE" and tokens[2] == "BY":
                    sizes[macro] = (float(tokens[1]), float(tokens[3]))
                elif macro and tokens[:2] == ["END", macro]:
                    macro = None
    return sizes


class Layout:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.tracks = defaultdict(set)
        self.track_steps = defaultdict(set)
        self.partitions = []
        self.counts = {}
        self.wires = []
        self.supply = []
        self.nets = 0
        self.routed = 0
        self.supply_nets = 0
        self.patches = 0
        self.virtual = 0
        self.ended = False

    def um(self, value):
        return value / self.dbu

    # ------------------------------------------------------------------------
    # Header statements
    # ------------------------------------------------------------------------
    def read_header(self, tokens):
        key = tokens[0]
        if key == "UNITS":
            if len(tokens) < 4 or tokens[1:3] != ["DISTANCE", "MICRONS"]:
                raise DefError(f"cannot read UNITS: {' '.join(tokens)}")
            self.dbu = int(tokens[3])
        elif key == "DIEAREA":
            points = [token for token in tokens[1:] if token not in ("(", ")", ";")]
            if len(points) != 4:
                raise DefError(f"DIEAREA is not a rectangle: {' '.join(tokens)}")
            self.die = tuple(int(value) for value in points)
        elif key == "TRACKS":
            self.read_tracks(tokens)

    def read_tracks(self, tokens):
        if tokens[-1] != ";":
            raise DefError(f"TRACKS statement runs past its line: {' '.join(tokens)}")
        body = tokens[1:-1]
        if body[0] == "MASK":
            body = body[3:] if body[2] == "SAMEMASK" else body[2:]
        if len(body) < 8 or body[2] != "DO" or body[4] != "STEP" or body[6] != "LAYER":
            raise DefError(f"cannot read TRACKS: {' '.join(tokens)}")
        if body[0] != "Y":
            return
        start, count, step = int(body[1]), int(body[3]), int(body[5])
        for layer in body[7:]:
            self.tracks[layer].update(range(start, start + count * step, step))
            self.track_steps[layer].add(step)

    # ------------------------------------------------------------------------
    # Components
    # ------------------------------------------------------------------------
    def read_component(self, tokens):
        if tokens[0] != "-" or len(tokens) < 3:
            raise DefError("component without '- name master'")
        name, master = tokens[1], tokens[2]
        if master not in PARTITIONS:
            return
        for position, token in enumerate(tokens):
            if token == "+" and tokens[position + 1] in PLACEMENTS:
                if tokens[position + 2] != "(" or tokens[position + 5] != ")":
                    raise DefError(f"cannot read the placement of {name}")
                x, y = int(tokens[position + 3]), int(tokens[position + 4])
                orient = tokens[position + 6]
                if orient not in ORIENTS:
                    raise DefError(f"{name} has orientation {orient}")
                self.partitions.append((name, master, x, y, orient))
                return
        raise DefError(f"{name} ({master}) is unplaced")

    # ------------------------------------------------------------------------
    # Signal nets
    # ------------------------------------------------------------------------
    def read_net(self, tokens):
        if tokens[0] != "-" or len(tokens) < 2:
            raise DefError("net without '- name'")
        name = tokens[1]
        position = skip_connections(tokens, 2, name)
        use = "SIGNAL"
        segments = []
        routed = False
        while position < len(tokens):
            keyword = tokens[position + 1] if position + 1 < len(tokens) else None
            if tokens[position] != "+" or keyword is None:
                raise DefError(f"net {name}: cannot read '{tokens[position]}'")
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                position = self.read_wiring(tokens, position + 2, name, segments)
                routed = True
            elif keyword == "USE":
                use = tokens[position + 2]
                position += 3
            elif keyword in NET_OPTIONS:
                position += 3
            elif keyword == "FIXEDBUMP":
                position += 2
            elif keyword == "PROPERTY":
                position += 2
                while position < len(tokens) and tokens[position] != "+":
                    position += 1
            else:
                raise DefError(f"net {name}: cannot read '+ {keyword}'")

        self.nets += 1
        if use in SUPPLY_USES:
            self.supply_nets += 1
            return
        if routed:
            self.routed += 1
        net = self.nets
        for layer, y, low, high in segments:
            self.wires.append((layer, y, low, high, net))

    def read_wiring(self, tokens, position, name, segments):
        layer = tokens[position]
        position += 1
        previous = None
        after_via = False
        end = len(tokens)
        while position < end:
            token = tokens[position]
            if token == "(":
                point, position = read_point(tokens, position, previous, name)
                if after_via:
                    raise DefError(f"net {name}: wire on {layer} goes on past a via, whose layer is not known here")
                if previous is not None:
                    self.add_segment(segments, layer, previous, point, name)
                previous = point
            elif token == "NEW":
                layer = tokens[position + 1]
                position += 2
                previous = None
                after_via = False
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                position += 2
            elif token == "TAPER":
                position += 1
            elif token == "RECT":
                if (previous is None or tokens[position + 1] != "(" or tokens[position + 6] != ")"
                        or not all(is_number(value) for value in tokens[position + 2:position + 6])):
                    raise DefError(f"net {name}: cannot read a RECT on {layer}")
                self.patches += 1
                position += 7
            elif token == "VIRTUAL":
                previous, position = read_point(tokens, position + 1, previous, name)
                self.virtual += 1
            elif token == "+":
                break
            elif previous is not None and not after_via and token not in ("(", ")", "*"):
                after_via = True
                position += 1
                if position < end and tokens[position] in ORIENTS:
                    position += 1
            else:
                raise DefError(f"net {name}: cannot read '{token}' in the routing on {layer}")
        return position

    @staticmethod
    def add_segment(segments, layer, start, finish, name):
        if start[1] == finish[1]:
            if start[0] != finish[0] and layer in LAYER_INDEX:
                segments.append((LAYER_INDEX[layer], start[1], min(start[0], finish[0]), max(start[0], finish[0])))
        elif start[0] != finish[0]:
            raise DefError(f"net {name}: diagonal wire on {layer} from {start} to {finish}")

    # ------------------------------------------------------------------------
    # Supply nets
    # ------------------------------------------------------------------------
    def read_special_net(self, tokens):
        if tokens[0] != "-" or len(tokens) < 2:
            raise DefError("special net without '- name'")
        name = tokens[1]
        position = skip_connections(tokens, 2, name)
        while position < len(tokens):
            keyword = tokens[position + 1] if position + 1 < len(tokens) else None
            if tokens[position] != "+" or keyword is None:
                raise DefError(f"special net {name}: cannot read '{tokens[position]}'")
            if keyword in ("ROUTED", "FIXED", "COVER"):
                position = self.read_special_wiring(tokens, position + 2, name)
            elif keyword == "SHIELD":
                position = self.read_special_wiring(tokens, position + 3, name)
            elif keyword == "RECT":
                layer = tokens[position + 2]
                box = [int(tokens[index]) for index in (position + 4, position + 5, position + 8, position + 9)]
                if tokens[position + 3] != "(" or tokens[position + 7] != "(" or tokens[position + 10] != ")":
                    raise DefError(f"special net {name}: cannot read a RECT on {layer}")
                x0, x1 = sorted((box[0], box[2]))
                y0, y1 = sorted((box[1], box[3]))
                self.supply.append((layer, y0, y1, x0, x1))
                position += 11
            elif keyword == "USE" or keyword in SPECIAL_OPTIONS:
                position += 3
            elif keyword == "FIXEDBUMP":
                position += 2
            elif keyword == "PROPERTY":
                position += 2
                while position < len(tokens) and tokens[position] != "+":
                    position += 1
            else:
                raise DefError(f"special net {name}: cannot read '+ {keyword}'")

    def read_special_wiring(self, tokens, position, name):
        end = len(tokens)
        while True:
            layer, width = tokens[position], int(tokens[position + 1])
            position += 2
            while position + 1 < end and tokens[position] == "+" and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
                position += 3
            previous = None
            after_via = False
            while position < end and tokens[position] not in ("NEW", "+"):
                token = tokens[position]
                if token == "(":
                    point, position = read_point(tokens, position, previous, name)
                    if after_via:
                        raise DefError(f"special net {name}: wire on {layer} goes on past a via")
                    if previous is not None and previous[1] == point[1] and previous[0] != point[0]:
                        self.supply.append((layer, point[1] - width // 2, point[1] + width - width // 2,
                                            min(previous[0], point[0]), max(previous[0], point[0])))
                    previous = point
                elif token == "MASK":
                    position += 2
                elif previous is not None and not after_via:
                    after_via = True
                    position += 1
                    if position < end and tokens[position] in ORIENTS:
                        position += 1
                    if position < end and tokens[position] == "DO":
                        position += 7
                else:
                    raise DefError(f"special net {name}: cannot read '{token}' in the routing on {layer}")
            if position < end and tokens[position] == "NEW":
                position += 1
                continue
            return position


def skip_connections(tokens, position, name):
    while position < len(tokens) and tokens[position] != "+":
        if tokens[position] == "(":
            try:
                position = tokens.index(")", position) + 1
            except ValueError:
                raise DefError(f"net {name}: connection without ')'")
        elif tokens[position] == "MUSTJOIN":
            position += 1
        else:
            raise DefError(f"net {name}: cannot read '{tokens[position]}' among its connections")
    return position


def read_point(tokens, position, previous, name):
    # ( x y ) or ( x y extension ), where * repeats the previous coordinate
    if tokens[position + 3] == ")":
        close = position + 3
    elif tokens[position + 4] == ")" and is_number(tokens[position + 3]):
        close = position + 4
    else:
        raise DefError(f"net {name}: cannot read the point {' '.join(tokens[position:position + 5])}")
    values = []
    for axis, token in enumerate(tokens[position + 1:position + 3]):
        if token == "*":
            if previous is None:
                raise DefError(f"net {name}: '*' in the first point of a wire")
            values.append(previous[axis])
        else:
            values.append(int(token))
    return (values[0], values[1]), close + 1


def is_number(token):
    return token.lstrip("-").isdigit()


def read_def(path, routes=True):
    layout = Layout(path)
    handlers = {"COMPONENTS": layout.read_component, "SPECIALNETS": layout.read_special_net,
                "NETS": layout.read_net}
    section = None
    skipping = None
    declared = 0
    seen = 0
    statement = []
    start = 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if skipping:
                if line.startswith("END ") and line.split()[1:2] == [skipping]:
                    skipping = None
                continue

            if section is None:
                tokens = line.replace(";", " ; ").split()
                if not tokens:
                    continue
                key = tokens[0]
                if key in READ_SECTIONS:
                    if key in layout.counts:
                        raise DefError(f"{path}: line {number}: a second {key} section")
                    section, declared, seen, statement = key, int(tokens[1]), 0, []
                elif key in SKIPPED_SECTIONS:
                    skipping = key
                elif key == "END" and tokens[1:2] == ["DESIGN"]:
                    layout.ended = True
                    break
                else:
                    try:
                        layout.read_header(tokens)
                    except (ValueError, IndexError) as error:
                        raise DefError(f"{path}: line {number}: cannot read {key} ({error})")
                    except DefError as error:
                        raise DefError(f"{path}: line {number}: {error}")
                continue

            if line.startswith("END "):
                if line.split()[1:2] != [section] or statement:
                    raise DefError(f"{path}: line {number}: {section} section ends inside a statement")
                if seen != declared:
                    raise DefError(f"{path}: {section} holds {seen} statements, {declared} declared")
                layout.counts[section] = seen
                section = None
                if not routes and "COMPONENTS" in layout.counts:
                    layout.ended = True
                    break
                continue

            tokens = line.replace(";", " ; ").split() if ";" in line else line.split()
            if not statement:
                start = number
            for token in tokens:
                if token != ";":
                    statement.append(token)
                    continue
                try:
                    handlers[section](statement)
                except (ValueError, IndexError) as error:
                    raise DefError(f"{path}: line {start}: {section} statement cannot be read "
                                   f"({' '.join(statement[:2])}: {error})")
                except DefError as error:
                    raise DefError(f"{path}: line {start}: {section} statement cannot be read ({error})")
                seen += 1
                statement = []
                start = number

    if section is not None:
        raise DefError(f"{path}: {section} section without END {section}")
    if not layout.ended:
        raise DefError(f"{path}: no END DESIGN")
    if layout.dbu is None or layout.die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    for layer in BUDGET_LAYERS:
        if not layout.tracks.get(layer):
            raise DefError(f"{path}: no horizontal TRACKS (Y) for {layer}")
    if "COMPONENTS" not in layout.counts:
        raise DefError(f"{path}: no COMPONENTS section")
    if routes:
        if "NETS" not in layout.counts:
            raise DefError(f"{path}: no NETS section")
        if not layout.wires:
            raise DefError(f"{path}: no routed signal wires in NETS, not a routed layout")
    return layout


# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
def channels_of(layout, sizes):
    boxes = defaultdict(list)
    for name, master, x, y, orient in layout.partitions:
        if master not in sizes:
            raise DefError(f"no LEF size for {master}")
        width, height = (round(value * layout.dbu) for value in sizes[master])
        if orient in TURNED:
            width, height = height, width
        boxes[master].append((x, y, x + width, y + height))
    for master, count in PARTITIONS.items():
        if len(boxes[master]) != count:
            raise DefError(f"{layout.path}: {len(boxes[master])} {master} placed, {count} expected")

    die_x0, die_y0, die_x1, die_y1 = layout.die
    slices = boxes["csu_slice"]
    packer = boxes["csu_packer"][0]
    return {
        "spine":       (min(box[0] for box in slices), die_x1, max(box[3] for box in slices), packer[1]),
        "packer_east": (packer[2], die_x1, packer[1], packer[3]),
        "south_strip": (die_x0, die_x1, die_y0, min(box[1] for box in slices)),
        "north_strip": (die_x0, die_x1, packer[3], die_y1),
    }


def merged(spans):
    spans.sort()
    result = [list(spans[0])]
    for low, high in spans[1:]:
        if low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


def tracks_in(layout, layer, low, high):
    positions = sorted(layout.tracks[layer])
    return positions[bisect.bisect_left(positions, low):bisect.bisect_right(positions, high)]


def supply_widths(shapes, cut, low, high):
    covered = defaultdict(list)
    for layer, y0, y1, x0, x1 in shapes:
        if x0 <= cut <= x1:
            covered[layer].append((max(y0, low), min(y1, high)))
    return {layer: sum(b - a for a, b in merged(spans)) for layer, spans in covered.items()}


def add_spans(steps, spans):
    for first, last in merged(spans):
        steps[first] += 1
        steps[last + 1] -= 1


def cut_range(cuts, low, high):
    return bisect.bisect_left(cuts, low), bisect.bisect_right(cuts, high) - 1


def measure(layout, name, bounds, step):
    x0, x1, y0, y1 = bounds
    result = {"channel": name, "bounds": bounds}
    tracks = {layer: tracks_in(layout, layer, y0, y1) for layer in BUDGET_LAYERS}
    result["tracks"] = {layer: len(positions) for layer, positions in tracks.items()}
    result["total"] = sum(result["tracks"].values())
    result["usable"] = result["total"] * USABLE_PERCENT // 100
    if x1 <= x0 or y1 <= y0 or result["total"] == 0:
        result["empty"] = True
        return result, []
    result["empty"] = False

    cuts = list(range(x0, x1 + 1, step))
    if cuts[-1] != x1:
        cuts.append(x1)
    size = len(cuts) + 1

    # Nets at each cut, per layer and on any layer
    spans = defaultdict(list)
    for layer, y, low, high, net in layout.wires:
        if y0 <= y <= y1:
            first, last = cut_range(cuts, low, high)
            if first <= last:
                spans[net, layer].append((first, last))
    layer_steps = [[0] * size for _ in ROUTING_LAYERS]
    net_spans = defaultdict(list)
    for (net, layer), items in spans.items():
        add_spans(layer_steps[layer], items)
        net_spans[net].extend(items)
    all_steps = [0] * size
    for items in net_spans.values():
        add_spans(all_steps, items)
    counts = [running(steps)[:len(cuts)] for steps in layer_steps]
    union = running(all_steps)[:len(cuts)]
    budget = [sum(counts[LAYER_INDEX[layer]][index] for layer in BUDGET_LAYERS) for index in range(len(cuts))]

    # M4 and M6 tracks at each cut whose own pitch overlaps a supply shape
    shapes = [shape for shape in layout.supply if shape[0] in LAYER_INDEX and shape[1] <= y1 and shape[2] >= y0]
    blocked_steps = [0] * size
    for layer in BUDGET_LAYERS:
        half = min(layout.track_steps[layer]) / 2
        positions = tracks[layer]
        taken = defaultdict(list)
        for shape_layer, low, high, left, right in shapes:
            first, last = cut_range(cuts, left, right)
            if shape_layer != layer or first > last:
                continue
            lowest = bisect.bisect_right(positions, low - half)
            for track in positions[lowest:bisect.bisect_left(positions, high + half)]:
                taken[track].append((first, last))
        for items in taken.values():
            add_spans(blocked_steps, items)
    clear = [result["total"] - blocked for blocked in running(blocked_steps)[:len(cuts)]]
    clear_usable = [value * USABLE_PERCENT // 100 for value in clear]

    def tightness(index):
        return budget[index] / clear_usable[index] if clear_usable[index] else float("inf")

    m2 = counts[LAYER_INDEX["M2"]]
    for key, series in (("m4m6", budget), ("all", union), ("clear", [tightness(item) for item in range(len(cuts))]),
                        ("m2", m2)):
        index = max(range(len(cuts)), key=lambda item: (series[item], -item))
        result[key] = {"x": cuts[index], "layers": [count[index] for count in counts], "m4m6": budget[index],
                       "all": union[index], "supply": supply_widths(shapes, cuts[index], y0, y1),
                       "clear": clear[index], "clear_usable": clear_usable[index]}
    result["failed"] = result["m4m6"]["m4m6"] > result["usable"]
    profile = [(cuts[index], [count[index] for count in counts], budget[index], union[index], clear[index])
               for index in range(len(cuts))]
    return result, profile


def running(steps):
    total = 0
    values = []
    for step in steps:
        total += step
        values.append(total)
    return values


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


CUT_KINDS = (("m4m6", "most M4+M6"), ("all", "most nets"), ("clear", "least clear"), ("m2", "most M2"))


def cut_table(layout, results):
    um = layout.um
    layers = "".join(f"{layer:>5}" for layer in ROUTING_LAYERS)
    lines = [f"{'channel':<12} {'cut':<12} {'x (um)':>8}{layers} {'M4+M6':>6} {'all':>5} {'used':>7} "
             f"{'M2':>6} {'clear':>6} {'usable':>6} {'used':>7}  supply (um)"]
    for result in results:
        if result["empty"]:
            continue
        for key, label in CUT_KINDS:
            cut = result[key]
            counts = "".join(f"{count:>5}" for count in cut["layers"])
            supply = ", ".join(f"{layer} {um(width):.3f}" for layer, width in sorted(cut["supply"].items()) if width)
            lines.append(f"{result['channel']:<12} {label:<12} {um(cut['x']):>8.3f}{counts} {cut['m4m6']:>6} "
                         f"{cut['all']:>5} {share(cut['m4m6'], result['usable']):>6.1f}% {m2_share(cut):>5.1f}% "
                         f"{cut['clear']:>6} {cut['clear_usable']:>6} "
                         f"{share(cut['m4m6'], cut['clear_usable']):>6.1f}%  {supply or 'none'}")
    return lines


def m2_share(cut):
    return share(cut["layers"][LAYER_INDEX["M2"]], sum(cut["layers"]))


def verdict(layout, result):
    um = layout.um
    x0, x1, y0, y1 = result["bounds"]
    if result["empty"]:
        return (f"FAIL  {result['channel']}: empty channel, x {um(x0):.3f} to {um(x1):.3f}, "
                f"y {um(y0):.3f} to {um(y1):.3f}, {result['total']} M4+M6 tracks")
    cut = result["m4m6"]
    used = share(cut["m4m6"], result["usable"])
    if result["failed"]:
        return (f"FAIL  {result['channel']}: {cut['m4m6']} nets on M4+M6 at x {um(cut['x']):.3f} exceed "
                f"{result['usable']} usable tracks ({used:.1f}%)")
    return (f"PASS  {result['channel']}: {cut['m4m6']} nets on M4+M6 at x {um(cut['x']):.3f}, "
            f"{result['usable']} usable tracks ({used:.1f}%)")


def tsv_rows(layout, result):
    um = layout.um
    x0, x1, y0, y1 = result["bounds"]
    bounds = [f"{um(value):.3f}" for value in (x0, x1, y0, y1)]
    tracks = [result["tracks"][layer] for layer in BUDGET_LAYERS]
    status = "FAIL" if result["empty"] or result["failed"] else "PASS"
    if result["empty"]:
        return [[result["channel"], "-", "-"] + bounds + ["-"] * (len(ROUTING_LAYERS) + 2) + tracks
                + [result["total"], result["usable"]] + ["-"] * 7 + [status]]
    rows = []
    for key, _ in CUT_KINDS:
        cut = result[key]
        rows.append([result["channel"], key, f"{um(cut['x']):.3f}"] + bounds + cut["layers"]
                    + [cut["m4m6"], cut["all"]] + tracks + [result["total"], result["usable"],
                    f"{share(cut['m4m6'], result['usable']):.1f}", f"{m2_share(cut):.1f}",
                    f"{um(cut['supply'].get('M4', 0)):.3f}", f"{um(cut['supply'].get('M6', 0)):.3f}",
                    cut["clear"], cut["clear_usable"], f"{share(cut['m4m6'], cut['clear_usable']):.1f}", status])
    return rows


def write_tsv(path, header, rows):
    with open(path, "w") as stream:
        stream.write("\t".join(header) + "\n")
        for row in rows:
            stream.write("\t".join(str(value) for value in row) + "\n")


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def check(args):
    for path in (args.tsv, args.profile):
        if path and os.path.exists(path):
            os.remove(path)
    try:
        sizes = read_lef_sizes(args.lef)
        layout = read_def(args.def_file)
        channels = channels_of(layout, sizes)
        step = round(args.step * layout.dbu)
        if step < 1:
            raise DefError(f"cuts every {args.step} um are closer than one database unit")
    except (OSError, DefError) as error:
        print(f"FAIL  input: {error}")
        return 1

    um = layout.um
    die = layout.die
    print(f"tracks: {args.def_file}, die {um(die[2] - die[0]):.3f} x {um(die[3] - die[1]):.3f} um, "
          f"{layout.nets} nets ({layout.routed} routed, {layout.supply_nets} supply), "
          f"{len(layout.wires)} horizontal wires on M1 to M7, cuts every {args.step} um")
    if layout.patches or layout.virtual:
        print(f"tracks: {layout.patches} RECT patches and {layout.virtual} VIRTUAL points left out of the cuts")

    results = []
    profile = []
    print(f"{'channel':<12} {'x (um)':>20} {'y (um)':>20} {'height':>8} {'M4':>6} {'M6':>6} {'usable':>7}")
    for name in CHANNELS:
        result, cuts = measure(layout, name, channels[name], step)
        results.append(result)
        profile += [[name, f"{um(x):.3f}"] + layers + [budget, union, clear]
                    for x, layers, budget, union, clear in cuts]
        x0, x1, y0, y1 = result["bounds"]
        print(f"{name:<12} {um(x0):>9.3f} {um(x1):>10.3f} {um(y0):>9.3f} {um(y1):>10.3f} {um(y1 - y0):>8.3f} "
              f"{result['tracks']['M4']:>6} {result['tracks']['M6']:>6} {result['usable']:>7}")
    for line in cut_table(layout, results):
        print(line)

    if args.tsv:
        write_tsv(args.tsv, TSV_COLUMNS, [row for result in results for row in tsv_rows(layout, result)])
    if args.profile:
        write_tsv(args.profile, ("channel", "x_um") + ROUTING_LAYERS + ("m4m6_nets", "all_nets", "clear_tracks"),
                  profile)

    verdicts = [verdict(layout, result) for result in results]
    for line in verdicts:
        print(line)
    failures = sum(1 for line in verdicts if line.startswith("FAIL"))
    print(f"{len(verdicts) - failures} passed, {failures} failed")
    return 1 if failures else 0


def damage(args):
    # Keeps every Nth M4 and M6 track inside one channel and the rest as they are
    try:
        sizes = read_lef_sizes(args.lef)
        layout = read_def(args.def_file, routes=False)
        x0, x1, y0, y1 = channels_of(layout, sizes)[args.channel]
    except (OSError, DefError) as error:
        print(f"damage: {error}")
        return 1
    thinned = 0
    with open(args.def_file) as source, open(args.out, "w") as target:
        for line in source:
            tokens = line.split() if line.startswith("TRACKS Y ") else []
            if len(tokens) > 3 and tokens[-3] == "LAYER" and tokens[-2] in BUDGET_LAYERS:
                start, count, step, layer = int(tokens[2]), int(tokens[4]), int(tokens[6]), tokens[-2]
                positions = list(range(start, start + count * step, step))
                below = [y for y in positions if y < y0]
                inside = [y for y in positions if y0 <= y <= y1][::args.keep]
                above = [y for y in positions if y > y1]
                for group, pitch in ((below, step), (inside, step * args.keep), (above, step)):
                    if group:
                        target.write(f"TRACKS Y {group[0]} DO {len(group)} STEP {pitch} LAYER {layer} ;\n")
                thinned += 1
                continue
            target.write(line)
    if thinned != len(BUDGET_LAYERS):
        print(f"damage: {thinned} M4 and M6 TRACKS Y statements thinned, {len(BUDGET_LAYERS)} expected")
        return 1
    print(f"damage: {args.channel} keeps every {args.keep}th M4 and M6 track, y {layout.um(y0):.3f} to "
          f"{layout.um(y1):.3f}, in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Horizontal track use of the top's channels.")
    commands = parser.add_subparsers(dest="command", required=True)

    checker = commands.add_parser("check", help="count nets at cuts across each channel")
    checker.add_argument("--def", dest="def_file", required=True)
    checker.add_argument("--lef", action="append", required=True, help="abstract of a partition")
    checker.add_argument("--step", type=float, default=0.5, help="distance between cuts, um")
    checker.add_argument("--tsv", help="result of each channel")
    checker.add_argument("--profile", help="counts at every cut")

    damager = commands.add_parser("damage", help="copy of a DEF with one channel's tracks thinned")
    damager.add_argument("--def", dest="def_file", required=True)
    damager.add_argument("--lef", action="append", required=True)
    damager.add_argument("--out", required=True)
    damager.add_argument("--channel", choices=CHANNELS, default="spine")
    damager.add_argument("--keep", type=int, default=10, help="keep every Nth track")

    args = parser.parse_args()
    return check(args) if args.command == "check" else damage(args)


if __name__ == "__main__":
    sys.exit(main())
