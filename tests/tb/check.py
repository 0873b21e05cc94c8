import json
from collections import Counter, defaultdict
from pathlib import Path

from chilkoot.descriptor import Descriptor
from chilkoot.frames import FrameError
from chilkoot.merge import merge, reference
from chilkoot.model import Record, run_link

STATES = {"IDLE": 0, "ACTIVE": 1, "FLUSHING": 2, "DRAINING": 3, "DONE": 4, "ABORTED": 5, "NOT_STARTED": 6}
CAUSES = {"NONE": 0, "CRC": 1, "SEQUENCE": 2, "HEADER": 3, "CLOCK": 4, "FRAMING": 5, "HOST": 6, "DOMAIN_RESET": 7}
STATUS_NAMES = ("OK", "BUSY", "ADDRESS", "READ_ONLY")
LINK_STATUS = 0x20
DISCARDS = 0x30
RELOCK_BOUND_US = 100.0


class CheckError(Exception):
    pass


# LOG FILES
def read_records(path):
    records = []
    frames = []
    resyncs = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == "record" and len(fields) == 2:
                image = bytes.fromhex(fields[1])
                records.append(Record.decode(image))
            elif kind == "frame" and len(fields) == 8:
                frames.append([int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5]),
                               float(fields[6]), int(fields[7])])
            elif kind == "resync" and len(fields) == 4:
                resyncs.append((len(records), int(fields[1]), int(fields[2])))
            elif kind in ("ack", "ack_lost") and len(fields) in (3, 4):
                pass
            else:
                raise ValueError("unknown line")
        except (ValueError, FrameError) as problem:
            raise CheckError(f"records.log line {number} not understood ({problem}): {line[:120]}")
    return records, frames, resyncs


def read_registers(path):
    replies = defaultdict(list)
    relocks = {}
    lost = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "reply":
                count = int(fields[6])
                operations = []
                for i in range(count):
                    status, address, data = fields[7 + 3 * i:10 + 3 * i]
                    operations.append((int(status), int(address, 16), int(data, 16)))
                if len(fields) != 7 + 3 * count:
                    raise ValueError("operation count does not match")
                replies[fields[1]].append({"sequence": int(fields[2]), "tries": int(fields[3]),
                                           "sent": float(fields[4]), "received": float(fields[5]),
                                           "operations": operations})
            elif fields[0] == "relock" and len(fields) == 4:
                relocks[int(fields[1])] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "lost" and len(fields) == 3:
                lost.append(fields[1])
            else:
                raise ValueError("unknown line")
        except (ValueError, IndexError) as problem:
            raise CheckError(f"registers.log line {number} not understood ({problem}): {line[:120]}")
    return replies, relocks, lost


def last_reply(replies, label):
    if label not in replies:
        raise CheckError(f"no reply labelled {label} in registers.log")
    return replies[label][-1]["operations"]


def register(operations, address):
    for status, where, data in operations:
        if where == address:
            return status, data
    raise CheckError(f"address 0x{address:x} not in the reply")


# RESULTS
def describe_slot(slot):
    return f"{slot.value}{' (flag)' if slot.flag else ''}"


def compare_results(name, got, expected, messages):
    missing = sorted(set(expected) - set(got))
    extra = sorted(set(got) - set(expected))
    wrong = [key for key in sorted(set(got) & set(expected)) if got[key] != expected[key]]
    for key in missing[:5]:
        messages.append(f"{name}: group 0x{key:016x} missing from the drained results")
    for key in extra[:5]:
        messages.append(f"{name}: group 0x{key:016x} drained but not expected")
    for key in wrong[:5]:
        for t, (have, want) in enumerate(zip(got[key], expected[key])):
            if have != want:
                messages.append(f"{name}: group 0x{key:016x} slot {t} is {describe_slot(have)}, "
                                f"expected {describe_slot(want)}")
    if len(missing) + len(extra) + len(wrong) > 15:
        messages.append(f"{name}: {len(missing)} missing, {len(extra)} extra and {len(wrong)} wrong groups in all")
    return not (missing or extra or wrong)


def lane_stream(records):
    ordered = [r for r in records if r.reason in ("EVICT", "OVERFLOW")]
    flushed = Counter((r.key, tuple(r.values), tuple(r.flags)) for r in records if r.reason == "FLUSH")
    return [(r.reason, r.key, tuple(r.values), tuple(r.flags)) for r in ordered], flushed


