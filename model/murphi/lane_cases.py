#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path[:0] = [str(ROOT / "sw"), str(ROOT / "tests" / "tb")]

MODEL = HERE / "lane.m"
VALUE_UNIT = 1 << 70
SLOT_MIN, SLOT_MAX = -2, 1
SETTLE = 7                      # idle cycles after the trace, so the pipeline is empty before the end of scan

# FAULTS
# Each entry is (change, what the case exercises, [(text in lane.m, its replacement), ...]).
FORWARD_S6 = ("      elsif s6.full & same_place(s6.entry.key, s6.bank, s3.key, b) then",
              "      elsif false & same_place(s6.entry.key, s6.bank, s3.key, b) then")
FORWARD_S7 = ("      elsif s7.full & same_place(s7.entry.key, s7.bank, s3.key, b) then",
              "      elsif false & same_place(s7.entry.key, s7.bank, s3.key, b) then")
PRESELECT_S6 = ("      elsif s6.full & same_place(s6.entry.key, s6.bank, s3.key, target) then",
                "      elsif false & same_place(s6.entry.key, s6.bank, s3.key, target) then")
PRESELECT_S7 = ("      elsif s7.full & same_place(s7.entry.key, s7.bank, s3.key, target) then",
                "      elsif false & same_place(s7.entry.key, s7.bank, s3.key, target) then")
INVARIANTS_OFF = [
    ('invariant "data"\n  phase = MAPPING | phase = CLEARING |',
     'invariant "data"\n  true | phase = MAPPING | phase = CLEARING |'),
    ('invariant "ownership"\n  phase = MAPPING | phase = CLEARING |',
     'invariant "ownership"\n  true | phase = MAPPING | phase = CLEARING |'),
]
BANK1_HIT = """    elsif half[1].valid & half[1].key = s3.key then
      target := 1;
      next4.action := HIT;
"""
BANK0_FILL = """    elsif !half[0].valid then
      target := 0;
      next4.action := FILL;
"""

