import json

from scenarios import (ADDRESS_DRAIN_IDLE, ADDRESS_DRAIN_TIMEOUT, ADDRESS_LINK_STATUS, ADDRESS_LOG_ACKED,
                       ADDRESS_LOG_WRITE, CASES, LINKS, Scan, Scenario, Script, Workload, load, new_boards)

# Each model trace becomes a run of the card with the trace's faults. The model
# has two links, a log of three records and frames of two, so the run keeps its
# two links on links 0 and 1, leaves links 2 and 3 without a clock (not
# started), and reproduces the order of ends and aborts and the network faults
# of the trace. A trace whose point cannot be reached at full size fails with
# the reason.
MURPHI = CASES / "murphi"
EVICTING = "bank_collide/both_banks.json"      # most updates evict
QUIET = "bank_collide/bank0.json"              # no eviction, 32 FLUSH records a link
TINY = "hot_group/hot_group.json"              # one group, one FLUSH record a link

SHORT_TIMEOUT = 2500                           # 20 us of sdram_clk

TRANSLATIONS = {
    "drain_1": {"ends": [1, 0]},
    "drain_2": {"abort_early": [0, 1], "no_frames": True},
    "drain_3": {"links": [1], "workload": {1: EVICTING}, "stray_ack": True},
    "drain_4": {"workload": {1: EVICTING, 0: QUIET}, "abort": [1], "network": "lose_frames 1 ack_delay_us 10"},
    "drain_mutation_ack_frees_one_more": {"workload": {1: EVICTING}, "abort": [1], "network": "lose_frames 1"},
    "drain_mutation_ack_up_to_write": {"workload": {0: TINY, 1: TINY}, "ack_above_high": True},
    "drain_mutation_corrupt_item": {"workload": {1: EVICTING}, "abort": [0]},
    "drain_mutation_done_at_send": {"workload": {0: QUIET, 1: EVICTING}, "draining": 0},
    "drain_mutation_end_clears_count": {"workload": {1: EVICTING}, "abort": [0]},
    "drain_mutation_frame_first_ahead": {"links": [1], "workload": {1: TINY}},
    "drain_mutation_frame_reads_next_slot": {"links": [1], "workload": {1: EVICTING}},
    "drain_mutation_free_at_send": {"unreachable": "the trace needs a full log, and the card's log holds 838,860 "
                                                   "records, which no top-level run can write"},
    "drain_mutation_host_acks_ahead": {"workload": {1: EVICTING, 0: EVICTING}, "network": "hold_frames 1"},
    "drain_mutation_host_forgets_record": {"links": [1], "workload": {1: TINY}},
    "drain_mutation_no_timeout": {"workload": {1: QUIET}, "abort": [0], "network": "lose_frames 1"},
    "drain_mutation_out_of_sequence": {"workload": {1: EVICTING, 0: QUIET}, "network": "hold_frames 1"},
    "drain_mutation_timeout_to_high": {"workload": {1: EVICTING, 0: EVICTING}, "abort": [0],
                                       "network": "repeat_frames 1 repeat_acks 2", "late_loss": True},
    "drain_mutation_write_after_end": {"workload": {1: EVICTING, 0: QUIET}, "ends": [1, 0],
                                       "network": "repeat_frames 1"},
    "drain_mutation_writer_repeats_item": {"links": [1], "workload": {1: EVICTING}},
}


def murphi_names():
    return [f"murphi_{path.stem}" for path in sorted(MURPHI.glob("*.json"))]


