from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
FACTOR_MIN = -(1 << 17)
FACTOR_MAX = (1 << 17) - 1
DESCRIPTOR_WORDS = 48
MAX_KEY_FIELDS = 4
MAX_COLUMNS = 6
MAX_PREDICATES = 4
MAX_STAGES = 6
MAX_SLOTS = 6
DECADES_PER_STAGE = 5
DEFAULT_SEEDS = (0x9E3779B97F4A7C15, 0xC2B2AE3D27D4EB4F)

WIDTH_CODES = {1: 0, 2: 1, 4: 2, 8: 3}
COMPARES = ("EQ", "NE", "LT", "LE", "GT", "GE")
B_KINDS = ("const", "column", "const+column", "const-column")
OPERATORS = ("NONE", "SUM", "COUNT", "MIN", "MAX")
KEY_MODES = ("hash", "direct")


class DescriptorError(ValueError):
    pass


# FIELDS AND STAGES
@dataclass(frozen=True)
class Field:
    offset: int
    width: int
    signed: bool = False

    def check(self, name, row_width):
        if self.width not in WIDTH_CODES:
            raise DescriptorError(f"{name} width {self.width} is not 1, 2, 4 or 8 bytes")
        if not isinstance(self.offset, int) or not 0 <= self.offset <= 255:
            raise DescriptorError(f"{name} offset {self.offset} is outside 0 to 255")
        alignment = min(self.width, 4)
        if self.offset % alignment:
            raise DescriptorError(f"{name} is {self.width} bytes wide at byte {self.offset}, "
                                  f"which is not a multiple of {alignment}")
        if self.offset + self.width > row_width:
            raise DescriptorError(f"{name} (bytes {self.offset} to {self.offset + self.width - 1}) "
                                  f"lies outside the {row_width}-byte row")

    def encode(self, compare=0):
        return self.offset | WIDTH_CODES[self.width] << 8 | int(bool(self.signed)) << 10 | compare << 12

    @staticmethod
    def decode(half, name, allow_compare):
        if half & 0x8800 or (not allow_compare and half & 0x7000):
            raise DescriptorError(f"{name} has unused bits set (0x{half:04x})")
        width = 1 << (half >> 8 & 3)
        return Field(half & 0xFF, width, bool(half >> 10 & 1)), half >> 12 & 7

    def read(self, row):
        return int.from_bytes(row[self.offset:self.offset + self.width], "little", signed=self.signed)


@dataclass(frozen=True)
class Predicate:
    field: Field
    compare: str
    constant: int


@dataclass(frozen=True)
class Stage:
    a_source: str
    b_kind: str = "const"
    b_constant: int = 0
    b_column: int = 0


@dataclass(frozen=True)
class Slot:
    operator: str
    source: str | None = None


def source_code(source):
    if isinstance(source, str) and len(source) == 2 and source[0] in "cp" and source[1] in "012345":
        return int(source[1]) + (8 if source[0] == "p" else 0)
    raise DescriptorError(f"source {source!r} is not a column c0 to c5 or a product p0 to p5")


def source_name(code, name):
    if 0 <= code <= 5:
        return f"c{code}"
    if 8 <= code <= 13:
        return f"p{code - 8}"
    raise DescriptorError(f"{name} source code {code} names no column or product")


