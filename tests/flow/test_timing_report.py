"""flow/timing.py must fail a run whose hold analysis is missing or failed."""
import importlib.util
import json
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
spec = importlib.util.spec_from_file_location("timing", ROOT / "flow" / "timing.py")
timing = importlib.util.module_from_spec(spec)
spec.loader.exec_module(timing)

CLEAN_LOG = """Info: Placed 100 cells
Info: Routing complete.
Info: Router1 time 10.00s
Info: Critical path report for clock '$glbnet$core_clk' (posedge -> posedge):
Info: Max frequency for clock '$glbnet$core_clk': 65.01 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock '$glbnet$sdram_clk_int': 130.00 MHz (PASS at 125.00 MHz)
Info: Slack histogram:
Info: Program finished normally.
"""

HOLD_LINES = """Info: 2 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for clock 'posedge $glbnet$core_clk':
ERROR: Hold/min time violation for clock 'posedge $glbnet$core_clk':
"""


def make_run(tmp_path, log):
    report = {"fmax": {"$glbnet$core_clk": {"achieved": 65.01, "constraint": 50.0},
                       "$glbnet$sdram_clk_int": {"achieved": 130.0, "constraint": 125.0}},
              "critical_paths": []}
    (tmp_path / "report.json").write_text(json.dumps(report))
    (tmp_path / "nextpnr.log").write_text(log)
    (tmp_path / "ok").write_text("")
    return tmp_path


def test_clean_run_passes(tmp_path):
    assert timing.report_run(make_run(tmp_path, CLEAN_LOG)) == 0


def test_hold_violations_fail(tmp_path):
    log = CLEAN_LOG.replace("Info: Slack histogram:", HOLD_LINES + "Info: Slack histogram:")
    assert timing.report_run(make_run(tmp_path, log)) == 1


def test_missing_timing_analysis_fails(tmp_path):
    log = CLEAN_LOG.split("Info: Routing complete.")[0]
    assert timing.report_run(make_run(tmp_path, log)) == 1


def test_truncated_report_fails(tmp_path):
    log = CLEAN_LOG.replace("Info: Program finished normally.\n", "")
    assert timing.report_run(make_run(tmp_path, log)) == 1


def test_clock_without_final_figure_fails(tmp_path):
    log = "".join(line + "\n" for line in CLEAN_LOG.splitlines() if "sdram_clk_int" not in line)
    assert timing.report_run(make_run(tmp_path, log)) == 1


def test_unreadable_hold_line_fails(tmp_path):
    log = CLEAN_LOG.replace("Info: Slack histogram:", "Info: hold slack -0.12 ns\nInfo: Slack histogram:")
    assert timing.report_run(make_run(tmp_path, log)) == 1
