#!/usr/bin/env python3
import argparse
import re
import sys

LIMIT = 8
WORD_CYCLES = 12
SIDES = ("west", "east")
MODES = ("unwrapped", "wrapped")
AHEADS = ("quiet", "cut", "ptq", "stq", "add", "ptq_end", "stq_end")
QUEUED_AHEADS = ("ptq", "ptq_end", "stq_end")
# the end cases place a probe in every cycle from AROUND before the frame ahead's end word to AROUND after
AROUND = 3
CASES = [f"ringlet{ringlet}/{mode}/{ahead}" for ringlet in (0, 1) for mode in MODES for ahead in AHEADS]

CASE = r"(ringlet[01]/(?:unwrapped|wrapped)/(?:quiet|cut|ptq|stq|add|ptq_end|stq_end))"
WORD_EVENT = re.compile(r"ct (pop|write|wrap) (\d+) (west|east) ([0-9a-f]{12})")
TRANSIT_EVENT = re.compile(r"ct transit (\d+) (west|east) ([0-9a-f]{12}) ([01])")
END_EVENT = re.compile(r"ct end (\d+) (west|east) (txf|wrap)")
AHEAD = re.compile(r"ct ahead ([0-9a-f]{12}) " + CASE + r" (\d+)")
PROBE = re.compile(r"ct probe ([0-9a-f]{12}) " + CASE + r" (\d+) (spaced|back_to_back)")


class Log:
    def __init__(self):
        self.words = {kind: {} for kind in ("pop", "transit", "write", "wrap")}
        self.grants = {}
        self.ends = {(side, kind): [] for side in SIDES for kind in ("txf", "wrap")}
        self.aheads = []
        self.probes = []
        self.done = False
        self.errors = []


def read_log(path):
    log = Log()
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("ct "):
                continue
            if log.done:
                log.errors.append(f"line {number}: event after the end of the log: {line}")
                continue
            if match := WORD_EVENT.fullmatch(line):
                kind, cycle, side, key = match.groups()
                log.words[kind].setdefault(key, []).append((int(cycle), side))
            elif match := TRANSIT_EVENT.fullmatch(line):
                cycle, side, key, grant = match.groups()
                log.words["transit"].setdefault(key, []).append((int(cycle), side))
                log.grants[key] = grant == "1"
            elif match := END_EVENT.fullmatch(line):
                cycle, side, kind = match.groups()
                log.ends[(side, kind)].append(int(cycle))
            elif match := AHEAD.fullmatch(line):
                key, case, attempt = match.groups()
                log.aheads.append({"key": key, "case": case, "attempt": int(attempt)})
            elif match := PROBE.fullmatch(line):
                key, case, attempt, placing = match.groups()
                log.probes.append({"key": key, "case": case, "attempt": int(attempt), "placing": placing})
            elif line == "ct done":
                log.done = True
            else:
                log.errors.append(f"line {number}: cannot parse: {line}")
    if not log.done:
        log.errors.append("the log has no end line, so the run did not finish")
    return log


def one_event(log, kind, key, side, errors):
    events = log.words[kind].get(key, [])
    if len(events) != 1:
        errors.append(f"{len(events)} {kind} events, wanted exactly one")
        return None
    cycle, seen_side = events[0]
    if seen_side != side:
        errors.append(f"{kind} on the {seen_side} partition, wanted the {side} one")
        return None
    return cycle


# A ringlet is received by one partition and leaves through the egress of the other, which writes its own
# transmit FIFO or, wrapped, hands the frame over the wrap link to the receiving partition's egress.
def measure(log, key, case):
    ringlet, mode, _ = case.split("/")
    receive = SIDES[int(ringlet[-1])]
    decide = SIDES[1 - int(ringlet[-1])]
    wrapped = mode == "wrapped"
    errors = []
    pop = one_event(log, "pop", key, receive, errors)
    transit = one_event(log, "transit", key, decide, errors)
    write = one_event(log, "write", key, receive if wrapped else decide, errors)
    handoff = write
    if wrapped:
        handoffs = [cycle for cycle, side in log.words["wrap"].get(key, []) if side == decide]
        handoff = min(handoffs) if handoffs else None
        if handoff is None:
            errors.append(f"no wrap output on the {decide} partition")
    if errors:
        return {"errors": errors}

    # the frame ahead's end word leaving the deciding egress's output register
    ends = [cycle for cycle in log.ends[(decide, "wrap" if wrapped else "txf")] if cycle < handoff]
    ahead_end = max(ends) if ends else None

    # The word is in the transit input register in the cycle after it is on the transit pins. The FIFO
    # holds a word in the cycle after its write enable, which is the cycle the specification counts.
    gap = None if ahead_end is None else transit + 1 - ahead_end
    queued = None
    if gap is not None and gap < 0:
        queued = "frame ahead still open"
    elif wrapped and not log.grants[key]:
        queued = "no wrap grant seen"
    return {"errors": [], "latency": write - pop + 1, "stages": transit + 1 - pop, "gap": gap, "queued": queued,
            "handoff": handoff}


def show(value):
    return "-" if value is None else str(value)


