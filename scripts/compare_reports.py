#!/usr/bin/env python3
"""Figures of two sign-off reports side by side, as a table for a run record"""
import argparse
import json
import sys

from clock_table import simple_table

# Figure, label, unit, scale
FIGURES = [
    ("setup_slack_{mode}_{corner}_ns", "Setup slack, {mode}, {corner}", "ns", 1.0),
    ("hold_slack_{mode}_{corner}_ns", "Hold slack, {mode}, {corner}", "ns", 1.0),
    ("clock_skew_ns", "Clock skew at the top's registers", "ns", 1.0),
    ("clock_latency_ns", "Clock latency, slow", "ns", 1.0),
    ("port_skew_ns", "Port skew", "ns", 1.0),
    ("clock_slew_ps", "Clock slew at register pins, typical", "ps", 1.0),
    ("wire_length_um", "Wire length", "um", 1.0),
    ("vias", "Vias", "", 1.0),
    ("cell_area_um2", "Cell area", "um²", 1.0),
    ("placed_cells", "Placed cells", "", 1.0),
    ("power_mw", "Power on the workload", "mW", 1.0),
    ("ir_drop_pct", "Static drop, worst rail", "%", 1.0),
    ("drc_violations", "DRC violations", "", 1.0),
]
MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def rows(before, after):
    for figure, label, unit, scale in FIGURES:
        names = [(figure.format(mode=mode, corner=corner), label.format(mode=mode, corner=corner.split("_")[0]))
                 for mode in MODES for corner in CORNERS] if "{mode}" in figure else [(figure, label)]
        for name, text in names:
            yield name, text, unit, before.get(name), after.get(name)


def shown(value):
    if value is None:
        return "n/a"
    if abs(value) >= 1000:
        return f"{value:,.0f}"
    return f"{value:.3f}".rstrip("0").rstrip(".") if value != int(value) else f"{value:.0f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="report.json of the earlier run")
    parser.add_argument("after", help="report.json of the later run")
    parser.add_argument("--names", nargs=2, default=["before", "after"], metavar=("BEFORE", "AFTER"))
    arguments = parser.parse_args()

    try:
        before = json.load(open(arguments.before))["figures"]
        after = json.load(open(arguments.after))["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL compare_reports: {error}")
        return 1

    table = [("Figure", arguments.names[0], arguments.names[1], "Change")]
    missing = []
    for name, text, unit, old, new in rows(before, after):
        if old is None or new is None:
            missing.append(name)
        change = "" if old is None or new is None else shown(0.0 if abs(new - old) < 0.0005 else new - old)
        label = f"{text} ({unit})" if unit else text
        table.append((label, shown(old), shown(new), change))
    print("\n".join(simple_table(table)))
    if missing:
        print(f"\ncompare_reports: no figure {', '.join(missing)} in one of the reports", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
