#!/usr/bin/env python3
import argparse
import random
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path[:0] = [str(HERE.parents[1] / "sw"), str(HERE)]

from chilkoot.descriptor import Descriptor, Field, Slot  # noqa: E402
from chilkoot.model import candidates  # noqa: E402
import lane_run  # noqa: E402

LIMIT = 1 << 71
OPERATORS = ("SUM", "COUNT", "MIN", "MAX", "NONE")
SPILL_COST = 137100                 # a lane's spill share, as in the sweep
SINKS = (["+ready_percent=100"], ["+ready_percent=30"], ["+ready_percent=5"],
         [f"+record_cost={SPILL_COST}", "+bucket_depth=2"], ["+record_cost=20000"])


# DESCRIPTOR
def random_descriptor(rng, mode):
    operators = ["SUM"] * 6 if rng.random() < 0.3 else [rng.choice(OPERATORS) for _ in range(6)]
    slots = [Slot(op, None if op in ("COUNT", "NONE") else f"c{t}") for t, op in enumerate(operators)]
    seeds = (rng.getrandbits(64), rng.getrandbits(64))
    desc = Descriptor(row_width=8, key_fields=[(0, 8)], key_mode=mode, seeds=seeds,
                      columns=[Field(0, 8, True)] * 6, slots=slots)
    desc.validate()
    return desc


# KEYS AND VALUES
# Colliding keys share a candidate index in one bank, so that evictions, fills
# of the other bank and forwarding between them are frequent.
def colliding_keys(rng, desc, count):
    if desc.key_mode == "direct":
        base = rng.getrandbits(10)
        keys = [rng.getrandbits(54) << 10 | base for _ in range(count)]
        return keys + [rng.getrandbits(54) << 10 | (base ^ 1) for _ in range(count // 2)]
    target = (rng.randrange(512), rng.randrange(512))
    pools = ([], [])
    while len(pools[0]) < count or len(pools[1]) < count:
        key = rng.getrandbits(64)
        for bank, (_, index) in enumerate(candidates(desc, key)):
            if index == target[bank] and len(pools[bank]) < count:
                pools[bank].append(key)
    return pools[0] + pools[1]


def random_value(rng, large):
    draw = rng.random()
    if large and draw < 0.25:
        return rng.choice([LIMIT - 1, -LIMIT, LIMIT // 2, -(LIMIT // 2), LIMIT - 2, LIMIT // 3 * 2, -(LIMIT // 3 * 2)])
    if large and draw < 0.5:
        return rng.randrange(-LIMIT, LIMIT)
    if draw < 0.7:
        return rng.randrange(-1000, 1000)
    return rng.randrange(-(1 << 63), 1 << 63)


# STREAM
# One to three scans. A scan may end early in a reset, which the bench
# answers with a clear, as the card does after an abort.
def random_stream(rng, mode):
    desc = random_descriptor(rng, mode)
    events = [("clear",)]
    scans = rng.randint(1, 3)
    for scan in range(scans):
        kind = rng.choice(["few", "collide", "random", "mixed"])
        if kind == "few":
            keys = [rng.getrandbits(64) for _ in range(rng.randint(1, 4))]
        elif kind == "collide":
            keys = colliding_keys(rng, desc, rng.randint(2, 5))
        elif kind == "random":
            keys = [rng.getrandbits(rng.choice([10, 16, 64])) for _ in range(rng.randint(50, 1500))]
        else:
            keys = colliding_keys(rng, desc, 3) + [rng.getrandbits(64) for _ in range(rng.randint(1, 40))]
        large = rng.random() < 0.5
        mark_rate = rng.choice([0, 0.05, 0.3])
        idle_rate = rng.choice([0, 0.05, 0.3])
        updates = rng.randint(20, 1500)
        hot = rng.random() < 0.3
        reset_at = rng.randrange(updates) if rng.random() < 0.15 else None
        for n in range(updates):
            key = keys[0] if hot and rng.random() < 0.5 else rng.choice(keys)
            events.append(("update", key, [(random_value(rng, large), rng.random() < mark_rate) for _ in range(6)]))
            if rng.random() < idle_rate:
                events.append(("idle", rng.randint(1, 20)))
            if n == reset_at:
                events += [("idle", rng.randint(0, 6)), ("reset", rng.randint(1, 3)), ("clear",)]
                break
        else:
            events.append(("end",))
            if scan + 1 < scans:
                events.append(("clear",))
    return desc, events


def run_seed(binary, out, seed):
    rng = random.Random(seed)
    mode = "direct" if rng.random() < 0.3 else "hash"
    desc, events = random_stream(rng, mode)
    sink = rng.choice(SINKS)
    try:
        result = lane_run.run_bench(binary, Path(out) / f"seed{seed}", desc.encode(), events, sink + [f"+seed={seed}"])
        problems = lane_run.compare(desc, events, result)
    except (RuntimeError, ValueError) as error:
        problems = [str(error)]
    updates = sum(1 for event in events if event[0] == "update")
    return seed, mode, updates, sink, problems


def main():
    parser = argparse.ArgumentParser(description="Random update streams through the lane RTL, checked against the model.")
    parser.add_argument("--binary", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", type=int, default=240)
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    seeds = range(args.first, args.first + args.seeds)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda seed: run_seed(args.binary, args.out, seed), seeds))

    failures = 0
    for seed, mode, updates, sink, problems in results:
        if problems:
            failures += 1
            print(f"FAIL seed {seed} ({mode}, {updates} updates, {' '.join(sink)}): " + "; ".join(problems[:3]))
    print(f"{len(results) - failures} of {len(results)} streams match the model")
    sys.exit(1 if failures or not results else 0)


if __name__ == "__main__":
    main()
