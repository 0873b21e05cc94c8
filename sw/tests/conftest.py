import sys
from pathlib import Path

SOFTWARE = Path(__file__).resolve().parents[1]
REPOSITORY = SOFTWARE.parent
CASES = REPOSITORY / "tests" / "cases"

if str(SOFTWARE) not in sys.path:
    sys.path.insert(0, str(SOFTWARE))

MASK64 = (1 << 64) - 1
VALUE_MIN = -(1 << 71)
VALUE_MAX = (1 << 71) - 1
FACTOR_MIN = -(1 << 17)
FACTOR_MAX = (1 << 17) - 1

OPERATOR_CODES = {"NONE": 0, "SUM": 1, "COUNT": 2, "MIN": 3, "MAX": 4}
COMPARE_CODES = {"EQ": 0, "NE": 1, "LT": 2, "LE": 3, "GT": 4, "GE": 5}
REASON_CODES = {"EVICT": 0, "OVERFLOW": 1, "FLUSH": 2, "END": 3}
WIDTH_CODES = {1: 0, 2: 1, 4: 2, 8: 3}


# REFERENCE HASH
def mix64_reference(x):
    x &= MASK64
    x = (~x + (x << 21)) & MASK64
    x ^= x >> 24
    x = (x + (x << 3) + (x << 8)) & MASK64
    x ^= x >> 14
    x = (x + (x << 2) + (x << 4)) & MASK64
    x ^= x >> 28
    x = (x + (x << 31)) & MASK64
    return x


def seeded_index(key, seed):
    return mix64_reference(key ^ seed) & 0x1FF


# BYTE FUNCTIONS
def little(value, size):
    return (value & ((1 << (8 * size)) - 1)).to_bytes(size, "little")


def put(row, offset, value, size):
    row[offset:offset + size] = little(value, size)
    return row


def record_bytes(key, values, flags, link, reason, scan_id, sequence):
    image = bytearray(80)
    image[0:8] = little(key, 8)
    for t, value in enumerate(values):
        image[8 + 9 * t:17 + 9 * t] = little(value, 9)
    image[62] = sum(1 << t for t, flag in enumerate(flags) if flag)
    image[63] = (link & 3) | (REASON_CODES[reason] << 4)
    image[64:66] = little(scan_id, 2)
    image[68:72] = little(sequence, 4)
    return bytes(image)


def words_to_bytes(words):
    return b"".join(little(word, 4) for word in words)


# RESULT FUNCTIONS
def slot_pairs(results):
    return {key: [(slot.value, bool(slot.flag)) for slot in slots] for key, slots in results.items()}


# REFERENCE LANE
class ReferenceLane:
    def __init__(self, operators, direct=False, seeds=(0, 0)):
        self.operators = list(operators) + ["NONE"] * (6 - len(operators))
        self.direct = direct
        self.seeds = seeds
        self.clear()

    def clear(self):
        self.table = {}
        self.replace_bank = 0

    def candidates(self, key):
        if self.direct:
            return [(key & 1, (key >> 1) & 0x1FF)]
        return [(0, seeded_index(key, self.seeds[0])), (1, seeded_index(key, self.seeds[1]))]

    def fresh(self, key, contributions):
        values = []
        for operator, (value, marked) in zip(self.operators, contributions):
            if operator == "COUNT":
                values.append(1)
            elif operator == "NONE":
                values.append(0)
            else:
                values.append(0 if marked else value)
        flags = [bool(marked) for _, marked in contributions]
        return [key, values, flags]

    def update(self, key, contributions):
        written = []
        places = self.candidates(key)

        for place in places:
            entry = self.table.get(place)
            if entry is not None and entry[0] == key:
                values = []
                leaves = False
                for t, operator in enumerate(self.operators):
                    value, marked = contributions[t]
                    value = 0 if marked else value
                    old = entry[1][t]
                    if operator == "SUM":
                        new = old + value
                    elif operator == "COUNT":
                        new = old + 1
                    elif operator == "MIN":
                        new = min(old, value)
                    elif operator == "MAX":
                        new = max(old, value)
                    else:
                        new = 0
                    if operator in ("SUM", "COUNT") and not VALUE_MIN <= new <= VALUE_MAX:
                        leaves = True
                    values.append(new)
                if leaves:
                    written.append((entry[0], list(entry[1]), list(entry[2]), "OVERFLOW"))
                    self.table[place] = self.fresh(key, contributions)
                else:
                    entry[1] = values
                    entry[2] = [old or bool(marked) for old, (_, marked) in zip(entry[2], contributions)]
                return written

        for place in places:
            if place not in self.table:
                self.table[place] = self.fresh(key, contributions)
                return written

        if self.direct:
            place = places[0]
        else:
            place = places[self.replace_bank]
            self.replace_bank ^= 1
        victim = self.table[place]
        written.append((victim[0], list(victim[1]), list(victim[2]), "EVICT"))
        self.table[place] = self.fresh(key, contributions)
        return written

    def flush(self):
        return [(entry[0], list(entry[1]), list(entry[2]), "FLUSH") for entry in self.table.values()]


def record_tuple(record):
    return (record.key, list(record.values), [bool(flag) for flag in record.flags], record.reason)


# REFERENCE ROW EVALUATION FROM DESCRIPTOR WORDS
def half_field(half):
    return half & 0xFF, (1, 2, 4, 8)[(half >> 8) & 3], bool(half >> 10 & 1), (half >> 12) & 7


