#!/usr/bin/env python3
"""Run the part decks of the kit's maximal deck side by side on one GDS.

Fails if a part exits non-zero or without the deck's end line, if its report is missing, or if a rule
of the kit's deck is run by no part or by two. Writes the rule listing, the wall time of every part and
the split-time table for the next split.
"""
import argparse
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

END_LINE = "KLayout DRC run for maximum ruleSet completed in"
RULE_NAME = re.compile(r'output\("([^"]+)"')
RULE_COUNT = re.compile(r"^Rule .*: (\d+) error\(s\)$", re.MULTILINE)
GROWTH_WINDOW = 30


def rule_listing(deck, parts, listing):
    owners = {rule: [] for rule in RULE_NAME.findall(Path(deck).read_text())}
    problems = []
    for part in parts:
        for rule in RULE_NAME.findall(part.read_text()):
            if rule not in owners:
                problems.append(f"{part.name} runs {rule}, which is not in the kit's deck")
                continue
            owners[rule].append(part.stem)
    lines = []
    for rule, parts_of_rule in owners.items():
        lines.append(f"{rule:28} {' '.join(parts_of_rule) or '-'}")
        if not parts_of_rule:
            problems.append(f"{rule} is in no part")
        elif len(parts_of_rule) > 1:
            problems.append(f"{rule} is in {len(parts_of_rule)} parts")
    listing.write_text("\n".join(lines) + "\n")
    return len(owners), problems


def memory(part):
    # resident size in kB, keeping the part's peak and its growth over the last GROWTH_WINDOW seconds
    try:
        status = Path(f"/proc/{part['process'].pid}/status").read_text()
    except OSError:
        return 0
    fields = dict(line.split(":", 1) for line in status.splitlines() if ":" in line)
    part["peak"] = max(part["peak"], int(fields.get("VmHWM", "0 kB").split()[0]))
    resident = int(fields.get("VmRSS", "0 kB").split()[0])
    now = time.time()
    part["trace"] = [(when, size) for when, size in part["trace"] if now - when <= GROWTH_WINDOW] + [(now, resident)]
    part["growth"] = resident - part["trace"][0][1]
    part["resident"] = resident
    return resident


def command(arguments, deck, folder):
    return ["klayout", "-b", "-r", str(deck.resolve()),
            "-rd", f"input={Path(arguments.gds).resolve()}", "-rd", f"topcell={arguments.top}",
            "-rd", f"report={(folder / 'report.lyrdb').resolve()}", "-rd", f"log={(folder / 'part.klog').resolve()}",
            "-rd", "threads=1", "-rd", "run_mode=deep"]


