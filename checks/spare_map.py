#!/usr/bin/env python3
"""Distance from every logic cell of a routed DEF to the nearest spare cell group, with a picture."""

import argparse
import collections
import os
import re
import struct
import sys
import zlib

import numpy

DEFAULT_LIMIT_UM = 200.0
WORST_SHOWN = 10
DENSITY_BIN_UM = 10.0

SPARE_NAME = re.compile(r"^(?:(.*)[/.])?spare_g(\d+)_([A-Za-z0-9]+)_(\d+)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")

# LEF classes of cells that carry no logic: fill, decap, well taps, antenna diodes and end caps
PHYSICAL_CLASSES = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "CORE FEEDTHRU", "ENDCAP")
SWAPPED_ORIENTATIONS = ("E", "W", "FE", "FW")

# picture colours (red, green, blue)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
BLOCK_FILL = (150, 150, 150)
PAD_FILL = (205, 205, 205)
DENSITY_EMPTY = numpy.array((255, 255, 255), dtype=float)
DENSITY_FULL = numpy.array((40, 80, 170), dtype=float)
SPARE_COLOUR = (0, 150, 0)
REACH_COLOUR = (0, 190, 0)
BEYOND_COLOUR = (230, 0, 0)


class SpareMapError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise SpareMapError(f"no LEF {path}")
        macro = None
        site = None
        properties = False
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif words[0] == "SITE" and len(words) > 1 and macro is None:
                    site = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if macro is not None and words[1] == macro.name:
                        macro = None
                    elif words[1] == site:
                        site = None
                elif words[0] == "CLASS" and macro is not None and not macro.kind:
                    macro.kind = " ".join(words[1:]).rstrip(";").strip()
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    size = (float(words[1]), float(words[3].rstrip(";")))
                    if macro is not None:
                        macro.width, macro.height = size
                    elif site is not None:
                        sites[site] = size
    for macro in macros.values():
        if macro.width is None:
            raise SpareMapError(f"LEF macro {macro.name} has no SIZE")
    return macros, sites


class Component:
    __slots__ = ("name", "master", "x", "y", "width", "height", "kind")


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.declared = None


def statements(stream):
    """Yields the statements of a DEF section, one per semicolon, until its END line."""
    pending = []
    for line in stream:
        stripped = line.strip()
        if stripped.startswith("END "):
            if pending:
                raise SpareMapError(f"unfinished statement before '{stripped}': {' '.join(pending)[:80]}")
            return
        if not stripped or stripped.startswith("#"):
            continue
        pending.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(pending)
            pending = []
    raise SpareMapError("file ends inside the COMPONENTS section")


def read_def(path, macros):
    """Reads the design name, units, die, rows and placed components, up to the end of COMPONENTS."""
    if not os.path.isfile(path):
        raise SpareMapError(f"no DEF {path}")
    design = Design()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design.name = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design.units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                design.rows.append(words)
            elif words[0] == "COMPONENTS":
                design.declared = int(words[1])
                read_components(stream, design, macros)
                break
    if design.units is None or design.die is None or design.declared is None:
        raise SpareMapError(f"{path} lacks UNITS, DIEAREA or COMPONENTS")
    if design.declared != len(design.components):
        raise SpareMapError(f"{path} declares {design.declared} components and lists {len(design.components)}")
    scale = 1.0 / design.units
    design.die = tuple(value * scale for value in design.die)
    for component in design.components:
        component.x *= scale
        component.y *= scale
    return design


def read_components(stream, design, macros):
    unknown = collections.Counter()
    unplaced = []
    for statement in statements(stream):
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise SpareMapError(f"component line not understood: {statement[:100]}")
        component = Component()
        component.name = words[1].replace("\\", "")
        component.master = words[2]
        macro = macros.get(component.master)
        if macro is None:
            unknown[component.master] += 1
            continue
        placement = PLACEMENT.search(statement)
        if placement is None:
            unplaced.append(component.name)
            continue
        orientation = placement.group(4)
        width, height = macro.width, macro.height
        if orientation in SWAPPED_ORIENTATIONS:
            width, height = height, width
        component.x = int(placement.group(2))
        component.y = int(placement.group(3))
        component.width = width
        component.height = height
        component.kind = macro.kind
        design.components.append(component)
    if unknown:
        listed = ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items()))
        raise SpareMapError(f"masters missing from the LEFs: {listed}")
    if unplaced:
        raise SpareMapError(f"{len(unplaced)} components without a placement, first {unplaced[0]}")


def classify(design):
    """Splits the components into spare cells by group, other logic cells, blocks, pads and left-out cells."""
    groups = collections.defaultdict(list)
    logic = []
    blocks = []
    pads = []
    left_out = collections.Counter()
    for component in design.components:
        spare = SPARE_NAME.match(component.name)
        if spare:
            groups[(spare.group(1) or "", int(spare.group(2)))].append(component)
        elif component.kind.startswith("BLOCK"):
            blocks.append(component)
        elif component.kind.startswith(("PAD", "COVER", "RING")):
            pads.append(component)
        elif component.kind.startswith(PHYSICAL_CLASSES):
            left_out[(component.master, component.kind)] += 1
        elif component.kind.startswith("CORE"):
            logic.append(component)
        else:
            raise SpareMapError(f"{component.name}: master {component.master} has LEF class '{component.kind}'")
    return groups, logic, blocks, pads, left_out


