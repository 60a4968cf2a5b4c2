import argparse
import math
import sys
import time

import klayout.db as db


# spacings and sizes in um, each kept clear of the kit's rule named beside it
SEAL_CLEARANCE = 6.0            # Seal.b 4.9
DEVICE_CLEARANCE = 1.5          # AFil.c 1.1, AFil.d 1.0, GFil.d 1.1, GFil.e 1.1 to anything inside a cell
BLOCK_CLEARANCE = 2.0           # partitions, pads and bond pads, every layer
# Metal5 fill also goes over the partitions, clear of their own shapes by the metal space: they draw 19%
# Metal5, and the windows that lie mostly over them stayed under 25% (M5Fil.h) with fill beside them only.
OVER_BLOCKS = {"Metal5"}
METAL_SPACE = 0.6               # MFil.c 0.42 to drawn metal, MFil.b 0.42 between fill shapes
GATPOLY_SPACE = 1.0             # GFil.c 0.8 between GatPoly fill of two passes
TILE = 200.0
TILE_GAP = 0.5                  # half the space left between the fill of two tiles

# Each pass fills on a lattice fixed to the die's origin (Metal2 aside, below), so fill shapes of one pass
# keep their pitch across tiles and polygons, and each later pass keeps the space to the earlier ones. Sizes
# and pitches are multiples of the 5 nm grid.

# Activ fill always lies under GatPoly fill that overlaps it by 0.3 all round (GFil.j 0.18), so one
# pattern serves both densities in the little room outside the cells. The width limits (AFil.a, GFil.a)
# bound only the narrow side, and strips fill that room better than squares.
DEVICE_OVERLAP = 0.3
DEVICE_PATTERNS = [
    # (GatPoly width, height, pitch x, pitch y): GatPoly under 5 wide (GFil.a), 0.9 apart (GFil.c 0.8)
    (19.1, 4.9, 20.0, 5.8),
    (4.9, 19.1, 5.8, 20.0),
    (4.9, 4.9, 5.8, 5.8),
    (2.0, 2.0, 3.0, 3.0),
]

# (width, height, pitch x, pitch y, origin y), all below 5 (MFil.a2) and from 1.2 up (MFil.a1 1.0)
ROW = 3.78
METAL_PATTERNS = [(4.0, 4.0, 4.6, 4.6, 0.0), (4.0, 1.6, 4.6, 2.2, 0.0), (1.6, 4.0, 2.2, 4.6, 0.0),
                  (1.2, 4.0, 1.8, 4.6, 0.0), (4.0, 1.2, 4.6, 1.8, 0.0), (1.2, 1.2, 1.8, 1.8, 0.0)]
# Metal1 rails of the rows leave 2.14 um between them once spaced, which a lattice only fills in step
# with the rows.
METAL1_PATTERNS = [(4.0, 4.0, 4.6, 4.6, 0.0), (4.0, 1.6, 4.6, ROW, 1.09), (1.2, 1.2, 1.8, 1.8, 0.0)]
# Metal2 runs upright between the rows' pins at any track, and a fixed lattice leaves it under its density
# limit. Its fill takes its origin from each polygon, and shapes of two polygons that come closer than the
# fill space are dropped.
FREE_ORIGIN = {"Metal2"}

# fill stops in a tile once its metal reaches this, which keeps every window well under MFil.k (75%)
# and the die under Mn.k (60%)
METAL_TARGET = {"Metal1": 0.60, "Metal2": 0.60, "Metal3": 0.55, "Metal4": 0.55, "Metal5": 0.60}

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
ACTIV, GATPOLY, TRANS, NO_METAL_FILL = 1, 5, 26, (160, 0)
DRAWING, PIN, FILLER, NOFILL = 0, 2, 22, 23

PAD_PREFIXES = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")

# kit density rules: (layers joined, layer taken out, global min, global max, window min, window max)
DENSITY_RULES = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], None, 0.35, 0.55, 0.25, 0.65),
    "GatPoly": ([(5, 0), (5, 22)], None, 0.15, None, None, None),
    "Metal1": ([(8, 0), (8, 22)], (8, 24), 0.35, 0.60, 0.25, 0.75),
    "Metal2": ([(10, 0), (10, 22)], (10, 24), 0.35, 0.60, 0.25, 0.75),
    "Metal3": ([(30, 0), (30, 22)], (30, 24), 0.35, 0.60, 0.25, 0.75),
    "Metal4": ([(50, 0), (50, 22)], (50, 24), 0.35, 0.60, 0.25, 0.75),
    "Metal5": ([(67, 0), (67, 22)], (67, 24), 0.35, 0.60, 0.25, 0.75),
    "TopMetal1": ([(126, 0), (126, 22)], (126, 24), 0.25, 0.70, None, None),
    "TopMetal2": ([(134, 0), (134, 22)], (134, 24), 0.25, 0.70, None, None),
}
WINDOW = 800.0
WINDOW_STEP = 400.0