MUTATIONS = {
    "no_write_behind": (
        "S6 and S7 dropped from key and value forwarding",
        "A key updated again soon after its last update reads its entry at or after the edge where that "
        "update is written, so only a write-behind copy holds it.",
        [FORWARD_S6, FORWARD_S7, PRESELECT_S6, PRESELECT_S7]),
    "no_write_behind_hit": (
        "S6 and S7 dropped, with the data and ownership invariants off",
        "A resident key updated again soon after its last update must hit the write-behind copy and not "
        "the older RAM data.",
        [FORWARD_S6, FORWARD_S7, PRESELECT_S6, PRESELECT_S7] + INVARIANTS_OFF),
    "no_s7_forwarding": (
        "S7 dropped from key and value forwarding",
        "A key updated again four cycles after its last update reads its entry at the edge where that "
        "update is written, so only the S7 copy holds it.",
        [FORWARD_S7, PRESELECT_S7]),
    "no_s7_forwarding_hit": (
        "S7 dropped, with the data and ownership invariants off",
        "A resident key updated again four cycles after its last update must hit the S7 copy and not the "
        "older RAM data.",
        [FORWARD_S7, PRESELECT_S7] + INVARIANTS_OFF),
    "key_forwarding": (
        "forwarding matched on key and bank instead of bank and index",
        "Two keys on one entry back to back: the second sees the first's key half by bank and index and "
        "evicts it.",
        [("  return b1 = b2 & candidate[k1][b1] = candidate[k2][b2];", "  return b1 = b2 & k1 = k2;")]),
    "no_s4_key_forwarding": (
        "S4 dropped from key half forwarding",
        "Back-to-back updates of a new key: the second hits the entry whose key half the first settled "
        "in its S3.",
        [("      if s4.full & same_place(s4.key, s4.bank, s3.key, b) then",
          "      if false & same_place(s4.key, s4.bank, s3.key, b) then")]),
    "no_alu_bypass": (
        "S4 always uses the S3 pre-selection",
        "Back-to-back updates of one key: the second takes its value half from the first's ALU result "
        "in S5.",
        [("      if s5.full & same_place(s5.entry.key, s5.bank, s4.key, s4.bank) then\n        old.value",
          "      if false & same_place(s5.entry.key, s5.bank, s4.key, s4.bank) then\n        old.value")]),
    "no_s5_preselect": (
        "S5 dropped from the S3 value pre-selection",
        "Updates of one key two cycles apart: the second pre-selects its value half from the first "
        "while it is in S5.",
        [("      if s5.full & same_place(s5.entry.key, s5.bank, s3.key, target) then\n        pre := s5.entry;",
          "      if false & same_place(s5.entry.key, s5.bank, s3.key, target) then\n        pre := s5.entry;")]),
    "admission_no_margin": (
        "free entries compared with the updates in S1 to S5, without the plus one",
        "Keys that evict one another on one entry with the drain held: an update must wait until the "
        "victim buffer has room for every update in flight and its own.",
        [("  return capacity - fill >= in_flight() + 1;", "  return capacity - fill >= in_flight();")]),
    "admission_counts_four": (
        "admission counts the updates in S1 to S4 only",
        "Keys that evict one another on one entry with the drain held: the update in S5 still pushes "
        "a victim, so admission must count it.",
        [("  if s5.full then count := count + 1; end;\n  return count;", "  return count;")]),
    "no_bank1_compare": (
        "no key compare on bank 1",
        "A key filled into bank 1 behind another key in bank 0 is updated again, and each update hits "
        "bank 1.",
        [(BANK1_HIT + "    elsif !half[0].valid then", "    elsif !half[0].valid then")]),
    "drain_youngest": (
        "the victim buffer drains its youngest record",
        "Two records of one key wait together in the victim buffer and leave oldest first.",
        [("""    head := buffer[0];
    for j: Slot do
      if j < VICTIMS - 1 then
        buffer[j] := buffer[j + 1];
      end;
    end;
    undefine buffer[VICTIMS - 1];
""", """    head := buffer[fill - 1];
    undefine buffer[fill - 1];
""")]),
    "flush_waits_write_behind": (
        "S6 keeps its copy and the flush waits for S6 and S7 to empty",
        "The flush starts once S1 to S5 are empty, whatever the write-behind registers hold.",
        [("  flush_ready := pipeline_empty();", "  flush_ready := pipeline_empty() & !s6.full & !s7.full;"),
         ("  undefine next6;\n  next6.full := s5.full;\n  if s5.full then\n",
          "  next6 := s6;\n  if s5.full then\n    next6.full := true;\n"),
         ('cover "flush record"\n  fill > 0 & buffer[0].reason = FLUSH;', "")]),
    "fill_before_hit": (
        "fill an invalid bank 0 before comparing bank 1",
        "",
        [(BANK1_HIT + BANK0_FILL, BANK0_FILL + BANK1_HIT)]),
}


# RUN
def run_mutation(name, folder, timeout):
    change, _, edits = MUTATIONS[name]
    text = MODEL.read_text()
    for old, new in edits:
        if text.count(old) != 1:
            raise RuntimeError(f"{name}: the text to change occurs {text.count(old)} times in {MODEL.name}")
        text = text.replace(old, new)
    folder.mkdir(parents=True, exist_ok=True)
    source = folder / f"lane_{name}.m"
    source.write_text(text)
    program = folder / name
    subprocess.run(["rumur", "--deadlock-detection", "stuck", "--threads", "1", str(source),
                    "--output", f"{program}.c"], check=True, capture_output=True)
    subprocess.run(["gcc", "-O2", "-mcx16", "-std=gnu11", "-o", str(program), f"{program}.c", "-lpthread"],
                   check=True, capture_output=True)
    completed = subprocess.run([str(program)], capture_output=True, text=True, timeout=timeout)
    output = completed.stdout + completed.stderr
    (folder / f"{name}.txt").write_text(output)
    return output


