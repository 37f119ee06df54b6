import os
import sys

import klayout.db as db

build = os.environ["BUILD_DIR"]
views = os.environ.get("CHECK_VIEWS", os.path.join(build, "views"))
design = "meshlet_binner"
failures = []

# die and macro places of the routed database, from the flat timing session
die = None
macros = {}
with open(os.path.join(build, "views_check", "flat_slow.txt")) as flat:
    for line in flat:
        words = line.split()
        if words and words[0] == "die":
            die = [float(value) for value in words[1:]]
        elif words and words[0] == "macro":
            macros[words[1].replace("\\", "")] = (words[2], words[3], float(words[4]), float(words[5]))
if die is None or not macros:
    sys.exit("gds check: the flat session's file lacks the die or the macros")

layout = db.Layout()
layout.read(os.path.join(views, design + ".gds"))
dbu = layout.dbu

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    failures.append("top cells %s, wanted %s alone" % (tops, design))
top = layout.cell(design)

# outline
box = top.dbbox()
outline = db.DBox(die[0], die[1], die[2], die[3])
if box.left < outline.left - 0.001 or box.bottom < outline.bottom - 0.001 or box.right > outline.right + 0.001 or box.top > outline.top + 0.001:
    failures.append("layout %s reaches outside the die %s" % (box, outline))
if box.width() < outline.width() - 0.5 or box.height() < outline.height() - 0.5:
    failures.append("layout %s is smaller than the die %s" % (box, outline))
print("gds: top %s, %.3f x %.3f um, die %.3f x %.3f um" % (top.name, box.width(), box.height(), outline.width(), outline.height()))

# Macro sizes come from the kit's abstracts, because the fakeram cells carry no layout.
sizes = {}
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
for name in set(master for master, _, _, _ in macros.values()):
    with open(os.path.join(platform, "lef", name + ".lef")) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
                break

# An instance at DEF location (x, y) and orientation o is placed by KLayout with its
# cell origin moved by the mirrored or rotated size.
orientations = {
    "R0": (db.DTrans.R0, 0, 0),
    "MY": (db.DTrans.M90, 1, 0),
    "MX": (db.DTrans.M0, 0, 1),
    "R180": (db.DTrans.R180, 1, 1),
}
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fakeram7_"):
        placed.setdefault(name, []).append(instance.dcplx_trans)
count = sum(len(value) for value in placed.values())
if count != len(macros):
    failures.append("%d macro instances in the GDS, %d in the database" % (count, len(macros)))
for instance, (master, orientation, x, y) in sorted(macros.items()):
    if orientation not in orientations:
        failures.append("%s has orientation %s" % (instance, orientation))
        continue
    rotation, shift_x, shift_y = orientations[orientation]
    width, height = sizes[master]
    wanted = db.DCplxTrans(db.DTrans(rotation, db.DVector(x + shift_x * width, y + shift_y * height)))
    match = [trans for trans in placed.get(master, []) if trans.to_s() == wanted.to_s()]
    if not match:
        failures.append("%s (%s %s at %.3f %.3f) has no instance in the GDS" % (instance, master, orientation, x, y))
    else:
        placed[master].remove(match[0])
        print("gds: %s %s %s at %.3f %.3f" % (instance, master, orientation, x, y))
empty = sorted(cell.name for cell in layout.each_cell() if cell.name.startswith("fakeram7_") and cell.is_empty())
if empty:
    print("gds: note: %s carry no layout, since the kit ships none for them" % " ".join(empty))

for failure in failures:
    print("FAIL  gds: " + failure)
if failures:
    sys.exit(1)
print("gds check: top cell, outline and %d macros in place" % len(macros))
