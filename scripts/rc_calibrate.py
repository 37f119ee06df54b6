#!/usr/bin/env python3
"""Wire resistance and capacitance by layer for the global-route estimate, fitted to the extraction of a routed layout."""
import os
import re
import shlex
import statistics
import subprocess
import sys

import numpy

build = os.environ.get("BUILD_DIR", "build/meshlet_binner")
work = os.environ.get("RC_WORK", os.path.join(build, "rc_calibrate"))
output = os.environ.get("RC_OUTPUT", "flow/meshlet_binner/layer_rc.tcl")
openroad = shlex.split(os.environ.get("OPENROAD", "openroad -no_init -no_splash -threads 4 -exit"))
platform_rc = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/setRC.tcl")
layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
bins = [(0, 10), (10, 30), (30, 100), (100, None)]


def fail(message):
    sys.exit(f"rc calibrate: FAIL {message}")


def session(view, folder, **settings):
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ, BUILD_DIR=build, RC_OUT=folder, RC_VIEW=view,
                       **{key: str(value) for key, value in settings.items()})
    log = os.path.join(folder, view + ".log")
    with open(log, "w") as file:
        status = subprocess.run(openroad + ["scripts/rc_calibrate.tcl"], env=environment,
                                stdout=file, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if status != 0 or "routed nets written" not in text:
        errors = re.findall(r"^(?:\[ERROR.*|Error:.*|.*rc calibrate:.*)$", text, re.M)
        fail(f"{view} session ended with status {status}: {' '.join(errors[-2:]) or 'see ' + log}")


def read_platform(path):
    values = {}
    pattern = re.compile(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)$")
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        found = pattern.match(line)
        if found:
            values[found[1]] = (float(found[2]), float(found[3]))
        elif not re.match(r"set_(layer|wire)_rc (-via V\d -resistance \S+|-(signal|clock) -resistance \S+ -capacitance \S+)$", line):
            fail(f"{path}: unparsed line: {line}")
    missing = [layer for layer in layers if layer not in values]
    if missing:
        fail(f"{path} has no value for {' '.join(missing)}")
    return values


def read_table(path, route):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    nets = {}
    width = 5 + (14 if route else 0) + 14
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        if len(words) != width or words[1] not in ("signal", "clock"):
            fail(f"{path}:{number}: unparsed line")
        numbers = [float(word) for word in words[2:4] + words[5:]]
        nets[words[0]] = {
            "class": words[1],
            "capacitance": numbers[0],
            "delay": numbers[1],
            "sink": words[4],
            "length": sum(numbers[-14:-7]),
        }
    if not nets:
        fail(f"{path} holds no net")
    return nets


def read_delays(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    delays = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("\t")
        if len(words) != 2:
            fail(f"{path}:{number}: unparsed line")
        delays[words[0]] = float(words[1])
    return delays


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of every net."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    scale = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    names = {}
    nets = {}
    section = None
    name = None
    capacitance_unit = resistance_unit = None
    headers = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT")
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "*D_NET":
            name = words[1].replace("\\", "")
            if name.startswith("*"):
                name = names[name[1:]]
            nets[name] = [float(words[2]) * capacitance_unit, 0.0]
            section = "conn"
        elif key in ("*CONN", "*CAP", "*RES"):
            section = key[1:].lower()
        elif key == "*END":
            section = None
        elif key == "*NAME_MAP" or key == "*PORTS":
            section = key
        elif key == "*C_UNIT":
            capacitance_unit = float(words[1]) * scale[words[2]]
        elif key == "*R_UNIT":
            resistance_unit = float(words[1]) * scale[words[2]]
        elif key in headers and section is None:
            pass
        elif section == "*NAME_MAP" and len(words) == 2 and key.startswith("*"):
            names[key[1:]] = words[1].replace("\\", "")
        elif section == "*PORTS" and len(words) == 2:
            pass
        elif section == "conn" and key in ("*I", "*P") and len(words) >= 3:
            pass
        elif section == "cap" and len(words) in (3, 4):
            pass
        elif section == "res" and len(words) == 4:
            nets[name][1] += float(words[3]) * resistance_unit
        else:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if not nets:
        fail(f"{path} holds no net")
    return nets


def predicted_capacitance(name, values):
    return sum(values[layer][1] * basis[name][layer][0] for layer in layers)


def predicted_delay(name, values):
    return sum(values[layer][0] * delay_basis[name][layer] for layer in layers) + delay_basis[name]["via"]


def least_squares(rows, targets):
    solution = numpy.linalg.lstsq(numpy.array(rows), numpy.array(targets), rcond=None)[0]
    return [float(value) for value in solution]


def in_bin(net, low, high):
    return net["length"] >= low and (high is None or net["length"] < high)


def bin_name(low, high):
    return f"{low} to {high} um" if high is not None else f"{low} um and over"


def ratio_cells(route, extracted, names, key):
    estimate = [route[name][key] for name in names]
    reference = [extracted[name][key] for name in names]
    ratios = [a / b for a, b in zip(estimate, reference) if b > 0]
    if not ratios:
        return "none", "none"
    return f"{sum(estimate) / sum(reference):.2f}", f"{statistics.median(ratios):.2f}"


def table(title, views, extracted):
    lines = [title, ""]
    header = ["Class", "Length", "Nets"]
    for label in views:
        header += [f"C {label}", f"C {label} median", f"Elmore {label}", f"Elmore {label} median", f"R {label}"]
    rows = []
    for group in ("signal", "clock"):
        for low, high in bins:
            names = [name for name, net in extracted.items() if net["class"] == group and in_bin(net, low, high)]
            row = [group, bin_name(low, high), str(len(names))]
            for route in views.values():
                row += ratio_cells(route, extracted, names, "capacitance")
                row += ratio_cells(route, extracted, [name for name in names if extracted[name]["sink"] != "-"], "delay")
                row += ratio_cells(route, extracted, names, "resistance")[:1]
            rows.append(row)
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines += [rule, ""]
    return lines


# inputs
for path in (os.path.join(build, "7_final.odb"), os.path.join(build, "7_final.spef"), platform_rc):
    if not os.path.exists(path):
        fail(f"{path} is missing")
platform = read_platform(platform_rc)

# extraction, then the estimate with the kit's values and one estimate per layer
session("extracted", work)
extracted = read_table(os.path.join(work, "extracted.tsv"), False)
for name, (capacitance, resistance) in read_spef(os.path.join(build, "7_final.spef")).items():
    if name in extracted:
        extracted[name]["resistance"] = resistance
names = sorted(extracted)
sinks = os.path.join(work, "sinks.tsv")
with open(sinks, "w") as file:
    for name in names:
        if extracted[name]["sink"] != "-":
            file.write(f"{name}\t{extracted[name]['sink']}\n")

session("route", os.path.join(work, "kit"), RC_BASIS="capacitance", RC_SINKS=sinks)
kit = read_table(os.path.join(work, "kit", "route.tsv"), True)
for name, (capacitance, resistance) in read_spef(os.path.join(work, "kit", "route_slow.spef")).items():
    if name in kit:
        kit[name]["resistance"] = resistance
basis = {}
for part in layers + ["via"]:
    for name, (capacitance, resistance) in read_spef(os.path.join(work, "kit", f"basis_{part}_slow.spef")).items():
        basis.setdefault(name, {})[part] = (capacitance, resistance)
if set(names) != set(kit) or any("resistance" not in extracted[name] or "resistance" not in kit[name] or name not in basis for name in names):
    fail("the extraction, the estimate and the layer estimates do not cover the same nets")

# The estimate is linear in the layer values, so the kit's values applied to the
# layer estimates must give the kit's estimate again.
total = sum(kit[name]["capacitance"] for name in names)
model = sum(predicted_capacitance(name, platform) for name in names)
if abs(model - total) > 1e-3 * total:
    fail(f"layer estimates give {model:.1f} fF of wire, the estimate {total:.1f} fF")

# Capacitance is fitted to the extracted wire capacitance. Resistance is fitted to the
# Elmore delay of each net's slowest extracted sink with the new capacitance, because
# the sum of a tree's resistors weighs every branch alike.
def fit_capacitance(group):
    chosen = [name for name in names if group == "all" or extracted[name]["class"] == group]
    return least_squares([[basis[name][layer][0] for layer in layers] for name in chosen],
                         [extracted[name]["capacitance"] for name in chosen])


capacitance = {group: fit_capacitance(group) for group in ("signal", "clock", "all")}
written_capacitance = {layer: float(f"{value:.4e}") for layer, value in zip(layers, capacitance["all"])}
session("route", os.path.join(work, "delay"), RC_BASIS="delay", RC_SINKS=sinks,
        RC_CAPACITANCE=" ".join(f"{layer} {value:.4e}" for layer, value in written_capacitance.items()))
delay_basis = {}
for part in layers + ["via"]:
    for name, delay in read_delays(os.path.join(work, "delay", f"basis_{part}.tsv")).items():
        delay_basis.setdefault(name, {})[part] = delay
timed = [name for name in names if extracted[name]["sink"] != "-"]
if any(name not in delay_basis for name in timed):
    fail("the delay estimates miss nets with a sink")


def fit_resistance(group):
    chosen = [name for name in timed if group == "all" or extracted[name]["class"] == group]
    return least_squares([[delay_basis[name][layer] for layer in layers] for name in chosen],
                         [extracted[name]["delay"] - delay_basis[name]["via"] for name in chosen])


resistance = {group: fit_resistance(group) for group in ("signal", "clock", "all")}
fits = {group: {layer: (resistance[group][index], capacitance[group][index]) for index, layer in enumerate(layers)}
        for group in resistance}
calibrated = fits["all"]
for layer, (unit_resistance, unit_capacitance) in calibrated.items():
    if unit_resistance <= 0 or unit_capacitance <= 0:
        fail(f"{layer} fits to a resistance of {unit_resistance:.4g} and a capacitance of {unit_capacitance:.4g}")

label = os.environ.get("RC_LABEL", build)
with open(output, "w") as file:
    file.write(f"# generated by scripts/rc_calibrate.py from {label}; "
               f"rerun with BUILD_DIR=<routed build> RC_LABEL='<run>' python3 scripts/rc_calibrate.py\n")
    file.write("# Vias keep the kit's resistance, which extraction uses per cut as well.\n")
    for layer in layers:
        file.write(f"set_layer_rc -layer {layer} -resistance {calibrated[layer][0]:.4e} -capacitance {written_capacitance[layer]:.4e}\n")

# the estimate again with the new values
session("route", os.path.join(work, "calibrated"), RC_SETTINGS=os.path.abspath(output), RC_SINKS=sinks)
new = read_table(os.path.join(work, "calibrated", "route.tsv"), True)
for name, (capacitance, resistance) in read_spef(os.path.join(work, "calibrated", "route_slow.spef")).items():
    if name in new:
        new[name]["resistance"] = resistance
if set(new) != set(names):
    fail("the estimate with the new values covers other nets")
written = {layer: (float(f"{calibrated[layer][0]:.4e}"), written_capacitance[layer]) for layer in layers}
checks = (("capacitance", names, predicted_capacitance), ("delay", timed, predicted_delay))
for key, chosen, prediction in checks:
    total = sum(new[name][key] for name in chosen)
    model = sum(prediction(name, written) for name in chosen)
    if abs(model - total) > 2e-3 * total:
        fail(f"the new values should give a {key} sum of {model:.1f}, the estimate gives {total:.1f}")

# report
lines = [f"Layer values (resistance kohm/um, capacitance fF/um), layout {label}", ""]
header = ["Layer", "Kit R", "Kit C", "Signal R", "Signal C", "Clock R", "Clock C", "All R", "All C"]
lines.append("  ".join(header))
for layer in layers:
    cells = [layer, f"{platform[layer][0]:.4e}", f"{platform[layer][1]:.4e}"]
    for group in ("signal", "clock", "all"):
        cells += [f"{fits[group][layer][0]:.4e}", f"{fits[group][layer][1]:.4e}"]
    lines.append("  ".join(cells))
lines.append("")
lines += table("Estimate over extraction by routed length (sum over the bin, and median of the nets)",
               {"kit": kit, "new": new}, extracted)
report = "\n".join(lines)
open(os.path.join(work, "rc_calibrate.txt"), "w").write(report + "\n")
print(report)
print(f"rc calibrate: wrote {output}")
