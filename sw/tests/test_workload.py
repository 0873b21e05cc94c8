import json
import os
import random
import subprocess
import sys

import pytest

from chilkoot.descriptor import Descriptor
from chilkoot.merge import merge
from chilkoot.model import run_link

from conftest import (
    CASES,
    SOFTWARE,
    VALUE_MAX,
    ReferenceLane,
    WordsEvaluator,
    alignment_faults,
    chain_faults,
    exact_totals,
    read_field,
    seeded_index,
    slot_pairs,
)

REQUIRED = [
    "query1/query1_hash.json",
    "query1/query1_direct.json",
    "hot_group/hot_group.json",
    "bank_collide/bank0.json",
    "bank_collide/both_banks.json",
    "dr5_structured/dr5_structured.json",
    "dense_direct/dense_direct.json",
    "dr1/three_rows.json",
    "dr1/rows_4096.json",
    "dr1/order_forward.json",
    "dr1/order_reverse.json",
    "dr11/factor.json",
    "sweep/groups_400.json",
    "sweep/groups_600.json",
    "sweep/groups_800.json",
    "sweep/groups_1000.json",
    "sweep/dense_1024.json",
    "sweep/hot_below.json",
    "sweep/hot_above.json",
    "domain_abort/distinct_keys.json",
    "domain_abort/three_keys.json",
    "domain_abort/busy_links.json",
    "domain_abort/fresh_keys.json",
]

GENERATOR = "python3 -m chilkoot.workload --out tests/cases"


def workload_cases():
    # Other generators also write into the case folder, so a file counts here only if it names this one.
    found = {}
    for path in sorted(CASES.rglob("*.json")):
        try:
            case = json.loads(path.read_text())
        except ValueError:
            continue
        if isinstance(case, dict) and case.get("generator") == GENERATOR:
            found[str(path.relative_to(CASES))] = path.read_bytes()
    return found


ALL_CASES = sorted(set(REQUIRED) | set(workload_cases()))


def load(name):
    path = CASES / name
    assert path.is_file(), f"case file {path} is missing"
    return json.loads(path.read_text())


def link_rows(case):
    return [[bytes.fromhex(text) for page in link["pages"] for text in page["rows"]] for link in case["links"]]


def expected_pairs(case):
    return {int(item["key"], 16): [(int(value), bool(flag)) for value, flag in zip(item["values"], item["flags"])]
            for item in case["expected"]}


def generate(folder, *only, hash_seed="1"):
    command = [sys.executable, "-m", "chilkoot.workload", "--out", str(folder)]
    if only:
        command += ["--only", *only]
    environment = dict(os.environ, PYTHONPATH=str(SOFTWARE), PYTHONHASHSEED=hash_seed)
    subprocess.run(command, check=True, cwd=SOFTWARE, env=environment, capture_output=True, timeout=900)
    return {str(path.relative_to(folder)): path.read_bytes() for path in sorted(folder.rglob("*.json"))}


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    return generate(tmp_path_factory.mktemp("cases"))


# GENERATION
def test_case_files_exist():
    missing = [name for name in REQUIRED if not (CASES / name).is_file()]
    assert not missing, f"missing from {CASES}: {missing}"
    assert set(REQUIRED) <= set(workload_cases())


def test_committed_cases_match_generator(generated):
    committed = workload_cases()
    assert sorted(generated) == sorted(committed)
    stale = [name for name in generated if generated[name] != committed[name]]
    assert not stale, f"committed cases differ from a fresh run: {stale}"


def test_generator_deterministic(generated, tmp_path):
    again = generate(tmp_path, "query1", "dr1", "dr11", "dr5_structured", "bank_collide", hash_seed="977")
    assert again
    for name, data in again.items():
        assert data == generated[name], name


