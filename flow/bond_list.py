#!/usr/bin/env python3
"""Bond list of the chip by package lead, written from the floorplan and held to the final layout."""

import argparse
import os
import re
import sys
import textwrap

LEADS_PER_SIDE = 25
SIDES = ("west", "south", "east", "north")

# Leads run counter-clockwise from lead 1 at the top of the west side, with the die's north edge towards
# the top of the package. Each side has its first lead and whether its leads follow the floorplan's row
# order (south to north, or west to east).
SIDE_LEADS = {
    "west": (1, False),
    "south": (26, True),
    "east": (51, True),
    "north": (76, False),
}

# Unused leads are split between the two ends of a side, an odd one at the end given here, so that every
# package corner has an unused lead beside it.
ODD_END = {"west": "last", "south": "last", "east": "first", "north": "last"}

ROW_EDGES = {"IO_NORTH": "north", "IO_EAST": "east", "IO_SOUTH": "south", "IO_WEST": "west"}

SUPPLY_NETS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}

# edges of the ports and supplies
NORTH_PORTS = {
    "core_clk", "line_clk", "rst_n", "spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "span_fail_east",
    "span_fail_west", "span_degrade_east", "span_degrade_west", "irq_n", "scan_en", "test_mode",
}
EDGE_SUPPLIES = {
    "north": {"VDD": 1, "VSS": 1},
    "east": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    "west": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    "south": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
}
SIGNAL_PADS = 75
SUPPLY_PADS = 14

TOLERANCE_UM = 0.001

