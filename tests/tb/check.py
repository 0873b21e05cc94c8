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
COUNTERS = 80
LINK_STATUS = 0x20
DISCARDS = 0x30
RELOCK_BOUND_US = 100.0


class CheckError(Exception):
    pass


# LOG FILES
def read_records(path, sent=None, acks=None):
    records = []
    frames = []
    resyncs = []
    sent = [] if sent is None else sent
    acks = [] if acks is None else acks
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
            elif kind == "ack" and len(fields) == 4:
                acks.append((int(fields[1]), float(fields[2]), fields[3] == "1"))
            elif kind in ("ack_lost", "ack_spoiled") and len(fields) == 3:
                pass
            elif kind == "sent" and len(fields) == 5:
                sent.append((int(fields[1]), int(fields[2]), int(fields[3]), float(fields[4])))
            else:
                raise ValueError("unknown line")
        except (ValueError, FrameError) as problem:
            raise CheckError(f"records.log line {number} not understood ({problem}): {line[:120]}")
    return records, frames, resyncs


def read_registers(path, occupancy=None):
    replies = defaultdict(list)
    relocks = {}
    lost = []
    occupancy = {} if occupancy is None else occupancy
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
            elif fields[0] == "occupancy" and len(fields) == 4:
                occupancy[fields[1]] = (int(fields[3]), int(fields[2]))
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


def check_leftovers(entries, records, messages):
    # [link, scan ids allowed, aborted scan id, lowest and highest key of the
    # aborted scan]. An aborted scan's record is found by its key, because it
    # may carry any scan id.
    for link, allowed, aborted, low, high in entries:
        mine = [r for r in records if r.link == link]
        leftover = [r for r in mine if r.reason != "END" and low <= r.key <= high]
        if leftover:
            reasons = Counter(r.reason for r in leftover)
            stamps = Counter(r.scan_id for r in leftover)
            messages.append(f"link {link} drained {len(leftover)} records with keys of the aborted scan "
                            f"0x{aborted:04x} (0x{min(r.key for r in leftover):x} to "
                            f"0x{max(r.key for r in leftover):x}): "
                            + ", ".join(f"{count} {reason}" for reason, count in sorted(reasons.items()))
                            + "; stamped " + ", ".join(f"0x{scan_id:04x} ({count})"
                                                      for scan_id, count in sorted(stamps.items())))
        counted = {id(r) for r in leftover}
        stray = Counter((r.scan_id, r.reason) for r in mine if r.scan_id not in allowed and id(r) not in counted)
        if stray:
            messages.append(f"link {link} drained {sum(stray.values())} other records of scans it may not carry: "
                            + ", ".join(f"{count} {reason} of 0x{scan_id:04x}"
                                        for (scan_id, reason), count in sorted(stray.items())))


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


def check_replies(replies, lost, busy_labels, messages, expected=()):
    # expected: (label, operation) pairs whose status the case checks itself
    for label, entries in replies.items():
        may_be_busy = any(label.startswith(prefix) for prefix in busy_labels)
        for entry in entries:
            for index, (status, address, data) in enumerate(entry["operations"]):
                if status == 1 and may_be_busy:
                    continue
                if (label, index) in expected:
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


