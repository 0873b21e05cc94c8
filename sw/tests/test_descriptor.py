import pytest

from chilkoot.descriptor import (
    Descriptor,
    DescriptorError,
    Field,
    Predicate,
    Slot,
    Stage,
    compile_query,
    query1_descriptor,
)

from conftest import OPERATOR_CODES


def sample():
    return Descriptor(
        row_width=32,
        key_fields=[(0, 2), (5, 1)],
        key_mode="hash",
        seeds=(0x0123456789ABCDEF, 0xFEDCBA9876543210),
        columns=[Field(8, 8, True), Field(16, 4, False), Field(20, 2, True), Field(22, 1, False),
                 Field(8, 8, True)],
        predicates=[Predicate(Field(24, 4, False), "LE", 10471), Predicate(Field(28, 1, True), "GT", -5)],
        truth_table=0x8888,
        stages=[
            None,
            None,
            Stage("c2", "const-column", 100, 1),
            Stage("p2", "const+column", 100, 3),
            Stage("c4", "const", -7),
        ],
        slots=[
            Slot("SUM", "c0"),
            Slot("COUNT", None),
            Slot("MIN", "p2"),
            Slot("MAX", "p3"),
            Slot("SUM", "p4"),
            Slot("NONE", None),
        ],
    )


def sample_words():
    words = [0] * 48
    words[0] = 32
    words[1] = 0x0500
    words[2] = 0x12
    words[3], words[4] = 0x89ABCDEF, 0x01234567
    words[5], words[6] = 0x76543210, 0xFEDCBA98

    # column fields
    words[7] = 0x0708 | (0x0210 << 16)
    words[8] = 0x0514 | (0x0016 << 16)
    words[9] = 0x0708

    # predicate fields and constants
    words[10] = 0x3218 | (0x441C << 16)
    words[12], words[13] = 10471, 0
    words[14], words[15] = 0xFFFFFFFB, 0xFFFFFFFF
    words[20] = 0x8888

    # stages 2 to 4
    words[25], words[26] = 0x1321, 100
    words[27], words[28] = 0x32A1, 100
    words[29], words[30] = 0x0041, 0x3FFF9

    # slots
    words[33] = 0x001 | (0x002 << 10) | (0x0A3 << 20)
    words[34] = 0x0B4 | (0x0C1 << 10)
    return words


def minimal(**changes):
    settings = dict(
        row_width=16,
        key_fields=[(0, 4)],
        key_mode="hash",
        seeds=(1, 2),
        columns=[Field(8, 8, True)],
        predicates=[],
        truth_table=0xFFFF,
        stages=[],
        slots=[Slot("SUM", "c0"), Slot("COUNT", None)],
    )
    settings.update(changes)
    return Descriptor(**settings)


def rejected(descriptor_factory):
    with pytest.raises(DescriptorError):
        descriptor_factory().validate()


# ENCODING
def test_encode_word_positions():
    words = sample().encode()
    expected = sample_words()
    assert len(words) == 48
    for w in range(48):
        assert words[w] == expected[w], f"DESC[{w}] = {words[w]:#x}, expected {expected[w]:#x}"


def test_encode_direct_mode_bit():
    words = minimal(key_mode="direct", key_fields=[(0, 2)]).encode()
    assert words[0] == 16 | (1 << 16)
    assert words[2] == 2


def test_encode_negative_constants():
    descriptor = minimal(
        predicates=[Predicate(Field(8, 8, True), "GE", -(1 << 63))],
        stages=[Stage("c0", "const", -131072)],
        slots=[Slot("SUM", "p0")],
    )
    words = descriptor.encode()
    assert (words[12], words[13]) == (0, 0x80000000)
    assert words[22] == 0x20000
    assert words[21] == 0x0001


