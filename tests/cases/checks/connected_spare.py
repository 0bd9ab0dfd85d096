# Deliberate bad input: a copy of a placed netlist whose spare_00_inv_0 reads the D input net of a functional flop.
# Where the netlist has no spares, that inverter is added, unlisted.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
flop = re.search(r"\bsg13g2_sdfrbpq_\d+\s+(?!spare_)(\S+)\s*\([^;]*?\.D\(([^()]+)\)", text)
if not flop:
    sys.exit(f"connected_spare: no functional flop in {source}")
net = flop.group(2).strip()
spare = re.search(r"(\bsg13g2_inv_2\s+spare_00_inv_0\s*\(\s*\.A\()(spare_00_low)(\))", text)
if spare:
    text = text[:spare.start(2)] + net + text[spare.end(2):]
else:
    end = text.index("endmodule")
    text = text[:end] + f" sg13g2_inv_2 spare_00_inv_0 (.A({net} ));\n" + text[end:]
open(target, "w").write(text)
print(f"connected_spare: spare_00_inv_0 reads {net}, the D input of {flop.group(1)}{'' if spare else ', unlisted'}")
