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


ROUTER1_PROGRESS = "".join(f"Info: {line}\n" for line in (
    "%10d | %8d %10d | %4d %5d | %9d| %10.02f %10.02f|" % (1000, 0, 1000, 0, 1000, 183402, 0.25, 0.25),
    "%10d | %8d %10d | %4d %5d | %9d| %10.02f %10.02f|" % (5432000, 812345, 4619655, 812, 188, 15913, 2.41, 14387.50)))


def timed_out_run(tmp_path, exit_line):
    (tmp_path / "nextpnr.log").write_text("Info: Placed 100 cells\n" + ROUTER1_PROGRESS)
    (tmp_path / "exit").write_text(exit_line)
    return tmp_path


def test_timed_out_run_names_time_out_and_queue(tmp_path, capsys):
    assert timing.report_run(timed_out_run(tmp_path, "124 14400\n")) == 1
    said = capsys.readouterr().out
    assert "timed out after 14,400 s" in said
    assert "15,913 arcs left" in said and "14,388 s of routing" in said


def test_run_without_exit_status_fails(tmp_path, capsys):
    run = timed_out_run(tmp_path, "")
    (run / "exit").unlink()
    assert timing.report_run(run) == 1
    assert "no exit status" in capsys.readouterr().out
