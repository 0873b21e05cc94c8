import random

import pytest

from chilkoot.descriptor import Descriptor, DescriptorError, Field, Slot, Stage, compile_query, query1_descriptor
from chilkoot.merge import merge
from chilkoot.model import contributions, run_link
from chilkoot.workload import QUERY1_LAYOUT, QUERY1_ROW_WIDTH

from conftest import (FACTOR_MAX, FACTOR_MIN, OPERATOR_CODES, VALUE_MAX, VALUE_MIN, chain_faults, read_field,
                      slot_pairs)

COLUMNS = [Field(8 + 8 * j, 8, True) for j in range(6)]
ROW_WIDTH = 64


def chain_descriptor(stages, slots):
    return Descriptor(row_width=ROW_WIDTH, key_fields=[(0, 4)], seeds=(1, 2), columns=COLUMNS,
                      stages=stages, slots=slots)


def refused(stages, slots):
    descriptor = chain_descriptor(stages, slots)
    with pytest.raises(DescriptorError):
        descriptor.validate()
    with pytest.raises(DescriptorError):
        descriptor.encode()


def accepted(stages, slots):
    descriptor = chain_descriptor(stages, slots)
    descriptor.validate()
    words = descriptor.encode()
    assert chain_faults(words) == []
    return words


def full_chain():
    return [Stage("c0", "const", 3)] + [Stage(f"p{s - 1}", "const", 3) for s in range(1, 6)]


def own_columns():
    return [Stage(f"c{s}", "const", 3) for s in range(6)]


def counts(number):
    return [Slot("COUNT", None)] * number


# STAGE OPERANDS
@pytest.mark.parametrize("k", range(6))
def test_stage_zero_refuses_a_product(k):
    stages = full_chain()
    stages[0] = Stage(f"p{k}", "const", 3)
    refused(stages, counts(5) + [Slot("SUM", "p5")])


@pytest.mark.parametrize("s", range(6))
@pytest.mark.parametrize("j", range(6))
def test_stage_takes_only_its_own_column(s, j):
    stages = [None] * s + [Stage(f"c{j}", "const", 3)]
    slots = counts(s) + [Slot("SUM", f"p{s}")]
    if j == s:
        accepted(stages, slots)
    else:
        refused(stages, slots)


@pytest.mark.parametrize("s", range(1, 6))
@pytest.mark.parametrize("k", range(6))
def test_stage_takes_only_the_product_before_it(s, k):
    stages = full_chain()
    stages[s] = Stage(f"p{k}", "const", 3)
    slots = counts(5) + [Slot("SUM", "p5")]
    if k == s - 1:
        accepted(stages, slots)
    else:
        refused(stages, slots)


@pytest.mark.parametrize("s", range(1, 6))
def test_chained_stage_after_disabled_stage(s):
    stages = own_columns()[:s + 1]
    stages[s - 1] = None
    stages[s] = Stage(f"p{s - 1}", "const", 3)
    refused(stages, counts(s) + [Slot("SUM", f"p{s}")])

    stages[s] = Stage(f"c{s}", "const", 3)
    accepted(stages, counts(s) + [Slot("SUM", f"p{s}")])


@pytest.mark.parametrize("s", range(6))
def test_factor_reads_any_column(s):
    for j in range(6):
        for kind in ("column", "const+column", "const-column"):
            stages = [None] * s + [Stage(f"c{s}", kind, 0 if kind == "column" else 100, j)]
            accepted(stages, counts(s) + [Slot("MAX", f"p{s}")])


def test_mixed_legal_chains():
    stages = [Stage("c0", "const", 10), Stage("p0", "column", 0, 5), None, Stage("c3", "const-column", 100, 0),
              Stage("p3", "const+column", 100, 2), Stage("c5", "const", -1)]
    accepted(stages, [Slot("SUM", "p0"), Slot("MIN", "p1"), Slot("MAX", "c2"), Slot("SUM", "c3"),
                      Slot("SUM", "p4"), Slot("MIN", "p5")])


# SLOT SOURCES
@pytest.mark.parametrize("operator", ["SUM", "MIN", "MAX"])
@pytest.mark.parametrize("t", range(6))
def test_slot_takes_only_its_own_column(operator, t):
    for j in range(6):
        slots = counts(t) + [Slot(operator, f"c{j}")]
        if j == t:
            accepted([], slots)
        else:
            refused([], slots)


