#!/usr/bin/env python3
"""Idle power against full load: standard-cell power of two windows.

Usage: idle_ratio.py WORKLOAD_REPORT IDLE_REPORT [LIMIT_PCT]
"""

import re
import sys


def cell_power(path):
    with open(path) as report:
        found = re.findall(r"^standard_cell_power_w (\S+)$", report.read(), re.M)
    if len(found) != 1:
        raise ValueError(f"{path}: no standard_cell_power_w line")
    return float(found[0])


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        return 2
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 15.0
    full = cell_power(sys.argv[1])
    idle = cell_power(sys.argv[2])
    if full <= 0.0:
        raise ValueError("full-load power is not positive")
    ratio = 100.0 * idle / full
    verdict = "PASS" if ratio <= limit else "FAIL"
    print(f"{verdict} idle {1e3 * idle:.3f} mW against full load {1e3 * full:.3f} mW: {ratio:.1f}% (at most {limit}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL cannot compare: {error}")
        sys.exit(1)