PLACEMENT = re.compile(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class BondError(Exception):
    pass


def port_edge(port):
    if port.startswith("east_"):
        return "east"
    if port.startswith("west_"):
        return "west"
    if port.startswith("add_") or port.startswith("drop_"):
        return "south"
    if re.sub(r"\[\d+\]$", "", port) in NORTH_PORTS:
        return "north"
    return None


def closing_brace(text, start, fault):
    """Index of the brace that closes the one at start."""
    depth = 0
    for end in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return end
    raise BondError(fault)


def tcl_words(text):
    """Splits a Tcl list into its words, braces grouping."""
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "{":
            end = closing_brace(text, position, "unbalanced braces in a Tcl list")
            words.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


def read_pad_order(path):
    text = open(path).read()
    match = re.search(r"^set pad_order \{", text, re.M)
    if not match:
        raise BondError(f"{path} sets no pad_order")
    start = match.end() - 1
    end = closing_brace(text, start, f"pad_order in {path} has unbalanced braces")
    words = tcl_words(text[start + 1:end])
    if len(words) % 2:
        raise BondError(f"pad_order in {path} is not a list of rows and names")
    order = {}
    for row, names in zip(words[::2], words[1::2]):
        if row not in ROW_EDGES:
            raise BondError(f"pad_order in {path} names an unknown row {row}")
        order[ROW_EDGES[row]] = ["u_pad_" + name for name in tcl_words(names)]
    if set(order) != set(SIDES):
        raise BondError(f"pad_order in {path} has rows for {sorted(order)}, wanted all four edges")
    return order


def read_rtl_pads(path):
    """Pad instances of the top's RTL with their cell, port and direction."""
    text = open(path).read()
    directions = {}
    header = text[:text.index(");")]
    for direction, width, names in re.findall(r"\b(input|output)\s+wire\s*(\[\d+:\d+\])?\s*(\w+)", header):
        directions[names] = ("in" if direction == "input" else "out", width)
    pads = {}
    instance = r"^\s*(?:\(\* keep \*\)\s*)?(sg13g2_IOPad\w+)\s+(u_pad_\w+)\s*\(([^;]*)\);"
    for cell, name, body in re.findall(instance, text, re.M):
        if cell in SUPPLY_NETS:
            pads[name] = {"cell": cell, "port": SUPPLY_NETS[cell], "direction": "supply"}
            continue
        match = re.search(r"\.pad\s*\(\s*(\w+)\s*(\[\d+\])?\s*\)", body)
        if not match:
            raise BondError(f"{name} in {path} has no pad connection")
        port = match.group(1) + (match.group(2) or "")
        if match.group(1) not in directions:
            raise BondError(f"{name} in {path} connects {port}, which is no port of the chip")
        direction = directions[match.group(1)][0]
        expected = "in" if cell == "sg13g2_IOPadIn" else "out" if cell.startswith("sg13g2_IOPadOut") else None
        if expected != direction:
            raise BondError(f"{name} is a {cell} on the {direction}put {port}")
        pads[name] = {"cell": cell, "port": port, "direction": direction}
    bits = []
    for name, (direction, width) in directions.items():
        if width:
            high, low = map(int, width[1:-1].split(":"))
            bits += [f"{name}[{bit}]" for bit in range(low, high + 1)]
        else:
            bits.append(name)
    on_pads = [pad["port"] for pad in pads.values() if pad["direction"] != "supply"]
    missing = sorted(set(bits) - set(on_pads))
    doubled = sorted({port for port in on_pads if on_pads.count(port) > 1})
    if missing or doubled:
        raise BondError(f"ports without a pad: {missing or 'none'}; ports on two pads: {doubled or 'none'}")
    return pads


def check_edge_rules(order, pads):
    """Holds the pad order to the edges of the ports and supplies."""
    faults = []
    listed = [name for edge in SIDES for name in order[edge]]
    for name in sorted(set(listed)):
        if listed.count(name) > 1:
            faults.append(f"{name} is listed {listed.count(name)} times")
        if name not in pads:
            faults.append(f"{name} is in the pad order but not in the RTL")
    for name in sorted(set(pads) - set(listed)):
        faults.append(f"{name} of the RTL is in no row of the pad order")
    for edge in SIDES:
        supplies = {}
        for name in order[edge]:
            if name not in pads:
                continue
            pad = pads[name]
            if pad["direction"] == "supply":
                supplies[pad["port"]] = supplies.get(pad["port"], 0) + 1
            elif port_edge(pad["port"]) != edge:
                faults.append(f"{pad['port']} is on the {edge} edge, the specification puts it on the "
                              f"{port_edge(pad['port']) or 'no'} edge")
        if supplies != EDGE_SUPPLIES[edge]:
            faults.append(f"the {edge} edge has supplies {supplies}, wanted {EDGE_SUPPLIES[edge]}")
        if len(order[edge]) > LEADS_PER_SIDE:
            faults.append(f"the {edge} edge has {len(order[edge])} pads for {LEADS_PER_SIDE} leads")
    signals = sum(1 for pad in pads.values() if pad["direction"] != "supply")
    supplies = len(pads) - signals
    if (signals, supplies) != (SIGNAL_PADS, SUPPLY_PADS):
        faults.append(f"{signals} signal and {supplies} supply pads, wanted {SIGNAL_PADS} and {SUPPLY_PADS}")
    if faults:
        raise BondError("pad order against the specification's edges:\n  " + "\n  ".join(faults))


def assign_leads(order):
    """Lead number of every pad, and the unused leads."""
    leads = {}
    unused = []
    for edge in SIDES:
        first, along = SIDE_LEADS[edge]
        names = order[edge] if along else list(reversed(order[edge]))
        spare = LEADS_PER_SIDE - len(names)
        low = spare // 2 if ODD_END[edge] == "last" else (spare + 1) // 2
        unused += list(range(first, first + low))
        for offset, name in enumerate(names):
            leads[name] = first + low + offset
        unused += list(range(first + low + len(names), first + LEADS_PER_SIDE))
    return leads, unused


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def platform_lefs():
    if "FLOW_HOME" not in os.environ:
        raise BondError("FLOW_HOME is not set, so the pad views cannot be read")
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    paths = [os.path.join(lef, "sg13g2_io.lef"), os.path.join(lef, "bondpad_70x70.lef")]
    for path in paths:
        if not os.path.isfile(path):
            raise BondError(f"no view {path}")
    return paths


def read_def_pads(path, sizes):
    """Die box, and centre and edge of every pad cell and bond pad of a layout, in um. Instances of
    other masters that share the pads' names are left out."""
    if not os.path.isfile(path):
        raise BondError(f"no layout {path}")
    units = None
    die = None
    places = {}
    in_components = False
    statement = ""
    with open(path) as layout:
        for line in layout:
            if not in_components:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    die = numbers[:4]
                elif words[:1] == ["COMPONENTS"]:
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                continue
            name = words[1]
            if not (name.startswith("u_pad_") or name.startswith("IO_BOND_u_pad_")):
                continue
            match = PLACEMENT.search(" ".join(words))
            if not match:
                raise BondError(f"{path}: {name} is not placed")
            places[name] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
    if units is None or die is None or not in_components:
        raise BondError(f"{path} lacks its units, die area or components")
    scale = 1.0 / units
    die = [value * scale for value in die]
    pads = {}
    for name, (master, x, y, orient) in places.items():
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (x * scale + width / 2, y * scale + height / 2)
        distances = {
            "west": centre[0] - die[0],
            "east": die[2] - centre[0],
            "south": centre[1] - die[1],
            "north": die[3] - centre[1],
        }
        pads[name] = {"master": master, "centre": centre, "edge": min(distances, key=distances.get)}
    return die, pads


def layout_rows(path):
    """Pads of a layout by edge, in the floorplan's row order, with their bond pad centres."""
    die, placed = read_def_pads(path, lef_sizes(platform_lefs()))
    faults = []
    rows = {edge: [] for edge in SIDES}
    for name, cell in placed.items():
        if name.startswith("IO_BOND_"):
            continue
        bond = placed.get("IO_BOND_" + name)
        if bond is None:
            faults.append(f"{name} has no bond pad")
            continue
        if bond["edge"] != cell["edge"]:
            faults.append(f"{name} is on the {cell['edge']} edge and its bond pad on the {bond['edge']} edge")
        rows[bond["edge"]].append((name, bond["centre"], cell["centre"]))
    for edge in SIDES:
        axis = 0 if edge in ("south", "north") else 1
        rows[edge].sort(key=lambda entry: entry[1][axis])
        cells = sorted(rows[edge], key=lambda entry: entry[2][axis])
        if [entry[0] for entry in cells] != [entry[0] for entry in rows[edge]]:
            faults.append(f"the {edge} edge's pad cells and bond pads stand in different orders")
    if faults:
        raise BondError(f"{path}:\n  " + "\n  ".join(faults))
    return die, {edge: [(name, centre) for name, centre, _ in rows[edge]] for edge in SIDES}


def compare(expected, actual, source):
    """expected and actual: edge -> [(pad, (x, y))] in row order."""
    faults = []
    edge_of = {name: edge for edge in SIDES for name, _ in expected[edge]}
    actual_edge = {name: edge for edge in SIDES for name, _ in actual[edge]}
    for name in sorted(set(edge_of) - set(actual_edge)):
        faults.append(f"{name} is in the list but not in {source}")
    for name in sorted(set(actual_edge) - set(edge_of)):
        faults.append(f"{name} is in {source} but not in the list")
    for name in sorted(set(edge_of) & set(actual_edge)):
        if edge_of[name] != actual_edge[name]:
            faults.append(f"edge: {name} is on the {actual_edge[name]} edge, the list has {edge_of[name]}")
    for edge in SIDES:
        listed = [name for name, _ in expected[edge] if actual_edge.get(name) == edge]
        found = [name for name, _ in actual[edge] if edge_of.get(name) == edge]
        for index, (want, got) in enumerate(zip(listed, found)):
            if want != got:
                faults.append(f"order: the {edge} edge has {got} where the list has {want} "
                              f"(place {index + 1} of the row)")
        where = dict(actual[edge])
        for name, centre in expected[edge]:
            if centre is not None and name in where:
                if max(abs(a - b) for a, b in zip(centre, where[name])) > TOLERANCE_UM:
                    faults.append(f"position: {name} is at ({where[name][0]:.3f}, {where[name][1]:.3f}), "
                                  f"the list has ({centre[0]:.3f}, {centre[1]:.3f})")
    return faults


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def wrap(lines):
    """Wraps the paragraphs of a document, not its comments and tables."""
    wrapped = []
    for line in lines:
        if len(line) > 105 and line[:1].isalpha():
            wrapped += textwrap.wrap(line, 105, break_on_hyphens=False)
        else:
            wrapped.append(line)
    return wrapped


def generate(arguments):
    order = read_pad_order(arguments.settings)
    pads = read_rtl_pads(arguments.rtl)
    check_edge_rules(order, pads)
    die, rows = layout_rows(arguments.layout)
    faults = compare({edge: [(name, None) for name in order[edge]] for edge in SIDES}, rows, arguments.layout)
    if faults:
        raise BondError("the layout differs from the floorplan's pad order:\n  " + "\n  ".join(faults))
    centres = {name: centre for edge in SIDES for name, centre in rows[edge]}
    leads, unused = assign_leads(order)
    edge_of = {name: edge for edge in SIDES for name in order[edge]}

    table = []
    by_lead = {lead: name for name, lead in leads.items()}
    for lead in range(1, 4 * LEADS_PER_SIDE + 1):
        if lead in unused:
            table.append([lead, "NC", "not connected", "", "", "", "", ""])
            continue
        name = by_lead[lead]
        pad = pads[name]
        x, y = centres[name]
        table.append([lead, name, pad["port"], pad["direction"], pad["cell"], edge_of[name], number(x),
                      number(y)])

    side_rows = []
    for edge in SIDES:
        first, _ = SIDE_LEADS[edge]
        side = [row for row in table if first <= row[0] < first + LEADS_PER_SIDE]
        nc = [str(row[0]) for row in side if row[1] == "NC"]
        side_rows.append([edge, f"{first} to {first + LEADS_PER_SIDE - 1}", len(side) - len(nc),
                          ", ".join(nc) if nc else "none"])

    layout_name = arguments.layout
    lines = [
        ".. generated by flow/bond_list.py (make bond-list), edits are overwritten",
        "",
        "Polydeuces-RPR bond list",
        "========================",
        "",
        f"The die of {die[2] - die[0]:,.0f} x {die[3] - die[1]:,.0f} um sits in a 100-lead QFP with its "
        "north edge towards the top of the package. Leads are numbered counter-clockwise, seen from the top, "
        "from lead 1 at the top of the left side: leads 1 to 25 face the west edge from north to south, "
        "26 to 50 the south edge from west to east, 51 to 75 the east edge from south to north and 76 to "
        "100 the north edge from east to west. The leads follow the pads' order around the die, so no two "
        "bond wires cross.",
        "",
        f"The chip has {SIGNAL_PADS} signal and {SUPPLY_PADS} supply pads, so {len(unused)} leads are not "
        "connected (NC). They stand at the ends of the sides that have fewer than 25 pads, so that every "
        "package corner has an unused lead beside it: the south end of the west and east sides, and both "
        "ends of the north side.",
        "",
        *rst_table(["Side", "Leads", "Pads", "NC leads"], side_rows),
        "",
        "The pad order of each edge is the floorplan's (``pad_order`` in "
        f"``{arguments.settings}``), and the pad cells and ports are those of ``{arguments.rtl}``. "
        "Positions are the centres of the 70 um bond pads in um, from the die's south-west corner, as the "
        f"final layout places them (``{layout_name}``), where the floorplan fixes them. "
        "Supply pads join the pad ring's rails: VDD and VSS are the 1.2 V core supply, IOVDD and IOVSS "
        "the 3.3 V pad supply. The north edge has no 3.3 V pair and takes IOVDD and IOVSS from the ring.",
        "",
        "Every edge carries the ports and supplies that *Polydeuces-RPR specification* (Pads) assigns to it, "
        "and ``make bond-list-check`` holds the final layout to this list.",
        "",
        "Leads",
        "-----",
        "",
        *rst_table(["Lead", "Pad instance", "Port or net", "Dir", "Pad cell", "Edge", "X (um)", "Y (um)"],
                   table),
        "",
    ]
    with open(arguments.out, "w") as out:
        out.write("\n".join(wrap(lines)))
    print(f"BOND LIST written to {arguments.out}: {len(leads)} pads on {4 * LEADS_PER_SIDE} leads, "
          f"{len(unused)} NC")


def read_list(path):
    """edge -> [(pad, (x, y))] in row order, from a written list."""
    if not os.path.isfile(path):
        raise BondError(f"no bond list {path}")
    entries = []
    in_leads = False
    for line in open(path):
        if line.rstrip() == "Leads":
            in_leads = True
            continue
        if not in_leads or not re.match(r"^\d+ ", line):
            continue
        words = line.split()
        lead = int(words[0])
        if words[1] == "NC":
            entries.append((lead, None, None, None))
            continue
        if len(words) != 8:
            raise BondError(f"{path}: lead line not understood: {line.rstrip()}")
        entries.append((lead, words[1], words[5], (float(words[6]), float(words[7]))))
    if [entry[0] for entry in entries] != list(range(1, 4 * LEADS_PER_SIDE + 1)):
        raise BondError(f"{path} does not list leads 1 to {4 * LEADS_PER_SIDE} in order")
    rows = {edge: [] for edge in SIDES}
    for edge in SIDES:
        first, along = SIDE_LEADS[edge]
        side = [entry for entry in entries if first <= entry[0] < first + LEADS_PER_SIDE and entry[1]]
        for lead, name, listed_edge, centre in side:
            if listed_edge != edge:
                raise BondError(f"{path}: lead {lead} ({name}) is listed on the {listed_edge} edge but faces "
                                f"the {edge} edge")
        rows[edge] = [(name, centre) for _, name, _, centre in (side if along else reversed(side))]
    return rows


def check(arguments):
    listed = read_list(arguments.list)
    _, rows = layout_rows(arguments.layout)
    faults = compare(listed, rows, arguments.layout)
    if faults:
        print(f"BOND FAIL {arguments.layout} differs from {arguments.list}:")
        for fault in faults:
            print("  " + fault)
        sys.exit(1)
    pads = sum(len(rows[edge]) for edge in SIDES)
    print(f"BOND PASS {pads} pads of {arguments.layout} on the edges, in the order and at the positions of "
          f"{arguments.list}")


def swap(arguments):
    first, second = arguments.pads
    names = {first, second, "IO_BOND_" + first, "IO_BOND_" + second}
    pattern = re.compile(r"^(\s*-\s+(\S+)\s+\S+\s+\+\s*(?:FIXED|PLACED)\s*)"
                         r"(\(\s*-?\d+\s+-?\d+\s*\)\s*\w+)(.*)$")
    places = {}
    with open(arguments.layout) as layout:
        for line in layout:
            match = pattern.match(line)
            if match and match.group(2) in names:
                places[match.group(2)] = match.group(3)
    if set(places) != names:
        raise BondError(f"{arguments.layout} lacks {sorted(names - set(places))}")
    partner = {first: second, second: first, "IO_BOND_" + first: "IO_BOND_" + second,
               "IO_BOND_" + second: "IO_BOND_" + first}
    with open(arguments.layout) as layout, open(arguments.out, "w") as out:
        for line in layout:
            match = pattern.match(line)
            if match and match.group(2) in names:
                line = match.group(1) + places[partner[match.group(2)]] + match.group(4) + "\n"
            out.write(line)
    print(f"{arguments.out}: {first} and {second} exchanged")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("generate", help="write the list")
    command.add_argument("--settings", default="flow/polydeuces/settings.tcl")
    command.add_argument("--rtl", default="rtl/polydeuces.sv")
    command.add_argument("--layout", default="build/polydeuces/7_finish.def")
    command.add_argument("--out", default="doc/bond_list.rst")
    command = commands.add_parser("check", help="hold a layout to the written list")
    command.add_argument("--list", default="doc/bond_list.rst")
    command.add_argument("--layout", default="build/polydeuces/7_finish.def")
    command = commands.add_parser("swap", help="copy a layout with two pads exchanged")
    command.add_argument("--layout", default="build/polydeuces/7_finish.def")
    command.add_argument("--out", required=True)
    command.add_argument("pads", nargs=2)
    arguments = parser.parse_args()
    try:
        {"generate": generate, "check": check, "swap": swap}[arguments.command](arguments)
    except (BondError, OSError) as error:
        print(f"BOND FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