def parse_arguments():
    parser = argparse.ArgumentParser(description="Adds Activ, GatPoly and Metal1 to Metal5 fill to the top cell of "
                                                 "a sealed GDS, and reports the kit's density rules.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", help="filled GDS; without it the input is only reported, and a density "
                                      "rule that is not met fails the run")
    parser.add_argument("--block", action="append", default=[],
                        help="cell kept clear on every layer but Metal5")
    return parser.parse_args()


def um(value):
    return int(round(value * 1000))


def region_of(top, layers, box):
    region = db.Region()
    for index in layers:
        region.insert(top.begin_shapes_rec_touching(index, box))
    return region


def seal_inner(layout):
    seal = layout.cell("sealring")
    if seal is None:
        sys.exit("top_fill: no sealring cell in the GDS")
    ring = db.Region(seal.begin_shapes_rec(layout.layer(39, 0)))
    ring.merge()
    inner = ring.holes()
    if inner.count() != 1:
        sys.exit(f"top_fill: the seal ring has {inner.count()} inner outlines")
    return inner.sized(-um(SEAL_CLEARANCE))


def outlines(layout, top, blocks):
    """Keep-outs from instance outlines: one for the device layers, one for each metal."""
    cells = db.Region()
    metal = {name: db.Region() for name in METALS}
    drawn = {}
    for instance in top.each_inst():
        cell = instance.cell
        name = cell.name
        if name == "sealring" or cell.is_proxy() or name.startswith("VIA") or name.startswith("via"):
            continue
        box = instance.bbox()
        cells.insert(box)
        if name in blocks or name.startswith(PAD_PREFIXES):
            for name_metal in METALS:
                if name in blocks and name_metal in OVER_BLOCKS:
                    continue
                metal[name_metal].insert(box.enlarged(um(BLOCK_CLEARANCE), um(BLOCK_CLEARANCE)))
        elif not name.startswith("sg13g2_"):
            # a macro keeps the metals it draws
            if name not in drawn:
                drawn[name] = [name_metal for name_metal, number in METALS.items()
                               if not cell.bbox_per_layer(layout.layer(number, DRAWING)).empty()]
            for name_metal in drawn[name]:
                metal[name_metal].insert(box.enlarged(um(BLOCK_CLEARANCE), um(BLOCK_CLEARANCE)))
    cells = cells.sized(um(DEVICE_CLEARANCE))
    for region in metal.values():
        region.merge()
    return cells, metal


def fill_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(layout.layer(number, datatype)).insert(box)
    return cell


def device_patterns(layout):
    patterns = []
    for index, (width, height, pitch_x, pitch_y) in enumerate(DEVICE_PATTERNS):
        outer = db.Box(0, 0, um(width), um(height))
        inner = outer.enlarged(-um(DEVICE_OVERLAP), -um(DEVICE_OVERLAP))
        cell = fill_cell(layout, f"fill_device_{index}", [((GATPOLY, FILLER), outer), ((ACTIV, FILLER), inner)])
        patterns.append((cell, outer, db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y)), db.Point(0, 0)))
    return patterns


def metal_patterns(layout, name, number):
    patterns = []
    for index, (width, height, pitch_x, pitch_y, origin_y) in enumerate(
            METAL1_PATTERNS if name == "Metal1" else METAL_PATTERNS):
        box = db.Box(0, 0, um(width), um(height))
        cell = fill_cell(layout, f"fill_{name.lower()}_{index}", [((number, FILLER), box)])
        origin = None if name in FREE_ORIGIN else db.Point(0, um(origin_y))
        patterns.append((cell, box, db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y)), origin))
    return patterns


def placed(scratch):
    return sum(instance.size() for instance in scratch.each_inst())


def fill(scratch, region, patterns, space, limit=None):
    """Fills the region pass by pass, each later pass in what the earlier ones left. Returns the area of the
    patterns' boxes placed."""
    margin = db.Vector(um(space), um(space))
    filled = 0
    for cell, box, row, column, origin in patterns:
        if region.is_empty() or (limit is not None and filled >= limit):
            break
        # fill_region hands back the rest of each polygon that took fill, and separately the polygons that
        # took none
        rest = db.Region()
        untouched = db.Region()
        before = placed(scratch)
        scratch.fill_region(region, cell.cell_index(), box, row, column, origin, rest, margin, untouched)
        filled += (placed(scratch) - before) * box.area()
        region = rest + untouched
    return filled


