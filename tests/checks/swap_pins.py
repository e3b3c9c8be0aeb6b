#!/usr/bin/env python3
# ============================================================================
# swap_pins.py: DEF copy with two pins' places exchanged
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("pins", nargs=2)
    args = parser.parse_args()

    text = open(args.def_path).read()
    places = {}
    for name in args.pins:
        pattern = re.compile(r"^\s*- " + re.escape(name) + r" \+ NET [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
        match = pattern.search(text)
        if not match:
            sys.exit(f"swap_pins: pin {name} has no placed point in {args.def_path}")
        places[name] = match
    first, second = (places[name] for name in args.pins)
    if first.start() > second.start():
        first, second = second, first

    def moved(match, other):
        return match.group(0)[: match.start(1) - match.start(0)] + f"{other.group(1)} {other.group(2)} )"

    text = (text[: first.start()] + moved(first, second) + text[first.end(): second.start()]
            + moved(second, first) + text[second.end():])
    open(args.out, "w").write(text)
    print(f"swapped {args.pins[0]} and {args.pins[1]} into {args.out}")


if __name__ == "__main__":
    main()
