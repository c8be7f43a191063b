"""The cell mix check fails on too many SLVT cells and on a starting utilization off target."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "checks" / "cell_mix.py"
CASES = ROOT / "tests" / "cases"

# Ten rows of 100 sites make a core of 5.4 x 2.7 um
ROWS = "\n".join("ROW ROW_%d asap7sc7p5t 2160 %d N DO 100 BY 1 STEP 54 0 ;" % (row, 2160 + 270 * row)
                 for row in range(10))


def run_check(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                          cwd=ROOT, capture_output=True, text=True, timeout=120)


def write_def(path, masters, declared=None):
    lines = ["VERSION 5.8 ;", "DESIGN mdc ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 9720 7020 ) ;", ROWS,
             "COMPONENTS %d ;" % (len(masters) if declared is None else declared)]
    for index, master in enumerate(masters):
        lines.append("    - cell%d %s + PLACED ( %d 2160 ) N ;" % (index, master, 2160 + 216 * index))
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def write_netlist(path, masters, extra=""):
    cells = "\n".join("  %s cell%d (.A(a), .Y(y%d));" % (master, index, index) for index, master in enumerate(masters))
    path.write_text("module mdc(a);\n  input a;\n%s\nendmodule\n%s" % (cells, extra))
    return path


def test_bad_case_fails_both_limits():
    result = run_check(CASES / "cell_mix_bad.def", "--netlist", CASES / "cell_mix_bad.v")
    assert result.returncode == 1
    assert "FAIL SLVT share: 40.0% of 5 cells" in result.stdout
    assert "FAIL starting utilization: 5.20%" in result.stdout
    assert "2 tap, fill and decap cells left out" in result.stdout


def test_netlist_is_counted_like_a_def():
    result = run_check(CASES / "cell_mix_bad.v", "--netlist", CASES / "cell_mix_bad.v",
                       "--core", CASES / "cell_mix_bad.def")
    assert result.returncode == 1
    assert "FAIL SLVT share: 50.0% of 4 cells" in result.stdout


def test_good_mix_and_utilization_pass(tmp_path):
    # 173 INVx1 cells of 0.04374 um2 fill 51.9% of the 14.58 um2 core, and one cell in five is SLVT
    layout = write_def(tmp_path / "good.def", ["INVx1_ASAP7_75t_R"] * 4 + ["INVx1_ASAP7_75t_SL"])
    netlist = write_netlist(tmp_path / "good.v", ["INVx1_ASAP7_75t_R"] * 173)
    result = run_check(layout, "--netlist", netlist)
    assert result.returncode == 0, result.stdout
    assert "PASS SLVT share: 20.0% of 5 cells" in result.stdout
    assert "PASS starting utilization: 51.90%" in result.stdout


def test_utilization_just_outside_a_point_fails(tmp_path):
    # 196 cells fill 58.8%, and 150 fill 45.0%
    layout = write_def(tmp_path / "good.def", ["INVx1_ASAP7_75t_R"])
    for count in (196, 150):
        netlist = write_netlist(tmp_path / "netlist.v", ["INVx1_ASAP7_75t_R"] * count)
        result = run_check(layout, "--netlist", netlist)
        assert result.returncode == 1
        assert "FAIL starting utilization" in result.stdout


def test_unreadable_inputs_fail(tmp_path):
    short = write_def(tmp_path / "short.def", ["INVx1_ASAP7_75t_R"], declared=3)
    layout = write_def(tmp_path / "good.def", ["INVx1_ASAP7_75t_R"])
    hierarchical = write_netlist(tmp_path / "hier.v", ["INVx1_ASAP7_75t_R"],
                                 extra="module other(a);\n  input a;\nendmodule\n")
    unknown = write_netlist(tmp_path / "unknown.v", ["NOSUCHCELL_ASAP7_75t_R"])
    result = run_check(short, "--netlist", unknown)
    assert result.returncode == 1
    assert "FAIL SLVT share: could not run" in result.stdout and "declares 3, 1 read" in result.stdout
    result = run_check(layout, "--netlist", hierarchical)
    assert result.returncode == 1
    assert "FAIL starting utilization: could not run" in result.stdout and "2 modules" in result.stdout
    result = run_check(unknown, "--netlist", unknown, "--core", tmp_path / "missing.def")
    assert result.returncode == 1
    assert "NOSUCHCELL_ASAP7_75t_R is in no LEF" in result.stdout
    assert "missing.def" in result.stdout


def test_missing_lef_fails(tmp_path):
    result = run_check(CASES / "cell_mix_bad.def", "--netlist", CASES / "cell_mix_bad.v",
                       "--lef", tmp_path / "none.lef")
    assert result.returncode == 1
    assert "FAIL cell views: could not run" in result.stdout


def test_spares_count_into_the_starting_utilization(tmp_path):
    # 171 synthesized cells fill 51.3%; 16 spare inverters of the layout add 4.8 points
    masters = ["INVx1_ASAP7_75t_R"] * 20
    layout = write_def(tmp_path / "spares.def", masters)
    text = layout.read_text()
    for index in range(16):
        text = text.replace("- cell%d " % index, "- spare_c%02d_inv_0 " % index)
    layout.write_text(text)
    netlist = write_netlist(tmp_path / "good.v", ["INVx1_ASAP7_75t_R"] * 171)
    without = run_check(layout, "--netlist", netlist)
    assert "PASS starting utilization: 51.30%" in without.stdout
    result = run_check(layout, "--netlist", netlist, "--spares", "spare_")
    assert result.returncode == 1
    assert "FAIL starting utilization: 56.10%" in result.stdout
    assert "16 spare cells of 0.7 um2" in result.stdout


def test_spares_missing_from_the_layout_fail(tmp_path):
    layout = write_def(tmp_path / "good.def", ["INVx1_ASAP7_75t_R"])
    netlist = write_netlist(tmp_path / "good.v", ["INVx1_ASAP7_75t_R"] * 173)
    result = run_check(layout, "--netlist", netlist, "--spares", "spare_")
    assert result.returncode == 1
    assert "FAIL starting utilization: could not run" in result.stdout
    assert "no cell named spare_*" in result.stdout
