#!/usr/bin/env python3
"""Register groups of the RTL, with width, clock and load enable, from Yosys after proc and opt_dff."""
import argparse
import json
import os
import re
import subprocess
import sys

LEVEL_TOP = "polydeuces"
LEVEL_SPAN = "rpr_span"
SPAN_WEST = "u_span_west."
SPAN_EAST = "u_span_east."
CLOCK_PORTS = ("core_clk", "line_clk", "east_rx_clk", "west_rx_clk", "add_clk", "spi_sck")
FLOP_TYPES = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre"}
LATCH_TYPES = {"$dlatch", "$adlatch", "$dlatchsr"}

# functional path through the cells that the RTL instantiates on its clocks: output pin, input pin
CLOCK_CELLS = {
    "sg13g2_IOPadIn": ("p2c", "pad"),
    "sg13g2_mux2_1": ("X", "A0"),
    "sg13g2_slgcp_1": ("GCLK", "CLK"),
}


def fail(message):
    print(f"power_registers: {message}", file=sys.stderr)
    sys.exit(1)


def run_yosys(design, work, kit):
    files = " ".join(design["files"])
    top = design["top"]
    libs = [
        f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
        f"{kit}/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
        f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
    ]
    for lib in libs:
        if not os.path.isfile(lib):
            fail(f"no {lib}")
    script = [f"read_liberty -lib {lib}" for lib in libs]
    script += [
        f"read_slang --top {top} {files}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {work}/proc.json",
        "opt_dff -nosdff",
        "opt_clean",
        f"write_json {work}/dff.json",
    ]
    with open(f"{work}/registers.ys", "w") as out:
        out.write("\n".join(script) + "\n")
    status = subprocess.run(["yosys", "-q", "-l", f"{work}/registers.log", f"{work}/registers.ys"],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if status.returncode != 0:
        fail(f"yosys failed, exit {status.returncode}: {status.stderr.strip()[-400:]}")


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        count = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            index = offset + (count - 1 - position if upto else position)
            names.setdefault(bit, []).append((name, index, count))
    return names


def preferred(entries):
    # the register's own name first: the shortest hierarchy, then the widest wire
    return sorted(entries, key=lambda entry: (entry[0].count("."), entry[0].startswith("$"), -entry[2], entry[0]))[0]


def struct_variable(module, name, bit):
    # proc names a struct's flops after each member: the group is the whole variable
    for position in range(len(name)):
        if name[position] != ".":
            continue
        net = module["netnames"].get(name[:position])
        if net and not net.get("hide_name") and bit in net["bits"]:
            return name[:position]
    return name


def clock_root(module, names, bit):
    drivers = {}
    gates = []
    for cell in module["cells"].values():
        pins = CLOCK_CELLS.get(cell["type"])
        if pins:
            output = cell["connections"][pins[0]][0]
            drivers[output] = (cell["type"], cell["connections"][pins[1]][0])
    ports = {}
    for name, port in module["ports"].items():
        if name in CLOCK_PORTS:
            ports[port["bits"][0]] = name
    seen = 0
    while bit not in ports:
        if bit not in drivers or seen > 8:
            return None, gates
        cell_type, source = drivers[bit]
        if cell_type == "sg13g2_slgcp_1":
            gates.append(preferred(names[bit])[0] if bit in names else f"bit{bit}")
        bit = source
        seen += 1
    return ports[bit], gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    os.makedirs(args.work, exist_ok=True)
    run_yosys(design, args.work, kit)

    with open(f"{args.work}/proc.json") as handle:
        after_proc = json.load(handle)["modules"][design["top"]]
    with open(f"{args.work}/dff.json") as handle:
        after_dff = json.load(handle)["modules"][design["top"]]

    proc_names = bit_names(after_proc)
    dff_names = bit_names(after_dff)

    # Bits are paired across the two dumps by a net name, since write_json numbers them afresh. The group
    # is the variable that proc named the flop after, which is the register's own, deepest name.
    def flop_bits(module, names):
        bits = {}
        for cell_name, cell in module["cells"].items():
            if cell["type"] in LATCH_TYPES:
                fail(f"latch {cell_name} in the RTL")
            if cell["type"] not in FLOP_TYPES:
                continue
            for bit in cell["connections"]["Q"]:
                if not isinstance(bit, int) or bit not in names:
                    fail(f"flop {cell_name} drives an unnamed bit")
                bits[min(entry[:2] for entry in names[bit])] = (cell_name, cell, bit)
        return bits

    proc_bits = flop_bits(after_proc, proc_names)
    dff_bits = flop_bits(after_dff, dff_names)

    # opt_dff takes out flops whose D is a constant, which the netlist keeps: such bits take the group's enable
    unknown = sorted(set(dff_bits) - set(proc_bits))
    if unknown:
        fail(f"opt_dff made {len(unknown)} flop bits that proc did not, first {unknown[0]}")

    groups = {}
    for key, (cell_name, proc_cell, bit) in proc_bits.items():
        match = re.fullmatch(r"\$driver\$(.+)", cell_name)
        if not match:
            fail(f"flop {cell_name} is not named after its variable")
        # a variable whose bits are driven from several processes is split into ranges
        name = re.sub(r"\[\d+:\d+\]$", "", match.group(1))
        name = struct_variable(after_proc, name, bit)
        clock, gates = clock_root(after_proc, proc_names, proc_cell["connections"]["CLK"][0])
        if clock is None:
            fail(f"no clock port behind {name}")
        if proc_cell["parameters"].get("CLK_POLARITY", "1").lstrip("0") != "1":
            fail(f"{name} is clocked on the falling edge")
        group = groups.setdefault(name, {"name": name, "bits": set(), "clock": clock, "gates": set(),
                                         "enable": set(), "enable_nets": set(), "memory": False,
                                         "constant_bits": 0})
        group["bits"].add(key)
        if group["clock"] != clock:
            fail(f"{name} has bits on {group['clock']} and {clock}")
        group["gates"].update(gates)
        if key not in dff_bits:
            group["constant_bits"] += 1
            continue
        cell = dff_bits[key][1]
        enable = "EN" in cell["connections"]
        group["enable"].add(enable or bool(gates))
        if enable:
            bit = cell["connections"]["EN"][0]
            polarity = cell["parameters"].get("EN_POLARITY", "1").lstrip("0") == "1"
            if isinstance(bit, int) and bit in dff_names and polarity:
                net = min(dff_names[bit], key=lambda entry: (entry[0].count("."), entry[0]))
                group["enable_nets"].add(net[0] if net[2] == 1 else f"{net[0]}[{net[1]}]")
    for name, group in groups.items():
        if not group["enable"]:
            fail(f"every bit of {name} is constant")

    # arrays written at a run-time index stay memories: each entry is a group
    write_clocks = {}
    for cell_name, cell in after_dff["cells"].items():
        if cell["type"] in ("$memwr", "$memwr_v2"):
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            clock, gates = clock_root(after_dff, dff_names, cell["connections"]["CLK"][0])
            if clock is None or gates:
                fail(f"memory {memory} has no plain clock port behind its write port {cell_name}")
            write_clocks.setdefault(memory, set()).add(clock)
        elif cell["type"].startswith("$mem") and cell["type"] not in ("$memrd", "$memrd_v2", "$meminit_v2"):
            fail(f"unexpected memory cell {cell_name} of type {cell['type']}")
    for memory, info in after_dff.get("memories", {}).items():
        clocks = write_clocks.get(memory)
        if not clocks or len(clocks) != 1:
            fail(f"memory {memory} has write clocks {clocks}")
        for entry in range(info["start_offset"], info["start_offset"] + info["size"]):
            name = f"{memory}[{entry}]"
            groups[name] = {"name": name, "bits": set(range(info["width"])), "clock": next(iter(clocks)), "gates": set(), "enable": {True}, "enable_nets": set(),
                            "memory": True, "constant_bits": 0}

    records = []
    for name in sorted(groups):
        group = groups[name]
        if name.startswith(SPAN_EAST):
            continue
        level = LEVEL_SPAN if name.startswith(SPAN_WEST) else LEVEL_TOP
        local = name[len(SPAN_WEST):] if level == LEVEL_SPAN else name
        if len(group["enable"]) != 1:
            enable = "partly"
        else:
            enable = "yes" if group["enable"].pop() else "no"
        records.append({
            "level": level,
            "group": local,
            "path": name,
            "east_path": SPAN_EAST + local if level == LEVEL_SPAN else "",
            "width": len(group["bits"]),
            "clock": group["clock"],
            "rtl_gates": sorted(group["gates"]),
            "enable": enable,
            "enable_net": sorted(group["enable_nets"])[0] if len(group["enable_nets"]) == 1 else "",
            "memory": group["memory"],
            "constant_bits": group["constant_bits"],
        })
        if level == LEVEL_SPAN and SPAN_EAST + local not in groups:
            fail(f"{name} has no twin in {SPAN_EAST}")

    # SRAM wrappers, each around one macro
    srams = []
    for cell_name, cell in after_dff["cells"].items():
        if cell["type"] != "RM_IHPSG13_1P_512x64_c2_bm_bist":
            continue
        if not cell_name.endswith(".u_macro"):
            fail(f"SRAM macro {cell_name} is not inside a wrapper")
        clock, gates = clock_root(after_dff, dff_names, cell["connections"]["A_CLK"][0])
        if clock is None or gates:
            fail(f"SRAM {cell_name} has no plain clock port behind it")
        wrapper = cell_name[:-len(".u_macro")]
        level = LEVEL_SPAN if wrapper.startswith(SPAN_WEST) or wrapper.startswith(SPAN_EAST) else LEVEL_TOP
        srams.append({"level": level, "path": wrapper, "clock": clock})
    srams.sort(key=lambda sram: (sram["level"] != LEVEL_TOP, sram["path"]))

    with open(args.out, "w") as out:
        json.dump({"top": design["top"], "groups": records, "srams": srams}, out, indent=1)
    wide = sum(1 for record in records if record["width"] >= 8)
    print(f"power_registers: {len(records)} groups, {wide} of 8 bits or more, "
          f"{sum(record['width'] for record in records)} bits, {len(srams)} SRAMs -> {args.out}")


if __name__ == "__main__":
    main()
