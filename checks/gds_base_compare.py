#!/usr/bin/env python3
"""Layer by layer XOR of two GDS files, which passes only when every layer outside the metal stack is equal."""

import argparse
import os
import re
import sys
import textwrap
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
FIRST_METAL = "Metal1"
EXPECTED_BASE = ("Activ", "GatPoly", "Cont", "NWell", "PWell", "nSD", "pSD", "ThickGateOx", "SalBlock", "nBuLay")
MUST_HAVE_SHAPES = ("Activ", "GatPoly", "Cont")
ROUTING_PURPOSES = ("NET", "VIA")

FRONT_END = "front end"
OTHER = "other base"
METAL = "metal stack"
UNKNOWN = "not in kit"
HELD_EQUAL = (FRONT_END, OTHER, UNKNOWN)

CLUSTER_UM = 1.0


class CompareError(Exception):
    pass


def kit_layers(properties_path, map_path):
    """Names each GDS layer number of the kit and sorts it into front end, metal stack or other.

    The layer properties list the process stack from the substrate up, so the layers listed before the first
    metal are the front end through the contacts. The metal stack is every routing and cut layer of the
    stream map. Every other layer of the properties (special-module front end, markers, MIM, passivation)
    is held equal as well, since a metal change has no reason to touch it."""
    try:
        root = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"layer properties {properties_path} not read ({error})")
    ordered = []
    for properties in root.iter("properties"):
        name, source = properties.findtext("name"), properties.findtext("source")
        found = re.fullmatch(r"(\d+)/(\d+)", source or "")
        if not name or not found:
            raise CompareError(f"layer properties entry not understood: {name} {source}")
        ordered.append((name.split(".")[0], int(found.group(1))))

    metal = {}
    try:
        with open(map_path) as stream:
            for line in stream:
                words = line.split()
                if len(words) == 4 and not words[0].startswith("#") and words[0] != "NAME":
                    if any(purpose in words[1].split(",") for purpose in ROUTING_PURPOSES):
                        metal[words[0]] = int(words[2])
    except OSError as error:
        raise CompareError(f"stream map {map_path} not read ({error})")
    if FIRST_METAL not in metal:
        raise CompareError(f"stream map {map_path} has no {FIRST_METAL}")

    names = {}
    classes = {}
    before_metal = True
    for name, number in ordered:
        if name == FIRST_METAL:
            before_metal = False
        if number in metal.values():
            kind = METAL
        elif before_metal:
            kind = FRONT_END
        else:
            kind = OTHER
        if number in classes and classes[number] != kind and kind != FRONT_END:
            continue
        names.setdefault(number, name)
        classes[number] = kind
    for name, number in metal.items():
        if names.get(number) != name:
            raise CompareError(f"stream map layer {name} {number} is not {names.get(number)} in the layer properties")
    by_name = {name: number for number, name in names.items()}
    missing = [name for name in EXPECTED_BASE if classes.get(by_name.get(name)) not in (FRONT_END, OTHER)]
    if missing:
        raise CompareError(f"front-end layers missing from the layer properties: {', '.join(missing)}")
    return names, classes


def describe(names, classes, kind):
    return ", ".join(f"{names[number]} {number}" for number in names if classes[number] == kind)


def print_layer_list(names, classes, properties_path, map_path):
    print(f"layers from the kit's layer properties {properties_path} and stream map {map_path}")
    wrap = textwrap.TextWrapper(width=118, initial_indent="  ", subsequent_indent="    ")
    print(wrap.fill(f"front end through contacts (listed before {FIRST_METAL} in the layer properties), "
                    f"held equal: {describe(names, classes, FRONT_END)}"))
    if "ContBar" not in names.values():
        print("  ContBar has no layer of its own in the kit, contact bars are drawn on Cont")
    print(wrap.fill(f"other layers outside the metal stack, held equal: {describe(names, classes, OTHER)}"))
    print(wrap.fill(f"metal stack (routing and cut layers of the stream map), information only: "
                    f"{describe(names, classes, METAL)}"))


def read_top(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path} not read ({error})")
    top = layout.cell(top_name)
    if top is None:
        tops = ", ".join(cell.name for cell in layout.top_cells())
        raise CompareError(f"{path} has no cell {top_name} (top cells: {tops})")
    return layout, top