@pytest.mark.parametrize("operator", ["SUM", "MIN", "MAX"])
@pytest.mark.parametrize("t", range(6))
def test_slot_takes_only_its_own_product(operator, t):
    for stages in (full_chain(), own_columns()):
        for k in range(6):
            slots = counts(t) + [Slot(operator, f"p{k}")]
            if k == t:
                accepted(stages, slots)
            else:
                refused(stages, slots)


@pytest.mark.parametrize("t", range(6))
def test_slot_refuses_disabled_stage(t):
    stages = own_columns()
    stages[t] = None
    refused(stages, counts(t) + [Slot("SUM", f"p{t}")])
    refused(own_columns()[:t], counts(t) + [Slot("MIN", f"p{t}")])
    accepted(stages, counts(t) + [Slot("SUM", f"c{t}")])


# DESCRIPTOR WORDS
def legal_words(previous_enabled=True, skip=None):
    stages = own_columns()
    if skip is not None and not previous_enabled:
        stages[skip] = None
    return chain_descriptor(stages, counts(6)).encode()


@pytest.mark.parametrize("s", range(6))
def test_decode_stage_source_codes(s):
    for previous_enabled in (True, False):
        for code in range(16):
            words = legal_words(previous_enabled, s - 1 if s else None)
            words[21 + 2 * s] = words[21 + 2 * s] & ~0xF0 | code << 4
            faults = chain_faults(words)
            if faults:
                with pytest.raises(DescriptorError):
                    Descriptor.decode(words)
            else:
                assert Descriptor.decode(words).encode() == words, (s, code, previous_enabled)
        for column in range(8):
            words = legal_words()
            words[21 + 2 * s] = words[21 + 2 * s] & ~0x7300 | column << 12 | 2 << 8
            if column > 5:
                with pytest.raises(DescriptorError):
                    Descriptor.decode(words)
            else:
                assert Descriptor.decode(words).encode() == words, (s, column)


