#!/usr/bin/env python3
"""Hold a placed design and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py TARGETS.toml FLOORPLAN.def PLACED.def

Reads the cell and macro sizes from the LEF files that the targets name, and
fails (exit 1) on any target missed or any line it cannot read.
"""

import fnmatch
import glob
import os
import re
import sys
import tomllib


def fail(message):
    print(f"FAIL {message}")
    return False


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pins


def statements(path, section):
    """Yield the statements of one DEF section, each joined onto one line."""
    inside = False
    text = []
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " "):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            text.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(text).replace("\\", "")
                text = []
    if not inside:
        raise ValueError(f"{path}: no {section} section")


def read_def(path):
    design = {"die": None, "components": {}, "pins": {}, "nets": {}}
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers
            elif line.startswith("COMPONENTS"):
                break
    if design["die"] is None or "dbu" not in design:
        raise ValueError(f"{path}: no DIEAREA or UNITS line")
    dbu = design["dbu"]

    component = re.compile(r"^- (\S+) (\S+)(.*?)\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for statement in statements(path, "COMPONENTS"):
        match = component.match(statement)
        if not match:
            if " + UNPLACED" in statement or "+ PLACED" not in statement and "+ FIXED" not in statement:
                name = statement.split()[1]
                design["components"][name] = (statement.split()[2], None, None, None)
                continue
            raise ValueError(f"{path}: cannot read component: {statement[:120]}")
        name, master, _, _, x, y, orient = match.groups()
        design["components"][name] = (master, int(x) / dbu, int(y) / dbu, orient)

    for statement in statements(path, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][name] = (
            layer.group(1) if layer else None,
            (int(placed.group(1)) / dbu, int(placed.group(2)) / dbu) if placed else None,
        )

    for statement in statements(path, "NETS"):
        name = statement.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        design["nets"][name] = connections
    return design


def utilization(design, sizes, skip):
    die = design["die"]
    core = (die[2] - die[0]) * (die[3] - die[1]) / design["dbu"] ** 2
    used = 0.0
    for master, *_ in design["components"].values():
        if any(fnmatch.fnmatch(master, pattern) for pattern in skip):
            continue
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        width, height = sizes[master]
        used += width * height
    return 100.0 * used / core


def side_of(design, location, tolerance=0.5):
    die = design["die"]
    dbu = design["dbu"]
    x, y = location
    if abs(x - die[0] / dbu) < tolerance:
        return "west"
    if abs(x - die[2] / dbu) < tolerance:
        return "east"
    if abs(y - die[1] / dbu) < tolerance:
        return "south"
    if abs(y - die[3] / dbu) < tolerance:
        return "north"
    return "inside"


# DEF orientations by their usual names
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}


