#!/usr/bin/env python3
# deliberate test bug: one scan flop takes its scan input from another flop far
# away in the netlist, which breaks its chain; the scan shift check must refuse it.
import re
import sys
from pathlib import Path

source = sys.argv[1] if len(sys.argv) > 1 else "build/meshlet_binner/7_final.v"
target = sys.argv[2] if len(sys.argv) > 2 else source
text = Path(source).read_text()

flops = list(re.finditer(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
if len(flops) < 2:
    raise SystemExit("no scan flops in %s" % source)
victim = flops[len(flops) // 3]
donor = flops[2 * len(flops) // 3]
link = re.search(r"\.SI\(([^()]*)\)", victim.group(2))
output = re.search(r"\.QN\(([^()]*)\)", donor.group(2))
if not link or not output:
    raise SystemExit("scan flops without SI or QN connections in %s" % source)

start = victim.start(2) + link.start(1)
end = victim.start(2) + link.end(1)
Path(target).write_text(text[:start] + output.group(1) + text[end:])
print("%s: SI moved from %s to %s, the output of %s" % (victim.group(1), link.group(1), output.group(1), donor.group(1)))
