#!/usr/bin/env python3
"""Feed points at both ends of the top's full-height TopMetal1 supply straps, as TOML lines for
the sign-off configuration's [power] table, or compared with that table (--check)."""
import argparse
import re
import sys
import tomllib


def straps(def_path, layer):
    units = None
    die_height = None
    found = {}
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die_height = numbers[3] - numbers[1]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                    continue
                wire = re.search(layer + r" (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", line)
                if wire and net:
                    x0, y0 = float(wire.group(2)), float(wire.group(3))
                    x1 = x0 if wire.group(4) == "*" else float(wire.group(4))
                    y1 = y0 if wire.group(5) == "*" else float(wire.group(5))
                    if x0 == x1:
                        found.setdefault(net, {}).setdefault(x0, []).append((min(y0, y1), max(y0, y1)))
    if units is None or die_height is None:
        sys.exit(f"FAIL feed_points: no UNITS or DIEAREA in {def_path}")

    # A strap is drawn in pieces between the partitions; keep those whose pieces join up over
    # the die's whole height
    whole = {}
    for net, columns in found.items():
        for x, pieces in columns.items():
            reach = 0.0
            for low, high in sorted(pieces):
                if low > reach:
                    break
                reach = max(reach, high)
            if reach >= die_height:
                whole.setdefault(net, []).append((x, 0.0, die_height))
    return units, whole


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--inset", type=float, default=5.0, help="distance of each point from the strap's end, um")
    parser.add_argument("--check", metavar="TOML", help="compare with the sources of this configuration")
    args = parser.parse_args()

    units, found = straps(args.def_path, args.layer)
    for net in args.nets:
        if not found.get(net):
            sys.exit(f"FAIL feed_points: no full-height {args.layer} strap of {net} in {args.def_path}")
    if args.check:
        with open(args.check, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
        status = 0
        for net in args.nets:
            wanted = sorted((args.layer, round(x / units, 2), round(y, 2)) for x, low, high in found[net]
                            for y in (low / units + args.inset, high / units - args.inset))
            given = sorted((layer, round(x, 2), round(y, 2)) for layer, x, y in sources.get(net, []))
            if wanted != given:
                missing = len(set(wanted) - set(given))
                extra = len(set(given) - set(wanted))
                print(f"FAIL feed_points: {net} in {args.check} has {len(given)} points, the layout's straps give "
                      f"{len(wanted)} ({missing} missing, {extra} not on a strap end)")
                status = 1
            else:
                print(f"PASS feed_points: {net} fed at both ends of its {len(found[net])} straps ({len(given)} points)")
        sys.exit(status)
    for net in args.nets:
        print(f"sources.{net} = [")
        for x, low, high in sorted(found[net]):
            ends = [f'["{args.layer}", {x / units:.2f}, {y:.2f}]' for y in (low / units + args.inset, high / units - args.inset)]
            print("  " + ", ".join(ends) + ",")
        print("]")


if __name__ == "__main__":
    main()
