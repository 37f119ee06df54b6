#!/usr/bin/env python3
"""Largest difference of each timing arc between the release 1.0 and 1.1 timing models.

usage: eco1_lib_diff.py RELEASE_1_0_VIEWS RELEASE_1_1_VIEWS

Both folders hold the Liberty views that make views writes. For each view, each arc
type (setup, hold, clock-to-output, clock tree path) and each port group, the script
prints the largest difference in ps, release 1.1 less release 1.0, over every table
entry. A view or arc that is in one release and not the other fails the script.
"""

import re
import sys
from pathlib import Path

GROUPS = ("record", "survivor", "payload", "replay", "error_flags", "rst_n", "scan", "clk")
VIEWS = ("slow", "fast", "slow_early", "fast_early")


def arcs(path):
    text = path.read_text()
    found = {}
    for pin_match in re.finditer(r"\bpin\(\"([^\"]+)\"\) \{", text):
        pin = pin_match.group(1)
        end = text.find("pin(\"", pin_match.end())
        body = text[pin_match.end():end if end > 0 else len(text)]
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type : (\w+);", timing.group(1)).group(1)
            values = [float(value) for row in re.findall(r"values\(\"([^)]*)\"\)", timing.group(1))
                      for value in row.replace('"', "").split(",")]
            found.setdefault((pin, kind), []).extend(values)
    return found


def group(pin):
    for name in GROUPS:
        if pin.startswith(name):
            return name
    return pin


def main():
    old_dir, new_dir = Path(sys.argv[1]), Path(sys.argv[2])
    status = 0
    for view in VIEWS:
        name = f"meshlet_binner_{view}.lib"
        old, new = arcs(old_dir / name), arcs(new_dir / name)
        if set(old) != set(new):
            print(f"FAIL {view}: arcs differ: {sorted(set(old) ^ set(new))[:5]}")
            status = 1
            continue
        worst = {}
        for key in old:
            if len(old[key]) != len(new[key]):
                print(f"FAIL {view}: table sizes differ on {key}")
                status = 1
                continue
            change = max((b - a for a, b in zip(old[key], new[key])), key=abs, default=0.0)
            slot = (group(key[0]), key[1])
            if abs(change) >= abs(worst.get(slot, 0.0)):
                worst[slot] = change
        for (pins, kind), change in sorted(worst.items()):
            print(f"{view:11s} {pins:12s} {kind:22s} {change:+7.1f} ps")
    sys.exit(status)


if __name__ == "__main__":
    main()
