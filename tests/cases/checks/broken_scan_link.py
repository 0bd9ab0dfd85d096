# Deliberate bad input: a copy of a netlist whose 1000th chain link in file order (spare ties aside) is tied low, which cuts one chain in two
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
links = [match for match in re.finditer(r"\.SCD\(([^()]*)\)", text)
         if "scan_in" not in match.group(1) and not match.group(1).strip().startswith("spare_")]
if len(links) < 1000:
    sys.exit(f"broken_scan_link: only {len(links)} chain links in {source}")
cut = links[999]
open(target, "w").write(text[:cut.start()] + ".SCD(1'b0)" + text[cut.end():])
print(f"broken_scan_link: cut the link from {cut.group(1).strip()}")
