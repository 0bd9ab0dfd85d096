# Deliberate bad input: a copy of a spare list whose first flop is renamed to one that no netlist holds, so that
# the real flop is in no chain and not listed, and a listed spare is missing. With no list ("none"), that row alone.
import sys

source, target = sys.argv[1:3]
made_up = "spare_99_flop_0\tsg13g2_sdfrbpq_1\t0.000\t0.000\tR0"
if source == "none":
    lines = ["# Spare cells", made_up]
else:
    lines = open(source).read().splitlines()
    flops = [index for index, line in enumerate(lines) if not line.startswith("#") and "\tsg13g2_sdf" in line]
    if not flops:
        sys.exit(f"unlisted_spare: no spare flop in {source}")
    print(f"unlisted_spare: {lines[flops[0]].split()[0]} listed as spare_99_flop_0")
    lines[flops[0]] = made_up
open(target, "w").write("\n".join(lines) + "\n")