def flatten_into(top, scratch, indexes, space=None):
    """Moves the fill into the top cell as shapes. With a space, shapes closer than it to another are left
    out."""
    for index in indexes:
        shapes = db.Region(scratch.begin_shapes_rec(index))
        if space is not None:
            shapes -= shapes.interacting(shapes.space_check(um(space)).polygons())
        top.shapes(index).insert(shapes)
    scratch.clear_insts()


def add_fill(layout, top, blocks):
    started = time.time()
    inner = seal_inner(layout)
    cells, metal_blocked = outlines(layout, top, blocks)
    device_area = inner - cells
    device_area.merge()
    print(f"top_fill: outlines in {time.time() - started:.0f} s")

    scratch = layout.create_cell("fill_scratch")
    devices = device_patterns(layout)
    metals = {name: metal_patterns(layout, name, number) for name, number in METALS.items()}
    metal_layers = {name: [layout.layer(number, datatype) for datatype in (DRAWING, PIN, NOFILL)]
                    + [layout.layer(TRANS, 0), layout.layer(*NO_METAL_FILL)] for name, number in METALS.items()}

    fill_layers = [layout.layer(ACTIV, FILLER), layout.layer(GATPOLY, FILLER)] + \
        [layout.layer(number, FILLER) for number in METALS.values()]

    # device fill in one piece, since the room outside the cells needs no search of the shapes
    fill(scratch, device_area.snapped(5, 5), devices, GATPOLY_SPACE)
    flatten_into(top, scratch, fill_layers)
    print(f"top_fill: device fill at {time.time() - started:.0f} s")

    frame = inner.bbox()
    columns = math.ceil(frame.width() / um(TILE))
    rows = math.ceil(frame.height() / um(TILE))
    for row in range(rows):
        for column in range(columns):
            left = frame.left + column * um(TILE)
            bottom = frame.bottom + row * um(TILE)
            tile = db.Box(left, bottom, min(left + um(TILE), frame.right), min(bottom + um(TILE), frame.top))
            inside = db.Region(tile.enlarged(-um(TILE_GAP), -um(TILE_GAP)))
            tile_area = tile.area()
            search = tile.enlarged(um(BLOCK_CLEARANCE), um(BLOCK_CLEARANCE))
            for name in METALS:
                existing = region_of(top, metal_layers[name], search)
                existing.merge()
                present = (existing & db.Region(tile)).area()
                limit = METAL_TARGET[name] * tile_area - present
                if limit <= 0:
                    continue
                region = (inner & inside) - metal_blocked[name] - existing.sized(um(METAL_SPACE))
                fill(scratch, region.snapped(5, 5), metals[name], METAL_SPACE, limit)
                flatten_into(top, scratch, [layout.layer(METALS[name], FILLER)],
                             METAL_SPACE if name in FREE_ORIGIN else None)
        print(f"top_fill: row {row + 1} of {rows} at {time.time() - started:.0f} s", flush=True)

    layout.delete_cell(scratch.cell_index())
    for cell, *_ in devices + [pattern for patterns in metals.values() for pattern in patterns]:
        layout.delete_cell(cell.cell_index())
    for name, number in [("Activ", ACTIV), ("GatPoly", GATPOLY)] + list(METALS.items()):
        shapes = top.shapes(layout.layer(number, FILLER))
        print(f"top_fill: {name} fill {shapes.size()} shapes, {db.Region(shapes).area() * layout.dbu ** 2:.0f} um2")
    print(f"top_fill: fill in {time.time() - started:.0f} s")


def window_origins(start, length):
    count = max(1 + math.floor((length - um(WINDOW)) / um(WINDOW_STEP)), 1)
    origins = [start + index * um(WINDOW_STEP) for index in range(count)]
    if length > um(WINDOW) + (count - 1) * um(WINDOW_STEP):
        origins.append(start + length - um(WINDOW))
    return origins


def chip_box(layout, top):
    for number, datatype in ((189, 0), (39, 4)):
        index = layout.find_layer(number, datatype)
        if index is not None:
            box = db.Region(top.begin_shapes_rec(index)).bbox()
            if not box.empty():
                return box
    return top.bbox()


