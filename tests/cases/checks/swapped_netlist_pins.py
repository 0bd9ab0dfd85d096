# Deliberate bad input: a hand-off netlist whose first 2:1 mux has its two data inputs swapped
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
mux = re.search(r"(sg13g2_mux2_\d\s+\S+\s*\(\.A0\()([^()]*)(\),\s*\.A1\()([^()]*)(\))", text)
if mux is None:
    sys.exit(f"swapped_netlist_pins: no 2:1 mux with A0 and A1 in {source}")
swapped = mux.group(1) + mux.group(4) + mux.group(3) + mux.group(2) + mux.group(5)
open(target, "w").write(text[:mux.start()] + swapped + text[mux.end():])
print(f"swapped_netlist_pins: {mux.group(1).split('(')[0].strip()} A0 on {mux.group(4).strip()}, A1 on {mux.group(2).strip()}")
