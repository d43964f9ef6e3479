import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
from hagg_model import (COUNT_MAX, Engine, Partition, expected_lines, key_hash,  # noqa: E402
                        pack_entry, parse_beats, unpack_entry)

KEY_A = 0x0123456789ABCDEF


def set_mates(base, count):
    # flipping the same bits in slices 1 and 2 keeps the hash
    return [base ^ (flip << 10) ^ (flip << 20) for flip in range(count)]


def way_keys(partition, set_index):
    return [way.key if way.valid else None for way in partition.sets[set_index]]


def test_hash_slices():
    assert key_hash(0) == (0, 0)
    assert key_hash(0x3FF) == (3, 0xFF)
    assert key_hash(0x155 << 10) == (1, 0x55)
    assert key_hash(0x2AA << 50) == (2, 0xAA)
    assert key_hash(0xF << 60) == (0, 0x0F)
    assert key_hash((0x2AB << 10) | (0x2AB << 20)) == (0, 0)
    assert key_hash(0xFFFFFFFFFFFFFFFF) == (0, 0x0F)


def test_entry_fields():
    entry = pack_entry(1, -1, KEY_A)
    assert "%032x" % entry == "00001fffffffffff0123456789abcdef"
    assert unpack_entry(entry) == (1, -1, KEY_A)
    entry = pack_entry(COUNT_MAX, -(1 << 43), 0)
    assert "%032x" % entry == "fffff80000000000" + "0" * 16


def test_hits_accumulate():
    partition = Partition()
    assert partition.insert(KEY_A, 5, 9) == ("alloc", None)
    assert partition.insert(KEY_A, -3, 9) == ("hit", None)
    way = partition.sets[9][0]
    assert (way.count, way.total, way.age) == (2, 2, 1)
    assert partition.drain() == [pack_entry(2, 2, KEY_A)]
    assert partition.fill() == 0


def test_lowest_free_way_and_full_set():
    partition = Partition()
    keys = set_mates(0x40, 6)
    for key in keys[:4]:
        assert partition.insert(key, 1, 0x40)[0] == "alloc"
    assert way_keys(partition, 0x40) == keys[:4]
    assert partition.insert(keys[4], -7, 0x40) == ("full", pack_entry(1, -7, keys[4]))
    assert partition.insert(keys[1], 2, 0x40)[0] == "hit"
    assert partition.fill() == 4

    partition.drain()
    assert partition.insert(keys[5], 3, 0x40)[0] == "alloc"
    assert way_keys(partition, 0x40) == [keys[5], None, None, None]


def test_three_ways():
    partition = Partition(ways=3)
    keys = set_mates(0x12, 4)
    outcomes = [partition.insert(key, 1, 0x12)[0] for key in keys]
    assert outcomes == ["alloc", "alloc", "alloc", "full"]
    with pytest.raises(ValueError):
        Partition(ways=5)


def test_last_free_way_goes_to_first_new_key():
    engine = Engine()
    keys = set_mates(0x3FF, 5)
    made = [engine.accept(key, 10) for key in keys[:3]]
    made += [engine.accept(keys[3], 1), engine.accept(keys[4], 2)]
    assert made == [None, None, None, None, (3, pack_entry(1, 2, keys[4]))]


def test_sum_overflow_positive():
    partition = Partition()
    for _ in range(4096):
        assert partition.insert(KEY_A, 0x7FFFFFFF, 0)[1] is None
    way = partition.sets[0][0]
    assert way.total == 8796093018112
    outcome, partial = partition.insert(KEY_A, 0x7FFFFFFF, 0)
    assert outcome == "overflow"
    assert unpack_entry(partial) == (4096, 8796093018112, KEY_A)
    assert (way.count, way.total, way.age) == (1, 0x7FFFFFFF, 127)


def test_sum_overflow_negative_edge():
    partition = Partition()
    for _ in range(4096):
        assert partition.insert(KEY_A, -0x80000000, 0)[1] is None
    assert partition.sets[0][0].total == -(1 << 43)
    outcome, partial = partition.insert(KEY_A, -1, 0)
    assert outcome == "overflow"
    assert "%032x" % partial == "01000800000000000123456789abcdef"


def test_count_overflow():
    partition = Partition()
    partition.insert(KEY_A, 1, 0)
    way = partition.sets[0][0]
    way.count = COUNT_MAX - 1
    assert partition.insert(KEY_A, 1, 0) == ("hit", None)
    assert way.count == COUNT_MAX
    outcome, partial = partition.insert(KEY_A, 4, 0)
    assert outcome == "overflow"
    assert unpack_entry(partial) == (COUNT_MAX, 2, KEY_A)
    assert (way.count, way.total) == (1, 4)


