#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

PARTITIONS = 4
SETS = 256
SUM_MIN = -(1 << 43)
SUM_MAX = (1 << 43) - 1
SUM_MASK = (1 << 44) - 1
COUNT_MAX = (1 << 20) - 1
AGE_MAX = 127
COUNTER_MASK = (1 << 32) - 1


def key_hash(key):
    folded = 0
    for shift in range(0, 60, 10):
        folded ^= (key >> shift) & 0x3FF
    folded ^= (key >> 60) & 0xF
    return folded >> 8, folded & 0xFF


def pack_entry(count, total, key):
    return (count << 108) | ((total & SUM_MASK) << 64) | key


def unpack_entry(entry):
    count = entry >> 108
    total = (entry >> 64) & SUM_MASK
    if total >> 43:
        total -= 1 << 44
    return count, total, entry & ((1 << 64) - 1)


class Way:
    __slots__ = ("valid", "key", "total", "count", "age")

    def __init__(self):
        self.valid = False
        self.key = 0
        self.total = 0
        self.count = 0
        self.age = 0

    def entry(self):
        return pack_entry(self.count, self.total, self.key)


class Partition:
    def __init__(self, ways=4):
        if ways not in (3, 4):
            raise ValueError("ways must be 3 or 4")
        self.ways = ways
        self.sets = [[Way() for _ in range(ways)] for _ in range(SETS)]

    def fill(self):
        return sum(way.valid for row in self.sets for way in row)

    def heat(self):
        return sum(way.age for row in self.sets for way in row if way.valid)

    def insert(self, key, value, set_index):
        """Apply one tuple and return (outcome, partial entry or None)."""
        row = self.sets[set_index]

        for way in row:
            if way.valid and way.key == key:
                way.age = min(way.age + 1, AGE_MAX)
                new_total = way.total + value
                if way.count == COUNT_MAX or not SUM_MIN <= new_total <= SUM_MAX:
                    partial = way.entry()
                    way.total = value
                    way.count = 1
                    return "overflow", partial
                way.total = new_total
                way.count += 1
                return "hit", None

        for way in row:
            if not way.valid:
                way.valid = True
                way.key = key
                way.total = value
                way.count = 1
                way.age = 0
                return "alloc", None

        return "full", pack_entry(1, value, key)

    def drain(self):
        entries = []
        for row in self.sets:
            for way in row:
                if way.valid:
                    entries.append(way.entry())
                way.valid = False
        return entries


class Engine:
    def __init__(self, ways=4, watermark=0, sweep_interval=0):
        self.partitions = [Partition(ways) for _ in range(PARTITIONS)]
        self.watermark = watermark
        self.sweep_interval = sweep_interval
        self.swept = None
        self.interval_count = 0
        self.counters = dict.fromkeys(
            ("tuples_in", "partials_out", "hits", "allocs", "sweeps"), 0)

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & COUNTER_MASK

    def fills(self):
        return [partition.fill() for partition in self.partitions]

    def heats(self):
        return [partition.heat() for partition in self.partitions]

    def accept(self, key, value):
        """Take one tuple and return the partial it makes as (partition, entry), or None."""
        self.count("tuples_in")
        self.interval_count += 1

        index, set_index = key_hash(key)
        if index == self.swept:
            partial = pack_entry(1, value, key)
        else:
            outcome, partial = self.partitions[index].insert(key, value, set_index)
            if outcome in ("hit", "overflow"):
                self.count("hits")
            elif outcome == "alloc":
                self.count("allocs")

        if partial is None:
            return None
        self.count("partials_out")
        return index, partial

    def coldest(self, candidates):
        heats = self.heats()
        return min(candidates, key=lambda index: (heats[index], index))

    def decide(self):
        """Return (trigger, victim) for the next sweep, or None."""
        fills = self.fills()
        if self.watermark:
            above = [index for index in range(PARTITIONS) if fills[index] >= self.watermark]
            if above:
                return "watermark", self.coldest(above)
        if self.sweep_interval and self.interval_count >= self.sweep_interval:
            filled = [index for index in range(PARTITIONS) if fills[index]]
            if filled:
                return "interval", self.coldest(filled)
        return None

    # A sweep is split into start and end so that a caller can bypass tuples
    # in between. The cycle at which the RTL takes a trigger, and the delay
    # before the cleared fill re-arms the triggers, are not modelled: here the
    # table is empty as soon as the sweep starts.
    def start_sweep(self, index, trigger):
        if self.swept is not None:
            raise RuntimeError("a sweep is already running")
        if not self.partitions[index].fill():
            raise RuntimeError("partition %d has zero fill" % index)
        self.swept = index
        self.count("sweeps")
        if trigger == "interval":
            self.interval_count = 0
        entries = self.partitions[index].drain()
        self.count("partials_out", len(entries))
        return entries

    def end_sweep(self):
        self.swept = None

    def poll(self):
        """Take one trigger decision and run its sweep whole."""
        decision = self.decide()
        if decision is None:
            return None
        trigger, index = decision
        entries = self.start_sweep(index, trigger)
        self.end_sweep()
        return trigger, index, entries

    def flush(self):
        swept = []
        for index in range(PARTITIONS):
            if self.partitions[index].fill():
                swept.append((index, self.start_sweep(index, "flush")))
                self.end_sweep()
        return swept


def parse_beats(lines, name):
    beats = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        try:
            lanes = int(fields[0])
            if lanes not in (1, 2) or len(fields) != 1 + 2 * lanes:
                raise ValueError("bad lane count")
            tuples = []
            for lane in range(lanes):
                key_text, value_text = fields[1 + 2 * lane], fields[2 + 2 * lane]
                if len(key_text) != 16 or len(value_text) != 8:
                    raise ValueError("bad field width")
                value = int(value_text, 16)
                if value >> 31:
                    value -= 1 << 32
                tuples.append((int(key_text, 16), value))
        except ValueError as error:
            raise ValueError("%s:%d: %s" % (name, number, error)) from None
        beats.append(tuples)
    return beats


def read_beats(path):
    with open(path) as source:
        return parse_beats(source, path)


def expected_lines(beats, source_name, ways=4):
    engine = Engine(ways)
    partials = [[] for _ in range(PARTITIONS)]
    totals = {}

    for beat in beats:
        for key, value in beat:
            count, total = totals.get(key, (0, 0))
            totals[key] = (count + 1, total + value)
            made = engine.accept(key, value)
            if made is not None:
                partials[made[0]].append(made[1])

    # conservation: every tuple is in a partial or in a flushed entry
    check = {}
    flushed = [entry for _, entries in engine.flush() for entry in entries]
    for entry in [entry for queue in partials for entry in queue] + flushed:
        count, total, key = unpack_entry(entry)
        old_count, old_total = check.get(key, (0, 0))
        check[key] = (old_count + count, old_total + total)
    if check != totals:
        raise RuntimeError("model lost or doubled a tuple")

    lines = ["# generated by model/hagg_model.py from %s" % source_name]
    for index in range(PARTITIONS):
        lines += ["P %d %032x" % (index, entry) for entry in partials[index]]
    for key in sorted(totals):
        count, total = totals[key]
        lines.append("T %016x %d %d" % (key, count, total))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected partials and key totals of a tuple file.")
    parser.add_argument("input")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--ways", type=int, choices=(3, 4), default=4)
    options = parser.parse_args(argv)

    try:
        beats = read_beats(options.input)
    except (OSError, ValueError) as error:
        print("error: %s" % error, file=sys.stderr)
        return 1

    lines = expected_lines(beats, Path(options.input).name, options.ways)
    Path(options.output).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
