# Deliberate bad input: a Liberty view whose clock-to-output arcs of out_data are 0.1 ns late and whose in_valid has lost its setup arc
import re
import sys

source, target = sys.argv[1:3]
SHIFT_NS = 0.1

lines = open(source).read().splitlines(keepends=True)
output = []
pin = None
in_table = False
group = None
depth = 0
shifted = 0
dropped = 0


def shift(match):
    return ",".join(f"{float(value) + SHIFT_NS:.5f}" for value in match.group(1).split(","))


for line in lines:
    found = re.match(r'\s*pin\("([^"]+)"\)', line)
    if found:
        pin = found.group(1)

    # The setup group of in_valid is held back and left out
    if group is not None:
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            if any("timing_type : setup_rising" in held for held in group):
                dropped += 1
            else:
                output.extend(group)
            group = None
        continue
    if pin == "in_valid" and re.match(r"\s*timing\(\)\s*\{", line):
        group = [line]
        depth = 1
        continue

    if pin is not None and pin.startswith("out_data[") and re.match(r"\s*cell_(rise|fall)\(", line):
        in_table = True
    if in_table:
        line = re.sub(r'"([-0-9.e,]+)"', lambda match: f'"{shift(match)}"', line)
        shifted += line.count('"') // 2
        if "}" in line:
            in_table = False
    output.append(line)

if shifted == 0 or dropped != 1:
    sys.exit(f"skewed_liberty_view: {shifted} table rows of out_data shifted and {dropped} setup arcs of in_valid dropped in {source}")
open(target, "w").write("".join(output))