def test_decode_round_trip():
    words = sample_words()
    decoded = Descriptor.decode(words)
    assert decoded.encode() == words
    assert decoded.row_width == 32
    assert decoded.key_mode == "hash"
    assert tuple(decoded.seeds) == (0x0123456789ABCDEF, 0xFEDCBA9876543210)
    assert [tuple(k) for k in decoded.key_fields][:2] == [(0, 2), (5, 1)]
    assert decoded.truth_table == 0x8888

    columns = [(c.offset, c.width, bool(c.signed)) for c in decoded.columns[:5]]
    assert columns == [(8, 8, True), (16, 4, False), (20, 2, True), (22, 1, False), (8, 8, True)]

    predicates = [(p.field.offset, p.field.width, bool(p.field.signed), p.compare, p.constant)
                  for p in decoded.predicates[:2]]
    assert predicates == [(24, 4, False, "LE", 10471), (28, 1, True, "GT", -5)]

    assert decoded.stages[:2] == [None, None]
    stages = [(s.a_source, s.b_kind, s.b_constant) for s in decoded.stages[2:5]]
    assert stages == [("c2", "const-column", 100), ("p2", "const+column", 100), ("c4", "const", -7)]
    assert [s.b_column for s in decoded.stages[2:4]] == [1, 3]

    operators = [s.operator for s in decoded.slots]
    operators += ["NONE"] * (6 - len(operators))
    assert operators == ["SUM", "COUNT", "MIN", "MAX", "SUM", "NONE"]
    assert [decoded.slots[t].source for t in (0, 2, 3, 4)] == ["c0", "p2", "p3", "p4"]


def test_encode_decode_direct_round_trip():
    original = minimal(key_mode="direct", key_fields=[(2, 1), (4, 1)])
    decoded = Descriptor.decode(original.encode())
    assert decoded.key_mode == "direct"
    assert decoded.encode() == original.encode()


# VALIDATION
def test_valid_sample_passes():
    sample().validate()
    minimal().validate()


@pytest.mark.parametrize("row_width", [4, 10, 260, 0])
def test_error_row_width(row_width):
    rejected(lambda: minimal(row_width=row_width, columns=[Field(0, 1)], key_fields=[(0, 1)]))


def test_error_key_over_8_bytes():
    rejected(lambda: minimal(row_width=32, key_fields=[(0, 4), (4, 5)]))
    rejected(lambda: minimal(row_width=32, key_fields=[(0, 2), (2, 2), (4, 2), (6, 3)]))
    minimal(row_width=32, key_fields=[(0, 2), (2, 2), (4, 2), (6, 2)]).validate()


def test_error_field_outside_row():
    rejected(lambda: minimal(columns=[Field(12, 8, True)]))
    rejected(lambda: minimal(columns=[Field(16, 1)]))
    rejected(lambda: minimal(predicates=[Predicate(Field(12, 8), "EQ", 0)], truth_table=0xAAAA))
    rejected(lambda: minimal(key_fields=[(13, 4)]))
    minimal(columns=[Field(15, 1)], key_fields=[(12, 4)]).validate()


@pytest.mark.parametrize("code", [6, 7])
def test_error_compare_code(code):
    words = minimal(predicates=[Predicate(Field(4, 2), "EQ", 3)], truth_table=0xAAAA).encode()
    assert (words[10] >> 12) & 7 == 0
    words[10] |= code << 12
    with pytest.raises(DescriptorError):
        Descriptor.decode(words).validate()


def test_error_operator_code_above_4():
    words = minimal().encode()
    words[33] = (words[33] & ~0x7) | 5
    with pytest.raises(DescriptorError):
        Descriptor.decode(words).validate()


def test_error_stage_refers_to_later_stage():
    rejected(lambda: minimal(stages=[Stage("p1", "const", 3), Stage("p0", "const", 5)],
                             slots=[Slot("SUM", "p0")]))
    rejected(lambda: minimal(stages=[Stage("p0", "const", 3)], slots=[Slot("SUM", "p0")]))
    minimal(stages=[Stage("c0", "const", 5), Stage("p0", "const", 3)],
            slots=[Slot("COUNT", None), Slot("SUM", "p1")]).validate()


def test_error_stage_refers_to_later_stage_in_words():
    words = minimal(stages=[Stage("c0", "const", 3), Stage("p0", "const", 5)],
                    slots=[Slot("COUNT", None), Slot("SUM", "p1")]).encode()
    words[21] = (words[21] & ~0xF0) | (9 << 4)
    with pytest.raises(DescriptorError):
        Descriptor.decode(words).validate()


