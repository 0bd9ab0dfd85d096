# Deliberate bad input: a netlist whose first hold buffer is a delay cell, which the approved list removes
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
text, count = re.subn(r"^(\s*)sg13g2_buf_2(\s+\S*hold\d+\s*\()", r"\1sg13g2_dlygate4sd3_1\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"delay_cell_hold: no hold buffer sg13g2_buf_2 in {source}")
open(target, "w").write(text)
