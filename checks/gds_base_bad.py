#!/usr/bin/env python3
"""Test GDS files for the base-layer comparison: one cell instance moved, or one Metal2 shape added."""

import argparse
import re
import sys

import klayout.db as db

METAL2 = (10, 0)
PLACE = re.compile(r"^    at \((-?[\d.]+), (-?[\d.]+)\) ")
LAYER_LINE = re.compile(r"^(\S+)\s+\d+\s+")


def load(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"{path} has no cell {top_name}")
    return layout, top


def write_box(path, box, dbu):
    with open(path, "w") as stream:
        stream.write(f"{box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}\n")


def move(arguments):
    """Moves the instance of the master that lies nearest to the middle of the top cell."""
    layout, top = load(arguments.gds, arguments.top)
    master = layout.cell(arguments.master)
    if master is None:
        sys.exit(f"{arguments.gds} has no cell {arguments.master}")
    middle = top.bbox().center()
    candidates = [instance for instance in top.each_inst()
                  if instance.cell_index == master.cell_index() and not instance.is_regular_array()]
    if not candidates:
        sys.exit(f"no single instance of {arguments.master} in {arguments.top}")
    instance = min(candidates, key=lambda item: item.bbox().center().distance(middle))
    before = instance.bbox()
    step = int(round(arguments.step / layout.dbu))
    instance.transform(db.Trans(step, 0))
    after = instance.bbox()
    layout.write(arguments.out)
    write_box(arguments.out + ".box", before + after, layout.dbu)
    print(f"{arguments.out}: {arguments.master} at ({before.left * layout.dbu:.2f}, {before.bottom * layout.dbu:.2f}) "
          f"um moved by {arguments.step:g} um along x")
    return 0


def add_metal2(arguments):
    """Adds a Metal2 square in the middle of the top cell."""
    layout, top = load(arguments.gds, arguments.top)
    middle = top.bbox().center()
    half = int(round(arguments.size / 2 / layout.dbu))
    box = db.Box(middle.x - half, middle.y - half, middle.x + half, middle.y + half)
    top.shapes(layout.layer(*METAL2)).insert(box)
    layout.write(arguments.out)
    write_box(arguments.out + ".box", box, layout.dbu)
    print(f"{arguments.out}: Metal2 square of {arguments.size:g} um added at "
          f"({middle.x * layout.dbu:.2f}, {middle.y * layout.dbu:.2f}) um")
    return 0


def places_in_box(arguments):
    """Passes when each named layer is reported with a place inside the altered box (grown by the margin)."""
    with open(arguments.box) as stream:
        x0, y0, x1, y1 = (float(value) for value in stream.read().split())
    x0, y0, x1, y1 = x0 - arguments.margin, y0 - arguments.margin, x1 + arguments.margin, y1 + arguments.margin
    found = {}
    layer = None
    with open(arguments.log) as stream:
        for line in stream:
            named = LAYER_LINE.match(line)
            if named and not line.startswith(" "):
                layer = named.group(1)
                continue
            place = PLACE.match(line)
            if place and layer is not None:
                x, y = float(place.group(1)), float(place.group(2))
                found[layer] = found.get(layer, False) or (x0 <= x <= x1 and y0 <= y <= y1)
    missing = [layer for layer in arguments.layers if not found.get(layer)]
    if missing:
        print(f"{arguments.log}: no place inside ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) um "
              f"for {', '.join(missing)}")
        return 1
    verb = "differs" if len(arguments.layers) == 1 else "differ"
    print(f"{arguments.log}: {', '.join(arguments.layers)} {verb} inside ({x0:.2f}, {y0:.2f}) to "
          f"({x1:.2f}, {y1:.2f}) um")
    return 0


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    moved = commands.add_parser("move", help="move one cell instance along x")
    moved.add_argument("--master", default="sg13g2_nand2_1")
    moved.add_argument("--step", type=float, default=0.48, help="distance in um, one site by default")
    metal = commands.add_parser("metal2", help="add one Metal2 square")
    metal.add_argument("--size", type=float, default=2.0, help="side in um")
    for command in (moved, metal):
        command.add_argument("--gds", required=True)
        command.add_argument("--top", required=True)
        command.add_argument("--out", required=True)
    inside = commands.add_parser("places-in-box", help="test the comparison's places against the altered box")
    inside.add_argument("--log", required=True)
    inside.add_argument("--box", required=True)
    inside.add_argument("--margin", type=float, default=1.0, help="um")
    inside.add_argument("layers", nargs="+")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    action = {"move": move, "metal2": add_metal2, "places-in-box": places_in_box}[arguments.command]
    return action(arguments)


if __name__ == "__main__":
    sys.exit(main())
