#!/usr/bin/env python3
"""Hold a placed design and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py TARGETS.toml FLOORPLAN.def PLACED.def [--abstract BLOCK.lef]

Reads the cell and macro sizes from the LEF files that the targets name, and
fails (exit 1) on any target missed or any line it cannot read. Every pin shape
and special-net wire and via of the placed design must lie inside the die, and
every PIN and OBS rectangle of the abstract, when one is given, inside its SIZE.
"""

import argparse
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


MACRO_KEYS = {"master", "count", "orient", "west_of_um", "flush_north_south", "north_within_um"}


def macro_box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


# Supply and pin shapes against the outline

ROTATE = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def placed_box(box, orient, x, y):
    turn = ROTATE[orient]
    corners = [turn(box[0], box[1]), turn(box[2], box[3])]
    return (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
            max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)


def words_of(statement):
    return statement.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def clauses(words):
    """Split a statement after its name into (keyword, values) at every '+'."""
    found = []
    for word in words:
        if word == "+":
            found.append(None)
        elif found and found[-1] is None:
            found[-1] = (word, [])
        elif found:
            found[-1][1].append(word)
    if None in found:
        raise ValueError(f"empty clause in: {' '.join(words)[:120]}")
    return found


def points(values):
    """Read '( x y [ext] )' groups, with '*' for the coordinate before."""
    read = []
    index = 0
    while index < len(values):
        if values[index] != "(":
            raise ValueError(f"expected a point at: {' '.join(values[index:index + 6])}")
        end = values.index(")", index)
        inner = values[index + 1:end]
        if len(inner) not in (2, 3):
            raise ValueError(f"bad point: ( {' '.join(inner)} )")
        x = read[-1][0] if inner[0] == "*" else int(inner[0])
        y = read[-1][1] if inner[1] == "*" else int(inner[1])
        read.append((x, y, int(inner[2]) if len(inner) == 3 else 0))
        index = end + 1
    return read


def read_vias(path):
    """Shapes of every via the DEF defines, by layer, about the via's origin."""
    vias = {}
    try:
        section = list(statements(path, "VIAS"))
    except ValueError:
        return vias
    for statement in section:
        words = words_of(statement)
        if words[0] != "-" or words[-1] != ";":
            raise ValueError(f"{path}: cannot read via: {statement[:120]}")
        rule = {}
        shapes = []
        for key, values in clauses(words[2:-1]):
            if key == "RECT":
                if values[1] == "MASK":
                    values = values[:1] + values[3:]
                (x1, y1, _), (x2, y2, _) = points(values[1:])
                shapes.append((values[0], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif key == "POLYGON":
                if values[1] == "MASK":
                    values = values[:1] + values[3:]
                corners = points(values[1:])
                shapes.append((values[0], (min(p[0] for p in corners), min(p[1] for p in corners),
                                           max(p[0] for p in corners), max(p[1] for p in corners))))
            elif key in ("VIARULE", "PATTERN"):
                rule[key] = values
            elif key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                rule[key] = [int(value) for value in values]
            elif key == "LAYERS":
                rule[key] = values
            else:
                raise ValueError(f"{path}: via {words[1]}: cannot read + {key}")
        if "VIARULE" in rule:
            rows, columns = rule.get("ROWCOL", [1, 1])
            cut_x, cut_y = rule["CUTSIZE"]
            space_x, space_y = rule["CUTSPACING"]
            origin_x, origin_y = rule.get("ORIGIN", [0, 0])
            offsets = rule.get("OFFSET", [0, 0, 0, 0])
            enclosure = rule["ENCLOSURE"]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom, cut, top = rule["LAYERS"]
            shapes.append((cut, (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)))
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offsets[0:2]), (top, enclosure[2:4], offsets[2:4])):
                centre_x = origin_x + shift_x
                centre_y = origin_y + shift_y
                shapes.append((layer, (centre_x - half_x - enclose_x, centre_y - half_y - enclose_y,
                                       centre_x + half_x + enclose_x, centre_y + half_y + enclose_y)))
        if not shapes:
            raise ValueError(f"{path}: via {words[1]} has no shapes")
        vias[words[1]] = shapes
    return vias


def read_lef_vias(paths, dbu):
    """Shapes of the fixed vias that LEF files define, in DEF units."""
    vias = {}
    for path in paths:
        name = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    break
                if words[0] == "VIA" and name is None and ";" not in words:
                    name = words[1]
                    vias[name] = []
                elif name and words[0] == "END" and words[1:2] == [name]:
                    if not vias[name]:
                        raise ValueError(f"{path}: via {name} has no shapes")
                    name = None
                elif name and words[0] == "LAYER":
                    layer = words[1]
                elif name and words[0] in ("RECT", "POLYGON"):
                    numbers = [round(float(value) * dbu) for value in words[1:] if value != ";"]
                    xs, ys = numbers[0::2], numbers[1::2]
                    vias[name].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                elif name and words[0] not in ("RESISTANCE", "FOREIGN"):
                    raise ValueError(f"{path}: via {name}: cannot read {words[0]}")
    return vias


