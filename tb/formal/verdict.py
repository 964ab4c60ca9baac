#!/usr/bin/env python3
"""Verdict of one sby task of tb/formal/engine.sby."""
import argparse
import json
import pathlib
import re
import sys


def properties(workdir, kind):
    design = json.loads((workdir / "model" / "design.json").read_text())
    names = []
    for module in design["modules"]:
        for sort in module["cell_sorts"]:
            if sort["type"] == kind:
                names += [cell["name"] for cell in sort["cells"]]
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("workdir")
    parser.add_argument("task")
    parser.add_argument("--cover", action="store_true")
    arguments = parser.parse_args()
    workdir = pathlib.Path(arguments.workdir)
    task = arguments.task

    problems = []
    status_file = workdir / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "NONE"
    if status != "PASS":
        problems.append(f"status {status}")

    log_file = workdir / "logfile.txt"
    log = log_file.read_text() if log_file.exists() else ""
    elapsed = re.search(r"Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", log)
    seconds = elapsed.group(1) if elapsed else "?"

    # PROPERTIES OF THE TASK
    # A misspelt define would leave only the invariants, which would pass.
    if (workdir / "model" / "design.json").exists():
        if arguments.cover:
            covers = set(properties(workdir, "$cover"))
            summary_file = workdir / status
            summary = summary_file.read_text() if summary_file.exists() else ""
            reached = {name.split(".", 1)[1] for name in
                       re.findall(r"reached cover statement (\S+)", summary)} & covers
            if not covers:
                problems.append("no cover statements")
            elif reached != covers:
                problems.append(f"{len(reached)} of {len(covers)} covers reached")
            detail = f"{len(reached)} of {len(covers)} covers reached"
        else:
            if task not in properties(workdir, "$assert"):
                problems.append(f"no assertion labelled {task}")
            if "successful proof by k-induction" not in log:
                problems.append("no k-induction proof")
            detail = "proved by k-induction"
    else:
        problems.append("no model")

    if problems:
        print(f"{task:<14} FAIL  {seconds:>5} s  {', '.join(problems)}")
        sys.exit(1)
    print(f"{task:<14} PASS  {seconds:>5} s  {detail}")


if __name__ == "__main__":
    main()
