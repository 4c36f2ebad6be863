"""DQ enable check on a small routed SDF, and on broken copies of it."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SDF = ROOT / "tests" / "cases" / "dq_enable" / "routed.sdf"
SCRIPT = ROOT / "flow" / "dq_enable.py"
LPF = ROOT / "constraints" / "proto_top.lpf"

# slowest pin: clock to out, wires 3.05 and the inverter, then PADDT to PAD
WORST = 0.460 + 3.050 + 0.208 + 2.783


def check(sdf, bound, *options):
    return subprocess.run([sys.executable, str(SCRIPT), str(sdf), "--bound", str(bound),
                           "--lpf", str(LPF), *options], capture_output=True, text=True, cwd=ROOT)


def broken(tmp_path, old, new, count=1):
    text = SDF.read_text()
    assert text.count(old) >= count
    path = tmp_path / "routed.sdf"
    path.write_text(text.replace(old, new, count))
    return path


def test_worst_pin_within_bound():
    result = check(SDF, 6.6)
    assert result.returncode == 0, result.stderr
    assert f"worst {WORST:.2f} ns at sdram_dq[31]" in result.stdout
    assert "| `sdram_dq[31]` | 0.460 | 3.050 | 0.208 | 2.783 | 6.501 |" in result.stdout


def test_run_folder_is_read(tmp_path):
    (tmp_path / "routed.sdf").write_text(SDF.read_text())
    assert check(tmp_path, 6.6).returncode == 0


def test_missed_bound_fails():
    result = check(SDF, 6.4)
    assert result.returncode != 0
    assert "sdram_dq[31] misses the bound by 0.10 ns" in result.stderr


def test_missing_pin_fails(tmp_path):
    sdf = tmp_path / "routed.sdf"
    sdf.write_text("".join(line for line in SDF.read_text().splitlines(keepends=True)
                           if r"sdram_dq\[7\]\$tr_io/T" not in line))
    result = check(sdf, 20)
    assert result.returncode != 0
    assert "sdram_dq[7]$tr_io/T is not in the SDF" in result.stdout
    assert "1 of 32 pins" in result.stderr


def test_other_clock_fails(tmp_path):
    result = check(broken(tmp_path, r"\$gbuf\$sdram_clk_int/CLKO u_host", r"\$gbuf\$core_clk/CLKO u_host"), 20)
    assert result.returncode != 0
    assert "not sdram_clk_int" in result.stdout


def test_unbalanced_sdf_fails(tmp_path):
    result = check(broken(tmp_path, "(IOPATH CLK Q", "((IOPATH CLK Q"), 20)
    assert result.returncode != 0
    assert "unbalanced" in result.stderr


def test_bad_triple_fails(tmp_path):
    result = check(broken(tmp_path, "(379:419:460)", "(379:419)"), 20)
    assert result.returncode != 0
    assert "delay triple" in result.stderr


def test_unknown_construct_fails(tmp_path):
    result = check(broken(tmp_path, "(ABSOLUTE", "(INCREMENT"), 20)
    assert result.returncode != 0
    assert "INCREMENT delays" in result.stderr


def test_missing_io_type_fails(tmp_path):
    lpf = tmp_path / "pins.lpf"
    lpf.write_text("".join(line for line in LPF.read_text().splitlines(keepends=True)
                           if '"sdram_dq[3]"' not in line))
    result = check(SDF, 20, "--lpf", str(lpf))
    assert result.returncode != 0
    assert "sdram_dq[3] has no IO_TYPE" in result.stdout


def test_missing_database_fails(tmp_path):
    result = check(SDF, 20, "--database", str(tmp_path))
    assert result.returncode != 0
    assert "cells.json" in result.stderr
