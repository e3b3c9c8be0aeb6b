#!/usr/bin/env python3
# ============================================================================
# pin_table.py: pin table of a routed DEF
# ============================================================================

import argparse
import os
import re
import sys
from decimal import Decimal

COLUMNS = ("name", "direction", "use", "port", "kind", "layer", "x1", "y1", "x2", "y2",
           "x", "y", "x_um", "y_um", "orient", "status", "edge")
STATUSES = ("PLACED", "FIXED", "COVER")
SUPPLY_USES = ("POWER", "GROUND")

# Point transform of each DEF orientation about the placement point
ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def tokens(text):
    # A NETEXPR string stays one token, and escaped names are kept as written
    return re.findall(r'"[^"]*"|\S+', text)


def clauses(statement):
    groups, current = [], None
    for token in statement:
        if token == "+":
            current = []
            groups.append(current)
        elif current is None:
            raise DefError(f"text before the first '+': {token}")
        else:
            current.append(token)
    return groups


def points(words, count=None):
    found, index = [], 0
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise DefError(f"bad point in {' '.join(words)}")
        try:
            found.append((int(words[index + 1]), int(words[index + 2])))
        except ValueError:
            raise DefError(f"bad point in {' '.join(words)}") from None
        index += 4
    if count is not None and len(found) != count:
        raise DefError(f"expected {count} points in {' '.join(words)}")
    return found, words[index:]


