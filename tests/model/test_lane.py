import numpy as np
import pytest

import lane
import txiq_model
from lane import CoefficientSet


def one_tap(re, im, leakage=(0, 0)):
    return CoefficientSet(((re, im), (0, 0)), leakage)


@pytest.mark.parametrize("x, expected", [(1, 2), (-1, -1), (3, 5), (-3, -4)])
def test_rounding_half_up(x, expected):
    assert lane.correct_sample([(x, 0), (0, 0)], one_tap(16384, 0))[0] == expected


def test_saturation_at_both_rails():
    assert lane.correct_sample([(2047, 2047), (0, 0)], one_tap(0, 32767, (5, 5))) == (2047, 2047)
    assert lane.correct_sample([(-2048, -2048), (0, 0)], one_tap(0, 32767, (-5, -5))) == (-2048, -2048)
    assert lane.correct_sample([(2040, -2040), (0, 0)], one_tap(0, 0, (2047, -2048))) == (2047, -2048)


def test_second_tap_uses_previous_sample():
    coefficient_set = CoefficientSet(((0, 0), (32767, 0)))
    assert lane.correct_sample([(0, 0), (1000, 0)], coefficient_set) == (1000, 0)


def test_disabled_chain_passes_input():
    assert lane.correct_sample([(-7, 9), (100, 100)], one_tap(20000, -20000, (30, 30)), enable=False) == (-7, 9)


def test_packing_round_trip():
    rng = np.random.default_rng(1)
    for _ in range(200):
        taps = tuple((int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768))) for _ in range(2))
        coefficient_set = CoefficientSet(taps, (int(rng.integers(-2048, 2048)), int(rng.integers(-2048, 2048))))
        word = coefficient_set.pack()
        assert word < 1 << 88
        assert CoefficientSet.unpack(word) == coefficient_set
        assert lane.unpack_transfer(lane.pack_transfer(3, coefficient_set)) == (3, coefficient_set)


def test_packing_field_positions():
    word = CoefficientSet(((0x1234, -2), (-0x8000, 0x7FFF)), (-1, 0x123)).pack()
    assert word == 0x123FFF_7FFF8000_FFFE1234


def test_pipeline_latency_and_set_switch():
    rng = np.random.default_rng(2)
    sets = [CoefficientSet.zero(), CoefficientSet(((3000, -2000), (500, 700)), (40, -60))]
    samples = [(int(rng.integers(-2048, 2048)), int(rng.integers(-2048, 2048))) for _ in range(40)]
    pipeline = lane.LanePipeline()
    outputs = []
    for edge, sample in enumerate(samples + [(0, 0)] * 3):
        if edge == 20:
            pipeline.write_set(sets[1], 1)
        outputs.append(pipeline.edge(sample, 1))
    for n in range(1, len(samples)):
        y, valid, set_id = outputs[n + 3]
        assert set_id == (1 if n >= 20 else 0)
        assert y == lane.correct_sample([samples[n], samples[n - 1]], sets[set_id])
        assert valid == 1


def test_vectors_are_current():
    assert txiq_model.VECTOR_FILE.read_text() == txiq_model.vector_text()