def layer_region(layout, top, number, store):
    """The top cell's geometry on every datatype of one layer number, as one hierarchical region."""
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]
    if not indexes:
        indexes = [layout.layer(number, 0)]
    region = db.Region(top.begin_shapes_rec(indexes[0]), store)
    for index in indexes[1:]:
        region += db.Region(top.begin_shapes_rec(index), store)
    return region


def places(difference, dbu, count):
    """The largest clusters of a difference, as centre and size in um."""
    flat = difference.dup()
    flat.flatten()
    grow = int(round(CLUSTER_UM / dbu))
    clusters = sorted(flat.sized(grow).merged().each(), key=lambda polygon: -polygon.bbox().area())
    found = []
    for polygon in clusters[:count]:
        box = polygon.bbox().enlarged(-grow, -grow)
        centre = box.center()
        found.append(f"({centre.x * dbu:.2f}, {centre.y * dbu:.2f}) {box.width() * dbu:.2f} x {box.height() * dbu:.2f}")
    return flat, len(clusters), found


def compare(arguments):
    names, classes = kit_layers(arguments.properties, arguments.map)
    print_layer_list(names, classes, arguments.properties, arguments.map)

    start = time.time()
    layout_a, top_a = read_top(arguments.gds_a, arguments.top)
    layout_b, top_b = read_top(arguments.gds_b, arguments.top)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise CompareError(f"database units differ: {layout_a.dbu} and {layout_b.dbu} um")
    dbu = layout_a.dbu
    print(f"read {arguments.gds_a} and {arguments.gds_b} in {time.time() - start:.0f} s, top cell {arguments.top}")

    by_name = {name: number for number, name in names.items()}
    numbers = {info.layer for layout in (layout_a, layout_b) for info in layout.layer_infos()}
    numbers = sorted(numbers | {by_name[name] for name in MUST_HAVE_SHAPES})
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    print(f"{'layer':14} {'number':>6}  {'class':12} {'xor um2':>12} {'places':>6} {'s':>5}  verdict")
    differing = []
    information = []
    for number in numbers:
        kind = classes.get(number, UNKNOWN)
        name = names.get(number, f"layer {number}")
        begun = time.time()
        region_a = layer_region(layout_a, top_a, number, store)
        region_b = layer_region(layout_b, top_b, number, store)
        if name in MUST_HAVE_SHAPES and (region_a.is_empty() or region_b.is_empty()):
            raise CompareError(f"no {name} shapes in {arguments.top} of one GDS, which then lacks its cells")
        difference = region_a ^ region_b
        if difference.is_empty():
            print(f"{name:14} {number:6}  {kind:12} {0.0:12.3f} {0:6} {time.time() - begun:5.1f}  equal")
            continue
        flat, clusters, where = places(difference, dbu, arguments.places)
        area = flat.area() * dbu * dbu
        verdict = "DIFFERS" if kind in HELD_EQUAL else "differs, information only"
        print(f"{name:14} {number:6}  {kind:12} {area:12.3f} {clusters:6} {time.time() - begun:5.1f}  {verdict}")
        for place in where:
            print(f"    at {place} um")
        (differing if kind in HELD_EQUAL else information).append(name)

    elapsed = time.time() - start
    if information:
        print(f"metal stack differences, information only: {', '.join(information)}")
    if differing:
        print(f"GDS BASE COMPARE FAIL {arguments.top}: {', '.join(differing)} differ ({elapsed:.0f} s)")
        return 1
    held = sum(1 for number in numbers if classes.get(number, UNKNOWN) in HELD_EQUAL)
    print(f"GDS BASE COMPARE PASS {arguments.top}: all {held} base layers in the files are equal ({elapsed:.0f} s)")
    return 0


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_a", metavar="GDS_A")
    parser.add_argument("gds_b", metavar="GDS_B")
    parser.add_argument("--top", required=True, help="top cell to compare")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--places", type=int, default=4, help="places shown for each differing layer")
    parser.add_argument("--properties", default=os.path.join(KIT_TECH, "sg13g2.lyp"), help="kit layer properties")
    parser.add_argument("--map", default=os.path.join(KIT_TECH, "sg13g2.map"), help="kit stream map")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    try:
        return compare(arguments)
    except (CompareError, RuntimeError) as error:
        print(f"GDS BASE COMPARE FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
