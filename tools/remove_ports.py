#!/usr/bin/env python3
# ============================================================================
# remove_ports.py: turn output ports of a netlist into wires
# ============================================================================
import re
import sys


def main():
    names = set(sys.argv[1:])
    if not names:
        sys.exit("remove_ports.py: name at least one port")
    text = sys.stdin.read()

    # Header without the ports

    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("remove_ports.py: no module header found")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = names - set(ports)
    if missing:
        sys.exit("remove_ports.py: no port named " + ", ".join(sorted(missing)))
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Declarations become wires, so the cells that drive them stay connected
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text)
        if count != 1:
            sys.exit("remove_ports.py: found %d declarations of %s" % (count, name))
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
