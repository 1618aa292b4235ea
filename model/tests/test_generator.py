import numpy as np

import ppm_model as pm
from ppm_model import registers as reg


def test_deterministic_from_seed():
    a = pm.generate(2000, [pm.Segment(1, 1)], first_bin=33, seed=5, background=0.5)
    b = pm.generate(2000, [pm.Segment(1, 1)], first_bin=33, seed=5, background=0.5)
    c = pm.generate(2000, [pm.Segment(1, 1)], first_bin=33, seed=6, background=0.5)
    assert np.array_equal(a.bins, b.bins)
    assert not np.array_equal(a.bins, c.bins)
    assert a.markers == b.markers


def test_counts_saturate_at_seven_and_gaps_are_zero():
    s = pm.generate(500, [pm.Segment(0, 0)], signal=20.0, background=3.0, seed=1,
                    gaps=[(100, 120)])
    assert s.bins.max() == 7
    assert not s.valid[100:120].any() and s.valid[:100].all()
    assert s.bins[100:120].sum() == 0


def test_clean_pulses_at_their_slots():
    s = pm.generate(200, [pm.Segment(0, 1)], first_bin=40, signal=2.0, background=0.0,
                    poisson_signal=False, seed=2)
    flat = s.bins.reshape(-1)
    symbol = s.symbols[3]
    assert symbol.start == 40 + 3 * 160
    start = symbol.start + symbol.value * 8
    assert flat[start:start + 8].tolist() == [2] * 8
    assert flat[symbol.start:symbol.start + 160].sum() == 16
    assert s.mode_offset() == 40


def test_marker_codewords_and_tables():
    s = pm.generate(3000, [pm.Segment(0, 0)], cw_len=(64, 64, 64, 64), start_symbol=60,
                    seed=4)
    starts = s.codeword_starts()
    assert starts[0].start == 4 * 80
    marked = [x.value for x in s.symbols if x.codeword == starts[0].codeword][:32]
    assert marked == s.markers[0]
    words = dict(pm.template_words(s.markers))
    for v in range(16):
        expected = sum(1 << j for j in range(32) if s.markers[0][j] == v)
        assert words[reg.TMPL0 + v] == expected
    assert reg.TMPL1 + 0x80 + 127 in words
    hdr = dict(pm.hdr_words(s.markers))
    assert reg.hdr_symbols([hdr[reg.HDR + k] for k in range(16)], 0) == s.markers[0][:16]


def test_drift_and_steps_move_pulses():
    base = pm.generate(2000, [pm.Segment(0, 0)], signal=4.0, background=0.0,
                       poisson_signal=False, seed=7)
    stepped = pm.generate(2000, [pm.Segment(0, 0)], signal=4.0, background=0.0,
                          poisson_signal=False, seed=7, steps=[(1000, 1)])
    a, b = base.bins.reshape(-1), stepped.bins.reshape(-1)
    assert np.array_equal(a[:16000 - 80], b[:16000 - 80])
    assert np.array_equal(a[16100:-100], b[16101:-99])


def test_fe_words_bin_zero_low():
    words = pm.fe_words([[1] + [0] * 14 + [7], [0] * 16])
    assert words == [1 | 7 << 45, 0]