# PHY MANAGEMENT
def check_mdio(extra, events, messages, notes):
    frames = []
    for fields in events:
        if fields[0] == "mdio" and fields[1] in ("read", "write") and len(fields) == 7:
            frames.append((fields[1], int(fields[2]), int(fields[3]), int(fields[4], 16), float(fields[5])))
    seen = {(kind, phy, register, data) for kind, phy, register, data, _ in frames}
    for kind, phy, register, data in extra.get("mdio_frames", []):
        if (kind, phy, register, data) not in seen:
            messages.append(f"the PHY model saw no {kind} of 0x{data:04x} to PHY {phy} register {register}")
    for kind, phy, register, data in extra.get("mdio_absent", []):
        if (kind, phy, register, data) in seen:
            messages.append(f"the PHY model saw a {kind} of 0x{data:04x} to PHY {phy} register {register}, which "
                            f"was refused")
    if "poll_interval" in extra:
        phy, cycles = extra["poll_interval"]
        polls = [time for kind, address, register, _, time in frames if kind == "read" and register == 1]
        resets = [event_time(f, 3) for f in events if len(f) == 4 and f[:3] == ["reset", "ctrl", "0"]]
        period = 20.0 * cycles
        if len(polls) < 2:
            messages.append(f"{len(polls)} polls of register 1 seen, at least 2 expected")
        else:
            gaps = [b - a for a, b in zip(polls, polls[1:])]
            notes.append(f"polls {len(polls)}, gaps {', '.join(f'{gap / 1e6:.3f} ms' for gap in gaps)}")
            if any(abs(gap - period) > 0.01 * period for gap in gaps):
                messages.append(f"polls {', '.join(f'{gap / 1e6:.3f} ms' for gap in gaps)} apart, "
                                f"{period / 1e6:.3f} ms expected")
        if resets and polls and polls[0] - resets[-1] < 0.99 * period:
            messages.append(f"first poll {(polls[0] - resets[-1]) / 1e6:.3f} ms after ctrl_clk's reset, "
                            f"{period / 1e6:.3f} ms expected")


# STATISTICS
COUNTER_NAMES = ["pages released", "pages discarded", "rows received", "rows passed", "EVICT records",
                 "OVERFLOW records", "FLUSH records", "END records"] + [f"aborts cause {c}" for c in CAUSES
                                                                        if c != "NONE"] + ["clock losses"]
REASON_COUNTER = {"EVICT": 4, "OVERFLOW": 5, "FLUSH": 6, "END": 7}
SHARED_NAMES = {64: "records written", 65: "drain frames sent", 66: "drain frames resent", 67: "RXC losses",
                68: "PLL B lock losses", 69: "acknowledgements ignored"}
USED_COUNTERS = 70
STATS_HIGH = 0x204
LOG_HIGH_WATER = 0x208
CLOCK_STATUS = 0x20C


def counter_name(index):
    if index < 64:
        return f"COUNTER[{index}] (link {index // 16} {COUNTER_NAMES[index % 16]})"
    return f"COUNTER[{index}] ({SHARED_NAMES.get(index, 'reserved')})"


def read_events(path):
    events = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields:
            events.append(fields)
    return events


def event_time(fields, position):
    try:
        return float(fields[position])
    except (IndexError, ValueError):
        raise CheckError(f"events.log line not understood: {' '.join(fields)[:120]}")


def read_counters(replies, label, messages):
    values = {}
    for part in range(5):
        operations = last_reply(replies, f"stats_{label}_{part}")
        if len(operations) != 32:
            raise CheckError(f"stats_{label}_{part} has {len(operations)} operations, 32 expected")
        for pair in range(16):
            index = 16 * part + pair
            (low_status, low_address, low), (high_status, high_address, high) = operations[2 * pair:2 * pair + 2]
            if low_status != 0 or high_status != 0:
                messages.append(f"statistics {label}: {counter_name(index)} read answered "
                                f"{STATUS_NAMES[low_status]} and {STATUS_NAMES[high_status]}")
            if high >> 16:
                messages.append(f"statistics {label}: {counter_name(index)} high word 0x{high:08x} has bits "
                                f"above 47")
            values[index] = low | (high & 0xFFFF) << 32
    return values


def window(events, label):
    # The counters count from the last clear or ctrl_clk reset before the read.
    # Events inside a ctrl_clk reset, or within 20 us after it, may or may not
    # be counted.
    read_time = None
    start = 0.0
    uncertain = []
    reset_from = None
    for fields in events:
        if fields[0] == "mark" and len(fields) == 3:
            if fields[1] == f"stats_{label}":
                read_time = event_time(fields, 2)
                break
            if fields[1].startswith("clear_"):
                start = event_time(fields, 2)
                uncertain = []
        elif fields[0] == "reset" and len(fields) == 4 and fields[1] == "ctrl":
            if fields[2] == "1":
                reset_from = event_time(fields, 3)
            elif reset_from is not None:
                uncertain.append((reset_from, event_time(fields, 3) + 20000.0))
                start = reset_from
                reset_from = None
    if read_time is None:
        raise CheckError(f"no mark of the statistics read {label} in events.log")
    return start, read_time, uncertain


