#!/usr/bin/env python3
"""Measure the targets that the sign-off command leaves to the project.

Usage: targets.py BANK.def TOP.def

Reads the routed bank and the routed top and prints utilization of each bank,
of the top's own area and of the die, the channels between the banks and the
SLVT share of all cells. Exits 1 when a target is missed or a file cannot be
read.
"""

import glob
import re
import sys

PLATFORM = "/opt/orfs/flow/platforms/asap7/lef"
UTILIZATION_PCT = 54.0
CHANNEL_MAX_UM = 12.0
SLVT_MAX_PCT = 32.0
SKIP = ("TAPCELL", "FILLER", "FILLERxp5", "DECAP")


def lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    components = []
    dbu = None
    die = None
    inside = False
    pending = ""
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = re.match(r"\s*- (\S+) (\S+).*?\( (-?\d+) (-?\d+) \) (\S+)", pending)
                    if not match:
                        raise ValueError(f"{path}: cannot read component: {pending[:100]}")
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x) / dbu, int(y) / dbu, orient))
                    pending = ""
    if dbu is None or die is None or not components:
        raise ValueError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    die = [value / dbu for value in die]
    return components, die


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    lefs = sorted(glob.glob(f"{PLATFORM}/asap7sc7p5t_28_*_1x_220121a.lef")) + \
        [f"{PLATFORM}/fakeram7_64x28.lef", f"{PLATFORM}/fakeram_256x64.lef", f"{PLATFORM}/fakeram7_64x256.lef"]
    sizes = lef_sizes(lefs)
    bank, bank_die = read_def(sys.argv[1])
    top, top_die = read_def(sys.argv[2])
    bank_width = bank_die[2] - bank_die[0]
    bank_height = bank_die[3] - bank_die[1]
    sizes["dir_bank"] = (bank_width, bank_height)
    passed = True

    def area(components, skip_banks=True):
        total = 0.0
        for _, master, *_ in components:
            if master.startswith(SKIP) or (skip_banks and master == "dir_bank"):
                continue
            if master not in sizes:
                raise ValueError(f"no LEF size for {master}")
            width, height = sizes[master]
            total += width * height
        return total

    # Utilization: bank, the top's own area, the whole die
    bank_used = area(bank)
    bank_pct = 100.0 * bank_used / (bank_width * bank_height)
    banks = [c for c in top if c[1] == "dir_bank"]
    if len(banks) != 4:
        raise ValueError(f"{len(banks)} banks in the top, expected 4")
    die_area = (top_die[2] - top_die[0]) * (top_die[3] - top_die[1])
    top_used = area(top)
    top_own_area = die_area - 4 * bank_width * bank_height
    top_pct = 100.0 * top_used / top_own_area
    die_pct = 100.0 * (top_used + 4 * bank_used) / die_area
    print(f"utilization: bank {bank_pct:.1f}% of {bank_width:.3f} x {bank_height:.3f} um, "
          f"top's own {top_pct:.1f}% of {top_own_area:.0f} um2, die {die_pct:.1f}% of "
          f"{top_die[2] - top_die[0]:.3f} x {top_die[3] - top_die[1]:.3f} um "
          f"(the bank's target is {UTILIZATION_PCT}% at the floorplan)")

    # Channels between the banks
    boxes = []
    for name, _, x, y, orient in banks:
        boxes.append((name, x, y, x + bank_width, y + bank_height))
    channels = []
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            overlap_y = min(first[4], second[4]) - max(first[2], second[2])
            overlap_x = min(first[3], second[3]) - max(first[1], second[1])
            if overlap_y > 0:
                gap = max(second[1] - first[3], first[1] - second[3])
                channels.append((first[0], second[0], "vertical", gap))
            elif overlap_x > 0:
                gap = max(second[2] - first[4], first[2] - second[4])
                channels.append((first[0], second[0], "horizontal", gap))
    for first, second, kind, gap in channels:
        ok = 0.0 <= gap <= CHANNEL_MAX_UM
        passed &= ok
        print(f"{'PASS' if ok else 'FAIL'} {kind} channel {first} to {second}: {gap:.3f} um "
              f"(at most {CHANNEL_MAX_UM})")

    # SLVT share of all cells, each bank counted four times
    def counts(components):
        cells = [c[1] for c in components if c[1].endswith(("_L", "_R", "_SL")) and not c[1].startswith(SKIP)]
        return len(cells), sum(1 for master in cells if master.endswith("_SL"))
    bank_cells, bank_slvt = counts(bank)
    top_cells, top_slvt = counts(top)
    cells = 4 * bank_cells + top_cells
    slvt_pct = 100.0 * (4 * bank_slvt + top_slvt) / cells
    ok = slvt_pct <= SLVT_MAX_PCT
    passed &= ok
    print(f"{'PASS' if ok else 'FAIL'} SLVT {slvt_pct:.1f}% of {cells} cells (at most {SLVT_MAX_PCT}%)")

    print("TARGETS PASS" if passed else "TARGETS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL cannot measure: {error}")
        print("TARGETS FAIL")
        sys.exit(1)
