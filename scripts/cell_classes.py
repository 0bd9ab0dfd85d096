#!/usr/bin/env python3
"""Cells that a level's layout adds to its netlist, by class, from two DEFs of one run.

The floorplan DEF holds the synthesized netlist with its flops swapped for scan flops; the
routed DEF holds what placement, the clock tree, repair, routing and the ECO added or took
away. Filler cells are left out. Classes follow the flow's instance names, but for the spare
cells, which the placement stage lists by name.
"""
import argparse
import collections
import re
import sys

import spare_list

CLASSES = [
    ("tie cells", lambda name, master: master.startswith("sg13g2_tie")),
    ("antenna diodes", lambda name, master: master == "sg13g2_antennanp"),
    ("hold buffers", lambda name, master: name.startswith("hold")),
    ("clock tree", lambda name, master: name.startswith(("clkbuf", "clkload", "clock_", "sram_clock"))),
    ("port buffers", lambda name, master: re.match(r"(input|output)\d+$", name) is not None),
    ("scan output buffers", lambda name, master: name.startswith("scan_out_buffer")),
    ("fanout and slew repair", lambda name, master: name.startswith(("fanout", "load_slew", "max_cap", "max_length", "wire"))),
    ("timing repair", lambda name, master: name.startswith(("rebuffer", "split", "remap", "sizeup", "clone", "gate"))),
]


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"FAIL cell_classes: no COMPONENTS section in {path}")
    cells = {}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        if not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cells[name.replace("\\", "")] = master
    return cells


def sizes(paths):
    """Cell areas in um2 from LEF MACRO sizes"""
    areas = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO\s+(\S+)(?:(?!^END\s).)*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)",
                                               open(path).read(), re.M | re.S):
            areas[name] = float(width) * float(height)
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the areas")
    parser.add_argument("--spares", help="the placement stage's spare list, where the level has spares")
    parser.add_argument("--used", help="the spares that a metal-only change wired in, by its map")
    arguments = parser.parse_args()

    netlist = components(arguments.floorplan)
    final = components(arguments.final)
    areas = sizes(arguments.lef)
    try:
        spares = spare_list.read(arguments.spares) if arguments.spares else {}
        used = spare_list.read_used(arguments.used) if arguments.used else {}
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL cell_classes: spare list: {error}")
    kept = [name for name in final if name in netlist]
    removed = [name for name in netlist if name not in final]
    added = collections.Counter()
    unknown = collections.Counter()
    for name, master in final.items():
        if name in netlist:
            continue
        leaf = name.split("/")[-1]

        # Spares serve no function until an ECO connects them, so they are a class of their own,
        # by the list and only by it
        if name in spares:
            added["spare cells"] += 1
            continue
        if name in used:
            added["spares wired in"] += 1
            continue
        for label, test in CLASSES:
            if test(leaf, master):
                added[label] += 1
                break
        else:
            unknown[re.sub(r"\d+", "N", leaf)] += 1

    blocks = {name for name, master in final.items() if master.startswith(("RM_", "slc_partition"))}
    cells = [name for name in final if name not in blocks]
    no_size = sorted({final[name] for name in cells if final[name] not in areas})
    area = sum(areas.get(final[name], 0.0) for name in cells)
    spare_area = sum(areas.get(final[name], 0.0) for name in cells if name in spares)
    missing = [name for name in list(spares) + list(used) if name not in final]
    netlist_blocks = sum(1 for master in netlist.values() if master.startswith(("RM_", "slc_partition")))
    print(f"netlist cells (blocks aside)     {len(netlist) - netlist_blocks:7d}")
    print(f"  removed by placement           {-len(removed):7d}")
    for label in [label for label, _ in CLASSES] + (["spare cells"] if arguments.spares else []) \
            + (["spares wired in"] if arguments.used else []):
        print(f"  {label:30s} {added[label]:+7d}")
    for pattern, count in unknown.most_common():
        print(f"  unclassified {pattern:17s} {count:+7d}")
    print(f"placed cells (blocks aside)      {len(cells):7d}, {area:9.0f} um2")
    if arguments.spares:
        print(f"  without spares                 {len(cells) - added['spare cells']:7d}, {area - spare_area:9.0f} um2")
    removed_masters = collections.Counter(netlist[name] for name in removed)
    print("removed: " + ", ".join(f"{count} {master}" for master, count in removed_masters.most_common(6)))
    failed = False
    if unknown:
        print("FAIL cell_classes: cells of no known class")
        failed = True
    if missing:
        print(f"FAIL cell_classes: {len(missing)} listed spares not in {arguments.final}: {' '.join(missing[:8])}")
        failed = True
    if no_size:
        print(f"FAIL cell_classes: no LEF size for {' '.join(no_size)}")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