def schedule(arguments, decks, out, running, results):
    # At most --jobs parts at once, and a part starts only if the memory that the running parts hold or are
    # expected to reach, each at least --part-memory, leaves room for one more. Above the limit all the same,
    # the part that grew most over the last half minute is stopped (SIGSTOP), since a stopped part keeps its
    # memory but no longer grows; a part that does not grow is never stopped, as that frees nothing. A
    # further part is stopped only if the total has grown again since. Resuming a part adds only its growth,
    # so the part stopped first goes on once the total is 10% below the limit, or at once when no part runs.
    limit = arguments.memory * 1024 * 1024
    expected = arguments.part_memory * 1024 * 1024
    waiting = list(decks)
    level = 0
    while waiting or running:
        in_use = sum(memory(part) for part in running.values())
        active = [part for part in running.values() if not part["stopped"]]
        stopped = [part for part in running.values() if part["stopped"]]
        growing = [part for part in active if part["growth"] > 0]
        if in_use > max(limit, level + 256 * 1024) and len(active) > 1 and growing:
            part = max(growing, key=lambda part: part["growth"])
            part["process"].send_signal(signal.SIGSTOP)
            part["stopped"] = time.time()
            level = in_use
            print(f"{part['deck'].stem} stopped at {time.strftime('%H:%M:%S')} with {in_use / 1048576:.1f} GB in use, "
                  f"having grown {part['growth'] / 1048576:.1f} GB in {GROWTH_WINDOW} s", flush=True)
        elif stopped and (in_use < 0.9 * limit or not active):
            part = min(stopped, key=lambda part: part["stopped"])
            part["process"].send_signal(signal.SIGCONT)
            part["paused"] += time.time() - part["stopped"]
            part["stopped"] = 0.0
            part["trace"] = []
            level = 0
            print(f"{part['deck'].stem} resumed at {time.strftime('%H:%M:%S')} with {in_use / 1048576:.1f} GB in use",
                  flush=True)

        committed = sum(max(part["resident"], expected) for part in running.values())
        while waiting and len(running) < arguments.jobs and not stopped and committed + expected <= limit:
            deck = waiting.pop(0)
            folder = out / deck.stem
            folder.mkdir()
            with open(folder / "part.log", "w") as log:
                process = subprocess.Popen(command(arguments, deck, folder), stdout=log, stderr=subprocess.STDOUT)
            running[process.pid] = {"deck": deck, "process": process, "began": time.time(), "stopped": 0.0,
                                    "paused": 0.0, "peak": 0, "trace": [], "growth": 0, "resident": 0}
            committed += expected
            print(f"{deck.stem} started at {time.strftime('%H:%M:%S')}", flush=True)

        time.sleep(2)
        for pid, part in list(running.items()):
            code = part["process"].poll()
            if code is None:
                continue
            del running[pid]
            wall = time.time() - part["began"]
            results[part["deck"].stem] = (code, wall, part["paused"], part["peak"])
            print(f"{part['deck'].stem} ended at {time.strftime('%H:%M:%S')} with exit code {code} "
                  f"after {wall:.0f} s, peak {part['peak'] / 1048576:.1f} GB", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--deck", required=True, help="the kit's maximal deck, for the rule listing")
    parser.add_argument("--parts", required=True, help="folder of part*.drc")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--jobs", type=int, required=True)
    parser.add_argument("--memory", type=float, required=True, help="GB for all parts together")
    parser.add_argument("--part-memory", type=float, default=4.0, help="GB that a part is expected to take at least")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    decks = sorted(Path(arguments.parts).glob("part*.drc"), key=lambda path: int(path.stem[4:]))
    if not decks:
        print(f"DRC EXTRA FAIL {arguments.top}: no part decks in {arguments.parts}")
        return 1
    if not Path(arguments.gds).is_file():
        print(f"DRC EXTRA FAIL {arguments.top}: {arguments.gds} not found")
        return 1
    out.mkdir(parents=True, exist_ok=True)
    for old in out.iterdir():
        if old.is_dir() and re.fullmatch(r"part\d+", old.name):
            shutil.rmtree(old)
        elif old.name in ("rules.txt", "parts.txt", "costs.txt"):
            old.unlink()

    count, problems = rule_listing(arguments.deck, decks, out / "rules.txt")
    for problem in problems:
        print(f"DRC EXTRA FAIL listing: {problem}")
    if problems:
        return 1
    print(f"rule listing: {count} rules of the kit's deck, each in exactly one of {len(decks)} parts "
          f"({out / 'rules.txt'})")

    running = {}
    results = {}
    start = time.time()
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(f"DRC EXTRA FAIL {arguments.top}: runner stopped"))
    try:
        schedule(arguments, decks, out, running, results)
    finally:
        for part in running.values():
            part["process"].kill()
    total = time.time() - start

    failed = []
    summary = []
    timings = []
    for deck in decks:
        folder = out / deck.stem
        code, wall, paused, peak = results[deck.stem]
        log = (folder / "part.klog").read_text(errors="replace") if (folder / "part.klog").is_file() else ""
        output = (folder / "part.log").read_text(errors="replace")
        ended = END_LINE in log and END_LINE in output
        counts = [int(count) for count in RULE_COUNT.findall(output)]
        timings += [line.split()[1:4] for line in output.splitlines() if line.startswith("split-time ")]
        summary.append(f"{deck.stem:7} {wall:7.0f} s wall {paused:6.0f} s stopped {peak / 1048576:5.1f} GB peak  "
                       f"exit {code} {'ended' if ended else 'NOT ENDED'}  {len(counts)} outputs {sum(counts)} markers")
        if code != 0 or not ended or not (folder / "report.lyrdb").is_file():
            failed.append(deck.stem)
            print(f"DRC EXTRA FAIL {deck.stem}: exit code {code}, end line {'found' if ended else 'missing'}")
            print("\n".join(output.splitlines()[-6:]))
    summary.append(f"total   {total:7.0f} s wall with at most {arguments.jobs} parts at once in {arguments.memory:g} GB, "
                   f"{arguments.part_memory:g} GB expected a part")
    (out / "parts.txt").write_text("\n".join(summary) + "\n")
    costs = {}
    for kind, name, seconds in timings:
        if kind in ("layer", "rule"):
            costs[(kind, name)] = max(costs.get((kind, name), 0.0), float(seconds))
    (out / "costs.txt").write_text("".join(f"{kind} {name} {seconds:.3f}\n" for (kind, name), seconds in sorted(costs.items())))
    print("\n".join(summary))
    if failed:
        print(f"DRC EXTRA FAIL {arguments.top}: {len(failed)} of {len(decks)} parts failed ({' '.join(failed)})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