def main():
    parser = argparse.ArgumentParser(description="class A cut-through per case, from the bench's event log")
    parser.add_argument("log")
    arguments = parser.parse_args()

    log = read_log(arguments.log)
    failures = list(log.errors)

    keys = [probe["key"] for probe in log.probes + log.aheads]
    for key in sorted({key for key in keys if keys.count(key) > 1}):
        failures.append(f"frame {key} is declared more than once")

    # a PTQ or STQ frame ahead must have been queued, and a cut-through frame ahead cut through
    aheads = {}
    for ahead in log.aheads:
        result = measure(log, ahead["key"], ahead["case"])
        kind = ahead["case"].split("/")[2]
        queued = kind in QUEUED_AHEADS
        if result["errors"]:
            failures.extend(f"{ahead['case']} frame ahead {ahead['key']}: {error}" for error in result["errors"])
        elif queued != (result["latency"] > LIMIT):
            failures.append(f"{ahead['case']} frame ahead {ahead['key']}: {result['latency']} cycles, so it was "
                            f"{'cut through' if queued else 'queued'}")
        else:
            aheads[(ahead["case"], ahead["attempt"])] = result

    by_case = {case: [] for case in CASES}
    for probe in log.probes:
        result = measure(log, probe["key"], probe["case"])
        if result["errors"]:
            failures.extend(f"{probe['case']} probe {probe['key']}: {error}" for error in result["errors"])
        else:
            by_case[probe["case"]].append(dict(probe, **result))

    # A class A probe that meets the PTQ frame ahead still open is queued behind it and must leave after it.
    for case in CASES:
        if not case.endswith("/ptq_end"):
            continue
        for sample in by_case[case]:
            ahead = aheads.get((case, sample["attempt"]))
            if ahead is None:
                failures.append(f"{case} probe {sample['key']}: no frame ahead measured")
            elif sample["handoff"] <= ahead["handoff"]:
                failures.append(f"{case} probe {sample['key']}: handed on in cycle {sample['handoff']}, ahead of "
                                f"the class A frame before it in cycle {ahead['handoff']}")

    # The egress queues a probe that finds the frame ahead still open or, wrapped, no grant seen. The PTQ
    # is empty for every probe, since the bench queues no frame but the one ahead.
    print(f"{'case':<27} {'probes':>6} {'cut':>4} {'queued':>6} {'cycles':>8} {'nearest':>8}")
    worst = {mode: None for mode in MODES}
    swept = {}
    for case in CASES:
        _, mode, ahead = case.split("/")
        samples = by_case[case]
        counted = [sample for sample in samples if sample["queued"] is None]
        latencies = sorted({sample["latency"] for sample in counted})
        gaps = [sample["gap"] for sample in counted if sample["gap"] is not None]
        nearest = min(gaps) if gaps else None
        print(f"{case:<27} {len(samples):>6} {len(counted):>4} {len(samples) - len(counted):>6} "
              f"{','.join(str(value) for value in latencies) or '-':>8} {show(nearest):>8}")

        if not counted:
            failures.append(f"{case}: missing, no probe was measured")
            continue
        for sample in counted:
            if sample["latency"] > LIMIT:
                failures.append(f"{case} probe {sample['key']}: {sample['latency']} cycles with its first word "
                                f"{show(sample['gap'])} cycles after the frame ahead left, over the limit of {LIMIT}")
        if ahead.endswith("_end"):
            placed = {sample["gap"] for sample in samples}
            swept[case] = sorted(offset for offset in placed if offset is not None and abs(offset) <= AROUND)
            for offset in range(-AROUND, AROUND + 1):
                if offset not in placed:
                    failures.append(f"{case}: missing, no probe {offset} cycles after the frame ahead's end word")
        elif ahead != "quiet" and not any(sample["placing"] == "back_to_back"
                                        or (sample["gap"] is not None and sample["gap"] <= WORD_CYCLES)
                                        for sample in counted):
            failures.append(f"{case}: missing, no probe right behind the frame ahead "
                            f"(nearest {show(nearest)} cycles after its end word)")
        slowest = max(counted, key=lambda sample: sample["latency"])
        if worst[mode] is None or slowest["latency"] > worst[mode][1]["latency"]:
            worst[mode] = (case, slowest)

    print()
    print(f"{'probe behind a frame':<27} {'key':>12} {'gap':>4} {'cycles':>6}  judged")
    for case in CASES:
        for sample in by_case[case]:
            if sample["gap"] is not None and sample["gap"] <= WORD_CYCLES:
                print(f"{case:<27} {sample['key']:>12} {sample['gap']:>4} {sample['latency']:>6}  "
                      f"{sample['queued'] or 'cut through'}")

    print()
    for mode in MODES:
        if worst[mode] is None:
            print(f"worst {mode}: - core cycles, limit {LIMIT}")
        else:
            case, sample = worst[mode]
            print(f"worst {mode}: {sample['latency']} core cycles, limit {LIMIT} ({case} probe {sample['key']}, "
                  f"first word {show(sample['gap'])} cycles after the frame ahead's end word)")
    stages = sorted({sample["stages"] for samples in by_case.values() for sample in samples})
    print(f"pop to transit input register: {','.join(str(value) for value in stages) or '-'} cycles")
    for case, offsets in swept.items():
        print(f"{case} probes at {','.join(str(value) for value in offsets) or '-'} cycles after the end word")

    if failures:
        print()
        for failure in failures:
            print(f"CUT-THROUGH FAIL {failure}")
        return 1
    print("CUT-THROUGH PASS every case measured and within the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