def shape_options(words):
    # MASK, SPACING and DESIGNRULEWIDTH change no coordinate
    while words and words[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        words = words[2:]
    return words


def parse_pin(statement):
    if len(statement) < 2:
        raise DefError("pin without a name")
    pin = {"name": statement[0], "direction": "-", "use": "SIGNAL", "ports": []}
    port = None
    for clause in clauses(statement[1:]):
        if not clause:
            raise DefError(f"pin {pin['name']}: empty clause")
        keyword, words = clause[0], clause[1:]
        if keyword == "DIRECTION":
            pin["direction"] = words[0]
        elif keyword == "USE":
            pin["use"] = words[0]
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA") + STATUSES:
            # Before DEF 5.7 a pin had one port and no PORT keyword
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if not words:
                raise DefError(f"pin {pin['name']}: {keyword} without a value")
            if keyword == "LAYER":
                corners, rest = points(shape_options(words[1:]), 2)
                port["shapes"].append(("rect", words[0], corners))
            elif keyword == "POLYGON":
                corners, rest = points(shape_options(words[1:]))
                if len(corners) < 3:
                    raise DefError(f"pin {pin['name']}: polygon with {len(corners)} points")
                port["shapes"].append(("polygon", words[0], corners))
            elif keyword == "VIA":
                corners, rest = points(shape_options(words[1:]), 1)
                port["shapes"].append(("via", words[0], corners))
            else:
                corners, rest = points(words, 1)
                if len(rest) != 1 or rest[0] not in ORIENTS:
                    raise DefError(f"pin {pin['name']}: bad orientation in {' '.join(clause)}")
                port["place"] = (keyword, corners[0], rest[0])
                rest = []
            if rest:
                raise DefError(f"pin {pin['name']}: unexpected {' '.join(rest)}")
    return pin


def read_def(path):
    try:
        return parse_def(path)
    except UnicodeDecodeError:
        raise DefError(f"{path}: not a text file") from None
    except DefError as error:
        if str(error).startswith(str(path)):
            raise
        raise DefError(f"{path}: {error}") from None


def parse_def(path):
    header, body, state = {}, [], "header"
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("#"):
                continue
            if state == "header":
                words = stripped.split()
                if words[:1] == ["DESIGN"] and len(words) >= 2:
                    header["design"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                    header["units"] = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    corners, rest = points(words[1:-1])
                    if len(corners) != 2 or words[-1] != ";":
                        raise DefError(f"{path}: only a rectangular die area is read")
                    header["die"] = (min(x for x, _ in corners), min(y for _, y in corners),
                                     max(x for x, _ in corners), max(y for _, y in corners))
                elif words[:1] == ["PINS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise DefError(f"{path}: bad PINS line: {stripped}")
                    header["declared"] = int(words[1])
                    state = "pins"
            elif state == "pins":
                if stripped.split()[:2] == ["END", "PINS"]:
                    state = "done"
                    break
                body.append(line)
    for key, label in (("design", "DESIGN"), ("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA")):
        if key not in header:
            raise DefError(f"{path}: no {label} before the PINS section")
    if state == "header":
        raise DefError(f"{path}: no PINS section")
    if state == "pins":
        raise DefError(f"{path}: PINS section without END PINS")

    words = tokens("".join(body))
    pins, statement = [], None
    for word in words:
        if statement is None:
            if word != "-":
                raise DefError(f"{path}: expected '-' to start a pin, found {word}")
            statement = []
        elif word == ";":
            pins.append(parse_pin(statement))
            statement = None
        else:
            statement.append(word)
    if statement is not None:
        raise DefError(f"{path}: last pin has no closing ';'")
    if not pins:
        raise DefError(f"{path}: empty PINS section")
    if len(pins) != header["declared"]:
        raise DefError(f"{path}: PINS {header['declared']} declared, {len(pins)} read")
    names = [pin["name"] for pin in pins]
    if len(set(names)) != len(names):
        raise DefError(f"{path}: a pin name is repeated")
    header["pins"] = pins
    return header


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
def name_key(name):
    plain = name.replace("\\", "")
    return [(0, int(part), "") if part.isdigit() else (1, 0, part) for part in re.split(r"(\d+)", plain)], name


def edge_of(box, die):
    x1, y1, x2, y2 = box
    edges = [side for side, touches in (("west", x1 <= die[0]), ("south", y1 <= die[1]),
                                        ("east", x2 >= die[2]), ("north", y2 >= die[3])) if touches]
    return "+".join(edges) if edges else "none"


def to_um(value, units):
    digits = max(len(str(units)) - 1, 3)
    return f"{Decimal(value) / Decimal(units):.{digits}f}"


def box_key(row):
    return tuple(row[column] for column in ("x1", "y1", "x2", "y2") if row[column] != "-")


def rows_of(layout):
    rows = []
    for pin in sorted(layout["pins"], key=lambda pin: name_key(pin["name"])):
        if not pin["ports"]:
            rows.append(dict(zip(COLUMNS, [pin["name"], pin["direction"], pin["use"], "0"] + ["-"] * 13)))
            continue
        for index, port in enumerate(pin["ports"]):
            status, (x, y), orient = port["place"] or ("UNPLACED", (None, None), "-")
            shapes = port["shapes"] or [("-", "-", [])]
            port_rows = []
            for kind, layer, corners in shapes:
                if corners and x is not None:
                    moved = [ORIENTS[orient](cx, cy) for cx, cy in corners]
                    box = (x + min(px for px, _ in moved), y + min(py for _, py in moved),
                           x + max(px for px, _ in moved), y + max(py for _, py in moved))
                    edge = edge_of(box, layout["die"])
                else:
                    box, edge = ("-",) * 4, "-"
                place = (x, y, to_um(x, layout["units"]), to_um(y, layout["units"])) if x is not None else ("-",) * 4
                port_rows.append(dict(zip(COLUMNS, (pin["name"], pin["direction"], pin["use"], index, kind, layer)
                                          + box + place + (orient, status, edge))))
            rows.extend(sorted(port_rows, key=lambda row: (row["layer"], row["kind"], box_key(row))))
    return rows


def write_table(layout, release, revision, out):
    die = ",".join(str(value) for value in layout["die"])
    out.write(f"# Generated by scripts/pin_table.py from release {release}'s layout of {layout['design']}, "
              f"revision {revision}. Regenerate with: make pins-tables "
              f"PINS_RELEASE_DEF_{revision}=<release {release}'s 10_finish.def of revision {revision}>\n")
    out.write(f"# release={release} design={layout['design']} revision={revision} units={layout['units']} "
              f"die={die}\n")
    out.write("\t".join(COLUMNS) + "\n")
    for row in rows_of(layout):
        out.write("\t".join(str(row[column]) for column in COLUMNS) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of a DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        layout = read_def(args.def_path)
    except (OSError, UnicodeDecodeError, DefError) as error:
        print(f"pin table: {error}", file=sys.stderr)
        sys.exit(1)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output + ".new", "w") as out:
        write_table(layout, args.release, args.revision, out)
    os.replace(args.output + ".new", args.output)
    pins = len(layout["pins"])
    print(f"pin table: {pins} pins of {layout['design']} revision {args.revision} into {args.output}")


if __name__ == "__main__":
    main()
