# Deliberate bad input: a resolved hand-off SDC with its reference pins dropped, so that its port
# delays count from the ideal clock instead of the clock at the block's registers
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
text, dropped = re.subn(r" -reference_pin \[get_pins \{[^}]*\}\]", "", text)
if dropped == 0:
    sys.exit(f"unreferenced_sdc: no reference pin in {source}")
open(target, "w").write(text)
