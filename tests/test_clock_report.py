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
