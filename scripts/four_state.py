#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, SCRIPTS)
from gate_sim import CELL_MODELS, SRAM_MODELS, flop_counts, missing_inputs, write_copies  # noqa: E402

# Every port gets a known item, and those held low in a reset a low item too.
ITEMS = 14 + 9


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--rtl", nargs="*", default=[])
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    name = f"four-state {args.label}"

    # INPUTS
    sources = args.rtl + args.netlist
    if not sources:
        print(f"FAIL {name} input: no RTL or netlist given")
        return 1
    missing = missing_inputs(sources + CELL_MODELS + SRAM_MODELS, ["iverilog", "vvp"])
    for problem in missing:
        print(f"FAIL {name} input: {problem}")
    if missing:
        return 1
    os.makedirs(args.work, exist_ok=True)

    # NETLIST COPIES
    if args.netlist:
        copies, texts = write_copies(args.netlist, args.work)
        counts = flop_counts(texts, "sde_top")
        if counts is None or counts[2]:
            print(f"FAIL {name} netlist: sde_top or one of its partitions is missing from {' '.join(args.netlist)}")
            return 1
        sources = args.rtl + copies

    # SIMULATION
    simulation = os.path.join(args.work, "four_state.vvp")
    if os.path.exists(simulation):
        os.remove(simulation)
    log = os.path.join(args.work, "iverilog.log")
    includes = [f"-I{folder}" for folder in sorted({os.path.dirname(os.path.abspath(source)) for source in sources})]
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", *includes, "-s", "four_state_tb", "-o", simulation,
               os.path.join(SCRIPTS, "four_state_tb.v"), *sources, *SRAM_MODELS, *CELL_MODELS]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        print(f"FAIL {name} compile: iverilog exited with {result.returncode}, see {log}")
        return 1
    log = os.path.join(args.work, "vvp.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["vvp", "-n", simulation], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL {name} simulation: no end after {args.timeout} s, see {log}")
        return 1

    # VERDICTS
    lines = open(log).read().splitlines()
    verdicts = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    for line in verdicts:
        print(f"{line[:5]}{name} {line[5:]}")
    if result.returncode or "FOUR-STATE DONE" not in lines or len(verdicts) != ITEMS:
        print(f"FAIL {name} simulation: vvp exited with {result.returncode} and gave {len(verdicts)} "
              f"of {ITEMS} items, see {log}")
        return 1
    return 1 if any(line.startswith("FAIL") for line in verdicts) else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL four-state: stopped by {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
