#!/usr/bin/env python3
"""Hold endpoints under 30 ps at global route or once extracted, by class, and setup at SS.

Reads the views that scripts/hold_views.tcl writes into HOLD_DIR (BUILD_DIR/hold by default)
and writes hold_table.csv there (every endpoint) and prints a summary by class in reStructuredText.
"""
import collections
import csv
import json
import os
import statistics
import sys

build = os.environ.get("BUILD_DIR", "build/meshlet_binner")
folder = os.environ.get("HOLD_DIR", os.path.join(build, "hold"))
limit = 30.0
reported = 80.0
setup_endpoints = 1000
ports = ("record_", "survivor_", "payload_", "replay_", "rst_n", "scan_en")


def checks(name):
    path = os.path.join(folder, name + ".json")
    if not os.path.exists(path):
        sys.exit(f"hold table: FAIL {path} is missing")
    found = {}
    for check in json.load(open(path))["checks"]:
        capture = check["target_clock_path"]
        if not capture:
            sys.exit(f"hold table: FAIL {check['endpoint']} has no capture clock path in {path}")
        found[check["endpoint"]] = {
            "start": check["startpoint"],
            "slack": check["slack"] * 1e12,
            "capture": capture[-1]["arrival"] * 1e12,
        }
    if not found:
        sys.exit(f"hold table: FAIL no timing check in {path}")
    return found


def mean(view, corner):
    path = os.path.join(folder, view + "_arrival.txt")
    if not os.path.exists(path):
        sys.exit(f"hold table: FAIL {path} is missing")
    words = open(path).readline().split()
    means = dict(zip(words[1::2], words[2::2]))
    key = corner if corner in means else "default"
    if key not in means:
        sys.exit(f"hold table: FAIL no mean arrival for {corner} in {path}")
    return float(means[key]) * 1e12


def kind(endpoint, start):
    if start.startswith("scan_in"):
        return "scan input"
    if start.startswith(ports) and "/" not in start:
        return "input port"
    return "scan link" if endpoint.endswith("/SI") else "register"


corners = ("slow", "fast")
route = {corner: checks("route_" + corner) for corner in corners}
extracted = {corner: checks(corner) for corner in corners}
means = {corner: mean(corner, corner) for corner in corners}

endpoints = set()
for corner in corners:
    for view in (route[corner], extracted[corner]):
        endpoints |= {end for end, found in view.items() if found["slack"] < limit}

rows = []
for end in sorted(endpoints):
    start = next(view[end]["start"] for corner in corners for view in (extracted[corner], route[corner]) if end in view)
    row = {"endpoint": end, "startpoint": start, "class": kind(end, start)}
    for corner in corners:
        at_route = route[corner].get(end)
        at_signoff = extracted[corner].get(end)
        row[f"{corner}_route"] = at_route["slack"] if at_route else None
        row[f"{corner}_extracted"] = at_signoff["slack"] if at_signoff else None
        row[f"{corner}_capture_after_mean"] = at_signoff["capture"] - means[corner] if at_signoff else None
    rows.append(row)

with open(os.path.join(folder, "hold_table.csv"), "w", newline="") as file:
    writer = csv.DictWriter(file, fieldnames=list(rows[0].keys()))
    writer.writeheader()
    for row in rows:
        writer.writerow({key: (f"{value:.1f}" if isinstance(value, float) else ("" if value is None else value)) for key, value in row.items()})


def worst(values):
    values = [value for value in values if value is not None]
    return f"{min(values):.1f}" if values else f"> {reported:.0f}"


def spread(values):
    values = [value for value in values if value is not None]
    return f"{min(values):.1f} to {max(values):.1f}" if values else "none"


def quantile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def differences(values):
    if not values:
        return ["none"] * 3
    return [f"{statistics.median(values):.1f}", f"{quantile(values, 0.95):.1f}", f"{max(values):.1f}"]


print(f"{len(rows)} endpoints under {limit:.0f} ps in a view; mean arrival {means['slow']:.1f} ps at SS, {means['fast']:.1f} ps at FF (extracted)")
print()
print(".. list-table::")
print("   :header-rows: 1")
print()
header = ["Class", "Corner", "Endpoints", "Worst at global route", "Worst extracted",
          "Global route less extracted, median", "95th percentile", "Largest", "Capture after mean"]
print("   * - " + "\n     - ".join(header))
groups = collections.defaultdict(list)
for row in rows:
    groups[row["class"]].append(row)
for name in ("input port", "scan input", "register", "scan link"):
    for corner in corners:
        group = [row for row in groups.get(name, []) if row[f"{corner}_route"] is not None or row[f"{corner}_extracted"] is not None]
        offsets = [row[f"{corner}_route"] - row[f"{corner}_extracted"] for row in group
                   if row[f"{corner}_route"] is not None and row[f"{corner}_extracted"] is not None]
        cells = [name, dict(slow="SS", fast="FF")[corner], str(len(group)),
                 worst(row[f"{corner}_route"] for row in group), worst(row[f"{corner}_extracted"] for row in group),
                 *differences(offsets), spread(row[f"{corner}_capture_after_mean"] for row in group)]
        print("   * - " + "\n     - ".join(cells))

# setup at SS: the worst endpoint and the worst thousand extracted endpoints
setup_route = checks("route_slow_setup")
setup_extracted = checks("slow_setup")
ranked = sorted(setup_extracted, key=lambda end: setup_extracted[end]["slack"])[:setup_endpoints]
if len(ranked) < setup_endpoints:
    sys.exit(f"hold table: FAIL {len(ranked)} setup endpoints in slow_setup.json, {setup_endpoints} needed")
missing = [end for end in ranked if end not in setup_route]
if missing:
    sys.exit(f"hold table: FAIL {len(missing)} of the {setup_endpoints} worst extracted setup endpoints are not in route_slow_setup.json")
offsets = [setup_route[end]["slack"] - setup_extracted[end]["slack"] for end in ranked]
worst_route = min(found["slack"] for found in setup_route.values())
worst_extracted = setup_extracted[ranked[0]]["slack"]
print()
print(f"setup at SS: worst {worst_route:.1f} ps at global route, {worst_extracted:.1f} ps extracted "
      f"(global route less extracted {worst_route - worst_extracted:.1f} ps); over the {setup_endpoints} worst "
      f"extracted endpoints global route less extracted is {statistics.median(offsets):.1f} ps at the median, "
      f"{quantile(offsets, 0.05):.1f} to {quantile(offsets, 0.95):.1f} ps (5th to 95th percentile)")