def centres(components):
    return numpy.array([(c.x + c.width / 2, c.y + c.height / 2) for c in components], dtype=float).reshape(-1, 2)


def nearest(points, targets):
    """Distance from each point to its nearest target, and that target's index, in chunks."""
    distance = numpy.full(len(points), numpy.inf)
    index = numpy.full(len(points), -1)
    if len(targets) == 0:
        return distance, index
    chunk = max(1, 4_000_000 // len(targets))
    for start in range(0, len(points), chunk):
        part = points[start:start + chunk]
        squared = ((part[:, None, :] - targets[None, :, :]) ** 2).sum(axis=2)
        best = squared.argmin(axis=1)
        index[start:start + chunk] = best
        distance[start:start + chunk] = numpy.sqrt(squared[numpy.arange(len(part)), best])
    return distance, index


def group_label(key):
    prefix, number = key
    return f"{prefix}/spare_g{number}" if prefix else f"spare_g{number}"


class Picture:
    def __init__(self, die, longest_side):
        x0, y0, x1, y1 = die
        self.origin = (x0, y0)
        self.scale = longest_side / max(x1 - x0, y1 - y0)
        self.width = max(1, int(round((x1 - x0) * self.scale)) + 1)
        self.height = max(1, int(round((y1 - y0) * self.scale)) + 1)
        self.pixels = numpy.full((self.height, self.width, 3), 255, dtype=numpy.uint8)

    def column_row(self, x, y):
        column = numpy.rint((numpy.asarray(x) - self.origin[0]) * self.scale).astype(int)
        row = self.height - 1 - numpy.rint((numpy.asarray(y) - self.origin[1]) * self.scale).astype(int)
        return column, row

    def box(self, x0, y0, x1, y1, fill=None, outline=None):
        c0, r1 = self.column_row(x0, y0)
        c1, r0 = self.column_row(x1, y1)
        c0, c1 = max(0, int(c0)), min(self.width - 1, int(c1))
        r0, r1 = max(0, int(r0)), min(self.height - 1, int(r1))
        if c0 > c1 or r0 > r1:
            return
        if fill is not None:
            self.pixels[r0:r1 + 1, c0:c1 + 1] = fill
        if outline is not None:
            self.pixels[r0, c0:c1 + 1] = outline
            self.pixels[r1, c0:c1 + 1] = outline
            self.pixels[r0:r1 + 1, c0] = outline
            self.pixels[r0:r1 + 1, c1] = outline

    def dots(self, points, colour, radius):
        if len(points) == 0:
            return
        columns, rows = self.column_row(points[:, 0], points[:, 1])
        for dc in range(-radius, radius + 1):
            for dr in range(-radius, radius + 1):
                c, r = columns + dc, rows + dr
                inside = (c >= 0) & (c < self.width) & (r >= 0) & (r < self.height)
                self.pixels[r[inside], c[inside]] = colour

    def circle(self, x, y, radius, colour):
        steps = max(16, int(2 * numpy.pi * radius * self.scale * 2))
        angles = numpy.linspace(0, 2 * numpy.pi, steps, endpoint=False)
        points = numpy.column_stack((x + radius * numpy.cos(angles), y + radius * numpy.sin(angles)))
        self.dots(points, colour, 0)

    def density(self, components, bin_pixels):
        """Shades each bin of the picture by the share of its area that logic cells cover."""
        if not components:
            return
        bins_x = -(-self.width // bin_pixels)
        bins_y = -(-self.height // bin_pixels)
        points = centres(components)
        areas = numpy.array([c.width * c.height for c in components])
        columns, rows = self.column_row(points[:, 0], points[:, 1])
        columns = numpy.clip(columns // bin_pixels, 0, bins_x - 1)
        rows = numpy.clip(rows // bin_pixels, 0, bins_y - 1)
        covered = numpy.zeros((bins_y, bins_x))
        numpy.add.at(covered, (rows, columns), areas)
        share = numpy.clip(covered / (bin_pixels / self.scale) ** 2, 0, 1)
        shade = DENSITY_EMPTY + (DENSITY_FULL - DENSITY_EMPTY) * share[..., None] ** 0.6
        shade = numpy.repeat(numpy.repeat(shade, bin_pixels, axis=0), bin_pixels, axis=1)
        shade = shade[:self.height, :self.width]
        painted = share > 0
        painted = numpy.repeat(numpy.repeat(painted, bin_pixels, axis=0), bin_pixels, axis=1)
        painted = painted[:self.height, :self.width]
        self.pixels[painted] = shade[painted].astype(numpy.uint8)

    def write(self, path):
        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        raw = b"".join(b"\x00" + self.pixels[row].tobytes() for row in range(self.height))
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6))
                         + chunk(b"IEND", b""))


def draw(path, design, logic, blocks, pads, group_centres, group_members, beyond, limit, longest_side):
    picture = Picture(design.die, longest_side)
    for pad in pads:
        picture.box(pad.x, pad.y, pad.x + pad.width, pad.y + pad.height, fill=PAD_FILL)
    picture.density(logic, max(4, int(round(DENSITY_BIN_UM * picture.scale))))
    for block in blocks:
        picture.box(block.x, block.y, block.x + block.width, block.y + block.height, fill=BLOCK_FILL, outline=BLACK)
    for x, y in group_centres:
        picture.circle(x, y, limit, REACH_COLOUR)
    picture.dots(beyond, BEYOND_COLOUR, 1)
    picture.dots(group_members, SPARE_COLOUR, 1)
    picture.dots(group_centres, SPARE_COLOUR, 4)
    picture.box(*design.die, outline=BLACK)
    picture.write(path)
    return picture


def check(arguments):
    macros, _ = read_lef(arguments.lef)
    design = read_def(arguments.def_file, macros)
    level = design.name or os.path.basename(arguments.def_file)
    groups, logic, blocks, pads, left_out = classify(design)
    print(f"spare map of {level} from {arguments.def_file}")

    by_class = collections.defaultdict(list)
    for (master, kind), count in sorted(left_out.items()):
        by_class[kind].append(f"{master} {count}")
    for kind, masters in by_class.items():
        print(f"left out ({kind}): {', '.join(masters)}")
    print(f"blocks and macros: {len(blocks)}, pad cells: {len(pads)}")

    keys = sorted(groups)
    spare_cells = [cell for key in keys for cell in groups[key]]
    kinds = collections.Counter(SPARE_NAME.match(cell.name).group(3) for cell in spare_cells)
    kind_text = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "none"
    print(f"spare groups: {len(keys)}, spare cells: {len(spare_cells)} ({kind_text})")
    total = len(logic) + len(spare_cells)
    share = 100.0 * len(spare_cells) / total if total else 0.0
    print(f"logic cells besides the spares: {len(logic)}, spare share of the level's {total} logic cells: {share:.2f}%")
    if not logic:
        raise SpareMapError(f"{level} has no logic cells to measure")

    group_centres = numpy.array([centres(groups[key]).mean(axis=0) for key in keys]).reshape(-1, 2)
    if keys:
        spreads = [numpy.sqrt(((centres(groups[key]) - centre) ** 2).sum(axis=1)).max()
                   for key, centre in zip(keys, group_centres)]
        widest = int(numpy.argmax(spreads))
        print(f"largest distance of a spare cell from its group's centre: {spreads[widest]:.1f} um "
              f"({group_label(keys[widest])})")

    points = centres(logic)
    distance, index = nearest(points, group_centres)
    over = numpy.flatnonzero(distance > arguments.limit)
    if keys:
        print(f"distance to the nearest spare group: largest {distance.max():.1f} um, "
              f"99th percentile {numpy.percentile(distance, 99):.1f} um, mean {distance.mean():.1f} um")
    print(f"limit {arguments.limit:g} um: {len(over)} logic cells beyond it")

    if arguments.png:
        picture = draw(arguments.png, design, logic, blocks, pads, group_centres, centres(spare_cells),
                       points[over], arguments.limit, arguments.pixels)
        print(f"picture {arguments.png} ({picture.width} x {picture.height} pixels): logic cell density in blue, "
              "blocks and macros grey, spare groups green with their reach, cells beyond the limit red")

    if not keys:
        print(f"SPARE MAP FAIL {level}: no spare groups (no instance named spare_g<N>_<kind>_<k>)")
        return 1
    if len(over):
        worst = over[numpy.argsort(-distance[over])][:arguments.worst]
        for cell_index in worst:
            cell = logic[cell_index]
            x, y = points[cell_index]
            print(f"beyond {cell.name} {cell.master} at ({x:.2f}, {y:.2f}) um, {distance[cell_index]:.1f} um "
                  f"from {group_label(keys[index[cell_index]])}")
        first = logic[worst[0]]
        print(f"SPARE MAP FAIL {level}: {len(over)} logic cells farther than {arguments.limit:g} um from a spare "
              f"group, worst {first.name} at ({points[worst[0]][0]:.2f}, {points[worst[0]][1]:.2f}) um")
        return 1
    print(f"SPARE MAP PASS {level}: every logic cell within {arguments.limit:g} um of a spare group")
    return 0


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="every LEF that the DEF's masters come from")
    parser.add_argument("--limit", type=float, default=DEFAULT_LIMIT_UM, help="largest distance in um")
    parser.add_argument("--png", help="spare map picture to write")
    parser.add_argument("--pixels", type=int, default=1200, help="longer side of the picture")
    parser.add_argument("--worst", type=int, default=WORST_SHOWN, help="cells beyond the limit to name")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    try:
        return check(arguments)
    except (SpareMapError, OSError, ValueError) as error:
        print(f"SPARE MAP FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
