#!/usr/bin/env python3
"""Writes a probe module, bound into the bench, that counts load cycles of every register group and
SRAM accesses over the whole run."""
import argparse
import json
import sys

CLOCK_NETS = {
    "core_clk": "core_clk_p2c",
    "line_clk": "line_clk_root",
    "east_rx_clk": "east_rx_clk_root",
    "west_rx_clk": "west_rx_clk_root",
    "add_clk": "add_clk_root",
    "spi_sck": "spi_sck_root",
}

SRAM_COUNTERS = [
    ("men", "{men}"),
    ("write", "{men} && {wen}"),
    ("read", "{men} && {ren} && !{wen}"),
    ("write_through", "{men} && {ren} && {wen}"),
    ("men_idle", "{men} && !{wen} && !{ren}"),
    ("pins_without_men", "!{men} && ({wen} || {ren})"),
    ("wen_pin", "{wen}"),
    ("ren_pin", "{ren}"),
    ("bist_en", "{bist_en}"),
    ("bist_write", "{bist_en} && {bist_men} && {bist_wen}"),
    ("bist_read", "{bist_en} && {bist_men} && {bist_ren} && !{bist_wen}"),
]
SRAM_PINS = ("men", "wen", "ren", "bist_en", "bist_men", "bist_wen", "bist_ren")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True)
    parser.add_argument("--bench-top", default="tb")
    parser.add_argument("--dut", default="dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.registers) as handle:
        registers = json.load(handle)
    root = f"{args.bench_top}.{args.dut}"

    samples = []
    for group in registers["groups"]:
        samples.append((group["path"], group["clock"], group["width"], group["memory"]))
        if group["east_path"]:
            samples.append((group["east_path"], group["clock"], group["width"], group["memory"]))
    if not samples:
        print("power_probe: no register groups", file=sys.stderr)
        sys.exit(1)

    lines = ["`timescale 1ns / 1ps", "", "module power_probe;", "  int counts;", "  string counts_file;", ""]

    # clock cycles
    clocks = sorted({sample[1] for sample in samples} | {sram["clock"] for sram in registers["srams"]})
    for clock in clocks:
        if clock not in CLOCK_NETS:
            print(f"power_probe: unknown clock {clock}", file=sys.stderr)
            sys.exit(1)
        lines.append(f"  longint unsigned cycles_{clock} = 0;")
        lines.append(f"  bit primed_{clock} = 0;")
        lines.append(f"  always @(posedge {root}.{CLOCK_NETS[clock]}) cycles_{clock}++;")
    lines.append("")

    # Each group is sampled at the falling edge of its clock, where every rising-edge load has settled, and
    # compared with the previous sample.
    lines.append(f"  longint unsigned changes [{len(samples)}];")
    for index, (path, clock, width, memory) in enumerate(samples):
        lines.append(f"  logic [{width - 1}:0] last_{index};")
        if memory:
            lines.append(f"  logic [{width - 1}:0] word_{index};")
    for clock in clocks:
        members = [(index, sample) for index, sample in enumerate(samples) if sample[1] == clock]
        if not members:
            continue
        lines.append(f"  always @(negedge {root}.{CLOCK_NETS[clock]}) begin")
        for index, (path, _, width, memory) in members:
            value = f"{root}.{path}"
            if memory:
                # an entry of a two-dimensional array is streamed into one word first
                lines.append(f"    word_{index} = {{>>{{{value}}}}};")
                value = f"word_{index}"
            lines.append(f"    if (primed_{clock} && {value} !== last_{index}) changes[{index}]++;")
            lines.append(f"    last_{index} = {value};")
        lines.append(f"    primed_{clock} = 1;")
        lines.append("  end")
    lines.append("")

    # enables: the RTL clock gates' pulses, and named enable nets at the rising edge
    enables = []
    for group in registers["groups"]:
        for gate in group["rtl_gates"]:
            enables.append((group["path"], f"posedge {root}.{gate}", "1'b1"))
        if group["enable_net"] and not group["rtl_gates"]:
            enables.append((group["path"], f"posedge {root}.{CLOCK_NETS[group['clock']]}",
                            f"{root}.{group['enable_net']}"))
    lines.append(f"  longint unsigned enabled [{max(len(enables), 1)}];")
    for index, (path, event, condition) in enumerate(enables):
        lines.append(f"  always @({event}) if ({condition} === 1'b1) enabled[{index}]++;")
    lines.append("")

    # SRAM pins, sampled where the macro samples them
    srams = registers["srams"]
    lines.append(f"  longint unsigned sram_counts [{len(srams)}][{len(SRAM_COUNTERS)}];")
    for index, sram in enumerate(srams):
        scope = f"{root}.{sram['path']}"
        lines.append(f"  always @(posedge {root}.{CLOCK_NETS[sram['clock']]}) begin")
        pins = {pin: f"({scope}.{pin} === 1'b1)" for pin in SRAM_PINS}
        for counter, (name, condition) in enumerate(SRAM_COUNTERS):
            lines.append(f"    if ({condition.format(**pins)}) sram_counts[{index}][{counter}]++;")
        lines.append("  end")
    lines.append("")

    # written once, at the end of the run
    lines.append("  final begin")
    lines.append("    if (!$value$plusargs(\"power_counts=%s\", counts_file)) counts_file = \"power_counts.txt\";")
    lines.append("    counts = $fopen(counts_file, \"w\");")
    for clock in clocks:
        lines.append(f"    $fdisplay(counts, \"clock {clock} %0d\", cycles_{clock});")
    for index, (path, *_rest) in enumerate(samples):
        lines.append(f"    $fdisplay(counts, \"group {path} %0d\", changes[{index}]);")
    for index, (path, event, condition) in enumerate(enables):
        lines.append(f"    $fdisplay(counts, \"enabled {path} %0d\", enabled[{index}]);")
    for index, sram in enumerate(srams):
        for counter, (name, _) in enumerate(SRAM_COUNTERS):
            lines.append(f"    $fdisplay(counts, \"sram {sram['path']} {name} %0d\", sram_counts[{index}][{counter}]);")
    lines.append("    $fdisplay(counts, \"end %0t\", $realtime);")
    lines.append("    $fclose(counts);")
    lines.append("  end")
    lines.append("endmodule")
    lines.append("")
    lines.append(f"bind {args.bench_top} power_probe u_power_probe ();")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"power_probe: {len(samples)} groups, {len(enables)} enables, {len(srams)} SRAMs -> {args.out}")


if __name__ == "__main__":
    main()
