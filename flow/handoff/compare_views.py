#!/usr/bin/env python3
"""Bank timing models of the hand-off against the flow's, arc by arc at every corner.

Usage: compare_views.py --flow DIR --handoff DIR --budgets CSV --sdc SDC [--corners "ss tt ff"] OUT
"""

import argparse
import csv
import re
import sys

TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)

# Table variables at the point where every arc is read
POINT_VARIABLES = {
    "related_pin_transition": "clock_slew",
    "input_net_transition": "clock_slew",
    "constrained_pin_transition": "data_slew",
    "total_output_net_capacitance": "load",
}

COMPARED = {
    "setup_rising": ("rise_constraint", "fall_constraint"),
    "hold_rising": ("rise_constraint", "fall_constraint"),
    "rising_edge": ("cell_rise", "cell_fall"),
    "min_clock_tree_path": ("cell_rise", "cell_fall"),
    "max_clock_tree_path": ("cell_rise", "cell_fall"),
}

KINDS = {
    ("setup_rising", "late"): "setup",
    ("hold_rising", "late"): "hold",
    ("rising_edge", "late"): "clock-to-output, late",
    ("rising_edge", "early"): "clock-to-output, early",
    ("min_clock_tree_path", "late"): "shortest clock tree path",
    ("max_clock_tree_path", "late"): "longest clock tree path",
}


class LibertyError(ValueError):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise LibertyError(f"{path}: {error.strerror}")
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        word = match.group(0)
        position = match.end()
        if not (word.isspace() or word.startswith(("/*", "//", "\\"))):
            found.append((word[1:-1] if word.startswith('"') else word, line))
        line += word.count("\n")
    return found


def parse(path):
    stream = tokens(path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError(f"{path}: ends inside a group or statement")
        word, line = stream[index]
        if expected is not None and word != expected:
            raise LibertyError(f"{path}:{line}: '{expected}' expected, found '{word}'")
        index += 1
        return word

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            if name in "(){}:;,":
                raise LibertyError(f"{path}:{stream[index - 1][1]}: statement starts with '{name}'")
            separator = take()
            if separator == ":":
                value = take()
                take(";")
                group.attributes[name] = value
            elif separator == "(":
                arguments = []
                while True:
                    word = take()
                    if word == ")":
                        break
                    if word != ",":
                        arguments.append(word)
                after = take()
                if after == "{":
                    child = Group(name, arguments)
                    body(child)
                    group.groups.append(child)
                elif after == ";":
                    group.attributes[name] = arguments
                else:
                    raise LibertyError(f"{path}:{stream[index - 1][1]}: '{{' or ';' expected after {name}(...)")
            else:
                raise LibertyError(f"{path}:{stream[index - 1][1]}: ':' or '(' expected after {name}")

    library = Group(take(), [])
    take("(")
    library.arguments = [take()]
    take(")")
    take("{")
    body(library)
    if index != len(stream):
        raise LibertyError(f"{path}:{stream[index][1]}: text after the library")
    if library.kind != "library":
        raise LibertyError(f"{path}: no library group")
    return library


def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]
    except ValueError:
        raise LibertyError(f"{where}: not a list of numbers: {text[:40]}")


def lookup(axis, values, x):
    if len(axis) == 1:
        return values[0]
    segment = 0
    while segment < len(axis) - 2 and x > axis[segment + 1]:
        segment += 1
    x0, x1 = axis[segment], axis[segment + 1]
    fraction = (x - x0) / (x1 - x0)
    return values[segment] + fraction * (values[segment + 1] - values[segment])


def table_value(table, templates, point, where):
    template_name = table.name()
    if "values" not in table.attributes:
        raise LibertyError(f"{where}: no values")
    rows = [numbers(row, where) for row in table.attributes["values"]]
    if template_name == "scalar":
        return rows[0][0]
    if template_name not in templates:
        raise LibertyError(f"{where}: no template {template_name}")
    template = templates[template_name]
    axes = []
    for number in ("1", "2"):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        if variable not in POINT_VARIABLES:
            raise LibertyError(f"{where}: table variable {variable} has no point")
        index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        if not index:
            raise LibertyError(f"{where}: no index_{number}")
        axes.append((numbers(index[0], where), point[POINT_VARIABLES[variable]]))
    if len(axes) == 1:
        flat = [value for row in rows for value in row]
        if len(flat) != len(axes[0][0]):
            raise LibertyError(f"{where}: {len(flat)} values for {len(axes[0][0])} indices")
        return lookup(axes[0][0], flat, axes[0][1])
    (first, x), (second, y) = axes
    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        raise LibertyError(f"{where}: values do not fill {len(first)} by {len(second)}")
    return lookup(first, [lookup(second, row, y) for row in rows], x)


