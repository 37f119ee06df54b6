import os
import re
from pathlib import Path

FLAVOURS = ("R", "L", "SL")

KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
)


def kit_folder():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"


def write_cell_models(path):
    """Writes the kit's RVT models once for each threshold flavour.

    The kit ships models for RVT only, and the flavours differ in timing alone.
    Flop outputs get 10 ps of delay. With zero-delay cells a flop behind a
    deeper branch of the clock tree could otherwise take its neighbour's new
    value at the same edge.
    """
    folder = kit_folder()
    parts = []
    for name in KIT_FILES:
        text = (folder / name).read_text()
        if name.startswith("asap7sc7p5t_SEQ"):
            text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
        for flavour in FLAVOURS:
            parts.append(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(parts))
    return path


def netlist_cells(netlist):
    """Counts the instances of each cell in a flat Verilog netlist."""
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.]*)\s*\(", re.M)
    for match in pattern.finditer(Path(netlist).read_text()):
        cell = match.group(1)
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        counts[cell] = counts.get(cell, 0) + 1
    return counts


def setting(name):
    """Reads a number set in the block's setup file, or None."""
    text = Path("flow/meshlet_binner/setup.tcl").read_text()
    match = re.search(r"^set %s ([0-9.]+)\s*$" % re.escape(name), text, re.M)
    return float(match.group(1)) if match else None
