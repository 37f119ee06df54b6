import os
import re
import sys

build = os.environ["BUILD_DIR"]
folder = os.path.join(build, "views_check")
out = os.environ.get("CHECK_OUT", folder)
corners = os.environ.get("CHECK_CORNERS", "slow fast").split()
tolerance = float(os.environ.get("CHECK_TOLERANCE_PS", "5"))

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
    ("scan_in", ("scan_in",)),
    ("scan_out", ("scan_out",)),
]
# scan_en has ten cycles in the flat form of the constraints and one in the wrapper;
# the supplies are no timed ports
skipped = {"scan_en", "VDD", "VSS"}
unbounded = 1e6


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


def read(path, tag):
    ports = {}
    if not os.path.exists(path):
        sys.exit("views compare: %s is missing" % path)
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) < 3 or words[1] in skipped:
                continue
            if words[0] == "slack_" + tag:
                entry = ports.setdefault(words[1], {})
                entry["direction"] = words[2]
                entry["setup"] = float(words[3])
                entry["hold"] = float(words[4])
            elif words[0] in ("arrival_max_" + tag, "arrival_min_" + tag):
                ports.setdefault(words[1], {})[words[0][:11]] = float(words[2])
    if not ports:
        sys.exit("views compare: %s has no %s timing" % (path, tag))
    return ports



def compare(tag, failures):
    rows = []
    for corner in corners:
        flat = read(os.path.join(folder, "flat_%s.txt" % corner), tag)
        model = read(os.path.join(out, "model_%s.txt" % corner), tag)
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
            for key in ("setup", "hold", "arrival_max", "arrival_min"):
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
                worst = min if key in ("setup", "hold") else (max if key == "arrival_max" else min)
                flat_worst = worst(a for a, _, _ in pairs)
                model_worst = worst(b for _, b, _ in pairs)
                difference, port = max((b - a, port) for a, b, port in pairs)
                smallest = min(b - a for a, b, _ in pairs)
                if max(abs(difference), abs(smallest)) > tolerance:
                    failures.append("%s: %s %s differs by %.1f to %.1f ps (%s)" % (corner, label, key, smallest, difference, port))
                row += ["%.1f" % flat_worst, "%.1f" % model_worst, "%.1f..%.1f" % (smallest, difference)]
            rows.append(row)
        left = sorted(set(flat) - known - skipped)
        if left:
            failures.append("%s: ports in no group: %s" % (corner, left[:10]))
    return rows


def table(rows):
    header = ["corner", "ports", "n", "setup flat", "model", "diff", "hold flat", "model", "diff",
              "clk-out max flat", "model", "diff", "clk-out min flat", "model", "diff"]
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    return "\n".join("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)) for row in [header] + rows)


# The models carry no OCV, so they are held to flat timing without derates. The table
# with the constraints' derates shows what a top that derates the instance will see.
failures = []
plain = table(compare("plain", failures))
ignored = []
derated = table(compare("derated", ignored))
text = "Without derates (checked, within %.1f ps):\n%s\n\nWith the constraints' 5%% derates on both (not checked):\n%s\n" % (tolerance, plain, derated)
text += "\nWorst slacks and arrivals of each group in ps, at the specification's budgets. The diff is the model\n"
text += "less flat timing, from the lowest to the highest over the group's ports.\n"
text += "Not compared: scan_en (ten cycles in the flat constraints, one in the wrapper).\n"
text += "Outputs tied to a constant in the netlist view, without clock-to-output arcs: %s\n" % (
    ", ".join(sorted(tied)) if tied else "none")
print(text)
with open(os.path.join(out, "compare.txt"), "w") as file:
    file.write(text)

for failure in failures:
    print("FAIL  compare: " + failure)
if failures:
    sys.exit(1)
print("views compare: every port within %.1f ps of flat timing" % tolerance)
