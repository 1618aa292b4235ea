import ppm_model as pm
from ppm_model import registers as reg

from test_lock_losses import lost_once


def lost_twice():
    # two losses, each when the signal stops, and a new lock after each
    stream = pm.generate(8000, [pm.Segment(0, 0)], first_bin=160, signal=3.0, background=0.0, seed=3,
                         cw_len=(64, 64, 64, 64), start_symbol=10, quiet=[(1500, 2500), (4500, 5500)],
                         poisson_signal=False)
    writes = stream.table_writes(0) + [(0, reg.CW_LEN, 64), (0, reg.CORR, 0x01C),
                                       (0, reg.MODE, reg.mode_word(0, 0, stream.mode_offset())),
                                       (1, reg.CTRL, reg.RX_EN)]
    first = pm.run_scenario(stream.bins, stream.valid, writes)
    unlocks = [cycle for cycle, locked in first.tracking.lock_events if not locked]
    return stream, writes, unlocks, first


def lost_bit(result):
    return [bool(value & reg.ST_LOCK_LOST) for _, addr, value in result.reads if addr == reg.STATUS]


def test_bit_shows_with_the_count():
    stream, writes, unlock = lost_once()
    reads = [(unlock + k, addr) for k in range(4) for addr in (reg.STATUS, reg.LOCK_LOSSES)]
    result = pm.run_scenario(stream.bins, stream.valid, writes, reads=reads)
    count = [value for _, addr, value in result.reads if addr == reg.LOCK_LOSSES]
    assert lost_bit(result) == [False, False, True, True]
    assert count == [0, 0, 1, 1]
    assert result.registers[reg.STATUS] & 0x4004 == 0x4000


def test_bit_held_over_a_new_lock_and_more_losses():
    stream, writes, unlocks, first = lost_twice()
    assert [locked for _, locked in first.tracking.lock_events] == [True, False, True, False, True]
    relock = first.tracking.lock_events[2][0]
    reads = [(cycle, reg.STATUS) for cycle in (unlocks[0] - 10, relock + 100, unlocks[1] + 10, 7900)]
    result = pm.run_scenario(stream.bins, stream.valid, writes, reads=reads)
    locked = [bool(value & reg.ST_LOCKED) for _, _, value in result.reads]
    assert locked == [True, True, False, True]
    assert lost_bit(result) == [False, True, True, True]


def test_clear_around_a_loss_never_loses_it():
    stream, writes, unlock = lost_once()
    seen = []
    for offset in range(-1, 4):
        clear = [(unlock + offset, reg.STATUS_CLR, reg.ST_LOCK_LOST)]
        result = pm.run_scenario(stream.bins, stream.valid, writes + clear, reads=[(unlock + 10, reg.STATUS)])
        seen.append(bool(result.reads[0][2] & reg.ST_LOCK_LOST))
    assert seen == [True, True, True, False, False]


def test_clear_bits_and_count_apart():
    # STATUS_CLR with bit 14 clear leaves the bit, bits 7:4 clear only their own, and the
    # count and the bit do not clear each other.
    stream, writes, unlock = lost_once()
    later = [(unlock + 20, reg.STATUS_CLR, 0xFFFF_BFFF), (unlock + 30, reg.LOCK_LOSSES, 0)]
    result = pm.run_scenario(stream.bins, stream.valid, writes + later,
                             reads=[(unlock + 40, reg.STATUS), (unlock + 40, reg.LOCK_LOSSES)])
    assert result.reads[0][2] & reg.ST_LOCK_LOST
    assert result.reads[1][2] == 0
    cleared = [(unlock + 20, reg.STATUS_CLR, reg.ST_LOCK_LOST)]
    result = pm.run_scenario(stream.bins, stream.valid, writes + cleared,
                             reads=[(unlock + 40, reg.STATUS), (unlock + 40, reg.LOCK_LOSSES)])
    assert not result.reads[0][2] & reg.ST_LOCK_LOST
    assert result.reads[1][2] == 1


def test_other_ends_of_lock_leave_the_bit():
    stream, writes, unlock = lost_once()
    stopped = writes + [(unlock - 100, reg.CTRL, 0)]
    result = pm.run_scenario(stream.bins, stream.valid, stopped)
    assert [locked for _, locked in result.tracking.lock_events] == [True, False]
    assert not result.registers[reg.STATUS] & reg.ST_LOCK_LOST
    track = pm.Tracking()
    track.running = True
    track.locked = True
    track.restart(10, pm.HYPOTHESES[1], 0)
    track.locked = True
    track.stop()
    assert not track.status(100) & reg.ST_LOCK_LOST