def within(time, start, end, uncertain):
    # 1 counted, 0.5 may be counted, 0 not counted
    if time < start or time > end:
        return 0
    if any(low <= time <= high for low, high in uncertain):
        return 0.5
    return 1


def count_in(times, start, end, uncertain):
    low = sum(1 for t in times if within(t, start, end, uncertain) == 1)
    high = sum(1 for t in times if within(t, start, end, uncertain) > 0)
    return [low, high]


def frame_counts(sent, start, end, uncertain):
    # A frame whose first record lies below the highest record sent before it
    # is a resend after a timeout. A gap in frame_sequence is a frame the host
    # never saw, which may be either.
    first_time = [0, 0]
    again = [0, 0]
    highest = None
    last_sequence = None
    for sequence, first, count, time in sorted(sent, key=lambda item: item[3]):
        weight = within(time, start, end, uncertain)
        missing = 0 if last_sequence is None else (sequence - last_sequence - 1) & 0xFFFFFFFF
        if missing and missing < 1000 and weight:
            first_time[1] += missing
            again[1] += missing
        last_sequence = sequence
        resend = highest is not None and ((highest - first) & 0xFFFFFFFF) < 0x80000000 and highest != first
        target = again if resend else first_time
        if weight == 1:
            target[0] += 1
        if weight:
            target[1] += 1
        end_record = (first + count) & 0xFFFFFFFF
        if highest is None or ((end_record - highest) & 0xFFFFFFFF) < 0x80000000:
            highest = end_record
    return first_time, again


def ignored_acks(acks, events, start, end, uncertain):
    # Any acknowledgement from the host may be ignored, so every one in the
    # window may be counted, and so may one sent up to 30 us before it that
    # waited for a frame to leave the log. One that repeats the host's
    # previous value at least 20 us later must be, because the first moved A
    # there. Resets of the domains on the acknowledgement's path make that
    # uncertain.
    resets = [event_time(f, 3) for f in events if len(f) == 4 and f[0] == "reset"
              and f[1] in ("sdram", "eth_rx", "eth_tx", "ctrl") and f[2] == "1"]
    own = [(value, time) for value, time, stray in acks if not stray]
    certain = 0
    possible = 0
    previous = None
    for value, time in own:
        weight = within(time, start - 30000.0, end, uncertain)
        if weight:
            possible += 1
        if weight == 1 and previous is not None and previous[0] == value and time - previous[1] >= 20000.0 \
                and time >= start and not any(previous[1] - 1000.0 <= reset <= time for reset in resets):
            certain += 1
        previous = (value, time)
    return [certain, possible]


