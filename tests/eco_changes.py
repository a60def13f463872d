#!/usr/bin/env python3
"""Count the instances that an ECO changed between two DEFs of the bank.

Usage: eco_changes.py FROZEN.def ECO.def [--limit PERCENT | --inform]

An instance counts once, however many ways it changed. The bank's instances are
those on at least one signal net of the frozen DEF, so fill, decap and tap cells
are left out of that figure, but any change to them still counts. Exits 1 when
the changed instances reach the limit, when no instance changed, or a DEF cannot
be read. With --inform the count is printed as an INFO line without a limit,
and only a DEF that cannot be read or an ECO that changed nothing fails.
"""

import argparse
import sys

# Etesian-DIR specification, "Late change"
LIMIT_PCT = 3.0


def statements(lines, section):
    """Statements of one DEF section, each as a list of words."""
    inside = False
    words = []
    for line in lines:
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        for word in line.split():
            if word.endswith(";"):
                if word != ";":
                    words.append(word[:-1])
                if words:
                    yield words
                words = []
            else:
                words.append(word)
    raise ValueError(f"no END {section}")


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()

    cells = {}
    for words in statements(lines, "COMPONENTS"):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (words[at + 2], words[at + 3], words[at + 5])
        cells[name] = {"master": master, "place": place, "pins": {}}

    for words in statements(lines, "NETS"):
        if words[0] != "-":
            continue
        net = words[1]
        at = 2
        while at + 3 < len(words) and words[at] == "(":
            inst, pin = words[at + 1], words[at + 2]
            if inst != "PIN" and inst in cells:
                cells[inst]["pins"][pin] = net
            at += 4

    if not cells:
        raise ValueError("no components")
    return cells


def main():
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[2].removeprefix("Usage: "))
    parser.add_argument("frozen")
    parser.add_argument("eco")
    judged = parser.add_mutually_exclusive_group()
    judged.add_argument("--limit", type=float, default=LIMIT_PCT)
    judged.add_argument("--inform", action="store_true")
    arguments = parser.parse_args()

    frozen = read_def(arguments.frozen)
    eco = read_def(arguments.eco)
    bank = sum(1 for cell in frozen.values() if cell["pins"])
    if not bank:
        raise ValueError(f"no instance of {arguments.frozen} is on a signal net")

    changes = {kind: [] for kind in ("added", "removed", "moved", "resized", "reconnected")}
    for name in sorted(set(frozen) | set(eco)):
        before, after = frozen.get(name), eco.get(name)
        if before is None:
            changes["added"].append(f"{name} {after['master']}")
            continue
        if after is None:
            changes["removed"].append(f"{name} {before['master']}")
            continue
        if before["place"] != after["place"]:
            changes["moved"].append(f"{name} {' '.join(before['place'] or ('unplaced',))} to "
                                    f"{' '.join(after['place'] or ('unplaced',))}")
        if before["master"] != after["master"]:
            changes["resized"].append(f"{name} {before['master']} to {after['master']}")
        pins = sorted(set(before["pins"]) | set(after["pins"]))
        moved_pins = [f"{pin} {before['pins'].get(pin, '-')} to {after['pins'].get(pin, '-')}"
                      for pin in pins if before["pins"].get(pin) != after["pins"].get(pin)]
        if moved_pins:
            changes["reconnected"].append(f"{name} {after['master']}: {', '.join(moved_pins)}")

    changed = set()
    for kind, items in changes.items():
        changed.update(item.split()[0] for item in items)
    share = 100.0 * len(changed) / bank

    print(f"bank: {bank} instances on signal nets, {len(frozen)} in all")
    print("  ".join(f"{kind} {len(items)}" for kind, items in changes.items()))
    for kind, items in changes.items():
        for item in items[:20]:
            print(f"  {kind}: {item}")
        if len(items) > 20:
            print(f"  {kind}: {len(items) - 20} more")
    # A database that the ECO did not change is not the ECO: the count then fails too
    if not changed:
        print(f"FAIL no instance changed: {arguments.eco} is not an ECO of {arguments.frozen}")
        return 1
    if arguments.inform:
        print(f"INFO {len(changed)} changed instances, {share:.3f}% of the bank's, no limit applied")
        return 0
    verdict = "PASS" if share < arguments.limit else "FAIL"
    print(f"{verdict} {len(changed)} changed instances, {share:.3f}% of the bank's, limit {arguments.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot read the DEFs: {error}")
        sys.exit(1)