def via_shapes(vias, name, orient, x, y):
    if name not in vias:
        raise ValueError(f"via {name} is defined neither in the DEF nor in a LEF of the targets")
    return [(layer, placed_box(box, orient, x, y)) for layer, box in vias[name]]


def pin_shapes(path, vias):
    """Every pin shape as (pin, layer, box) in the die's coordinates."""
    shapes = []
    for statement in statements(path, "PINS"):
        words = words_of(statement)
        if words[0] != "-" or words[-1] != ";":
            raise ValueError(f"{path}: cannot read pin: {statement[:120]}")
        name = words[1]
        port = []
        for key, values in clauses(words[2:-1]):
            if key == "PORT":
                if port:
                    raise ValueError(f"{path}: pin {name} has a port with no placement")
            elif key in ("LAYER", "POLYGON"):
                layer = values[0]
                rest = values[1:]
                while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    rest = rest[2:]
                corners = points(rest)
                port.append((layer, (min(p[0] for p in corners), min(p[1] for p in corners),
                                     max(p[0] for p in corners), max(p[1] for p in corners))))
            elif key == "VIA":
                rest = values[1:]
                if rest[0] == "MASK":
                    rest = rest[2:]
                (x, y, _), = points(rest)
                port += via_shapes(vias, values[0], "N", x, y)
            elif key in ("PLACED", "FIXED", "COVER"):
                (x, y, _), = points(values[:4])
                orient = values[4]
                if orient not in ROTATE:
                    raise ValueError(f"{path}: pin {name}: orientation {orient}")
                shapes += [(name, layer, placed_box(box, orient, x, y)) for layer, box in port]
                port = []
            elif key not in ("NET", "SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY",
                             "GROUNDSENSITIVITY", "PROPERTY") and not key.startswith("ANTENNA"):
                raise ValueError(f"{path}: pin {name}: cannot read + {key}")
        if port:
            raise ValueError(f"{path}: pin {name} has shapes but no placement")
    return shapes


def special_shapes(path, vias):
    """Every special-net wire and via as (net, kind, layer, box) in the die's coordinates."""
    shapes = []
    for statement in statements(path, "SPECIALNETS"):
        words = words_of(statement)
        if words[0] != "-" or words[-1] != ";":
            raise ValueError(f"{path}: cannot read special net: {statement[:120]}")
        net = words[1]
        try:
            shapes += special_wiring(net, words[2:-1], vias)
        except (IndexError, ValueError) as error:
            raise ValueError(f"{path}: special net {net}: {error}") from None
    return shapes


def special_wiring(net, words, vias):
    shapes = []
    layer = None
    width = 0
    last = None
    index = words.index("+") if "+" in words else len(words)
    while index < len(words):
        word = words[index]
        if word == "+":
            key = words[index + 1]
            index += 2
            if key in ("SHAPE", "MASK", "STYLE"):
                index += 1
                continue
            layer = None
            last = None
            if key == "SHIELD":
                index += 1
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if words[index] != "+":
                    layer, width = words[index], int(words[index + 1])
                    index += 2
            elif key in ("RECT", "POLYGON"):
                end = next((i for i in range(index + 1, len(words)) if words[i] in ("+", "NEW")), len(words))
                corners = points(words[index + 1:end])
                shapes.append((net, "wire", words[index], (min(p[0] for p in corners), min(p[1] for p in corners),
                                                          max(p[0] for p in corners), max(p[1] for p in corners))))
                index = end
            elif key == "VIA":
                name = words[index]
                orient = words[index + 1] if words[index + 1] in ROTATE else "N"
                first = index + (2 if words[index + 1] in ROTATE else 1)
                end = next((i for i in range(first, len(words)) if words[i] == "+"), len(words))
                for x, y, _ in points(words[first:end]):
                    shapes += [(net, "via", via_layer, box) for via_layer, box in via_shapes(vias, name, orient, x, y)]
                index = end
            elif key in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP",
                         "PROPERTY", "FIXEDBUMP"):
                index = next((i for i in range(index, len(words)) if words[i] == "+"), len(words))
            else:
                raise ValueError(f"cannot read + {key}")
        elif word == "NEW":
            layer, width = words[index + 1], int(words[index + 2])
            last = None
            index += 3
        elif layer is None:
            raise ValueError(f"cannot read {' '.join(words[index:index + 6])}")
        elif word == "(":
            end = words.index(")", index)
            inner = words[index + 1:end]
            if last is not None:
                inner = [str(last[0]) if inner[0] == "*" else inner[0],
                         str(last[1]) if inner[1] == "*" else inner[1]] + inner[2:]
            point, = points(["("] + inner + [")"])
            if last is not None:
                shapes.append((net, "wire", layer, segment(last, point, width)))
            last = point
            index = end + 1
        elif word == "MASK":
            index += 2
        elif word == "DO":
            raise ValueError("via arrays (DO) are not read")
        elif last is None:
            raise ValueError(f"via {word} before any point")
        else:
            orient = "N"
            if index + 1 < len(words) and words[index + 1] in ROTATE:
                orient = words[index + 1]
                index += 1
            shapes += [(net, "via", via_layer, box)
                       for via_layer, box in via_shapes(vias, word, orient, last[0], last[1])]
            index += 1
    return shapes


