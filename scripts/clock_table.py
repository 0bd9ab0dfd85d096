#!/usr/bin/env python3
"""Insertion table of the integration notes, from the clock check's logs of each level and of both levels flat."""
import argparse
import hashlib
import re
import sys
from decimal import ROUND_HALF_UP, Decimal
from pathlib import Path

GROUP = re.compile(r"^(\S.*?): (\d+) register clock pins, insertion (-?[\d.]+) to (-?[\d.]+) ns \(mean (-?[\d.]+)\)")
MACRO = re.compile(r"^  macro (\S+): insertion (-?[\d.]+) ns")
VERDICT = re.compile(r"^(PASS|FAIL) clock_report")


class Missing(Exception):
    pass


# Registers and macro pins of each group (clock, or clock in partitions) of one log
def read_log(path):
    if not path.is_file():
        raise Missing(f"no log {path}")
    groups = {}
    group = None
    verdict = None
    for line in path.read_text().splitlines():
        if match := GROUP.match(line):
            group = match.group(1)
            groups[group] = {"registers": (int(match.group(2)), *map(Decimal, match.group(3, 4, 5))), "macros": []}
        elif (match := MACRO.match(line)) and group:
            groups[group]["macros"].append(Decimal(match.group(2)))
        elif match := VERDICT.match(line):
            verdict = match.group(1)
    if verdict is None:
        raise Missing(f"{path} has no verdict, so its run did not end")
    return groups


def registers(groups, name, path):
    if name not in groups:
        raise Missing(f"no {name} registers in {path}")
    return groups[name]["registers"]


def macros(groups, name, path):
    pins = groups.get(name, {}).get("macros", [])
    if not pins:
        raise Missing(f"no {name} macro pins in {path}")
    return len(pins), min(pins), max(pins), sum(pins) / len(pins)


# The logs' figures are added and averaged exactly as printed, and rounded half up once
def ns(value):
    return value.quantize(Decimal("0.001"), rounding=ROUND_HALF_UP)


def added(first, second):
    return first[0] * second[0], first[1] + second[1], first[2] + second[2], first[3] + second[3]


def simple_table(table):
    """Lines of a reStructuredText simple table, its first row the header"""
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(table):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append(rule)
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, help="folder with LEVEL_CORNER.log and flat_CORNER.log")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--layout", nargs="+", default=[], help="files whose SHA-256 names the layout measured")
    parser.add_argument("--made-by", default="", help="the command and commit that made the table")
    arguments = parser.parse_args()

    rows = {}
    try:
        for corner in arguments.corners:
            paths = {level: Path(arguments.logs) / f"{level}_{corner}.log" for level in ("crinum_slc", "slc_partition", "flat")}
            top, partition, flat = (read_log(paths[level]) for level in ("crinum_slc", "slc_partition", "flat"))
            pins = macros(top, "clk", paths["crinum_slc"])
            inside = registers(partition, "clk", paths["slc_partition"])
            srams = macros(partition, "clk", paths["slc_partition"])
            figures = [
                ("``clk``, the top's registers (a)", registers(top, "clk", paths["crinum_slc"])),
                ("``clk``, partition clock pins at the top (a)", pins),
                ("``clk``, a partition's registers from its pin (b)", inside),
                ("``clk``, the partitions' registers, sum (c)", added(pins, inside)),
                ("``clk``, the partitions' registers, flat (d)", registers(flat, "clk in partitions", paths["flat"])),
                ("``clk``, SRAM clock pins from the partition's pin (b)", srams),
                ("``clk``, SRAM clock pins, sum (c)", added(pins, srams)),
                ("``clk``, SRAM clock pins, flat (d)", macros(flat, "clk in partitions", paths["flat"])),
                ("``reg_clk``, every register (a)", registers(top, "reg_clk", paths["crinum_slc"])),
            ]
            for label, (count, earliest, latest, mean) in figures:
                counts, cells = rows.setdefault(label, ([], []))
                counts.append(count)
                cells.append(f"{ns(earliest)} to {ns(latest)} ({ns(mean)})")
    except Missing as error:
        print(f"FAIL clock_table: {error}")
        return 1
    for label, (counts, _) in rows.items():
        if len(set(counts)) != 1:
            print(f"FAIL clock_table: {label} counts {counts} differ between the corners")
            return 1

    header = ["Clock pins", "Count"] + [corner.capitalize().replace("Typ", "Typical") for corner in arguments.corners]
    table = [header] + [[label, f"{counts[0]:,}"] + cells for label, (counts, cells) in rows.items()]
    if arguments.made_by:
        print(f"Made by {arguments.made_by}")
    for path in arguments.layout:
        if not Path(path).is_file():
            print(f"FAIL clock_table: no layout file {path}")
            return 1
        print(f"Layout {path}, SHA-256 {hashlib.sha256(Path(path).read_bytes()).hexdigest()}")
    print("Insertion in ns from the block's clock pin, earliest to latest (mean), rising edge, no derate")
    print()
    print("\n".join(simple_table(table)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
