#!/usr/bin/env python3
"""Line and branch coverage of the RTL over the simulator's coverage files of several runs."""

import argparse
import glob
import os
import re

POINT = re.compile(r"^C '(.*)' (\d+)$")


def read_points(path, rtl, points):
    with open(path) as data:
        for number, text in enumerate(data, 1):
            text = text.rstrip("\n")
            if number == 1 and text.startswith("# SystemC::Coverage"):
                continue
            match = POINT.match(text)
            if not match:
                raise SystemExit(f"{path}:{number}: unreadable line: {text[:80]}")
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
            source = os.path.realpath(fields["f"])
            if not source.startswith(rtl + os.sep):
                continue
            kind = fields["page"].split("/")[0]
            span = set()
            for part in fields.get("S", fields["l"]).split(","):
                ends = [int(value) for value in part.split("-")]
                span.update(range(ends[0], ends[-1] + 1))
            key = (os.path.relpath(source, rtl), kind, int(fields["l"]), int(fields.get("n", 0)), fields.get("o", ""), fields.get("h", ""))
            entry = points.setdefault(key, [span, 0])
            entry[1] += int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="RTL folder whose files are counted")
    parser.add_argument("data", nargs="+", help="coverage files, or folders holding *.dat")
    args = parser.parse_args()
    rtl = os.path.realpath(args.rtl)

    files = []
    for item in args.data:
        files += sorted(glob.glob(os.path.join(item, "*.dat"))) if os.path.isdir(item) else [item]
    if not files:
        raise SystemExit("rtl_coverage: no coverage files")
    points = {}
    for path in files:
        read_points(path, rtl, points)
    if not points:
        raise SystemExit(f"rtl_coverage: no point in {args.rtl}")

    # Lines: every source line that a line point spans, covered when one of them ran
    lines = {}
    for (source, kind, _, _, _, instance), (span, count) in points.items():
        if kind == "v_line":
            for line in span:
                lines[(source, line, instance)] = lines.get((source, line, instance), False) or count > 0
    branches = {key: count > 0 for key, (_, count) in points.items() if key[1] == "v_branch"}

    print(f"{len(files)} runs")
    for name, table in (("lines", lines), ("branches", branches)):
        covered = sum(table.values())
        print(f"{name}: {covered} of {len(table)} covered ({100.0 * covered / len(table):.3f} %)")
    for key in sorted(key for key, hit in branches.items() if not hit):
        print(f"  branch not taken: {key[0]}:{key[2]} ({key[4]}) in {key[5]}")
    for key in sorted(key for key, hit in lines.items() if not hit):
        print(f"  line not run: {key[0]}:{key[1]} in {key[2]}")


if __name__ == "__main__":
    main()
