#!/usr/bin/env python3
"""Chain flush pattern for the tester, from the dump of the chip's scan shift simulation."""

from tester_common import (DumpError, check_cover, chip_inputs, origin_lines, read_bench_dump, require_pass, run,
                           write_lines)

INPUT_PINS = ["scan_en", "test_mode"]


def read_chain_file(path):
    chains = {}
    for line in open(path):
        words = line.split()
        if words[:1] == ["chain"]:
            if len(words) != 6:
                raise DumpError(f"{path}: chain line not understood: {line.rstrip()}")
            chains[int(words[1])] = {"length": int(words[2]), "inverted": int(words[3]), "input": words[4],
                                     "output": words[5]}
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise DumpError(f"{path} does not number its chains from 0")
    return chains


def read_dump(path):
    dump = {"period_ps": None, "chains": {}, "follows": {}, "cycles": []}

    def read_line(words, place):
        kind = words[0]
        if kind == "period_ps" and len(words) == 2:
            dump["period_ps"] = int(words[1])
        elif kind == "chain" and len(words) == 4:
            dump["chains"][int(words[1])] = {"length": int(words[2]), "inverted": int(words[3])}
        elif kind == "follow" and len(words) == 3:
            dump["follows"][words[1]] = words[2]
        elif kind == "cycle" and len(words) == 7:
            dump["cycles"].append((int(words[1]), words[2], words[3], words[4], words[5], words[6]))
        else:
            return False
        return True

    read_bench_dump(path, dump, read_line)
    if dump["period_ps"] is None or not dump["chains"]:
        raise DumpError(f"{path} lacks its period or chains")
    return dump


def convert(arguments):
    require_pass(arguments.log, "SCAN")
    dump = read_dump(arguments.dump)
    chains = read_chain_file(arguments.chains)
    count = len(chains)
    faults = []

    # chains as traced in the layout
    if sorted(dump["chains"]) != sorted(chains):
        raise DumpError(f"the dump has chains {sorted(dump['chains'])}, {arguments.chains} {sorted(chains)}")
    for k, chain in chains.items():
        for key in ("length", "inverted"):
            if dump["chains"][k][key] != chain[key]:
                faults.append(f"chain {k}: {key} {dump['chains'][k][key]} in the dump, {chain[key]} in "
                              f"{arguments.chains}")
    scan_inputs = [chains[k]["input"] for k in range(count)]
    scan_outputs = [chains[k]["output"] for k in range(count)]

    # every cycle as the bench compared it
    if [cycle[0] for cycle in dump["cycles"]] != list(range(len(dump["cycles"]))):
        raise DumpError(f"{arguments.dump} does not number its cycles from 0 without a gap")
    if len(dump["cycles"]) != dump["end"]:
        raise DumpError(f"{arguments.dump} has {len(dump['cycles'])} cycles, the bench ran {dump['end']}")
    first_known = [None] * count
    compared = 0
    rows = []
    for cycle, scan_en, test_mode, inputs, expected, observed in dump["cycles"]:
        if scan_en not in "01" or test_mode not in "01" or len(scan_en + test_mode) != 2:
            faults.append(f"cycle {cycle}: scan_en {scan_en}, test_mode {test_mode}")
        if len(inputs) != count or set(inputs) - set("01"):
            faults.append(f"cycle {cycle}: scan inputs {inputs}")
        if len(expected) != count or len(observed) != count:
            raise DumpError(f"cycle {cycle}: {len(expected)} expected and {len(observed)} seen outputs for "
                            f"{count} chains")
        strobe = ""
        for k in range(count):
            want, got = expected[k], observed[k]
            if want in "01":
                if first_known[k] is None:
                    first_known[k] = cycle
                if got != want:
                    faults.append(f"cycle {cycle}: chain {k} gave {got}, the bench expected {want}")
                strobe += want
                compared += 1
            elif want == "x":
                if got != "x":
                    faults.append(f"cycle {cycle}: chain {k} gave {got} before its length, the bench "
                                  "expected x")
                strobe += "X"
            elif want == "-":
                strobe += "X"
            else:
                faults.append(f"cycle {cycle}: chain {k} expected value {want} not understood")
        rows.append(f"{cycle} {scan_en} {test_mode} {' '.join(inputs)} {' '.join(strobe)}")
    for k in range(count):
        if first_known[k] != chains[k]["length"]:
            faults.append(f"chain {k}: first compared output at cycle {first_known[k]}, its length is "
                          f"{chains[k]['length']}")
    if faults:
        more = f"\n  and {len(faults) - 20} more" if len(faults) > 20 else ""
        raise DumpError("the dump does not hold a passing flush:\n  " + "\n  ".join(faults[:20]) + more)

    # every other input held or following the clock
    driven = {
        "pattern column": INPUT_PINS + scan_inputs,
        "shift clock": ["core_clk"],
        "held input": list(dump["holds"]),
        "clock follower": list(dump["follows"]),
    }
    check_cover(chip_inputs(arguments.rtl), driven, arguments.dump)
    for pin, clock in dump["follows"].items():
        if clock != "core_clk":
            raise DumpError(f"{pin} follows {clock}, not the shift clock")

    period = dump["period_ps"] / 1000
    lines = [
        "# Polydeuces-RPR scan chain flush",
        *origin_lines("checks/tester_scan_flush.py", arguments.dump, arguments.netlists,
                      "scan shift simulation"),
        f"# chains as traced in the final layout: {arguments.chains}",
        "format scan_flush 1",
        f"period_ns {period:g}",
        f"clock core_clk low 0 rise {period / 2:g}",
        *[f"hold {name} {value}" for name, value in dump["hold_groups"]],
        *[f"follow {pin} {clock}" for pin, clock in dump["follows"].items()],
        *[f"chain {k} in {chains[k]['input']} out {chains[k]['output']} length {chains[k]['length']} "
          f"inverted {chains[k]['inverted']}" for k in range(count)],
        f"columns cycle {' '.join(INPUT_PINS + scan_inputs + scan_outputs)}",
        f"cycles {len(rows)}",
        *rows,
        "end",
    ]
    write_lines(arguments.out, lines)
    print(f"TESTER PASS {arguments.out}: {len(rows)} shift cycles on {count} chains, {compared} outputs "
          "compared")


if __name__ == "__main__":
    run(convert, __doc__, ["--chains"])
