import ppm_model as pm
from ppm_model import registers as reg
from ppm_model.scenario import READABLE

from test_lock_losses import lost_once


def test_reset_value_and_fields():
    assert reg.REVISION == 0x00E
    assert reg.REVISION_VALUE == 0x0000_3000
    assert reg.RESET[reg.REVISION] == 0x0000_3000
    result = pm.run_scenario([[0] * 16] * 10, reads=[(0, reg.REVISION), (9, reg.REVISION)])
    assert [value for _, _, value in result.reads] == [0x3000, 0x3000]
    assert result.registers[reg.REVISION] == 0x3000


def test_write_changes_no_register():
    stream, writes, unlock = lost_once()
    reads = [(unlock + k, addr) for k in (-20, 20) for addr in READABLE]
    plain = pm.run_scenario(stream.bins, stream.valid, writes, reads=reads)
    written = writes + [(unlock - 30, reg.REVISION, 0xFFFF_FFFF), (unlock + 10, reg.REVISION, 0)]
    changed = pm.run_scenario(stream.bins, stream.valid, written, reads=reads)
    assert changed.reads == plain.reads
    assert changed.registers == plain.registers
    assert [b.word for b in changed.beats] == [b.word for b in plain.beats]
    assert all(value == 0x3000 for _, addr, value in changed.reads if addr == reg.REVISION)


def test_miss_limit_counts_one_loss():
    # The signal stops, so every later marker check misses. With a miss limit of 3 lock falls
    # two codewords later than with 1, and the count is 1 either way.
    stream, writes, unlock = lost_once()
    limited = [(cycle, addr, 0x21C if addr == reg.CORR else data) for cycle, addr, data in writes]
    result = pm.run_scenario(stream.bins, stream.valid, limited)
    events = result.tracking.lock_events
    assert [locked for _, locked in events] == [True, False]
    assert events[1][0] - unlock == 2 * 64 * 5
    assert result.registers[reg.LOCK_LOSSES] == 1
