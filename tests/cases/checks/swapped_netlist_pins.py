# Deliberate bad input: a hand-off netlist whose first 2:1 mux with two different data inputs has
# them swapped (a spare mux has both on its tie net, where a swap changes nothing)
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pattern = re.compile(r"(sg13g2_mux2_\d\s+\S+\s*\(\.A0\()([^()]*)(\),\s*\.A1\()([^()]*)(\))")
mux = next((match for match in pattern.finditer(text) if match.group(2).strip() != match.group(4).strip()), None)
if mux is None:
    sys.exit(f"swapped_netlist_pins: no 2:1 mux with different nets on A0 and A1 in {source}")
swapped = mux.group(1) + mux.group(4) + mux.group(3) + mux.group(2) + mux.group(5)
open(target, "w").write(text[:mux.start()] + swapped + text[mux.end():])
print(f"swapped_netlist_pins: {mux.group(1).split('(')[0].strip()} A0 on {mux.group(4).strip()}, A1 on {mux.group(2).strip()}")
