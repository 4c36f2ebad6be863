"""Crossing check on a small routed two-clock design, and on broken lists."""

import importlib.util
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "crossings"
SCRIPT = ROOT / "flow" / "crossings.py"
LIST = (CASES / "two_clocks.rst").read_text()

HELD_ROW = """   * - ``clk_a``
     - ``clk_b``
     - word held while the count passes eight
     - ``u_take.*``
     - held
     - 2 destination cycles
"""


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    run = tmp_path_factory.mktemp("two_clocks")
    sources = [CASES / "two_clocks.sv", ROOT / "rtl/lib/sync_bits.sv", ROOT / "rtl/lib/reset_sync.sv"]
    subprocess.run(["yosys", "-q", "-p",
                    f"read_slang {' '.join(map(str, sources))} --top two_clocks; "
                    f"synth_ecp5 -top two_clocks -json {run / 'netlist.json'}"], check=True)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--seed", "1",
                    "--json", str(run / "netlist.json"), "--lpf", str(CASES / "two_clocks.lpf"),
                    "--write", str(run / "routed.json"), "-l", str(run / "nextpnr.log")],
                   check=True, stdout=subprocess.DEVNULL)
    return run


def check(run, text, tmp_path):
    listing = tmp_path / "list.rst"
    listing.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(run), "--list", str(listing)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_listed_design_passes(routed, tmp_path):
    code, out = check(routed, LIST, tmp_path)
    assert code == 0, out
    assert "| clk_a | clk_b | Gray count | skew | 4 |" in out


def test_removed_row_fails(routed, tmp_path):
    assert HELD_ROW in LIST
    code, out = check(routed, LIST.replace(HELD_ROW, ""), tmp_path)
    assert code == 1
    assert "unlisted crossing clk_a to clk_b" in out


def test_bound_under_routed_delay_fails(routed, tmp_path):
    code, out = check(routed, LIST.replace("2 destination cycles", "0.02 destination cycles"), tmp_path)
    assert code == 1
    assert "over the bound" in out


def test_wrong_kind_fails(routed, tmp_path):
    text = LIST.replace(HELD_ROW, HELD_ROW.replace("held", "sync").replace("2 destination", "1 destination"))
    code, out = check(routed, text, tmp_path)
    assert code == 1
    assert "is not a synchronizer input" in out


def test_row_without_crossing_fails(routed, tmp_path):
    extra = HELD_ROW.replace("``clk_a``\n     - ``clk_b``", "``clk_b``\n     - ``clk_a``")
    code, out = check(routed, LIST + extra, tmp_path)
    assert code == 1
    assert "not found in the routed design" in out


def test_malformed_row_stops(routed, tmp_path):
    code, out = check(routed, LIST.replace("     - held\n", ""), tmp_path)
    assert code == 2
    assert "crossing row has 5 cells" in out


def test_unknown_kind_stops(routed, tmp_path):
    code, out = check(routed, LIST.replace("     - held\n", "     - fifo\n"), tmp_path)
    assert code == 2
    assert "kind 'fifo'" in out


def test_missing_routed_design_stops(tmp_path):
    code, out = check(tmp_path, LIST, tmp_path)
    assert code == 2
    assert "no routed.json" in out


def test_unknown_clock_stops(routed, tmp_path):
    text = LIST.replace("     - 125 MHz\n     - ``clk_b``", "     - 125 MHz\n     - ``clk_c``")
    assert text != LIST
    code, out = check(routed, text, tmp_path)
    assert code == 2
    assert "not in the clock plan" in out


def test_project_list_reads():
    spec = importlib.util.spec_from_file_location("crossings", SCRIPT)
    crossings = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(crossings)
    clocks, rows = crossings.read_plan(ROOT / "doc" / "clock_reset.rst")
    assert {name for name, _ in clocks.values()} >= {"core_clk", "link_rx_clk", "link_tx_clk", "sdram_clk",
                                                     "rgmii_rx_clk", "ref_clk"}
    assert len(rows) > 20


def test_tools_present():
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} is not on PATH"


def test_unrouted_design_stops(routed, tmp_path):
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--seed", "1",
                    "--json", str(routed / "netlist.json"), "--lpf", str(CASES / "two_clocks.lpf"),
                    "--no-route", "--write", str(tmp_path / "routed.json"), "-l", str(tmp_path / "nextpnr.log")],
                   check=True, stdout=subprocess.DEVNULL)
    code, out = check(tmp_path, LIST, tmp_path)
    assert code == 2
    assert "have no routing" in out
