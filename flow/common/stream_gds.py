import argparse
import collections
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the cells of the given GDS files.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--map", required=True, help="layer map of the kit's LEF layers")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def def_vias(def_file):
    """Counts of each via that the DEF's wiring places, in NETS and SPECIALNETS."""
    counts = collections.Counter()
    section = None
    via_at = re.compile(r"\)\s+([A-Za-z_][\w$\[\]./-]*)(?:\s+N|\s+S|\s+E|\s+W|\s+FN|\s+FS|\s+FE|\s+FW)?"
                        r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            for name, columns, rows in via_at.findall(line):
                if name in ("RECT", "MASK", "VIRTUAL", "NEW", "ROUTED", "FIXED", "COVER", "SHIELD", "STYLE"):
                    continue
                counts[name] += int(columns or 1) * int(rows or 1)
    return counts


def gds_vias(top, prefix):
    """Counts of each via cell placed in the top cell, arrays expanded."""
    counts = collections.Counter()
    layout = top.layout()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if not name.startswith(prefix):
            continue
        array = instance.cell_inst
        size = array.na * array.nb if array.is_regular_array() else 1
        counts[name[len(prefix):]] += size
    return counts


def outline(cell):
    """Bounding box, instance count and shape count of each layer, of the cell itself."""
    layout = cell.layout()
    shapes = tuple(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return (cell.bbox().to_s(), cell.child_instances(), shapes)


def merge_copies(layout):
    """A partition's GDS brings its own copy of each kit cell, which the reader renames NAME$N. Each copy
    that matches the original is replaced by it; one that differs is a failure."""
    failures = []
    while True:
        copies = [cell for cell in layout.each_cell() if "$" in cell.name]
        if not copies:
            return failures
        cell = copies[0]
        original = layout.cell(cell.name.split("$")[0])
        if original is None or outline(original) != outline(cell):
            failures.append(f"cell {cell.name} differs from the cell of that name")
            cell.name = cell.name.replace("$", "_copy")
            continue
        for parent_index in list(cell.each_parent_cell()):
            parent = layout.cell(parent_index)
            for instance in list(parent.each_inst()):
                if instance.cell_index == cell.cell_index():
                    instance.cell_index = original.cell_index()
        layout.prune_cell(cell.cell_index(), -1)


def main():
    arguments = parse_arguments()
    missing = [path for path in [arguments.def_file, arguments.lyt, arguments.map] + arguments.lef + arguments.gds
               if not os.path.isfile(path)]
    if missing:
        sys.exit("stream_gds: missing " + " ".join(missing))

    technology = db.Technology()
    technology.load(os.path.abspath(arguments.lyt))
    options = technology.load_layout_options
    config = options.lefdef_config
    # LEF paths of a technology file count from the DEF's folder, and a DEF streamed from elsewhere then
    # loses its vias with only a warning, so every LEF is named here with its full path.
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.map_file = os.path.abspath(arguments.map)
    config.produce_via_geometry = True
    via_prefix = config.via_cellname_prefix

    # Cells come from their GDS files, never from LEF geometry. A partition's GDS is merged the same way,
    # under its top cell's name.
    sources = []
    for path in arguments.gds:
        source = db.Layout()
        source.read(path)
        sources.append(source)
    config.macro_layouts = sources
    config.macro_resolution_mode = 2
    available = {cell.name for source in sources for cell in source.each_cell()}

    layout = db.Layout()
    layout.read(os.path.abspath(arguments.def_file), options)
    top = layout.top_cell()

    failures = []
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[layout.cell(instance.cell_index).name] += 1
    for name in sorted(placed):
        if name.startswith(via_prefix):
            continue
        cell = layout.cell(name)
        if name not in available:
            failures.append(f"cell {name} ({placed[name]} placed) is in no GDS file")
        elif cell.is_empty() or cell.bbox().empty():
            failures.append(f"cell {name} ({placed[name]} placed) has no shapes")

    wanted = def_vias(arguments.def_file)
    streamed = gds_vias(top, via_prefix)
    for name in sorted(wanted):
        if streamed[name] != wanted[name]:
            failures.append(f"via {name}: {wanted[name]} in the DEF, {streamed[name]} in the GDS")
    if not sum(wanted.values()):
        failures.append("the DEF places no via")
    failures += merge_copies(layout)

    if failures:
        for failure in failures:
            print("stream_gds: " + failure)
        sys.exit(1)

    layout.write(arguments.out)
    cells = sum(count for name, count in placed.items() if not name.startswith(via_prefix))
    print(f"stream_gds: {arguments.out}: top cell {top.name}, {cells} instances of {len(placed) - len(streamed)} cells, "
          f"{sum(streamed.values())} vias of {len(streamed)} kinds")


if __name__ == "__main__":
    main()