def macro_box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def trace_chain(design, sizes, pin_dirs, targets, chain):
    """Follow scan_in[chain] through buffers and flops to its output port."""
    scan = targets["scan"]
    flop_masters = scan["flop_masters"]
    buffer_masters = scan.get("buffer_masters", [])
    loads = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = design["components"].get(instance, ("?",))[0]
            direction = pin_dirs.get(master, {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[(instance, pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    port_in = f"{scan['input']}[{chain}]"
    port_out = f"{scan['output']}[{chain}]"
    net = None
    for name, connections in design["nets"].items():
        if ("PIN", port_in) in connections:
            net = name
            break
    if net is None:
        return None, f"no net on {port_in}"
    flops = 0
    seen = set()
    while True:
        if ("PIN", port_out) in design["nets"].get(net, []):
            return flops, None
        if net in seen:
            return None, f"chain {chain} loops at net {net}"
        seen.add(net)
        # The next scan input, found through any buffers that repair put on the net
        step = None
        frontier = [net]
        visited = set()
        while frontier and step is None:
            current = frontier.pop(0)
            visited.add(current)
            for instance, pin in loads.get(current, []):
                master = design["components"][instance][0]
                if any(fnmatch.fnmatch(master, pattern) for pattern in flop_masters) and pin == scan["scan_pin"]:
                    flops += 1
                    step = (instance, scan["output_pin"])
                    break
                if any(fnmatch.fnmatch(master, pattern) for pattern in buffer_masters):
                    outputs = [p for p, d in pin_dirs.get(master, {}).items() if d == "OUTPUT"]
                    following = drivers.get((instance, outputs[0]))
                    if following and following not in visited:
                        frontier.append(following)
            if step is None and any(("PIN", port_out) in design["nets"].get(n, []) for n in [current]):
                return flops, None
        if step is None or step not in drivers:
            return None, f"chain {chain} stops at net {net} after {flops} flops"
        net = drivers[step]


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    with open(sys.argv[1], "rb") as handle:
        targets = tomllib.load(handle)
    lef_paths = []
    for pattern in targets["lef"]:
        found = sorted(glob.glob(os.path.expandvars(pattern)))
        if not found:
            print(f"FAIL no LEF matches {pattern}")
            return 1
        lef_paths += found
    sizes, pin_dirs = read_lef_sizes(lef_paths)
    floorplan = read_def(sys.argv[2])
    placed = read_def(sys.argv[3])
    passed = True

    # Utilization at the floorplan and after placement
    # Taps are left out, scan flops counted
    skip = targets["utilization"].get("skip", [])
    for label, design, low, high in (
        ("floorplan", floorplan, *targets["utilization"]["floorplan_pct"]),
        ("placement", placed, *targets["utilization"]["placement_pct"]),
    ):
        value = utilization(design, sizes, skip)
        ok = low <= value <= high
        print(f"{'PASS' if ok else 'FAIL'} utilization at {label} {value:.1f}% (target {low} to {high}%)")
        passed &= ok

    # Macros: count, orientation, region
    for rule in targets["macro"]:
        found = {name: c for name, c in placed["components"].items() if c[0] == rule["master"]}
        if len(found) != rule["count"]:
            passed &= fail(f"{rule['master']}: {len(found)} placed, expected {rule['count']}")
            continue
        rule_passed = True
        for name, component in sorted(found.items()):
            if ORIENT.get(component[3], component[3]) not in rule["orient"]:
                rule_passed &= fail(f"{name} orientation {ORIENT.get(component[3], component[3])}, expected one of {rule['orient']}")
            if "west_of_um" in rule and component[1] > rule["west_of_um"]:
                rule_passed &= fail(f"{name} at x {component[1]:.2f}, expected west of {rule['west_of_um']} um")
            if rule.get("flush_north_south"):
                box = macro_box(component, sizes)
                top = placed["die"][3] / placed["dbu"]
                if not (abs(box[1]) < 0.1 or abs(box[3] - top) < 0.1):
                    rule_passed &= fail(f"{name} spans y {box[1]:.3f} to {box[3]:.3f}, not flush with "
                                        f"the south edge or the north edge at {top:.3f}")
        if rule_passed:
            orients = sorted({ORIENT.get(c[3], c[3]) for c in found.values()})
            print(f"PASS {rule['master']}: {len(found)} placed, orientations {orients}")
        passed &= rule_passed

    # Macros inside the die and clear of one another
    die = [value / placed["dbu"] for value in placed["die"]]
    boxes = {name: macro_box(c, sizes) for name, c in placed["components"].items()
             if any(fnmatch.fnmatch(c[0], p) for p in targets["keepout"]["macros"])}
    illegal = [name for name, box in boxes.items()
               if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] + 1e-6 or box[3] > die[3] + 1e-6]
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                illegal.append(f"{first} over {second}")
    if illegal:
        passed &= fail(f"{len(illegal)} illegal macros, e.g. {illegal[0]}")
    else:
        print(f"PASS {len(boxes)} macros inside the die, none overlapping")

    # Keep-outs around macros
    keepout = targets["keepout"]["min_um"]
    macro_boxes = [macro_box(c, sizes) for c in placed["components"].values()
                   if any(fnmatch.fnmatch(c[0], p) for p in targets["keepout"]["macros"])]
    intruders = 0
    for name, component in placed["components"].items():
        master, x, y, _ = component
        if x is None or any(fnmatch.fnmatch(master, p) for p in targets["keepout"]["macros"]):
            continue
        width, height = sizes[master]
        for box in macro_boxes:
            if (x < box[2] + keepout and x + width > box[0] - keepout
                    and y < box[3] + keepout and y + height > box[1] - keepout):
                intruders += 1
                break
    if intruders:
        passed &= fail(f"{intruders} cells within the {keepout} um keep-out of a macro")
    else:
        print(f"PASS no cell within {keepout} um of a macro")

    # Pin sides and layers
    for rule in targets["pins"]:
        names = [n for n in placed["pins"] if any(fnmatch.fnmatch(n, p) for p in rule["names"])]
        if not names:
            passed &= fail(f"no pin matches {rule['names']}")
            continue
        wrong = [n for n in names if placed["pins"][n][1] is None
                 or side_of(placed, placed["pins"][n][1]) != rule["side"]]
        layers = {placed["pins"][n][0] for n in names}
        if wrong:
            passed &= fail(f"{len(wrong)} of {len(names)} pins {rule['names']} not on the {rule['side']} edge, e.g. {wrong[0]}")
        elif not layers <= set(rule["layers"]):
            passed &= fail(f"pins {rule['names']} on layers {sorted(layers)}, expected {rule['layers']}")
        else:
            print(f"PASS {len(names)} pins {rule['names']} on the {rule['side']} edge")

    # Scan chains
    scan = targets["scan"]
    lengths = []
    for chain in range(scan["chains"]):
        flops, problem = trace_chain(placed, sizes, pin_dirs, targets, chain)
        if problem:
            passed &= fail(problem)
            continue
        lengths.append(flops)
        if flops > scan["max_flops"] or flops == 0:
            passed &= fail(f"chain {chain} holds {flops} flops, limit {scan['max_flops']}")
    total_flops = sum(1 for c in placed["components"].values()
                      if any(fnmatch.fnmatch(c[0], p) for p in scan["flop_masters"]))
    if len(lengths) == scan["chains"]:
        ok = sum(lengths) == total_flops
        print(f"{'PASS' if ok else 'FAIL'} {scan['chains']} chains of {min(lengths)} to {max(lengths)} flops, "
              f"{sum(lengths)} of {total_flops} scan flops")
        passed &= ok

    # Routing layers in the flow's settings
    routing = targets["routing"]
    for path in routing["settings"]:
        with open(path) as script:
            settings = re.findall(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", script.read())
        if not settings:
            passed &= fail(f"{path} sets no signal routing layers")
        for low, high in settings:
            if high != routing["top_layer"]:
                passed &= fail(f"{path} routes signals up to {high}, expected {routing['top_layer']}")
            else:
                print(f"PASS {path} routes signals {low} to {high}")

    print("FLOORPLAN PASS" if passed else "FLOORPLAN FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot check: {error}")
        print("FLOORPLAN FAIL")
        sys.exit(1)