def density_report(layout, top):
    """Global density and the sparsest and densest 800 um window of each rule's layer, windows stepped as in
    the kit's deck. Returns the broken rules."""
    chip = chip_box(layout, top)
    xs = window_origins(chip.left, chip.width())
    ys = window_origins(chip.bottom, chip.height())
    cuts_x = sorted(set(xs + [x + um(WINDOW) for x in xs] + [chip.right]))
    cuts_y = sorted(set(ys + [y + um(WINDOW) for y in ys] + [chip.top]))
    cuts_x = [x for x in cuts_x if x <= chip.right]
    cuts_y = [y for y in cuts_y if y <= chip.top]
    chip_area = chip.area()
    broken = []
    print(f"{'layer':10} {'global':>8} {'limits':>11} {'window min':>11} {'at':>12} {'window max':>11} "
          f"{'at':>12} {'limits':>11}")
    for name, (joined, slit, low, high, window_low, window_high) in DENSITY_RULES.items():
        indexes = [layout.find_layer(*pair) for pair in joined]
        indexes = [index for index in indexes if index is not None]
        slit_index = layout.find_layer(*slit) if slit else None
        area = {}
        for column in range(len(cuts_x) - 1):
            for row in range(len(cuts_y) - 1):
                piece = db.Box(cuts_x[column], cuts_y[row], cuts_x[column + 1], cuts_y[row + 1])
                shapes = region_of(top, indexes, piece) & db.Region(piece)
                if slit_index is not None:
                    shapes -= region_of(top, [slit_index], piece)
                area[(cuts_x[column], cuts_y[row])] = shapes.area()
        total = sum(area.values()) / chip_area
        windows = []
        for x in xs:
            for y in ys:
                window = db.Box(x, y, x + um(WINDOW), y + um(WINDOW)) & chip
                covered = sum(value for (left, bottom), value in area.items()
                              if window.left <= left < window.right and window.bottom <= bottom < window.top)
                windows.append((covered / window.area(), x, y))
        lowest = min(windows)
        highest = max(windows)
        if low is not None and total < low:
            broken.append(f"{name} global {100 * total:.2f}% under {100 * low:.0f}%")
        if high is not None and total > high:
            broken.append(f"{name} global {100 * total:.2f}% over {100 * high:.0f}%")
        if window_low is not None:
            for value, x, y in windows:
                if value < window_low:
                    broken.append(f"{name} window at ({x * layout.dbu:.0f}, {y * layout.dbu:.0f}) "
                                  f"{100 * value:.2f}% under {100 * window_low:.0f}%")
        if window_high is not None:
            for value, x, y in windows:
                if value > window_high:
                    broken.append(f"{name} window at ({x * layout.dbu:.0f}, {y * layout.dbu:.0f}) "
                                  f"{100 * value:.2f}% over {100 * window_high:.0f}%")

        def percent(value):
            return "-" if value is None else f"{100 * value:.0f}"

        def place(x, y):
            return f"({x * layout.dbu:.0f},{y * layout.dbu:.0f})"

        print(f"{name:10} {100 * total:7.2f}% {percent(low):>5}..{percent(high):<5} {100 * lowest[0]:10.2f}% "
              f"{place(*lowest[1:]):>12} {100 * highest[0]:10.2f}% {place(*highest[1:]):>12} "
              f"{percent(window_low):>5}..{percent(window_high):<5}", flush=True)
    print(f"{len(xs) * len(ys)} windows of {WINDOW:.0f} um, stepped by {WINDOW_STEP:.0f} um, on "
          f"{chip.width() * layout.dbu:.0f} x {chip.height() * layout.dbu:.0f} um")
    return broken


def main():
    arguments = parse_arguments()
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    if len(layout.top_cells()) != 1:
        sys.exit(f"top_fill: {arguments.gds} has {len(layout.top_cells())} top cells")

    if arguments.out:
        for block in arguments.block:
            if layout.cell(block) is None:
                sys.exit(f"top_fill: no cell {block} in {arguments.gds}")
        add_fill(layout, top, set(arguments.block))
        layout.write(arguments.out)

    started = time.time()
    broken = density_report(layout, top)
    print(f"top_fill: density report in {time.time() - started:.0f} s")
    for rule in broken:
        print("top_fill: miss " + rule)
    # A filled GDS is written even with misses, so that the checks downstream can read it. The misses are
    # listed, and the kit's density deck fails them at sign-off.
    if broken and not arguments.out:
        sys.exit(1)


if __name__ == "__main__":
    main()
