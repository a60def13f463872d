# The top's own GDS from the merged one, with dir_bank left an empty cell
#
# FLAT=GDS BANK=GDS GDS=OUT klayout -zz -r top_gds.py

import os
import sys

import pya

flat = os.environ["FLAT"]
bank_gds = os.environ["BANK"]
out = os.environ["GDS"]


def own_shapes(layout, cell):
    """{(layer, datatype): count} of the cell's own shapes, with its instance count."""
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts, cell.child_instances()


layout = pya.Layout()
layout.read(flat)
top = layout.top_cell()
if top.name != "dir_top":
    print(f"top cell of {flat} is {top.name}, not dir_top")
    sys.exit(1)
die = top.bbox()

bank = layout.cell("dir_bank")
if bank is None or bank.is_empty():
    print(f"{flat} has no bank layout under dir_top")
    sys.exit(1)
bank_box = bank.bbox()
placed = sum(1 for instance in top.each_inst() if instance.cell.name == "dir_bank")
if placed != 4:
    print(f"{flat} places dir_bank {placed} times, not 4")
    sys.exit(1)
before = sum(1 for _ in layout.each_cell())

# The merged bank must be the bank's GDS, shape for shape at its own level
reference = pya.Layout()
reference.read(bank_gds)
if reference.cell("dir_bank") is None:
    print(f"{bank_gds} has no dir_bank cell")
    sys.exit(1)
if own_shapes(layout, bank) != own_shapes(reference, reference.cell("dir_bank")):
    print(f"the bank merged into {flat} is not the one in {bank_gds}")
    sys.exit(1)

# Bank emptied, with whatever only it used
bank.prune_subcells()
bank.clear_shapes()

# Checks
if not bank.is_empty() or layout.cell("dir_bank") is None:
    print("dir_bank was not left as an empty cell")
    sys.exit(1)
orphans = [cell.name for cell in layout.top_cells() if cell.name != "dir_top"]
if orphans:
    print("cells outside dir_top: " + " ".join(orphans))
    sys.exit(1)
if top.bbox() != die:
    print(f"dir_top's extent changed from {die} to {top.bbox()}")
    sys.exit(1)

layout.write(out)
print(f"wrote {out}: {sum(1 for _ in layout.each_cell())} of {before} cells kept, dir_bank empty "
      f"(its layout spans {bank_box} in the flat GDS), dir_top {top.bbox()}")
