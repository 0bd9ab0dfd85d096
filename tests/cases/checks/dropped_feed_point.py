#!/usr/bin/env python3
"""Copy a sign-off configuration with the first VDD feed point left out, a bad input for the
feed-point check."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r'(sources\.VDD = \[\s*)\["TopMetal1", [0-9.]+, [0-9.]+\], ', text)
if not match:
    sys.exit(f"no VDD feed point found in {source}")
open(target, "w").write(text[:match.start()] + match.group(1) + text[match.end():])
