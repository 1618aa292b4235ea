import ppm_model as pm
from ppm_model import registers as reg


def lost_once():
    # one loss when the signal stops, with a miss limit of 1
    stream = pm.generate(5000, [pm.Segment(0, 0)], first_bin=160, signal=3.0, background=0.0, seed=3,
                         cw_len=(64, 64, 64, 64), start_symbol=10, quiet=[(1500, 5000)],
                         poisson_signal=False)
    writes = stream.table_writes(0) + [(0, reg.CW_LEN, 64), (0, reg.CORR, 0x01C),
                                       (0, reg.MODE, reg.mode_word(0, 0, stream.mode_offset())),
                                       (1, reg.CTRL, reg.RX_EN)]
    first = pm.run_scenario(stream.bins, stream.valid, writes)
    unlock = first.tracking.lock_events[1][0]
    return stream, writes, unlock


def test_loss_shows_one_cycle_after_status():
    stream, writes, unlock = lost_once()
    reads = [(unlock + k, addr) for k in range(4) for addr in (reg.STATUS, reg.LOCK_LOSSES)]
    result = pm.run_scenario(stream.bins, stream.valid, writes, reads=reads)
    locked = [value & reg.ST_LOCKED for _, addr, value in result.reads if addr == reg.STATUS]
    count = [value for _, addr, value in result.reads if addr == reg.LOCK_LOSSES]
    assert [bool(bit) for bit in locked] == [True, False, False, False]
    assert count == [0, 0, 1, 1]
    assert result.registers[reg.LOCK_LOSSES] == 1


def test_write_around_a_loss_never_loses_it():
    stream, writes, unlock = lost_once()
    seen = []
    for offset in range(-1, 4):
        clear = [(unlock + offset, reg.LOCK_LOSSES, 0xFFFF_FFFF)]
        result = pm.run_scenario(stream.bins, stream.valid, writes + clear, reads=[(unlock + 10, reg.LOCK_LOSSES)])
        seen.append(result.reads[0][2])
    assert seen == [1, 1, 1, 0, 0]


def test_rx_en_clear_and_restart_are_not_losses():
    stream, writes, unlock = lost_once()
    stopped = writes + [(unlock - 100, reg.CTRL, 0)]
    result = pm.run_scenario(stream.bins, stream.valid, stopped)
    assert [locked for _, locked in result.tracking.lock_events] == [True, False]
    assert result.registers[reg.LOCK_LOSSES] == 0
    track = pm.Tracking()
    track.running = True
    track.locked = True
    track.restart(10, pm.HYPOTHESES[1], 0)
    assert not track.locked and track.lock_events == [(10, False)]
    track.locked = True
    track.stop()
    assert track.losses.value(100) == 0


def test_count_saturates_and_clears():
    counter = pm.LossCounter()
    for cycle in range(0, 3 * 70000, 3):
        counter.loss(cycle)
    assert counter.value(3 * 65534) == 65534
    assert counter.value(3 * 65535) == 0xFFFF
    assert counter.value(3 * 70000) == 0xFFFF
    counter.clear(3 * 70000)
    counter.loss(3 * 70000 + 5)
    assert counter.value(3 * 70000 + 6) == 0
    assert counter.value(3 * 70000 + 7) == 1
