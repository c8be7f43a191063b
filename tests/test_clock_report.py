"""The clock report fails on a gated branch over the insertion limit, and on a table it can't read."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def run_report(*arguments):
    return subprocess.run([sys.executable, os.path.join(ROOT, "checks", "clock_report.py"), *arguments],
                          cwd=ROOT, capture_output=True, text=True, timeout=60)


def test_branches_within_limit_pass():
    result = run_report(os.path.join(CASES, "clock_branches_good.tsv"))
    assert result.returncode == 0, result.stdout
    assert "PASS u_clk.u_gate_req.u_cell gate-to-leaf insertion 231.0 ps" in result.stdout


def test_branch_over_limit_fails():
    result = run_report(os.path.join(CASES, "clock_branches_bad.tsv"))
    assert result.returncode == 1
    assert "FAIL u_clk.u_gate_trk.u_cell gate-to-leaf insertion 400.9 ps" in result.stdout
    # The ungated root branch is not held to the gate-to-leaf limit.
    assert "FAIL clk " not in result.stdout


def test_lower_limit_fails_good_table():
    result = run_report(os.path.join(CASES, "clock_branches_good.tsv"), "--limit-ps", "200")
    assert result.returncode == 1
    assert "FAIL u_clk.u_gate_req.u_cell" in result.stdout


def test_missing_table_fails():
    result = run_report(os.path.join(CASES, "no_such_table.tsv"))
    assert result.returncode == 1
    assert "could not run" in result.stdout


SMALL = os.path.join(CASES, "clock_branches_small.tsv")
NEW_FLOPS = "u_trk.w_way*=u_clk.u_gate_trk.u_cell"


def test_new_flops_on_their_gate_pass():
    result = run_report(SMALL, "--sinks", os.path.join(CASES, "clock_sinks_good.tsv"), "--expect", NEW_FLOPS,
                        "--leaves", os.path.join(CASES, "leaf_insertion_small.tsv"))
    assert result.returncode == 0, result.stdout
    assert ("PASS 2 clock pins of u_trk.w_way*: 2 on branch u_clk.u_gate_trk.u_cell, on 1 leaf net(s) "
            "clknet_leaf_135_gclk_trk") in result.stdout
    assert "u_trk.w_way[0][0]$_DFFE_PP_/CLK" in result.stdout
    assert "touched leaf: 1 sinks kept, insertion change +4.0 to +4.0 ps; 2 new" in result.stdout


def test_new_flop_behind_another_gate_fails():
    result = run_report(SMALL, "--sinks", os.path.join(CASES, "clock_sinks_bad.tsv"), "--expect", NEW_FLOPS)
    assert result.returncode == 1
    assert "FAIL 2 clock pins of u_trk.w_way*: 1 on branch u_clk.u_gate_trk.u_cell" in result.stdout


def test_pattern_without_pins_fails():
    result = run_report(SMALL, "--sinks", os.path.join(CASES, "clock_sinks_good.tsv"), "--expect",
                        "u_trk.no_such_reg*=u_clk.u_gate_trk.u_cell")
    assert result.returncode == 1
    assert "FAIL u_trk.no_such_reg*: no clock pin matches" in result.stdout


def test_expect_without_sinks_fails():
    result = run_report(SMALL, "--expect", NEW_FLOPS)
    assert result.returncode == 1
    assert "could not run" in result.stdout


def test_sink_table_that_disagrees_with_branches_fails():
    result = run_report(os.path.join(CASES, "clock_branches_good.tsv"), "--sinks",
                        os.path.join(CASES, "clock_sinks_good.tsv"))
    assert result.returncode == 1
    assert "FAIL clk: 2 sinks in the sink table, 1529 in the branch table" in result.stdout