def check_statistics(expectation, replies, occupancy, records, sent, resyncs, events, messages, notes, acks=()):
    for read in expectation.get("statistics", []):
        label = read["label"]
        values = read_counters(replies, label, messages)
        extra = last_reply(replies, f"stats_{label}_registers")
        start, end, uncertain = window(events, label)
        # The power-up release is the first. A later one clears the counters
        # while LINK_DISCARDS may keep its count.
        reset_in_window = len(uncertain) > 1
        expected = {}

        # pages, rows, passing rows and aborts, from the scans this read counts
        for link in range(4):
            released = [0, 0]
            scans = [scan["links"][str(link)] for scan in read["scans"]]
            for entry in scans:
                released[0] += entry["low"]
                released[1] += entry["high"]
            expected[16 * link] = released
            got = values[16 * link]
            open_scans = [entry for entry in scans if entry["low"] != entry["high"]]
            rows = [0, 0]
            passed = [0, 0]
            # An abort resets the parser, which may still be working on a page
            # already released, so an aborted link's passing rows are a range.
            for entry in scans:
                if entry["low"] == entry["high"]:
                    rows[0] += sum(entry["rows"][:entry["low"]])
                    rows[1] += sum(entry["rows"][:entry["low"]])
                    if entry["cause"] is None:
                        passed[0] += sum(entry["passed"][:entry["low"]])
                    passed[1] += sum(entry["passed"][:entry["low"]])
            if len(open_scans) == 1 and released[0] <= got <= released[1]:
                entry = open_scans[0]
                pages = entry["low"] + got - released[0]
                rows[0] += sum(entry["rows"][:pages])
                rows[1] += sum(entry["rows"][:pages])
                if entry["cause"] is None:
                    passed[0] += sum(entry["passed"][:max(pages - 1, 0)])
                passed[1] += sum(entry["passed"][:pages])
            else:
                for entry in open_scans:
                    rows[1] += sum(entry["rows"][:entry["high"]])
                    passed[1] += sum(entry["passed"][:entry["high"]])
            expected[16 * link + 2] = rows
            expected[16 * link + 3] = passed
            for cause, code in CAUSES.items():
                if code == 0:
                    continue
                aborts = [0, 0]
                for scan, entry in zip(read["scans"], scans):
                    if entry["cause"] == cause:
                        aborts[1] += 1
                        if scan["counted"] == "exact":
                            aborts[0] += 1
                expected[16 * link + 7 + code] = aborts

        # records by link and reason, from those the host holds
        counted_ids = {scan["scan_id"] for scan in read["scans"]}
        partial_ids = {scan["scan_id"] for scan in read["scans"] if scan["counted"] == "partial"}
        skipped = sum((new - old) & 0xFFFFFFFF for _, old, new in resyncs)
        total = [0, 0]
        for link in range(4):
            for reason, offset in REASON_COUNTER.items():
                held = sum(1 for r in records if r.link == link and r.reason == reason and r.scan_id in counted_ids)
                certain = sum(1 for r in records if r.link == link and r.reason == reason
                              and r.scan_id in counted_ids - partial_ids)
                expected[16 * link + offset] = [certain, held + skipped]
                total[0] += certain
                total[1] += held + skipped
        expected[64] = total

        # clock losses, drain frames, RXC and PLL B
        for link in range(4):
            stops = [event_time(f, 3) for f in events if len(f) >= 4 and f[0] == "board" and f[1] == str(link)
                     and f[2] == "clock_stop"]
            expected[16 * link + 15] = count_in(stops, start, end, uncertain)
        expected[65], expected[66] = frame_counts(sent, start, end, uncertain)
        # A reset of eth_tx_clk sets S to A. Whether the frame sent from there
        # counts as sent again is not settled, so it may count as either.
        tx_resets = [event_time(f, 3) for f in events if len(f) == 4 and f[:3] == ["reset", "eth_tx", "1"]]
        moved = max(0, count_in(tx_resets, start, end, uncertain)[1] - 1)
        expected[65][0] = max(0, expected[65][0] - moved)
        expected[66][1] += moved
        rxc = [event_time(f, 3) for f in events if len(f) == 4 and f[:3] == ["host", "rxc", "0"]]
        expected[67] = count_in(rxc, start, end, uncertain)
        holds = [event_time(f, 2) for f in events if len(f) == 4 and f[:2] == ["host", "pll_hold"]
                 and f[3] == "625"]
        expected[68] = count_in(holds, start, end, uncertain)
        expected[69] = ignored_acks(acks, events, start, end, uncertain)
        for index in range(USED_COUNTERS, 80):
            expected[index] = [0, 0]

        # discards against LINK_DISCARDS, less what it held at the clear
        at_clear = {}
        clears = [entry for entry in read.get("clears", [])]
        for link in range(4):
            status, now = register(extra, 0x30 + 4 * link)
            before = 0
            for clear in clears:
                before = register(last_reply(replies, clear), 0x30 + 4 * link)[1]
            if reset_in_window:
                expected[16 * link + 1] = [0, now]
            else:
                expected[16 * link + 1] = [now - before, now - before]
            at_clear[link] = before

        wrong = 0
        for index in range(COUNTERS):
            low, high = expected[index]
            got = values[index]
            if not low <= got <= high:
                wrong += 1
                if wrong <= 12:
                    want = f"{low}" if low == high else f"{low} to {high}"
                    messages.append(f"statistics {label}: {counter_name(index)} reads {got}, expected {want}")
        exact = sum(1 for index in range(COUNTERS) if expected[index][0] == expected[index][1])
        notes.append(f"statistics {label}: {COUNTERS - wrong} of {COUNTERS} counters as expected, {exact} of them "
                     f"checked exactly")

        # STATS_HIGH after the low word of counter 0, then the high word
        (status0, _, counter0), (status1, _, latched), (status2, _, high0) = extra[:3]
        if latched != values[0] >> 32 or high0 != values[0] >> 32 or latched >> 16:
            messages.append(f"statistics {label}: STATS_HIGH 0x{latched:x} and COUNTER[0] high 0x{high0:x} after "
                            f"the low word, 0x{values[0] >> 32:x} expected")

        # LOG_HIGH_WATER between the bench's steady and exact highest occupancy
        status, high_water = register(extra, LOG_HIGH_WATER)
        if label not in occupancy:
            messages.append(f"statistics {label}: the bench logged no log occupancy")
        else:
            steady, exact_high = occupancy[label]
            if not steady <= high_water <= exact_high:
                messages.append(f"statistics {label}: LOG_HIGH_WATER reads {high_water}, the log held "
                                f"{steady} for 2 us and {exact_high} at most")

        # CLOCK_STATUS with every clock the script leaves running
        status, clocks = register(extra, CLOCK_STATUS)
        links = sum(1 << n for n in range(4) if n not in read["clocks_off"])
        rxc_on = not rxc or any(len(f) == 4 and f[:3] == ["host", "rxc", "1"] and event_time(f, 3) > max(rxc)
                                for f in events)
        want = links | links << 4 | int(rxc_on) << 8 | 3 << 12
        if clocks != want:
            messages.append(f"statistics {label}: CLOCK_STATUS reads 0x{clocks:04x}, 0x{want:04x} expected")


