#!/usr/bin/env python3
"""Split the kit's maximal DRC deck into part decks that run side by side.

Every part keeps the deck's preamble and end, its own share of the rule blocks and only the derived
layers that those blocks need. The parts are balanced by the costs of an earlier run when given.
"""
import argparse
import re
import sys
from pathlib import Path

ASSIGNMENT = re.compile(r"^([A-Za-z_]\w*) = (.+)$")
BLOCK_START = re.compile(r"^(\t?)-> (\(;[\w, ]*\) )?do$")
BLOCK_END = re.compile(r"^(\t?)end\.\(\)(\.output\(.*\))?$")
GUARD_START = re.compile(r"^if (\$\w+)$")
RULE_NAME = re.compile(r'output\("([^"]+)"')
STRING = re.compile(r'"(?:\\.|[^"\\])*"|\'(?:\\.|[^\'\\])*\'')
IDENTIFIER = re.compile(r"[A-Za-z_]\w*")


class DeckError(Exception):
    pass


def identifiers(text):
    return set(IDENTIFIER.findall(STRING.sub('""', text)))


def parse(deck):
    lines = deck.read_text().splitlines()
    first_layer = next((index for index, line in enumerate(lines)
                        if re.match(r"^[A-Za-z_]\w* = source\.(polygons|labels|edges)\(", line)), None)
    if first_layer is None:
        raise DeckError("no layer read found")
    first_block = next((index for index, line in enumerate(lines) if BLOCK_START.match(line)), None)
    if first_block is None or first_block < first_layer:
        raise DeckError("no rule block after the layer reads")

    # layer reads and derived layers, one per line
    layers = []
    for number in range(first_layer, first_block):
        line = lines[number]
        if not line.strip():
            continue
        match = ASSIGNMENT.match(line)
        if not match:
            raise DeckError(f"line {number + 1} is not a layer assignment: {line[:80]}")
        layers.append((match.group(1), line))
    names = [name for name, _ in layers]
    if len(set(names)) != len(names):
        raise DeckError("a layer is assigned twice")

    # rule blocks, some under a switch
    blocks = []
    guard = None
    number = first_block
    last_block_end = None
    while number < len(lines):
        line = lines[number]
        start = BLOCK_START.match(line)
        if start:
            if bool(start.group(1)) != bool(guard):
                raise DeckError(f"line {number + 1}: block indent does not match its switch")
            body = [line]
            number += 1
            while number < len(lines) and not BLOCK_END.match(lines[number]):
                if lines[number] and not lines[number].startswith((start.group(1) + "    ", start.group(1) + "\t")):
                    raise DeckError(f"line {number + 1}: unexpected line in a rule block: {lines[number][:80]}")
                body.append(lines[number])
                number += 1
            if number == len(lines):
                raise DeckError("unterminated rule block")
            body.append(lines[number])
            text = "\n".join(body)
            rules = RULE_NAME.findall(text)
            if not rules:
                raise DeckError(f"line {number + 1}: rule block without an output")
            blocks.append({"guard": guard, "text": text, "rules": rules, "uses": identifiers(text)})
            last_block_end = number
        elif GUARD_START.match(line):
            if guard:
                raise DeckError(f"line {number + 1}: nested switch")
            guard = GUARD_START.match(line).group(1)
        elif line == "end" and guard:
            guard = None
        elif line.strip() and not line.startswith("#"):
            if guard is None and last_block_end is not None:
                break
            raise DeckError(f"line {number + 1}: unexpected line among the rule blocks: {line[:80]}")
        number += 1
    if guard:
        raise DeckError(f"switch {guard} is not closed")

    preamble = lines[:first_layer]
    ending = lines[last_block_end + 1:]
    if not any("completed in" in line for line in ending):
        raise DeckError("the deck's end line was not found after the rule blocks")
    for line in ending:
        if BLOCK_START.match(line) or RULE_NAME.search(line):
            raise DeckError("a rule block follows the deck's end")
    return preamble, layers, blocks, ending


def layer_closure(layers, roots):
    depends = {name: identifiers(line.split("=", 1)[1]) for name, line in layers}
    known = set(depends)
    needed = set()
    pending = [name for name in roots if name in known]
    while pending:
        name = pending.pop()
        if name in needed:
            continue
        needed.add(name)
        pending.extend(other for other in depends[name] if other in known and other not in needed)
    return needed


