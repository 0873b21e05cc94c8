import argparse
import json
import math
import random
import sys
from datetime import date, timedelta
from pathlib import Path

from .descriptor import ZERO_FIELD, Descriptor, DescriptorError, Field, Slot, Stage, query1_descriptor
from .frames import PAYLOAD_BYTES
from .merge import merge, reference
from .model import Lane, contributions, extract_key, mix64, row_passes

GENERATOR = "python3 -m chilkoot.workload --out tests/cases"
LINKS = 4
EPOCH = date(1970, 1, 1)


def days(day):
    return (day - EPOCH).days


# QUERY 1 ROW LAYOUT
QUERY1_ROW_WIDTH = 48
QUERY1_LAYOUT = {
    "orderkey": 0,        # u64
    "partkey": 8,         # u32
    "suppkey": 12,        # u32
    "quantity": 16,       # i32, scale 2
    "extendedprice": 20,  # i64, scale 2
    "discount": 28,       # u16, scale 2
    "tax": 30,            # u16, scale 2
    "shipdate": 32,       # i32, days from 1970-01-01
    "returnflag": 36,     # u8
    "linestatus": 37,     # u8
    "linenumber": 38,     # u8
    "shipmode": 39,       # u8
    "commitdate": 40,     # i32
    "receiptdate": 44,    # i32
}
QUERY1_SHIPDATE_LIMIT = days(date(1998, 12, 1) - timedelta(days=90))
QUERY1_CURRENT = date(1995, 6, 17)
QUERY1_SLOTS = ["sum_qty", "sum_base_price", "sum_disc_price", "sum_charge", "sum_disc", "count_order"]
QUERY1_SCALES = [2, 2, 4, 6, 2, 0]


class RowWriter:
    def __init__(self, width):
        self.row = bytearray(width)

    def put(self, offset, size, value, signed=False):
        self.row[offset:offset + size] = value.to_bytes(size, "little", signed=signed)
        return self

    def bytes(self):
        return bytes(self.row)