# REBOOT AND PHY RESET PULSES
def check_program_n(expected, events, messages, notes):
    # [pulses, low time in ns, mark, least ns from the mark to the fall]
    pulses, low_ns, mark, delay_ns = expected
    # The release at time 0 is the power-up reset.
    falls = [event_time(f, 2) for f in events if len(f) == 3 and f[:2] == ["program_n", "0"] and event_time(f, 2) > 0]
    rises = [event_time(f, 2) for f in events if len(f) == 3 and f[:2] == ["program_n", "1"] and event_time(f, 2) > 0]
    marks = [event_time(f, 2) for f in events if len(f) == 3 and f[:2] == ["mark", mark]]
    if len(falls) != pulses or len(rises) != pulses:
        messages.append(f"program_n fell {len(falls)} and rose {len(rises)} times, {pulses} pulses expected")
        return
    for fall, rise in zip(falls, rises):
        notes.append(f"program_n low at {fall / 1000:.3f} us for {rise - fall:.1f} ns")
        if abs(rise - fall - low_ns) > 0.001 * low_ns:
            messages.append(f"program_n low for {rise - fall:.1f} ns, {low_ns} ns expected")
        if not marks or fall - marks[-1] < delay_ns:
            messages.append(f"program_n fell {fall - marks[-1] if marks else 0:.1f} ns after the mark {mark}, at "
                            f"least {delay_ns} ns expected")


def check_phy_reset(expected, events, messages, notes):
    # [pulses, low time in ns] of the pulses after power-up
    pulses, low_ns = expected
    lengths = [event_time(f, 3) for f in events if len(f) == 4 and f[:2] == ["phy", "reset_high"]
               and event_time(f, 2) - event_time(f, 3) > 1000.0]
    notes.append(f"PHY reset pulses after power-up: {', '.join(f'{length:.1f} ns' for length in lengths) or 'none'}")
    if len(lengths) != pulses or any(abs(length - low_ns) > 0.001 * low_ns for length in lengths):
        messages.append(f"{len(lengths)} PHY reset pulses after power-up, {pulses} of {low_ns} ns expected")