def check_scan(scan, records, replies, messages, notes):
    desc = Descriptor.decode(scan["descriptor"])
    scan_id = scan["scan_id"]
    name = f"scan 0x{scan_id:04x} ({scan['name']})"
    mine = [r for r in records if r.scan_id == scan_id]
    by_link = defaultdict(list)
    for record in mine:
        by_link[record.link].append(record)

    # link states
    statuses = last_reply(replies, scan["label"])
    aborted = set()
    rows = {}
    for link_text, entry in scan["links"].items():
        link = int(link_text)
        outcome = entry["outcome"]
        status, value = register(statuses, LINK_STATUS + 4 * link)
        state, cause = value >> 4 & 7, value >> 8 & 0xF
        state_name = [k for k, v in STATES.items() if v == state]
        cause_name = [k for k, v in CAUSES.items() if v == cause]
        seen = f"{state_name[0] if state_name else state}/{cause_name[0] if cause_name else cause}"
        if status != 0:
            messages.append(f"{name}: LINK_STATUS[{link}] read answered {STATUS_NAMES[status]}")
        if outcome == "DONE":
            rows[link] = [bytes.fromhex(row) for row in entry["rows"]]
            if state != STATES["DONE"]:
                messages.append(f"{name}: link {link} ends {seen}, expected DONE")
        elif outcome.startswith("ABORTED"):
            aborted.add((link, scan_id))
            want = CAUSES[outcome.split(":")[1]]
            if state != STATES["ABORTED"] or cause != want:
                messages.append(f"{name}: link {link} ends {seen}, expected {outcome.replace(':', '/')}")
        elif outcome == "NOT_STARTED":
            if state != STATES["NOT_STARTED"]:
                messages.append(f"{name}: link {link} ends {seen}, expected NOT_STARTED")
            if by_link.get(link):
                messages.append(f"{name}: link {link} was not started but wrote {len(by_link[link])} records")

    after = f"after_{scan['label']}"
    if after in replies:
        status, value = register(last_reply(replies, after), 0x14)
        if value & 1:
            messages.append(f"{name}: STATUS.busy is still set after the scan")

    # merged results against the reference over the accepted rows
    got = merge(mine, desc, aborted)
    expected = reference(desc, rows)
    if compare_results(name, got, expected, messages):
        notes.append(f"{name}: {len(expected)} groups match the reference "
                     f"({sum(len(v) for v in rows.values())} rows on links {sorted(rows)})")

    # END records, lane streams and aborted prefixes
    for link_text, entry in scan["links"].items():
        link = int(link_text)
        outcome = entry["outcome"]
        link_records = sorted(by_link.get(link, []), key=lambda r: r.sequence)
        ends = sum(1 for r in link_records if r.reason == "END")
        if outcome == "DONE":
            if ends != 1:
                messages.append(f"{name}: link {link} wrote {ends} END records, expected one")
            elif link_records[-1].reason != "END":
                messages.append(f"{name}: link {link} wrote records after its END record")
            if scan.get("lane_check", True):
                model = run_link(desc, rows[link], link, scan_id)
                have_order, have_flush = lane_stream(link_records)
                want_order, want_flush = lane_stream(model)
                if have_order != want_order:
                    messages.append(f"{name}: link {link} evicted {len(have_order)} partials, the model "
                                    f"{len(want_order)} for the same row order, or they differ")
                if have_flush != want_flush:
                    messages.append(f"{name}: link {link} flushed {sum(have_flush.values())} entries, the model "
                                    f"{sum(want_flush.values())}, or they differ")
        elif outcome.startswith("ABORTED"):
            if any(r.reason in ("FLUSH", "END") for r in link_records) and outcome != "ABORTED:DOMAIN_RESET":
                messages.append(f"{name}: aborted link {link} wrote FLUSH or END records")
            prefix_rows = [bytes.fromhex(row) for row in entry["prefix_rows"]]
            model = [r for r in run_link(desc, prefix_rows, link, scan_id) if r.reason in ("EVICT", "OVERFLOW")]
            have, _ = lane_stream(link_records)
            want, _ = lane_stream(model)
            if have != want[:len(have)]:
                messages.append(f"{name}: aborted link {link} drained partials that are not the model's for the "
                                f"pages before the abort, so a rejected page reached its lane")
        if scan.get("no_evictions"):
            evicted = sum(1 for r in link_records if r.reason in ("EVICT", "OVERFLOW"))
            if evicted:
                messages.append(f"{name}: link {link} wrote {evicted} EVICT or OVERFLOW records, none expected")
    return got


def check_lane_trace(trace, records, messages):
    names = {key: name for name, key in trace["keys"].items()}
    unit = trace["unit"]
    mine = sorted((r for r in records if r.scan_id == trace["scan_id"] and r.link == trace["link"]),
                  key=lambda r: r.sequence)
    have = [(r.reason, None if r.reason == "END" else names.get(r.key, f"0x{r.key:x}"),
             None if r.reason == "END" else r.values[0] / unit) for r in mine]
    want = [(e["reason"], e.get("key"), e.get("value")) for e in trace["records"]]
    if have != want:
        messages.append(f"lane trace: records {have} differ from the model trace's {want}")


def check_sequence(records, resyncs, messages):
    jumps = {index: (old, new) for index, old, new in resyncs}
    for index in range(1, len(records)):
        want = (records[index - 1].sequence + 1) & 0xFFFFFFFF
        if index in jumps:
            want = jumps[index][1]
        if records[index].sequence != want:
            messages.append(f"record {index} held by the host has record_sequence {records[index].sequence}, "
                            f"{want} expected")
            break


