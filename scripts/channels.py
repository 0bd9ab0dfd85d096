#!/usr/bin/env python3
"""Channels between the partitions of the top's floorplan, and no two partitions overlapping"""
import argparse
import re
import sys


def lef_size(path, master):
    text = open(path).read()
    macro = re.search(rf"\bMACRO\s+{re.escape(master)}\b(.*?)\bEND\s+{re.escape(master)}\b", text, flags=re.S)
    if not macro:
        return None
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    return (float(size.group(1)), float(size.group(2))) if size else None


def def_placements(path, master):
    text = open(path).read()
    units = float(re.search(r"\bUNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND\s+COMPONENTS", text, flags=re.S).group(1)
    found = {}
    for name, cell, body in re.findall(r"-\s+(\S+)\s+(\S+)([^;]*);", section):
        if cell != master:
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", body)
        found[name] = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None
    return found


def between(others, low, high, axis):
    """Whether a partition lies in the channel between low and high along axis (0 x, 1 y)"""
    side = 1 - axis
    start, end = max(low[side], high[side]), min(low[side + 2], high[side + 2])
    return any(box[axis] < high[axis] and box[axis + 2] > low[axis + 2]
               and min(box[side + 2], end) > max(box[side], start) for box in others)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--master", default="slc_partition")
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--max-channel", type=float, required=True, help="um")
    arguments = parser.parse_args()

    size = lef_size(arguments.lef, arguments.master)
    placements = def_placements(arguments.def_file, arguments.master)
    failures = []
    if size is None:
        failures.append(f"no size of {arguments.master} in {arguments.lef}")
    if len(placements) != arguments.count:
        failures.append(f"{len(placements)} instances of {arguments.master}, {arguments.count} expected")
    unplaced = [name for name, place in placements.items() if place is None]
    if unplaced:
        failures.append(f"unplaced: {', '.join(unplaced)}")
    if failures:
        for failure in failures:
            print(f"FAIL channels: {failure}")
        return 1

    # Outlines, where a quarter turn swaps width and height
    boxes = {}
    width, height = size
    for name, (x, y, orient) in sorted(placements.items()):
        w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes[name] = (x, y, x + w, y + h)
        print(f"{name}: {x:.2f} {y:.2f} to {x + w:.2f} {y + h:.2f} um, {orient}")

    names = sorted(boxes)
    channels = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            across_x = min(a[2], b[2]) - max(a[0], b[0])
            across_y = min(a[3], b[3]) - max(a[1], b[1])
            if across_x > 0 and across_y > 0:
                failures.append(f"{first} and {second} overlap by {across_x:.2f} x {across_y:.2f} um")
            elif across_x > 0:
                channels.append((-across_y, first, second, "north-south"))
            elif across_y > 0:
                channels.append((-across_x, first, second, "east-west"))

    # A pair with a third partition between them shares no channel and is skipped
    for gap, first, second, direction in sorted(channels, key=lambda channel: channel[1:]):
        axis = 1 if direction == "north-south" else 0
        low, high = sorted([boxes[first], boxes[second]], key=lambda box: box[axis])
        others = [boxes[n] for n in names if n not in (first, second)]
        if between(others, low, high, axis):
            continue
        state = "PASS" if gap <= arguments.max_channel else "FAIL"
        print(f"{state} channel {first} to {second}: {gap:.2f} um {direction}, limit {arguments.max_channel:.2f} um")
        if state == "FAIL":
            failures.append(f"channel {first} to {second} {gap:.2f} um")

    for failure in failures:
        if "overlap" in failure:
            print(f"FAIL overlap: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} channels: {len(boxes)} partitions, {len(failures)} faults, limit {arguments.max_channel:.2f} um")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
