import pytest

from model import vectors


def _lines(path):
    return path.read_text().splitlines()


def test_small_case_writes_input_and_output(tmp_path):
    assert vectors.main(["--out", str(tmp_path), "--slots", "1", "--small"]) == 0
    assert sorted(path.name for path in tmp_path.iterdir()) == \
        ["coef.hex", "config.txt", "input.hex", "output.hex", "pilots.hex"]
    assert len(_lines(tmp_path / "pilots.hex")) == 3072
    assert all(len(line) == 9 for line in _lines(tmp_path / "coef.hex"))
    assert len(_lines(tmp_path / "input.hex")) == 98304
    output = _lines(tmp_path / "output.hex")
    assert len(output) == 2 + 16 * 3080 and output[0].startswith("5a01")
    config = dict(line.split() for line in _lines(tmp_path / "config.txt"))
    assert config["drop_slot"] == "-1" and config["thr_factor"] == "1024"


def test_dropped_slot_files(tmp_path):
    assert vectors.main(["--out", str(tmp_path), "--slots", "2", "--drop-slot", "1",
                         "--drop-from-sample", "13000", "--profile", "edge", "--snr", "5"]) == 0
    inputs = _lines(tmp_path / "input.hex")
    assert set(inputs[98304 + 13000:]) == {"00000000"} and inputs[98304 + 12999] != "00000000"
    assert len(_lines(tmp_path / "ls.hex")) == 2 * 98304
    assert len(_lines(tmp_path / "bx.txt")) == 2 * 4 * 768 * 32
    assert len(_lines(tmp_path / "vec.txt")) == 2 * 16 * 128
    thr = _lines(tmp_path / "thr.txt")
    assert len(thr) == 32 and len(thr[0].split()) == 9
    assert len(_lines(tmp_path / "dd.txt")) == 2 * 16 * 4 * 8 * 48
    assert len(_lines(tmp_path / "ff.txt")) == 2 * 16 * 4 * 192 * 8
    output = _lines(tmp_path / "output.hex")
    assert len(output) == 2 * 2 + (16 + 2) * 3080
    assert output[-1] == "5a03000188000000"


def test_release_2_files(tmp_path):
    assert vectors.main(["--out", str(tmp_path), "--slots", "1", "--release", "2",
                         "--window", "60,30,1"]) == 0
    config = dict(line.split() for line in _lines(tmp_path / "config.txt"))
    assert (config["release"], config["window_start"], config["window_length"]) == ("2", "60", "30")
    assert config["window_mode"] == "1" and int(config["window_register"]) == 0x1_1E3C
    output = _lines(tmp_path / "output.hex")
    assert len(output) == 2 + 16 * 3088
    assert [line[:4] for line in output[1:17:4]] == ["5a02"] * 4
    assert output[3][:2] == "3c" and output[4][:2] == "9e"
    thr = _lines(tmp_path / "thr.txt")
    assert len(thr) == 16 and thr[0].split()[-3:] == ["60", "30", "1"]
    spread = [line.split() for line in _lines(tmp_path / "spread.txt")]
    assert len(spread) == 16 * 32 and all(len(row) == 8 for row in spread)
    first = [int(value) for value in spread[0]]
    assert first[:4] == [0, 0, 0, 0] and int(output[3][-4:], 16) & 0x3FFF == first[7]


def test_window_needs_release_2(tmp_path, capsys):
    with pytest.raises(SystemExit):
        vectors.main(["--out", str(tmp_path), "--slots", "1", "--window", "60,30,0"])
    with pytest.raises(SystemExit):
        vectors.main(["--out", str(tmp_path), "--slots", "1", "--release", "2", "--window", "60,65,0"])
    assert "refused" in capsys.readouterr().err
