#!/usr/bin/env python3
import pathlib
import re
import shutil
import sys


def main(source, target):
    source = pathlib.Path(source)
    target = pathlib.Path(target)
    target.mkdir(parents=True, exist_ok=True)
    for path in source.glob("*.sv"):
        shutil.copy(path, target / path.name)

    # fault_status then keeps its power-up value through rst_n, and the fault pin follows it.
    regs = target / "host_regs.sv"
    text, count = re.subn(r"^\s*fault_status\s*<=\s*3'd0;\n", "", regs.read_text(), count=1, flags=re.M)
    if count != 1:
        sys.exit("no reset of fault_status found in host_regs.sv")
    regs.write_text(text)
    print(f"{regs}: reset of fault_status removed")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: drop_fault_reset.py RTL_DIR COPY_DIR")
    main(*sys.argv[1:])
