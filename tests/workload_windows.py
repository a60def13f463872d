#!/usr/bin/env python3
"""Accepted requests of long workload runs, in windows, and why trk_req_ready fell.

Usage: workload_windows.py GRADE=LOG_FOLDER [GRADE=LOG_FOLDER ...]

Each folder holds seed_N.log files of +test=workload +workload_cycles=N +stall_trace on
the bench with tests/workload_windows.patch. Every log must end in BENCH PASS, hold one
WINDOW line for each 1,000 cycles, and explain each stalled cycle by a bank whose
steering queue had no room at the rising edge before it.
"""

import collections
import glob
import os
import re
import sys

SUMMARY = re.compile(r"cycle (\d+): (\d+) requests accepted in (\d+) cycles, "
                     r"trk_req_ready low in (\d+) of them$")
WINDOW = re.compile(r"^WINDOW (\d+) (\d+)$")
STALL = re.compile(r"^STALL (\d+)$")
EDGE = re.compile(r"^EDGE (\d+) ([0-3]) ((?:\w+=\d+ ?)+)$")
TOTALS = re.compile(r"cycle \d+: (\d+) requests accepted, \d+ responses since the last core reset, "
                    r"(\d+) memory reads, (\d+) memory writes$")
CAUSES = [
    "parked behind a full chain",
    "parked for another reason",
    "parked requests issued first",
    "eight responses outstanding",
    "replay of a fill's chain",
    "fill written",
    "update hazard",
    "none of the above",
    "more than one bank",
]


def cause(state):
    if state["retry"] == 1 and state["armed"] == 0:
        return CAUSES[0] if state["full"] == 1 else CAUSES[1]
    if state["retry"] == 1:
        return CAUSES[2]
    if state["credits"] == 0:
        return CAUSES[3]
    if state["replay"] == 1:
        return CAUSES[4]
    if state["fill"] == 1:
        return CAUSES[5]
    if state["hazard"] == 1:
        return CAUSES[6]
    return CAUSES[7]


def read_run(path):
    windows = []
    stalls = []
    edges = collections.defaultdict(dict)
    summary = None
    totals = None
    with open(path) as log:
        lines = log.read().splitlines()
    if not lines or lines[-1] != "BENCH PASS":
        raise ValueError(f"{path}: the run did not pass")
    for line in lines:
        if line.startswith("WINDOW"):
            match = WINDOW.match(line)
            if not match:
                raise ValueError(f"{path}: unparsed line {line!r}")
            windows.append((int(match[1]), int(match[2])))
        elif line.startswith("STALL"):
            match = STALL.match(line)
            if not match:
                raise ValueError(f"{path}: unparsed line {line!r}")
            stalls.append(int(match[1]))
        elif line.startswith("EDGE"):
            match = EDGE.match(line)
            if not match:
                raise ValueError(f"{path}: unparsed line {line!r}")
            state = {key: int(value) for key, value in
                     (item.split("=") for item in match[3].split())}
            edges[int(match[1])][int(match[2])] = state
        elif "requests accepted," in line:
            totals = TOTALS.search(line)
            if not totals:
                raise ValueError(f"{path}: unparsed line {line!r}")
        elif "requests accepted in" in line:
            summary = SUMMARY.search(line)
            if not summary:
                raise ValueError(f"{path}: unparsed line {line!r}")
    if summary is None:
        raise ValueError(f"{path}: no summary of the measured window")
    if totals is None:
        raise ValueError(f"{path}: no totals of the run")
    end, accepted, cycles, stalled = (int(summary[i]) for i in (1, 2, 3, 4))
    if not windows:
        raise ValueError(f"{path}: no WINDOW lines")
    if [offset for offset, _ in windows] != [1000 * (i + 1) for i in range(len(windows))]:
        raise ValueError(f"{path}: WINDOW lines not every 1,000 cycles")
    if len(windows) != cycles // 1000:
        raise ValueError(f"{path}: {len(windows)} WINDOW lines for {cycles} cycles")
    start = end - cycles
    measured = [cycle for cycle in stalls if start <= cycle < end]
    if len(measured) != stalled:
        raise ValueError(f"{path}: {len(measured)} STALL lines for {stalled} stalled cycles")
    counts = [windows[0][1]] + [windows[i][1] - windows[i - 1][1] for i in range(1, len(windows))]
    causes = []
    for cycle in measured:
        blocked = [state for state in edges.get(cycle - 1, {}).values() if state["room"] == 0]
        if not blocked:
            raise ValueError(f"{path}: no bank without room before the stall in cycle {cycle}")
        causes.append((cause(blocked[0]) if len(blocked) == 1 else CAUSES[8], blocked))
    return counts, measured, causes, [int(totals[i]) for i in (1, 2, 3)]


def episodes(cycles):
    lengths = []
    for index, cycle in enumerate(cycles):
        if index == 0 or cycle != cycles[index - 1] + 1:
            lengths.append(0)
        lengths[-1] += 1
    return lengths


def report(grade, folder):
    paths = sorted(glob.glob(os.path.join(folder, "seed_*.log")),
                   key=lambda path: int(re.search(r"seed_(\d+)", path)[1]))
    if not paths:
        raise ValueError(f"{folder}: no seed_N.log")
    ones = []
    threes = []
    lengths = []
    tally = collections.Counter()
    outstanding = []
    whole = [0, 0, 0]
    for path in paths:
        counts, stalls, causes, totals = read_run(path)
        whole = [a + b for a, b in zip(whole, totals)]
        ones += counts
        threes += [sum(counts[i:i + 3]) for i in range(0, len(counts) - 2, 3)]
        lengths += episodes(stalls)
        for name, blocked in causes:
            tally[name] += 1
            if name == CAUSES[3]:
                outstanding.append(blocked[0])
    accepted = sum(ones)
    cycles = 1000 * len(ones)
    stalled = sum(lengths)
    print(f"{grade}: {len(paths)} runs of {cycles // len(paths):,} cycles")
    print(f"  accepted {accepted:,} in {cycles:,} cycles, {1000 * accepted / cycles:.2f} per 1,000")
    print(f"  whole runs: {whole[0]:,} requests, {whole[1]:,} memory reads (one in "
          f"{whole[0] / whole[1]:.1f}), {whole[2]:,} writebacks (one in {whole[0] / whole[2]:.1f})")
    short = sum(1 for count in threes if count < 3000)
    print(f"  3,000-cycle windows short of 3,000: {short} of {len(threes)}, lowest {min(threes):,}")
    short = sum(1 for count in ones if count < 1000)
    print(f"  1,000-cycle windows short of 1,000: {short} of {len(ones)}, lowest {min(ones)}")
    print(f"  trk_req_ready low in {stalled} cycles, {len(lengths)} episodes, "
          f"longest {max(lengths, default=0)}")
    print("  stalled cycles by the state of the bank without room:")
    for name in CAUSES:
        print(f"    {tally[name]:5} {100 * tally[name] / max(stalled, 1):5.1f}%  {name}")
    if outstanding:
        merge = sum(state["merge"] for state in outstanding) / len(outstanding)
        misses = sum(state["misses"] for state in outstanding) / len(outstanding)
        print(f"  with eight responses outstanding: {merge:.1f} of them in the merge's queue "
              f"and {misses:.1f} miss entries open, on average")


def main():
    if len(sys.argv) < 2 or any("=" not in argument for argument in sys.argv[1:]):
        print(__doc__)
        return 2
    for argument in sys.argv[1:]:
        grade, folder = argument.split("=", 1)
        report(grade, folder)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL cannot summarize: {error}")
        sys.exit(1)
