import os
import re
import sys

build = os.environ["BUILD_DIR"]
folder = os.path.join(build, "views_check")
out = os.environ.get("CHECK_OUT", folder)
corners = os.environ.get("CHECK_CORNERS", "slow fast").split()

# A model may read a port at most this much better than flat timing, and at most this
# much worse, in ps of slack.
optimism_limit = 1.0
pessimism_limit = 10.0

# port groups of the specification's port table, in its order
groups = [
    ("record in", ("record_valid", "record_data")),
    ("record_ready", ("record_ready",)),
    ("survivor out", ("survivor_valid", "survivor_data")),
    ("survivor_ready", ("survivor_ready",)),
    ("payload in", ("payload_valid", "payload_data")),
    ("payload_ready", ("payload_ready",)),
    ("replay out", ("replay_valid", "replay_data")),
    ("replay_ready", ("replay_ready",)),
    ("rst_n", ("rst_n",)),
    ("error_flags", ("error_flags",)),
    ("scan_en", ("scan_en",)),
    ("scan_in", ("scan_in",)),
    ("scan_out", ("scan_out",)),
]
skipped = {"VDD", "VSS"}
unbounded = 1e6
keys = ("setup", "hold", "arrival_max", "arrival_min")


def base(port):
    return port.split("[")[0]


def tied_outputs():
    """Outputs that the netlist view drives from a tie cell: they have no arc."""
    path = os.path.join(build, "views", "meshlet_binner.v")
    if not os.path.exists(path):
        sys.exit("views compare: %s is missing" % path)
    tie_nets = set()
    assigns = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*TIE(HI|LO)\S*\s+\S+\s*\(\.(H|L)\((\S+?)\)\);", line)
            if match:
                tie_nets.add(match.group(3))
            match = re.match(r"\s*assign\s+(\S+)\s*=\s*(\S+?);", line)
            if match:
                assigns[match.group(1)] = match.group(2)
    return {port for port, net in assigns.items() if net in tie_nets}


tied = tied_outputs()


def read(path):
    ports = {}
    if not os.path.exists(path):
        sys.exit("views compare: %s is missing" % path)
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) < 3 or words[1] in skipped:
                continue
            if words[0] == "slack_derated":
                entry = ports.setdefault(words[1], {})
                entry["direction"] = words[2]
                entry["setup"] = float(words[3])
                entry["hold"] = float(words[4])
            elif words[0] in ("arrival_max_derated", "arrival_min_derated"):
                ports.setdefault(words[1], {})[words[0][:11]] = float(words[2])
    if not ports:
        sys.exit("views compare: %s has no derated timing" % path)
    return ports


def optimism(key, flat, model):
    """Slack that the model gains over flat timing: a late arrival costs setup slack,
    and an early one hold slack."""
    return flat - model if key == "arrival_max" else model - flat


def compare(corner, failures, differences):
    rows = []
    flat = read(os.path.join(folder, "flat_%s.txt" % corner))
    model = read(os.path.join(out, "model_%s.txt" % corner))
    if set(flat) != set(model):
        failures.append("%s: ports differ between flat timing and the wrapper: %s" % (corner, sorted(set(flat) ^ set(model))[:10]))
    known = set()
    for label, bases in groups:
        ports = sorted(port for port in flat if base(port) in bases and port in model)
        known.update(ports)
        if not ports:
            failures.append("%s: no port of group %s" % (corner, label))
            continue
        row = [corner, label, str(len(ports))]
        for key in keys:
            if key.startswith("arrival") and flat[ports[0]]["direction"] == "input":
                row += ["", "", ""]
                continue
            pairs = [(flat[port].get(key), model[port].get(key), port) for port in ports]
            # An output tied to a constant has an arc in neither view; any other
            # output without one fails, and so does a tied output with one.
            for a, b, port in pairs:
                if key.startswith("arrival") and port in tied and (a is not None or b is not None):
                    failures.append("%s: %s is tied to a constant but has %s" % (corner, port, key))
            pairs = [(a, b, port) for a, b, port in pairs if not (port in tied and a is None and b is None)]
            if any(a is None or b is None for a, b, _ in pairs):
                failures.append("%s: %s lacks %s on some port" % (corner, label, key))
                row += ["-", "-", "-"]
                continue
            # Unread record bits have no path in either view.
            for a, b, port in pairs:
                if (abs(a) > unbounded) != (abs(b) > unbounded):
                    failures.append("%s: %s is timed in one view only (%s)" % (corner, port, key))
            pairs = [(a, b, port) for a, b, port in pairs if abs(a) <= unbounded and abs(b) <= unbounded]
            if not pairs:
                failures.append("%s: %s has no timed %s" % (corner, label, key))
                row += ["-", "-", "-"]
                continue
            worst = min if key in ("setup", "hold", "arrival_min") else max
            gains = [(optimism(key, a, b), port) for a, b, port in pairs]
            differences += [(gain, corner, port, key) for gain, port in gains]
            low = min(gain for gain, _ in gains)
            high = max(gain for gain, _ in gains)
            row += ["%.1f" % worst(a for a, _, _ in pairs), "%.1f" % worst(b for _, b, _ in pairs), "%.1f..%.1f" % (low, high)]
        rows.append(row)
    left = sorted(set(flat) - known - skipped)
    if left:
        failures.append("%s: ports in no group: %s" % (corner, left[:10]))
    return rows


def table(rows):
    header = ["corner", "ports", "n", "setup flat", "model", "gain", "hold flat", "model", "gain",
              "clk-out max flat", "model", "gain", "clk-out min flat", "model", "gain"]
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    return "\n".join("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)) for row in [header] + rows)


failures = []
differences = []
rows = []
for corner in corners:
    rows += compare(corner, failures, differences)
for gain, corner, port, key in differences:
    if gain > optimism_limit:
        failures.append("%s: %s %s optimistic by %.1f ps" % (corner, port, key, gain))
    elif -gain > pessimism_limit:
        failures.append("%s: %s %s pessimistic by %.1f ps" % (corner, port, key, -gain))

text = "Flat timing with the constraints' derates against the models in a wrapper that derates\n"
text += "the instance's delay arcs alike. Worst slacks and arrivals of each group in ps, at the\n"
text += "specification's budgets. The gain is the slack that the model reads above flat timing,\n"
text += "from the lowest to the highest over the group's ports: at most %.1f ps optimistic\n" % optimism_limit
text += "(gain above 0) and %.1f ps pessimistic (gain below 0).\n\n" % pessimism_limit
text += table(rows) + "\n"
ranked = sorted(differences, reverse=True)
for title, chosen in (("Most optimistic", ranked[:8]), ("Most pessimistic", ranked[::-1][:8])):
    text += "\n%s ports:\n" % title
    text += "\n".join("  %-6s %-20s %-12s %+7.1f" % (corner, port, key, gain) for gain, corner, port, key in chosen) + "\n"
text += "\nOutputs tied to a constant in the netlist view, without clock-to-output arcs: %s\n" % (
    ", ".join(sorted(tied)) if tied else "none")
print(text)
with open(os.path.join(out, "compare.txt"), "w") as file:
    file.write(text)

for failure in failures[:40]:
    print("FAIL  compare: " + failure)
if len(failures) > 40:
    print("FAIL  compare: %d more" % (len(failures) - 40))
if failures:
    sys.exit(1)
print("views compare: every port within %.1f ps optimistic and %.1f ps pessimistic of flat timing" % (optimism_limit, pessimism_limit))
