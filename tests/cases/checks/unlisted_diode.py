# Deliberate bad input: a copy of a placed netlist with one antenna diode, not named as a spare, on the D input net
# of a functional flop, which equivalence lets off as a cell that only loads a net
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
flop = re.search(r"\bsg13g2_sdfrbpq_\d+\s+(?!spare_)(\S+)\s*\([^;]*?\.D\(([^()]+)\)", text)
if not flop:
    sys.exit(f"unlisted_diode: no functional flop in {source}")
net = flop.group(2).strip()
end = text.index("endmodule")
open(target, "w").write(text[:end] + f" sg13g2_antennanp unlisted_diode (.A({net} ));\n" + text[end:])
print(f"unlisted_diode: unlisted_diode on {net}, the D input of {flop.group(1)}")
