#!/usr/bin/env python3
"""Insert latency of every tuple, from the partition input port to the accumulator write-back."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models

PROJECT = cell_models.PROJECT
LIMIT = 6
PERIOD_PS = 943
FIRST_EDGE_PS = 471
MINIMUM_TUPLES = 1000


def cycle_of(time):
    return round((int(time) - FIRST_EDGE_PS) / PERIOD_PS)


def partition_of(path):
    found = re.search(r"\.u_bucket(\d+)\.", path)
    if not found:
        raise SystemExit(f"insert_latency: no partition in {path}")
    return int(found.group(1))


def simulate(arguments, folder):
    sources = sorted(arguments.rtl.resolve().glob("*.sv"))
    if not any(source.name == "hagg.sv" for source in sources):
        raise SystemExit(f"insert_latency: {arguments.rtl}/hagg.sv is missing")
    gate = cell_models.clock_gate_models(folder / "clock_gate.sv")
    macros = sorted((PROJECT / "macros").glob("*.sv"))
    harness = Path(__file__).resolve().parent / "insert_latency_tb.sv"
    command = ["verilator", "--binary", "--timing", "--no-assert", "-j", "4", "--top-module", "insert_latency_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", f"-I{harness.parent}", "--Mdir", "obj", "-o", "insert_latency",
               *map(str, sources), *map(str, macros), str(gate), str(harness)]
    steps = [(command, folder / "compile.log", 1800),
             ([str(folder / "obj" / "insert_latency"), f"+verilator+seed+{arguments.seed}",
               f"+uniform={arguments.uniform}", f"+stall={arguments.stall}", f"+drain={arguments.drain}"],
              folder / "run.log", 900)]
    for step, log, seconds in steps:
        try:
            with open(log, "w") as stream:
                result = subprocess.run(step, cwd=folder, stdout=stream, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise SystemExit(f"insert_latency: {Path(step[0]).name} timed out, see {log}")
        if result.returncode != 0:
            tail = "\n".join(log.read_text().splitlines()[-15:])
            raise SystemExit(f"insert_latency: {Path(step[0]).name} failed, see {log}\n{tail}")
    return folder / "run.log"


def read_events(log):
    arrivals = defaultdict(list)
    takes = defaultdict(list)
    stalls = defaultdict(set)
    writes = defaultdict(list)
    phases = {}
    for number, line in enumerate(log.read_text().splitlines(), start=1):
        fields = line.split()
        if not fields or fields[0] not in "ATSWP" or len(fields[0]) != 1:
            continue
        kind = fields[0]
        if kind == "P" and len(fields) == 3:
            phases[fields[2]] = cycle_of(fields[1])
        elif kind == "A" and len(fields) == 5:
            arrivals[partition_of(fields[2])].append((cycle_of(fields[1]), int(fields[3]), fields[4]))
        elif kind == "T" and len(fields) == 3:
            takes[partition_of(fields[2])].append(cycle_of(fields[1]))
        elif kind == "S" and len(fields) == 3:
            stalls[partition_of(fields[2])].add(cycle_of(fields[1]))
        elif kind == "W" and len(fields) == 4:
            if ".u_accumulator." in fields[2]:
                writes[partition_of(fields[2])].append((cycle_of(fields[1]), int(fields[3])))
        else:
            raise SystemExit(f"insert_latency: {log}:{number}: unreadable line: {line}")
    if "end" not in phases:
        raise SystemExit(f"insert_latency: {log} does not reach the end of the run")
    return arrivals, takes, stalls, writes, phases


def measure(partition, arrivals, takes, stalls, writes, ways):
    """Pair each tuple that writes the table with its write-back, in order."""
    if len(takes) < len(arrivals):
        raise SystemExit(f"insert_latency: u_bucket{partition} took {len(takes)} of {len(arrivals)} tuples")
    table = defaultdict(list)
    tuples = []
    pending = iter(writes)
    for index, (arrival, set_index, key) in enumerate(arrivals):
        keys = table[set_index]
        if key in keys:
            writes_back = True
        elif len(keys) < ways:
            keys.append(key)
            writes_back = True
        else:
            writes_back = False
        queued = index > 0 and takes[index - 1] > arrival
        stalled = queued or any(cycle in stalls for cycle in range(arrival + 1, takes[index] + 1))
        if not writes_back:
            tuples.append((None, stalled))
            continue
        write = next(pending, None)
        if write is None:
            raise SystemExit(f"insert_latency: u_bucket{partition} tuple {index} (set {set_index}) has no write-back")
        cycle, address = write
        if address != set_index or cycle <= arrival:
            raise SystemExit(f"insert_latency: u_bucket{partition} tuple {index} arrived in cycle {arrival} for set "
                             f"{set_index}, but the next write-back is set {address} in cycle {cycle}")
        tuples.append((cycle - arrival + 1, stalled))
    extra = sum(1 for _ in pending)
    if extra:
        raise SystemExit(f"insert_latency: u_bucket{partition} has {extra} write-backs with no tuple")
    return tuples


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, default=PROJECT / "rtl", help="folder of the RTL sources")
    parser.add_argument("--ways", type=int, default=4)
    parser.add_argument("--uniform", type=int, default=3000, help="cycles of uniform traffic")
    parser.add_argument("--stall", type=int, default=400, help="cycles with out_ready low")
    parser.add_argument("--drain", type=int, default=1500, help="cycles of traffic after the release")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--log", type=Path, help="read this run log instead of simulating")
    parser.add_argument("--work", type=Path, default=PROJECT / "build" / "checks" / "insert_latency")
    parser.add_argument("--result", type=Path, help="write the figures here as JSON when the check passes")
    arguments = parser.parse_args()
    if arguments.result:
        arguments.result.unlink(missing_ok=True)

    if arguments.log:
        log = arguments.log
    else:
        if shutil.which("verilator") is None:
            raise SystemExit("insert_latency: verilator is not on PATH")
        folder = arguments.work.resolve()
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        log = simulate(arguments, folder)

    arrivals, takes, stalls, writes, phases = read_events(log)
    if sorted(arrivals) != [0, 1, 2, 3]:
        raise SystemExit(f"insert_latency: tuples reached partitions {sorted(arrivals)}, not all four")

    free = Counter()
    held = Counter()
    partials = 0
    for partition in sorted(arrivals):
        for latency, stalled in measure(partition, arrivals[partition], takes[partition], stalls[partition],
                                        writes[partition], arguments.ways):
            if latency is None:
                partials += 1
            elif stalled:
                held[latency] += 1
            else:
                free[latency] += 1

    total = sum(free.values()) + sum(held.values())
    print(f"insert_latency: {total} tuples written back, {partials} left as partials, "
          f"output held from cycle {phases.get('stall')} to {phases.get('release')}")
    print("latency in cycles, counting the port cycle and the write-back cycle")
    print(f"{'cycles':>6} {'not stalled':>12} {'stalled':>8}")
    for latency in sorted(set(free) | set(held)):
        print(f"{latency:>6} {free[latency]:>12} {held[latency]:>8}")
    if sum(free.values()) < MINIMUM_TUPLES:
        print(f"insert_latency: FAIL, only {sum(free.values())} tuples were not stalled")
        return 1
    if not held:
        print("insert_latency: FAIL, the stall phase stalled no tuple")
        return 1
    worst = max(free)
    print(f"insert_latency: maximum {worst} cycles for tuples that were not stalled "
          f"(limit {LIMIT}), {max(held)} for stalled tuples")
    if worst > LIMIT:
        print(f"insert_latency: FAIL, {sum(count for latency, count in free.items() if latency > LIMIT)} "
              f"tuples that were not stalled took more than {LIMIT} cycles")
        return 1
    if arguments.result:
        figures = {"max_cycles_not_stalled": worst, "max_cycles_stalled": max(held), "limit_cycles": LIMIT,
                   "tuples_not_stalled": sum(free.values()), "tuples_stalled": sum(held.values()),
                   "partials": partials}
        arguments.result.parent.mkdir(parents=True, exist_ok=True)
        arguments.result.write_text(json.dumps(figures, indent=2) + "\n")
    print("insert_latency: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
