#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys
from pathlib import Path

from cell_models import write_cell_models

MACRO_MODELS = ["rtl/models/fakeram7_256x32.sv", "rtl/models/fakeram7_64x256.sv"]
BENCH = "tb/reset_x_tb.sv"
TIME_LIMIT_S = 600


def fail(reason):
    print("reset x: FAIL " + reason)
    sys.exit(1)


def run(command, log, what):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        fail("%s ran past %d s (log %s)" % (what, TIME_LIMIT_S, log))
    if result.returncode != 0:
        lines = Path(log).read_text().splitlines()
        errors = [line for line in lines if re.search(r"error|unknown module|timeout", line, re.I)]
        print("\n".join((errors or lines)[-20:]))
        fail("%s stopped with code %d (log %s)" % (what, result.returncode, log))


def main():
    build = Path(os.environ.get("BUILD_DIR", "build/meshlet_binner"))
    netlist = os.environ.get("RESET_NETLIST", "")

    # design files: the RTL, or a netlist on the kit's cell models
    if netlist:
        if not Path(netlist).is_file():
            fail("no netlist at %s" % netlist)
        work = build / "reset_x" / "netlist"
        work.mkdir(parents=True, exist_ok=True)
        width = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", Path(netlist).read_text(), re.M)
        if not width:
            fail("scan_in missing from %s" % netlist)
        chains = int(width.group(1)) + 1
        design = [netlist, str(write_cell_models(work / "asap7_cells.v"))]
        subject = netlist
    else:
        work = build / "reset_x" / "rtl"
        work.mkdir(parents=True, exist_ok=True)
        files = os.environ.get("RTL_FILES", "").split()
        if not files:
            files = json.loads(Path("design.json").read_text())["files"]
        width = None
        for path in files:
            width = width or re.search(r"SCAN_CHAINS\s*=\s*(\d+)", Path(path).read_text())
        if not width:
            fail("SCAN_CHAINS missing from the RTL")
        chains = int(width.group(1))
        design = files + ["tb/models/ICGx1_ASAP7_75t_L.v"]
        subject = "RTL"
    for path in design + MACRO_MODELS:
        if not Path(path).is_file():
            fail("missing file %s" % path)

    parameters = ["-Preset_x_tb.CHAINS=%d" % chains]
    if os.environ.get("RESET_EDGES"):
        parameters.append("-Preset_x_tb.RESET_EDGES=%d" % int(os.environ["RESET_EDGES"]))

    # build and run
    simulation = work / "reset_x.vvp"
    run(["iverilog", "-g2012", "-o", str(simulation), "-s", "reset_x_tb"] + parameters + [BENCH] + design + MACRO_MODELS,
        work / "compile.log", "iverilog")
    run(["vvp", "-n", str(simulation)], work / "simulation.log", "vvp")

    # the bench's verdict must be its last word, with nothing unexpected before it
    verdict = None
    for line in (work / "simulation.log").read_text().splitlines():
        if verdict is None and re.fullmatch(r"reset x: (PASS|FAIL .*)", line):
            verdict = line
        elif re.match(r"(rst_n sampled low at \d+ edges|cycle \d+ after release: )", line) and verdict is None:
            print(line)
        elif "$finish called" not in line:
            fail("unexpected line in the run: %s" % line)
    if verdict is None:
        fail("the run gave no verdict (log %s)" % (work / "simulation.log"))
    if verdict != "reset x: PASS":
        print(verdict)
        sys.exit(1)
    print("reset x: PASS %s" % subject)


main()
