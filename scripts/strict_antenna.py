import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--label", required=True)
parser.add_argument("--allowed", type=float, default=220.0)
arguments = parser.parse_args()

failed = False


def fail(item, text):
    global failed
    print(f"FAIL antenna {arguments.label} {item}: {text}")
    failed = True


# CATEGORIES OF THE DECK
# The kit's deck writes every rule as a category, markers or not. Each
# cumulative rule keeps its ratio as a property of the gate it marks, and
# the property is named after the step (m1_ratio, then sum_m1_m2 and on).
metals = [("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"),
          ("Metal4", "sum_m1_m4"), ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"),
          ("TopMetal2", "sum_m1_tm2")]
vias = [("Via1", "sum_v1"), ("Via2", "sum_v1_v2"), ("Via3", "sum_v1_v3"), ("Via4", "sum_v1_v4"),
        ("TopVia1", "sum_v1_tv1"), ("TopVia2", "sum_v1_tv2")]
ratio_of = {}
for name, ratio in metals:
    ratio_of[f"Ant.b_{name}"] = ratio
    ratio_of[f"Ant.e_{name}"] = ratio
for name, ratio in vias:
    ratio_of[f"Ant.d_{name}"] = ratio
    ratio_of[f"Ant.f_{name}"] = ratio
expected = ["Ant.a", "Ant.c", *ratio_of, "Ant.g", "Ant.h", "Ant.i"]

# REPORT
try:
    root = ElementTree.parse(arguments.report).getroot()
except FileNotFoundError:
    fail("report", f"{arguments.report} is missing")
    sys.exit(1)
except ElementTree.ParseError as error:
    fail("report", f"{arguments.report} cannot be parsed ({error})")
    sys.exit(1)

if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
    fail("report", f"{arguments.report} is not a complete report database")
    sys.exit(1)

descriptions = {}
for category in root.find("categories").iter("category"):
    descriptions[category.findtext("name", "").strip("'")] = category.findtext("description", "")
missing = [name for name in expected if name not in descriptions]
if missing:
    fail("report", f"the deck's categories {', '.join(missing)} are not in {arguments.report}")
    sys.exit(1)

# The allowance is set against the metal limit, so the limit is read from
# the deck's own text and must still be 200.
limits = {}
for name in ratio_of:
    match = re.search(r"= ([0-9.]+)\.$", descriptions[name].strip())
    if match is None:
        fail("report", f"no limit in the description of {name}: {descriptions[name]!r}")
        sys.exit(1)
    limits[name] = float(match.group(1))
if any(limits[f"Ant.b_{name}"] != 200.0 for name, _ in metals):
    fail("report", "the deck's metal limit is no longer 200, so the allowance of 220 does not apply")
    sys.exit(1)

# MARKERS
value_pattern = re.compile(r"\[#?(\w+)\] float: (-?\d+(\.\d*)?([eE][+-]?\d+)?)$")
shape_pattern = re.compile(r"(polygon|box|edge-pair|edge|path|text): \((.*)\)$")
counts = {name: 0 for name in expected}
groups = {}
for item in root.find("items").iter("item"):
    category = item.findtext("category", "").strip("'")
    cell = item.findtext("cell", "")
    if category not in counts:
        fail("report", f"a marker of the unknown category {category!r} in cell {cell}")
        continue
    counts[category] += 1

    shape = None
    values = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        match = value_pattern.match(text)
        if match:
            values[match.group(1)] = float(match.group(2))
        elif shape is None and shape_pattern.match(text):
            shape = shape_pattern.match(text).group(2)
        else:
            fail(category, f"an unparsed value {text!r} in cell {cell}")
    if shape is None:
        fail(category, f"a marker without a shape in cell {cell}")
        continue

    # Markers of one gate are gathered, since a net over the limit on one
    # metal is marked again on every metal above.
    place = (cell, shape)
    group = groups.setdefault(place, {"rules": {}, "values": values})
    group["rules"][category] = values.get(ratio_of.get(category))


def centre(shape):
    points = [(float(x), float(y)) for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", shape)]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


layer_ratios = [("Metal1", "m1_ratio"), ("Metal2", "m2_ratio"), ("Metal3", "m3_ratio"), ("Metal4", "m4_ratio"),
                ("Metal5", "m5_ratio"), ("TopMetal1", "tm1_ratio"), ("TopMetal2", "tm2_ratio")]


def layers(values):
    return ", ".join(f"{name} {values[ratio]:.1f}" for name, ratio in layer_ratios if values.get(ratio, 0) > 0)


# RULES
# The allowance of 220 holds for the metal rule alone. A via ratio has no
# allowance, and a rule that carries no ratio fails on every marker.
over = 0
standing = []
for name in expected:
    if counts[name] == 0:
        continue
    ratios = [group["rules"][name] for group in groups.values() if name in group["rules"]]
    unread = sum(1 for ratio in ratios if ratio is None)
    read = [ratio for ratio in ratios if ratio is not None]
    worst = f", worst ratio {max(read):.1f} against {limits[name]:g}" if read else ""
    if name.startswith("Ant.b_"):
        above = sum(1 for ratio in read if ratio > arguments.allowed)
        within = len(read) - above
        text = f"{counts[name]} markers{worst}, {above} above {arguments.allowed:g}, {within} standing"
        if unread:
            fail(name, f"{text}, {unread} whose ratio cannot be read")
        elif above:
            fail(name, text)
        else:
            print(f"PASS antenna {arguments.label} {name}: {text}")
    elif name in ratio_of:
        fail(name, f"{counts[name]} markers{worst}" + (f", {unread} whose ratio cannot be read" if unread else ""))
    else:
        fail(name, f"{counts[name]} markers, the rule carries no ratio")

for (cell, shape), group in sorted(groups.items(), key=lambda entry: centre(entry[0][1])):
    x, y = centre(shape)
    rules = group["rules"]
    read = {name: ratio for name, ratio in rules.items() if ratio is not None}
    worst_rule = max(read, key=read.get) if read else sorted(rules)[0]
    worst = f"ratio {read[worst_rule]:.1f} on {worst_rule}" if read else f"no ratio on {worst_rule}"
    detail = layers(group["values"])
    text = f"gate at ({x:.3f}, {y:.3f}) in {cell}, {worst}, {len(rules)} rules" + (f" ({detail})" if detail else "")
    within = read and all(name.startswith("Ant.b_") and ratio <= arguments.allowed for name, ratio in read.items())
    if within and len(read) == len(rules):
        standing.append(text)
        print(f"INFO antenna {arguments.label} standing {text}")
    else:
        over += 1
        print(f"INFO antenna {arguments.label} over {text}")

# VERDICT
total = sum(counts.values())
summary = f"{total} markers on {len(groups)} gates, {over} gates over, {len(standing)} standing"
if failed:
    print(f"FAIL antenna {arguments.label} verdict: {summary}")
    sys.exit(1)
print(f"PASS antenna {arguments.label} verdict: {summary}")
