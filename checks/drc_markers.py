#!/usr/bin/env python3
"""Count the markers of KLayout report databases; exit 1 if there are any or if one can't be read."""
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def main(paths):
    if not paths:
        print("DRC EXTRA FAIL: no report given")
        return 1
    rules = set()
    markers = Counter()
    for path in paths:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            print(f"DRC EXTRA FAIL {path}: report not read ({error})")
            return 1
        if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
            print(f"DRC EXTRA FAIL {path}: not a complete report database")
            return 1
        rules.update(category.findtext("name") for category in root.find("categories"))
        markers.update(item.findtext("category").strip("'") for item in root.find("items"))

    for rule, count in sorted(markers.items()):
        print(f"{rule:24} {count}")
    total = sum(markers.values())
    verdict = "FAIL" if total else "PASS"
    where = paths[0] if len(paths) == 1 else f"{len(paths)} reports"
    print(f"DRC EXTRA {verdict} {where}: {total} markers in {len(markers)} of {len(rules)} rules")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