# CASE CONTENTS
@pytest.mark.parametrize("name", ALL_CASES)
def test_case_pages(name):
    case = load(name)
    width = case["descriptor"][0] & 0x1FF
    assert width == case["row_width"]
    assert len(case["links"]) == 4
    for link in case["links"]:
        pages = link["pages"]
        assert [page["sequence"] for page in pages] == list(range(len(pages)))
        assert [page["end_of_scan"] for page in pages] == [False] * (len(pages) - 1) + [True]
        assert all(len(page["rows"]) <= 4096 // width for page in pages)
        assert sum(len(page["rows"]) for page in pages) == link["row_count"]
        assert all(len(bytes.fromhex(text)) == width for page in pages for text in page["rows"])


@pytest.mark.parametrize("name", ALL_CASES)
def test_case_descriptor_obeys_chain(name):
    # The card refuses START on any other stage operand or slot source, so such a case would never run.
    words = load(name)["descriptor"]
    assert chain_faults(words) == []
    assert Descriptor.decode(words).encode() == words


@pytest.mark.parametrize("name", ALL_CASES)
def test_case_fields_aligned(name):
    # START refuses a misaligned column or predicate field, so such a case would never run.
    assert alignment_faults(load(name)["descriptor"]) == []


@pytest.mark.parametrize("name", ALL_CASES)
def test_case_expected_is_exact_total(name):
    case = load(name)
    rows = [data for rows in link_rows(case) for data in rows]
    assert rows
    assert expected_pairs(case) == exact_totals(case["descriptor"], rows)


@pytest.mark.parametrize("name", ALL_CASES)
def test_case_merge_any_order(name):
    case = load(name)
    desc = Descriptor.decode(case["descriptor"])
    assert desc.encode() == case["descriptor"]
    expected = expected_pairs(case)
    scan = case["scan_id"]
    per_link = link_rows(case)

    records = []
    for link, rows in enumerate(per_link):
        records += run_link(desc, rows, link=link, scan_id=scan)
    assert slot_pairs(merge(records, desc)) == expected

    generator = random.Random(sum(map(ord, name)))
    shuffled = [list(rows) for rows in per_link]
    for rows in shuffled:
        generator.shuffle(rows)
    records = []
    for link, rows in enumerate(shuffled):
        records += run_link(desc, rows, link=link, scan_id=scan)
    assert slot_pairs(merge(records, desc)) == expected, "rows shuffled within each link"

    pooled = [data for rows in per_link for data in rows]
    generator.shuffle(pooled)
    records = []
    for link in range(4):
        records += run_link(desc, pooled[link::4], link=link, scan_id=scan)
    assert slot_pairs(merge(records, desc)) == expected, "rows shuffled across links"


@pytest.mark.parametrize("name", ALL_CASES)
def test_case_lane_counts(name):
    case = load(name)
    words = case["descriptor"]
    evaluator = WordsEvaluator(words)
    seeds = (words[3] | words[4] << 32, words[5] | words[6] << 32)
    for link, rows in enumerate(link_rows(case)):
        lane = ReferenceLane(evaluator.operators(), direct=evaluator.direct, seeds=seeds)
        counts = {"EVICT": 0, "OVERFLOW": 0}
        for data in rows:
            if evaluator.passes(data):
                for written in lane.update(evaluator.key(data), evaluator.contributions(data)):
                    counts[written[3]] += 1
        stated = case["lane"][link]
        assert (stated["EVICT"], stated["OVERFLOW"]) == (counts["EVICT"], counts["OVERFLOW"]), f"link {link}"
        assert stated["FLUSH"] == len(lane.flush())


# DESIGN REVIEW CASES
def dr1_rows(name):
    case = load(name)
    rows = link_rows(case)[0]
    return case, [(read_field(data, 0, 4, False), read_field(data, 8, 8, True) * read_field(data, 4, 4, True))
                  for data in rows]


def test_case_dr1_three_rows():
    case, rows = dr1_rows("dr1/three_rows.json")
    assert [product for _, product in rows] == [1 << 70] * 3
    group = expected_pairs(case)[rows[0][0]]
    assert group[0] == (3 << 70, True)
    assert group[1] == (3, False)
    assert [item["OVERFLOW"] for item in case["lane"]] == [2, 0, 0, 0]


def test_case_dr1_rows_4096():
    case, rows = dr1_rows("dr1/rows_4096.json")
    assert [product for _, product in rows] == [1 << 60] * 4096
    group = expected_pairs(case)[rows[0][0]]
    assert group[0] == (1 << 72, True)
    assert group[1] == (4096, False)


def test_case_dr1_order_pair():
    forward_case, forward = dr1_rows("dr1/order_forward.json")
    reverse_case, reverse = dr1_rows("dr1/order_reverse.json")
    assert [product for _, product in forward] == [1 << 70, (1 << 70) - 1, 1, -2]
    assert [product for _, product in reverse] == [-2, 1, (1 << 70) - 1, 1 << 70]
    assert expected_pairs(forward_case) == expected_pairs(reverse_case)
    assert expected_pairs(forward_case)[forward[0][0]][:2] == [(VALUE_MAX - 1, False), (4, False)]
    assert [item["OVERFLOW"] for item in forward_case["lane"]] == [1, 0, 0, 0]
    assert [item["OVERFLOW"] for item in reverse_case["lane"]] == [0, 0, 0, 0]


def test_case_dr11_factor():
    case = load("dr11/factor.json")
    words = case["descriptor"]
    word = words[21]
    constant = words[22]
    assert word & 1 and (word >> 8) & 3 == 2 and constant == 100000
    rows = [data for rows in link_rows(case) for data in rows]
    wide = [data for data in rows if 100000 + WordsEvaluator(words).column(data, (word >> 12) & 7) == 150000]
    assert wide, "no row carries the factor 150,000"
    keys = {WordsEvaluator(words).key(data) for data in wide}
    results = expected_pairs(case)
    for key in keys:
        assert results[key][0][1] is True


@pytest.mark.parametrize("name", ["dr5_structured/dr5_structured.json", "dense_direct/dense_direct.json",
                                  "sweep/dense_1024.json", "query1/query1_hash.json", "query1/query1_direct.json"])
def test_case_without_eviction(name):
    case = load(name)
    assert all(item["EVICT"] == 0 and item["OVERFLOW"] == 0 for item in case["lane"])


def case_keys(case):
    evaluator = WordsEvaluator(case["descriptor"])
    return {evaluator.key(data) for rows in link_rows(case) for data in rows}


def case_seeds(case):
    words = case["descriptor"]
    return words[3] | words[4] << 32, words[5] | words[6] << 32


def test_case_dr5_key_set():
    case = load("dr5_structured/dr5_structured.json")
    assert case_keys(case) == {store | product << 8 for store in range(16) for product in range(4)}
    seeds = case_seeds(case)
    pairs = {(seeded_index(key, seeds[0]), seeded_index(key, seeds[1])) for key in case_keys(case)}
    assert len(pairs) == 64


def test_case_bank_collide_keys():
    case = load("bank_collide/bank0.json")
    seeds = case_seeds(case)
    keys = case_keys(case)
    assert len({seeded_index(key, seeds[0]) for key in keys}) == 1
    assert len({seeded_index(key, seeds[1]) for key in keys}) == len(keys)

    case = load("bank_collide/both_banks.json")
    seeds = case_seeds(case)
    keys = case_keys(case)
    assert len(keys) > 2
    assert len({(seeded_index(key, seeds[0]), seeded_index(key, seeds[1])) for key in keys}) == 1
    assert all(item["EVICT"] > 0 for item in case["lane"])
