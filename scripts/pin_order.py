#!/usr/bin/env python3
"""Pin order of a placed level on each edge, from its DEF; --check compares a DEF with a committed
order."""
import argparse
import re
import sys

# West and east edges read north to south, south and north edges west to east
EDGES = ("west", "east", "south", "north")


def pin_order(def_path):
    with open(def_path) as handle:
        text = handle.read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nPINS ")
    end = text.find("END PINS")
    if not die or not units or start < 0 or end < 0:
        sys.exit(f"FAIL pin_order: no UNITS, DIEAREA or PINS section in {def_path}")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    scale = int(units.group(1))
    middle = (y0 + y1) / 2
    edges = {edge: [] for edge in EDGES}
    for entry in text[start:end].split(";")[1:]:
        match = re.search(r"- (\S+) \+ NET .*?\+ LAYER (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if not match or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        name, layer, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(EDGES, key=lambda side: distances[side])
        if edge in ("west", "east"):
            edges[edge].append((-y, layer, name, (y - middle) / scale))
        else:
            edges[edge].append((x, layer, name, (x - x0) / scale))
    return {edge: [(name, layer, offset) for _, layer, name, offset in sorted(pins)] for edge, pins in edges.items()}


def read_order(path):
    wanted = {edge: [] for edge in EDGES}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                edge, name, layer = line.split()[:3]
                if edge not in wanted:
                    sys.exit(f"FAIL pin_order: {path} names no edge in '{line.strip()}'")
                wanted[edge].append((name, layer))
    return wanted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--check", metavar="ORDER", help="compare with this order file")
    parser.add_argument("--source", help="how the written file names the DEF, its path by default")
    parser.add_argument("--offsets", action="store_true",
                        help="add each pin's offset in um, from the die's middle on the west and east edges "
                             "and from its west edge on the south and north edges")
    args = parser.parse_args()
    found = pin_order(args.def_path)
    if not args.check:
        columns = ("edge, pin, layer and offset in um; west and east north to south, south and north west to east"
                   if args.offsets else "edge, pin and layer, north to south")
        print(f"# Written by scripts/pin_order.py from {args.source or args.def_path}: {columns}")
        for edge, pins in found.items():
            for name, layer, offset in pins:
                print(edge, name, layer, *([f"{offset:.2f}"] if args.offsets else []))
        return
    wanted = read_order(args.check)
    status = 0
    for edge in EDGES:
        pins = [(name, layer) for name, layer, _ in found[edge]]
        if not pins and not wanted[edge]:
            continue
        if pins == wanted[edge]:
            print(f"PASS pin_order: {len(pins)} pins on the {edge} edge in the committed order and layers")
            continue
        status = 1
        first = next((index for index, pair in enumerate(zip(pins, wanted[edge])) if pair[0] != pair[1]),
                     min(len(pins), len(wanted[edge])))
        print(f"FAIL pin_order: {edge} edge differs from pin {first} on ({len(pins)} pins, {len(wanted[edge])} wanted)")
    sys.exit(status)


if __name__ == "__main__":
    main()
