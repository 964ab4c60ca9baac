#!/usr/bin/env python3
"""Judge the drc check of a sign-off report, for the gate at the end of a
route or ECO stage."""
import json
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: drc_verdict.py REPORT_JSON")
        return 2
    path = sys.argv[1]
    try:
        with open(path) as handle:
            report = json.load(handle)
        check = report["checks"]["drc"]
        status = check["status"]
        items = check["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL drc: no drc check in {path} ({error})")
        return 1

    failed = [item for item in items if item.get("status") != "pass"]
    for item in failed:
        print(f"FAIL drc {item.get('name')}: {item.get('text')}")
    if status != "pass" or failed or not items:
        print(f"FAIL drc: status {status}, {len(failed)} of {len(items)} items not passed ({path})")
        return 1
    print(f"PASS drc: {len(items)} items passed ({path})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
