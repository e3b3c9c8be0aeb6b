#!/usr/bin/env python3
# ============================================================================
# damage_pins.py: DEF copy with one pin moved, another removed
# ============================================================================

import argparse
import re
import sys
from fractions import Fraction


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--move", required=True)
    parser.add_argument("--dx-nm", type=Fraction, default=Fraction(0))
    parser.add_argument("--dy-nm", type=Fraction, default=Fraction(0))
    parser.add_argument("--remove", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = re.search(r"^PINS (\d+) ;\n", text, re.M)
    if not units or not start:
        sys.exit(f"damage_pins: no UNITS or PINS line in {args.def_path}")
    end = text.index("\nEND PINS", start.end())
    head, pins, tail = text[: start.start()], text[start.end(): end + 1], text[end + 1:]

    dx, dy = (value * int(units.group(1)) / 1000 for value in (args.dx_nm, args.dy_nm))
    if dx.denominator != 1 or dy.denominator != 1:
        sys.exit("damage_pins: the move is not a whole number of DEF units")

    # Statements run from '- NAME + NET' to the closing ';'
    def statement(name):
        match = re.search(r"^\s*- " + re.escape(name) + r" \+ NET .*?;\n", pins, re.M | re.S)
        if not match:
            sys.exit(f"damage_pins: pin {name} not found in {args.def_path}")
        return match

    moved = statement(args.move)
    place = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    if len(place.findall(moved.group(0))) != 1:
        sys.exit(f"damage_pins: pin {args.move} has not exactly one placement")
    new_text = place.sub(lambda match: f"+ {match.group(1)} ( {int(match.group(2)) + int(dx)} "
                                       f"{int(match.group(3)) + int(dy)} )", moved.group(0))
    pins = pins[: moved.start()] + new_text + pins[moved.end():]

    removed = statement(args.remove)
    pins = pins[: removed.start()] + pins[removed.end():]

    count = int(start.group(1)) - 1
    with open(args.out, "w") as out:
        out.write(f"{head}PINS {count} ;\n{pins}{tail}")
    print(f"damage_pins: {args.move} moved by ({args.dx_nm}, {args.dy_nm}) nm, {args.remove} removed, into {args.out}")


if __name__ == "__main__":
    main()
