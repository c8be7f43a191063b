"""The four-state reset check fails an output flop that has no reset, in RTL and netlist runs alike."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "xcheck_no_reset.v"


def xcheck(tmp_path, target, source=CASE):
    return subprocess.run(["make", "--no-print-directory", "-f", "tools/netsim.mk", target,
                           f"NETSIM_NETLIST={source}", f"NETSIM_RTL={source}",
                           f"NETSIM_DIR={tmp_path / 'netsim'}"],
                          cwd=ROOT, capture_output=True, text=True, timeout=300)


@pytest.mark.parametrize("target", ["xcheck-rtl", "xcheck-netlist"])
def test_output_flop_without_reset_fails(tmp_path, target):
    result = xcheck(tmp_path, target)
    assert result.returncode != 0
    assert "FAIL req_ready: unknown in 400 of 400 cycles after reset" in result.stdout, result.stdout
    # the flop with a reset and the tied outputs pass
    assert "PASS rsp_valid: known in all 400 cycles after reset" in result.stdout
    assert "PASS reg_ack: known in all" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = xcheck(tmp_path, "xcheck-netlist", tmp_path / "no_such_netlist.v")
    assert result.returncode != 0
    assert "FAIL missing netlist" in result.stdout


def test_incomplete_log_fails(tmp_path):
    log = tmp_path / "xcheck.log"
    log.write_text("XCHECK output req_ready\nXCHECK output rsp_valid\n")
    result = subprocess.run([sys.executable, str(ROOT / "checks" / "xcheck.py"), str(log)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "has no complete run of the check" in result.stdout


def test_unread_line_fails(tmp_path):
    log = tmp_path / "xcheck.log"
    log.write_text("XCHECK output req_ready\nXCHECK checked req_ready in 400 cycles\n"
                   "XCHECK unknown req_ready at the end\nXCHECK PASS\n")
    result = subprocess.run([sys.executable, str(ROOT / "checks" / "xcheck.py"), str(log)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "cannot read 'XCHECK unknown req_ready at the end'" in result.stdout
