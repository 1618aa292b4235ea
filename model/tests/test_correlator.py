import ppm_model as pm
from ppm_model import registers as reg


def clean_stream(segments, cycles, first_bin=160, start_symbol=10, quiet=(), seed=3):
    return pm.generate(cycles, segments, first_bin=first_bin, signal=3.0, background=0.0,
                       seed=seed, cw_len=(64, 64, 64, 64), start_symbol=start_symbol,
                       quiet=quiet, poisson_signal=False)


def base_writes(stream, order=0, width=0, ctrl=reg.RX_EN):
    writes = stream.table_writes(0)
    writes += [(0, reg.CW_LEN + k, 64) for k in range(4)]
    writes += [(0, reg.MODE, reg.mode_word(order, width, stream.mode_offset())),
               (1, reg.CTRL, ctrl)]
    return writes


def test_match_counters_and_lock_threshold():
    track = pm.Tracking()
    marker = list(range(16)) * 2
    for addr, word in pm.template_words({0: marker}):
        track.write(0, addr, word)
    hyp = pm.HYPOTHESES[0]
    for value in range(31):
        track.peak = (1, marker[value])
        track.decide(0, hyp)
    assert track.counters[30] == 31 and not track.locked
    track.peak = (1, 15)
    track.decide(5, hyp)
    assert track.counters[31] == 32 and track.locked
    assert track.symbol_in_codeword == 31 and track.lock_events == [(5, True)]


def test_threshold_edge():
    track = pm.Tracking()
    marker = list(range(16)) * 2
    for addr, word in pm.template_words({0: marker}):
        track.write(0, addr, word)
    track.write(0, reg.CORR, 0x31F)                # 31 of 32
    hyp = pm.HYPOTHESES[0]
    for value in [1] + marker[1:]:
        track.peak = (1, value)
        track.decide(0, hyp)
    assert track.counters[31] == 31 and track.locked
    track = pm.Tracking()
    for addr, word in pm.template_words({0: marker}):
        track.write(0, addr, word)
    track.write(0, reg.CORR, 0x320)
    for value in [1] + marker[1:]:
        track.peak = (1, value)
        track.decide(0, hyp)
    assert not track.locked


def test_lock_and_first_codeword_after_lock():
    stream = clean_stream([pm.Segment(0, 0)], 3000)
    result = pm.run_scenario(stream.bins, stream.valid, base_writes(stream))
    starts = stream.codeword_starts()
    marker = starts[0]
    lock_cycle = (marker.start + 31 * 80 + 64 - 1) // 16
    assert result.tracking.lock_events[0] == (lock_cycle, True)
    first = result.beats[0]
    assert first.first and first.order == 0
    assert first.cycle == (starts[1].start + 16 - 1) // 16
    assert sum(beat.first for beat in result.beats) == len(
        [s for s in starts[1:] if s.start + 16 <= 16 * 3000])


def test_beats_carry_clean_metrics():
    stream = clean_stream([pm.Segment(0, 0)], 3000)
    result = pm.run_scenario(stream.bins, stream.valid, base_writes(stream))
    codeword = stream.codeword_starts()[1]
    symbols = [s for s in stream.symbols if s.codeword == codeword.codeword]
    for k, symbol in enumerate(symbols[:8]):
        for group in range(4):
            beat = result.beats[4 * k + group]
            expected = tuple(48 if 4 * group + q == symbol.value else 0 for q in range(4))
            assert beat.metrics == expected


def test_miss_limit_unlocks_after_symbol_31():
    stream = clean_stream([pm.Segment(0, 0)], 12000, quiet=[(1500, 12000)])
    writes = base_writes(stream) + [(0, reg.CORR, 0x11C)]      # miss limit 2
    result = pm.run_scenario(stream.bins, stream.valid, writes)
    events = result.tracking.lock_events
    assert [locked for _, locked in events] == [True, False]
    quiet_codewords = [s for s in stream.codeword_starts() if s.start >= 16 * 1500]
    failing = quiet_codewords[1]
    assert events[1][0] == (failing.start + 31 * 80 + 64 - 1) // 16
    last = result.beats[-1]
    assert last.cycle == events[1][0]
    firsts = [beat for beat in result.beats if beat.first]
    assert (len(result.beats) - result.beats.index(firsts[-1])) == 32 * 4


