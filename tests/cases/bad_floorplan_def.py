#!/usr/bin/env python3
import re
import sys

RESERVED_SQUARE_UM = 300


def main(source, target):
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    core_ux = core_uy = 0
    for x, y, count, step in re.findall(
            r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        core_ux = max(core_ux, int(x) + int(count) * int(step))
        core_uy = max(core_uy, int(y))
    row_height = int(3.78 * units)
    core_uy += row_height

    half = RESERVED_SQUARE_UM * units // 2
    inside = f"( {core_ux - half} {core_uy - half} ) N"
    text, moved = re.subn(r"(- \S+ sg13g2_(?:nand2|inv)_1 .*?PLACED )\( -?\d+ -?\d+ \) \w+",
                          lambda m: m.group(1) + inside, text, count=1)
    text, turned = re.subn(r"(- \S+u_sram RM_IHPSG13_1P_\S+ .*?(?:PLACED|FIXED) \( -?\d+ -?\d+ \) )N\b",
                           r"\1S", text, count=1)
    if not (moved and turned):
        sys.exit("no cell or SRAM found to break")
    open(target, "w").write(text)


if __name__ == "__main__":
    main(*sys.argv[1:3])
