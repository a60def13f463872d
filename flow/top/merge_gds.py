# GDS of the routed top: the DEF's wires, the cells' own layouts and the bank's GDS
#
# PLATFORM_DIR=DIR DEF=DEF BANK_LEF=LEF BANK_GDS=GDS GDS=OUT klayout -zz -r merge_gds.py

import glob
import os
import sys

import pya

platform = os.path.abspath(os.environ["PLATFORM_DIR"])
def_file = os.environ["DEF"]
bank_lef = os.path.abspath(os.environ["BANK_LEF"])
bank_gds = os.environ["BANK_GDS"]
out = os.environ["GDS"]

if not os.path.isfile(bank_gds):
    print(f"no bank GDS at {bank_gds}")
    sys.exit(1)

# Layer map from the platform's technology file, with every LEF named by its full path,
# because the .lyt counts its LEF paths from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_dir = os.path.join(platform, "lef")
config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    + [os.path.join(lef_dir, "fakeram7_64x256.lef"), bank_lef]
)
config.macro_resolution_mode = 1
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != "dir_top":
    print(f"top cell of {def_file} is {top.name}, not dir_top")
    sys.exit(1)
bank_box = layout.cell("dir_bank").bbox()

# Bank and cells
# Each layout replaces the abstract of the cell with its name. The bank's GDS brings its
# own copies of the standard cells and its SRAM abstracts, and the platform's cell GDS
# is read last, so that every standard cell is the kit's own.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(bank_gds, gds_options)
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
for path in cell_gds:
    layout.read(path, gds_options)

# Only what the top uses goes out, in a fresh layout, which drops the unused cells of
# the libraries.
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell("dir_top").copy_tree(layout.cell("dir_top"))

# Checks
# The line-buffer SRAMs have no layout in the platform. They keep their LEF abstract
# (pins, no obstructions), as in the bank, and sign-off takes them as black boxes.
used = {merged.cell(index).name for index in merged.top_cell().each_child_cell()}
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
if empty:
    print("empty cells: " + " ".join(empty))
    sys.exit(1)
bank = merged.cell("dir_bank")
if bank is None or bank.bbox() != bank_box:
    print(f"bank layout {bank.bbox() if bank else None} does not match its abstract {bank_box}")
    sys.exit(1)
standard = [name for name in used if "_ASAP7_75t_" in name]
orphans = [cell.name for cell in merged.top_cells() if cell.name != "dir_top"]
if orphans:
    print("cells outside dir_top: " + " ".join(orphans))
    sys.exit(1)

merged.write(out)
print(f"wrote {out}: {len(used)} masters under dir_top, {len(standard)} standard cells, bank {bank.bbox()}")
