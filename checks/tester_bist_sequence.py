#!/usr/bin/env python3
"""BIST register sequence for the tester, from the dump of the chip's BIST simulation."""

import math

from tester_common import (DumpError, check_cover, chip_inputs, origin_lines, read_bench_dump, require_pass, run,
                           write_lines)

SPI_PINS = ["spi_cs_n", "spi_mosi"]


def read_dump(path):
    dump = {"clocks": {}, "release": None, "transfers": [], "checks": {}}

    def read_line(words, place):
        kind = words[0]
        if kind == "clock" and len(words) == 3:
            dump["clocks"][words[1]] = int(words[2])
        elif kind == "release" and len(words) == 3 and words[1] == "rst_n":
            dump["release"] = int(words[2])
        elif kind == "spi" and len(words) == 7 and words[4] in ("read", "write"):
            if any(letter in words[6].lower() for letter in "xz"):
                raise DumpError(f"{place}: transfer data {words[6]} is not fully known")
            dump["transfers"].append({"index": int(words[1]), "start": int(words[2]), "end": int(words[3]),
                                      "op": words[4], "address": int(words[5], 16),
                                      "data": int(words[6], 16)})
        elif kind == "check" and len(words) == 3:
            index = int(words[1])
            if index in dump["checks"]:
                raise DumpError(f"{place}: transfer {index} is checked twice")
            dump["checks"][index] = int(words[2], 16)
        else:
            return False
        return True

    read_bench_dump(path, dump, read_line)
    if dump["release"] is None or "core_clk" not in dump["clocks"] or "spi_sck" not in dump["clocks"]:
        raise DumpError(f"{path} lacks the reset release, the core clock or the SPI clock")
    return dump


def convert(arguments):
    require_pass(arguments.log, "BIST")
    dump = read_dump(arguments.dump)
    transfers = dump["transfers"]
    if [transfer["index"] for transfer in transfers] != list(range(1, len(transfers) + 1)):
        raise DumpError(f"{arguments.dump} does not number its transfers from 1 without a gap")
    if len(transfers) != dump["end"]:
        raise DumpError(f"{arguments.dump} has {len(transfers)} transfers, the bench made {dump['end']}")
    for index in dump["checks"]:
        if not 1 <= index <= len(transfers) or transfers[index - 1]["op"] != "read":
            raise DumpError(f"{arguments.dump} checks transfer {index}, which is no read")

    driven = {
        "clock": [name for name in dump["clocks"] if name != "spi_sck"],
        "held input": list(dump["holds"]),
        "reset": ["rst_n"],
        "SPI transfer": SPI_PINS + ["spi_sck"],
    }
    check_cover(chip_inputs(arguments.rtl), driven, arguments.dump)

    core = dump["clocks"]["core_clk"]

    def cycles(time_ps):
        return math.ceil(time_ps / core - 1e-9)

    steps = [("release", cycles(dump["release"]), "rst_n", "-", "-")]
    previous = dump["release"]
    for transfer in transfers:
        if transfer["start"] < previous or transfer["end"] <= transfer["start"]:
            raise DumpError(f"transfer {transfer['index']} overlaps the step before it")
        wait = cycles(transfer["start"] - previous)
        address = f"0x{transfer['address']:02x}"
        data = f"0x{transfer['data']:08x}"
        if transfer["op"] == "write":
            steps.append(("write", wait, address, data, "-"))
        else:
            steps.append(("read", wait, address, data, f"0x{dump['checks'].get(transfer['index'], 0):08x}"))
        previous = transfer["end"]

    sck = dump["clocks"]["spi_sck"]
    lines = [
        "# Polydeuces-RPR memory BIST over SPI",
        *origin_lines("checks/tester_bist_sequence.py", arguments.dump, arguments.netlists,
                      "BIST simulation"),
        "format bist_sequence 1",
        *[f"clock {name} {period / 1000:g}" for name, period in dump["clocks"].items() if name != "spi_sck"],
        f"spi mode 0 sck_period_ns {sck / 1000:g} write_clocks 48 read_clocks 56",
        *[f"hold {name} {value}" for name, value in dump["hold_groups"]],
        "columns step wait_core_cycles operation address data mask",
        f"steps {len(steps)}",
        *[f"{number} {wait} {op} {address} {data} {mask}"
          for number, (op, wait, address, data, mask) in enumerate(steps, 1)],
        "end",
    ]
    write_lines(arguments.out, lines)

    checked = sum(1 for step in steps if step[0] == "read" and step[4] != "0x00000000")
    total = cycles(transfers[-1]["end"])
    print(f"TESTER PASS {arguments.out}: {len(transfers)} transfers, {checked} reads compared, "
          f"{total} core cycles from the start to the last transfer's end")


if __name__ == "__main__":
    run(convert, __doc__)
