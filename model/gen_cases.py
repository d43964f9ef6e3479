#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from hagg_model import PARTITIONS, SETS, expected_lines, key_hash, parse_beats  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
VALUE_MAX = 0x7FFFFFFF
VALUE_MIN = -0x80000000


# Only getrandbits is used, because its sequence for a seed is the same in every Python 3 release.
class Source:
    def __init__(self, seed):
        self.random = random.Random(seed)

    def bits(self, width):
        return self.random.getrandbits(width)

    def below(self, limit):
        width = max(1, (limit - 1).bit_length())
        while True:
            number = self.bits(width)
            if number < limit:
                return number

    def pick(self, items):
        return items[self.below(len(items))]

    def value(self):
        return self.bits(32) - (1 << 31)

    def small_value(self):
        return self.below(2001) - 1000


def key_in_set(source, partition, set_index):
    key = source.bits(64) & ~0x3FF
    folded = key_hash(key)
    target = (partition << 8) | set_index
    current = (folded[0] << 8) | folded[1]
    return key | (current ^ target)


def colliding_keys(base, count):
    keys = []
    for flip in range(1, count + 1):
        keys.append(base ^ (flip << 10) ^ (flip << 20))
    return keys


def beat_line(tuples):
    fields = [str(len(tuples))]
    for key, value in tuples:
        fields += ["%016x" % key, "%08x" % (value & 0xFFFFFFFF)]
    return " ".join(fields)


def pair_up(tuples, source, single_share=0):
    """Group a tuple sequence into beats, with about single_share percent one-tuple beats."""
    beats = []
    position = 0
    while position < len(tuples):
        two = single_share == 0 or source.below(100) >= single_share
        if position + 1 < len(tuples) and two:
            beats.append(tuples[position:position + 2])
            position += 2
        else:
            beats.append(tuples[position:position + 1])
            position += 1
    return beats


def hazards(source):
    tuples = []

    # sets filled past capacity, new keys back to back
    for partition in range(PARTITIONS):
        for _ in range(6):
            set_index = source.below(SETS)
            keys = colliding_keys(key_in_set(source, partition, set_index), 7)
            for key in keys:
                tuples.append((key, source.small_value()))
            for _ in range(3):
                for key in keys[:5]:
                    tuples.append((key, source.pick([VALUE_MAX, VALUE_MIN, source.value()])))

    # last free way taken by the first of two new keys in one beat
    for partition in range(PARTITIONS):
        base = key_in_set(source, partition, source.below(SETS))
        keys = colliding_keys(base, 5)
        tuples += [(key, source.small_value()) for key in keys[:3]]
        tuples += [(keys[0], source.small_value())]
        tuples += [(keys[3], 1), (keys[4], 2)]
        tuples += [(keys[3], 3), (keys[4], 4)]

    # same key in both lanes, and hits alternating with set-full keys
    for partition in range(PARTITIONS):
        base = key_in_set(source, partition, source.below(SETS))
        keys = colliding_keys(base, 8)
        for _ in range(20):
            tuples.append((keys[0], source.value()))
            tuples.append((keys[0], source.value()))
        tuples += [(key, source.small_value()) for key in keys[1:4]]
        for _ in range(60):
            tuples.append((source.pick(keys[:4]), source.value()))
            tuples.append((source.pick(keys[4:]), source.value()))

    # one set hit past the age limit
    hot = key_in_set(source, 1, 7)
    tuples += [(hot, 1)] * 140

    # random keys over all partitions
    pool = [key_in_set(source, source.below(PARTITIONS), source.below(SETS)) for _ in range(150)]
    for _ in range(500):
        tuples.append((source.pick(pool), source.value()))

    return pair_up(tuples, source)


def burst(source):
    beats = []

    # same key in both lanes
    key_same = key_in_set(source, 2, 0x5A)
    for _ in range(60):
        beats.append([(key_same, source.value()), (key_same, source.value())])

    # one key per lane at full scale, in two partitions, until both sums overflow
    key_high = key_in_set(source, 0, 0x11)
    key_low = key_in_set(source, 3, 0xEE)
    for _ in range(4120):
        beats.append([(key_high, VALUE_MAX), (key_low, VALUE_MIN)])
    return beats


def mixed(source):
    pool = [key_in_set(source, source.below(PARTITIONS), source.below(SETS)) for _ in range(500)]
    crowded = []
    for _ in range(6):
        base = key_in_set(source, source.below(PARTITIONS), source.below(SETS))
        crowded += colliding_keys(base, 7)
    hot = pool[:8]

    tuples = []
    for _ in range(2000):
        draw = source.below(10)
        if draw < 2:
            key = source.pick(hot)
        elif draw < 4:
            key = source.pick(crowded)
        elif draw < 9:
            key = source.pick(pool)
        else:
            key = source.bits(64)
        tuples.append((key, source.value()))
    return pair_up(tuples, source, single_share=25)


CASES = {
    "hazards": (hazards, 11),
    "burst": (burst, 12),
    "mixed": (mixed, 13),
}


def case_files(name):
    maker, seed = CASES[name]
    beats = maker(Source(seed))
    input_lines = ["# generated by model/gen_cases.py, case %s, seed %d" % (name, seed)]
    input_lines += [beat_line(beat) for beat in beats]
    input_text = "\n".join(input_lines) + "\n"

    input_name = name + ".in"
    parsed = parse_beats(input_lines, input_name)
    expect_text = "\n".join(expected_lines(parsed, input_name)) + "\n"
    return {input_name: input_text, name + ".expect": expect_text}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write tests/cases from fixed seeds.")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in place instead of writing them")
    parser.add_argument("--dir", type=Path, default=CASES_DIR)
    options = parser.parse_args(argv)

    stale = []
    for name in CASES:
        for file_name, text in case_files(name).items():
            path = options.dir / file_name
            if options.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(file_name)
            else:
                path.write_text(text)
    if stale:
        print("out of date: %s" % " ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
