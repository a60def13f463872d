#!/usr/bin/env python3
"""Excerpt of one sign-off run from a make log, for the run records.

Usage: excerpt.py LOG NAME HEADER...

Prints the lines of the run of configuration NAME (from its "signoff ...: NAME"
line to its verdict), after HEADER lines written as comments. The lock check's
not-applicable line is left out, since a header says why, and the reason of an
open item is cut to a pointer to signoff/pending. Exits 1 if the run or its
verdict is missing.
"""

import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__.splitlines()[2])
    log, name, headers = sys.argv[1], sys.argv[2], sys.argv[3:]
    start = re.compile(r"^signoff [\d.a-z]+: " + re.escape(name) + r" \(")
    verdict = re.compile(r"^SIGNOFF \w+ " + re.escape(name) + r"\b")
    lines = []
    inside = False
    done = False
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not inside:
                inside = bool(start.match(line))
                continue
            if re.match(r"^N/A\s+lock\b", line):
                continue
            line = re.sub(r"\[open: tool: .*\]$", "[open: tool: see signoff/pending]", line)
            line = re.sub(r"\[open: (?!tool:).*\]$", "[open: see signoff/pending]", line)
            lines.append(line)
            if verdict.match(line):
                done = True
                break
    if not done:
        sys.exit(f"excerpt.py: no complete run of {name} in {log}")
    for header in headers:
        print(f"# {header}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
