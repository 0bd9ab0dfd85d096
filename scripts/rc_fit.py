#!/usr/bin/env python3
"""Capacitance per routing layer fitted to an extracted SPEF of a routed DEF, printed as the
set_layer_rc lines of flow/layer_rc.tcl."""
import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
# The platform's resistances, kept as they are
RESISTANCE = {"Metal2": "2.53519E-03", "Metal3": "1.54329E-03", "Metal4": "6.31424E-04", "Metal5": "6.84051E-04"}


def net_capacitances(spef_path):
    names = {}
    capacitances = {}
    unit = None
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2]]
            elif re.match(r"\*\d+ \S+$", line.strip()):
                key, name = line.split()
                names[key] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                key, value = line.split()[1:3]
                capacitances[names.get(key, key).replace("\\", "")] = float(value)
    if unit is None or not capacitances:
        sys.exit(f"FAIL rc_fit: no C_UNIT or no D_NET in {spef_path}")
    return {name: value * unit for name, value in capacitances.items()}


def net_lengths(def_path):
    lengths = {}
    units = None
    net = None
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS"):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1).replace("\\", "")
                    lengths[net] = dict.fromkeys(LAYERS, 0.0)
                    continue
                wire = re.search(r"(?:ROUTED|NEW) (Metal\d) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if wire and net and wire.group(1) in LAYERS:
                    x0, y0 = int(wire.group(2)), int(wire.group(3))
                    x1 = x0 if wire.group(4) == "*" else int(wire.group(4))
                    y1 = y0 if wire.group(5) == "*" else int(wire.group(5))
                    lengths[net][wire.group(1)] += (abs(x1 - x0) + abs(y1 - y0)) / units
    if units is None or not lengths:
        sys.exit(f"FAIL rc_fit: no UNITS or no routed NETS in {def_path}")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef", help="extraction at nominal capacitance")
    parser.add_argument("def_path")
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest net fitted, um")
    args = parser.parse_args()

    capacitances = net_capacitances(args.spef)
    lengths = net_lengths(args.def_path)
    nets = [name for name, by_layer in lengths.items()
            if name in capacitances and sum(by_layer.values()) > args.min_length]
    matrix = np.array([[lengths[name][layer] for layer in LAYERS] for name in nets])
    totals = np.array([capacitances[name] for name in nets])
    fitted, *_ = np.linalg.lstsq(matrix, totals, rcond=None)
    error = np.median(np.abs(matrix @ fitted - totals) / totals)
    print(f"# {len(nets)} nets, median error {100 * error:.1f}%")
    for layer, value in zip(LAYERS, fitted):
        if value <= 0:
            sys.exit(f"FAIL rc_fit: {layer} fitted to {value:.3e} pF/um")
        print(f"set_layer_rc -layer {layer} -resistance {RESISTANCE[layer]} -capacitance {value:.3E}")


if __name__ == "__main__":
    main()
