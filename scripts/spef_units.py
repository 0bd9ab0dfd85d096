#!/usr/bin/env python3
"""Rewrite a corner's SPEF in whole picofarads.

The flow scales the nominal extraction to a corner through *C_UNIT (1.12 PF at slow), which
IEEE 1481 does not allow: the unit's multiplier must be 1, 10 or 100. The hand-off copy
carries every capacitance multiplied out instead, under *C_UNIT 1 PF.
"""

import re
import sys

UNIT = re.compile(r"^\*C_UNIT\s+(\S+)\s+PF\s*$")


def scaled(value, scale):
    return f"{float(value) * scale:.6g}"


def convert(source, target):
    scale = None
    section = None
    with open(source) as spef, open(target, "w") as out:
        for number, line in enumerate(spef, 1):
            text = line.rstrip("\n")
            fields = text.split()
            unit = UNIT.match(text)
            if unit:
                scale = float(unit.group(1))
                out.write("*C_UNIT 1 PF\n")
                continue
            if fields and fields[0] in ("*D_NET", "*R_NET"):
                if scale is None:
                    sys.exit(f"{source}:{number}: net before *C_UNIT")
                if len(fields) != 3:
                    sys.exit(f"{source}:{number}: unparsed net line: {text}")
                out.write(f"{fields[0]} {fields[1]} {scaled(fields[2], scale)}\n")
                section = None
                continue
            if fields and fields[0].startswith("*") and not fields[0][1:].isdigit():
                section = fields[0]
            elif section == "*CAP" and fields:
                if len(fields) not in (3, 4):
                    sys.exit(f"{source}:{number}: unparsed capacitance line: {text}")
                out.write(" ".join(fields[:-1] + [scaled(fields[-1], scale)]) + "\n")
                continue
            out.write(line)
    if scale is None:
        sys.exit(f"{source}: no *C_UNIT line")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: spef_units.py SOURCE TARGET")
    convert(sys.argv[1], sys.argv[2])
