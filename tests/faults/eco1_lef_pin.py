#!/usr/bin/env python3
# deliberate test bug: the first pin shape of the release 1.1 LEF moves by one track,
# which the LEF comparison with release 1.0 must refuse.

import re
from pathlib import Path

path = Path("build/meshlet_binner_eco1/views/meshlet_binner.lef")
text = path.read_text()
match = re.search(r"PIN \S+.*?RECT\s+([0-9.]+)", text, re.S)
moved = f"{float(match.group(1)) + 0.144:.3f}"
path.write_text(text[:match.start(1)] + moved + text[match.end(1):])
