#!/usr/bin/env python3
"""Port budgets of dir_bank, one row per port and mode, from its abstract and the
standalone SDC of each mode.

Usage: budgets.py LEF OUT.csv MODE=SDC...
"""

import csv
import re
import sys


def lef_pins(path):
    """{pin: (direction, edge, layer)} of the signal pins, and the clock pins apart."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        layer = re.search(r"LAYER (\S+)", body).group(1)
        x0, y0, x1, y1 = map(float, re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", body).groups())
        if x0 <= 0.0:
            edge = "west"
        elif x1 >= width:
            edge = "east"
        elif y0 <= 0.0:
            edge = "south"
        elif y1 >= height:
            edge = "north"
        else:
            raise ValueError(f"{path}: pin {name} is on no edge")
        pins[name] = (direction, edge, layer)
    if not pins:
        raise ValueError(f"{path}: no signal pins")
    return pins


def sdc_delays(path):
    """{(port, kind, side): (clock, ps)} and the clocks' source ports."""
    text = open(path).read().replace("\\\n", " ")
    delays = {}
    clocks = set()
    for line in text.splitlines():
        if line.startswith("create_clock"):
            clocks.update(re.findall(r"get_ports \{([^}]*)\}", line))
        command = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{([^}]*)\}\]", line)
        if not command:
            continue
        kind, value, clock = command.groups()
        side = "min" if " -min" in line else "max"
        target = line.split("-reference_pin")[-1] if "-reference_pin" in line else line
        for port in re.findall(r"get_ports \{([^}]*)\}", target):
            delays[(port, kind, side)] = (clock, float(value))
    return delays, clocks


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    pins = lef_pins(sys.argv[1])
    rows = []
    missing = []
    for argument in sys.argv[3:]:
        mode, path = argument.split("=", 1)
        delays, clocks = sdc_delays(path)
        for pin in sorted(pins):
            direction, edge, layer = pins[pin]
            if pin in clocks:
                continue
            kind = "input" if direction == "input" else "output"
            found = [delays.get((pin, kind, side)) for side in ("min", "max")]
            if None in found:
                missing.append(f"{mode} {pin}")
                continue
            clock = found[1][0]
            rows.append([pin, direction, edge, layer, mode, clock, f"{found[0][1]:g}", f"{found[1][1]:g}"])
    if missing:
        print(f"no budget for {len(missing)} ports: " + ", ".join(missing[:10]))
        return 1
    with open(sys.argv[2], "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["port", "direction", "edge", "layer", "mode", "clock", "min_ps", "max_ps"])
        writer.writerows(rows)
    print(f"wrote {sys.argv[2]}: {len(rows)} budgets of {len(pins)} pins")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError) as error:
        print(f"budgets failed: {error}")
        sys.exit(1)
