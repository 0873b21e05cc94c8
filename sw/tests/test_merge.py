import random
from fractions import Fraction

from chilkoot.descriptor import Descriptor, Field, Predicate, Slot, Stage
from chilkoot.merge import average, merge, reference
from chilkoot.model import Lane, Record, run_link

from conftest import VALUE_MAX, VALUE_MIN, put, slot_pairs


def descriptor(**changes):
    settings = dict(
        row_width=16,
        key_fields=[(0, 4)],
        key_mode="hash",
        seeds=(0x0123456789ABCDEF, 0x0FEDCBA987654321),
        columns=[Field(8, 8, True)],
        predicates=[],
        truth_table=0xFFFF,
        stages=[],
        slots=[Slot("SUM", "c0"), Slot("COUNT", None)],
    )
    settings.update(changes)
    return Descriptor(**settings)


def row(key, value, width=16):
    data = bytearray(width)
    put(data, 0, key, 4)
    put(data, 8, value, 8)
    return bytes(data)


def partials(records):
    return [(r.reason, r.values[0], bool(r.flags[0])) for r in records if r.reason != "END"]


def pad(values):
    return list(values) + [(0, False)] * (6 - len(values))


# DR-1
def test_dr1_three_rows_of_2_70():
    desc = descriptor(stages=[Stage("c0", "const", 1024)], slots=[Slot("SUM", "p0"), Slot("COUNT", None)])
    records = run_link(desc, [row(5, 1 << 60)] * 3)
    assert partials(records) == [
        ("OVERFLOW", 1 << 70, False),
        ("OVERFLOW", 1 << 70, False),
        ("FLUSH", 1 << 70, False),
    ]
    assert records[-1].reason == "END"

    merged = merge(records, desc)
    assert merged[5][0].value == 3 << 70
    assert merged[5][0].flag
    assert (merged[5][1].value, bool(merged[5][1].flag)) == (3, False)


def test_dr1_4096_rows_of_2_60():
    desc = descriptor()
    records = run_link(desc, [row(8, 1 << 60)] * 4096)
    assert partials(records) == [
        ("OVERFLOW", 2047 << 60, False),
        ("OVERFLOW", 2047 << 60, False),
        ("FLUSH", 2 << 60, False),
    ]
    assert [r.values[1] for r in records if r.reason != "END"] == [2047, 2047, 2]

    merged = merge(records, desc)
    assert merged[8][0].value == 1 << 72
    assert merged[8][0].flag
    assert (merged[8][1].value, bool(merged[8][1].flag)) == (4096, False)


def test_dr1_order_pair():
    desc = descriptor(columns=[Field(8, 8, True)] * 4,
                      slots=[Slot("SUM", "c0"), Slot("COUNT", None), Slot("MIN", "c2"), Slot("MAX", "c3")])
    results = []
    overflow_counts = []
    for order in ([VALUE_MAX, 1, -2], [-2, 1, VALUE_MAX]):
        lane = Lane(desc)
        records = []
        for value in order:
            records += lane.update(3, pad([(value, False), (1, False), (value, False), (value, False)]))
        records += lane.flush()
        overflow_counts.append([r.reason for r in records].count("OVERFLOW"))
        results.append(slot_pairs(merge(records, desc)))

    # the first order overflow-evicts at +1, the second never does
    assert overflow_counts == [1, 0]
    assert results[0] == results[1]
    assert results[0][3][:4] == [(VALUE_MAX - 1, False), (3, False), (-2, False), (VALUE_MAX, False)]


# MERGE RULES
def test_merge_across_links():
    desc = descriptor(columns=[Field(8, 8, True)] * 4,
                      slots=[Slot("SUM", "c0"), Slot("COUNT", None), Slot("MIN", "c2"), Slot("MAX", "c3"),
                             Slot("NONE", None)])
    link0 = run_link(desc, [row(1, 10), row(2, -4), row(1, 7)], link=0, scan_id=4)
    link1 = run_link(desc, [row(1, -30), row(3, 8)], link=1, scan_id=4)
    link3 = run_link(desc, [row(2, 100)], link=3, scan_id=4)
    merged = slot_pairs(merge(link0 + link1 + link3, desc))
    assert set(merged) == {1, 2, 3}
    assert merged[1][:5] == [(-13, False), (3, False), (-30, False), (10, False), (0, False)]
    assert merged[2][:5] == [(96, False), (2, False), (-4, False), (100, False), (0, False)]
    assert merged[3][:5] == [(8, False), (1, False), (8, False), (8, False), (0, False)]


def test_merge_discards_aborted_scan():
    desc = descriptor()
    kept = run_link(desc, [row(1, 10)], link=0, scan_id=5)
    dropped = run_link(desc, [row(1, 1000), row(2, 1)], link=1, scan_id=5)[:-1]
    other_scan = run_link(desc, [row(1, 3)], link=1, scan_id=6)
    merged = slot_pairs(merge(kept + dropped + other_scan, desc, aborted={(1, 5)}))
    assert merged == {1: [(13, False), (2, False)] + [(0, False)] * 4}