# ACCESSES AROUND A RESET
def check_train(extra, replies, events, messages, notes):
    # The accesses behind SOFT_RESET in one frame: refused with BUSY while the
    # domain is in reset, then carried out, never the other way round.
    label, domain = extra["train"]
    operations = last_reply(replies, label)[1:]
    statuses = "".join("B" if status == 1 else "K" if status == 0 else "X" for status, _, _ in operations)
    refused = len(statuses) - len(statuses.lstrip("B"))
    if len(operations) != 31 or not refused or refused == len(statuses) or "B" in statuses[refused:] \
            or "X" in statuses:
        messages.append(f"{label}: statuses {statuses} (B BUSY, K OK), expected a run of BUSY then only OK")
        return
    address = operations[0][1]
    column = 5 if domain == "core" else 6
    start = None
    for fields in events:
        if fields[0] == "mark" and len(fields) == 3 and fields[1] == label:
            start = event_time(fields, 2)
    if start is None:
        raise CheckError(f"no mark of {label} in events.log")
    accesses = [f for f in events if f[0] == "busop" and len(f) == 7 and event_time(f, 1) > start
                and int(f[2], 16) == address]
    if len(accesses) < len(operations):
        raise CheckError(f"{label}: {len(accesses)} bus accesses to 0x{address:x} logged, {len(operations)} expected")
    accesses = accesses[:len(operations)]
    cycles = [int(f[column]) for f in accesses]
    if [int(f[4]) for f in accesses] != [status for status, _, _ in operations]:
        messages.append(f"{label}: the bench logged other statuses than the reply carries")
    busy_cycles = [c for c, (status, _, _) in zip(cycles, operations) if status == 1]
    first_ok = cycles[refused]
    notes.append(f"{label}: {refused} accesses refused, the last requested at ctrl_clk cycle {busy_cycles[-1]} "
                 f"after {domain}_clk's release (0 in reset), the first carried out at cycle {first_ok}")
    if first_ok < 1:
        messages.append(f"{label}: an access was carried out while {domain}_clk was in reset")

    after = last_reply(replies, "after_train")
    if domain == "sdram":
        write = register(after, 0x40)[1]
        acked = register(after, 0x44)[1]
        values = {data for status, _, data in operations if status == 0}
        if acked != write or values != {write}:
            messages.append(f"after SOFT_RESET.sdram LOG_WRITE reads {sorted(values)} in the frame and {write} "
                            f"after it, LOG_ACKED {acked}; all equal expected")
        firsts = [f for f in events if f[0] == "sdram_first" and len(f) == 5 and event_time(f, 1) > start]
        if not firsts:
            messages.append("no SDRAM command after SOFT_RESET.sdram")
        elif firsts[0][3] != "010" or firsts[0][4] != "1":
            messages.append(f"the first SDRAM command after SOFT_RESET.sdram is {firsts[0][3]} with A10 "
                            f"{firsts[0][4]}, PRECHARGE ALL expected")
        else:
            notes.append(f"PRECHARGE ALL {firsts[0][2]} sdram_clk cycles after the release")
    else:
        for link in range(4):
            state = register(after, LINK_STATUS + 4 * link)[1] >> 4 & 7
            if state != STATES["NOT_STARTED"]:
                messages.append(f"LINK_STATUS[{link}].state is {state} after START with the links training, "
                                f"NOT_STARTED expected")


# ARP REPLIES AROUND A RESET
ARP_WIRE_NS = 72 * 8.0      # preamble, 60 bytes and FCS
ARP_FIRST_BYTE = -24        # a reply chosen before the reset may wait out the gap before its preamble
ARP_LAST_BYTE = 16          # the card's own addresses start at byte 22, and the transmitter fetches ahead


