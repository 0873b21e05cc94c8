import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "crossings.py"
CASE = ROOT / "tests" / "cases" / "crossings"


def run(*arguments, table="table.txt", sdf=None, timings=None):
    command = [sys.executable, str(CHECK), str(CASE / "design.json"), "--table", str(table if "/" in str(table) else CASE / table),
               "--netlist", str(CASE / "netlist.json")]
    command += ["--sdf", str(sdf or CASE / "design.sdf"), "--report", str(timings or CASE / "timings.json")]
    result = subprocess.run(command + list(arguments), capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def rewritten(tmp_path, name, old, new):
    text = (CASE / name).read_text()
    assert old in text
    path = tmp_path / name
    path.write_text(text.replace(old, new))
    return path


# EVERY CROSSING MATCHED AND WITHIN ITS BOUND
def test_met_case_passes():
    status, output = run(table="table_met.txt")
    assert status == 0, output
    assert "x_flag" in output and "Crossing check: PASS" in output
    assert "RXC insertion delay to the 1 receive IDDRX1F: 3.100 to 3.100 ns" in output


# A CROSSING OVER ITS BOUND AND AN UNLISTED ONE
def test_bound_and_unlisted_crossing_fail():
    status, output = run()
    assert status == 1, output
    assert "x_bus: 1 of 1 paths over 0.90 ns, worst 1.160 ns handshake.held[0] -> handshake.q[0].DI" in output
    assert "unlisted crossing clk_b to clk_a: stray.flag -> stray.seen.M" in output
    assert "x_pointer                  clk_a        clk_b            1    0.960     1.00    0.040  PASS" in output


def test_row_without_a_path_fails_on_the_whole_chip(tmp_path):
    table = tmp_path / "table.txt"
    table.write_text((CASE / "table_met.txt").read_text() +
                     "x_gone      sync  chip  clk_a  clk_b  1.0   gone.toggle   gone.sync*\n")
    status, output = run(table=table)
    assert status == 1
    assert "x_gone: no path matches this row" in output


def test_other_units_rows_do_not_count_in_a_unit_run(tmp_path):
    table = tmp_path / "table.txt"
    table.write_text("[clocks chip]\nclk_a clk_a\n[clocks sample]\nclk_a clk_a\nclk_b clk_b\nrgmii_rxc* eth_rx_clk\n"
                     "[instances]\nsample sample\nother other\n[crossings]\n"
                     "x_pointer gray sample clk_a clk_b 1.0 fifo.write_gray* fifo.write_sync.stage*\n"
                     "x_bus     bus  sample clk_a clk_b 1.2 handshake.held* *\n"
                     "x_flag    sync sample clk_b clk_a 1.2 stray.flag stray.seen\n"
                     "x_gone    sync other  clk_a clk_b 1.0 gone.toggle gone.sync*\n")
    status, output = run("--unit", "sample", table=table)
    assert status == 0, output
    assert "x_gone" not in output
    assert "RXC insertion delay: not part of this run" in output


def test_fabric_path_into_a_ram_row_fails(tmp_path):
    table = tmp_path / "table.txt"
    table.write_text((CASE / "table_met.txt").read_text().replace(
        "x_bus       bus   chip  clk_a  clk_b  1.2", "x_bus       ram   chip  clk_a  clk_b  none"))
    status, output = run(table=table)
    assert status == 1
    assert "x_bus: 1 fabric paths, and the RAM allows none" in output


# RXC INSERTION DELAY
def test_rxc_outside_the_budget_fails(tmp_path):
    sdf = rewritten(tmp_path, "design.sdf", "(IOPATH CLKI CLKO (350:380:400) (350:380:400))",
                    "(IOPATH CLKI CLKO (350:380:900) (350:380:900))")
    status, output = run(table="table_met.txt", sdf=sdf)
    assert status == 1
    assert "RXC insertion delay 3.600 to 3.600 ns is outside 2.6 to 3.4 ns" in output


def test_rxc_without_a_clock_tree_delay_is_not_measured(tmp_path):
    sdf = rewritten(tmp_path, "design.sdf", "(IOPATH CLKI CLKO (350:380:400) (350:380:400))",
                    "(IOPATH CLKI CLKO (0:0:0) (0:0:0))")
    status, output = run(table="table_met.txt", sdf=sdf)
    assert status == 2
    assert "NOT MEASURED" in output and "the RXC insertion delay cannot be measured" in output


# INPUTS THAT CANNOT BE READ
def test_unparsed_sdf_line_stops_the_check(tmp_path):
    sdf = rewritten(tmp_path, "design.sdf", "(DIVIDER /)", "(DIVIDER /)\n  (INCREMENT)")
    status, output = run(table="table_met.txt", sdf=sdf)
    assert status == 2
    assert "cannot read this line" in output


def test_report_without_net_timings_stops_the_check(tmp_path):
    timings = tmp_path / "timings.json"
    timings.write_text('{"fmax": {}}')
    status, output = run(table="table_met.txt", timings=timings)
    assert status == 2
    assert "no detailed_net_timings section" in output


def test_disagreement_with_the_timer_stops_the_check(tmp_path):
    timings = rewritten(tmp_path, "timings.json", "0.879,\n      1.06\n", "0.879,\n      1.36\n")
    status, output = run(table="table_met.txt", timings=timings)
    assert status == 2
    assert "nextpnr's timer has stray.seen_TRELLIS_FF_Q/M from clk_b at 1.360 ns, the SDF 1.060 ns" in output


def test_unreadable_table_line_stops_the_check(tmp_path):
    table = tmp_path / "table.txt"
    table.write_text((CASE / "table_met.txt").read_text() + "x_short sync chip clk_a clk_b\n")
    status, output = run(table=table)
    assert status == 2
    assert "cannot read this line" in output
