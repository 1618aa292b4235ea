import pytest

import ppm_model as pm
from ppm_model import registers as reg


@pytest.mark.parametrize("count, a, b, expected", [
    (3, 16, 0, 12),
    (0, 16, 5, -2),              # floor of -1.25
    (1, 16, 20, -1),             # floor of -1
    (0, 0, 3, -1),               # floor of -0.75
    (224, 255, 0, 511),          # clamp high
    (0, 0, 4095, -512),          # clamp low
    (9, 37, 100, 58),            # (333 - 100) / 4 = 58.25
])
def test_metric_floor_and_clamp(count, a, b, expected):
    assert pm.metric(count, a, b) == expected


def test_beat_packing_earliest_slot_low():
    data = pm.pack_beat((1, -1, 511, -512))
    assert data == 1 | 0x3FF << 10 | 0x1FF << 20 | 0x200 << 30
    assert data < 1 << 40


def test_coef_sampled_per_beat():
    track = pm.Tracking()
    track.write(0, reg.COEF + 0, 16)
    symbol = (0, True, True)
    for number in range(2):
        track.send(0, number, 4, symbol)
    track.write(1, reg.COEF + 0, 32)            # takes effect at the next beat
    for number in range(2, 8):
        track.send(1, number, 4, symbol)
    assert track.beats[0].metrics == (16, 16, 16, 16)
    assert track.beats[1].metrics == (32, 32, 32, 32)
    assert track.beats[0].first and not track.beats[1].first
