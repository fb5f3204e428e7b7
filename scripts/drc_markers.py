import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def main():
    if len(sys.argv) != 2:
        print("usage: drc_markers.py REPORT.lyrdb")
        return 2
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print("drc markers: cannot read %s: %s" % (sys.argv[1], error))
        return 1
    rules = [category.findtext("name") for category in root.iter("category")]
    items = root.find("items")
    if items is None or not rules:
        print("drc markers: %s has no rule list or no item list" % sys.argv[1])
        return 1
    counts = Counter(item.findtext("category").strip("'") for item in items.findall("item"))
    for rule, count in sorted(counts.items()):
        print("drc markers: %s %d" % (rule, count))
    print("drc markers: %d rules checked, %d markers" % (len(rules), sum(counts.values())))
    return 1 if counts else 0


if __name__ == "__main__":
    sys.exit(main())
