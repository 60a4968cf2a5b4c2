#!/usr/bin/env python3
"""Load duty of every register group and access rates of every SRAM in a workload run, against the clock
gates, hold muxes and flop power of the routed netlists of both levels."""
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

LEVELS = ("polydeuces", "rpr_span")
BANDS = ((0.01, "<1%"), (0.10, "1-10%"), (0.50, "10-50%"), (float("inf"), ">=50%"))
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate\w*|clkbuf)_?\d*$|sg13g2_dlygate")
# the D path and the Q feedback may also pass an inverter
THROUGH_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate\w*|clkbuf)_\d+$")
GATE_CELLS = re.compile(r"sg13g2_s?lgcp_\d+$")
FLOP_CELLS = re.compile(r"sg13g2_s?df\w+$")
LATCH_CELLS = re.compile(r"sg13g2_dl\w*q\w*$|sg13g2_dlh\w+$|sg13g2_dll\w+$")
HOLD_CELLS = re.compile(r"sg13g2_(mux2|a21o|a21oi|a22oi|a221oi|o21ai|a21boi|o21a|mux4)_\d+$")
# flops that the layout adds and the RTL does not have
LAYOUT_FLOPS = ((re.compile(r"spare_g\d+_flop_\d+$"), "spare"), (re.compile(r"scan_lockup_\d+$"), "scan lockup"))
SRAM_COUNTERS = ("men", "write", "read", "write_through", "men_idle", "pins_without_men", "wen_pin", "ren_pin",
                 "bist_en", "bist_write", "bist_read")


