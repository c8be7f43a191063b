"""The scan shift passes a small stitched netlist and fails it with broken links or a wrong chain file."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
NETLIST = CASES / "scan_small.v"
CHAINS = CASES / "scan_small_chains.tsv"


def shift(tmp_path, netlist=NETLIST, chains=CHAINS):
    return subprocess.run(["make", "--no-print-directory", "-f", "tools/netsim.mk", "scan-shift",
                           f"NETSIM_NETLIST={netlist}", f"NETSIM_CHAINS={chains}",
                           f"NETSIM_DIR={tmp_path / 'netsim'}"],
                          cwd=ROOT, capture_output=True, text=True, timeout=300)


def verdicts(result):
    return [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]


def relinked(tmp_path, links):
    """The small netlist with the scan inputs of chain 0 rewired, {flop: new SI net}."""
    text = NETLIST.read_text()
    for flop, net in links.items():
        head, rest = text.split(f"{flop}  (", 1)
        pin_start = rest.index(".SI(")
        pin_end = rest.index(")", pin_start)
        text = f"{head}{flop}  ({rest[:pin_start]}.SI({net}{rest[pin_end:]}"
    path = tmp_path / "relinked.v"
    path.write_text(text)
    return path


def test_small_netlist_passes(tmp_path):
    result = shift(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS chain 0 (clk, 4 flops)" in result.stdout
    assert "PASS chain 2 (cfg_clk, 3 flops)" in result.stdout
    assert "inverted, and every flop in order" in result.stdout


def test_swapped_links_fail(tmp_path):
    # f1 now reads its own output and the bracketed flop reads f0, so chain 0 loses a flop.
    netlist = relinked(tmp_path, {"\\u_a.f1": "q1", "\\u_a.q[1]$_DFF_P_": "q0"})
    result = shift(tmp_path, netlist)
    assert result.returncode != 0
    failed = [line for line in verdicts(result) if line.startswith("FAIL chain 0 ")]
    assert any("bits at scan_out wrong" in line and "acts as 3 flops with odd inversion" in line
               for line in failed), result.stdout
    assert any("flops hold the wrong bits" in line for line in failed), result.stdout
    assert "PASS chain 1 " in result.stdout


def test_reordered_flops_fail(tmp_path):
    # Same length and inversion, so only the flop order gives it away.
    netlist = relinked(tmp_path, {"\\u_a.q[1]$_DFF_P_": "q0", "\\u_a.f1": "q2", "\\u_a.f3": "q1"})
    result = shift(tmp_path, netlist)
    assert result.returncode != 0
    assert "bits at scan_out wrong" not in result.stdout
    assert "FAIL chain 0 (clk, 4 flops): 2 flops hold the wrong bits, first at position 1 (u_a.f1)" \
        in result.stdout


def test_short_chain_file_fails(tmp_path):
    result = shift(tmp_path, chains=CASES / "scan_small_chains_short.tsv")
    assert result.returncode != 0
    assert any(line.startswith("FAIL chain 0 (clk, 3 flops)") and "acts as 4 flops with even inversion" in line
               for line in verdicts(result)), result.stdout


def test_foreign_chain_flop_fails(tmp_path):
    chains = tmp_path / "chains.tsv"
    chains.write_text(CHAINS.read_text().replace("u_b.g1", "u_b.g9"))
    result = shift(tmp_path, chains=chains)
    assert result.returncode != 0
    assert "FAIL could not run: chain flop u_b.g9 is not a scan flop of the netlist" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = shift(tmp_path, netlist=tmp_path / "no_such_netlist.v")
    assert result.returncode != 0
    assert "FAIL missing netlist" in result.stdout


def test_unfinished_simulation_fails(tmp_path):
    assert shift(tmp_path).returncode == 0
    out = tmp_path / "netsim" / "scan_shift"
    log = out / "scan_shift.log"
    log.write_text("\n".join(log.read_text().splitlines()[:60]) + "\n")
    result = subprocess.run([sys.executable, str(ROOT / "checks" / "scan_shift.py"), "judge",
                             "--chains", str(CHAINS), "--out", str(out)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "has no end line: the simulation did not finish" in result.stdout


def test_unreadable_chain_file_fails(tmp_path):
    chains = tmp_path / "chains.tsv"
    chains.write_text(CHAINS.read_text() + "2\tthree\tu_c.c3\tcfg_clk\t3.000\t4.000\n")
    result = shift(tmp_path, chains=chains)
    assert result.returncode != 0
    assert "FAIL could not run: chain file" in result.stdout and "cannot read" in result.stdout
