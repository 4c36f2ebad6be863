import math
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

from model import bitexact, lmmse, report

ROOT = Path(__file__).resolve().parents[2]


def _report(tmp_path, *options):
    out = tmp_path / "accuracy.md"
    status = report.main(["--out", str(out), "--profiles", "single,edge", "--snrs", "30",
                          "--slots", "1", "--jobs", "4", *options])
    return status, out.read_text()


def test_report_passes_on_the_package(tmp_path):
    status, text = _report(tmp_path)
    assert status == 0
    assert "Every point passes." in text and "MISS" not in text
    assert text.splitlines()[0].startswith("Written by `python3 -m model.report`")


def test_report_fails_on_a_wrong_shift(tmp_path):
    # without shifts the delay transform saturates at every strong tap
    status, text = _report(tmp_path, "--set", "IFFT_SHIFT=0")
    assert status == 1
    assert "bit-exact differs" in text and "saturation" in text


def test_report_fails_on_a_wrong_filter(tmp_path, monkeypatch):
    # a conjugated table interpolates every path at minus its delay
    table = lmmse.table
    monkeypatch.setattr(lmmse, "table", lambda P, **options: np.conj(table(P, **options)))
    status, text = _report(tmp_path)
    assert status == 1
    assert "float NMSE above" in text


def test_report_fails_on_a_wrong_noise_correction(tmp_path):
    status, text = _report(tmp_path, "--set", "NOISE_CORR=20000")
    assert status == 1
    assert "noise bias" in text


def test_report_rejects_an_unknown_parameter(tmp_path):
    with pytest.raises(Exception):
        _report(tmp_path, "--set", "NO_SUCH=1")


def test_report_command_exits_nonzero_on_a_miss(tmp_path):
    command = [sys.executable, "-m", "model.report", "--out", str(tmp_path / "bad.md"),
               "--profiles", "single", "--snrs", "30", "--slots", "1", "--set", "IFFT_SHIFT=0"]
    assert subprocess.run(command, cwd=ROOT, capture_output=True).returncode == 1


def test_judge_flags_a_wrong_noise_class():
    point = dict(profile="edge", snr=30, float=-30.0, exact=-30.0, bias=1.0, classes=[1],
                 counts={"input": 0, "ls": 0})
    crosstalk = ({"bit-exact": 0.0}, 1.0)
    misses = report.judge([point], crosstalk)
    assert misses == ["edge 30 dB: noise class [1], expected 0"]
    assert report.judge([dict(point, classes=[0])], crosstalk) == []
    assert [report.expected_class(snr) for snr in (-5, 0, 5, 10, 15, 20, 25, 30)] == \
        [3, 3, 2, 2, 1, 1, 0, 0]


def _misses(tmp_path, *options):
    status, text = _report(tmp_path, *options)
    assert status == 1
    return text


def test_report_fails_on_the_plain_variance(tmp_path, monkeypatch):
    # the form the specification rejects: floor of the mean with 9 fraction bits
    def plain(m0, m1, m2, P):
        m0, m1, m2 = int(m0), int(m1), int(m2)
        if m0 == 0:
            return P.SPREAD_NONE
        mean = (m1 << 9) // m0
        return math.isqrt(max((m2 << 18) // m0 - mean * mean, 0))
    monkeypatch.setattr(bitexact, "spread_figure", plain)
    assert "LSB from float" in _misses(tmp_path)


def test_report_fails_when_mode_off_cleans_the_data(tmp_path, monkeypatch):
    windows = bitexact.group_windows
    monkeypatch.setattr(bitexact, "group_windows", lambda tap_window, P: [
        bitexact.Window(window.start, window.length, 1) for window in windows(tap_window, P)])
    assert "mode off changes the data" in _misses(tmp_path)


def test_report_fails_on_a_window_that_splits_a_path_at_0_us(tmp_path):
    text = _misses(tmp_path, "--set", "WINDOW_START_RESET=0")
    assert "path at 0 us, 30 dB: reset window reads" in text


def test_report_goes_to_the_build_folder_by_default():
    assert report.REPORT == ROOT / "build" / "model" / "model-accuracy.md"
