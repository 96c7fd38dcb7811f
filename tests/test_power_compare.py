"""scripts/power_compare.py on two small reports written here, and on a line it cannot read."""
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "power_compare.py"
HEAD = "unit  clock free  clock gated  gates  flops free  flops gated  logic  total\n"
FIGURES = "".join(f"{name} {value:.3f}\n" for name, value in (
    ("power_mw", 4.0), ("macro_power_mw", 0.0), ("clock_power_mw", 1.0), ("sequential_power_mw", 1.0),
    ("combinational_power_mw", 1.0), ("leakage_power_mw", 0.1)))


def report(tile_clock, extra_unit=""):
    table = "power in mW on the workload run, typical corner\n" + HEAD
    tile = table + f"clock tree 1.000 0.000 0.000 0.000 0.000 0.000 {tile_clock:.3f}\n" + FIGURES
    top = table + "clock tree 2.000 0.000 0.000 0.000 0.000 0.000 2.000\n" + extra_unit + FIGURES + "qrd_tile 0.000\n"
    return "a note on the run\n\n" + tile + "\n" + top


def run(tmp_path, before, after):
    (tmp_path / "before.txt").write_text(before)
    (tmp_path / "after.txt").write_text(after)
    return subprocess.run([sys.executable, str(SCRIPT), "--before", str(tmp_path / "before.txt"),
                           "--after", str(tmp_path / "after.txt")], capture_output=True, text=True)


def test_units_side_by_side(tmp_path):
    result = run(tmp_path, report(1.5), report(1.0, "u_bank0 0.000 0.000 0.005 0.000 0.000 0.000 0.005\n"))
    assert result.returncode == 0, result.stdout
    lines = result.stdout.splitlines()
    row = lines.index("   * - clock tree")
    assert lines[row + 1:row + 4] == ["     - 1.500", "     - 1.000", "     - -0.500"]
    bank = lines.index("   * - u_bank0")
    assert lines[bank + 1:bank + 4] == ["     - -", "     - 0.005", "     - +0.005"]


def test_fails_on_an_unparsed_line(tmp_path):
    result = run(tmp_path, report(1.5), report(1.0).replace("clock tree 1.000 0.000", "clock tree 1.000 zero"))
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL power_compare:")


def test_fails_on_a_missing_figure(tmp_path):
    result = run(tmp_path, report(1.5), report(1.0).replace("leakage_power_mw 0.100\nqrd_tile", "qrd_tile"))
    assert result.returncode == 1
    assert "leakage_power_mw is missing" in result.stdout
