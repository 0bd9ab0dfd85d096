#!/usr/bin/env python3
"""Cells that a level's layout adds to its netlist, by class, from two DEFs of one run.

The floorplan DEF holds the synthesized netlist with its flops swapped for scan flops; the
routed DEF holds what placement, the clock tree, repair, routing and the ECO added or took
away. Filler cells are left out. Classes follow the flow's instance names.
"""
import argparse
import collections
import re
import sys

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--final", required=True)
    arguments = parser.parse_args()

    netlist = components(arguments.floorplan)
    final = components(arguments.final)
    kept = [name for name in final if name in netlist]
    removed = [name for name in netlist if name not in final]
    added = collections.Counter()
    unknown = collections.Counter()
    for name, master in final.items():
        if name in netlist:
            continue
        leaf = name.split("/")[-1]
        for label, test in CLASSES:
            if test(leaf, master):
                added[label] += 1
                break
        else:
            unknown[re.sub(r"\d+", "N", leaf)] += 1

    blocks = sum(1 for master in netlist.values() if master.startswith(("RM_", "slc_partition")))
    print(f"netlist cells (blocks aside)     {len(netlist) - blocks:7d}")
    print(f"  removed by placement           {-len(removed):7d}")
    for label, _ in CLASSES:
        print(f"  {label:30s} {added[label]:+7d}")
    for pattern, count in unknown.most_common():
        print(f"  unclassified {pattern:17s} {count:+7d}")
    print(f"placed cells (blocks aside)      {len(final) - blocks:7d}")
    removed_masters = collections.Counter(netlist[name] for name in removed)
    print("removed: " + ", ".join(f"{count} {master}" for master, count in removed_masters.most_common(6)))
    if unknown:
        print("FAIL cell_classes: cells of no known class")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
