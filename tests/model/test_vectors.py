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
