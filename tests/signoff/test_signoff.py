import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "crossings"
MET = "CROSSING_TABLE=tests/cases/crossings/table_met.txt"


# A copy of the tree whose synthesis is skipped with an empty netlist, and whose PATH starts with
# stand-ins for nextpnr-ecp5 and ecppack.
@pytest.fixture
def tree(tmp_path):
    copy = tmp_path / "tree"
    shutil.copytree(ROOT, copy, ignore=shutil.ignore_patterns("build", ".git", "__pycache__", "runs", "model"))
    environment = dict(os.environ, PATH="%s:%s" % (copy / "tests" / "signoff" / "bin", os.environ["PATH"]))
    environment.pop("MAKEFLAGS", None)
    environment.pop("MFLAGS", None)
    subprocess.run(["make", "-s", "build/syn/inputs.sha256"], cwd=copy, env=environment, check=True,
                   capture_output=True)
    shutil.copy(CASE / "netlist.json", copy / "build" / "syn" / "chilkoot.json")
    return copy, environment


def make(tree, *arguments, **variables):
    copy, environment = tree
    environment = dict(environment, **variables)
    result = subprocess.run(["make", "--no-print-directory"] + list(arguments), cwd=copy, env=environment,
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def seed_section(output, seed):
    return output.split("== seed %d" % seed)[1].split("== seed")[0]


# THE CASE OF THE FAULT REPORT
def test_signoff_fails_when_only_seed_1_meets_every_clock(tree):
    status, output = make(tree, "signoff", MET, FAKE_SLOW_SEEDS="2 3 4")
    assert status != 0, output
    for seed in (2, 3, 4):
        assert "$glbnet$core_clk" in seed_section(output, seed)
        assert "40.00 MHz   75.00 MHz   FAIL" in seed_section(output, seed)
        assert "seed %d: FAIL" % seed in output
    assert "seed 1: PASS" in output
    assert "none of seeds 2 to 4 passes" in output
    statuses = [(tree[0] / "build" / "pnr" / ("seed%d" % seed) / "nextpnr.status").read_text().strip()
                for seed in (1, 2, 3, 4)]
    assert statuses == ["0", "1", "1", "1"]
    assert not (tree[0] / "build" / "pnr" / "seed1" / "chilkoot.bit").exists()


def test_signoff_passes_with_seed_1_and_one_other(tree):
    status, output = make(tree, "signoff", MET, FAKE_SLOW_SEEDS="2 4")
    assert status == 0, output
    assert "seeds passing every check: 1 3" in output
    assert (tree[0] / "build" / "pnr" / "seed1" / "chilkoot.bit").exists()


def test_signoff_fails_without_the_committed_seed(tree):
    status, output = make(tree, "signoff", MET, FAKE_SLOW_SEEDS="1")
    assert status != 0
    assert "the committed seed 1 does not pass" in output


# NO SUMMARY OF AN EARLIER RUN
def test_signoff_never_shows_an_earlier_summary(tree):
    status, output = make(tree, "signoff", MET)
    assert status == 0, output
    assert "78.00 MHz" in seed_section(output, 3)
    status, output = make(tree, "signoff", MET, FAKE_UNFINISHED_SEEDS="3")
    assert "78.00 MHz" not in seed_section(output, 3)
    assert "seed 3: FAIL" in output
    assert not (tree[0] / "build" / "pnr" / "seed3" / "report.pending.json").exists()


# CROSSINGS IN THE SIGN-OFF OF ONE SEED
def test_pnr_fails_on_a_crossing_over_its_bound(tree):
    status, output = make(tree, "pnr", "SEED=1", "CROSSING_TABLE=tests/cases/crossings/table.txt")
    assert status != 0
    assert "x_bus: 1 of 1 paths over 0.90 ns" in output
    assert "unlisted crossing clk_b to clk_a: stray.flag -> stray.seen.M" in output
    assert "crossing check failed" in output
    status, output = make(tree, "pnr", "SEED=1", MET)
    assert status == 0, output
