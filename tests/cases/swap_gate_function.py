#!/usr/bin/env python3
import re
import sys


def main(source, target, name=None):
    text = open(source).read()
    gates = list(re.finditer(r"^\s*sg13g2_nand2_1 (\S+)\s+\(", text, re.M))
    if name:
        gates = [gate for gate in gates if gate.group(1).lstrip("\\") == name]
    if not gates:
        sys.exit("no two-input NAND found to swap")

    # Middle NAND in file order unless one is named. A NOR has the same pins, so only the
    # function changes.
    gate = gates[len(gates) // 2]
    swapped = gate.group(0).replace("sg13g2_nand2_1", "sg13g2_nor2_1")
    open(target, "w").write(text[:gate.start()] + swapped + text[gate.end():])
    print(f"{gate.group(1)} is now a NOR")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: swap_gate_function.py NETLIST SWAPPED_NETLIST [INSTANCE]")
    main(*sys.argv[1:])