def test_switch_at_codeword_boundary_keeps_lock_and_uses_new_coef():
    segments = [pm.Segment(0, 0, codewords=3), pm.Segment(1, 0)]
    stream = clean_stream(segments, 9000, start_symbol=0)
    starts = stream.codeword_starts()
    switch_bin = starts[3].start
    writes = base_writes(stream)
    writes += [(0, reg.COEF + 4, 32 | 16 << 8),
               (switch_bin // 16 - 200, reg.MODE, reg.mode_word(1, 0, 1234))]
    result = pm.run_scenario(stream.bins, stream.valid, writes)
    assert result.tracking.switches == [(switch_bin // 16, switch_bin % 16, 4)]
    assert [locked for _, locked in result.tracking.lock_events] == [True]
    assert result.registers[reg.LOCK_LOSSES] == 0
    orders = [beat.order for beat in result.beats]
    change = orders.index(1)
    assert orders[:change] == [0] * change and set(orders[change:]) == {1}
    assert change == 2 * 64 * 4                        # codewords 1 and 2 at order 16
    assert result.beats[change].first
    new = [s for s in stream.symbols if s.codeword == 3]
    for k, symbol in enumerate(new[:4]):
        for group in range(8):
            beat = result.beats[change + 8 * k + group]
            expected = tuple(92 if 4 * group + q == symbol.value else -4 for q in range(4))
            assert beat.metrics == expected


def test_newer_mode_request_replaces_pending():
    segments = [pm.Segment(0, 0, codewords=3), pm.Segment(0, 1)]
    stream = clean_stream(segments, 9000, start_symbol=0)
    switch_bin = stream.codeword_starts()[3].start
    writes = base_writes(stream)
    writes += [(switch_bin // 16 - 300, reg.MODE, reg.mode_word(1, 0, 0)),
               (switch_bin // 16 - 200, reg.MODE, reg.mode_word(0, 1, 0))]
    result = pm.run_scenario(stream.bins, stream.valid, writes, reads=[
        (switch_bin // 16 - 100, reg.STATUS)])
    assert result.reads[0][2] & reg.ST_PENDING
    assert result.tracking.switches == [(switch_bin // 16, switch_bin % 16, 1)]
    assert result.registers[reg.STATUS] & reg.ST_LOCKED
    assert (result.registers[reg.STATUS] >> 12) & 3 == 1


def test_unlocked_mode_write_restarts_and_clears_loop():
    stream = clean_stream([pm.Segment(0, 0)], 1000)
    writes = base_writes(stream, ctrl=reg.RX_EN | reg.LOOP_EN)
    writes += [(300, reg.MODE, reg.mode_word(2, 1, 5000))]
    result = pm.run_scenario(stream.bins, stream.valid, writes, reads=[(301, reg.TRACK_OFFSET)])
    restarts = result.tracking.restarts
    assert restarts[-1] == (300, 9, 5000 % 640)
    assert result.reads == [(301, reg.TRACK_OFFSET, 5000 % 640)]


def test_pending_switch_applied_when_lock_is_lost():
    stream = clean_stream([pm.Segment(0, 0)], 12000, quiet=[(1500, 12000)])
    writes = base_writes(stream) + [(0, reg.CORR, 0x11C), (2000, reg.MODE,
                                                          reg.mode_word(0, 1, 40))]
    result = pm.run_scenario(stream.bins, stream.valid, writes)
    unlock = result.tracking.lock_events[1][0]
    assert result.tracking.restarts[-1] == (unlock + 1, 1, 40)


def test_symbol_peak_lowest_slot_on_tie():
    track = pm.Tracking()
    marker = [3] * 32
    for addr, word in pm.template_words({0: marker}):
        track.write(0, addr, word)
    track.write(0, reg.CORR, 0x301)
    symbol = (0, False, False)
    track.threshold = 0
    track.cycle_error = 0
    for number in range(16):
        track.complete(0, number, 5 if number in (3, 9) else 1, 0, symbol)
    assert track.peak == (5, 3) and track.locked