def segment(start, end, width):
    """A special wire between two points: its ends are flush unless they carry an extension."""
    half = width / 2
    (x1, y1, e1), (x2, y2, e2) = sorted([start, end])
    if y1 == y2:
        return (x1 - e1, y1 - half, x2 + e2, y1 + half)
    if x1 == x2:
        (x1, y1, e1), (x2, y2, e2) = sorted([start, end], key=lambda p: p[1])
        return (x1 - half, y1 - e1, x1 + half, y2 + e2)
    return (min(x1, x2) - half - e1, min(y1, y2) - half - e1, max(x1, x2) + half + e2, max(y1, y2) + half + e2)


def overhang(box, outline):
    return max(outline[0] - box[0], outline[1] - box[1], box[2] - outline[2], box[3] - outline[3])


def report_outside(label, shapes, outline, scale, where):
    """One PASS or FAIL line for shapes as (name, layer, box); scale takes their unit to nm."""
    outside = [(overhang(box, outline), name, layer, box) for name, layer, box in shapes
               if overhang(box, outline) > 0]
    if not outside:
        print(f"PASS {len(shapes)} {label} inside {where}")
        return True
    worst = max(outside)
    layers = sorted({layer for _, _, layer, _ in outside})
    corners = " ".join(f"{value * scale / 1000:g}" for value in worst[3])
    return fail(f"{len(outside)} of {len(shapes)} {label} pass {where} on {', '.join(layers)}, by up to "
                f"{worst[0] * scale:g} nm, e.g. {worst[1]} on {worst[2]} at ({corners}) um")


