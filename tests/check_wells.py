#!/usr/bin/env python3
"""Every n-well of a merged GDS must touch a tap cell, wherever in the hierarchy it is.

    check_wells.py GDS

Run with a Python that has the klayout module. The n-wells (layer 1/0) of the whole
hierarchy are merged, and each merged well must overlap the outline of at least one
TAPCELL instance, at the top or inside a hardened block.
"""
import sys

import klayout.db as db

WELL = (1, 0)
TAP_PREFIX = "TAPCELL"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    wells = db.Region(top.begin_shapes_rec(layout.layer(*WELL))).merged()
    if wells.is_empty():
        sys.exit(f"check_wells: no n-well shapes on layer {WELL[0]}/{WELL[1]} in {sys.argv[1]}")

    taps = db.Region()
    count = 0
    walker = top.begin_instances_rec()
    while not walker.at_end():
        instance = walker.current_inst_element().inst()
        cell = layout.cell(instance.cell_index)
        if cell.name.startswith(TAP_PREFIX):
            taps.insert(cell.bbox().transformed(walker.trans() * instance.cplx_trans))
            count += 1
        walker.next()

    untapped = wells.not_interacting(taps)
    to_um = db.CplxTrans(layout.dbu)
    print(f"check_wells: {wells.count()} n-wells, {count} tap cells, {untapped.count()} n-wells without a tap")
    for polygon in list(untapped.each())[:10]:
        print(f"  untapped: {polygon.bbox().transformed(to_um)}")
    if untapped.count():
        print("WELLS FAIL")
        sys.exit(1)
    print("WELLS PASS")


if __name__ == "__main__":
    main()
