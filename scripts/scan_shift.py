#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from pathlib import Path

from cell_models import netlist_cells, setting, write_cell_models

MACRO_MODELS = ["rtl/models/fakeram7_256x32.sv", "rtl/models/fakeram7_64x256.sv"]
BENCH = "tb/scan_shift_tb.sv"
LEAD = 16
PATTERN = 128
TIME_LIMIT_S = 1200


def fail(reason):
    print("scan shift: FAIL " + reason)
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


def inverted(bits):
    return bits.translate(str.maketrans("01", "10"))


# A chain of n flops shows the bit driven before edge k at its output before
# edge k + n, inverted once a stage.
def judge_chain(driven, seen, chain_max):
    known_from = len(seen)
    while known_from > 0 and seen[known_from - 1] in "01":
        known_from -= 1
    for length in range(1, len(driven) - LEAD - PATTERN + 1):
        tail = seen[length:]
        head = driven[:len(tail)]
        if tail == head:
            parity = 0
        elif tail == inverted(head):
            parity = 1
        else:
            continue
        problems = []
        if length > chain_max:
            problems.append("longer than %d" % chain_max)
        if parity != length % 2:
            problems.append("inversion does not follow the length")
        if known_from != length:
            problems.append("output known from cycle %d" % known_from)
        return length, parity, len(tail), problems
    if known_from == len(seen):
        return 0, 0, 0, ["output never known"]
    return 0, 0, 0, ["pattern never appears (output known from cycle %d)" % known_from]


def main():
    build = Path(os.environ.get("BUILD_DIR", "build/meshlet_binner"))
    netlist = Path(os.environ.get("SCAN_NETLIST", str(build / "7_final.v")))
    work = build / "scan_shift"
    if not netlist.is_file():
        fail("no netlist at %s" % netlist)

    # chains and flops of the netlist
    text = netlist.read_text()
    inputs = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", text, re.M)
    outputs = re.search(r"^\s*output\s*\[(\d+):0\]\s*scan_out\s*;", text, re.M)
    if not inputs or not outputs or inputs.group(1) != outputs.group(1):
        fail("scan_in and scan_out missing from %s or of different widths" % netlist)
    chains = int(inputs.group(1)) + 1
    flops = sum(count for cell, count in netlist_cells(netlist).items() if re.match(r"(SDF|DFF)", cell))
    chain_max = setting("scan_chain_max")
    if chain_max is None:
        fail("scan_chain_max missing from flow/meshlet_binner/setup.tcl")
    chain_max = int(chain_max)
    cycles = LEAD + PATTERN + chain_max + 100

    # build and run
    work.mkdir(parents=True, exist_ok=True)
    cells = write_cell_models(work / "asap7_cells.v")
    simulation = work / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_shift_tb",
         "-Pscan_shift_tb.CHAINS=%d" % chains, "-Pscan_shift_tb.CYCLES=%d" % cycles,
         "-Pscan_shift_tb.LEAD=%d" % LEAD, "-Pscan_shift_tb.PATTERN=%d" % PATTERN,
         BENCH, str(netlist), str(cells)] + MACRO_MODELS,
        work / "compile.log", "iverilog")
    run(["vvp", "-n", str(simulation)], work / "simulation.log", "vvp")

    # every line of the run must be understood
    driven = [[] for _ in range(chains)]
    seen = [[] for _ in range(chains)]
    done = False
    for line in (work / "simulation.log").read_text().splitlines():
        shift = re.fullmatch(r"shift (\d+) in ([01]+) out ([01xz]+)", line)
        if shift and int(shift.group(1)) == len(driven[0]) and len(shift.group(2)) == chains == len(shift.group(3)):
            for chain in range(chains):
                driven[chain].append(shift.group(2)[chains - 1 - chain])
                seen[chain].append(shift.group(3)[chains - 1 - chain])
        elif line == "shift done":
            done = True
        elif line != "shift chains %d cycles %d" % (chains, cycles) and "$finish called" not in line:
            fail("unexpected line in the run: %s" % line)
    if not done or len(driven[0]) != cycles:
        fail("the run ended after %d of %d cycles" % (len(driven[0]), cycles))

    # one line a chain
    total = 0
    longest = 0
    broken = 0
    for chain in range(chains):
        length, parity, compared, problems = judge_chain("".join(driven[chain]), "".join(seen[chain]), chain_max)
        total += length
        longest = max(longest, length)
        if length:
            found = "length %3d  %-13s  %3d bits compared" % (length, "inverting" if parity else "non-inverting", compared)
        else:
            found = "length   -"
        print("chain %2d  %s  %s" % (chain, found, "ok" if not problems else "FAIL " + ", ".join(problems)))
        if problems:
            broken += 1

    if broken:
        fail("%d of %d chains broken" % (broken, chains))
    if total != flops:
        fail("chains hold %d flops, the netlist has %d" % (total, flops))
    print("scan shift: PASS %d chains, %d flops, longest %d (limit %d), %s" % (chains, flops, longest, chain_max, netlist))


main()
