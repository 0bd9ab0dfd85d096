# Deliberate bad input: the top's floorplan DEF with u_partition1 moved 40 um north, which widens its channel to u_partition0 and overlaps u_partition2
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
units = int(re.search(r"\bUNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))


def move(match):
    return f"{match.group(1)}{int(match.group(2)) + 40 * units} )"


text, count = re.subn(r"(-\s+u_partition1\s+slc_partition\s[^;]*?\(\s*-?\d+\s+)(-?\d+)\s*\)", move, text)
if count != 1:
    sys.exit(f"moved_partition: u_partition1 not found in {source}")
open(target, "w").write(text)