def first_failure(output):
    match = re.search(r"The following is the error trace for the error:\s*\n\s*(.+?)\n", output)
    if match:
        text = match.group(1).strip().rstrip(".").replace('"', "")
        text = re.sub(r"^Assertion failed: \S+: ", "assertion ", text)
        return re.sub(r"^[Ii]nvariant (.+) failed$", r"invariant \1", text)
    match = re.search(r'liveness property "(.+)" violated', output)
    if match:
        return f"liveness {match.group(1)}"
    if "No error found" in output:
        return None
    raise RuntimeError("the verifier neither found an error nor finished cleanly")


def states(output):
    match = re.search(r"(\d+) states, \d+ rules fired", output)
    if not match:
        raise RuntimeError("no state count in the verifier's output")
    return int(match.group(1))


# TRACE
def parse_trace(output):
    # A safety error's trace is bracketed, and a liveness trace runs from its heading to the status.
    if "error trace for the error" in output:
        body = output[output.index("error trace for the error"):output.index("End of the error trace")]
    else:
        start = output.index("violated:")
        body = output[start:output.index("==========", start)]
    steps = []
    for block in body.split("----------"):
        lines = [line for line in block.strip().splitlines() if line]
        heads = [i for i, line in enumerate(lines) if line.startswith(("Rule ", "Startstate "))]
        if not heads:
            continue
        head = lines[heads[0]]
        changes = dict(line.split(":", 1) for line in lines[heads[0] + 1:] if ":" in line)
        match = re.match(r'(?:Rule|Startstate) "([^"]+)"(.*) fired', head)
        arguments = dict(re.findall(r"(\w+): (\S+?)(?:,|$)", match.group(2)))
        steps.append((match.group(1), arguments, changes))
    return steps


def last_scan(steps):
    direct = None
    home, index, capacity = {}, {}, None
    fill = 0
    phase = "MAPPING"
    cycles = []
    held = []
    for rule, arguments, changes in steps:
        clearing = phase in ("MAPPING", "CLEARING")
        if rule == "mode":
            direct = arguments["m"] == "true"
        elif rule in ("direct map", "seeded map"):
            key = arguments["k"]
            if rule == "direct map":
                home[key] = int(arguments["b"])
                index[key] = {0: int(arguments["i"]), 1: int(arguments["i"])}
            else:
                index.setdefault(key, {})[int(arguments["b"])] = int(arguments["i"])
        elif rule == "mapped":
            capacity = int(arguments["c"])
            cycles, held = [], []
        elif rule in ("start", "abort"):
            cycles, held = [], []
        elif rule in ("update", "idle", "end of scan") and not clearing:
            if fill > 0 and arguments.get("d") == "false":
                held.append(len(cycles))
            if rule == "update":
                cycles.append({"key": arguments["k"], "value": int(arguments["v"])})
            elif rule == "idle":
                cycles.append({"idle": 1})
            else:
                cycles.append({"end_of_scan": True})
        if "fill" in changes:
            fill = int(changes["fill"])
        if "phase" in changes:
            phase = changes["phase"]
    return direct, home, index, capacity, cycles, held


def compact(cycles):
    # Idle cycles merge, and nothing after the end of scan reaches the lane.
    result = []
    for item in cycles:
        if result and "end_of_scan" in result[-1]:
            break
        if "idle" in item and result and "idle" in result[-1]:
            result[-1] = {"idle": result[-1]["idle"] + 1}
        else:
            result.append(dict(item))
    return result


