#!/usr/bin/env python3
"""Items of an antenna deck's report database by rule, with the worst cumulative ratio."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

# The deck's last rule: a report without it comes from a run that did not end
LAST_RULE = "Ant.i"
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the deck's .lyrdb")
    arguments = parser.parse_args()

    try:
        root = ElementTree.parse(arguments.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL antenna_report: no report to read ({error})")
        return 1
    categories = root.find("categories")
    rules = [category.findtext("name") for category in categories.iter("category")] if categories is not None else []
    if LAST_RULE not in rules:
        print(f"FAIL antenna_report: {arguments.report} has {len(rules)} rules and not {LAST_RULE}, so the deck did not end")
        return 1

    items = defaultdict(list)
    found = root.find("items")
    for item in found if found is not None else []:
        rule = (item.findtext("category") or "").strip("'")
        ratios = []
        place = ""
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match and (match.group(1).startswith("sum_") or match.group(1) == "m1_ratio"):
                ratios.append(float(match.group(2)))
            elif text.startswith("polygon: (") and not place:
                place = text.split("(")[1].split(";")[0]
        items[rule].append((max(ratios, default=0.0), item.findtext("cell"), place))

    print(f"antenna_report: {arguments.report}, top {root.findtext('top-cell')}, {len(rules)} rules")
    worst = None
    for rule in sorted(items):
        ratio, cell, place = max(items[rule])
        print(f"  {rule}: {len(items[rule])} items, worst ratio {ratio:.1f} in {cell} at ({place})")
        if worst is None or ratio > worst[0]:
            worst = (ratio, rule, cell, place)
    count = sum(len(found) for found in items.values())
    if count:
        ratio, rule, cell, place = worst
        print(f"FAIL antenna_report: {count} items in {len(items)} rules, worst ratio {ratio:.1f} ({rule} in {cell} at ({place}))")
        return 1
    print(f"PASS antenna_report: no item in any of the {len(rules)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