class Failure(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def parse_netlist(path):
    if not os.path.isfile(path):
        raise Failure(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if "endmodule" not in text:
        raise Failure(f"{path} has no endmodule, cut short")
    cells = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            continue
        cell_type, name, body = match.groups()
        if cell_type in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            pins[pin] = clean(net)
        if not pins and body.strip():
            raise Failure(f"cannot parse the pins of {clean(name)} in {path}")
        cells[clean(name)] = (cell_type, pins)
    if not cells:
        raise Failure(f"no cells in {path}")
    return cells


def read_power(path):
    if not os.path.isfile(path):
        raise Failure(f"no power table {path}")
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: cannot parse {line.strip()[:80]}")
            try:
                power[fields[0]] = (fields[1], float(fields[2]), float(fields[5]))
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse {line.strip()[:80]}")
    if not power:
        raise Failure(f"{path} is empty")
    return power


def read_counts(path, registers):
    if not os.path.isfile(path):
        raise Failure(f"no counts {path}")
    clocks, changes, enabled, srams = {}, {}, {}, defaultdict(dict)
    end = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if fields[0] == "clock" and len(fields) == 3:
                    clocks[fields[1]] = int(fields[2])
                elif fields[0] == "group" and len(fields) == 3:
                    changes[fields[1]] = int(fields[2])
                elif fields[0] == "enabled" and len(fields) == 3:
                    enabled[fields[1]] = enabled.get(fields[1], 0) + int(fields[2])
                elif fields[0] == "sram" and len(fields) == 4 and fields[2] in SRAM_COUNTERS:
                    srams[fields[1]][fields[2]] = int(fields[3])
                elif fields[0] == "end" and len(fields) == 2:
                    end = int(fields[1])
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise Failure(f"{path}:{number}: cannot parse {line.strip()[:80]}")
    if end is None:
        raise Failure(f"{path} has no end line, the run or the file was cut short")
    for group in registers["groups"]:
        for key in (group["path"], group["east_path"]):
            if key and key not in changes:
                raise Failure(f"{path}: no count for register group {key}")
        if group["clock"] not in clocks or clocks[group["clock"]] == 0:
            raise Failure(f"{path}: no cycles of {group['clock']}")
    for sram in registers["srams"]:
        missing = [counter for counter in SRAM_COUNTERS if counter not in srams[sram["path"]]]
        if missing:
            raise Failure(f"{path}: no count {missing[0]} for SRAM {sram['path']}")
    return clocks, changes, enabled, srams, end


def netlist_view(cells):
    drivers = {}
    for name, (cell_type, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, cell_type, pin)
    return drivers


def clock_gate_of(drivers, cells, net):
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None
        name, cell_type, _pin = driver
        if GATE_CELLS.match(cell_type):
            return name
        if PASS_CELLS.match(cell_type) or re.match(r"sg13g2_inv_\d+$", cell_type):
            net = cells[name][1].get("A")
            continue
        return None
    return None


def hold_cell_of(drivers, cells, flop_pins):
    # The first logic cell on the D path past buffers, inverters and delay cells: a mux or and-or fed by the
    # flop's own Q (directly or through a buffer or inverter) is a hold mux; any other cell fed by Q is
    # reported as other feedback.
    q_net = flop_pins.get("Q")
    net = flop_pins.get("D")
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None, None
        name, cell_type, _pin = driver
        if THROUGH_CELLS.match(cell_type):
            net = cells[name][1].get("A")
            continue
        inputs = [value for pin, value in cells[name][1].items() if pin not in OUTPUT_PINS]
        fed = False
        for value in inputs:
            source = drivers.get(value)
            if value == q_net or source and THROUGH_CELLS.match(source[1]) and cells[source[0]][1].get("A") == q_net:
                fed = True
        if not fed:
            return None, None
        return (name, None) if HOLD_CELLS.match(cell_type) else (None, name)
    return None, None


def group_of(flop_name, widths):
    # Synthesis numbers the bits of an array of vectors in one run, entry 0 first: x[n] is bit n % w of
    # x[n // w]. The order was confirmed against sign-off's activity of u_regs.ringlet_count.
    name = re.sub(r"\$_[A-Z0-9_]+$", "", flop_name)
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        base, index = match.group(1), int(match.group(2))
        entry_widths = {width for group, width in widths.items() if re.fullmatch(re.escape(base) + r"\[\d+\]", group)}
        if len(entry_widths) == 1 and f"{base}[{index // next(iter(entry_widths))}]" in widths:
            return f"{base}[{index // entry_widths.pop()}]"
    while name not in widths:
        shorter = re.sub(r"\[\d+\]$", "", name)
        if shorter == name:
            return None
        name = shorter
    return name


def band_of(duty):
    for limit, label in BANDS:
        if duty < limit:
            return label
    return BANDS[-1][1]


def analyse_level(level, registers, folder):
    cells = parse_netlist(os.path.join(folder, "layout", "final.v"))
    power = read_power(os.path.join(folder, "power", "instances.tsv"))
    drivers = netlist_view(cells)
    widths = {group["group"]: group["width"] for group in registers["groups"] if group["level"] == level}

    per_group = defaultdict(lambda: {"flops": 0, "gated": 0, "gates": set(), "hold": 0, "internal": 0.0,
                                     "total": 0.0, "hold_total": 0.0, "feedback": 0})
    layout_flops = defaultdict(lambda: [0, 0.0])
    unmapped = []
    for name, (cell_type, pins) in cells.items():
        is_flop = FLOP_CELLS.match(cell_type)
        is_latch = LATCH_CELLS.match(cell_type)
        if not (is_flop or is_latch):
            continue
        if name not in power:
            raise Failure(f"{level}: flop {name} has no line in the power table")
        kind = next((label for pattern, label in LAYOUT_FLOPS if pattern.match(name)), None)
        if kind:
            layout_flops[kind][0] += 1
            layout_flops[kind][1] += power[name][1]
            continue
        group = group_of(name, widths) if is_flop else None
        if group is None:
            unmapped.append(f"{name} ({cell_type})")
            continue
        record = per_group[group]
        record["flops"] += 1
        record["internal"] += power[name][1]
        record["total"] += power[name][2]
        gate = clock_gate_of(drivers, cells, pins.get("CLK"))
        if gate:
            record["gated"] += 1
            record["gates"].add(gate)
        hold, feedback = hold_cell_of(drivers, cells, pins)
        if feedback:
            record["feedback"] += 1
        if hold:
            if hold not in power:
                raise Failure(f"{level}: hold cell {hold} has no line in the power table")
            record["hold"] += 1
            record["hold_total"] += power[hold][2]
    all_flops = sum(1 for cell_type, _ in cells.values() if FLOP_CELLS.match(cell_type))
    flop_internal = sum(power[name][1] for name, (cell_type, _) in cells.items() if FLOP_CELLS.match(cell_type))
    return per_group, layout_flops, unmapped, all_flops, flop_internal


def percent(value):
    return f"{100.0 * value:.3f}"


def microwatts(value):
    return f"{value * 1e6:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True)
    parser.add_argument("--counts", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--span-signoff", required=True)
    parser.add_argument("--run", required=True, help="run named in the first line of each table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.registers):
            raise Failure(f"no register list {args.registers}")
        with open(args.registers) as handle:
            try:
                registers = json.load(handle)
            except json.JSONDecodeError as error:
                raise Failure(f"cannot parse {args.registers}: {error}")
        clocks, changes, enabled, srams, end = read_counts(args.counts, registers)
        folders = {"polydeuces": args.top_signoff, "rpr_span": args.span_signoff}
        levels = {level: analyse_level(level, registers, folders[level]) for level in LEVELS}
    except Failure as failure:
        print(f"power_duty: FAIL {failure}", file=sys.stderr)
        sys.exit(1)

    problems = []
    for level, (per_group, layout_flops, unmapped, _count, _internal) in levels.items():
        for name in unmapped:
            problems.append(f"{level}: netlist flop {name} maps to no RTL group")
        for group in registers["groups"]:
            if group["level"] == level and per_group[group["group"]]["flops"] == 0:
                problems.append(f"{level}: RTL group {group['group']} has no flop in the netlist")
            elif group["level"] == level and per_group[group["group"]]["flops"] > group["width"]:
                problems.append(f"{level}: RTL group {group['group']} has {group['width']} bits and "
                                f"{per_group[group['group']]['flops']} netlist flops")

    run_seconds = end * 1e-12
    header = f"# generated by checks/power_duty.py from {args.run}"
    os.makedirs(args.out, exist_ok=True)
    bands = defaultdict(lambda: {"groups": 0, "bits": 0, "flops": 0, "internal": 0.0, "total": 0.0,
                                 "hold": 0, "hold_total": 0.0, "gated": 0})

    with open(os.path.join(args.out, "registers.csv"), "w", newline="") as handle:
        handle.write(header + "\n")
        writer = csv.writer(handle)
        writer.writerow(["level", "group", "clock", "width", "rtl_enable", "loads", "clock_cycles",
                         "load_duty_pct", "enable_duty_pct", "east_load_duty_pct", "band", "netlist_flops",
                         "clock_gated_flops", "clock_gates", "hold_mux_flops", "other_q_feedback_flops", "flop_internal_uw",
                         "flop_total_uw", "hold_mux_total_uw"])
        for group in sorted(registers["groups"], key=lambda item: (LEVELS.index(item["level"]), item["group"])):
            cycles = clocks[group["clock"]]
            duty = changes[group["path"]] / cycles
            netlist = levels[group["level"]][0][group["group"]]
            band = band_of(duty)
            summary = bands[(group["level"], group["clock"], band)]
            summary["groups"] += 1
            summary["bits"] += group["width"]
            summary["flops"] += netlist["flops"]
            summary["internal"] += netlist["internal"]
            summary["total"] += netlist["total"]
            summary["hold"] += netlist["hold"]
            summary["hold_total"] += netlist["hold_total"]
            summary["gated"] += netlist["gated"]
            if group["width"] < 8:
                continue
            enable_duty = ""
            if group["path"] in enabled:
                gates = max(len(group["rtl_gates"]), 1)
                enable_duty = percent(enabled[group["path"]] / gates / cycles)
            east = percent(changes[group["east_path"]] / cycles) if group["east_path"] else ""
            writer.writerow([group["level"], group["group"], group["clock"], group["width"], group["enable"],
                             changes[group["path"]], cycles, percent(duty), enable_duty, east, band,
                             netlist["flops"], netlist["gated"], len(netlist["gates"]), netlist["hold"], netlist["feedback"],
                             microwatts(netlist["internal"]), microwatts(netlist["total"]),
                             microwatts(netlist["hold_total"])])

    with open(os.path.join(args.out, "duty_bands.csv"), "w", newline="") as handle:
        handle.write(header + "\n")
        writer = csv.writer(handle)
        writer.writerow(["level", "clock", "band", "groups", "rtl_bits", "netlist_flops", "clock_gated_flops",
                         "hold_mux_flops", "flop_internal_uw", "flop_total_uw", "hold_mux_total_uw"])
        for level in LEVELS:
            for clock in sorted({key[1] for key in bands if key[0] == level}):
                for _limit, band in BANDS:
                    summary = bands.get((level, clock, band))
                    if not summary:
                        continue
                    writer.writerow([level, clock, band, summary["groups"], summary["bits"], summary["flops"],
                                     summary["gated"], summary["hold"], microwatts(summary["internal"]),
                                     microwatts(summary["total"]), microwatts(summary["hold_total"])])
            per_group, layout_flops, _unmapped, count, internal = levels[level]
            for kind, (flops, kind_internal) in sorted(layout_flops.items()):
                writer.writerow([level, "", kind, "", "", flops, "", "", microwatts(kind_internal), "", ""])
            writer.writerow([level, "", "all flops", "", "", count, "", "", microwatts(internal), "", ""])

    with open(os.path.join(args.out, "srams.csv"), "w", newline="") as handle:
        handle.write(header + "\n")
        writer = csv.writer(handle)
        writer.writerow(["level", "instance", "clock", "clock_cycles", "reads", "writes", "write_through",
                         "reads_per_cycle", "writes_per_cycle", "reads_per_s", "writes_per_s",
                         "men_idle_pct", "men_pct", "wen_or_ren_without_men_pct", "bist_reads", "bist_writes"])
        for sram in registers["srams"]:
            count = srams[sram["path"]]
            cycles = clocks[sram["clock"]]
            writer.writerow([sram["level"], sram["path"], sram["clock"], cycles, count["read"], count["write"],
                             count["write_through"], f"{count['read'] / cycles:.4f}",
                             f"{count['write'] / cycles:.4f}", f"{count['read'] / run_seconds:.4g}",
                             f"{count['write'] / run_seconds:.4g}", percent(count["men_idle"] / cycles),
                             percent(count["men"] / cycles), percent(count["pins_without_men"] / cycles),
                             count["bist_read"], count["bist_write"]])

    for level, (per_group, layout_flops, unmapped, count, internal) in levels.items():
        mapped = sum(record["flops"] for record in per_group.values())
        print(f"power_duty: {level}: {count} flops, {mapped} in RTL groups, "
              f"{sum(value[0] for value in layout_flops.values())} spare or lockup, {len(unmapped)} unmapped, "
              f"flop internal power {internal * 1e3:.3f} mW")
    print(f"power_duty: run of {run_seconds * 1e6:.1f} us, tables in {args.out}")
    if problems:
        for problem in problems:
            print(f"power_duty: FAIL {problem}", file=sys.stderr)
        sys.exit(1)
    print("power_duty: PASS")


if __name__ == "__main__":
    main()