def test_merge_ignores_end_records():
    desc = descriptor()
    records = run_link(desc, [row(9, 4)], link=0) + run_link(desc, [], link=1)
    assert [r.reason for r in records].count("END") == 2
    assert set(merge(records, desc)) == {9}


def record(key, values, flags=None, link=0, reason="FLUSH", scan_id=0, sequence=0):
    return Record(key=key, values=list(values) + [0] * (6 - len(values)),
                  flags=list(flags or []) + [False] * (6 - len(flags or [])),
                  link=link, reason=reason, scan_id=scan_id, sequence=sequence)


def test_merge_flag_rules():
    desc = descriptor()
    records = [
        record(1, [VALUE_MIN, 1], link=0, reason="OVERFLOW"),
        record(1, [-1, 1], link=1),
        record(2, [VALUE_MAX, 1], link=0, reason="OVERFLOW"),
        record(2, [1, 1], link=1, reason="EVICT"),
        record(2, [-1, 1], link=2),
        record(3, [5, 2], [True], link=2),
        record(3, [6, 1], link=3),
        record(4, [VALUE_MIN, 1], link=0),
    ]
    merged = slot_pairs(merge(records, desc))
    assert merged[1][:2] == [(VALUE_MIN - 1, True), (2, False)]
    assert merged[2][:2] == [(VALUE_MAX, False), (3, False)]
    assert merged[3][:2] == [(11, True), (3, False)]
    assert merged[4][:2] == [(VALUE_MIN, False), (1, False)]


def test_merge_marked_contribution_one_link():
    # Both slots form the same product, each in its own stage from its own copy of the column.
    desc = descriptor(columns=[Field(8, 4, True), Field(8, 4, True), Field(12, 4, True)],
                      stages=[Stage("c0", "const+column", 100000, 2), Stage("c1", "const+column", 100000, 2)],
                      slots=[Slot("SUM", "p0"), Slot("MAX", "p1")])

    def factor_row(key, value, column):
        data = bytearray(16)
        put(data, 0, key, 4)
        put(data, 8, value, 4)
        put(data, 12, column, 4)
        return bytes(data)

    clean = run_link(desc, [factor_row(1, 2, 5), factor_row(1, -1, 5)], link=0)
    dirty = run_link(desc, [factor_row(1, -3, 40000)], link=1)
    merged = slot_pairs(merge(clean + dirty, desc))
    assert merged[1][0] == (100005, True)
    assert merged[1][1] == (200010, True)
    assert slot_pairs(merge(clean, desc))[1][:2] == [(100005, False), (200010, False)]


def test_average_is_fraction():
    desc = descriptor()
    records = run_link(desc, [row(1, 3), row(1, 4), row(2, -7), row(2, 0), row(2, 0)])
    merged = merge(records, desc)
    first = average(merged[1][0], merged[1][1])
    second = average(merged[2][0], merged[2][1])
    assert isinstance(first, Fraction) and isinstance(second, Fraction)
    assert first == Fraction(7, 2)
    assert second == Fraction(-7, 3)

    scaled = descriptor(stages=[Stage("c0", "const", 1024)], slots=[Slot("SUM", "p0"), Slot("COUNT", None)])
    big = merge(run_link(scaled, [row(5, 1 << 60)] * 3), scaled)
    assert average(big[5][0], big[5][1]) == Fraction(1 << 70)


def test_merge_any_order_matches_reference():
    desc = descriptor(
        predicates=[Predicate(Field(12, 1), "NE", 0x7F)],
        truth_table=0xAAAA,
        columns=[Field(8, 8, True)] * 5,
        stages=[Stage("c0", "const", 50000)],
        slots=[Slot("SUM", "p0"), Slot("COUNT", None), Slot("MIN", "c2"), Slot("MAX", "c3"), Slot("SUM", "c4")],
    )
    generator = random.Random(7)
    rows = []
    for _ in range(3000):
        key = generator.randrange(2000) if generator.random() < 0.5 else generator.randrange(4)
        value = generator.choice([generator.randint(-10 ** 6, 10 ** 6), generator.choice([1, -1]) << 55])
        rows.append(row(key, value))
    expected = reference(desc, {0: rows[:1500], 2: rows[1500:]})
    assert len(expected) > 100

    shuffled = list(rows)
    for trial in range(3):
        generator.shuffle(shuffled)
        records = run_link(desc, shuffled[:1000], link=0) + run_link(desc, shuffled[1000:], link=2)
        assert slot_pairs(merge(records, desc)) == slot_pairs(expected), f"trial {trial}"
        assert any(r.reason in ("EVICT", "OVERFLOW") for r in records)


def test_reference_direct_sums():
    desc = descriptor(columns=[Field(8, 8, True)] * 4,
                      slots=[Slot("SUM", "c0"), Slot("COUNT", None), Slot("MIN", "c2"), Slot("MAX", "c3")])
    expected = slot_pairs(reference(desc, {0: [row(1, 5), row(1, -2)], 1: [row(1, 9)]}))
    assert expected == {1: [(12, False), (3, False), (-2, False), (9, False), (0, False), (0, False)]}