def test_error_slot_names_missing_stage():
    rejected(lambda: minimal(stages=[Stage("c0", "const", 3)], slots=[Slot("COUNT", None), Slot("SUM", "p1")]))


def test_error_seven_stages():
    stages = [Stage("c0", "const", 2)] + [Stage(f"p{s - 1}", "const", 2) for s in range(1, 7)]
    slots = [Slot("COUNT", None)] * 5 + [Slot("SUM", "p5")]
    rejected(lambda: minimal(stages=stages, slots=slots))
    minimal(stages=stages[:6], slots=slots).validate()


@pytest.mark.parametrize("constant", [131072, -131073, 1 << 20])
def test_error_constant_out_of_range(constant):
    rejected(lambda: minimal(stages=[Stage("c0", "const", constant)], slots=[Slot("SUM", "p0")]))


@pytest.mark.parametrize("constant", [131071, -131072])
def test_constant_port_limits_accepted(constant):
    minimal(stages=[Stage("c0", "const", constant)], slots=[Slot("SUM", "p0")]).validate()


def test_error_too_many_columns_predicates():
    rejected(lambda: minimal(row_width=64, columns=[Field(8 * j, 1) for j in range(7)]))
    rejected(lambda: minimal(row_width=64,
                             predicates=[Predicate(Field(8 * k, 1), "EQ", 0) for k in range(5)]))


# QUERY COMPILER
def compile_single(columns, slots, row_width=32):
    return compile_query(row_width, [(0, 4)], columns, [], 0xFFFF, slots)


def enabled_stages(words):
    return [s for s in range(6) if words[21 + 2 * s] & 1]


def stage_fields(words, s):
    word = words[21 + 2 * s]
    constant = words[22 + 2 * s] & 0x3FFFF
    if constant & 0x20000:
        constant -= 0x40000
    return {"a": (word >> 4) & 0xF, "kind": (word >> 8) & 3, "column": (word >> 12) & 7, "constant": constant}


