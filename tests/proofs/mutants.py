#!/usr/bin/env python3
"""Write a mutated copy of the bank's RTL, with every module renamed NAME_mutant."""

import argparse
import json
import pathlib
import re
import sys

# Each mutant changes one place, found by a pattern that must match exactly once.
# The first three are survivors of the mutation check; the others matter and
# serve to see the proofs fail.
MUTANTS = {
    "bypass_bit1": {
        "file": "rtl/bank_line_state.sv",
        "pattern": r"next_valid = next_valid & ~clear_ways;",
        "replacement": "next_valid = next_valid & (~clear_ways | 4'b0010);",
        "change": "bit 1 of ~clear_ways stuck at 1 in the tag stage's valid-bit bypass",
    },
    "chain_park": {
        "file": "rtl/dir_bank.sv",
        "pattern": r"(end else if \(from_chain\) begin\s*park = )1'b1;",
        "replacement": r"\g<1>1'b0;",
        "change": "the from-chain arm of the decision stage no longer parks",
    },
    "victim_issued_reset": {
        "file": "rtl/bank_miss_table.sv",
        "pattern": r"(victim_pending\[e\] <= 1'b0;\s*victim_issued\[e\] <= )1'b0;",
        "replacement": r"\g<1>1'b1;",
        "change": "reset value of a miss entry's victim-issued flag stuck at 1",
    },
    "bypass_valid1": {
        "file": "rtl/bank_line_state.sv",
        "pattern": r"next_valid = valid\[tag_set\];",
        "replacement": "next_valid = valid[tag_set] | 4'b0010;",
        "change": "bit 1 of the valid bits read into the tag stage's bypass stuck at 1",
    },
    "stop_park": {
        "file": "rtl/dir_bank.sv",
        "pattern": r"(end else if \(stop\) begin\s*park = )!is_hint;",
        "replacement": r"\g<1>1'b0;",
        "change": "a request that meets a stopped way no longer parks",
    },
    "victim_issued_kept": {
        "file": "rtl/bank_miss_table.sv",
        "pattern": r"(victim_pending\[e\] <= 1'b0;\s*victim_issued\[e\] <= )1'b0;"
                   r"([\s\S]*?victim_pending\[e\] <= allocate_victim;\s*)victim_issued\[e\] <= 1'b0;",
        "replacement": r"\g<1>1'b1;\g<2>victim_issued[e] <= victim_issued[e];",
        "change": "victim-issued flag set by reset and kept through an allocation",
    },
    "fill_invalid": {
        "file": "rtl/bank_line_state.sv",
        "pattern": r"valid\[fill_set\]\[fill_way\] <= 1'b1;",
        "replacement": "valid[fill_set][fill_way] <= 1'b0;",
        "change": "a fill leaves its way invalid",
    },
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("design", help="the design's description (designs/dir_bank.json)")
    parser.add_argument("output", help="folder for the copies")
    parser.add_argument("--in-place", action="store_true",
                        help="mutate a plain copy, with the module names kept")
    args = parser.parse_args()

    mutant = MUTANTS[args.mutant]
    files = json.load(open(args.design))["files"]
    targets = [name for name in files if name.endswith(mutant["file"])]
    if len(targets) != 1:
        sys.exit(f"mutants: {len(targets)} files of the design end in {mutant['file']}, not one")

    sources = {name: pathlib.Path(name).read_text() for name in files}
    modules = [module for text in sources.values() for module in re.findall(r"^module\s+(\w+)", text, re.M)]

    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    written = []
    for name, text in sources.items():
        if name == targets[0]:
            text, count = re.subn(mutant["pattern"], mutant["replacement"], text)
            if count != 1:
                sys.exit(f"mutants: the pattern of {args.mutant} matches {count} times in {name}, not once")
        if not args.in_place:
            if not re.search(r"^module\s", text, re.M):
                continue
            for module in modules:
                text = re.sub(rf"\b{module}\b", f"{module}_mutant", text)
        target = output / pathlib.Path(name).name
        target.write_text(text)
        written.append(str(target))
    print("\n".join(written))
    print(f"mutants: {args.mutant}: {mutant['change']}", file=sys.stderr)


if __name__ == "__main__":
    main()
