# Deliberate bad input: the partition's abstract with beam_data[0] one track (0.48 um) north and no Metal2 obstruction
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()


def move(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}{x1:g} {y1 + 0.48:g} {x2:g} {y2 + 0.48:g} ;"


text, moved = re.subn(r"(PIN beam_data\[0\]\n(?:.*\n)*?\s+RECT\s+)([-0-9. ]+?)\s*;", move, text, count=1)
obstruction = text.index("  OBS\n")
head, tail = text[:obstruction], text[obstruction:]
tail, dropped = re.subn(r"\n    LAYER Metal2 ;\n(?:     RECT [^\n]*\n)+", "\n", tail, count=1)
if moved != 1 or dropped != 1:
    sys.exit(f"shifted_lef_pin: beam_data[0] moved {moved} times, Metal2 obstruction dropped {dropped} times in {source}")
open(target, "w").write(head + tail)
