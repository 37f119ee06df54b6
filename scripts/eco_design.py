#!/usr/bin/env python3
"""Point the design file of a patched source copy at the copy itself.

usage: eco_design.py COPY

The patch applies to a copy of rtl/, tb/, tests/ and design.json in the build folder.
Sign-off and the bench run from the repository's root, so the copy's design file
names its sources, bench and cases by their path from there. A second design file,
design_1_0.json, holds the patched RTL with the release 1.0 bench and cases of the
repository, so that every release 1.0 run can be repeated on the patched RTL.
"""

import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
design = json.loads((copy / "design.json").read_text())
release_1_0 = json.loads(Path("design.json").read_text())
release_1_0["files"] = [str(copy / name) for name in design["files"]]
(copy / "design_1_0.json").write_text(json.dumps(release_1_0, indent=2) + "\n")
design["files"] = [str(copy / name) for name in design["files"]]
bench = design["bench"]
bench["files"] = [str(copy / name) for name in bench["files"]]
bench["data"] = [str(copy / name) for name in bench["data"]]
bench["plusargs"] = [f"{run} +cases={copy}/tests/cases" for run in bench["plusargs"]]
(copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")
