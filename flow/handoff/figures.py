#!/usr/bin/env python3
"""Hit latency and idle power of the design in the hand-off set, each with the report of
this build that it comes from.

Usage: figures.py OUT.csv --signoff REPORT.json --def TOP.def --power DIR --netlists TOP.v BANK.v
"""

import argparse
import csv
import hashlib
import json
import os
import re
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def hit_latency(report_path, def_path):
    """The bench's figure from the top's sign-off report, which must have read this DEF."""
    with open(report_path) as stream:
        report = json.load(stream)
    if sha256(def_path) not in report.get("inputs", {}).values():
        raise ValueError(f"{report_path} was not made on {def_path} (its hash is not among the run's inputs)")
    bench = report.get("checks", {}).get("bench", {})
    if bench.get("status") != "pass":
        raise ValueError(f"{report_path}: the bench check did not pass ({bench.get('status', 'not run')})")
    value = report.get("figures", {}).get("bench_hit_latency_cycles")
    if value is None:
        raise ValueError(f"{report_path} has no bench_hit_latency_cycles")
    run = f"sign-off of {report['name']}, {report['verdict']}, bench on the RTL"
    return [["hit_latency_cycles", f"{value:g}", "cycles", run, report_path]]


def cell_power(path):
    with open(path) as stream:
        found = re.findall(r"^standard_cell_power_w (\S+)$", stream.read(), re.M)
    if len(found) != 1:
        raise ValueError(f"{path}: no single standard_cell_power_w line")
    return 1e3 * float(found[0])


def idle_power(folder, netlists):
    """Ratio and both windows' power of the idle-power run, which must have read these netlists."""
    inputs_path = os.path.join(folder, "inputs.sha256")
    read = {}
    with open(inputs_path) as stream:
        for line in stream.read().splitlines():
            digest, path = line.split(None, 1)
            read[path.lstrip("*")] = digest
    for netlist in netlists:
        if sha256(netlist) not in read.values():
            raise ValueError(f"{inputs_path}: the run did not read {netlist}")

    ratio_path = os.path.join(folder, "idle_ratio.txt")
    with open(ratio_path) as stream:
        verdict = re.fullmatch(r"PASS idle ([0-9.]+) mW against full load ([0-9.]+) mW: ([0-9.]+)% \(at most [0-9.]+%\)\s*",
                               stream.read())
    if not verdict:
        raise ValueError(f"{ratio_path}: no PASS line")

    idle_path = os.path.join(folder, "idle_power.txt")
    workload_path = os.path.join(folder, "workload_power.txt")
    idle, full = cell_power(idle_path), cell_power(workload_path)
    if abs(idle - float(verdict.group(1))) > 1e-3 or abs(full - float(verdict.group(2))) > 1e-3:
        raise ValueError(f"{ratio_path} does not match {idle_path} and {workload_path}")

    netlist_names = [path for path in read if path.endswith(".v")]
    run = "idle power on " + " and ".join(netlist_names)
    return [
        ["idle_power_pct_of_full_load", verdict.group(3), "%", run, ratio_path],
        ["idle_standard_cell_power_mw", f"{idle:.3f}", "mW", run, idle_path],
        ["full_load_standard_cell_power_mw", f"{full:.3f}", "mW", run, workload_path],
    ]


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("out")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--netlists", nargs=2, required=True)
    args = parser.parse_args()

    rows = hit_latency(args.signoff, args.def_path) + idle_power(args.power, args.netlists)
    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["figure", "value", "unit", "run", "report"])
        writer.writerows(rows)
    for row in rows:
        print(f"{row[0]} {row[1]} {row[2]} ({row[4]})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"figures failed: {error}")
        sys.exit(1)
