#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 report against the resource budget and the clock targets.

Exit status: 0 when every section is present and every clock and hold check passes, 1 when a
clock misses its target or hold is violated, 2 when the report or log is missing, incomplete or
cannot be parsed. With --packed the report comes from nextpnr's packer alone, so only the
utilization is judged, and 1 means that a resource exceeds the device.
"""

import argparse
import json
import re
import sys

# Budget per instance: LUT4, DP16KD, MULT18X18D, and the count of instances on the chip.
BUDGET = {
    "link_rx": (1500, 4, 0, 4),
    "row_parser": (2200, 0, 0, 4),
    "expr_unit": (1800, 0, 24, 4),
    "lane": (4500, 28, 2, 4),
    "spill_engine": (2000, 4, 0, 1),
    "sdram_ctrl": (1500, 2, 0, 1),
    "eth_port": (3000, 6, 0, 1),
    "control": (2500, 2, 0, 1),
}
CHIP_BUDGET = (49000, 142, 104)
DEVICE = {"TRELLIS_COMB": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156}

# Clocks of the whole chip, as parts of the names nextpnr gives their global nets.
CHIP_CLOCKS = {
    "core_clk": r"core_clk",
    "sdram_clk": r"sdram_clk(?!_shifted)",
    "ctrl_clk": r"ctrl_clk",
    "eth_tx_clk": r"eth_tx_clk(?!_90)",
    "eth_rx_clk": r"eth_rx_clk|rgmii_rxc",
    "link_clk[0]": r"link\[0\].*link_clk",
    "link_clk[1]": r"link\[1\].*link_clk",
    "link_clk[2]": r"link\[2\].*link_clk",
    "link_clk[3]": r"link\[3\].*link_clk",
}


class ReportError(Exception):
    pass


def section(report, name):
    if name not in report or not isinstance(report[name], (dict, list)):
        raise ReportError("report has no '%s' section" % name)
    return report[name]


def used(utilization, kind):
    entry = utilization.get(kind)
    if not isinstance(entry, dict) or "used" not in entry or "available" not in entry:
        raise ReportError("utilization has no usable '%s' entry" % kind)
    return int(entry["used"]), int(entry["available"])


# nextpnr prints the count of hold violations only when it is not zero, so a finished log
# without that line has none.
def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise ReportError("cannot read log %s: %s" % (path, error))


def read_log(path):
    text = read_text(path)
    if "Program finished normally" not in text and "ERROR:" not in text:
        raise ReportError("log %s ends before nextpnr finished" % path)
    if not re.search(r"Max frequency for clock", text):
        raise ReportError("log %s has no timing result" % path)
    match = re.search(r"(\d+) Hold/min time violations", text)
    return int(match.group(1)) if match else 0


# The packer alone: every cell kind of the chip is counted, nothing exceeds the device, and the
# logic is compared with the chip's budget.
def packed_summary(utilization, log_text):
    if "Program finished normally" not in log_text:
        raise ReportError("the packer did not finish normally")
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL"):
        if used(utilization, kind)[0] == 0:
            raise ReportError("the packed chip has no %s" % kind)
    luts, rams, multipliers = CHIP_BUDGET
    budgets = {"TRELLIS_COMB": luts, "DP16KD": rams, "MULT18X18D": multipliers}
    over = []
    print("Utilization after packing, whole chip")
    print("  %-20s %8s %8s %8s %8s" % ("resource", "used", "budget", "device", "of device"))
    for kind in sorted(utilization):
        count, available = used(utilization, kind)
        if count == 0:
            continue
        if count > available:
            over.append(kind)
        print("  %-20s %8d %8s %8d %7.0f %%" % (kind, count, budgets.get(kind, "-"), available,
                                               100.0 * count / available))
    for kind in over:
        print("pnr_summary: %s exceeds the device" % kind, file=sys.stderr)
    return 1 if over else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("--log", required=True, help="nextpnr log, for the hold check")
    parser.add_argument("--unit", help="out-of-context unit, compared with its own budget")
    parser.add_argument("--packed", action="store_true",
                        help="report of a --pack-only run: judge the utilization alone")
    arguments = parser.parse_args()

    try:
        with open(arguments.report, encoding="utf-8") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print("pnr_summary: cannot read %s: %s" % (arguments.report, error), file=sys.stderr)
        return 2

    failed = False
    try:
        utilization = section(report, "utilization")
        if arguments.packed:
            return packed_summary(utilization, read_text(arguments.log))
        fmax = section(report, "fmax")
        paths = section(report, "critical_paths")
        hold_violations = read_log(arguments.log)

        # UTILIZATION
        if arguments.unit:
            budget_key = "control" if arguments.unit in ("ctrl_regs", "scan_ctrl", "reset_ctrl", "stats_unit") \
                else "spill_engine" if arguments.unit == "drain_ctrl" else arguments.unit
            if budget_key not in BUDGET:
                raise ReportError("no budget for unit '%s'" % arguments.unit)
            luts, rams, multipliers, _ = BUDGET[budget_key]
            title = "%s (budget of one %s)" % (arguments.unit, budget_key)
        else:
            luts, rams, multipliers = CHIP_BUDGET
            title = "whole chip"
        rows = [
            ("LUT4 (TRELLIS_COMB)", "TRELLIS_COMB", luts),
            ("TRELLIS_FF", "TRELLIS_FF", None),
            ("DP16KD", "DP16KD", rams),
            ("MULT18X18D", "MULT18X18D", multipliers),
        ]
        print("Utilization, %s" % title)
        print("  %-20s %8s %8s %8s %8s" % ("resource", "used", "budget", "device", "of budget"))
        for label, kind, budget in rows:
            count, available = used(utilization, kind)
            share = "%.0f %%" % (100.0 * count / budget) if budget else "-"
            print("  %-20s %8d %8s %8d %8s" % (label, count, budget if budget is not None else "-",
                                              available, share))

        # CLOCKS
        if not fmax:
            raise ReportError("fmax section lists no clock")
        print("Clocks")
        print("  %-50s %10s %10s %6s" % ("clock", "achieved", "target", ""))
        for name in sorted(fmax):
            entry = fmax[name]
            if not isinstance(entry, dict) or "achieved" not in entry or "constraint" not in entry:
                raise ReportError("clock %s has no achieved or constraint figure" % name)
            achieved = float(entry["achieved"])
            target = float(entry["constraint"])
            verdict = "PASS" if achieved >= target else "FAIL"
            failed |= verdict == "FAIL"
            print("  %-50s %7.2f MHz %7.2f MHz %6s" % (name, achieved, target, verdict))
        if not arguments.unit:
            for clock, pattern in CHIP_CLOCKS.items():
                if not any(re.search(pattern, name) for name in fmax):
                    raise ReportError("no timing result for %s" % clock)
        print("Hold: %d violation(s) reported" % hold_violations)
        failed |= hold_violations > 0

        # Every pair of clocks is asynchronous, so scripts/crossings.py judges the paths between
        # them against the crossing bounds of the specification.

        # WORST PATHS
        print("Worst paths")
        for path in paths:
            segments = path.get("path")
            if not isinstance(segments, list) or not segments:
                raise ReportError("critical path without segments")
            total = sum(float(segment["delay"]) for segment in segments)
            routing = sum(float(segment["delay"]) for segment in segments
                          if segment.get("type") == "routing")
            print("  %s -> %s: %.2f ns (%.2f ns routing), %d segments"
                  % (path["from"], path["to"], total, routing, len(segments)))
            print("    from %s" % segments[0]["from"]["cell"])
            print("    to   %s" % segments[-1]["to"]["cell"])
    except (ReportError, TypeError, ValueError, KeyError) as error:
        print("pnr_summary: %s" % error, file=sys.stderr)
        return 2

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
