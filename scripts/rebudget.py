import argparse
import math
import re
import sys

COLUMNS = ["group", "budget", "direction", "context", "check", "slack", "startpoint", "endpoint"]
MAX_CHECKS = ("setup", "recovery")
MIN_CHECKS = ("hold", "removal")
STEP = 50


class Failure(Exception):
    pass


def picoseconds(text, where):
    try:
        return round(float(text) * 1000)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a time in ns")


def nanoseconds(value, places=3):
    return f"{value / 1000:.{places}f}"


def read_budgets(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    match = re.search(r"set budget \[dict create((?:[^\]])*)\]", text)
    if not match:
        raise Failure(f"{path}: no 'set budget [dict create ...]'")
    words = match.group(1).replace("\\\n", " ").split()
    if not words or len(words) % 2:
        raise Failure(f"{path}: the budget dict does not hold name and value pairs")
    budgets = {name: picoseconds(value, path) for name, value in zip(words[::2], words[1::2])}

    # The min rule starts from 0.0 on every port.
    minimums = set(re.findall(r"^set_(?:input|output)_delay .*-min (\S+)", text, re.M))
    if minimums != {"0.0"}:
        raise Failure(f"{path}: min budgets {sorted(minimums)}, expected 0.0 on every port")
    return budgets


def read_slacks(path, label):
    meta = {}
    groups = {}
    header = False
    try:
        file = open(path)
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    with file:
        for number, line in enumerate(file, 1):
            where = f"{path}:{number}"
            line = line.rstrip("\n")
            if line.startswith("# "):
                key, _, value = line[2:].partition("\t")
                meta[key] = value
                continue
            fields = line.split("\t")
            if fields == COLUMNS:
                header = True
                continue
            if len(fields) != len(COLUMNS) or not header:
                raise Failure(f"{where}: cannot parse '{line}'")
            group, budget, direction, context, check, slack, start, end = fields
            if slack not in ("held", "untimed"):
                slack = picoseconds(slack, where)
            entry = groups.setdefault(group, {"budget": budget, "direction": direction, "contexts": {}})
            entry["contexts"].setdefault(context, {})[check] = (slack, start, end)
    if meta.get("label") != label or "sta" not in meta or "trial" not in meta:
        raise Failure(f"{path}: not a port slack table of {label}")
    if not groups:
        raise Failure(f"{path}: no port group")
    return meta, groups


def round_to_step(value, how):
    return how(value / STEP) * STEP


def context_name(instance):
    return instance.rsplit("_", 1)[-1].upper()


def timed(run, group, context, delay, name):
    """The checks of one delay side, or None when every pin is held."""
    checks = run[group]["contexts"].get(context)
    if checks is None:
        raise Failure(f"{name} has no line for {group} at {context}")
    states = {check: value[0] for check, value in checks.items()}
    if states.get(delay) == "held":
        return None
    if states.get(delay) == "untimed":
        raise Failure(f"{group} has no timed {delay} path at {context} in {name}, and its pins are not all held")
    wanted = MAX_CHECKS if delay == "max" else MIN_CHECKS
    found = {check: value for check, value in checks.items() if check in wanted}
    if not found:
        raise Failure(f"{name} has no {delay} line for {group} at {context}")
    return found


def rebudget(budgets, runs, contexts):
    rows = []
    notes = []
    partition_slow = runs["partition_slow"]
    for run, slacks in runs.items():
        if set(slacks) != set(partition_slow):
            raise Failure(f"{run} times the port groups {sorted(slacks)}, partition_slow {sorted(partition_slow)}")
    for group, entry in partition_slow.items():
        direction = "in" if entry["direction"] == "input" else "out"
        if entry["budget"] not in budgets:
            raise Failure(f"{group} uses the budget {entry['budget']}, which the SDC does not set")
        budget = budgets[entry["budget"]]

        for delay, corners in (("max", ("slow",)), ("min", ("slow", "fast"))):
            partition = {}
            flat = {}
            for corner in corners:
                partition[corner] = timed(runs[f"partition_{corner}"], group, "ports", delay, f"partition_{corner}")
                flat[corner] = {
                    context: timed(runs[f"flat_{corner}"], group, instance, delay, f"flat_{corner}")
                    for instance, context in contexts.items()}
            held = [partition[corner] is None for corner in corners]
            held += [flat[corner][context] is None for corner in corners for context in contexts.values()]
            if all(held):
                if delay == "max":
                    notes.append(f"{group}: held by case analysis in mode func, no timed path; budget kept")
                    rows.append([group, direction, "held", "", "", nanoseconds(budget, 2), "", "", "", "",
                                 nanoseconds(budget, 2), "", ""])
                continue
            if any(held):
                raise Failure(f"{group} is held by case analysis in one run and timed in another")

            # The flat slack is the partition's slack with the budget replaced by
            # the outside part O. A max budget is taken from the cycle, so
            # O = budget + partition slack - flat slack. A min budget adds to
            # the hold slack, as the earliest arrival at an input pin and as
            # minus the time an output must hold after the clock, so
            # O = budget + flat slack - partition slack, and a negative O asks
            # the partition for more hold.
            current = budget if delay == "max" else 0
            sign = 1 if delay == "max" else -1
            lines = []
            for corner in corners:
                for check, (part_slack, _, _) in partition[corner].items():
                    for context in contexts.values():
                        if check not in flat[corner][context]:
                            raise Failure(f"{group} has a {check} check in the partition and none at {context} ({corner})")
                        flat_slack, _, endpoint = flat[corner][context][check]
                        outside = current + sign * (part_slack - flat_slack)
                        lines.append((check, corner, context, part_slack, flat_slack, outside, endpoint))
                for context in contexts.values():
                    for check in flat[corner][context]:
                        if check not in partition[corner]:
                            raise Failure(f"{group} has a {check} check at {context} ({corner}) and none in the partition")

            worst_flat = min(line[4] for line in lines)
            worst = next(line for line in lines if line[4] == worst_flat)
            where = f"{worst[2]} ({worst[1]}, ``{worst[6]}``)"
            if delay == "max":
                largest = max(line[5] for line in lines)
                if worst_flat > 0:
                    new = round_to_step(largest + worst_flat / 2, lambda steps: math.floor(steps + 0.5))
                else:
                    # Rounded up, so that the partition sees at least its real context.
                    new = round_to_step(largest, math.ceil)
                    notes.append(f"{group}: flat {worst[0]} slack {nanoseconds(worst_flat)} ns at {where}, "
                                 f"max budget {nanoseconds(new, 2)} ns gives the partition its real context")
            else:
                new = current
                if worst_flat < 0:
                    # Only the failing paths set the new min budget. Where the
                    # flat hold passes, the partition's margin already covers
                    # what the top falls short of.
                    smallest = min(line[5] for line in lines if line[4] < 0)
                    new = min(current, round_to_step(smallest, math.floor))
                    if new < current:
                        notes.append(f"{group}: flat {worst[0]} slack {nanoseconds(worst_flat)} ns at {where}, "
                                     f"min budget {nanoseconds(new, 2)} ns moves the deficit into the partition")
                    else:
                        notes.append(f"{group}: flat {worst[0]} slack {nanoseconds(worst_flat)} ns at {where} "
                                     f"lies inside the partition already; min budget kept")

            for check, corner, context, part_slack, flat_slack, outside, _ in lines:
                rows.append([group, direction, check, corner, context, nanoseconds(current, 2), nanoseconds(outside),
                             nanoseconds(sign * (current - outside)), nanoseconds(part_slack), nanoseconds(flat_slack),
                             nanoseconds(new, 2), nanoseconds(sign * (new - outside)),
                             nanoseconds(part_slack + sign * (current - new))])
    return rows, notes


HEADINGS = ["port group", "dir", "check", "corner", "context", "budget", "outside", "top", "partition",
            "flat", "new budget", "top new", "partition new"]


def plain_table(rows, trial):
    headings = (["run"] if trial else []) + HEADINGS
    body = [(["TRIAL"] if trial else []) + row for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(headings, *body)]
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [line(headings), line(["-" * width for width in widths])] + [line(row) for row in body], widths


def rst_table(rows, trial):
    lines, widths = plain_table(rows, trial)
    border = "  ".join("=" * width for width in widths)
    return [border, lines[0], border] + lines[2:] + [border]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--flat-slow", required=True)
    parser.add_argument("--flat-fast", required=True)
    parser.add_argument("--partition-slow", required=True)
    parser.add_argument("--partition-fast", required=True)
    parser.add_argument("--rst", required=True)
    arguments = parser.parse_args()

    try:
        budgets = read_budgets(arguments.budgets)
        metas = {}
        runs = {}
        for label in ("flat_slow", "flat_fast", "partition_slow", "partition_fast"):
            metas[label], runs[label] = read_slacks(getattr(arguments, label), label)
        instances = list(runs["flat_slow"][next(iter(runs["flat_slow"]))]["contexts"])
        contexts = {instance: context_name(instance) for instance in instances}
        if len(set(contexts.values())) != len(contexts):
            contexts = {instance: instance for instance in instances}
        if "ports" in contexts:
            raise Failure(f"{arguments.flat_slow} times the ports, not the partition's instances")
        rows, notes = rebudget(budgets, runs, contexts)
    except Failure as failure:
        print(f"FAIL rebudget: {failure}")
        return 1

    trial = any(meta["trial"] == "1" for meta in metas.values())
    versions = ", ".join(sorted({meta["sta"] for meta in metas.values()}))
    flat = metas["flat_slow"]
    partition = metas["partition_slow"]

    def source(quote):
        def spefs(text):
            read = {}
            for pair in text.split():
                design, _, spef = pair.partition("=")
                read.setdefault(spef, []).append(design)
            return "; ".join(f"{quote(spef)} for {', '.join(designs)}" for spef, designs in read.items()) or "no SPEF"
        line = (f"Flat: {', '.join(map(quote, flat['netlists'].split()))} with {spefs(flat['spefs'])}; {quote(flat['sdc'])}. "
                f"Partition: {', '.join(map(quote, partition['netlists'].split()))} with {spefs(partition['spefs'])}; "
                f"{quote(partition['sdc'])}. "
                f"Budgets: {quote(arguments.budgets)}. OpenSTA {versions}.")
        return ("TRIAL without the top's SPEF, not a rebudget. " if trial else "") + line

    notes = [("TRIAL " if trial else "") + note for note in notes]
    print(source(lambda name: name))
    print()
    for line in plain_table(rows, trial)[0]:
        print(line)
    print()
    for note in notes:
        print(note.replace("``", ""))

    rst = [source(lambda name: f"``{name}``"), ""] + rst_table(rows, trial) + [""] + [f"* {note}" for note in notes]
    with open(arguments.rst, "w") as file:
        file.write("\n".join(rst) + "\n")
    return 2 if trial else 0


if __name__ == "__main__":
    sys.exit(main())