def murphi_case(name, seed):
    stem = name[len("murphi_"):]
    path = MURPHI / f"{stem}.json"
    if not path.exists():
        raise KeyError(f"no case {name}")
    trace = json.loads(path.read_text())
    if stem.startswith("lane_"):
        return lane_case(name, stem, trace, seed)
    spec = TRANSLATIONS.get(stem)
    description = f"{trace['description']} Expected: {trace['expect']}"
    if spec is None:
        return Scenario(name, description, [], Script(), [],
                        extra={"unrunnable": "no top-level translation of this model trace exists yet"})
    if "unrunnable" in spec or "unreachable" in spec:
        return Scenario(name, description, [], Script(), [],
                        extra={"unrunnable": spec.get("unreachable", spec.get("unrunnable"))})

    used = spec.get("links", [0, 1])
    scan_id = 0x3000 + sum(ord(c) for c in stem) % 0x1000
    aborted = set(spec.get("abort", [])) | set(spec.get("abort_early", []))
    outcome = {link: "NOT_STARTED" for link in range(LINKS) if link not in used}
    outcome.update({link: "ABORTED:HOST" for link in aborted})

    # one workload a link, all under the same descriptor
    files = {link: spec.get("workload", {}).get(link, QUIET) for link in used}
    loaded = {name: load(name) for name in set(files.values())}
    descriptors = {tuple(workload.descriptor) for workload in loaded.values()}
    if len(descriptors) != 1:
        raise ValueError(f"{name}: the workloads of its links need different descriptors")
    template = next(iter(loaded.values()))
    mixed = Workload(stem, template.descriptor, template.row_width,
                     [loaded[files[link]].pages[link] if link in used else [] for link in range(LINKS)])

    scan = Scan(scan_id, mixed, "scan1", outcome=outcome,
                accepted={link: (0 if link in spec.get("abort_early", []) else None) for link in aborted})
    for link in aborted:
        if scan.accepted[link] is None:
            del scan.accepted[link]

    boards = new_boards(name, seed)
    ends = spec.get("ends", [])
    for link in used:
        pause = {}
        count = len(mixed.pages[link])
        if link in spec.get("abort_early", []):
            pause[0] = 60000
        elif link in aborted or (ends and link == ends[-1] and len(ends) > 1):
            pause[count - 1] = 40000
        boards[link].pages += scan.pages(link, pause_ns=pause)

    script = Script()
    mask = sum(1 << link for link in used)
    for link in range(LINKS):
        if link not in used:
            script.add(f"clock {link} off")
    script.boot(mask)
    extra_ops = [f"w:0x{ADDRESS_DRAIN_TIMEOUT:x}={SHORT_TIMEOUT}"]
    if spec.get("ack_above_high"):
        extra_ops.append(f"w:0x{ADDRESS_DRAIN_IDLE:x}=125000")
    script.configure(scan, extra=extra_ops)
    if spec.get("network"):
        script.add(f"network {spec['network']}")
    if spec.get("draining") is not None or spec.get("stray_ack"):
        script.add("network pause_acks 1")
    script.start(scan, mask=mask)
    extra = {}

    if spec.get("abort_early"):
        bits = sum(1 << link for link in spec["abort_early"])
        script.add(f"abort host_abort 0x{bits:x}")
        extra["no_drain_frames"] = True
    for link in spec.get("abort", []):
        script.add(f"wait_pages {link} {max(1, len(mixed.pages[link]) - 1)} 300", f"abort host_abort_{link} 0x{1 << link:x}")
    if spec.get("stray_ack"):
        script.add("wait_records 1 300", f"request acked_before r:0x{ADDRESS_LOG_ACKED:x}", "stray_ack next", "delay 5",
                   f"request acked_after r:0x{ADDRESS_LOG_ACKED:x}", "network pause_acks 0")
        extra["equal_registers"] = [["acked_before", "acked_after", ADDRESS_LOG_ACKED]]
    if spec.get("ack_above_high"):
        for link in used:
            script.add(f"wait_pages {link} {len(mixed.pages[link])} 300")
        script.add("delay 30", f"request acked_before r:0x{ADDRESS_LOG_ACKED:x} r:0x{ADDRESS_LOG_WRITE:x}",
                   f"ack_from 0x{ADDRESS_LOG_WRITE:x}", "delay 5", f"request acked_after r:0x{ADDRESS_LOG_ACKED:x}",
                   f"request idle_short w:0x{ADDRESS_DRAIN_IDLE:x}=2500")
        extra["equal_registers"] = [["acked_before", "acked_after", ADDRESS_LOG_ACKED]]
    if spec.get("draining") is not None:
        link = spec["draining"]
        script.add(f"wait_pages {link} {len(mixed.pages[link])} 300", "delay 60",
                   f"request draining r:0x{ADDRESS_LINK_STATUS + 4 * link:x}", "network pause_acks 0")
        extra["expect_registers"] = [["draining", ADDRESS_LINK_STATUS + 4 * link, 4, 7, 3, f"LINK_STATUS[{link}].state"]]
    if spec.get("late_loss"):
        script.add("wait_frames 2 300", "network lose_frames 1")
    script.finish(scan)
    return Scenario(name, description, boards, script, [scan], extra=extra)


# LANE TRACES
# A lane trace is a cycle-by-cycle sequence of updates into one lane. It runs
# on link 0 alone, one 8-byte row per trace cycle: a row carries its key and a
# value that five stages scale by 2^70, and an idle cycle is a row that the
# predicate drops. Links 1 to 3 have no clock and are not started.
LANE_UNIT = 1 << 16


