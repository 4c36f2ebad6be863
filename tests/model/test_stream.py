import numpy as np
import pytest

from model import bitexact, channels


@pytest.fixture(scope="module")
def slot_input(setup):
    return channels.make_slot("medium", 20, [4, 0], setup.P, setup.pilots).samples


def _run(setup, samples, slot, drop_from=None):
    if drop_from is not None:
        samples = tuple(part.reshape(-1).copy() for part in samples)
        for part in samples:
            part[drop_from:] = 0
        samples = tuple(part.reshape(3072, 32) for part in samples)
    return bitexact.run_slot(samples, setup.pilots, setup.coef, setup.thr_factor,
                             setup.bounds, setup.P, slot=slot, drop_from_sample=drop_from)


def test_slot_framing(setup, slot_input):
    P = setup.P
    result = _run(setup, slot_input, 0x1234)
    words = result["words"]
    assert len(words) == 2 + 16 * (8 + 3072)
    assert words[0] == 0x5A01_1234_0000_0000
    assert words[-1] == 0x5A03_1234_0000_0000 | (16 << 26)

    for group, info in enumerate(result["groups"]):
        base = 1 + group * 3080
        for layer in range(4):
            first, second = words[base + 2 * layer], words[base + 2 * layer + 1]
            assert first >> 48 == 0x5A02
            assert (first >> 44) & 0xF == group and (first >> 42) & 3 == layer
            assert (first >> 40) & 3 == info["noise_class"]
            assert [(first >> (5 * rank)) & 31 for rank in range(8)] == info["beams"][layer].tolist()
            assert second >> 32 == info["noise"] and second & 0xFFFFFFFF == info["threshold"]
        data = words[base + 8:base + 3080]
        for subcarrier, layer, pair in ((0, 0, 0), (17, 2, 3), (191, 3, 1)):
            word = data[subcarrier * 16 + layer * 4 + pair]
            re, im = info["filtered"][layer]
            for half, rank in ((0, 2 * pair), (1, 2 * pair + 1)):
                sample = (word >> (32 * half)) & 0xFFFFFFFF
                assert sample == ((int(im[subcarrier, rank]) & 0xFFFF) << 16) | (int(re[subcarrier, rank]) & 0xFFFF)
    assert result["counts"] == {stage: 0 for stage in bitexact.STAGES}
    assert not result["dropped"]


def test_first_dropped_group(P):
    cases = {None: 16, -1: 16, 0: 0, 6143: 0, 6144: 1, 40000: 6, 98303: 15}
    for sample, group in cases.items():
        assert bitexact.first_dropped_group(sample, P) == group


def test_dropped_slot_keeps_schedule_and_stops_groups(setup, slot_input):
    clean = _run(setup, slot_input, 7)
    dropped = _run(setup, slot_input, 7, drop_from=3 * 6144 + 100)
    words = dropped["words"]
    assert len(words) == 2 + 3 * 3080
    assert words[:1 + 3 * 3080] == clean["words"][:1 + 3 * 3080]
    assert words[-1] == 0x5A03_0007_0000_0000 | (1 << 31) | (3 << 26)
    assert len(dropped["groups"]) == 16


def test_slot_dropped_from_the_start_sends_nothing(setup, slot_input):
    words = _run(setup, slot_input, 2, drop_from=0)["words"]
    assert words == [0x5A01_0002_0000_0000, 0x5A03_0002_8000_0000]
