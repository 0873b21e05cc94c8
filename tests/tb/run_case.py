#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path[:0] = [str(HERE.parents[1] / "sw"), str(HERE)]
sys.dont_write_bytecode = True

import check  # noqa: E402
import scenarios  # noqa: E402

WALL_LIMIT_S = 900
SMOKE_SEEDS = {"power_up_ready": [1, 2]}


def prepare(name, seed, folder):
    scenario = scenarios.build(name, seed)
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("result.txt", "records.log", "registers.log", "events.log"):
        (folder / stale).unlink(missing_ok=True)
    for board in scenario.boards:
        board.write(folder / f"board{board.link}.txt")
    (folder / "script.txt").write_text(scenario.script.text())
    (folder / "expect.json").write_text(json.dumps(scenario.expectation(), indent=1))
    return scenario


def run(name, seed, binary, root):
    folder = root / (name if seed == 1 else f"{name}_s{seed}")
    begin = time.monotonic()
    try:
        scenario = prepare(name, seed, folder)
    except (KeyError, ValueError, OSError) as problem:
        return name, seed, False, [f"cannot build the case: {problem}"], [], folder, 0.0
    speed = ""
    if scenario.boards:
        command = [str(binary)] + [f"+board{link}={folder / f'board{link}.txt'}" for link in range(4)]
        command += [f"+script={folder / 'script.txt'}", f"+out={folder}", f"+timeout_us={scenario.timeout_us}",
                    f"+wall_limit_s={WALL_LIMIT_S}", f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
        (folder / "command.txt").write_text(" ".join(command) + "\n")
        try:
            with open(folder / "sim.log", "w") as log:
                completed = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                           timeout=WALL_LIMIT_S + 60)
            code = completed.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
        text = (folder / "sim.log").read_text(errors="replace")
        found = re.search(r"SPEED (.*)", text)
        speed = found.group(1) if found else ""
    passed, messages, notes = check.check_run(folder)
    if scenario.boards and code != 0:
        passed = False
        messages.insert(0, f"simulator exit status {code}: "
                        + " ".join(line for line in text.splitlines() if line.startswith(("STALL", "WALL", "%Error")))[:300])
    if speed:
        notes.append(speed)
    notes += scenario.extra.get("limitations", [])
    wall = time.monotonic() - begin
    (folder / "verdict.txt").write_text(("PASS" if passed else "FAIL") + "\n" + "\n".join(messages + notes) + "\n")
    return name, seed, passed, messages, notes, folder, wall


def report(outcome, stream=sys.stdout):
    name, seed, passed, messages, notes, folder, wall = outcome
    label = name if seed == 1 else f"{name} (seed {seed})"
    print(f"{'PASS' if passed else 'FAIL'} {label} [{wall:.0f} s]", file=stream)
    for line in messages[:10]:
        print(f"    {line}", file=stream)
    for line in notes:
        print(f"    note: {line}", file=stream)
    stream.flush()


DOMAIN_ABORT_MISS = ("a reset of a shared domain alone does not assert the per-link resets of a FLUSHING link, so "
                     "the link does not train again and its lane goes on flushing the aborted scan into the log")

# Cases that fail for a reason recorded here. They still run, and a listed case that passes fails
# the run, so the list cannot go stale.
KNOWN_MISSES = {
    "murphi_drain_mutation_free_at_send": "the trace needs a full log, and the card's log of 838,860 "
                                          "records cannot be filled in a top-level run",
    "reset_sdram_flushing": DOMAIN_ABORT_MISS,
    "reset_eth_tx_flushing": DOMAIN_ABORT_MISS,
    "reset_eth_rx_flushing": DOMAIN_ABORT_MISS,
    "reset_sdram_full_fifos": DOMAIN_ABORT_MISS,
    "idle_bit_error": "outside a scan the receiver realigns on the first bad idle word, so a single bit error "
                      "takes the link down",
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run top-level testbench cases and check them.")
    parser.add_argument("cases", nargs="*", help="case names")
    parser.add_argument("--binary", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--smoke", action="store_true", help="every case, in parallel")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--list", action="store_true")
    arguments = parser.parse_args(argv)

    names = scenarios.names()
    if arguments.list:
        print("\n".join(names))
        return 0
    if arguments.smoke:
        long_cases = scenarios.long_names()
        jobs = [(name, seed) for name in names if name not in long_cases
                for seed in SMOKE_SEEDS.get(name, [arguments.seed])]
    else:
        unknown = [name for name in arguments.cases if name not in names]
        if unknown or not arguments.cases:
            print(f"unknown or no case: {' '.join(unknown)}; known: {' '.join(names)}", file=sys.stderr)
            return 2
        jobs = [(name, arguments.seed) for name in arguments.cases]
    if not arguments.binary.exists():
        print(f"no simulator at {arguments.binary}", file=sys.stderr)
        return 2

    begin = time.monotonic()
    outcomes = []
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = [pool.submit(run, name, seed, arguments.binary.resolve(), arguments.out.resolve())
                   for name, seed in jobs]
        for future in futures:
            outcome = future.result()
            report(outcome)
            outcomes.append(outcome)

    failed = [o for o in outcomes if not o[2]]
    missed = [o for o in failed if o[0] in KNOWN_MISSES]
    unexpected = [o for o in outcomes if o[2] and o[0] in KNOWN_MISSES]
    summary = arguments.out / "summary.txt"
    with open(summary, "w") as stream:
        for outcome in outcomes:
            report(outcome, stream)
        print(f"{len(outcomes) - len(failed)} of {len(outcomes)} passed in {time.monotonic() - begin:.0f} s",
              file=stream)
    for name, *_ in missed:
        print(f"known miss {name}: {KNOWN_MISSES[name]}")
    for name, *_ in unexpected:
        print(f"{name} is listed as a known miss but passed; take it off the list")
    print(f"{len(outcomes) - len(failed)} of {len(outcomes)} passed in {time.monotonic() - begin:.0f} s "
          f"(summary in {summary})")
    print(f"{len(outcomes) - len(failed)} passed, {len(failed) - len(missed)} failed, {len(missed)} known misses")
    return 1 if len(failed) > len(missed) or unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
