#!/usr/bin/env python3
# ============================================================================
# damage_scan.py: netlist copy with one open and one shortened chain
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift  # noqa: E402


def chain_flops(module, index, count):
    """Names and output nets of the first flops of a chain, in shift order."""
    loads = {}
    for master, name, pins in module["instances"]:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((master, name, pin, pins))
    flops = []
    pending = [f"scan_in[{index}]"]
    seen = set()
    while pending and len(flops) < count:
        net = pending.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for master, name, pin, pins in loads.get(net, []):
            if pin == "SI" and master.startswith("SDFH"):
                flops.append((name, pins["QN"]))
                pending = [pins["QN"]]
                break
            if pin == "A" and re.match(r"^(BUF|HB|INV|CKINV)", master):
                pending.append(pins["Y"])
    return flops


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else "\\" + name + " "


def rewire(text, instance, pin, net):
    escaped = escape(instance)
    start = text.find(" " + escaped)
    if start < 0:
        raise ValueError(f"instance {instance} not found")
    end = text.index(";", start)
    statement = text[start:end]
    changed, count = re.subn(rf"\.{pin}\((\\\S+ |[^()]*)\)", f".{pin}({net})", statement)
    if count != 1:
        raise ValueError(f"{instance}: pin {pin} not found")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Damage two scan chains in a copy of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    module = scan_shift.read_modules(args.netlist)[args.level]
    text = open(args.netlist).read()

    # Chain 1 is opened at its 500th flop, whose scan input is left unconnected
    opened = chain_flops(module, 1, 500)
    text = rewire(text, opened[-1][0], "SI", "")

    # Chain 2 loses its flops 101 to 110: flop 111 takes flop 100's output
    shortened = chain_flops(module, 2, 111)
    text = rewire(text, shortened[110][0], "SI", escape(shortened[99][1]))

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"opened chain 1 at {opened[-1][0]}")
    print(f"shortened chain 2 by 10 flops, {shortened[110][0]} now follows {shortened[99][0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
