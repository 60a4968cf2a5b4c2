#!/usr/bin/env python3
"""Count the markers of a KLayout report database; exit 1 if there are any or if it can't be read."""
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def main(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"DRC EXTRA FAIL {path}: report not read ({error})")
        return 1
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        print(f"DRC EXTRA FAIL {path}: not a complete report database")
        return 1

    rules = [category.findtext("name") for category in root.find("categories")]
    markers = Counter(item.findtext("category").strip("'") for item in root.find("items"))
    for rule, count in sorted(markers.items()):
        print(f"{rule:24} {count}")
    total = sum(markers.values())
    verdict = "FAIL" if total else "PASS"
    print(f"DRC EXTRA {verdict} {path}: {total} markers in {len(markers)} of {len(rules)} rules")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