def check_arp_bursts(labels, events, messages, notes):
    # The byte of the next ARP reply on the wire as ctrl_clk's reset asserted,
    # in each burst, negative in the preamble or before it. At least one reply
    # must have had its sender fields still to send, or the case tested nothing.
    resets = [event_time(f, 3) for f in events if len(f) == 4 and f[:3] == ["reset", "ctrl", "1"]]
    ends = [event_time(f, 2) for f in events if len(f) == 3 and f[:2] == ["host", "arp_frame"]]
    covered = 0
    for label in labels:
        begin = [f for f in events if len(f) == 5 and f[:3] == ["host", "arp_burst", label]]
        end = [f for f in events if len(f) == 5 and f[:3] == ["host", "arp_burst_end", label]]
        if not begin or not end:
            raise CheckError(f"no ARP burst {label} in events.log")
        start, stop = event_time(begin[0], 3), event_time(end[0], 3)
        inside = [time for time in resets if start <= time <= stop]
        if len(inside) != 1:
            messages.append(f"{label}: {len(inside)} resets of ctrl_clk during the ARP burst, one expected")
            continue
        reset = inside[0]
        later = [time for time in ends if time > reset]
        byte = int((reset - later[0] + ARP_WIRE_NS) // 8) - 8 if later else None
        answered = f"{end[0][4]} of {begin[0][4]} requests answered"
        if byte is None or byte < ARP_FIRST_BYTE:
            notes.append(f"{label}: ctrl_clk reset at {reset / 1000:.3f} us between ARP replies, {answered}")
            continue
        notes.append(f"{label}: ctrl_clk reset at {reset / 1000:.3f} us at byte {byte} of an ARP reply, {answered}")
        if byte < ARP_LAST_BYTE:
            covered += 1
    if not covered:
        messages.append(f"in no ARP burst did ctrl_clk's reset assert between bytes {ARP_FIRST_BYTE} and "
                        f"{ARP_LAST_BYTE - 1} of a reply, so the case did not test a reset in a reply's header")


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
        sent = []
        acks = []
        occupancy = {}
        records, frames, resyncs = read_records(folder / "records.log", sent, acks)
        replies, relocks, lost = read_registers(folder / "registers.log", occupancy)
        events = read_events(folder / "events.log")
        check_sequence(records, resyncs, messages)
        check_replies(replies, lost, expectation["busy_labels"], messages,
                      {(label, index) for label, index, _, _ in expectation["extra"].get("expect_status", [])})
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
        for label, index, status, what in extra.get("expect_status", []):
            operations = last_reply(replies, label)
            if index >= len(operations) or operations[index][0] != status:
                seen = STATUS_NAMES[operations[index][0]] if index < len(operations) else "nothing"
                messages.append(f"{what} answered {seen} at {label}, expected {STATUS_NAMES[status]}")
        for label, index, value, what in extra.get("expect_ops", []):
            operations = last_reply(replies, label)
            if index >= len(operations) or operations[index][2] != value:
                seen = f"0x{operations[index][2]:x}" if index < len(operations) else "nothing"
                messages.append(f"{what} reads {seen} at {label}, expected 0x{value:x}")
        for label, address, values, what in extra.get("expect_reads", []):
            seen = [data for _, where, data in last_reply(replies, label) if where == address]
            if seen != values:
                wrong = [i for i, (a, b) in enumerate(zip(seen, values)) if a != b]
                messages.append(f"{what}: {len(wrong) + abs(len(seen) - len(values))} of {len(values)} reads "
                                f"differ at {label}" + (f", first at read {wrong[0]}: 0x{seen[wrong[0]]:x} for "
                                                        f"0x{values[wrong[0]]:x}" if wrong else ""))
        if "mdio_frames" in extra or "mdio_absent" in extra or "poll_interval" in extra:
            check_mdio(extra, events, messages, notes)
        if "train" in extra:
            check_train(extra, replies, events, messages, notes)
        if "leftovers" in extra:
            check_leftovers(extra["leftovers"], records, messages)
        if "arp_bursts" in extra:
            check_arp_bursts(extra["arp_bursts"], events, messages, notes)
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
        check_statistics(expectation, replies, occupancy, records, sent, resyncs, events, messages, notes, acks)
        if "program_n" in extra:
            check_program_n(extra["program_n"], events, messages, notes)
        if "phy_reset_pulse" in extra:
            check_phy_reset(extra["phy_reset_pulse"], events, messages, notes)
        notes += ready_falls(folder / "events.log")
        notes.append(f"{len(records)} records held, {len(frames)} drain frames")
    except CheckError as problem:
        messages.append(str(problem))
    except (FileNotFoundError, json.JSONDecodeError) as problem:
        messages.append(f"cannot check: {problem}")
    return not messages, messages, notes
