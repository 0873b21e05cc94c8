#!/usr/bin/env python3
import argparse
import json
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path[:0] = [str(HERE.parents[1] / "sw"), str(HERE)]

from chilkoot.descriptor import Descriptor  # noqa: E402
from chilkoot.model import contributions, extract_key, row_passes  # noqa: E402
import lane_run  # noqa: E402

CASES = ("groups_400", "groups_600", "groups_800", "groups_1000", "dense_1024", "hot_below", "hot_above")

# A lane's share of the spill write rate is 2.19 M records/s over four lanes,
# 0.547 M/s, which at 75 MHz is one record every 137.1 core cycles. The sink
# holds at most two records of credit.
CORE_HZ = 75e6
SPILL_SHARE = 0.547e6
RECORD_COST = round(1000 * CORE_HZ / SPILL_SHARE)
BUCKET_DEPTH = 2


def link_events(desc, link):
    events = [("clear",)]
    rows = [bytes.fromhex(row) for page in link["pages"] for row in page["rows"]]
    for row in rows:
        if row_passes(desc, row):
            events.append(("update", extract_key(desc, row), contributions(desc, row)))
    events.append(("end",))
    return events


def run_link(binary, folder, case, link, depth):
    desc = Descriptor.decode(case["descriptor"])
    events = link_events(desc, link)
    result = lane_run.run_bench(binary, folder, case["descriptor"], events,
                                [f"+record_cost={RECORD_COST}", f"+bucket_depth={depth}"])
    problems = lane_run.compare(desc, events, result)

    _, lane = lane_run.model_records(desc, events)
    want = next(item for item in case["lane"] if item["link"] == link["link"])
    counts = {reason: lane.counts[reason] for reason in ("EVICT", "OVERFLOW", "FLUSH")}
    if any(counts[reason] != want[reason] for reason in counts) or lane.updates != want["updates"]:
        problems.append(f"model counts {counts} for {lane.updates} updates differ from the case's {want}")

    got = {reason: sum(1 for record in result.records[-1] if record.reason == reason)
           for reason in ("EVICT", "OVERFLOW", "FLUSH", "END")}
    stats = result.stats
    if stats["updates"] != lane.updates:
        problems.append(f"bench accepted {stats['updates']} updates, the model took {lane.updates}")
    span = stats["last"] - stats["first"] + 1
    return {
        "case": case["name"],
        "link": link["link"],
        "updates": stats["updates"],
        "update_cycles": span,
        "evict": got["EVICT"],
        "overflow": got["OVERFLOW"],
        "flush": got["FLUSH"],
        "end": got["END"],
        "flush_cycles": result.flushed[-1] - stats["end"] if result.flushed else None,
        "problems": problems,
    }


def main():
    parser = argparse.ArgumentParser(description="Feed the sweep cases into the lane RTL and check its records.")
    parser.add_argument("--binary", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cases", default=str(HERE.parents[0] / "cases" / "sweep"))
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--bucket-depth", type=int, default=BUCKET_DEPTH,
                        help="records of credit the spill sink may hold")
    parser.add_argument("names", nargs="*", default=list(CASES))
    args = parser.parse_args()

    jobs = []
    for name in args.names:
        path = Path(args.cases) / f"{name}.json"
        if not path.exists():
            print(f"FAIL {name}: {path} is missing")
            sys.exit(1)
        case = json.loads(path.read_text())
        for link in case["links"]:
            jobs.append((case, link))

    def work(job):
        case, link = job
        folder = Path(args.out) / case["name"] / f"link{link['link']}"
        try:
            return run_link(args.binary, folder, case, link, args.bucket_depth)
        except (RuntimeError, ValueError, OSError) as error:
            return {"case": case["name"], "link": link["link"], "problems": [str(error)]}

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(work, jobs))

    failed = False
    lines = ["| Case | Updates | Updates per cycle | Evictions per update | Overflow evictions | Flush records "
             "| Flush cycles | Check |",
             "|---|---|---|---|---|---|---|---|"]
    for name in args.names:
        rows = [item for item in results if item["case"] == name]
        bad = [item for item in rows if item["problems"]]
        for item in bad:
            print(f"FAIL {name} link {item['link']}: " + "; ".join(item["problems"][:3]))
        failed |= bool(bad) or not rows
        good = [item for item in rows if not item["problems"]]
        if not good:
            lines.append(f"| {name} | | | | | | | fail |")
            continue
        updates = sum(item["updates"] for item in good)
        cycles = sum(item["update_cycles"] for item in good)
        evict = sum(item["evict"] for item in good)
        overflow = sum(item["overflow"] for item in good)
        flush = sum(item["flush"] for item in good)
        flush_cycles = max(item["flush_cycles"] for item in good)
        check = "pass" if not bad else f"{len(bad)} of {len(rows)} links fail"
        lines.append(f"| {name} | {updates} | {updates / cycles:.3f} | {evict / updates:.4f} | {overflow} | {flush} "
                     f"| {flush_cycles} | {check} |")

    table = "\n".join(lines)
    print(table)
    summary = Path(args.out) / "summary.md"
    summary.parent.mkdir(parents=True, exist_ok=True)
    summary.write_text(table + "\n")
    (Path(args.out) / "results.json").write_text(json.dumps(results, indent=1))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
