#!/usr/bin/env python3
import re
import sys


def main(source, target, ports):
    text = open(source).read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{source}: no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The nets stay as wires, so that the pads which drove the ports still have them.
    for port in ports:
        text, count = re.subn(r"^(\s*)(?:output|input|inout)(\s+(?:\[\d+:\d+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{source}: no declaration of {port}")
    open(target, "w").write(text)
    print(f"{target}: {len(ports)} ports taken off ({' '.join(ports)})")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: netlist_without_ports.py NETLIST COPY PORT...")
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
