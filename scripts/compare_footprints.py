#!/usr/bin/env python3
"""Two LEF abstracts of one level: outline, pins, their layers and shapes must be the same."""

import argparse
import sys

from check_lef_view import read_lef

UNITS = 1000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF of the release whose outline and pins are kept")
    parser.add_argument("candidate", help="LEF of the new layout")
    args = parser.parse_args()

    faults = []
    reference = read_lef(args.reference, UNITS)
    candidate = read_lef(args.candidate, UNITS)
    if reference[0] is None or candidate[0] is None:
        print(f"FAIL compare_footprints: no macro in {args.reference if reference[0] is None else args.candidate}")
        return 1
    if reference[1] != candidate[1]:
        faults.append(f"size {candidate[1]} differs from {reference[1]} (nm)")
    reference_pins, candidate_pins = reference[2], candidate[2]
    for name in sorted(reference_pins.keys() - candidate_pins.keys()):
        faults.append(f"pin {name} missing")
    for name in sorted(candidate_pins.keys() - reference_pins.keys()):
        faults.append(f"pin {name} added")
    shapes = 0
    for name in sorted(reference_pins.keys() & candidate_pins.keys()):
        old, new = reference_pins[name], candidate_pins[name]
        for key in ("direction", "use", "shapes"):
            if old[key] != new[key]:
                faults.append(f"pin {name}: {key} differs")
        shapes += len(old["shapes"])

    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"FAIL compare_footprints: {candidate[0]}: {len(faults)} differences from {args.reference}")
        return 1
    width, height = (value / UNITS for value in reference[1])
    print(f"PASS compare_footprints: {candidate[0]}: outline {width:.2f} x {height:.2f} um, "
          f"{len(reference_pins)} pins and {shapes} pin shapes on the same layers and places")
    return 0


if __name__ == "__main__":
    sys.exit(main())
