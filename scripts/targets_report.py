#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

LATENCY_MAX_CYCLES = 12
SPREAD_MAX_CYCLES = 0
SHIFT_PCT_MIN = 99.0
COMPRESSION_MAX = 2.0
IR_DROP_TOTAL_PCT = 3.0

failures = 0


def verdict(item, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} targets {item}: {detail}", flush=True)
    if not ok:
        failures += 1


def read_report(path):
    if not os.path.isfile(path):
        return None, f"{path} is missing"
    try:
        return json.load(open(path)), ""
    except (OSError, ValueError) as error:
        return None, f"{path} cannot be read ({error})"


def bench_figures(report_path, bench_dir):
    """Returns the bench figures and where they came from.

    The top's sign-off report holds the figures of every bench run it made,
    RTL and netlists, and its worst of each is taken. Without that report the
    bench's own logs stand in, and only logs of runs that passed count."""
    report, problem = read_report(report_path)
    if report is not None:
        figures = report.get("figures", {})

        def worst(name, side):
            return figures.get(f"bench_{side}_{name}", figures.get(f"bench_{name}"))

        found = {
            "start_latency_max_cycles": worst("start_latency_max_cycles", "max"),
            "start_latency_min_cycles": worst("start_latency_min_cycles", "min"),
            "shift_pct": worst("shift_pct", "min"),
            "compression_ratio": worst("compression_ratio", "max"),
        }
        return found, report_path
    found = {}
    for run in ("latency", "workload"):
        log = os.path.join(bench_dir, f"{run}.log")
        if not os.path.isfile(log):
            continue
        lines = [line for line in open(log).read().splitlines() if not line.startswith("- ")]
        if not lines or lines[-1] != "BENCH PASS":
            continue
        for line in lines:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "FIGURE":
                found[fields[1]] = float(fields[2])
    return found, f"bench logs in {bench_dir}, since {problem}"


def ir_drops(path):
    """Returns the worst static drop of each rail, in percent of the supply."""
    report, problem = read_report(path)
    if report is None:
        return None, problem
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        return None, f"{path} has no ir check with items"
    drops = {}
    for item in check["items"]:
        # The command's own items on signoff/pending rows carry no drop.
        if item.get("name", "").startswith("pending/"):
            continue
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if not match or not value:
            return None, f"{path}: ir item {item.get('name')!r} reads {item.get('text')!r}"
        drops[match.group(1)] = float(value.group(1))
    return drops, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--partition-report", required=True)
    parser.add_argument("--bench", required=True)
    args = parser.parse_args()

    # LATENCY AND THROUGHPUT
    figures, source = bench_figures(args.top_report, args.bench)
    print(f"targets: bench figures from {source}")
    latency_max = figures.get("start_latency_max_cycles")
    latency_min = figures.get("start_latency_min_cycles")
    if latency_max is None or latency_min is None:
        verdict("start latency", False, f"no start latency figures in {source}")
        verdict("start latency spread", False, f"no start latency figures in {source}")
    else:
        verdict("start latency", latency_max <= LATENCY_MAX_CYCLES,
                f"{latency_max:g} cycles at the latest channel, at most {LATENCY_MAX_CYCLES}")
        verdict("start latency spread", latency_max - latency_min <= SPREAD_MAX_CYCLES,
                f"{latency_max - latency_min:g} cycles between channels ({latency_min:g} to {latency_max:g}), "
                f"at most {SPREAD_MAX_CYCLES}")
    shift_pct = figures.get("shift_pct")
    verdict("throughput shift_pct", shift_pct is not None and shift_pct >= SHIFT_PCT_MIN,
            f"{shift_pct}% of cycles shift on all groups, at least {SHIFT_PCT_MIN:g}" if shift_pct is not None
            else f"no shift_pct figure in {source}")
    ratio = figures.get("compression_ratio")
    verdict("throughput compression_ratio", ratio is not None and ratio <= COMPRESSION_MAX,
            f"{ratio} channel bits a link bit, at most {COMPRESSION_MAX:g}" if ratio is not None
            else f"no compression_ratio figure in {source}")

    # IR DROP
    # The partition's drop adds to the top's at the partition's supply pins,
    # so the sum of both worst drops bounds the drop at any cell.
    top, top_problem = ir_drops(args.top_report)
    partition, partition_problem = ir_drops(args.partition_report)
    if top is None or partition is None:
        for problem in (top_problem, partition_problem):
            if problem:
                verdict("ir drop", False, problem)
    else:
        for rail in sorted(set(top) | set(partition)):
            if rail not in top or rail not in partition:
                verdict(f"ir drop {rail}", False, f"only one level reports {rail}")
                continue
            total = top[rail] + partition[rail]
            verdict(f"ir drop {rail}", total <= IR_DROP_TOTAL_PCT,
                    f"{total:.3f}% in all (top {top[rail]:.3f}%, partition {partition[rail]:.3f}%), "
                    f"at most {IR_DROP_TOTAL_PCT:g}%")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL targets: stopped by {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