def lane_descriptor(mode):
    # The 2^70 product needs five stages, so it ends at slot 4. Slot 0 sums p0, the value times
    # 2^16, which restarts with slot 4 on every OVERFLOW, so the checker reads the trace's
    # values from slot 0 in units of 2^16.
    from chilkoot.descriptor import Descriptor, Field, Predicate, Slot, Stage
    stages = [Stage("c0", "const", 1 << 16)] + [Stage(f"p{s}", "const", 1 << 16) for s in range(3)]
    stages.append(Stage("p3", "const", 1 << 6))
    return Descriptor(row_width=8, key_fields=[(0, 4)], key_mode="direct" if mode == "direct" else "hash",
                      columns=[Field(4, 2, True)], predicates=[Predicate(Field(6, 1, False), "EQ", 1)],
                      truth_table=0xAAAA, stages=stages,
                      slots=[Slot("SUM", "p0"), Slot("NONE"), Slot("NONE"), Slot("NONE"), Slot("SUM", "p4")])


def seeded_keys(desc, candidates):
    # Keys whose candidate indices follow the trace's pattern, p < q.
    from chilkoot.model import candidates as places
    index = {}
    for key in range(1, 1 << 22):
        (_, i0), (_, i1) = places(desc, key)
        index.setdefault((i0, i1), []).append(key)
        if key % 65536 == 0:
            result = match_candidates(index, candidates)
            if result:
                return result
    raise ValueError("no keys with the trace's candidate pattern")


def match_candidates(index, candidates):
    names = sorted(candidates)
    letters = sorted({candidates[n][b] for n in names for b in ("bank0", "bank1")})
    indices = sorted({i for pair in index for i in pair})
    for values in _assignments(letters, indices):
        if any(values[a] >= values[b] for a, b in zip(letters, letters[1:])):
            continue
        chosen = {}
        used = set()
        for name in names:
            pair = (values[candidates[name]["bank0"]], values[candidates[name]["bank1"]])
            keys = [k for k in index.get(pair, []) if k not in used]
            if not keys:
                break
            chosen[name] = keys[0]
            used.add(keys[0])
        if len(chosen) == len(names):
            return chosen
    return None


def _assignments(letters, indices):
    # p and q drawn from the indices that some key's pair uses, a few at a time
    if len(letters) == 1:
        for i in indices:
            yield {letters[0]: i}
        return
    seen = sorted(indices)
    for a in seen[:600]:
        for b in seen:
            if b > a:
                yield {letters[0]: a, letters[1]: b}


def lane_case(name, stem, trace, seed):
    desc = lane_descriptor(trace["mode"])
    if "keys" in trace:
        keys = {n: int(v, 16) for n, v in trace["keys"].items()}
    else:
        keys = seeded_keys(desc, trace["candidates"])
    rows = []
    for item in trace["cycles"]:
        if "key" in item:
            rows.append(keys[item["key"]].to_bytes(4, "little") + item["value"].to_bytes(2, "little", signed=True)
                        + bytes([1, 0]))
        elif "idle" in item:
            rows += [bytes(8)] * item["idle"]
    words = desc.encode()
    scan_id = 0x3800 + sum(ord(c) for c in stem) % 0x400
    workload = Workload(stem, words, 8, [[rows], [], [], []])
    scan = Scan(scan_id, workload, "scan1", outcome={1: "NOT_STARTED", 2: "NOT_STARTED", 3: "NOT_STARTED"})
    boards = new_boards(name, seed)
    boards[0].pages += scan.pages(0)
    script = Script()
    script.add("clock 1 off", "clock 2 off", "clock 3 off")
    script.boot(0x1)
    script.configure(scan)
    script.start(scan, mask=0x1)
    script.finish(scan)
    notes = []
    if isinstance(trace.get("drain"), dict):
        notes.append(f"the trace holds the victim buffer's drain ({trace['drain']}), which the card's ports "
                     "cannot do; the run checks the records and totals only")
    expected = {"link": 0, "scan_id": scan_id, "keys": {n: k for n, k in keys.items()},
                "records": trace["expect"]["records"], "unit": LANE_UNIT}
    description = f"{trace['description']} ({trace['source']})"
    return Scenario(name, description, boards, script, [scan],
                    extra={"lane_trace": expected, "limitations": notes})