def read_field(row, offset, width, signed):
    value = int.from_bytes(row[offset:offset + width], "little")
    if signed and value >> (8 * width - 1):
        value -= 1 << (8 * width)
    return value


class WordsEvaluator:
    def __init__(self, words):
        self.words = list(words)
        self.row_width = words[0] & 0x1FF
        self.direct = bool(words[0] >> 16 & 1)

    def half(self, base, n):
        return (self.words[base + n // 2] >> (16 * (n % 2))) & 0xFFFF

    def column(self, row, j):
        offset, width, signed, _ = half_field(self.half(7, j))
        return read_field(row, offset, width, signed)

    def key(self, row):
        key = 0
        shift = 0
        for k in range(4):
            offset = (self.words[1] >> (8 * k)) & 0xFF
            size = (self.words[2] >> (4 * k)) & 0xF
            key |= int.from_bytes(row[offset:offset + size], "little") << shift
            shift += 8 * size
        return key

    def passes(self, row):
        index = 0
        for k in range(4):
            offset, width, signed, compare = half_field(self.half(10, k))
            value = read_field(row, offset, width, signed)
            constant = self.words[12 + 2 * k] | self.words[13 + 2 * k] << 32
            if signed and constant >> 63:
                constant -= 1 << 64
            holds = (value == constant, value != constant, value < constant, value <= constant,
                     value > constant, value >= constant)[compare]
            if holds:
                index |= 1 << k
        return bool(self.words[20] >> index & 1)

    def contributions(self, row):
        formed = [None] * 6
        for s in range(6):
            word = self.words[21 + 2 * s]
            if not word & 1:
                continue
            source, kind, column = (word >> 4) & 0xF, (word >> 8) & 3, (word >> 12) & 7
            constant = self.words[22 + 2 * s] & 0x3FFFF
            if constant & 0x20000:
                constant -= 0x40000
            a, marked = (self.column(row, source), False) if source < 6 else formed[source - 8]
            b = constant
            if kind:
                value = self.column(row, column)
                b = (value, constant + value, constant - value)[kind - 1]
            product = a * b
            if marked or not FACTOR_MIN <= b <= FACTOR_MAX or not VALUE_MIN <= product <= VALUE_MAX:
                formed[s] = (0, True)
            else:
                formed[s] = (product, False)

        result = []
        for t in range(6):
            field = (self.words[33 + t // 3] >> (10 * (t % 3))) & 0x3FF
            operator, source = field & 7, (field >> 4) & 0xF
            if operator == 0:
                result.append((0, False))
            elif operator == 2:
                result.append((1, False))
            elif source < 6:
                result.append((self.column(row, source), False))
            else:
                result.append(formed[source - 8])
        return result

    def operators(self):
        names = ("NONE", "SUM", "COUNT", "MIN", "MAX")
        return [names[(self.words[33 + t // 3] >> (10 * (t % 3))) & 7] for t in range(6)]


def exact_totals(words, rows):
    evaluator = WordsEvaluator(words)
    operators = evaluator.operators()
    totals = {}
    for row in rows:
        if not evaluator.passes(row):
            continue
        key = evaluator.key(row)
        pairs = evaluator.contributions(row)
        if key not in totals:
            totals[key] = [[0 if op == "NONE" else value for op, (value, _) in zip(operators, pairs)],
                           [marked for _, marked in pairs]]
            continue
        values, flags = totals[key]
        for t, op in enumerate(operators):
            value, marked = pairs[t]
            if op in ("SUM", "COUNT"):
                values[t] += value
            elif op == "MIN":
                values[t] = min(values[t], value)
            elif op == "MAX":
                values[t] = max(values[t], value)
            flags[t] = flags[t] or marked
    return {key: [(value, flag or (op in ("SUM", "COUNT") and not VALUE_MIN <= value <= VALUE_MAX))
                  for op, value, flag in zip(operators, values, flags)]
            for key, (values, flags) in totals.items()}


# FIELD ALIGNMENT FROM DESCRIPTOR WORDS
def field_alignment(width):
    return min(width, 4)


def alignment_faults(words):
    faults = []
    for prefix, base, count in (("c", 7, 6), ("f", 10, 4)):
        for n in range(count):
            offset, width, _, _ = half_field(words[base + n // 2] >> (16 * (n % 2)) & 0xFFFF)
            if offset % field_alignment(width):
                faults.append(f"{prefix}{n} is {width} bytes wide at byte {offset}")
    return faults


# CHAIN RULES FROM DESCRIPTOR WORDS
def chain_faults(words):
    faults = []
    enabled = [bool(words[21 + 2 * s] & 1) for s in range(6)]
    for s in range(6):
        if not enabled[s]:
            continue
        word = words[21 + 2 * s]
        source, column = word >> 4 & 0xF, word >> 12 & 7
        if source == 8 + s - 1 and s > 0:
            if not enabled[s - 1]:
                faults.append(f"stage {s} takes p{s - 1} while stage {s - 1} is disabled")
        elif source != s:
            faults.append(f"stage {s} has a_source {source}")
        if column > 5:
            faults.append(f"stage {s} has b_column {column}")

    for t in range(6):
        field = words[33 + t // 3] >> (10 * (t % 3)) & 0x3FF
        operator, source = field & 7, field >> 4 & 0xF
        if operator > 4:
            faults.append(f"slot {t} has operator code {operator}")
        if operator not in (1, 3, 4):
            continue
        if source == 8 + t:
            if not enabled[t]:
                faults.append(f"slot {t} takes p{t} while stage {t} is disabled")
        elif source != t:
            faults.append(f"slot {t} has source {source}")
    return faults