def read_costs(path):
    costs = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if len(fields) != 3 or fields[0] not in ("layer", "rule"):
            raise DeckError(f"{path}:{number}: not 'layer|rule NAME SECONDS'")
        key = (fields[0], fields[1])
        costs[key] = max(costs.get(key, 0.0), float(fields[2]))
    return costs


def balance(layers, blocks, count, costs):
    # cost of a block alone: its own time plus every layer that it needs
    closures = [layer_closure(layers, block["uses"]) for block in blocks]
    layer_cost = {name: costs.get(("layer", name), 0.0) for name, _ in layers}
    block_cost = [costs.get(("rule", block["rules"][0]), 0.0) if costs else 1.0 for block in blocks]
    alone = [block_cost[index] + sum(layer_cost[name] for name in sorted(closures[index]))
             for index in range(len(blocks))]

    parts = [{"blocks": [], "layers": set(), "cost": 0.0} for _ in range(count)]
    for index in sorted(range(len(blocks)), key=lambda index: (-alone[index], index)):
        def added(part):
            return block_cost[index] + sum(layer_cost[name] for name in sorted(closures[index] - part["layers"]))
        part = min(parts, key=lambda part: (part["cost"] + added(part), len(part["blocks"])))
        part["cost"] += added(part)
        part["blocks"].append(index)
        part["layers"] |= closures[index]
    for part in parts:
        part["blocks"].sort()
    return [part for part in parts if part["blocks"]]


def timing_helper():
    return [
        "",
        "$split_clock = [Process.clock_gettime(Process::CLOCK_PROCESS_CPUTIME_ID), Time.now]",
        "def split_mark(kind, name)",
        "  now = [Process.clock_gettime(Process::CLOCK_PROCESS_CPUTIME_ID), Time.now]",
        "  puts(\"split-time #{kind} #{name} #{'%.3f' % (now[0] - $split_clock[0])} #{'%.3f' % (now[1] - $split_clock[1])} \" \\",
        "       \"#{RBA::Timer.memory_size / 1024}K\")",
        "  $stdout.flush",
        "  $split_clock = now",
        "end",
        "split_mark('load', 'preamble')",
        "",
    ]


def write_part(path, preamble, layers, blocks, ending, chosen):
    uses = set().union(*(blocks[index]["uses"] for index in chosen)) | identifiers("\n".join(preamble))
    needed = layer_closure(layers, uses)
    text = list(preamble) + timing_helper()
    defined = set()
    depends_all = {name for name, _ in layers}
    for name, line in layers:
        if name not in needed:
            continue
        missing = (identifiers(line.split("=", 1)[1]) & depends_all) - defined
        if missing:
            raise DeckError(f"{path.name}: {name} uses {sorted(missing)} before they are assigned")
        text.append(line)
        text.append(f"split_mark('layer', '{name}')")
        defined.add(name)
    for index in chosen:
        block = blocks[index]
        missing = (block["uses"] & depends_all) - defined
        if missing:
            raise DeckError(f"{path.name}: rule {block['rules'][0]} uses {sorted(missing)}, which the part lacks")
        if block["guard"]:
            text.append(f"if {block['guard']}")
        text.append(block["text"])
        text.append(f"split_mark('rule', '{block['rules'][0]}')")
        if block["guard"]:
            text.append("end")
    path.write_text("\n".join(text + ending) + "\n")
    return len(needed)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--deck", required=True)
    parser.add_argument("--parts", type=int, required=True)
    parser.add_argument("--costs", help="split-time table of an earlier run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        preamble, layers, blocks, ending = parse(Path(arguments.deck))
        costs = read_costs(arguments.costs) if arguments.costs else {}
        parts = balance(layers, blocks, arguments.parts, costs)

        out = Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        for old in out.glob("part*.drc"):
            old.unlink()
        for number, part in enumerate(parts, 1):
            path = out / f"part{number}.drc"
            kept = write_part(path, preamble, layers, blocks, ending, part["blocks"])
            rules = sum(len(blocks[index]["rules"]) for index in part["blocks"])
            estimate = f", estimated {part['cost']:.0f} s" if costs else ""
            print(f"{path}: {rules} rules in {len(part['blocks'])} blocks, {kept} of {len(layers)} layers{estimate}")
    except (DeckError, OSError) as error:
        print(f"DRC EXTRA FAIL split: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
