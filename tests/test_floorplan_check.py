"""The floorplan check fails on a DEF that breaks the floorplan and scan targets."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def run_check(*arguments):
    return subprocess.run([sys.executable, os.path.join(ROOT, "checks", "floorplan_check.py"), *arguments],
                          cwd=ROOT, capture_output=True, text=True, timeout=120)


def test_bad_floorplan_fails():
    result = run_check(os.path.join(CASES, "floorplan_bad.def"),
                       "--netlist", os.path.join(CASES, "floorplan_bad.v"),
                       "--chains", os.path.join(CASES, "floorplan_bad_chains.tsv"))
    assert result.returncode == 1
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    expected = [
        "orientation S is not R0 or MY",
        "off the south core edge",
        "cells inside the pin-side halo",
        "req_valid on the east side, not west",
        "rsp_valid on M9",
        "special net clk on M8/M9",
        "plain flops left (u_fe.plain)",
        "chain 0 breaks before u_fe.stage_b",
        "chain 0 ends on u_reg.u_sync.stage1",
        "FAIL utilization",
    ]
    for text in expected:
        assert any(text in line for line in failed), text
    # What the case gets right still passes.
    assert "PASS macros L1 data: 4 of 4 found" in result.stdout
    assert "PASS core margin" in result.stdout


def test_missing_def_fails():
    result = run_check(os.path.join(CASES, "no_such_file.def"))
    assert result.returncode == 1
    assert "could not run" in result.stdout