def read_abstract(path):
    """Size and every PIN and OBS rectangle of each MACRO in a LEF, in database units."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    words = text.replace(";", " ; ").split()
    units = 1000
    macros = {}
    macro = None
    owner = None
    layer = None
    path_width = 0
    index = 0

    def statement():
        end = words.index(";", index)
        return words[index + 1:end], end + 1

    skip = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "CLASS", "FOREIGN", "SYMMETRY",
            "SITE", "DIRECTION", "USE", "SHAPE", "SOURCE", "EEQ", "LEQ", "MUSTJOIN", "TAPERRULE", "NETEXPR",
            "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY", "FIXEDMASK", "DENSITY"}
    while index < len(words):
        word = words[index]
        if word == "UNITS":
            end = words.index("END", index)
            if "MICRONS" in words[index:end]:
                units = int(float(words[words.index("MICRONS", index) + 1]))
            index = end + 2
        elif word == "PROPERTYDEFINITIONS":
            index = words.index("PROPERTYDEFINITIONS", index + 1) + 1
        elif word == "MACRO":
            macro = words[index + 1]
            macros[macro] = {"origin": (0, 0), "size": None, "shapes": []}
            index += 2
        elif word == "END":
            name = words[index + 1] if index + 1 < len(words) else None
            if name == "LIBRARY":
                index += 2
            elif macro and name == macro:
                macro = owner = None
                index += 2
            elif owner and name == owner:
                owner = None
                index += 2
            else:
                if owner == "OBS":
                    owner = None
                layer = None
                index += 1
        elif macro is None:
            if word not in skip:
                raise ValueError(f"{path}: cannot read {word} outside a macro")
            _, index = statement()
        elif word in ("ORIGIN", "SIZE"):
            values, index = statement()
            numbers = [round(float(value) * 1000) for value in values if value != "BY"]
            macros[macro]["origin" if word == "ORIGIN" else "size"] = tuple(numbers)
        elif word == "PIN":
            owner = words[index + 1]
            index += 2
        elif word == "OBS":
            owner = "OBS"
            index += 1
        elif word == "PORT":
            index += 1
        elif word == "LAYER":
            values, index = statement()
            layer = values[0]
        elif word in ("RECT", "POLYGON", "PATH"):
            values, index = statement()
            if values and values[0] == "MASK":
                values = values[2:]
            if word == "RECT" and values[0] == "ITERATE" or layer is None or owner is None:
                raise ValueError(f"{path}: {macro}: cannot read {word} {' '.join(values)}")
            numbers = [round(float(value) * 1000) for value in values]
            xs, ys = numbers[0::2], numbers[1::2]
            half = path_width / 2 if word == "PATH" else 0
            macros[macro]["shapes"].append((owner, layer, (min(xs) - half, min(ys) - half,
                                                           max(xs) + half, max(ys) + half)))
        elif word == "WIDTH" and owner is not None:
            values, index = statement()
            path_width = round(float(values[0]) * 1000)
        elif word == "VIA" and owner is not None:
            raise ValueError(f"{path}: {macro}: vias in pins or obstructions are not read")
        elif word in skip or word.startswith("ANTENNA"):
            _, index = statement()
        else:
            raise ValueError(f"{path}: {macro}: cannot read {word}")
    if units != 1000:
        raise ValueError(f"{path}: {units} database units per micron, expected 1000")
    for name, abstract in macros.items():
        if abstract["size"] is None:
            raise ValueError(f"{path}: macro {name} has no SIZE")
    return macros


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
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[2].removeprefix("Usage: "))
    parser.add_argument("targets")
    parser.add_argument("floorplan")
    parser.add_argument("placed")
    parser.add_argument("--abstract")
    arguments = parser.parse_args()
    with open(arguments.targets, "rb") as handle:
        targets = tomllib.load(handle)
    lef_paths = []
    for pattern in targets["lef"]:
        found = sorted(glob.glob(os.path.expandvars(pattern)))
        if not found:
            print(f"FAIL no LEF matches {pattern}")
            return 1
        lef_paths += found
    sizes, pin_dirs = read_lef_sizes(lef_paths)
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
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
        gaps = []
        unknown = sorted(set(rule) - MACRO_KEYS)
        if unknown:
            rule_passed &= fail(f"{rule['master']}: unknown keys {unknown}")
        for name, component in sorted(found.items()):
            if component[1] is None:
                rule_passed &= fail(f"{name} is not placed")
                continue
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
            if "north_within_um" in rule:
                box = macro_box(component, sizes)
                die = [value / placed["dbu"] for value in placed["die"]]
                gap = die[3] - box[3]
                gaps.append(gap)
                inside = box[0] >= die[0] - 1e-6 and box[1] >= die[1] - 1e-6 and box[2] <= die[2] + 1e-6
                if not inside or not -1e-6 <= gap <= rule["north_within_um"] + 1e-6:
                    rule_passed &= fail(f"{name} spans x {box[0]:.3f} to {box[2]:.3f}, y {box[1]:.3f} to "
                                        f"{box[3]:.3f}, expected inside the die with its top edge within "
                                        f"{rule['north_within_um']} um of the north edge at {die[3]:.3f}")
        if rule_passed:
            orients = sorted({ORIENT.get(c[3], c[3]) for c in found.values()})
            north = (f", top edges {min(gaps):.3f} to {max(gaps):.3f} um below the north edge "
                     f"(at most {rule['north_within_um']})" if gaps else "")
            print(f"PASS {rule['master']}: {len(found)} placed, orientations {orients}{north}")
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

    # Pins, straps and vias inside the die
    dbu = placed["dbu"]
    vias = read_lef_vias(lef_paths, dbu)
    vias.update(read_vias(arguments.placed))
    outline = placed["die"]
    passed &= report_outside("pin shapes", pin_shapes(arguments.placed, vias), outline, 1000 / dbu, "the die")
    special = special_shapes(arguments.placed, vias)
    for kind in ("wire", "via"):
        shapes = [(net, layer, box) for net, shape_kind, layer, box in special if shape_kind == kind]
        passed &= report_outside(f"special-net {kind} shapes", shapes, outline, 1000 / dbu, "the die")

    # The abstract's pins and obstructions inside its outline
    if arguments.abstract:
        macros = read_abstract(arguments.abstract)
        if not macros:
            passed &= fail(f"{arguments.abstract} holds no macro")
        for name, abstract in sorted(macros.items()):
            origin_x, origin_y = abstract["origin"]
            width, height = abstract["size"]
            outline = (-origin_x, -origin_y, width - origin_x, height - origin_y)
            where = f"SIZE {width / 1000:g} BY {height / 1000:g}"
            for label in ("PIN", "OBS"):
                shapes = [shape for shape in abstract["shapes"] if (shape[0] == "OBS") == (label == "OBS")]
                passed &= report_outside(f"{label} rectangles of {name}", shapes, outline, 1, where)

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
