"""The tag-stage timing script passes a short stage and fails a long one."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "checks" / "tag_path.py"


def netlist(depth):
    """mdc with one L1 tag macro whose read bit passes `depth` buffers into a flop."""
    cells = []
    previous = "read0"
    for index in range(depth):
        cells.append(f"  BUFx2_ASAP7_75t_R chain{index} (.A({previous}), .Y(link{index}));")
        previous = f"link{index}"
    wires = " ".join(f"link{index}," for index in range(depth))
    return f"""module mdc (clk, address, hit);
  input clk;
  input [5:0] address;
  output hit;
  wire {wires} read0, stored;
  wire [27:1] spare;
  fakeram7_64x28 \\u_l1.u_tag0.u_ram  (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(address),
    .wd_in(28'd0), .rd_out({{spare, read0}}));
{chr(10).join(cells)}
  DFFHQNx1_ASAP7_75t_R \\hit$_DFF_P_  (.CLK(clk), .D({previous}), .QN(stored));
  INVx1_ASAP7_75t_R out (.A(stored), .Y(hit));
endmodule
"""


CONSTRAINTS = """create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]
"""


def run(tmp_path, depth):
    design = tmp_path / "mdc.v"
    design.write_text(netlist(depth))
    constraints = tmp_path / "mdc.sdc"
    constraints.write_text(CONSTRAINTS)
    return subprocess.run([sys.executable, str(SCRIPT), str(design), "--sdc", str(constraints)],
                          capture_output=True, text=True, cwd=ROOT)


def test_short_stage_passes(tmp_path):
    result = run(tmp_path, 4)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FIGURE tag_stage_ps" in result.stdout


def test_long_stage_fails(tmp_path):
    result = run(tmp_path, 60)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "over the 800 ps budget" in result.stdout


def test_missing_macro_cannot_pass(tmp_path):
    design = tmp_path / "mdc.v"
    design.write_text(netlist(4).replace("u_l1.u_tag0", "u_l2.u_tag0"))
    constraints = tmp_path / "mdc.sdc"
    constraints.write_text(CONSTRAINTS)
    result = subprocess.run([sys.executable, str(SCRIPT), str(design), "--sdc", str(constraints)],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 2, result.stdout + result.stderr
