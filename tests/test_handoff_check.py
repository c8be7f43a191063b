"""The hand-off check fails on a missing, empty or inconsistent view, and passes a sound set."""

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "checks" / "handoff_check.py"
CASES = ROOT / "tests" / "cases"


def run_check(folder, *arguments):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder), *arguments],
                          cwd=ROOT, capture_output=True, text=True, timeout=60)


def test_good_views_pass():
    result = run_check(CASES / "handoff_good")
    assert result.returncode == 0, result.stdout
    assert "PASS mdc.lef: 8 of 8 ports are pins" in result.stdout
    assert "PASS clock-to-output lower at fast than at slow on 3 of 3 outputs" in result.stdout
    assert "note: mdc_slow.spef and mdc_fast.spef carry the same wires" in result.stdout


def test_bad_views_fail_each_check():
    result = run_check(CASES / "handoff_bad")
    assert result.returncode == 1
    for line in ["FAIL mdc_slow.spef: empty",
                 "FAIL mdc.gds: GDSII header",
                 "FAIL mdc.lef: 7 of 8 ports are pins (missing scan_out[1])",
                 "FAIL mdc_scan_chains.tsv: 1 chains for 2 scan inputs",
                 "FAIL mdc_fast.lib: 2 of 3 outputs have a clock-to-output arc, 0 are tied constant (missing scan_out[0])",
                 "FAIL mdc_fast.spef: SPEF of mdc",
                 "(not lower on rsp_valid)",
                 "FAIL mdc_func.sdc: self-contained (uses source)",
                 "FAIL mdc_shift.sdc: clocks clk"]:
        assert line in result.stdout, line
    assert "10 check(s) failed" in result.stdout


def test_missing_view_fails(tmp_path):
    folder = tmp_path / "base"
    shutil.copytree(CASES / "handoff_good", folder)
    (folder / "mdc.lef").unlink()
    result = run_check(folder)
    assert result.returncode == 1
    assert "FAIL mdc.lef: missing" in result.stdout


def test_third_corner_is_required_once_named():
    result = run_check(CASES / "handoff_good", "--corners", "slow", "typical", "fast")
    assert result.returncode == 1
    assert "FAIL mdc_typical.lib: missing" in result.stdout
