"""The spare-distance check passes a small layout and fails it with a spare too far, missing or dropped."""
import importlib.util
import re
import subprocess
import sys
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "checks" / "spare_distance.py"
CASES = ROOT / "tests" / "cases"
LAYOUT = CASES / "spare_small.def"
LEF = CASES / "spare_small.lef"


def run_check(layout, *arguments, lef=(LEF,)):
    return subprocess.run([sys.executable, str(SCRIPT), str(layout), "--lef", *map(str, lef),
                           *map(str, arguments)],
                          cwd=ROOT, capture_output=True, text=True, timeout=120)


def last_line(result):
    return result.stdout.strip().splitlines()[-1]


def row(result, function):
    """Count, worst distance, logic cell and nearest spare of one function's table row."""
    for line in result.stdout.splitlines():
        words = line.split()
        if words and words[0] == function:
            return words[1], words[2], words[3] if len(words) > 3 else None, words[-1]
    raise AssertionError("no row for %s in:\n%s" % (function, result.stdout))


def variant(tmp_path, remove=(), move=None, text=None, name="variant"):
    """The small layout without the components matching remove, and with move = (name, x, y) applied."""
    lines = (text or LAYOUT.read_text()).splitlines()
    kept = [line for line in lines if not any(re.search(pattern, line) for pattern in remove)]
    removed = len(lines) - len(kept)
    result = []
    for line in kept:
        declared = re.match(r"COMPONENTS (\d+) ;", line)
        if declared:
            line = "COMPONENTS %d ;" % (int(declared.group(1)) - removed)
        if move and line.split()[1:2] == [move[0]]:
            line = re.sub(r"\( \d+ \d+ \)", "( %d %d )" % move[1:], line)
        result.append(line)
    path = tmp_path / (name + ".def")
    path.write_text("\n".join(result) + "\n")
    return path


def test_small_layout_passes():
    result = run_check(LAYOUT)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "8 logic cells, 37 spares" in result.stdout
    assert "3 macros, 5 tap, fill, decap and tie cells" in result.stdout
    # u_ctrl/g2 at (30.27, 24.165) to spare_c00_dff_1 at (10.025, 15.255)
    assert row(result, "dff") == ("5", "22.12", "u_ctrl/g2", "spare_c00_dff_1")
    assert row(result, "ao22")[0] == "3" and row(result, "xor2")[0] == "3"
    assert last_line(result) == "spare distance: PASS"


def test_cell_beyond_the_limit_fails(tmp_path):
    result = run_check(variant(tmp_path, move=("u_wb/g9", 99000, 29430)))
    assert result.returncode == 1
    # u_wb/g9 now sits above the L2 macro at (99.081, 29.565), 35.82 um from spare_c01_inv_1
    assert row(result, "inv") == ("5", "35.82", "u_wb/g9", "spare_c01_inv_1")
    assert last_line(result).startswith("spare distance: FAIL (over 25.0 um: dff ")
    assert "inv 35.8 um" in last_line(result)


def test_limit_option_is_used():
    result = run_check(LAYOUT, "--limit-um", 22)
    assert result.returncode == 1
    assert last_line(result) == "spare distance: FAIL (over 22.0 um: dff 22.1 um)"
    assert run_check(LAYOUT, "--limit-um", 22.2).returncode == 0


def test_turned_cell_swaps_width_and_height(tmp_path):
    # Turned east, u_ctrl/g2 is 0.27 wide and 0.54 high, so its centre moves to (30.135, 24.3)
    result = run_check(variant(tmp_path, text=LAYOUT.read_text().replace("( 30000 24030 ) FS", "( 30000 24030 ) E")))
    assert result.returncode == 0
    assert row(result, "dff") == ("5", "22.05", "u_ctrl/g2", "spare_c00_dff_1")


def test_missing_function_fails(tmp_path):
    result = run_check(variant(tmp_path, remove=(r"spare_\w+_xor2 ",)))
    assert result.returncode == 1
    assert row(result, "xor2")[:2] == ("0", "-")
    assert last_line(result) == "spare distance: FAIL (no spare of function xor2)"