def model(path, point):
    """{port: direction} and {(port, related, type, condition, table): ps} of the one cell."""
    library = parse(path)
    templates = {group.name(): group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, one expected")
    pins = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pins.extend(bus.children("pin"))
    if not pins:
        raise LibertyError(f"{path}: no pins")
    ports = {}
    arcs = {}
    for pin in pins:
        port = pin.name()
        if port in ports:
            raise LibertyError(f"{path}: pin {port} twice")
        ports[port] = pin.attributes.get("direction", "")
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            condition = "early" if "sdf_cond" in timing.attributes else "late"
            for table in timing.groups:
                key = (port, related, kind, condition, table.kind)
                if key in arcs:
                    raise LibertyError(f"{path}: arc {' '.join(key)} twice")
                where = f"{path}: {port} {kind} {table.kind}"
                compared = table.kind in COMPARED.get(kind, ())
                arcs[key] = table_value(table, templates, point, where) if compared else None
    return ports, arcs


def arc_label(key):
    port, related, kind, condition, table = key
    if kind == "rising_edge":
        return f"{related} to {port} {condition} {table.replace('cell_', '')}"
    if kind.endswith("clock_tree_path"):
        return f"{kind.replace('_', ' ')} {table.replace('cell_', '')}"
    return f"{kind.replace('_rising', '')} {table.replace('_constraint', '')} to {related}"


ARC_HEADING = f"{'arc':<36} {'flow':>9} {'hand-off':>9} {'diff':>8}"


def arc_columns(key, flow_arcs, handoff_arcs):
    flow, handoff = flow_arcs[key], handoff_arcs[key]
    return f"{arc_label(key):<36} {flow:9.2f} {handoff:9.2f} {handoff - flow:+8.2f}"


def budgets(path, ports):
    """{port: (direction, min_ps, max_ps)} of the functional mode."""
    found = {}
    with open(path, newline="") as source:
        for row in csv.DictReader(source):
            if row["mode"] != "func":
                continue
            if row["port"] not in ports:
                raise LibertyError(f"{path}: port {row['port']} is in neither model")
            found[row["port"]] = (row["direction"], float(row["min_ps"]), float(row["max_ps"]))
    if not found:
        raise LibertyError(f"{path}: no budgets of mode func")
    return found


def clock_period(path):
    match = re.search(r"^create_clock\s.*-period\s+(\S+)", open(path).read(), re.M)
    if not match:
        raise LibertyError(f"{path}: no create_clock with a period")
    return float(match.group(1))


def clock_arrival(arcs, clock):
    """Mean of the shortest and longest rising clock paths of the model."""
    paths = [value for key, value in arcs.items()
             if key[0] == clock and key[2] in ("min_clock_tree_path", "max_clock_tree_path") and key[4] == "cell_rise"]
    if len(paths) != 2:
        raise LibertyError(f"{len(paths)} rising clock tree paths at {clock}, two expected")
    return sum(paths) / 2


def margins(arcs, budget, period, arrival):
    """{port: (setup ps, hold ps)} from the budgets and the model's worse edge."""
    result = {}
    for port, (direction, earliest, latest) in budget.items():
        def worst(kind, condition, pick):
            values = [value for key, value in arcs.items()
                      if key[0] == port and key[2] == kind and key[3] == condition and value is not None]
            return pick(values) if values else None
        if direction == "input":
            setup, hold = worst("setup_rising", "late", max), worst("hold_rising", "late", max)
            if setup is None or hold is None:
                continue
            result[port] = (period - arrival - latest - setup, arrival + earliest - hold)
        else:
            late, early = worst("rising_edge", "late", max), worst("rising_edge", "early", min)
            if late is None or early is None:
                continue
            result[port] = (period + arrival - latest - late, early - arrival + earliest)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", required=True, help="folder of the flow's dir_bank_<corner>.lib")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off's dir_bank_<corner>.lib")
    parser.add_argument("--budgets", required=True, help="port budgets of the bank (CSV)")
    parser.add_argument("--sdc", required=True, help="functional constraints of the bank, for the period")
    parser.add_argument("--corners", default="ss tt ff")
    parser.add_argument("--clock-slew", type=float, default=20.0)
    parser.add_argument("--data-slew", type=float, default=20.0)
    parser.add_argument("--load", type=float, default=10.0)
    parser.add_argument("--largest", type=int, default=10)
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("out")
    options = parser.parse_args()

    point = {"clock_slew": options.clock_slew, "data_slew": options.data_slew, "load": options.load}
    period = clock_period(options.sdc)
    lines = [
        "Bank timing models: hand-off (timed on the hand-off's SPEF) against the flow's (the layout tool's extraction)",
        f"flow {options.flow}, hand-off {options.handoff}",
        f"Every table read at clock slew {options.clock_slew:g} ps, data slew {options.data_slew:g} ps "
        f"and output load {options.load:g} fF (interpolated).",
        "Compared: setup and hold constraints (data rise and fall), early and late clock-to-output delays",
        "and the clock tree paths (rise and fall).",
        "Difference = hand-off - flow, in ps.",
        f"Worst ports: the {options.worst} ports of least setup and the {options.worst} of least hold margin "
        "in the hand-off's model,",
        f"with the functional budgets of {options.budgets} and the {period:g} ps period of {options.sdc}:",
        "  input setup = period - clock - max input delay - setup, input hold = clock + min input delay - hold,",
        "  output setup = period + clock - max output delay - late clock-to-output,",
        "  output hold = early clock-to-output - clock + min output delay,",
        "  where clock is the mean of the model's shortest and longest rising clock tree paths, which stands",
        "  for the reference register that the budgets count from. Each is taken at the worse of rise and fall",
        "  and before uncertainty.",
        "",
    ]
    summary = []
    for corner in options.corners.split():
        flow_path = f"{options.flow}/dir_bank_{corner}.lib"
        handoff_path = f"{options.handoff}/dir_bank_{corner}.lib"
        flow_ports, flow_arcs = model(flow_path, point)
        handoff_ports, handoff_arcs = model(handoff_path, point)

        only = sorted(set(flow_ports) ^ set(handoff_ports))
        if only:
            raise LibertyError(f"{corner}: {len(only)} ports in one model only, such as {only[:5]}")
        turned = [port for port in flow_ports if flow_ports[port] != handoff_ports[port]]
        if turned:
            raise LibertyError(f"{corner}: ports of another direction, such as {turned[:5]}")
        only = sorted(set(flow_arcs) ^ set(handoff_arcs))
        if only:
            raise LibertyError(f"{corner}: {len(only)} arcs in one model only, such as {' '.join(only[0])}")

        compared = sorted(key for key, value in flow_arcs.items() if value is not None)
        if not compared:
            raise LibertyError(f"{corner}: no arc to compare")
        differences = sorted(compared, key=lambda key: -abs(handoff_arcs[key] - flow_arcs[key]))
        largest = differences[0]
        summary.append(f"{corner}: {len(compared)} arcs, largest {handoff_arcs[largest] - flow_arcs[largest]:+.2f} ps "
                       f"({largest[0]} {arc_label(largest)})")

        lines.append(f"Corner {corner.upper()}: {len({key[0] for key in compared})} ports, {len(compared)} arcs compared")
        lines.append("")
        lines.append(f"  {'kind':<28} {'arcs':>5} {'mean':>8} {'least':>8} {'greatest':>8}")
        for kind, condition in KINDS:
            found = [handoff_arcs[key] - flow_arcs[key] for key in compared if key[2] == kind and key[3] == condition]
            if found:
                name = KINDS[(kind, condition)]
                lines.append(f"  {name:<28} {len(found):5d} {sum(found) / len(found):+8.2f} "
                             f"{min(found):+8.2f} {max(found):+8.2f}")
        lines.append("")
        lines.append("  Largest differences")
        lines.append(f"  {'port':<20} {ARC_HEADING}")
        for key in differences[:options.largest]:
            lines.append(f"  {key[0]:<20} {arc_columns(key, flow_arcs, handoff_arcs)}")
        lines.append("")

        clocks = {key[0] for key in flow_arcs if key[2] == "max_clock_tree_path"}
        if len(clocks) != 1:
            raise LibertyError(f"{corner}: {len(clocks)} clock pins with a clock tree path, one expected")
        clock = clocks.pop()
        budget = budgets(options.budgets, flow_ports)
        flow_arrival, handoff_arrival = clock_arrival(flow_arcs, clock), clock_arrival(handoff_arcs, clock)
        flow_margins = margins(flow_arcs, budget, period, flow_arrival)
        handoff_margins = margins(handoff_arcs, budget, period, handoff_arrival)
        lines.append(f"  Clock at the reference register: flow {flow_arrival:.2f} ps, hand-off {handoff_arrival:.2f} ps")
        lines.append("")
        if not handoff_margins:
            raise LibertyError(f"{corner}: no port has both a budget and arcs")
        for side, column in (("setup", 0), ("hold", 1)):
            worst = sorted(handoff_margins, key=lambda port: handoff_margins[port][column])[:options.worst]
            lines.append(f"  Least {side} margin")
            lines.append(f"  {'port':<20} {'margin flow':>12} {'hand-off':>9}   {ARC_HEADING}")
            for port in worst:
                if budget[port][0] == "input":
                    kinds = (f"{side}_rising", "late")
                else:
                    kinds = ("rising_edge", "late" if side == "setup" else "early")
                keys = [key for key in compared if key[0] == port and key[2] == kinds[0] and key[3] == kinds[1]]
                for number, key in enumerate(keys):
                    margin = (f"{flow_margins[port][column]:12.2f} {handoff_margins[port][column]:9.2f}"
                              if number == 0 else " " * 22)
                    lines.append(f"  {port if number == 0 else '':<20} {margin}   {arc_columns(key, flow_arcs, handoff_arcs)}")
            lines.append("")

    with open(options.out, "w") as out:
        out.write("\n".join(lines))
    for line in summary:
        print(line)
    print(f"wrote {options.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, LibertyError, KeyError) as error:
        print(f"compare_views failed: {error}")
        sys.exit(1)