def test_age_saturates_and_heat():
    partition = Partition()
    keys = set_mates(0x80, 2)
    partition.insert(keys[0], 0, 0x80)
    partition.insert(keys[1], 0, 0x80)
    for _ in range(200):
        partition.insert(keys[0], 0, 0x80)
    for _ in range(3):
        partition.insert(keys[1], 0, 0x80)
    assert [way.age for way in partition.sets[0x80][:2]] == [127, 3]
    assert partition.heat() == 130
    assert partition.fill() == 2


def fill_partition(engine, index, count, hits=0):
    keys = [((index << 8) | set_index) for set_index in range(count)]
    for key in keys:
        engine.accept(key, 1)
        for _ in range(hits):
            engine.accept(key, 1)


def test_watermark_takes_coldest_at_or_above():
    engine = Engine(watermark=3)
    fill_partition(engine, 0, 2)
    fill_partition(engine, 3, 3)
    assert engine.fills() == [2, 0, 0, 3]
    assert engine.decide() == ("watermark", 3)
    trigger, victim, entries = engine.poll()
    assert (trigger, victim, len(entries)) == ("watermark", 3, 3)
    assert engine.decide() is None


def test_watermark_ties_and_heat():
    engine = Engine(watermark=2)
    fill_partition(engine, 1, 2, hits=1)
    fill_partition(engine, 2, 2, hits=1)
    fill_partition(engine, 3, 2)
    assert engine.decide() == ("watermark", 3)
    engine.poll()
    assert engine.decide() == ("watermark", 1)


def test_interval_pending_and_restart():
    engine = Engine(sweep_interval=4)
    fill_partition(engine, 2, 1, hits=1)
    fill_partition(engine, 0, 1, hits=2)
    assert engine.interval_count == 5
    assert engine.decide() == ("interval", 2)
    engine.poll()
    assert engine.interval_count == 0
    assert engine.decide() is None

    empty = Engine(sweep_interval=1)
    assert empty.decide() is None
    empty.watermark = 1
    fill_partition(empty, 1, 1)
    assert empty.decide() == ("watermark", 1)
    empty.poll()
    assert empty.interval_count == 1
    fill_partition(empty, 0, 1)
    empty.watermark = 0
    assert empty.decide() == ("interval", 0)


def test_bypass_during_sweep():
    engine = Engine()
    engine.accept(0x3FF, 5)
    entries = engine.start_sweep(3, "watermark")
    assert entries == [pack_entry(1, 5, 0x3FF)]
    assert engine.accept(0x3FF, 6) == (3, pack_entry(1, 6, 0x3FF))
    assert engine.accept(0x1FF, 7) is None
    with pytest.raises(RuntimeError):
        engine.start_sweep(1, "watermark")
    engine.end_sweep()
    assert engine.accept(0x3FF, 8) is None
    assert engine.fills() == [0, 1, 0, 1]
    with pytest.raises(RuntimeError):
        engine.start_sweep(0, "watermark")


def test_flush_order_and_counters():
    engine = Engine()
    keys = set_mates(0x101, 6)
    for key in keys:
        engine.accept(key, 1)
    engine.accept(keys[0], 1)
    engine.accept(0x0, 2)
    engine.accept(0x2FF, 3)
    swept = engine.flush()
    assert [index for index, _ in swept] == [0, 1, 2]
    assert swept[0][1] == [pack_entry(1, 2, 0)]
    assert swept[1][1] == [pack_entry(2, 2, keys[0])] + [pack_entry(1, 1, key) for key in keys[1:4]]
    assert engine.counters == {"tuples_in": 9, "partials_out": 8, "hits": 1,
                               "allocs": 6, "sweeps": 3}
    assert engine.flush() == []


def test_parse_beats():
    lines = ["# comment", "", "1 0000000000000001 ffffffff",
             "2 0000000000000002 80000000 00000000000003ff 7fffffff"]
    assert parse_beats(lines, "x") == [[(1, -1)], [(2, -0x80000000), (0x3FF, 0x7FFFFFFF)]]
    for bad in ["2 0000000000000001 00000001", "3 0000000000000001 00000001",
                "1 01 00000001", "1 000000000000000g 00000001"]:
        with pytest.raises(ValueError):
            parse_beats([bad], "x")


def test_expected_file_text():
    keys = set_mates(0x005, 5)
    beats = [[(key, 1)] for key in keys] + [[(keys[4], -2), (keys[0], -1)]]
    assert expected_lines(beats, "small.in") == [
        "# generated by model/hagg_model.py from small.in",
        "P 0 00001000000000010000000000401005",
        "P 0 00001ffffffffffe0000000000401005",
        "T 0000000000000005 2 0",
        "T 0000000000100405 1 1",
        "T 0000000000200805 1 1",
        "T 0000000000300c05 1 1",
        "T 0000000000401005 2 -1",
    ]


def test_generated_cases_are_current():
    assert gen_cases.main(["--check"]) == 0
