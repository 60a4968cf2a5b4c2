#!/usr/bin/env python3
"""Test DEFs for the spare map: a grid of spare groups added to a layout, and one quadrant of them taken out."""

import argparse
import collections
import re
import sys

import spare_map

GROUP_CELLS = (
    ("inv", "sg13g2_inv_1"),
    ("nand2", "sg13g2_nand2_1"),
    ("nor2", "sg13g2_nor2_1"),
    ("flop", "sg13g2_sdfrbpq_1"),
    ("tie", "sg13g2_tiehi"),
    ("tie", "sg13g2_tielo"),
)
QUADRANTS = ("south-west", "south-east", "north-west", "north-east")
BEYOND = re.compile(r"^beyond (\S+) \S+ at \((-?[\d.]+), (-?[\d.]+)\) um")


def rows_of(design, sites):
    """Each row as (x0, y0, x1, y1, orientation, step) in database units."""
    rows = []
    for words in design.rows:
        site, x, y, orientation = words[2], int(words[3]), int(words[4]), words[5]
        columns, lines = int(words[7]), int(words[9])
        step_x, step_y = int(words[11]), int(words[12])
        width, height = (round(value * design.units) for value in sites[site])
        rows.append((x, y, x + max(columns - 1, 0) * step_x + width, y + max(lines - 1, 0) * step_y + height,
                     orientation, step_x or width))
    if not rows:
        raise spare_map.SpareMapError("the DEF has no rows")
    return rows


def quadrant(rows, units, name):
    x0 = min(row[0] for row in rows) / units
    y0 = min(row[1] for row in rows) / units
    x1 = max(row[2] for row in rows) / units
    y1 = max(row[3] for row in rows) / units
    xm, ym = (x0 + x1) / 2, (y0 + y1) / 2
    south, west = name.startswith("south"), name.endswith("west")
    return (x0 if west else xm, y0 if south else ym, xm if west else x1, ym if south else y1)


def inside(x, y, region):
    return region[0] <= x <= region[2] and region[1] <= y <= region[3]


def rewrite(source, target, drop, extra):
    """Copies a DEF, leaving out the named components and adding the given component lines."""
    count = None
    with open(source) as stream:
        lines = stream.readlines()
    output = []
    section = False
    pending = []
    for line in lines:
        words = line.split()
        if not section:
            if words[:1] == ["COMPONENTS"]:
                section = True
                count = int(words[1])
                output.append(None)
                continue
            output.append(line)
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            output.extend(extra)
            output.append(line)
            section = False
            continue
        pending.append(line)
        if line.rstrip().endswith(";"):
            statement = " ".join(pending).split()
            if len(statement) > 1 and statement[1].replace("\\", "") in drop:
                count -= 1
            else:
                output.extend(pending)
            pending = []
    if count is None:
        raise spare_map.SpareMapError(f"{source} has no COMPONENTS section")
    count += len(extra)
    output[output.index(None)] = f"COMPONENTS {count} ;\n"
    with open(target, "w") as stream:
        stream.writelines(output)
    return count