def signed_bits(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# DESCRIPTOR
@dataclass
class Descriptor:
    row_width: int
    key_fields: list = field(default_factory=list)
    key_mode: str = "hash"
    seeds: tuple = DEFAULT_SEEDS
    columns: list = field(default_factory=list)
    predicates: list = field(default_factory=list)
    truth_table: int = 0xFFFF
    stages: list = field(default_factory=list)
    slots: list = field(default_factory=list)

    def __post_init__(self):
        self.key_fields = [tuple(item) for item in self.key_fields]
        self.seeds = tuple(self.seeds)
        self.columns = list(self.columns)
        self.predicates = list(self.predicates)
        self.stages = list(self.stages)
        self.slots = list(self.slots)

    @property
    def operators(self):
        return [slot.operator for slot in self.slots] + ["NONE"] * (MAX_SLOTS - len(self.slots))

    def all_predicates(self):
        # The hardware evaluates all four comparisons, an undescribed one as the zero field
        # (byte 0 EQ 0), so a truth table should give the same answer whatever that bit is.
        unused = Predicate(Field(0, 1, False), "EQ", 0)
        return self.predicates + [unused] * (MAX_PREDICATES - len(self.predicates))

    # VALIDATION
    def validate(self):
        width = self.row_width
        if not isinstance(width, int) or not 8 <= width <= 256:
            raise DescriptorError(f"row width {width} is outside 8 to 256 bytes")
        if width % 4:
            raise DescriptorError(f"row width {width} is not a multiple of 4")
        if self.key_mode not in KEY_MODES:
            raise DescriptorError(f"key mode {self.key_mode!r} is neither 'hash' nor 'direct'")
        if len(self.seeds) != 2:
            raise DescriptorError(f"{len(self.seeds)} seeds given, two are needed")
        for bank, seed in enumerate(self.seeds):
            if not isinstance(seed, int) or not 0 <= seed <= MASK64:
                raise DescriptorError(f"seed {bank} ({seed}) is not a 64-bit value")

        self._validate_key()
        self._validate_fields()
        self._validate_stages()
        self._validate_slots()

    def _validate_key(self):
        if len(self.key_fields) > MAX_KEY_FIELDS:
            raise DescriptorError(f"{len(self.key_fields)} key fields, at most {MAX_KEY_FIELDS}")
        total = 0
        for k, (offset, size) in enumerate(self.key_fields):
            if not isinstance(size, int) or not 0 <= size <= 8:
                raise DescriptorError(f"key field {k} is {size} bytes, at most 8")
            if not isinstance(offset, int) or not 0 <= offset <= 255:
                raise DescriptorError(f"key field {k} offset {offset} is outside 0 to 255")
            if size == 0 and offset != 0:
                raise DescriptorError(f"key field {k} is unused (0 bytes) but has offset {offset}")
            if size and offset + size > self.row_width:
                raise DescriptorError(f"key field {k} (bytes {offset} to {offset + size - 1}) "
                                      f"lies outside the {self.row_width}-byte row")
            total += size
        if total > 8:
            raise DescriptorError(f"key is {total} bytes wide, at most 8")

    def _validate_fields(self):
        if len(self.columns) > MAX_COLUMNS:
            raise DescriptorError(f"{len(self.columns)} columns, at most {MAX_COLUMNS}")
        for j, column in enumerate(self.columns):
            column.check(f"column c{j}", self.row_width)

        if len(self.predicates) > MAX_PREDICATES:
            raise DescriptorError(f"{len(self.predicates)} predicates, at most {MAX_PREDICATES}")
        for k, predicate in enumerate(self.predicates):
            predicate.field.check(f"predicate field f{k}", self.row_width)
            if predicate.compare not in COMPARES:
                raise DescriptorError(f"predicate {k} compare {predicate.compare!r} is not one of "
                                      f"{', '.join(COMPARES)}")
            low, high = (-(1 << 63), (1 << 63) - 1) if predicate.field.signed else (0, MASK64)
            kind = "signed" if predicate.field.signed else "unsigned"
            if not isinstance(predicate.constant, int) or not low <= predicate.constant <= high:
                raise DescriptorError(f"predicate {k} constant {predicate.constant} is outside the "
                                      f"{kind} 64-bit range of its field")
        if not isinstance(self.truth_table, int) or not 0 <= self.truth_table <= 0xFFFF:
            raise DescriptorError(f"truth table {self.truth_table} is not a 16-bit value")

    def _check_column(self, j, name):
        if j >= len(self.columns):
            raise DescriptorError(f"{name} uses column c{j}, which is not described")

    def _validate_stages(self):
        if len(self.stages) > MAX_STAGES:
            raise DescriptorError(f"{len(self.stages)} multiply stages, at most {MAX_STAGES}")
        for s, stage in enumerate(self.stages):
            if stage is None:
                continue
            name = f"stage {s}"
            code = source_code(stage.a_source)
            if code == s:
                self._check_column(s, name)
            elif s > 0 and code == 8 + s - 1:
                if self.stages[s - 1] is None:
                    raise DescriptorError(f"{name} takes p{s - 1}, but stage {s - 1} is disabled")
            else:
                allowed = f"c{s} or p{s - 1}" if s else "c0"
                raise DescriptorError(f"{name} takes {stage.a_source}, but its operand can only be {allowed} "
                                      f"(its own column or the product of the stage before it)")
            if stage.b_kind not in B_KINDS:
                raise DescriptorError(f"{name} factor kind {stage.b_kind!r} is not one of "
                                      f"{', '.join(B_KINDS)}")
            if not isinstance(stage.b_constant, int) or not FACTOR_MIN <= stage.b_constant <= FACTOR_MAX:
                raise DescriptorError(f"{name} constant {stage.b_constant} is outside the 18-bit signed "
                                      f"factor range {FACTOR_MIN} to {FACTOR_MAX}")
            if not isinstance(stage.b_column, int) or not 0 <= stage.b_column <= 5:
                raise DescriptorError(f"{name} factor column {stage.b_column} is above 5")
            if stage.b_kind == "const" and stage.b_column:
                raise DescriptorError(f"{name} has a constant factor but names column c{stage.b_column}")
            if stage.b_kind == "column" and stage.b_constant:
                raise DescriptorError(f"{name} has a column factor but a nonzero constant")
            if stage.b_kind != "const":
                self._check_column(stage.b_column, name)

    def _validate_slots(self):
        if len(self.slots) > MAX_SLOTS:
            raise DescriptorError(f"{len(self.slots)} slots, at most {MAX_SLOTS}")
        for t, slot in enumerate(self.slots):
            if slot.operator not in OPERATORS:
                raise DescriptorError(f"slot {t} operator {slot.operator!r} is not one of "
                                      f"{', '.join(OPERATORS)}")
            if slot.operator in ("NONE", "COUNT"):
                if slot.source is not None:
                    raise DescriptorError(f"slot {t} {slot.operator} takes no source")
                continue
            if slot.source is None:
                raise DescriptorError(f"slot {t} {slot.operator} needs a source")
            code = source_code(slot.source)
            if code == t:
                self._check_column(t, f"slot {t}")
            elif code == 8 + t:
                if t >= len(self.stages) or self.stages[t] is None:
                    raise DescriptorError(f"slot {t} takes p{t}, but stage {t} is disabled")
            else:
                raise DescriptorError(f"slot {t} takes {slot.source}, but a {slot.operator} slot can only "
                                      f"take c{t} or p{t} (its own column or its own stage's product)")

    # ENCODING
    def encode(self):
        self.validate()
        words = [0] * DESCRIPTOR_WORDS
        words[0] = self.row_width | (1 << 16 if self.key_mode == "direct" else 0)
        for k, (offset, size) in enumerate(self.key_fields):
            if size:
                words[1] |= offset << 8 * k
                words[2] |= size << 4 * k
        for bank, seed in enumerate(self.seeds):
            words[3 + 2 * bank] = seed & MASK32
            words[4 + 2 * bank] = seed >> 32

        for j, column in enumerate(self.columns):
            words[7 + j // 2] |= column.encode() << 16 * (j % 2)
        for k, predicate in enumerate(self.predicates):
            compare = COMPARES.index(predicate.compare)
            words[10 + k // 2] |= predicate.field.encode(compare) << 16 * (k % 2)
            constant = predicate.constant & MASK64
            words[12 + 2 * k] = constant & MASK32
            words[13 + 2 * k] = constant >> 32
        words[20] = self.truth_table

        for s, stage in enumerate(self.stages):
            if stage is None:
                continue
            words[21 + 2 * s] = (1 | source_code(stage.a_source) << 4
                                 | B_KINDS.index(stage.b_kind) << 8 | stage.b_column << 12)
            words[22 + 2 * s] = stage.b_constant & 0x3FFFF

        for t, slot in enumerate(self.slots):
            code = OPERATORS.index(slot.operator)
            source = source_code(slot.source) if slot.source is not None else 0
            words[33 + t // 3] |= (code | source << 4) << 10 * (t % 3)
        return words

    @staticmethod
    def decode(words):
        words = list(words)
        if len(words) != DESCRIPTOR_WORDS:
            raise DescriptorError(f"{len(words)} descriptor words, {DESCRIPTOR_WORDS} expected")
        for w, word in enumerate(words):
            if not isinstance(word, int) or not 0 <= word <= MASK32:
                raise DescriptorError(f"DESC[{w}] = {word} is not a 32-bit word")

        def unused(w, mask):
            if words[w] & mask:
                raise DescriptorError(f"DESC[{w}] has unused bits set (0x{words[w] & mask:08x})")

        unused(0, ~0x101FF & MASK32)
        unused(2, 0xFFFF0000)
        unused(20, 0xFFFF0000)
        for w in range(35, DESCRIPTOR_WORDS):
            unused(w, MASK32)

        key_fields = []
        for k in range(MAX_KEY_FIELDS):
            offset = words[1] >> 8 * k & 0xFF
            size = words[2] >> 4 * k & 0xF
            if size == 0 and offset:
                raise DescriptorError(f"key field {k} is unused (0 bytes) but has offset {offset}")
            key_fields.append((offset, size))
        while key_fields and key_fields[-1] == (0, 0):
            key_fields.pop()

        columns = [Field.decode(words[7 + j // 2] >> 16 * (j % 2) & 0xFFFF, f"column c{j}", False)[0]
                   for j in range(MAX_COLUMNS)]
        predicates = []
        for k in range(MAX_PREDICATES):
            half = words[10 + k // 2] >> 16 * (k % 2) & 0xFFFF
            predicate_field, compare = Field.decode(half, f"predicate field f{k}", True)
            if compare >= len(COMPARES):
                raise DescriptorError(f"predicate {k} compare code {compare} is refused (codes 0 to 5)")
            constant = words[12 + 2 * k] | words[13 + 2 * k] << 32
            if predicate_field.signed:
                constant = signed_bits(constant, 64)
            predicates.append(Predicate(predicate_field, COMPARES[compare], constant))

        stages = []
        for s in range(MAX_STAGES):
            control, constant = words[21 + 2 * s], words[22 + 2 * s]
            if not control & 1:
                if control or constant:
                    raise DescriptorError(f"stage {s} is disabled but its words are not zero")
                stages.append(None)
                continue
            unused(21 + 2 * s, ~0x73F1 & MASK32)
            unused(22 + 2 * s, ~0x3FFFF & MASK32)
            b_column = control >> 12 & 7
            if b_column > 5:
                raise DescriptorError(f"stage {s} factor column {b_column} is above 5")
            stages.append(Stage(source_name(control >> 4 & 0xF, f"stage {s}"), B_KINDS[control >> 8 & 3],
                                signed_bits(constant, 18), b_column))

        slots = []
        for t in range(MAX_SLOTS):
            bits = words[33 + t // 3] >> 10 * (t % 3) & 0x3FF
            if bits & 0x308:
                raise DescriptorError(f"slot {t} has unused bits set")
            code, source = bits & 7, bits >> 4 & 0xF
            if code >= len(OPERATORS):
                raise DescriptorError(f"slot {t} operator code {code} is refused (codes 0 to 4)")
            operator = OPERATORS[code]
            if operator in ("NONE", "COUNT"):
                if source:
                    raise DescriptorError(f"slot {t} {operator} has a nonzero source code")
                slots.append(Slot(operator, None))
            else:
                slots.append(Slot(operator, source_name(source, f"slot {t}")))
        unused(33, 0xC0000000)
        unused(34, 0xC0000000)

        # Trailing zero entries are dropped, except columns that a stage or slot names.
        named = {stage.b_column for stage in stages if stage and stage.b_kind != "const"}
        named |= {int(item.a_source[1]) for item in stages if item and item.a_source[0] == "c"}
        named |= {int(slot.source[1]) for slot in slots if slot.source and slot.source[0] == "c"}
        column_count = max([0] + [j + 1 for j in named] + [j + 1 for j in range(MAX_COLUMNS)
                                                    if words[7 + j // 2] >> 16 * (j % 2) & 0xFFFF])
        predicate_count = max([0] + [k + 1 for k in range(MAX_PREDICATES)
                                     if words[10 + k // 2] >> 16 * (k % 2) & 0xFFFF
                                     or words[12 + 2 * k] or words[13 + 2 * k]])
        stage_count = max([0] + [s + 1 for s, stage in enumerate(stages) if stage])
        slot_count = max([0] + [t + 1 for t, slot in enumerate(slots) if slot.operator != "NONE"])

        descriptor = Descriptor(
            row_width=words[0] & 0x1FF,
            key_fields=key_fields,
            key_mode=KEY_MODES[words[0] >> 16 & 1],
            seeds=(words[3] | words[4] << 32, words[5] | words[6] << 32),
            columns=columns[:column_count],
            predicates=predicates[:predicate_count],
            truth_table=words[20],
            stages=stages[:stage_count],
            slots=slots[:slot_count],
        )
        descriptor.validate()
        return descriptor


# QUERY COMPILER
ZERO_FIELD = Field(0, 1, False)


def describe_field(item):
    kind = "signed" if item.signed else "unsigned"
    return f"{kind} {item.width}-byte field at byte {item.offset}"


def describe_stage(s, content):
    operand, (b_kind, constant, column) = content
    a = f"column ({describe_field(operand[1])})" if operand[0] == "column" else f"p{s - 1}"
    if b_kind == "const":
        b = str(constant)
    else:
        b = {"column": "", "const+column": f"{constant} + ", "const-column": f"{constant} - "}[b_kind]
        b += f"column ({describe_field(column)})"
    return f"{a} * ({b})"


def compile_query(row_width, key_fields, columns, predicates=(), truth_table=0xFFFF, slots=(),
                  key_mode="hash", seeds=None):
    fields = [column for column, _ in columns]
    scales = [scale for _, scale in columns]
    slots = list(slots)
    if len(slots) > MAX_SLOTS:
        raise DescriptorError(f"{len(slots)} slots, at most {MAX_SLOTS}")

    def column_index(name, t):
        if isinstance(name, str) and len(name) == 2 and name[0] == "c" and name[1].isdigit():
            j = int(name[1])
            if j < len(fields):
                return j
        raise DescriptorError(f"slot {t} names column {name!r}, which is not described")

    def check_constant(value, t):
        if not isinstance(value, int) or not FACTOR_MIN <= value <= FACTOR_MAX:
            raise DescriptorError(f"slot {t} has the constant {value}, outside the 18-bit signed factor port "
                                  f"({FACTOR_MIN} to {FACTOR_MAX})")
        return value

    def check_column_scale(name, scale, t):
        j = column_index(name, t)
        if scale != scales[j]:
            raise DescriptorError(f"slot {t} has a factor on {name} with scale {scale}, "
                                  f"but the column has scale {scales[j]}")
        return fields[j]

    # A factor is (b_kind, constant, field or None, scale).
    def factor_parts(factor, t):
        kind = factor[0] if isinstance(factor, tuple) and factor else None
        if kind == "const" and len(factor) == 3:
            _, value, scale = factor
            return "const", check_constant(value, t), None, scale
        if kind == "col" and len(factor) == 3:
            _, name, scale = factor
            return "column", 0, check_column_scale(name, scale, t), scale
        if kind in ("const+col", "const-col") and len(factor) == 4:
            _, value, name, scale = factor
            b_kind = "const+column" if kind == "const+col" else "const-column"
            return b_kind, check_constant(value, t), check_column_scale(name, scale, t), scale
        raise DescriptorError(f"slot {t} factor {factor!r} is not const, col, const+col or const-col")

    def has_value(u):
        return isinstance(u, int) and 0 <= u < len(slots) and slots[u][0] not in ("NONE", "COUNT")

    # VALUES
    # A slot's value is a base column times a list of factors, before its own rescale.
    values = {}

    def value(t, visiting):
        if t in values:
            return values[t]
        expression = slots[t][1]
        own = []
        while isinstance(expression, tuple) and len(expression) == 3 and expression[0] == "mul":
            own.append(factor_parts(expression[2], t))
            expression = expression[1]
        own.reverse()

        if isinstance(expression, str):
            base = None
            column = column_index(expression, t)
            factors = []
            scale = scales[column]
        elif isinstance(expression, tuple) and len(expression) == 2 and expression[0] == "slot":
            base = expression[1]
            if not has_value(base):
                raise DescriptorError(f"slot {t} reuses slot {base}, which has no value")
            if base in visiting:
                raise DescriptorError(f"slot {t} reuses slot {base}, whose value depends on slot {t}")
            column, factors, scale, _, _ = value(base, visiting | {base})
            factors = list(factors)
        else:
            raise DescriptorError(f"slot {t} expression {expression!r} is not understood")

        scale += sum(item[3] for item in own)
        values[t] = (column, tuple(factors + own), scale, base, tuple(own))
        return values[t]

    def rescale(t):
        _, _, scale, _, _ = value(t, {t})
        exponent = slots[t][2] - scale
        if exponent < 0:
            raise DescriptorError(f"slot {t} has scale {slots[t][2]} but its value has scale {scale}, "
                                  f"a negative rescale exponent of {exponent}")
        steps = []
        while exponent > 0:
            step = min(exponent, DECADES_PER_STAGE)
            steps.append(("const", 10 ** step, None, 0))
            exponent -= step
        return steps

    # CHAINS
    column_claims = {}
    stage_claims = {}

    def claim_column(position, item, t):
        held = column_claims.get(position)
        if held and held[0] != item:
            raise DescriptorError(f"slot {t} needs column c{position} to hold the {describe_field(item)}, "
                                  f"but slot {held[1]} needs it to hold the {describe_field(held[0])}")
        column_claims.setdefault(position, (item, t))

    def claim_stage(s, content, t):
        held = stage_claims.get(s)
        if held and held[0] != content:
            raise DescriptorError(f"slot {t} needs stage {s} for {describe_stage(s, content)}, "
                                  f"but slot {held[1]} needs it for {describe_stage(s, held[0])}")
        stage_claims.setdefault(s, (content, t))

    compiled = []
    for t, slot in enumerate(slots):
        operator = slot[0]
        if operator not in OPERATORS:
            raise DescriptorError(f"slot {t} operator {operator!r} is not one of {', '.join(OPERATORS)}")
        if operator in ("NONE", "COUNT"):
            compiled.append(Slot(operator, None))
            continue
        column, factors, _, base, own = value(t, {t})
        steps = rescale(t)
        if not factors and not steps:
            claim_column(t, fields[column], t)
            compiled.append(Slot(operator, f"c{t}"))
            continue

        # A reused slot's stages are shared only when its product is exactly p[u] and the
        # stages this slot adds end at its own stage, so slots are never moved.
        added = list(own) + steps
        shared = (base is not None and base < t and values[base][1] and not rescale(base)
                  and base == t - len(added))
        if shared:
            chain = added
            first = base + 1
            operand = ("product",)
        else:
            chain = list(factors) + steps
            first = t - len(chain) + 1
            if first < 0:
                raise DescriptorError(f"slot {t} needs {len(chain)} multiply stages ending at stage {t}, "
                                      f"so its chain would start at stage {first}, below stage 0")
            operand = ("column", fields[column])
            claim_column(first, fields[column], t)

        for i, (b_kind, constant, item, _) in enumerate(chain):
            claim_stage(first + i, (operand if i == 0 else ("product",), (b_kind, constant, item)), t)
        compiled.append(Slot(operator, f"p{t}"))

    # FACTOR COLUMNS
    # A factor reads any column, so it takes a position that already holds its field, else the
    # lowest free one.
    stages = [None] * (max(stage_claims) + 1 if stage_claims else 0)
    for s in sorted(stage_claims):
        (operand, (b_kind, constant, item)), t = stage_claims[s]
        b_column = 0
        if item is not None:
            held = [p for p in sorted(column_claims) if column_claims[p][0] == item]
            free = [p for p in range(MAX_COLUMNS) if p not in column_claims]
            if held:
                b_column = held[0]
            elif free:
                b_column = free[0]
                column_claims[b_column] = (item, t)
            else:
                raise DescriptorError(f"slot {t} needs a seventh column for the factor of stage {s} "
                                      f"({describe_field(item)}), and only six exist")
        a_source = f"c{s}" if operand[0] == "column" else f"p{s - 1}"
        stages[s] = Stage(a_source, b_kind, constant, b_column)

    width = max(column_claims) + 1 if column_claims else 0
    layout = [column_claims[p][0] if p in column_claims else ZERO_FIELD for p in range(width)]

    descriptor = Descriptor(row_width=row_width, key_fields=key_fields, key_mode=key_mode,
                            seeds=DEFAULT_SEEDS if seeds is None else seeds, columns=layout,
                            predicates=list(predicates), truth_table=truth_table, stages=stages,
                            slots=compiled)
    descriptor.validate()
    return descriptor


def query1_descriptor(key_mode="hash", seeds=None):
    from . import workload
    layout = workload.QUERY1_LAYOUT
    quantity = (Field(layout["quantity"], 4, True), 2)
    price = (Field(layout["extendedprice"], 8, True), 2)
    discount = (Field(layout["discount"], 2, False), 2)
    tax = (Field(layout["tax"], 2, False), 2)
    shipdate = Predicate(Field(layout["shipdate"], 4, True), "LE", workload.QUERY1_SHIPDATE_LIMIT)

    # Comparisons 1 to 3 are undescribed, so every index with bit 0 set passes.
    return compile_query(
        row_width=workload.QUERY1_ROW_WIDTH,
        key_fields=[(layout["returnflag"], 1), (layout["linestatus"], 1)],
        columns=[quantity, price, discount, tax],
        predicates=[shipdate],
        truth_table=0xAAAA,
        slots=[
            ("SUM", "c0", 2),
            ("SUM", "c1", 2),
            ("SUM", ("mul", "c1", ("const-col", 100, "c2", 2)), 4),
            ("SUM", ("mul", ("slot", 2), ("const+col", 100, "c3", 2)), 6),
            ("SUM", "c2", 2),
            ("COUNT", None, 0),
        ],
        key_mode=key_mode,
        seeds=seeds,
    )
