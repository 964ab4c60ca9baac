import os
import sys
import xml.etree.ElementTree as ElementTree

source, folder = sys.argv[1], sys.argv[2]

# CUT SHORT
with open(source, "rb") as report:
    text = report.read()
with open(os.path.join(folder, "cut_short.lyrdb"), "wb") as report:
    report.write(text[: len(text) // 2])

# NO CATEGORY
tree = ElementTree.parse(source)
categories = tree.getroot().find("categories")
for category in categories.findall("category"):
    if category.findtext("name") == "Ant.i":
        categories.remove(category)
tree.write(os.path.join(folder, "no_category.lyrdb"), encoding="utf-8", xml_declaration=True)

# NO RATIO
tree = ElementTree.parse(source)
for item in tree.getroot().find("items").findall("item"):
    if item.findtext("category") == "'Ant.b_Metal1'":
        values = item.find("values")
        for value in values.findall("value"):
            if value.text.startswith("[#m1_ratio]"):
                values.remove(value)
tree.write(os.path.join(folder, "no_ratio.lyrdb"), encoding="utf-8", xml_declaration=True)

if os.path.exists(os.path.join(folder, "no_report.lyrdb")):
    os.remove(os.path.join(folder, "no_report.lyrdb"))
