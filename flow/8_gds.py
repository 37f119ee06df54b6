import os
import pya

build = os.environ["BUILD_DIR"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "meshlet_binner"

# DEF with the kit's layer map; LEF paths are absolute so that vias survive
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram7_256x32", "fakeram7_64x256")]
lefs += [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % tag) for tag in ("L", "R", "SL")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.path.join(build, "7_final.def"), options)
top = layout.cell(design)

# cell layouts from the kit; the fakeram macros have none and stay empty, as in a stock block
for tag in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % tag))

missing = []
for cell in layout.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram7_") and not cell.name.startswith("VIA"):
        missing.append(cell.name)
if missing:
    raise SystemExit("gds: cells without layout: " + " ".join(sorted(missing)[:20]))

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        layout.delete_cell(cell.cell_index())

layout.write(os.path.join(build, "7_final.gds"))
