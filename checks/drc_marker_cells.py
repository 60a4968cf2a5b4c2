#!/usr/bin/env python3
"""List the markers of KLayout report databases by rule with locations and the cells under them."""
import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

GEOMETRY = {"edge-pair": db.DEdgePair, "polygon": db.DPolygon, "box": db.DBox, "edge": db.DEdge}


def marker_box(value):
    kind, _, text = value.partition(": ")
    shape = GEOMETRY.get(kind)
    if shape is None:
        raise ValueError(f"marker of unknown kind: {value[:60]}")
    box = shape.from_s(text).bbox()
    if box.empty():
        raise ValueError(f"marker not parsed: {value[:60]}")
    return box


def report_cells(root):
    # each report cell (name or name:variant) with one reference into its parent
    cells = {}
    for cell in root.find("cells"):
        name = cell.findtext("name")
        variant = cell.findtext("variant") or ""
        key = f"{name}:{variant}" if variant else name
        reference = cell.find("references/ref")
        parent = reference.findtext("parent") if reference is not None else None
        trans = db.DCplxTrans.from_s(reference.findtext("trans")) if reference is not None else db.DCplxTrans()
        cells[key] = (name, parent, trans)
    return cells


def placement(cells, key, top):
    # one transformation of a report cell into the top, through the report's own references
    trans = db.DCplxTrans()
    while key != top:
        if key not in cells or cells[key][1] is None:
            raise ValueError(f"report cell {key} has no reference up to {top}")
        _, parent, step = cells[key]
        trans = step * trans
        key = parent
    return trans


def instance_counts(layout, top, name):
    # placements of a cell in the top by orientation (r0, r90, m45 and so on), as report variants are named
    if name == top.name:
        return Counter({"": 1})
    target = layout.cell(name)
    if target is None:
        raise ValueError(f"cell {name} of a marker is not in the layout")
    iterator = top.begin_instances_rec()
    iterator.targets = [target.cell_index()]
    counts = Counter()
    while not iterator.at_end():
        counts[(iterator.dtrans() * iterator.inst_dtrans()).to_s().split()[0]] += 1
        iterator.next()
    return counts


def placed(counts, key):
    variant = key.partition(":")[2]
    return counts[variant] if variant else sum(counts.values())


def cells_under(layout, top, box):
    # leaf cells with a shape that touches the marker, with the top's own child that holds each and the layers
    region = box.enlarged(0.005, 0.005).to_itype(layout.dbu)
    iterator = db.RecursiveShapeIterator(layout, top, list(layout.layer_indexes()), region, True)
    under = defaultdict(set)
    while not iterator.at_end():
        shape = iterator.shape()
        polygon = shape.polygon if (shape.is_polygon() or shape.is_box() or shape.is_path()) else None
        if polygon is not None and polygon.transformed(iterator.trans()).touches(region):
            path = iterator.path()
            child = layout.cell(path[0].cell_inst().cell_index).name if path else top.name
            under[(layout.cell(iterator.cell_index()).name, child)].add(layout.get_info(iterator.layer()).to_s())
        iterator.next()
    return under


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--examples", type=int, default=3)
    parser.add_argument("--sample", type=int, default=400, help="markers per rule whose cells are looked up")
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"top cell {arguments.top} not in {arguments.gds}")
        return 1

    items = defaultdict(list)
    for path in arguments.reports:
        root = ElementTree.parse(path).getroot()
        cells = report_cells(root)
        for item in root.find("items"):
            rule = item.findtext("category").strip("'")
            key = item.findtext("cell")
            values = [value.text for value in item.find("values")]
            items[rule].append((key, cells[key][0] if key in cells else key, placement(cells, key, top.name), values))

    total = 0
    counts = {}
    for rule in sorted(items):
        markers = items[rule]
        by_cell = Counter(key for key, _, _, _ in markers)
        flat = 0
        tally = Counter()
        layers_of = defaultdict(set)
        examples = []
        for number, (key, name, trans, values) in enumerate(markers):
            if name not in counts:
                counts[name] = instance_counts(layout, top, name)
            flat += placed(counts[name], key) * len(values)
            for value in values:
                box = trans * marker_box(value)
                if len(examples) < arguments.examples:
                    examples.append((key, box))
                if number < arguments.sample:
                    for (leaf, child), layers in cells_under(layout, top, box).items():
                        tally[f"{leaf} in {child}"] += 1
                        layers_of[f"{leaf} in {child}"] |= layers
        total += len(markers)
        sampled = "" if len(markers) <= arguments.sample else f", shapes under the first {arguments.sample}"
        print(f"{rule}: {len(markers)} markers in the report, {flat} over all placements{sampled}")
        print("  report cells: " + ", ".join(f"{key} {count} (placed {placed(counts[key.split(':')[0]], key)} times)"
                                            for key, count in by_cell.most_common(8)))
        for key, box in examples:
            print(f"  at ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, marker in {key}")
        print("  shapes under: " + ", ".join(f"{name} ({count}; {' '.join(sorted(layers_of[name]))})"
                                             for name, count in tally.most_common(10)))
    print(f"{total} markers in the reports in {len(items)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