def add_grid(arguments):
    """Replaces the spare groups by one in every square of the grid that holds logic cells, beside the logic
    cell nearest to the centre of the square's cells. The groups may overlap other cells, which the spare map
    ignores."""
    macros, sites = spare_map.read_lef(arguments.lef)
    design = spare_map.read_def(arguments.def_file, macros)
    rows = rows_of(design, sites)
    units = design.units
    existing, logic, *_ = spare_map.classify(design)
    points = spare_map.centres(logic)
    squares = collections.defaultdict(list)
    for index, (x, y) in enumerate(points):
        square = (int((x - design.die[0]) // arguments.pitch), int((y - design.die[1]) // arguments.pitch))
        squares[square].append(index)
    group_width = round(sum(macros[master].width for _, master in GROUP_CELLS) * units)

    lines = []
    for group, square in enumerate(sorted(squares)):
        members = squares[square]
        centre = points[members].mean(axis=0)
        anchor = logic[members[int(((points[members] - centre) ** 2).sum(axis=1).argmin())]]
        anchor_x, anchor_y = round(anchor.x * units), round(anchor.y * units)
        row = next((r for r in rows if r[1] <= anchor_y < r[3] and r[0] <= anchor_x < r[2]), None)
        if row is None:
            raise spare_map.SpareMapError(f"{anchor.name} stands on no row")
        step = row[5]
        left = max(row[0], min(anchor_x, row[2] - group_width))
        left = row[0] + (left - row[0]) // step * step
        kinds = collections.Counter()
        for kind, master in GROUP_CELLS:
            name = f"spare_g{group}_{kind}_{kinds[kind]}"
            lines.append(f"    - {name} {master} + PLACED ( {left} {row[1]} ) {row[4]} ;\n")
            kinds[kind] += 1
            left += -(-round(macros[master].width * units) // step) * step
    count = rewrite(arguments.def_file, arguments.out, spare_names(existing), lines)
    print(f"{arguments.out}: {len(squares)} spare groups of {len(GROUP_CELLS)} cells, one in each "
          f"{arguments.pitch:g} um square with logic cells, {count} components")
    return 0


def spare_names(groups):
    return {cell.name for members in groups.values() for cell in members}


def strip(arguments):
    macros, _ = spare_map.read_lef(arguments.lef)
    groups, *_ = spare_map.classify(spare_map.read_def(arguments.def_file, macros))
    count = rewrite(arguments.def_file, arguments.out, spare_names(groups), [])
    print(f"{arguments.out}: {len(groups)} spare groups taken out, {count} components")
    return 0


def cut_hole(arguments):
    macros, sites = spare_map.read_lef(arguments.lef)
    design = spare_map.read_def(arguments.def_file, macros)
    region = quadrant(rows_of(design, sites), design.units, arguments.quadrant)
    groups, *_ = spare_map.classify(design)
    drop = set()
    removed = 0
    for members in groups.values():
        x, y = spare_map.centres(members).mean(axis=0)
        if inside(x, y, region):
            drop.update(cell.name for cell in members)
            removed += 1
    if not removed:
        raise spare_map.SpareMapError(f"no spare group in the {arguments.quadrant} quadrant")
    rewrite(arguments.def_file, arguments.out, drop, [])
    print(f"{arguments.out}: {removed} spare groups ({len(drop)} cells) taken out of the {arguments.quadrant} "
          "quadrant ({:.2f}, {:.2f}) to ({:.2f}, {:.2f}) um".format(*region))
    return 0


def named_in_hole(arguments):
    """Passes when the check's log names cells beyond the limit and every one lies in the emptied quadrant."""
    macros, sites = spare_map.read_lef(arguments.lef)
    design = spare_map.read_def(arguments.def_file, macros)
    region = quadrant(rows_of(design, sites), design.units, arguments.quadrant)
    named = []
    with open(arguments.log) as stream:
        for line in stream:
            found = BEYOND.match(line)
            if found:
                named.append((found.group(1), float(found.group(2)), float(found.group(3))))
    outside = [cell for cell in named if not inside(cell[1], cell[2], region)]
    if not named or outside:
        print(f"{arguments.log}: {len(named)} cells named, {len(outside)} outside the {arguments.quadrant} quadrant")
        return 1
    print(f"{arguments.log}: all {len(named)} cells named lie in the {arguments.quadrant} quadrant")
    return 0


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    grid = commands.add_parser("grid", help="add a spare group in each grid square that holds logic cells")
    grid.add_argument("--pitch", type=float, default=120.0, help="grid pitch in um")
    stripped = commands.add_parser("strip", help="take out every spare group")
    hole = commands.add_parser("hole", help="take out the spare groups of one quadrant of the rows")
    named = commands.add_parser("named-in-hole", help="test the check's named cells against the quadrant")
    named.add_argument("--log", required=True)
    for command in (grid, stripped, hole, named):
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--lef", action="append", required=True)
    for command in (hole, named):
        command.add_argument("--quadrant", choices=QUADRANTS, default="south-west")
    for command in (grid, stripped, hole):
        command.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    action = {"grid": add_grid, "strip": strip, "hole": cut_hole, "named-in-hole": named_in_hole}[arguments.command]
    try:
        return action(arguments)
    except (spare_map.SpareMapError, OSError, ValueError) as error:
        print(f"spare map test input: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
