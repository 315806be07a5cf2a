# ==========================================================================
# test_ir_map.py: IR map script under openroad, small inputs
# ==========================================================================

import subprocess
from pathlib import Path

import pytest

ROOT   = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "scripts" / "ir_map.py"
HEADER = "Instance,X location,Y location,Voltage\n"

# The maps are drawn in the Python that openroad embeds, as make signoff
# draws them, not in the Python that runs pytest.
def ir_map(*arguments):
    return subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", "-python", str(SCRIPT), *arguments],
                          capture_output=True, text=True, timeout=300)


# Inputs

@pytest.fixture
def inputs(tmp_path):
    voltages = tmp_path / "ir"
    voltages.mkdir()
    (voltages / "VDD.voltage.csv").write_text(HEADER + "u_a,20.0,20.0,0.6950\nu_b,70.0,60.0,0.6860\n"
                                              "u_c,50.0,40.0,0.6990\n")
    (voltages / "VSS.voltage.csv").write_text(HEADER + "u_a,20.0,20.0,0.0030\nu_d,80.0,10.0,0.0112\n")
    (tmp_path / "outline.txt").write_text("die 0 0 100 80\nmacro 10 50 40 75\n")
    (tmp_path / "report.json").write_text('{"figures": {"power_mw": 117.6}}\n')
    (tmp_path / "bumps.toml").write_text('[power.sources]\nVDD = [["M9", 25.0, 25.0], ["M9", 75.0, 25.0]]\n'
                                         'VSS = [["M9", 50.0, 50.0]]\n')
    return tmp_path


def draw(folder):
    return ir_map("--voltages", str(folder / "ir"), "--outline", str(folder / "outline.txt"),
                  "--out", str(folder / "maps" / "ir_{rail}.png"), "--summary", str(folder / "summary.txt"),
                  "--label", "test run", "--workload", "virus", "--power-from", str(folder / "report.json"),
                  "--bumps", str(folder / "bumps.toml"))


# Cases

def test_plotting_library():
    result = ir_map("--check")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "ir_map: matplotlib" in result.stdout


def test_maps_and_summary(inputs):
    result = draw(inputs)
    assert result.returncode == 0, result.stdout + result.stderr
    for rail in ("VDD", "VSS"):
        picture = inputs / "maps" / f"ir_{rail}.png"
        assert picture.read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"
    summary = (inputs / "summary.txt").read_text()
    assert summary.startswith("test run, virus workload, 117.60 mW: worst VDD drop 14.00 mV (2.00% of 0.7 V) "
                              "at (70.00, 60.00) um, VSS rise 11.20 mV (1.60% of 0.7 V) at (80.00, 10.00) um")
    assert "VDD worst point: u_b" in summary
    assert "VSS worst point: u_d" in summary


def test_short_row_fails(inputs):
    (inputs / "ir" / "VSS.voltage.csv").write_text(HEADER + "u_a,20.0,20.0,0.0030\nu_d,80.0,10.0\n")
    result = draw(inputs)
    assert result.returncode == 1
    assert "VSS.voltage.csv:3: 3 fields where the header has 4" in result.stderr
    assert not (inputs / "summary.txt").exists()
    assert not (inputs / "maps" / "ir_VDD.png").exists()
