#!/usr/bin/env python3
"""Revision cells of the top's routed DEF: both ties of every bit placed, and the value that their nets give."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*- u_regs\.u_revision\.g_bit\\\[(\d)\\\]\.u_(high|low) (\S+) .*?\+ (PLACED|FIXED|LOCKED|FIRM) "
                  r"\( (-?\d+) (-?\d+) \)", re.M)
NET = re.compile(r"^\s*- (\S+)((?: \( [^)]* \))+)", re.M)
PIN = re.compile(r"\( (\S+) (\S+) \)")
MASTER = {"high": "sg13g2_tiehi", "low": "sg13g2_tielo"}


def fail(message):
    print(f"REVISION FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--value", required=True, help="expected revision byte, such as 0x20")
    arguments = parser.parse_args()
    expected = int(arguments.value, 0)

    try:
        text = open(arguments.def_file).read()
    except OSError as error:
        fail(f"cannot read {arguments.def_file}: {error}")
    components = text[text.find("\nCOMPONENTS "):text.find("\nEND COMPONENTS")]
    nets = text[text.find("\nNETS "):text.find("\nEND NETS")]
    if not components or not nets:
        fail(f"{arguments.def_file} has no COMPONENTS or NETS section")

    cells = {}
    for match in CELL.finditer(components):
        bit, kind, master = int(match.group(1)), match.group(2), match.group(3)
        if master != MASTER[kind]:
            fail(f"bit {bit} {kind} is {master}, wanted {MASTER[kind]}")
        cells[(bit, kind)] = (int(match.group(5)), int(match.group(6)))
    missing = [f"bit {bit} {kind}" for bit in range(8) for kind in ("high", "low") if (bit, kind) not in cells]
    if missing:
        fail(f"{len(missing)} revision cells missing: {', '.join(missing)}")

    drivers = {}
    for match in NET.finditer(nets):
        for instance, pin in PIN.findall(match.group(2)):
            found = re.fullmatch(r"u_regs\.u_revision\.g_bit\\\[(\d)\\\]\.u_(high|low)", instance)
            if found:
                drivers[(int(found.group(1)), found.group(2))] = (match.group(1), len(PIN.findall(match.group(2))))

    value = 0
    for bit in range(8):
        loaded = [kind for kind in ("high", "low") if drivers.get((bit, kind), ("", 1))[1] > 1]
        if len(loaded) != 1:
            fail(f"bit {bit}: {len(loaded)} of its two ties drive a load, wanted exactly one")
        if loaded[0] == "high":
            value |= 1 << bit
    print(f"revision cells: 16 placed, byte 0x{value:02x} (all-layer {value >> 4}, metal {value & 15})")
    if value != expected:
        fail(f"the layout gives 0x{value:02x}, wanted 0x{expected:02x}")
    print(f"REVISION PASS 0x{value:02x}")


if __name__ == "__main__":
    main()