def column_half(words, j):
    return words[7 + j // 2] >> (16 * (j % 2)) & 0xFFFF


def slot_fields(words, t):
    word = words[33 + t // 3] >> (10 * (t % 3))
    return {"operator": word & 7, "source": (word >> 4) & 0xF}


def test_error_negative_rescale():
    with pytest.raises(DescriptorError):
        compile_single([(Field(8, 8, True), 2)], [("SUM", "c0", 0)]).validate()
    with pytest.raises(DescriptorError):
        compile_single([(Field(8, 8, True), 2), (Field(16, 2), 2)],
                       [("SUM", ("mul", "c0", ("col", "c1", 2)), 3)]).validate()


def test_compile_no_rescale_when_scales_agree():
    words = compile_single([(Field(8, 8, True), 2)], [("SUM", "c0", 2), ("COUNT", None, 0)]).encode()
    assert enabled_stages(words) == []
    assert slot_fields(words, 0) == {"operator": OPERATOR_CODES["SUM"], "source": 0}
    assert slot_fields(words, 1)["operator"] == OPERATOR_CODES["COUNT"]


def test_compile_rescale_splits_at_five_decades():
    words = compile_single([(Field(8, 8, True), 0)], [("COUNT", None, 0), ("SUM", "c0", 7)]).encode()
    stages = enabled_stages(words)
    assert len(stages) == 2
    constants = [stage_fields(words, s)["constant"] for s in stages]
    assert all(stage_fields(words, s)["kind"] == 0 for s in stages)
    assert sorted(constants) == [100, 100000]

    assert stages == [0, 1]
    assert slot_fields(words, 1)["source"] == 8 + 1
    assert stage_fields(words, 1)["a"] == 8 + 0
    assert stage_fields(words, 0)["a"] == 0
    assert words[7] & 0xFFFF == Field(8, 8, True).encode()

    with pytest.raises(DescriptorError):
        compile_single([(Field(8, 8, True), 0)], [("SUM", "c0", 7)]).validate()


def test_compile_rescale_limit_six_stages():
    counts = [("COUNT", None, 0)] * 5
    words = compile_single([(Field(8, 8, True), 0)], counts + [("SUM", "c0", 30)]).encode()
    assert len(enabled_stages(words)) == 6
    with pytest.raises(DescriptorError):
        compile_single([(Field(8, 8, True), 0)], counts + [("SUM", "c0", 31)]).validate()


def test_error_seven_stages_from_products():
    columns = [(Field(8, 8, True), 0), (Field(16, 2), 0)]
    slots = [("SUM", ("mul", "c0", ("const", t + 2, 0)), 0) for t in range(6)]
    assert len(enabled_stages(compile_single(columns, slots).encode())) == 6
    slots[5] = ("SUM", ("mul", "c0", ("const", 7, 0)), 1)
    with pytest.raises(DescriptorError):
        compile_single(columns, slots).validate()


@pytest.mark.parametrize("factor", [
    ("const", 131072, 0),
    ("const", -131073, 0),
    ("const+col", 200000, "c1", 0),
    ("const-col", -140000, "c1", 0),
])
def test_error_compiled_constant_out_of_range(factor):
    columns = [(Field(8, 8, True), 0), (Field(16, 2), 0)]
    with pytest.raises(DescriptorError):
        compile_single(columns, [("SUM", ("mul", "c0", factor), 0)]).validate()


def test_compile_factor_kinds():
    columns = [(Field(8, 8, True), 2), (Field(16, 2), 2)]
    slots = [
        ("SUM", ("mul", "c0", ("const-col", 100, "c1", 2)), 4),
        ("SUM", ("mul", "c0", ("col", "c1", 2)), 4),
        ("SUM", ("mul", "c0", ("const+col", 100, "c1", 2)), 4),
    ]
    words = compile_single(columns, slots).encode()
    stages = enabled_stages(words)
    assert stages == [0, 1, 2]
    kinds = {}
    for t in range(3):
        assert slot_fields(words, t)["source"] == 8 + t
        fields = stage_fields(words, t)
        assert fields["a"] == t
        assert column_half(words, t) == Field(8, 8, True).encode()
        assert column_half(words, fields["column"]) == Field(16, 2).encode()
        kinds[t] = (fields["kind"], fields["constant"] if fields["kind"] != 1 else None)
    assert kinds == {0: (3, 100), 1: (1, None), 2: (2, 100)}


def test_compile_shares_slot_product():
    columns = [(Field(8, 8, True), 2), (Field(16, 2), 2), (Field(18, 2), 2)]
    first = ("mul", "c0", ("const-col", 100, "c1", 2))
    slots = [
        ("SUM", first, 4),
        ("SUM", ("mul", ("slot", 0), ("const+col", 100, "c2", 2)), 6),
    ]
    words = compile_single(columns, slots).encode()
    stages = enabled_stages(words)
    assert len(stages) == 2
    first_stage = slot_fields(words, 0)["source"] - 8
    second_stage = slot_fields(words, 1)["source"] - 8
    assert stage_fields(words, second_stage)["a"] == 8 + first_stage
    assert first_stage < second_stage


def test_query1_two_stages():
    descriptor = query1_descriptor()
    descriptor.validate()
    words = descriptor.encode()
    stages = enabled_stages(words)
    assert len(stages) == 2, f"Query 1 uses stages {stages}"
    first, second = stages

    operators = [slot_fields(words, t)["operator"] for t in range(6)]
    assert operators == [OPERATOR_CODES[name] for name in ("SUM", "SUM", "SUM", "SUM", "SUM", "COUNT")]

    # sum_disc_price (slot 2) on the first product, sum_charge (slot 3) on the second
    assert slot_fields(words, 2)["source"] == 8 + first
    assert slot_fields(words, 3)["source"] == 8 + second
    assert stage_fields(words, second)["a"] == 8 + first

    one_minus = stage_fields(words, first)
    one_plus = stage_fields(words, second)
    assert one_minus["kind"] == 3 and one_plus["kind"] == 2
    assert one_minus["constant"] == one_plus["constant"] == 100
    assert one_minus["column"] != one_plus["column"]
    assert one_minus["a"] < 6

    for t in (0, 1, 4):
        assert slot_fields(words, t)["source"] < 6


def test_query1_direct_mode():
    words = query1_descriptor(key_mode="direct").encode()
    assert words[0] & (1 << 16)
    assert len(enabled_stages(words)) == 2