@pytest.mark.parametrize("t", range(6))
@pytest.mark.parametrize("operator", ["SUM", "MIN", "MAX"])
def test_decode_slot_source_codes(t, operator):
    for stage_enabled in (True, False):
        for code in range(16):
            words = legal_words(stage_enabled, t)
            shift = 10 * (t % 3)
            words[33 + t // 3] &= ~(0x3FF << shift)
            words[33 + t // 3] |= (OPERATOR_CODES[operator] | code << 4) << shift
            if chain_faults(words):
                with pytest.raises(DescriptorError):
                    Descriptor.decode(words)
            else:
                assert Descriptor.decode(words).encode() == words, (t, code, stage_enabled)


def random_legal_descriptor(generator):
    stages = []
    for s in range(generator.randint(0, 6)):
        sources = [f"c{s}"] + ([f"p{s - 1}"] if s and stages[s - 1] is not None else [])
        if generator.random() < 0.2:
            stages.append(None)
            continue
        kind = generator.choice(["const", "column", "const+column", "const-column"])
        constant = 0 if kind == "column" else generator.randint(FACTOR_MIN, FACTOR_MAX)
        column = 0 if kind == "const" else generator.randrange(6)
        stages.append(Stage(generator.choice(sources), kind, constant, column))
    slots = []
    for t in range(generator.randint(0, 6)):
        sources = [f"c{t}"] + ([f"p{t}"] if t < len(stages) and stages[t] is not None else [])
        operator = generator.choice(list(OPERATOR_CODES))
        slots.append(Slot(operator, None if operator in ("NONE", "COUNT") else generator.choice(sources)))
    return chain_descriptor(stages, slots)


def test_encode_decode_round_trip():
    generator = random.Random(2601)
    for trial in range(500):
        original = random_legal_descriptor(generator)
        words = original.encode()
        assert chain_faults(words) == [], trial
        decoded = Descriptor.decode(words)
        assert decoded.encode() == words, trial

        enabled = [(s, stage) for s, stage in enumerate(original.stages) if stage is not None]
        assert [(s, stage) for s, stage in enumerate(decoded.stages) if stage is not None] == enabled, trial
        used = [(t, slot) for t, slot in enumerate(original.slots) if slot.operator != "NONE"]
        assert [(t, slot) for t, slot in enumerate(decoded.slots) if slot.operator != "NONE"] == used, trial


# QUERY 1 LAYOUT
def half(words, j):
    return words[7 + j // 2] >> (16 * (j % 2)) & 0xFFFF


def query1_fields():
    return {
        "quantity": Field(QUERY1_LAYOUT["quantity"], 4, True),
        "price": Field(QUERY1_LAYOUT["extendedprice"], 8, True),
        "discount": Field(QUERY1_LAYOUT["discount"], 2, False),
        "tax": Field(QUERY1_LAYOUT["tax"], 2, False),
    }


def check_query1_words(words):
    fields = query1_fields()
    assert [half(words, j) for j in range(6)] == [
        fields["quantity"].encode(), fields["price"].encode(), fields["price"].encode(),
        fields["tax"].encode(), fields["discount"].encode(), 0]

    # stage 2 is c2 * (100 - c4) and stage 3 is p2 * (100 + c3)
    stage_words = words[21:33]
    assert stage_words == [0, 0, 0, 0, 1 | 2 << 4 | 3 << 8 | 4 << 12, 100, 1 | 10 << 4 | 2 << 8 | 3 << 12, 100,
                           0, 0, 0, 0]

    slots = [(OPERATOR_CODES["SUM"], 0), (OPERATOR_CODES["SUM"], 1), (OPERATOR_CODES["SUM"], 10),
             (OPERATOR_CODES["SUM"], 11), (OPERATOR_CODES["SUM"], 4), (OPERATOR_CODES["COUNT"], 0)]
    expected = [0, 0]
    for t, (operator, source) in enumerate(slots):
        expected[t // 3] |= (operator | source << 4) << (10 * (t % 3))
    assert words[33:35] == expected
    assert chain_faults(words) == []


def test_query1_layout_matches_interface():
    check_query1_words(query1_descriptor().encode())
    check_query1_words(query1_descriptor(key_mode="direct").encode())


def test_query1_compiled_from_its_expressions():
    fields = query1_fields()
    columns = [(fields["quantity"], 2), (fields["price"], 2), (fields["discount"], 2), (fields["tax"], 2)]
    slots = [
        ("SUM", "c0", 2),
        ("SUM", "c1", 2),
        ("SUM", ("mul", "c1", ("const-col", 100, "c2", 2)), 4),
        ("SUM", ("mul", ("slot", 2), ("const+col", 100, "c3", 2)), 6),
        ("SUM", "c2", 2),
        ("COUNT", None, 0),
    ]
    words = compile_query(QUERY1_ROW_WIDTH, [(QUERY1_LAYOUT["returnflag"], 1), (QUERY1_LAYOUT["linestatus"], 1)],
                          columns, slots=slots).encode()
    check_query1_words(words)


# QUERY EVALUATION
def factor_value(factor, row, columns):
    if factor[0] == "const":
        return factor[1]
    field = columns[int(factor[-2][1:])][0]
    value = read_field(row, field.offset, field.width, field.signed)
    if factor[0] == "col":
        return value
    return factor[1] + value if factor[0] == "const+col" else factor[1] - value


def multiply(value, marked, factor):
    product = value * factor
    if marked or not FACTOR_MIN <= factor <= FACTOR_MAX or not VALUE_MIN <= product <= VALUE_MAX:
        return 0, True
    return product, False


def evaluate(expression, row, columns, expressions):
    if isinstance(expression, str):
        field = columns[int(expression[1:])][0]
        return read_field(row, field.offset, field.width, field.signed), False
    if expression[0] == "slot":
        return evaluate(expressions[expression[1]], row, columns, expressions)
    value, marked = evaluate(expression[1], row, columns, expressions)
    return multiply(value, marked, factor_value(expression[2], row, columns))


def expression_scale(expression, columns, expressions):
    if isinstance(expression, str):
        return columns[int(expression[1:])][1]
    if expression[0] == "slot":
        return expression_scale(expressions[expression[1]], columns, expressions)
    return expression_scale(expression[1], columns, expressions) + expression[2][-1]


def expected_contribution(slots, t, row, columns):
    operator, expression, scale = slots[t]
    if operator == "NONE":
        return 0, False
    if operator == "COUNT":
        return 1, False
    expressions = [item[1] for item in slots]
    value, marked = evaluate(expression, row, columns, expressions)
    exponent = scale - expression_scale(expression, columns, expressions)
    while exponent > 0:
        step = min(exponent, 5)
        value, marked = multiply(value, marked, 10 ** step)
        exponent -= step
    return value, marked


def random_row(generator):
    profile = generator.choice(["small", "small", "wide", "extreme"])
    data = bytearray(ROW_WIDTH)
    for offset in range(4, ROW_WIDTH):
        if profile == "small":
            data[offset] = generator.choice([0, 0, 0, 1, 2, 5, 0xFF, generator.getrandbits(8)])
        elif profile == "wide":
            data[offset] = generator.getrandbits(8)
        else:
            data[offset] = generator.choice([0x00, 0xFF, 0x7F, 0x80])
    data[0] = generator.randrange(4)
    return bytes(data)


def check_compiled(descriptor, slots, columns, rows):
    words = descriptor.encode()
    assert chain_faults(words) == []
    operators = [words[33 + t // 3] >> (10 * (t % 3)) & 7 for t in range(6)]
    assert operators == [OPERATOR_CODES[item[0]] for item in slots] + [0] * (6 - len(slots))
    decoded = Descriptor.decode(words)
    assert decoded.encode() == words
    for row in rows:
        found = [tuple(pair) for pair in contributions(decoded, row)]
        for t in range(len(slots)):
            assert found[t] == expected_contribution(slots, t, row, columns), (t, row.hex())


# RANDOM QUERIES
def random_field(generator):
    width = generator.choice([1, 2, 4, 8])
    signed = width == 8 or generator.random() < 0.6
    return Field(generator.randrange(4, ROW_WIDTH - width + 1, min(width, 4)), width, signed)


def random_columns(generator, count):
    columns = []
    for _ in range(count):
        if columns and generator.random() < 0.2:
            columns.append((generator.choice(columns)[0], generator.randint(0, 3)))
        else:
            columns.append((random_field(generator), generator.randint(0, 3)))
    return columns


def random_factor(generator, columns, wild=False):
    kind = generator.choice(["const", "col", "const+col", "const-col"])
    if wild and generator.random() < 0.1:
        constant = generator.choice([FACTOR_MAX + 1, FACTOR_MIN - 1, 200000])
    else:
        constant = generator.choice([100, 1, -1, 0, 10, FACTOR_MAX, FACTOR_MIN, generator.randint(-1000, 1000)])
    if kind == "const":
        return "const", constant, generator.randint(0, 2)
    j = generator.randrange(len(columns))
    if kind == "col":
        return "col", f"c{j}", columns[j][1]
    return kind, constant, f"c{j}", columns[j][1]


def wrap(generator, base, columns, factors, wild=False):
    expression = base
    for _ in range(factors):
        expression = ("mul", expression, random_factor(generator, columns, wild))
    return expression


def random_query(generator):
    columns = random_columns(generator, generator.randint(1, 6))
    slots = []
    for t in range(generator.randint(1, 6)):
        kind = generator.choice(["NONE", "COUNT", "plain", "plain", "chain", "chain", "rescale", "reuse"])
        if kind in ("NONE", "COUNT"):
            slots.append((kind, None, 0))
            continue
        operator = generator.choice(["SUM", "SUM", "MIN", "MAX"])
        j = generator.randrange(len(columns))
        base = f"c{j}"
        products = [u for u in range(t) if slots[u][1] is not None]
        if kind == "reuse" and products:
            base = ("slot", generator.choice(products))
        factors = 0 if kind in ("plain", "rescale") else generator.choice([1, 1, 1, 2, 2, 3, 4, 5, 6])
        expression = wrap(generator, base, columns, factors, wild=True)
        scale = expression_scale(expression, columns, [item[1] for item in slots])
        if kind != "plain":
            scale += generator.choice([0, 0, generator.randint(0, 15), generator.randint(-1, 15)])
        slots.append((operator, expression, scale))
    return columns, slots


def compile_random(columns, slots):
    return compile_query(ROW_WIDTH, [(0, 4)], columns, slots=slots)


def test_random_queries_compile_exactly_or_refuse():
    generator = random.Random(26)
    outcomes = {"compiled": 0, "refused": 0}
    for trial in range(600):
        columns, slots = random_query(generator)
        try:
            descriptor = compile_random(columns, slots)
        except DescriptorError:
            outcomes["refused"] += 1
            continue
        outcomes["compiled"] += 1
        check_compiled(descriptor, slots, columns, [random_row(generator) for _ in range(8)])
    assert outcomes["compiled"] and outcomes["refused"], outcomes


def test_random_queries_refuse_what_no_layout_can_hold():
    generator = random.Random(2602)
    for trial in range(300):
        columns, slots = random_query(generator)
        expressions = [item[1] for item in slots]
        negative = any(item[0] in ("SUM", "MIN", "MAX")
                       and item[2] < expression_scale(item[1], columns, expressions) for item in slots)
        wide_constant = any(factor_constants_outside(item[1]) for item in slots)
        if not (negative or wide_constant):
            continue
        with pytest.raises(DescriptorError):
            compile_random(columns, slots)


def factor_constants_outside(expression):
    if not isinstance(expression, tuple) or expression[0] != "mul":
        return False
    factor = expression[2]
    if factor[0] != "col" and not FACTOR_MIN <= factor[1] <= FACTOR_MAX:
        return True
    return factor_constants_outside(expression[1])


# QUERIES THAT FIT THE CHAIN
def fitting_query(generator):
    # Each product slot's chain ends at its own stage, chains never overlap, a chain's first stage
    # holds its base column, and the columns fit in six positions.
    while True:
        columns = random_columns(generator, generator.randint(2, 6))
        slots = []
        claimed = {}
        factor_fields = set()
        last_stage = -1
        plain_chain = {}
        for t in range(generator.randint(1, 6)):
            kind = generator.choice(["NONE", "COUNT", "plain", "plain", "chain", "chain", "chain", "reuse"])
            operator = generator.choice(["SUM", "SUM", "MIN", "MAX"])
            shareable = [u for u, free in plain_chain.items() if free and u == last_stage]
            if kind == "reuse" and shareable:
                u = shareable[0]
                expression = wrap(generator, ("slot", u), columns, t - u)
                factor_fields |= column_fields(expression, columns)
                slots.append((operator, expression, expression_scale(expression, columns, [s[1] for s in slots])))
                plain_chain[t] = True
                last_stage = t
                continue

            if kind == "plain" and t not in claimed:
                j = generator.randrange(len(columns))
                claimed[t] = columns[j][0]
                slots.append((operator, f"c{j}", columns[j][1]))
                continue

            if kind not in ("chain", "reuse"):
                slots.append(((kind if kind in ("NONE", "COUNT") else "COUNT"), None, 0))
                continue

            length = generator.randint(1, t - last_stage)
            start = t - length + 1
            choices = [j for j in range(len(columns)) if start not in claimed or claimed[start] == columns[j][0]]
            if not choices:
                slots.append(("COUNT", None, 0))
                continue
            j = generator.choice(choices)
            claimed[start] = columns[j][0]
            rescales = generator.randint(0, min(3, length))
            factors = length - rescales
            expression = wrap(generator, f"c{j}", columns, factors)
            factor_fields |= column_fields(expression, columns)
            exponent = generator.randint(5 * rescales - 4, 5 * rescales) if rescales else 0
            scale = expression_scale(expression, columns, [s[1] for s in slots]) + exponent
            slots.append((operator, expression, scale))
            plain_chain[t] = rescales == 0 and factors > 0
            last_stage = t

        extra = {field for field in factor_fields if field not in claimed.values()}
        if len(claimed) + len(extra) <= 6:
            return columns, slots


def column_fields(expression, columns):
    found = set()
    while isinstance(expression, tuple) and expression[0] == "mul":
        factor = expression[2]
        if factor[0] != "const":
            found.add(columns[int(factor[-2][1:])][0])
        expression = expression[1]
    return found


def test_fitting_queries_compile_exactly():
    generator = random.Random(2603)
    stage_counts = set()
    for trial in range(500):
        columns, slots = fitting_query(generator)
        try:
            descriptor = compile_random(columns, slots)
        except DescriptorError as error:
            pytest.fail(f"trial {trial}: {slots} over {columns} fits the chain but was refused: {error}")
        words = descriptor.encode()
        expressions = [item[1] for item in slots]
        for t, (operator, expression, scale) in enumerate(slots):
            if operator in ("NONE", "COUNT"):
                continue
            plain = isinstance(expression, str) and scale == expression_scale(expression, columns, expressions)
            source = words[33 + t // 3] >> (10 * (t % 3) + 4) & 0xF
            assert source == (t if plain else 8 + t), (trial, t, slots)
        stage_counts.add(sum(words[21 + 2 * s] & 1 for s in range(6)))
        check_compiled(descriptor, slots, columns, [random_row(generator) for _ in range(6)])
    assert len(stage_counts) >= 5, stage_counts


def test_fitting_queries_through_lane():
    generator = random.Random(2604)
    for trial in range(12):
        columns, slots = fitting_query(generator)
        descriptor = compile_random(columns, slots)
        rows = [random_row(generator) for _ in range(150)]
        totals = {}
        for row in rows:
            key = row[0] | row[1] << 8 | row[2] << 16 | row[3] << 24
            pairs = [expected_contribution(slots, t, row, columns) for t in range(len(slots))]
            if key not in totals:
                totals[key] = [list(pair) for pair in pairs]
                continue
            for t, (value, marked) in enumerate(pairs):
                entry = totals[key][t]
                operator = slots[t][0]
                if operator in ("SUM", "COUNT"):
                    entry[0] += value
                elif operator == "MIN":
                    entry[0] = min(entry[0], value)
                elif operator == "MAX":
                    entry[0] = max(entry[0], value)
                entry[1] = entry[1] or marked
        expected = {key: [(value, marked or not VALUE_MIN <= value <= VALUE_MAX) for value, marked in pairs]
                    + [(0, False)] * (6 - len(pairs)) for key, pairs in totals.items()}
        found = slot_pairs(merge(run_link(descriptor, rows[:90], link=0) + run_link(descriptor, rows[90:], link=1),
                                 descriptor))
        assert found == expected, trial


# QUERIES THAT DO NOT FIT
WIDE = Field(8, 8, True)
NARROW = Field(16, 2, True)


@pytest.mark.parametrize("t", range(5))
def test_chain_below_stage_zero(t):
    columns = [(WIDE, 0)]
    fits = wrap_constants("c0", t + 1)
    too_long = wrap_constants("c0", t + 2)
    compile_random(columns, [("COUNT", None, 0)] * t + [("SUM", fits, 0)])
    with pytest.raises(DescriptorError):
        compile_random(columns, [("COUNT", None, 0)] * t + [("SUM", too_long, 0)])


def wrap_constants(base, count):
    expression = base
    for k in range(count):
        expression = ("mul", expression, ("const", k + 2, 0))
    return expression


@pytest.mark.parametrize("t, decades", [(0, 6), (1, 11), (1, 15), (2, 16), (4, 30)])
def test_rescale_chain_below_stage_zero(t, decades):
    columns = [(WIDE, 0)]
    with pytest.raises(DescriptorError):
        compile_random(columns, [("COUNT", None, 0)] * t + [("SUM", "c0", decades)])
    compile_random(columns, [("COUNT", None, 0)] * (t + 1) + [("SUM", "c0", decades)])


def test_two_fields_at_one_column_position():
    columns = [(WIDE, 0), (NARROW, 0)]
    # Slot 1's two-stage chain must start at stage 0, whose column position slot 0 already holds.
    clash = [("SUM", "c0", 0), ("SUM", ("mul", ("mul", "c1", ("const", 3, 0)), ("const", 5, 0)), 0)]
    with pytest.raises(DescriptorError):
        compile_random(columns, clash)
    same = [("SUM", "c0", 0), ("SUM", ("mul", ("mul", "c0", ("const", 3, 0)), ("const", 5, 0)), 0)]
    check_compiled(compile_random(columns, same), same, columns, [random_row(random.Random(5))])

    later = [("COUNT", None, 0), ("COUNT", None, 0), ("MAX", "c1", 0), ("SUM", ("mul", "c0", ("const", 3, 0)), 1)]
    with pytest.raises(DescriptorError):
        compile_random(columns, later)


def test_overlapping_chains():
    columns = [(WIDE, 0), (NARROW, 0)]
    slots = [("COUNT", None, 0), ("SUM", ("mul", "c0", ("const", 3, 0)), 0),
             ("SUM", ("mul", ("mul", "c1", ("const", 7, 0)), ("const", 5, 0)), 0)]
    with pytest.raises(DescriptorError):
        compile_random(columns, slots)


def test_more_than_six_columns():
    fields = [Field(4 + 8 * j, 8, True) for j in range(7)]
    columns = [(field, 0) for field in fields]
    slots = [("SUM", f"c{t}", 0) for t in range(5)] + [("SUM", ("mul", "c5", ("col", "c6", 0)), 0)]
    with pytest.raises(DescriptorError):
        compile_random(columns, slots)

    slots[5] = ("SUM", ("mul", "c5", ("col", "c2", 0)), 0)
    descriptor = compile_random(columns, slots)
    check_compiled(descriptor, slots, columns, [random_row(random.Random(6)) for _ in range(4)])
