#!/usr/bin/env python3
"""Print the chip ID that the benches expect, from the bench defines of the design files.

Every design file given must define CHIP_ID_HEX for its bench, as eight hex digits, and all must agree.
"""
import json
import re
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: chip_id.py DESIGN.json [DESIGN.json ...]")
    found = {}
    for path in sys.argv[1:]:
        try:
            bench = json.load(open(path))["bench"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"CHIP ID FAIL {path}: no bench table ({error})")
        value = (bench.get("defines") or {}).get("CHIP_ID_HEX")
        if value is None:
            sys.exit(f"CHIP ID FAIL {path}: the bench has no CHIP_ID_HEX define")
        if not re.fullmatch(r"[0-9a-fA-F]{8}", value):
            sys.exit(f"CHIP ID FAIL {path}: CHIP_ID_HEX is {value!r}, not eight hex digits")
        found[path] = value.lower()
    if len(set(found.values())) > 1:
        sys.exit("CHIP ID FAIL the design files disagree: " + ", ".join(f"{path} {value}" for path, value in found.items()))
    print(next(iter(found.values())))


if __name__ == "__main__":
    main()
