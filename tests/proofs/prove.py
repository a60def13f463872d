#!/usr/bin/env python3
"""Run one proof on the bank with Yosys: the golden bank's invariants, or a mutant against it."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
HARNESS = ["macros.sv", "bank_ports.sv", "bank_invariants.sv", "bank_proof.sv"]

# Steps of the bounded run from power-up: two reset cycles, then traffic
BASE_STEPS = 8

# Cases that a run from power-up must reach within the steps given: a replayed
# request deciding in the tracked set, and a request there behind a bypassed
# clear of way 1 (through an uncorrectable tag at the earliest)
REACHED = {"u_golden.u_invariants.chain_reached": 16, "u_golden.u_invariants.bypass_reached": 22}


def run_yosys(script, log):
    log.unlink(missing_ok=True)
    command = ["yosys", "-q", "-l", str(log), str(script)]
    try:
        done = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    except FileNotFoundError:
        return 127, ""
    text = log.read_text() if log.exists() else ""
    return done.returncode, text


def sat_verdict(status, text):
    if status != 0:
        return "did not run"
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return "proved"
    if "SAT proof finished - model found: FAIL!" in text:
        return "failed"
    if "TIMEOUT" in text:
        return "timed out"
    return "did not run"


# Every x and undriven net becomes a free value, new in each step. Each copy
# has its own, except that the mutant proofs share the macros' free values.
def elaborate(build, sources, defines):
    script = build / "elaborate.ys"
    lines = [f"read_slang --top bank_proof {' '.join('-D ' + name for name in defines)} "
             + " ".join(str(path) for path in sources),
             "hierarchy -top bank_proof", "proc", "memory_collect", "memory_map",
             "setundef -undriven -anyseq", "opt_clean", f"write_json {build / 'elaborated.json'}"]
    script.write_text("\n".join(lines) + "\n")
    status, text = run_yosys(script, build / "elaborate.log")
    if status != 0:
        sys.exit(f"prove: elaboration failed, see {build / 'elaborate.log'}")


def prepare(build, options):
    command = [sys.executable, str(HERE / "proof_netlist.py"), str(build / "elaborated.json"),
               str(build / "netlist.json"), "--top", "bank_proof"] + options
    done = subprocess.run(command, capture_output=True, text=True)
    (build / "netlist.log").write_text(done.stdout + done.stderr)
    if done.returncode != 0:
        sys.exit(f"prove: {done.stderr.strip()}")
    print(done.stdout.strip())


def sat_script(build, name, command, init):
    script = build / f"{name}.ys"
    lines = [f"read_json {build / 'netlist.json'}", "hierarchy -top bank_proof", "prep -top bank_proof",
             "setattr -set keep 1 w:u_golden.u_invariants.*_reached", "chformal -lower", "chformal -cover -remove",
             "async2sync", "formalff -clk2ff", "opt -fast"]
    if not init:
        lines.append("setattr -unset init")
    lines.append(command)
    script.write_text("\n".join(lines) + "\n")
    return script


def failed_checks(vcd):
    """Assertion nets (check_N or proof.*) that are low in the last step of a trace."""
    if not vcd.exists():
        return []
    ids, values = {}, {}
    for line in vcd.read_text().splitlines():
        words = line.split()
        if words[:1] == ["$var"] and re.match(r"\\?(check_\d+|proof\.)", words[4]):
            ids[words[3]] = words[4].lstrip("\\")
        elif len(words) == 1 and words[0][:1] in "01" and words[0][1:] in ids:
            values[ids[words[0][1:]]] = words[0][0]
    return sorted(name for name, value in values.items() if value == "0")


# Invariants of the golden bank: a bounded run from power-up, then an induction
# step. The step assumes every assertion in one state and proves each group of
# them in the next, the groups side by side. The reach runs look for a trace
# to each case of REACHED, and pass when they find one. A bad input runs the
# step alone, which must fail.
def prove_invariants(build, threads, timeout, bounded):
    labels = dict(line.split(" ", 1) for line in (build / "checks.txt").read_text().splitlines())
    jobs = []
    if bounded:
        jobs.append(("base", sat_script(build, "base", f"sat -seq {BASE_STEPS} -set-assumes -prove-asserts "
                                        f"-timeout {timeout} -dump_vcd {build / 'base.vcd'}", init=True)))
    for index in range(threads):
        proves = " ".join(f"-prove {name} 1" for name in sorted(labels)[index::threads])
        jobs.append((f"step{index}", sat_script(
            build, f"step{index}", f"sat -seq 2 -set-assumes -set-at 1 check_all 1 {proves} -prove-skip 1 "
            f"-show-public -timeout {timeout} -dump_vcd {build / f'step{index}.vcd'}", init=False)))
    if bounded:
        for index, (net, steps) in enumerate(REACHED.items()):
            jobs.append((f"reach{index}", sat_script(
                build, f"reach{index}", f"sat -seq {steps} -set-assumes -prove {net} 0 -show-inputs "
                f"-timeout {timeout} -dump_vcd {build / f'reach{index}.vcd'}", init=True)))
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        results = dict(zip([name for name, _ in jobs],
                           pool.map(lambda job: run_yosys(job[1], build / f"{job[0]}.log"), jobs)))
    verdicts = {}
    for name, (status, text) in results.items():
        verdict = sat_verdict(status, text)
        if name.startswith("reach"):
            net = list(REACHED)[int(name[5:])]
            reached = verdict == "failed"
            print(f"{name}: {net.split('.')[-1]} {'reached' if reached else 'not reached: ' + verdict}")
            verdicts[name] = "proved" if reached else "not reached"
            continue
        print(f"{name}: {verdict}")
        verdicts[name] = verdict
        if verdict == "failed":
            for check in failed_checks(build / f"{name}.vcd"):
                print(f"  {check}: {labels.get(check, '?')}")
    return verdicts


# A mutant against the golden bank: one step from any state that the golden
# invariants allow, with the mutant's registers reading the golden ones
def prove_mutant(build, timeout):
    script = sat_script(build, "step", f"sat -seq 1 -set-assumes -prove-asserts -show-public "
                        f"-timeout {timeout} -dump_vcd {build / 'step.vcd'}", init=False)
    status, text = run_yosys(script, build / "step.log")
    verdict = sat_verdict(status, text)
    print(f"step: {verdict}")
    if verdict == "failed":
        for check in failed_checks(build / "step.vcd"):
            print(f"  {check}")
    return {"step": verdict}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["invariants", "mutant"])
    parser.add_argument("--design", default=str(ROOT / "designs/dir_bank.json"))
    parser.add_argument("--build", required=True)
    parser.add_argument("--mutant", help="mutant of tests/proofs/mutants.py")
    parser.add_argument("--flag", action="append", default=[], help="passed to proof_netlist.py")
    parser.add_argument("--from-power-up", action="store_true",
                        help="compare the copies from power-up rather than from the end of reset")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each solver call")
    parser.add_argument("--expect-failure", action="store_true",
                        help="a bad input: pass only if the proof fails")
    args = parser.parse_args()

    started = time.time()
    build = pathlib.Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    for stale in build.glob("*.vcd"):
        stale.unlink()

    design = json.load(open(args.design))
    golden = [ROOT / name for name in design["files"]]
    harness = [HERE / name for name in HARNESS]

    # Sources: for invariants the golden bank (or a mutated copy of it, as a bad
    # input), for a mutant both copies side by side
    if args.kind == "invariants":
        sources = golden
        if args.mutant:
            done = subprocess.run([sys.executable, str(HERE / "mutants.py"), args.mutant, args.design,
                                   str(build / "rtl"), "--in-place"], capture_output=True, text=True, cwd=ROOT)
            if done.returncode != 0:
                sys.exit(f"prove: {done.stderr.strip()}")
            sources = [build / "rtl" / path.name for path in golden]
        elaborate(build, sources + harness, [])
        prepare(build, ["--expose-checks", str(build / "checks.txt")])
        verdicts = prove_invariants(build, args.threads, args.timeout, bounded=not args.expect_failure)
    else:
        if not args.mutant:
            sys.exit("prove: a mutant proof needs --mutant")
        done = subprocess.run([sys.executable, str(HERE / "mutants.py"), args.mutant, args.design,
                               str(build / "mutant")], capture_output=True, text=True, cwd=ROOT)
        if done.returncode != 0:
            sys.exit(f"prove: {done.stderr.strip()}")
        print(done.stderr.strip())
        copies = [pathlib.Path(line) for line in done.stdout.split()]
        elaborate(build, golden + copies + harness, ["MUTANT"] + (["FROM_POWER_UP"] if args.from_power_up else []))
        options = ["--share", "u_golden", "u_mutant", "--start", "compared", "--assume-from", "bank_invariants.sv"]
        for flag in args.flag:
            options += ["--flag", flag]
        prepare(build, options)
        verdicts = prove_mutant(build, args.timeout)

    # A bad input must give a counterexample; a run that stops or times out
    # shows nothing
    seconds = round(time.time() - started)
    if args.expect_failure:
        caught = "failed" in verdicts.values()
        print(f"{'BAD INPUT FAILS, as it must' if caught else 'BAD INPUT NOT CAUGHT'} ({seconds} s)")
        return 0 if caught else 1
    passed = all(verdict == "proved" for verdict in verdicts.values())
    print(f"{'PROVED' if passed else 'NOT PROVED'} ({seconds} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
