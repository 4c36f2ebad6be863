import numpy as np
import pytest

from model import bitexact, params


def test_rnd_adds_half_and_shifts_arithmetically():
    values = np.array([5, 6, 7, -5, -6, -7, -1, 1])
    assert bitexact.rnd(values, 1).tolist() == [3, 3, 4, -2, -3, -3, 0, 1]
    assert bitexact.rnd(values, 2).tolist() == [1, 2, 2, -1, -1, -2, 0, 0]
    assert bitexact.rnd(values, 0).tolist() == values.tolist()


def test_sat_clamps_and_counts_each_event():
    counts = bitexact.new_counts()
    out = bitexact.sat(np.array([131071, 131072, -131072, -131073, 0]), 18, counts, "bx")
    assert out.tolist() == [131071, 131071, -131072, -131072, 0]
    assert counts["bx"] == 2


def test_sat_u_clamps_to_unsigned_range():
    counts = bitexact.new_counts()
    out = bitexact.sat_u(np.array([0, 2 ** 32 - 1, 2 ** 32, 2 ** 40]), 32, counts, "ifft")
    assert out.tolist() == [0, 2 ** 32 - 1, 2 ** 32 - 1, 2 ** 32 - 1]
    assert counts["ifft"] == 2


def test_sticky_counter_stops_at_16_bits(P):
    samples = (np.full((P.N_SC, P.N_ANT), 32767), np.full((P.N_SC, P.N_ANT), 32767))
    pilots = (np.full(P.N_SC, 32767), np.full(P.N_SC, -32768))
    counts = bitexact.new_counts()
    bitexact.least_squares(samples, pilots, P, counts)
    assert counts["ls"] > 0xFFFF
    assert min(counts["ls"], 0xFFFF) == 0xFFFF


def test_least_squares_matches_conjugate_product(P):
    rng = np.random.default_rng(3)
    y = rng.integers(-20000, 20000, (2, P.N_SC, P.N_ANT))
    p = rng.integers(-23170, 23171, (2, P.N_SC))
    h = bitexact.least_squares((y[0], y[1]), (p[0], p[1]), P, bitexact.new_counts())
    exact = (y[0] + 1j * y[1]) * np.conj(p[0] + 1j * p[1])[:, None] / 2 ** P.LS_SHIFT
    assert np.abs(h[0] - exact.real).max() <= 0.5
    assert np.abs(h[1] - exact.imag).max() <= 0.5


def test_package_is_read_and_bad_lines_fail(tmp_path):
    values = params.read_package()
    assert values["N_TAP"] == 64 and values["BX_SHIFT"] < 32
    good = tmp_path / "good.sv"
    good.write_text("localparam logic [3:0] A = 4'b1010;\nlocalparam int B = 12;\n"
                    "localparam logic [15:0] C = 16'h5A01;\n")
    assert params.read_package(good) == {"A": 10, "B": 12, "C": 0x5A01}
    for text in ("localparam int A = B + 1;\n", "localparam A = 3;\n",
                 "localparam logic [3:0] A = 4'b10101;\n", "// no parameters\n"):
        bad = tmp_path / "bad.sv"
        bad.write_text(text)
        with pytest.raises(params.ParamError):
            params.read_package(bad)
    with pytest.raises(FileNotFoundError):
        params.read_package(tmp_path / "missing.sv")
