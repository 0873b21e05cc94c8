import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CHECKER = ROOT / "scripts" / "check_pinout.py"
FROZEN = ROOT / "constraints" / "chilkoot.lpf"
CASES = ROOT / "tests" / "cases" / "pinout"

# CASES: exit code and expected message, each case read after the frozen LPF
BAD = {
    "duplicate_ball": (1, "duplicate: AB24 is used by led[0] and by led[1]"),
    "n_ball_taken": (1, "duplicate: M1 is used by the N ball of link1_data[3] and by link1_data[6]"),
    "not_true_side": (1, "true-side: link2_data[3] is on K21, PIO B"),
    "clock_not_pclk": (1, "forwarded-clock: link0_clk is on C4"),
    "clock_on_pclkc": (1, "forwarded-clock: link3_clk is on H26 (PCLKC3_0)"),
    "return_on_cd": (1, "return-pair: link3_ready is on R21, PIO C"),
    "link_wrong_bank": (1, "link-bank: link2_ready is on R23 in bank 3, link 2 belongs in bank 2"),
    "link_split_banks": (1, "edge-clock: link 3 data sits in banks [2, 3]"),
    "three_links_one_side": (1, "edge-clock: links [1, 2, 3] share the right side, which has two CLKDIVF"),
    "rxc_not_pclk": (1, "rxc: rgmii_rxc is on D8, which is not a PCLKT clock input"),
    "rxc_on_pclkc": (1, "rxc: rgmii_rxc is on A13, which is not a PCLKT clock input"),
    "osc_not_pll": (1, "oscillator: osc_clk is on V3 in bank 6"),
    "sdram_off_top": (1, "top-edge: sdram_we_n is on AD26 in bank 4, not bank 0 or 1"),
    "led_off_bank4": (1, "bank-4: led[3] is on D8 in bank 0, not bank 4"),
    "flash_wrong_ball": (1, "flash: flash_mosi is on AD1 (D4/MOSI2/IO4)"),
    "lvcmos33_in_lvds_bank": (1, "vccio: bank 6 runs at 2.5 V but holds 3.3 V standards (osc_clk)"),
    "config_voltage": (1, "vccio: SYSCONFIG CONFIG_IOVOLTAGE=2.5, bank 8 runs at 3.3 V"),
    "no_termination": (1, "standard: link2_data[0] must have the 100 ohm termination"),
    "not_open_drain": (1, "standard: program_n must be open drain"),
    "unknown_ball": (1, "ball: led[2] is on Z99, which is not a ball of LFE5U-85F CABGA554"),
    "stray_port": (1, "ports: link4_clk"),
    "missing_ports": (1, "ports: link0_clk has no ball"),
    "link_clock_frequency": (1, "clocks: link2_clk is constrained to 125 MHz, the clock plan gives 250 MHz"),
    "moved_ball": (1, "frozen: ball or I/O standard differs from the frozen pinout"),
    "parse_no_site": (2, "parse_no_site.lpf:1: expected LOCATE COMP <port> SITE <ball>"),
    "parse_unclosed": (2, "parse_unclosed.lpf:1: command not closed by ';'"),
    "parse_unknown_key": (2, "parse_unknown_key.lpf:1: unknown key 'IO_STANDARD'"),
}
STANDALONE = {"missing_ports"}


def run(*args, database=None):
    env = dict(os.environ)
    env.pop("TRELLIS_DB", None)
    if database is not None:
        env["TRELLIS_DB"] = str(database)
    return subprocess.run([sys.executable, str(CHECKER), *map(str, args)], capture_output=True, text=True,
                          env=env)


def test_frozen_pinout_passes():
    result = run(FROZEN)
    assert result.returncode == 0, result.stderr
    assert "pass, 124 ports on 124 balls" in result.stdout
    for line in ("link 0: bank 7 ECLK0, left CLKDIV0", "link 1: bank 6 ECLK1, left CLKDIV1",
                 "link 2: bank 2 ECLK0, right CLKDIV0", "link 3: bank 3 ECLK1, right CLKDIV1"):
        assert line in result.stdout


def test_every_case_is_listed():
    assert {path.stem for path in CASES.glob("*.lpf")} == set(BAD)


@pytest.mark.parametrize("case", sorted(BAD))
def test_bad_case_fails(case):
    code, message = BAD[case]
    lpf = CASES / f"{case}.lpf"
    result = run(lpf) if case in STANDALONE else run(FROZEN, lpf)
    assert result.returncode == code, result.stdout + result.stderr
    assert message in result.stderr


def test_database_from_environment(tmp_path):
    result = run(FROZEN, database=tmp_path)
    assert result.returncode == 2
    assert f"cannot read the Trellis database {tmp_path}" in result.stderr


def test_database_option_overrides_environment(tmp_path):
    result = run("--db", "/usr/local/share/trellis/database", FROZEN, database=tmp_path)
    assert result.returncode == 0, result.stderr


def test_corrupt_database(tmp_path):
    device = tmp_path / "ECP5" / "LFE5U-85F"
    device.mkdir(parents=True)
    (device / "iodb.json").write_text(json.dumps({"packages": {"CABGA381": {}}, "pio_metadata": []}))
    result = run("--db", tmp_path, FROZEN)
    assert result.returncode == 2
    assert "cannot read the Trellis database" in result.stderr


def test_unreadable_lpf(tmp_path):
    result = run(tmp_path / "absent.lpf")
    assert result.returncode == 2
    assert "cannot read LPF" in result.stderr