def test_layout_without_spares_lists_every_function(tmp_path):
    result = run_check(variant(tmp_path, remove=(r"- spare_",)))
    assert result.returncode == 1
    assert last_line(result) == ("spare distance: FAIL (no spare of function "
                                 "dff, nand2, nor2, inv, ao22, xor2, buf, tiehi, tielo)")


def test_channel_clusters_dropped_fail():
    # The merge logic at the foot of the L1 channel is then 26.5 um or more from every function
    result = run_check(LAYOUT, "--drop", "spare_ch*")
    assert result.returncode == 1
    assert "9 spares matching --drop spare_ch*" in result.stdout
    assert row(result, "dff") == ("4", "26.53", "u_merge/g5", "spare_c01_dff_0")
    for function in ("nand2", "nor2", "inv", "ao22", "xor2", "buf", "tiehi", "tielo"):
        assert row(result, function)[2] == "u_merge/g5"
    assert last_line(result).startswith("spare distance: FAIL (over 25.0 um: dff 26.5 um, nand2 ")


def test_drop_is_repeatable_and_must_match(tmp_path):
    result = run_check(LAYOUT, "--drop", "spare_c00_*", "--drop", "spare_c01_*")
    assert result.returncode == 1
    assert "14 spares matching --drop spare_c00_*" in result.stdout
    assert row(result, "dff")[0] == "1"
    result = run_check(LAYOUT, "--drop", "spare_ch9*")
    assert result.returncode == 1
    assert last_line(result) == "spare distance: FAIL (could not run: --drop spare_ch9* matches no spare)"


def test_bucket_search_matches_brute_force():
    spec = importlib.util.spec_from_file_location("spare_distance", SCRIPT)
    check = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(check)
    generator = numpy.random.default_rng(7)
    for targets in (1, 3, 40, 400):
        points = generator.uniform((0, 0), (273, 170.6), size=(5000, 2))
        spares = generator.uniform((0, 0), (273, 170.6), size=(targets, 2))
        distance, index = check.nearest(points, spares, numpy.zeros(2))
        every = numpy.hypot(points[:, None, 0] - spares[None, :, 0], points[:, None, 1] - spares[None, :, 1])
        assert numpy.allclose(distance, every.min(axis=1))
        assert numpy.allclose(every[numpy.arange(len(points)), index], distance)


def test_malformed_placement_fails():
    result = run_check(CASES / "spare_bad.def")
    assert result.returncode == 1
    assert last_line(result).endswith("cannot read the placement of u_lookup/g1)")


def test_unreadable_inputs_fail(tmp_path):
    text = LAYOUT.read_text()
    cases = [
        (variant(tmp_path, text=text.replace("AO32x1_ASAP7_75t_R", "AO32x9_ASAP7_75t_R"), name="unknown"),
         "master AO32x9_ASAP7_75t_R of u_lookup/g1 is in no LEF"),
        (variant(tmp_path, text=text.replace("spare_c01_xor2 XOR2x2", "spare_c01_xor2 AO32x1"), name="no_function"),
         "spare spare_c01_xor2 has master AO32x1_ASAP7_75t_R, of no spare function"),
        (variant(tmp_path, text=text.replace("COMPONENTS 53 ;", "COMPONENTS 54 ;"), name="count"),
         "COMPONENTS declares 54, 53 read"),
        (variant(tmp_path, remove=(r"COMPONENTS", r"^    "), name="no_components"), "no COMPONENTS section"),
        (variant(tmp_path, remove=(r"^UNITS",), name="no_units"), "no UNITS or no DIEAREA"),
        (variant(tmp_path, move=("u_wb/g9", 99950, 24840), name="outside"),
         "u_wb/g9 at (100.031, 24.975) um lies outside the die"),
        (variant(tmp_path, text=text.replace("( 30000 24030 ) FS", "( 30000 24030 ) X"), name="orientation"),
         "orientation X of u_ctrl/g2"),
        (tmp_path / "missing.def", "No such file"),
    ]
    for layout, message in cases:
        result = run_check(layout)
        assert result.returncode == 1, layout.name
        assert last_line(result).startswith("spare distance: FAIL (could not run: "), layout.name
        assert message in last_line(result), layout.name


def test_missing_lef_fails(tmp_path):
    result = run_check(LAYOUT, lef=(tmp_path / "none.lef",))
    assert result.returncode == 1
    assert "could not run: LEF" in last_line(result)