# CASE
def expected_records(mode, keys, cycles):
    from chilkoot.model import Lane
    from murphi import lane_descriptor
    lane = Lane(lane_descriptor(mode))
    records = []
    for item in cycles:
        if "key" in item:
            records += lane.update(keys[item["key"]], [(item["value"] * VALUE_UNIT, False)] + [(0, False)] * 5)
        elif "end_of_scan" in item:
            records += lane.flush()
    names = {value: name for name, value in keys.items()}
    out = []
    for record in records:
        if record.reason == "END":
            out.append({"reason": "END"})
        else:
            out.append({"reason": record.reason, "key": names[record.key], "value": record.values[0] // VALUE_UNIT})
    return out


def build_case(name, failure, output, updates):
    change, description, _ = MUTATIONS[name]
    direct, home, index, capacity, cycles, held = last_scan(parse_trace(output))
    order = []
    for item in cycles:
        if "key" in item and item["key"] not in order:
            order.append(item["key"])
    letters = {key: chr(ord("A") + n) for n, key in enumerate(order)}
    cycles = [{"key": letters[item["key"]], "value": item["value"]} if "key" in item else item for item in cycles]
    if not any("end_of_scan" in item for item in cycles):
        cycles += [{"idle": SETTLE}, {"end_of_scan": True}]
    cycles = compact(cycles)

    case = {
        "description": description,
        "source": f"lane model mutation {name}: {change}",
        "caught_by": failure,
        "generator": "model/murphi/lane_cases.py",
        "scale": {"entries_per_bank": 2, "keys": 3, "slot_bits": 2, "victim_buffer": capacity, "updates": updates},
        "mode": "direct" if direct else "seeded",
    }
    if direct:
        keys = {letters[k]: home[k] | index[k][0] << 1 | n << 10 for n, k in enumerate(order)}
        case["keys"] = {letter: f"0x{value:016x}" for letter, value in keys.items()}
    else:
        used = sorted({index[k][b] for k in order for b in (0, 1)})
        symbol = {value: "pq"[n] for n, value in enumerate(used)}
        case["candidates"] = {letters[k]: {"bank0": symbol[index[k][0]], "bank1": symbol[index[k][1]]} for k in order}
        from murphi import lane_descriptor, seeded_keys
        keys = seeded_keys(lane_descriptor("seeded"), case["candidates"])
    case["slots"] = {"0": "SUM"}
    case["value_unit"] = "2^70"
    case["drain"] = {"held_in_cycles": held} if held else "free"
    case["cycles"] = cycles
    totals = {}
    for item in cycles:
        if "key" in item:
            totals[item["key"]] = totals.get(item["key"], 0) + item["value"]
    case["expect"] = {
        "records": expected_records("direct" if direct else "seeded", keys, cycles),
        "totals": totals,
        "flags": {key: not SLOT_MIN <= total <= SLOT_MAX for key, total in totals.items()},
    }
    return case


def format_case(case):
    # One line for each small object and for each cycle or record, as in the other traces.
    def line(value):
        return json.dumps(value, separators=(", ", ": "))

    lines = []
    for name, value in case.items():
        if name == "cycles":
            items = ",\n".join(f"    {line(item)}" for item in value)
            lines.append(f'  "cycles": [\n{items}\n  ]')
        elif name == "expect":
            records = ",\n".join(f"      {line(item)}" for item in value["records"])
            rest = "".join(f',\n    "{key}": {line(item)}' for key, item in value.items() if key != "records")
            lines.append(f'  "expect": {{\n    "records": [\n{records}\n    ]{rest}\n  }}')
        else:
            lines.append(f'  "{name}": {line(value)}')
    return "{\n" + ",\n".join(lines) + "\n}\n"


def main():
    parser = argparse.ArgumentParser(description="Run each planted fault of the lane model and write its trace as a case.")
    parser.add_argument("--build", required=True, help="folder for the mutated models and their runs")
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases" / "murphi"))
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--reuse", action="store_true", help="take the verifier output already in the build folder")
    parser.add_argument("names", nargs="*", default=list(MUTATIONS))
    args = parser.parse_args()

    updates = int(re.search(r"UPDATES: (\d+);", MODEL.read_text()).group(1))
    status = 0
    for name in args.names:
        saved = Path(args.build) / f"{name}.txt"
        output = saved.read_text() if args.reuse else run_mutation(name, Path(args.build), args.timeout)
        failure = first_failure(output)
        count = states(output)
        if failure is None:
            # A fault with no case description is known to behave as the design.
            known = not MUTATIONS[name][1]
            print(f"{name}: no check fails ({count} states), no case written" + ("" if known else ", MISSED"))
            status |= not known
            continue
        case = build_case(name, failure, output, updates)
        path = Path(args.cases) / f"lane_mutation_{name}.json"
        path.write_text(format_case(case))
        print(f"{name}: {failure} ({count} states), {path.name} with {len(case['cycles'])} cycle entries")
    sys.exit(status)


if __name__ == "__main__":
    main()
