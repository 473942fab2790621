#!/usr/bin/env python3
import re
import sys


def main(source, target, name=None):
    text = open(source).read()
    flops = list(re.finditer(r"^ sg13g2_sdfrbp\w* (\S+)\s+\((.*?)\);", text, re.M | re.S))
    if name:
        flops = [flop for flop in flops if flop.group(1).lstrip("\\") == name]
    if not flops:
        sys.exit("no scan flop found to cut")

    # Middle scan flop in file order unless one is named
    flop = flops[len(flops) // 2]
    cut, count = re.subn(r"\.SCD\([^()]*\)", ".SCD()", flop.group(0))
    if count != 1:
        sys.exit(f"no scan input on {flop.group(1)}")
    open(target, "w").write(text[:flop.start()] + cut + text[flop.end():])
    print(f"scan input of {flop.group(1)} left open")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: cut_scan_link.py NETLIST CUT_NETLIST [INSTANCE]")
    main(*sys.argv[1:])
