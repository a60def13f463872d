# GDS of the routed bank: the DEF's wires with the cells' own layouts merged in
#
# klayout -zz -rd def_file=DEF -rd out=GDS -rd platform=DIR -r gds.py

import glob
import os
import sys

import pya

platform = globals()["platform"]
def_file = globals()["def_file"]
out = globals()["out"]

# Technology and layer map from the platform, with the LEF paths made absolute. The
# .lyt names its LEF relative to the DEF's folder, and a missing LEF loses the vias with
# only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_dir = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(lef_dir, name + ".lef") for name in ("fakeram_256x64", "fakeram7_64x28")]
config.macro_resolution_mode = 1
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Standard cells from their GDS. The SRAMs have none in the platform, so they stay empty
# cells with their outline, as black boxes. Their LEF abstract is left out because its
# M4 supply stripes end 24 nm from some signal pins, which breaks M4.S.2 in the GDS.
outline = layout.layer(pya.LayerInfo(235, 0))
for cell in layout.each_cell():
    if cell.name.startswith("fakeram"):
        for layer in layout.layer_indexes():
            if layer != outline:
                cell.shapes(layer).clear()
replaced = set()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)

used = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in used - replaced if "_ASAP7_75t_" in name)
if missing:
    print("cells without a layout: " + " ".join(missing))
    sys.exit(1)

layout.write(out)
print(f"wrote {out}: {len(used)} masters, {len(replaced & used)} from the cell GDS")
