"""The idle power check fails at 20% of full load, and on reports it cannot trust."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "checks" / "power_idle.py"
CASES = ROOT / "tests" / "cases"
RUN = CASES / "power_run.log"
LOAD = CASES / "power_load.rpt"


def run_check(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                          cwd=ROOT, capture_output=True, text=True, timeout=60)


def judge(idle, load=LOAD, log=RUN):
    return run_check("check", "--log", log, "--idle", idle, "--load", load)


def edited(tmp_path, source, old, new):
    text = source.read_text()
    assert old in text
    path = tmp_path / source.name
    path.write_text(text.replace(old, new))
    return path


def test_idle_at_a_fifth_of_load_fails():
    result = judge(CASES / "power_idle_high.rpt")
    assert result.returncode == 1
    assert "FAIL idle power: 20.0% of full load (limit 15%)" in result.stdout
    assert "PASS idle window" in result.stdout and "PASS load activity" in result.stdout
    assert "load: standard cells 42.438 mW" in result.stdout


def test_idle_at_a_tenth_of_load_passes():
    result = judge(CASES / "power_idle_low.rpt")
    assert result.returncode == 0, result.stdout
    assert "PASS idle power: 10.0% of full load" in result.stdout


def test_windows_of_a_passing_run():
    result = run_check("windows", RUN)
    assert result.returncode == 0
    assert result.stdout.split() == ["4475000", "7975000", "7975000", "10974000"]


def test_failed_or_short_run_fails(tmp_path):
    failed = edited(tmp_path, RUN, "BENCH PASS", "BENCH FAIL scoreboard mismatch\nBENCH PASS")
    assert "did not pass" in run_check("windows", failed).stdout
    (tmp_path / "short").mkdir()
    short = edited(tmp_path / "short", RUN, "FIGURE load_end_ns 10974.0\n", "")
    result = judge(CASES / "power_idle_low.rpt", log=short)
    assert result.returncode == 1
    assert "no FIGURE load_end_ns" in result.stdout


def test_window_other_than_the_runs_fails(tmp_path):
    shifted = edited(tmp_path, CASES / "power_idle_low.rpt", "from 4475000 to 7975000", "from 4475000 to 7000000")
    result = judge(shifted)
    assert result.returncode == 1
    assert "FAIL idle window" in result.stdout


def test_unannotated_pins_fail(tmp_path):
    partial = edited(tmp_path, CASES / "power_idle_low.rpt", "unannotated     0", "unannotated 12000")
    result = judge(partial)
    assert result.returncode == 1
    assert "FAIL idle activity: 487163 pins annotated from the dump, 12000 without" in result.stdout


def test_unreadable_reports_fail(tmp_path):
    result = judge(tmp_path / "missing.rpt")
    assert result.returncode == 1
    assert "FAIL idle power: could not run" in result.stdout
    no_total = edited(tmp_path, LOAD, "Total      ", "Sum        ")
    result = judge(CASES / "power_idle_low.rpt", load=no_total)
    assert result.returncode == 1
    assert "no Total row" in result.stdout
    (tmp_path / "sum").mkdir()
    wrong_sum = edited(tmp_path / "sum", LOAD, "Clock                3.8277e-03 6.5450e-03 1.2166e-04 1.0494e-02",
                       "Clock                3.8277e-03 6.5450e-03 1.2166e-04 2.0494e-02")
    result = judge(CASES / "power_idle_low.rpt", load=wrong_sum)
    assert result.returncode == 1
    assert "groups add up to" in result.stdout