def check_replies(replies, lost, busy_labels, messages):
    for label, entries in replies.items():
        may_be_busy = any(label.startswith(prefix) for prefix in busy_labels)
        for entry in entries:
            for index, (status, address, data) in enumerate(entry["operations"]):
                if status == 1 and may_be_busy:
                    continue
                if status != 0:
                    messages.append(f"reply {label} operation {index} (0x{address:x}) answered "
                                    f"{STATUS_NAMES[status]}")
            # a write answered OK is seen by a read behind it in the same frame
            scratch = None
            for status, address, data in entry["operations"]:
                if address == 0x08 and status == 0:
                    if scratch is not None and data != scratch:
                        messages.append(f"reply {label}: SCRATCH reads 0x{data:x} after a write of 0x{scratch:x}")
                    scratch = data
    for label in lost:
        if not any(label.startswith(prefix) for prefix in busy_labels):
            messages.append(f"request {label} got no reply")


def ready_falls(path):
    # time from each clock stop to the ready pin falling, for the report
    notes = []
    stops = {}
    level = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "board" and fields[2] == "clock_stop":
            if level.get(fields[1], "0") == "1":
                stops[fields[1]] = float(fields[3])
            else:
                notes.append(f"link {fields[1]} clock stopped at {float(fields[3]) / 1000:.1f} us with ready low")
        elif len(fields) == 5 and fields[0] == "board" and fields[2] == "ready":
            link = fields[1]
            level[link] = fields[3]
            if fields[3] == "0" and link in stops:
                notes.append(f"link {link} ready fell {float(fields[4]) - stops.pop(link):.0f} ns after its "
                             f"clock stopped")
    return notes


def check_run(folder):
    folder = Path(folder)
    expectation = json.loads((folder / "expect.json").read_text())
    messages = []
    notes = []
    if "unrunnable" in expectation["extra"]:
        return False, [f"not run: {expectation['extra']['unrunnable']}"], notes
    result = folder / "result.txt"
    if not result.exists():
        return False, ["the simulation wrote no result.txt (crash, stall or wall-clock limit)"], notes
    fields = dict(line.split(None, 1) for line in result.read_text().splitlines() if line.strip())
    if int(fields.get("errors", "1")) != 0:
        events = (folder / "events.log").read_text().splitlines() if (folder / "events.log").exists() else []
        errors = [line.split(None, 2)[2] for line in events if line.startswith("error ")]
        messages += [f"testbench: {text}" for text in errors[:12]] or ["testbench reported errors"]

    try:
        records, frames, resyncs = read_records(folder / "records.log")
        replies, relocks, lost = read_registers(folder / "registers.log")
        check_sequence(records, resyncs, messages)
        check_replies(replies, lost, expectation["busy_labels"], messages)
        merged = []
        for scan in expectation["scans"]:
            merged.append(check_scan(scan, records, replies, messages, notes))
        extra = expectation["extra"]
        if "equal_scans" in extra:
            first, second = extra["equal_scans"]
            if merged[first] != merged[second]:
                messages.append(f"scans {first + 1} and {second + 1} give different merged results")
        for before, after, address in extra.get("equal_registers", []):
            old = register(last_reply(replies, before), address)[1]
            new = register(last_reply(replies, after), address)[1]
            if old != new:
                messages.append(f"register 0x{address:x} moved from {old} ({before}) to {new} ({after})")
        for label, address, shift, mask, value, what in extra.get("expect_registers", []):
            seen = register(last_reply(replies, label), address)[1] >> shift & mask
            if seen != value:
                messages.append(f"{what} reads {seen} at {label}, expected {value}")
        if "lane_trace" in extra:
            check_lane_trace(extra["lane_trace"], records, messages)
        if extra.get("no_drain_frames") and frames:
            messages.append(f"{len(frames)} drain frames arrived, none expected")
        for label, links in expectation["discards"].items():
            operations = last_reply(replies, label)
            for link_text, count in links.items():
                status, value = register(operations, DISCARDS + 4 * int(link_text))
                if value != count:
                    messages.append(f"LINK_DISCARDS[{link_text}] is {value} at {label}, expected {count}")
        for link in expectation["relocks"]:
            if link not in relocks:
                messages.append(f"no re-lock time recorded for link {link}")
                continue
            lower, upper = relocks[link]
            notes.append(f"link {link} re-locked between {lower:.1f} and {upper:.1f} us after its clock returned")
            if upper >= RELOCK_BOUND_US:
                messages.append(f"link {link} re-lock took up to {upper:.1f} us, the bound is 100 us")
        if "power_up_label" in expectation["extra"]:
            operations = last_reply(replies, expectation["extra"]["power_up_label"])
            status, value = register(operations, 0x0)
            if value != 0x43484B41:
                messages.append(f"ID reads 0x{value:08x}")
            status, value = register(operations, 0x14)
            if value >> 8 & 3 != 3:
                messages.append(f"STATUS.pll_locked reads {value >> 8 & 3} after power-up")
        notes += ready_falls(folder / "events.log")
        notes.append(f"{len(records)} records held, {len(frames)} drain frames")
    except CheckError as problem:
        messages.append(str(problem))
    except (FileNotFoundError, json.JSONDecodeError) as problem:
        messages.append(f"cannot check: {problem}")
    return not messages, messages, notes
