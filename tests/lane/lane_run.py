import subprocess
from dataclasses import dataclass, field, replace
from pathlib import Path

from chilkoot.descriptor import Descriptor, MASK64
from chilkoot.model import Lane, REASONS, candidates

MASK72 = (1 << 72) - 1
ENTRY_WORDS = 14


# COMMANDS
# Each update carries the seeded index of both banks, as the expression unit
# hands it over, in direct mode too, where the lane must take its index from
# the key instead.
def command_lines(words, events):
    seeded = replace(Descriptor.decode(words), key_mode="hash")
    lines = ["desc " + " ".join(f"{word:08x}" for word in words)]
    for event in events:
        kind = event[0]
        if kind == "update":
            _, key, contributions = event
            values = " ".join(f"{value & MASK72:018x}" for value, _ in contributions)
            marks = sum(1 << t for t, (_, marked) in enumerate(contributions) if marked)
            index = " ".join(f"{index:03x}" for _, index in candidates(seeded, key))
            lines.append(f"update {key:016x} {values} {marks:02x} {index}")
        elif kind in ("idle", "reset"):
            lines.append(f"{kind} {event[1]}")
        else:
            lines.append(kind)
    return "\n".join(lines) + "\n"


# RECORDS
@dataclass
class LaneRecord:
    reason: str
    key: int
    values: list
    flags: list


def decode_entry(words):
    entry = sum(word << (36 * j) for j, word in enumerate(words))
    reason = REASONS[(entry & 1) | (entry >> 65 & 1) << 1]
    values = []
    flags = []
    for t in range(6):
        raw = entry >> (66 + 73 * t) & MASK72
        values.append(raw - (1 << 72) if raw >> 71 else raw)
        flags.append(bool(entry >> (138 + 73 * t) & 1))
    return LaneRecord(reason, entry >> 1 & MASK64, values, flags)


@dataclass
class BenchResult:
    records: list = field(default_factory=list)    # one list per scan segment, split at resets
    flushed: list = field(default_factory=list)
    stats: dict = field(default_factory=dict)
    log: str = ""


def parse_records(text):
    result = BenchResult(records=[[]])
    for line in text.splitlines():
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "record":
            if len(parts) != 1 + ENTRY_WORDS:
                raise ValueError(f"record line with {len(parts) - 1} words")
            result.records[-1].append(decode_entry([int(word, 16) for word in parts[1:]]))
        elif parts[0] == "reset":
            result.records.append([])
        elif parts[0] == "flushed":
            result.flushed.append(int(parts[1]))
        elif parts[0] == "stats":
            result.stats = {name: int(value) for name, value in (item.split("=") for item in parts[1:])}
        else:
            raise ValueError(f"unexpected line in the record file: {line}")
    if not result.stats:
        raise ValueError("the record file has no stats line, so the bench did not finish")
    return result


def run_bench(binary, folder, words, events, plusargs=()):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    commands = folder / "commands.txt"
    records = folder / "records.txt"
    records.unlink(missing_ok=True)
    commands.write_text(command_lines(words, events))
    completed = subprocess.run([str(binary), f"+commands={commands}", f"+records={records}", *plusargs],
                               capture_output=True, text=True, timeout=3600)
    log = completed.stdout + completed.stderr
    (folder / "bench.log").write_text(log)
    if completed.returncode != 0 or "ERROR" in log or "%Error" in log or not records.exists():
        raise RuntimeError(f"bench failed (exit {completed.returncode}): {log[-600:]}")
    result = parse_records(records.read_text())
    result.log = log
    return result


# MODEL
def model_records(desc, events):
    # Scans are split at every reset, where the lane drops what it holds, as the bench does.
    lane = Lane(desc)
    segments = [[]]
    for event in events:
        kind = event[0]
        if kind == "update":
            segments[-1] += lane.update(event[1], event[2])
        elif kind == "end":
            segments[-1] += lane.flush()
        elif kind == "clear":
            lane.clear()
        elif kind == "reset":
            lane.clear()
            segments.append([])
    return segments, lane


def same_record(model, lane):
    return (model.reason == lane.reason and model.key == lane.key and model.values == lane.values
            and model.flags == lane.flags)


def compare(desc, events, result):
    """Returns a list of mismatch messages; empty when the lane matches the model."""
    expected, _ = model_records(desc, events)
    problems = []
    if len(expected) != len(result.records):
        return [f"{len(result.records)} scan segments in the record file, {len(expected)} expected"]
    last = len(expected) - 1
    for n, (want, got) in enumerate(zip(expected, result.records)):
        # A segment that ends in a reset may be cut short at any record.
        if n < last:
            if len(got) > len(want):
                problems.append(f"segment {n}: {len(got)} records before the reset, at most {len(want)} expected")
            want = want[:len(got)]
        elif len(got) != len(want):
            problems.append(f"segment {n}: {len(got)} records, {len(want)} expected")
        for i, (model, lane) in enumerate(zip(want, got)):
            if not same_record(model, lane):
                problems.append(f"segment {n} record {i}: lane {lane}, model {model.reason} key {model.key:#x} "
                                f"values {model.values} flags {model.flags}")
                break
    return problems


def descriptor_words(desc):
    desc.validate()
    return desc.encode()


def decode_descriptor(words):
    return Descriptor.decode(words)