def query1_rows(rng, count):
    layout = QUERY1_LAYOUT
    first = date(1992, 1, 1)
    span = (date(1998, 8, 2) - first).days
    rows = []
    orderkey = rng.randrange(1, 1 << 20)
    while len(rows) < count:
        orderkey += rng.randrange(1, 40)
        orderdate = first + timedelta(days=rng.randrange(span + 1))
        for linenumber in range(1, rng.randrange(2, 8)):
            partkey = rng.randrange(1, 200001)
            quantity = rng.randrange(1, 51)
            retail = 90000 + (partkey // 10) % 20001 + 100 * (partkey % 1000)
            shipdate = orderdate + timedelta(days=rng.randrange(1, 122))
            commitdate = orderdate + timedelta(days=rng.randrange(30, 91))
            receiptdate = shipdate + timedelta(days=rng.randrange(1, 31))
            returnflag = rng.choice(b"RA") if receiptdate <= QUERY1_CURRENT else ord("N")
            linestatus = ord("O") if shipdate > QUERY1_CURRENT else ord("F")
            row = RowWriter(QUERY1_ROW_WIDTH)
            row.put(layout["orderkey"], 8, orderkey)
            row.put(layout["partkey"], 4, partkey)
            row.put(layout["suppkey"], 4, rng.randrange(1, 10001))
            row.put(layout["quantity"], 4, quantity * 100, True)
            row.put(layout["extendedprice"], 8, quantity * retail, True)
            row.put(layout["discount"], 2, rng.randrange(0, 11))
            row.put(layout["tax"], 2, rng.randrange(0, 9))
            row.put(layout["shipdate"], 4, days(shipdate), True)
            row.put(layout["returnflag"], 1, returnflag)
            row.put(layout["linestatus"], 1, linestatus)
            row.put(layout["linenumber"], 1, linenumber)
            row.put(layout["shipmode"], 1, rng.randrange(7))
            row.put(layout["commitdate"], 4, days(commitdate), True)
            row.put(layout["receiptdate"], 4, days(receiptdate), True)
            rows.append(row.bytes())
    return rows[:count]


# PAGES AND CASE FILES
def paginate(rows, row_width, empty_end=False):
    per_page = PAYLOAD_BYTES // row_width
    groups = [rows[i:i + per_page] for i in range(0, len(rows), per_page)]
    if empty_end or not groups:
        groups.append([])
    return [{"sequence": n, "end_of_scan": n == len(groups) - 1, "rows": [row.hex() for row in group]}
            for n, group in enumerate(groups)]


def lane_counts(desc, rows_by_link, scan_id):
    records = []
    counts = []
    sequence = 0
    for link, rows in enumerate(rows_by_link):
        lane = Lane(desc, link, scan_id, sequence)
        for row in rows:
            if row_passes(desc, row):
                records += lane.update(extract_key(desc, row), contributions(desc, row))
        records += lane.flush()
        sequence = lane.sequence
        counts.append({"link": link, "rows": len(rows), "updates": lane.updates,
                       "EVICT": lane.counts["EVICT"], "OVERFLOW": lane.counts["OVERFLOW"],
                       "FLUSH": lane.counts["FLUSH"]})
    return records, counts


def build_case(name, description, desc, rows_by_link, scan_id, empty_end=False, expect_no_eviction=False,
               extra=None):
    rows_by_link = list(rows_by_link) + [[]] * (LINKS - len(rows_by_link))
    words = desc.encode()
    if Descriptor.decode(words).encode() != words:
        raise DescriptorError(f"{name}: descriptor does not survive decode and encode")

    expected = reference(desc, rows_by_link)
    records, counts = lane_counts(desc, rows_by_link, scan_id)
    if merge(records, desc) != expected:
        raise AssertionError(f"{name}: merged lane records differ from the direct reference")
    if expect_no_eviction and any(item["EVICT"] or item["OVERFLOW"] for item in counts):
        raise AssertionError(f"{name}: the lane evicted, but this case promises no eviction: {counts}")

    case = {
        "name": name,
        "generator": GENERATOR,
        "description": description,
        "scan_id": scan_id,
        "row_width": desc.row_width,
        "key_mode": desc.key_mode,
        "seeds": [f"0x{seed:016x}" for seed in desc.seeds],
        "operators": desc.operators,
        "descriptor": words,
    }
    case.update(extra or {})
    case["links"] = [{"link": link, "row_count": len(rows), "pages": paginate(rows, desc.row_width, empty_end)}
                     for link, rows in enumerate(rows_by_link)]
    case["lane"] = counts
    case["expected"] = [{"key": f"0x{key:016x}", "values": [str(slot.value) for slot in slots],
                         "flags": [slot.flag for slot in slots]}
                        for key, slots in sorted(expected.items())]
    return case


def _format(value, indent):
    # Lists of scalars, pages and result groups take one line each, which keeps large cases small.
    if isinstance(value, dict) and "rows" not in value and "values" not in value and "EVICT" not in value:
        inner = " " * (indent + 1)
        items = [f"{inner}{json.dumps(key)}: {_format(item, indent + 1)}" for key, item in value.items()]
        return "{\n" + ",\n".join(items) + "\n" + " " * indent + "}"
    if isinstance(value, list) and any(isinstance(item, (dict, list)) for item in value):
        inner = " " * (indent + 1)
        return "[\n" + ",\n".join(inner + _format(item, indent + 1) for item in value) + "\n" + " " * indent + "]"
    return json.dumps(value)


def dump_case(case):
    return _format(case, 0) + "\n"


# QUERY 1
def query1_cases():
    cases = []
    for key_mode, scan_id in (("hash", 0x0101), ("direct", 0x0102)):
        rng = random.Random(0x51 + scan_id)
        rows = [query1_rows(rng, 250) for _ in range(LINKS)]
        description = (
            "Query 1-shaped scan of 48-byte lineitem rows, 250 rows a link in pages of 85. Key is "
            "returnflag (byte 36) and linestatus (byte 37). Predicate shipdate <= 1998-09-02 "
            f"(day {QUERY1_SHIPDATE_LIMIT} from 1970-01-01) on comparison 0, truth table 0xAAAA. "
            "Slots: sum_qty (scale 2), sum_base_price (2), sum_disc_price = price*(100-discount) "
            "(4), sum_charge = that product *(100+tax) (6), sum_disc (2), count_order. The two "
            "products are p2 and p3 in stages 2 and 3, with the price described again in c2 for "
            f"stage 2. Key mode {key_mode}.")
        cases.append(("query1", f"query1_{key_mode}", build_case(
            f"query1_{key_mode}", description, query1_descriptor(key_mode=key_mode), rows, scan_id,
            expect_no_eviction=True, extra={"slot_names": QUERY1_SLOTS, "slot_scales": QUERY1_SCALES})))
    return cases


# SIMPLE GROUPED ROWS
def keyed_descriptor():
    value = Field(8, 8, True)
    return Descriptor(row_width=16, key_fields=[(0, 8)], columns=[value, ZERO_FIELD, value, value],
                      slots=[Slot("SUM", "c0"), Slot("COUNT"), Slot("MIN", "c2"), Slot("MAX", "c3")])


def keyed_rows(rng, keys, per_key):
    rows = [RowWriter(16).put(0, 8, key).put(8, 8, rng.randrange(-10 ** 9, 10 ** 9 + 1), True).bytes()
            for key in keys for _ in range(per_key)]
    rng.shuffle(rows)
    return rows


def hot_group_cases():
    key = 0x0000004200000007
    desc = keyed_descriptor()
    rng = random.Random(0x407)
    rows = [keyed_rows(rng, [key], 768) for _ in range(LINKS)]
    description = (
        f"Single hot group 0x{key:016x} on every link, 768 rows of 16 bytes a link (3 pages). "
        "Key is bytes 0 to 7, value a signed 8-byte column at byte 8 in [-1e9, 1e9]. Slots SUM, "
        "COUNT, MIN, MAX. Every update hits the group the update before it wrote.")
    return [("hot_group", "hot_group", build_case("hot_group", description, desc, rows, 0x0201,
                                                  expect_no_eviction=True))]


def colliding_keys(seeds, count, both_banks, first):
    groups = {}
    spare = {}
    key = first
    while True:
        key += 1
        index0 = mix64(key ^ seeds[0]) & 0x1FF
        index1 = mix64(key ^ seeds[1]) & 0x1FF
        if both_banks:
            group = groups.setdefault((index0, index1), [])
        else:
            group = groups.setdefault(index0, [])
            used = spare.setdefault(index0, set())
            if index1 in used:
                continue
            used.add(index1)
        group.append(key)
        if len(group) == count:
            return (index0, index1) if both_banks else index0, group


def bank_collide_cases():
    cases = []
    desc = keyed_descriptor()
    index, keys = colliding_keys(desc.seeds, 32, False, 1_000_000)
    rng = random.Random(0xB0)
    rows = [keyed_rows(rng, keys, 16) for _ in range(LINKS)]
    description = (
        f"32 keys that share bank 0 index {index} under the seeds {desc.seeds[0]:#018x} and "
        f"{desc.seeds[1]:#018x}, found by searching mix64 from key 1,000,001 upward and keeping "
        "keys with distinct bank 1 indices. 16 rows a key on every link (2 pages of 16-byte rows). "
        "One key holds the bank 0 entry and the rest live in bank 1, so the lane never evicts.")
    cases.append(("bank_collide", "bank0", build_case("bank0", description, desc, rows, 0x0301,
                                                      expect_no_eviction=True)))

    (index0, index1), keys = colliding_keys(desc.seeds, 6, True, 1_000_000)
    rng = random.Random(0xB1)
    rows = [keyed_rows(rng, keys, 80) for _ in range(LINKS)]
    description = (
        f"6 keys that share bank 0 index {index0} and bank 1 index {index1} under the seeds "
        f"{desc.seeds[0]:#018x} and {desc.seeds[1]:#018x}, found by searching mix64 from key "
        "1,000,001 upward. 80 rows a key on every link (2 pages of 16-byte rows). Only two of the "
        "keys fit, so most updates evict; the merged results are still exact.")
    cases.append(("bank_collide", "both_banks", build_case("both_banks", description, desc, rows, 0x0302)))
    return cases


def dr5_cases():
    amount = Field(4, 4, True)
    desc = Descriptor(
        row_width=16, key_fields=[(2, 1), (9, 1)],
        columns=[amount, ZERO_FIELD, Field(8, 1, False), amount, amount],
        slots=[Slot("SUM", "c0"), Slot("COUNT"), Slot("SUM", "c2"), Slot("MIN", "c3"), Slot("MAX", "c4")])
    rng = random.Random(0xD5)
    per_link = []
    for _ in range(LINKS):
        rows = []
        for store in range(16):
            for product in range(4):
                for _ in range(8):
                    row = RowWriter(16)
                    row.put(0, 2, rng.randrange(1 << 16))
                    row.put(2, 1, store)
                    row.put(3, 1, rng.randrange(4))
                    row.put(4, 4, rng.randrange(-50000, 500000), True)
                    row.put(8, 1, rng.randrange(1, 13))
                    row.put(9, 1, product)
                    row.put(10, 2, rng.randrange(9000, 11000))
                    row.put(12, 4, rng.randrange(1, 1 << 24))
                    rows.append(row.bytes())
        rng.shuffle(rows)
        per_link.append(rows)
    description = (
        "Structured keys: store 0 to 15 in byte 2 and product 0 to 3 in byte 9, 64 groups, key = "
        "store | product << 8. 8 rows a group on every link (2 pages of 16-byte rows). Amount is "
        "a signed 4-byte column at byte 4, quantity an unsigned byte at byte 8. Under the seeds "
        f"{desc.seeds[0]:#018x} and {desc.seeds[1]:#018x} every group stays resident.")
    return [("dr5_structured", "dr5_structured", build_case("dr5_structured", description, desc, per_link,
                                                            0x0501, expect_no_eviction=True))]


def dense_descriptor():
    value = Field(4, 4, True)
    return Descriptor(row_width=8, key_fields=[(0, 2)], key_mode="direct",
                      columns=[value, ZERO_FIELD, Field(2, 2, False), value, value],
                      slots=[Slot("SUM", "c0"), Slot("COUNT"), Slot("SUM", "c2"), Slot("MIN", "c3"),
                             Slot("MAX", "c4")])


def dense_rows(rng, per_key):
    rows = []
    for key in range(1024):
        for _ in range(per_key):
            row = RowWriter(8).put(0, 2, key).put(2, 2, rng.randrange(1, 100))
            rows.append(row.put(4, 4, rng.randrange(-10 ** 6, 10 ** 7), True).bytes())
    rng.shuffle(rows)
    return rows


def dense_cases():
    rng = random.Random(0xDE)
    rows = [dense_rows(rng, 2) for _ in range(LINKS)]
    description = (
        "Direct index mode with the 1,024 dense keys 0 to 1023 (2-byte key at byte 0), 2 rows a "
        "key on every link in 8-byte rows (4 full pages and an empty end-of-scan page). Each key "
        "owns its entry (bank key[0], index key[9:1]), so the lane never evicts.")
    return [("dense_direct", "dense_direct", build_case("dense_direct", description, dense_descriptor(), rows,
                                                        0x0601, empty_end=True, expect_no_eviction=True))]


# DR-1 AND DR-11
def dr1_descriptor():
    value = Field(8, 8, True)
    return Descriptor(row_width=16, key_fields=[(0, 4)],
                      columns=[value, Field(4, 4, True), value],
                      stages=[Stage("c0", "column", 0, 1)],
                      slots=[Slot("SUM", "p0"), Slot("COUNT"), Slot("SUM", "c2")])


def dr1_row(key, value, factor):
    return RowWriter(16).put(0, 4, key).put(4, 4, factor, True).put(8, 8, value, True).bytes()


def dr1_cases():
    desc = dr1_descriptor()
    key = 0x1D1
    cases = []
    layout = ("16-byte rows: key u32 at byte 0, factor i32 at byte 4, value i64 at byte 8. Slot 0 "
              "sums p0 = value * factor, slot 1 counts, slot 2 sums the raw value.")

    rows = [[dr1_row(key, 1 << 62, 256)] * 3]
    cases.append(("dr1", "three_rows", build_case("three_rows", (
        "Three rows of 2^70 (2^62 * 256) into one group on link 0. The lane writes two OVERFLOW "
        "partials and one FLUSH partial, each exact and unflagged; the merged 3 * 2^70 lies outside "
        "the 72-bit range, so the merged flag of slot 0 is set. " + layout), desc, rows, 0x0701)))

    rows = [[dr1_row(key, 1 << 60, 1)] * 4096]
    cases.append(("dr1", "rows_4096", build_case("rows_4096", (
        "4,096 rows of 2^60 into one group on link 0 (16 pages). The merged total is 2^72 and the "
        "merged flag of slot 0 is set. " + layout), desc, rows, 0x0702)))

    rows = [[dr1_row(key, 1 << 60, 1)] * 1024 for _ in range(LINKS)]
    cases.append(("dr1", "rows_4096_spread", build_case("rows_4096_spread", (
        "4,096 rows of 2^60 into one group, 1,024 on each link. No lane overflows (each link "
        "reaches 2^70), and only the host merge sees the total 2^72 and sets the flag. " + layout),
        desc, rows, 0x0703)))

    # 2^71-1 has no factor inside the 18-bit port, so the first partial is built from two rows.
    big = (1 << 70) - 1
    factor = 3 * 11 * 31 * 43
    forward = [dr1_row(key, 1 << 62, 256), dr1_row(key, big // factor, factor),
               dr1_row(key, 1, 1), dr1_row(key, -2, 1)]
    if big % factor:
        raise AssertionError("2^70 - 1 split is wrong")
    order = ("The group's partial reaches exactly 2^71 - 1 from the rows 2^70 (2^62 * 256) and "
             f"2^70 - 1 ({big // factor} * {factor}), because 2^71 - 1 has no factor inside the 18-bit "
             "port. ")
    cases.append(("dr1", "order_forward", build_case("order_forward", (
        "Order pair, forward: +2^70, +(2^70 - 1), +1, -2 on link 0. " + order + "The +1 overflows, "
        "so the lane writes 2^71 - 1 as an OVERFLOW partial and restarts at 1. The merged result "
        "2^71 - 2 is unflagged and equals order_reverse. " + layout), desc, [forward], 0x0704)))
    cases.append(("dr1", "order_reverse", build_case("order_reverse", (
        "Order pair, reverse: -2, +1, +(2^70 - 1), +2^70 on link 0. " + order + "No overflow "
        "occurs. The merged result 2^71 - 2 is unflagged and equals order_forward. " + layout),
        desc, [forward[::-1]], 0x0705)))
    return cases


def dr11_cases():
    # MIN and MAX form their own copy of p0 in stages 2 and 3.
    value = Field(8, 8, True)
    desc = Descriptor(row_width=16, key_fields=[(0, 4)],
                      columns=[value, Field(4, 4, False), value, value, ZERO_FIELD, value],
                      stages=[Stage("c0", "const+column", 100_000, 1), Stage("p0", "const", 10),
                              Stage("c2", "const+column", 100_000, 1), Stage("c3", "const+column", 100_000, 1)],
                      slots=[Slot("SUM", "p0"), Slot("SUM", "p1"), Slot("MIN", "p2"), Slot("MAX", "p3"),
                             Slot("COUNT"), Slot("SUM", "c5")])
    rng = random.Random(0xB11)

    def row(key, value, rate):
        return RowWriter(16).put(0, 4, key).put(4, 4, rate).put(8, 8, value, True).bytes()

    per_link = []
    for link in range(LINKS):
        rows = [row(key, rng.randrange(1, 10 ** 6), rng.randrange(0, 30_000))
                for key in (0xA, 0xB, 0xC, 0xD, 0xE) for _ in range(8)]
        per_link.append(rows)
    per_link[1].append(row(0xB, 7, 50_000))
    per_link[2].append(row(0xC, 5, 31_072))
    per_link[2].append(row(0xD, 1 << 62, 20_000))
    per_link[3].append(row(0xE, 3_900_000_000_000_000, 20_000))
    for rows in per_link:
        rng.shuffle(rows)
    description = (
        "Factor checks. p0 = value * (100,000 + rate) with value an i64 at byte 8 and rate a u32 "
        "at byte 4; p1 = p0 * 10. Slots: SUM p0, SUM p1, MIN and MAX of the same product (formed "
        "again as p2 and p3), COUNT, SUM value. Groups "
        "0xA to 0xE get 8 ordinary rows a link (rate below 30,000). Group 0xB gets one row with "
        "rate 50,000, so the factor 150,000 leaves the 18-bit port: p0 and p1 are marked and count "
        "as zero. Group 0xC gets rate 31,072 (factor 131,072, one past the port). Group 0xD gets "
        "2^62 * 120,000, a product outside 72 bits. Group 0xE gets 3.9e15 * 120,000, which fits, "
        "but p1 = 10 times that does not, so only slot 1 is marked.")
    return [("dr11", "factor", build_case("factor", description, desc, per_link, 0x0B01))]


# ABORT BY A DOMAIN RESET
def domain_abort_descriptor():
    return Descriptor(row_width=16, key_fields=[(0, 3)], columns=[Field(4, 4, True), Field(8, 8, False)],
                      slots=[Slot("SUM", "c0"), Slot("MAX", "c1"), Slot("COUNT")])


def domain_abort_rows(rng, keys):
    return [RowWriter(16).put(0, 3, key).put(4, 4, rng.randrange(-10 ** 9, 10 ** 9 + 1), True)
            .put(8, 8, rng.randrange(1 << 64)).bytes() for key in keys]


def domain_abort_cases():
    desc = domain_abort_descriptor()
    layout = ("16-byte rows: key of 3 bytes at byte 0, c0 a signed 4-byte column at byte 4, c1 an "
              "unsigned 8-byte column at byte 8. Slots SUM c0, MAX c1, COUNT, truth table 0xFFFF, "
              "seeded hash.")
    rng = random.Random(0xF1A)
    rows = domain_abort_rows(rng, range(1000, 1512))
    cases = [("domain_abort", "distinct_keys", build_case("distinct_keys", (
        "512 rows on link 0 with the 512 keys 1,000 to 1,511 in ascending order, in two full pages "
        "and an empty end-of-scan page. Every key flushes, and the keys that collide evict, so "
        "records wait in the eviction path while the SDRAM is not ready. " + layout),
        desc, [rows], 0x006F, empty_end=True))]

    keys = [n % 3 for n in range(20)]
    rng.shuffle(keys)
    rows = domain_abort_rows(rng, keys)
    cases.append(("domain_abort", "three_keys", build_case("three_keys", (
        "20 rows on link 0 with the keys 0 to 2 in one end-of-scan page, so the lane writes three "
        "FLUSH records and an END record. None of its keys is a key of distinct_keys. " + layout),
        desc, [rows], 0x00DE, expect_no_eviction=True)))

    rows = [domain_abort_rows(rng, [rng.randrange(2000) for _ in range(800)]),
            domain_abort_rows(rng, [rng.randrange(300) for _ in range(800)])]
    cases.append(("domain_abort", "busy_links", build_case("busy_links", (
        "800 rows on each of links 0 and 1 in four pages, with random keys below 2,000 on link 0 and "
        "below 300 on link 1. While the SDRAM is not ready, link 0's evictions fill its eviction FIFO "
        "before its last page, and link 1's flush fills its own. " + layout), desc, rows, 0x003D)))

    keys = [60_000 + n % 50 for n in range(100)]
    rows = []
    for _ in range(2):
        rng.shuffle(keys)
        rows.append(domain_abort_rows(rng, keys))
    cases.append(("domain_abort", "fresh_keys", build_case("fresh_keys", (
        "100 rows on each of links 0 and 1 with the keys 60,000 to 60,049, two rows a key, in one "
        "end-of-scan page. No key is a key of busy_links. " + layout),
        desc, rows, 0x003E, expect_no_eviction=True)))
    return cases


# RATE SWEEP
def sweep_descriptor():
    value = Field(4, 4, True)
    return Descriptor(row_width=8, key_fields=[(0, 4)], columns=[ZERO_FIELD, value, value, value],
                      slots=[Slot("COUNT"), Slot("SUM", "c1"), Slot("MIN", "c2"), Slot("MAX", "c3")])


def sweep_keys(groups, seed):
    return random.Random(seed).sample(range(1, 1 << 32), groups)


def sweep_rows(keys, per_key, seed):
    rng = random.Random(seed)
    rows = [RowWriter(8).put(0, 4, key).put(4, 4, rng.randrange(-10 ** 6, 10 ** 6), True).bytes()
            for key in keys for _ in range(per_key)]
    rng.shuffle(rows)
    return rows


SWEEP_GROUPS = (400, 600, 800, 1000)
SWEEP_PER_KEY = 16


def hot_bound_descriptor():
    # A two-stage product can end no lower than slot 1, so SUM comes after COUNT, and MAX takes
    # the same product through a third stage of factor 1.
    return Descriptor(row_width=8, key_fields=[(4, 2)], columns=[Field(0, 4, False)],
                      stages=[Stage("c0", "const", 65536), Stage("p0", "const", 98304), Stage("p1", "const", 1)],
                      slots=[Slot("COUNT"), Slot("SUM", "p1"), Slot("MAX", "p2")])


HOT_MULTIPLIER = 65536 * 98304
HOT_ROWS = 8192


def hot_bound_rows(rows_per_partial, seed):
    # Every contribution lies in ((2^71-1)/(n+1), (2^71-1)/n], so exactly n rows fit one partial.
    limit = (1 << 71) - 1
    high = limit // rows_per_partial // HOT_MULTIPLIER
    low = limit // (rows_per_partial + 1) // HOT_MULTIPLIER + 1
    rng = random.Random(seed)
    return [RowWriter(8).put(0, 4, rng.randrange(low, high + 1)).put(4, 2, 0x0777).put(6, 2, rng.randrange(64)).bytes()
            for _ in range(HOT_ROWS)], low * HOT_MULTIPLIER, high * HOT_MULTIPLIER


def sweep_cases():
    cases = []
    desc = sweep_descriptor()
    for n, groups in enumerate(SWEEP_GROUPS):
        keys = sweep_keys(groups, 0x5E00 + groups)
        rows = [sweep_rows(keys, SWEEP_PER_KEY, 0x5E10 * (link + 1) + groups) for link in range(LINKS)]
        description = (
            f"Rate sweep: {groups} groups a lane under the seeded hash (seeds {desc.seeds[0]:#018x}, "
            f"{desc.seeds[1]:#018x}). The same {groups} random 32-bit keys on every link, "
            f"{SWEEP_PER_KEY} rows a key in a uniform random order per link, 8-byte rows (key u32 at "
            "byte 0, value i32 at byte 4). Slots COUNT, SUM, MIN, MAX. The lane field gives the "
            "model's eviction count for exactly this row order.")
        cases.append(("sweep", f"groups_{groups}", build_case(f"groups_{groups}", description, desc, rows,
                                                              0x0801 + n, extra={"groups": groups})))

    rng = random.Random(0x5E1024)
    rows = [dense_rows(rng, SWEEP_PER_KEY) for _ in range(LINKS)]
    description = (
        f"Rate sweep: 1,024 dense keys in direct index mode, {SWEEP_PER_KEY} rows a key in a uniform "
        "random order per link, 8-byte rows (key u16 at byte 0). Every key owns its entry, so the "
        "lane never evicts.")
    cases.append(("sweep", "dense_1024", build_case("dense_1024", description, dense_descriptor(), rows, 0x0810,
                                                    expect_no_eviction=True, extra={"groups": 1024})))

    desc = hot_bound_descriptor()
    bound = ((1 << 71) - 1) // 114
    for name, per_partial, scan_id in (("hot_below", 114, 0x0820), ("hot_above", 100, 0x0821)):
        rows = []
        for link in range(LINKS):
            link_rows, low, high = hot_bound_rows(per_partial, 0x407 + per_partial * 8 + link)
            rows.append(link_rows)
        side = ("Exactly 114 rows fill a partial, so these are the largest contributions that still meet "
                "the bound" if per_partial == 114 else
                "Exactly 100 rows fill a partial, so a lane at full rate demands 0.62 M overflow "
                "evictions a second, 14 % more than the 114-row bound allows")
        description = (
            f"Hot group 0x0777 on every link, {HOT_ROWS} rows a link in 8-byte rows (value u32 at byte 0, "
            "key u16 at byte 4). p0 = value * 65,536 and p1 = p0 * 98,304, so each contribution is the "
            f"value times 3 * 2^31. Contributions lie in [{low}, {high}], about 2^{math.log2(high):.2f}. "
            f"{side}. The bound is B = floor((2^71 - 1) / 114) = {bound} (2^{math.log2(bound):.2f}), "
            "114 rows being the fewest rows a partial that keep one lane's overflow evictions within "
            "its quarter of the spill rate. The merged SUM lies outside 72 bits, so its flag is set. "
            "Slots COUNT, SUM p1, MAX p2 (p2 = p1 * 1).")
        cases.append(("sweep", name, build_case(name, description, desc, rows, scan_id,
                                                extra={"rows_per_partial": per_partial,
                                                       "contribution_range": [str(low), str(high)]})))
    return cases


GENERATORS = {
    "query1": query1_cases,
    "hot_group": hot_group_cases,
    "bank_collide": bank_collide_cases,
    "dr5_structured": dr5_cases,
    "dense_direct": dense_cases,
    "dr1": dr1_cases,
    "dr11": dr11_cases,
    "sweep": sweep_cases,
    "domain_abort": domain_abort_cases,
}


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m chilkoot.workload")
    parser.add_argument("--out", required=True, type=Path, help="folder for the case files")
    parser.add_argument("--only", nargs="*", choices=sorted(GENERATORS), help="generate these folders only")
    arguments = parser.parse_args(argv)

    for folder in arguments.only or GENERATORS:
        for subfolder, name, case in GENERATORS[folder]():
            path = arguments.out / subfolder / f"{name}.json"
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(dump_case(case))
            lanes = ", ".join(f"{item['EVICT']}/{item['OVERFLOW']}" for item in case["lane"])
            print(f"{path}: {len(case['expected'])} groups, evict/overflow per link {lanes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
