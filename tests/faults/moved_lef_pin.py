#!/usr/bin/env python3
# deliberate test bug: the clk pin of the LEF moves up by one M4 track, which the
# comparison with the release 1.0 table must refuse.

import os
import re
from pathlib import Path

source = Path(os.environ.get("FAULT_IN", "build/meshlet_binner/views/meshlet_binner.lef"))
target = Path(os.environ.get("FAULT_OUT", source))
text = source.read_text()
match = re.search(r"PIN clk\n.*?RECT\s+(\S+) (\S+) (\S+) (\S+)", text, re.S)
low, high = (f"{float(match.group(index)) + 0.192:.3f}" for index in (2, 4))
moved = text[:match.start(2)] + low + " " + match.group(3) + " " + high + text[match.end(4):]
target.write_text(moved)
print(f"lef fault: clk moved from y {match.group(2)} to {low}")
