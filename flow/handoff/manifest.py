#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# SIGN-OFF INPUTS
# Each source must be the file that the named sign-off run read. The run
# records a hash for each input under the path it was given, which may
# differ from the path of a kept copy, so the pairs name both.
def check(arguments):
    with open(arguments.report) as stream:
        inputs = json.load(stream).get("inputs", {})
    failures = 0
    for pair in arguments.pairs:
        key, _, path = pair.partition("=")
        if key not in inputs:
            print(f"handoff: {arguments.report} lists no input {key}")
            failures += 1
        elif sha256(path) != inputs[key]:
            print(f"handoff: {path} is not the {key} that sign-off read ({arguments.report})")
            failures += 1
        else:
            print(f"handoff: {path} is the {key} of {arguments.report}")
    return 1 if failures else 0


# MANIFEST
# The sources list gives each view's file, what it is, where it came from,
# and the run and commit that made it. Every file of the hand-off must be in
# it and none may be empty.
def write(arguments):
    rows = []
    with open(arguments.sources) as stream:
        for line in stream:
            if line.strip():
                rows.append(line.rstrip("\n").split("\t"))
    listed = {row[0] for row in rows}
    present = set()
    for folder, _, files in os.walk(arguments.dir):
        for name in files:
            present.add(os.path.relpath(os.path.join(folder, name), arguments.dir))
    failures = 0
    for name in sorted(present - listed):
        print(f"handoff: {name} is in the hand-off but not in its sources list")
        failures += 1
    for name in sorted(listed - present):
        print(f"handoff: {name} is listed but was not written")
        failures += 1
    for row in rows:
        path = os.path.join(arguments.dir, row[0])
        if row[0] in present and os.path.getsize(path) == 0:
            print(f"handoff: {row[0]} is empty")
            failures += 1
    if failures:
        return 1

    header = ["file", "sha256", "view", "run", "commit", "source"]
    lines = ["\t".join(header)]
    sums = []
    for name, view, source, run, commit in sorted(rows):
        digest = sha256(os.path.join(arguments.dir, name))
        lines.append("\t".join([name, digest, view, run, commit, source]))
        sums.append(f"{digest}  {name}")
    with open(os.path.join(arguments.dir, "MANIFEST"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.dir, "SHA256SUMS"), "w") as stream:
        stream.write("\n".join(sums) + "\n")
    return 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
check_parser = commands.add_parser("check")
check_parser.add_argument("report")
check_parser.add_argument("pairs", nargs="+", metavar="KEY=PATH")
write_parser = commands.add_parser("write")
write_parser.add_argument("dir")
write_parser.add_argument("sources")
arguments = parser.parse_args()
sys.exit(check(arguments) if arguments.command == "check" else write(arguments))
