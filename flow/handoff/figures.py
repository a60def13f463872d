#!/usr/bin/env python3
"""Hit latency and idle power for the hand-off, each with the run that measured it,
taken from the run records.

Usage: figures.py RUNS_DIR OUT.csv
"""

import csv
import os
import re
import sys


def hit_latency(runs):
    """The top's sign-off figure, and the run named in the head of its record."""
    with open(os.path.join(runs, "signoff.csv")) as table:
        rows = [row for row in csv.DictReader(table)
                if row["name"] == "dir_top" and row["figure"] == "bench_hit_latency_cycles"]
    if len(rows) != 1:
        raise ValueError("runs/signoff.csv has no single dir_top bench_hit_latency_cycles row")
    value = rows[0]["value"]

    with open(os.path.join(runs, "signoff_dir_top.txt")) as record:
        text = record.read()
    run = re.search(r"^#.*\bof (top run \d+[^,\n]*)", text, re.M)
    if not run:
        raise ValueError("runs/signoff_dir_top.txt names no top run in its head")
    recorded = re.search(r"\bbench_hit_latency_cycles=(\S+)", text)
    if not recorded or float(recorded.group(1)) != float(value):
        raise ValueError("runs/signoff.csv and runs/signoff_dir_top.txt disagree on the hit latency")
    return [["hit_latency_cycles", value, "cycles", f"top sign-off, {run.group(1)}",
             "runs/signoff.csv, runs/signoff_dir_top.txt"]]


def idle_power(runs):
    """Ratio and the two windows' standard-cell power from the idle-power record."""
    with open(os.path.join(runs, "idle_power.rst")) as record:
        text = record.read()
    head = text.split("\n\n=")[0]
    top = re.search(r"\btop run \d+", head)
    bank = re.search(r"\bbank run \d+", head)
    ratio = re.search(r"^Idle power is ([0-9.]+)% of full load", text, re.M)
    workload = re.search(r"^workload\b.*?([0-9.]+) mW\s*$", text, re.M)
    idle = re.search(r"^idle\b.*?([0-9.]+) mW\s*$", text, re.M)
    if not all((top, bank, ratio, workload, idle)):
        raise ValueError("runs/idle_power.rst lacks its runs, its ratio or a window's power")
    run = f"make idle-power, {top.group(0)} with {bank.group(0)}"
    source = "runs/idle_power.rst"
    return [
        ["idle_power_pct_of_full_load", ratio.group(1), "%", run, source],
        ["idle_standard_cell_power_mw", idle.group(1), "mW", run, source],
        ["full_load_standard_cell_power_mw", workload.group(1), "mW", run, source],
    ]


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    rows = hit_latency(sys.argv[1]) + idle_power(sys.argv[1])
    with open(sys.argv[2], "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["figure", "value", "unit", "run", "record"])
        writer.writerows(rows)
    for row in rows:
        print(f"{row[0]} {row[1]} {row[2]} ({row[3]})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"figures failed: {error}")
        sys.exit(1)
