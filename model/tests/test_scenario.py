import time

import ppm_model as pm
from ppm_model import registers as reg


def test_reset_values_and_field_masks():
    result = pm.run_scenario([[0] * 16] * 10, writes=[
        (0, reg.DWELL, 1000), (0, reg.CTRL, 0xFF), (0, reg.CORR, 0xFFFFFFFF),
        (0, reg.HDR + 3, 0xFFFFFFFF), (0, reg.ID, 0), (0, reg.STATUS, 0xFFFF)],
        reads=[(0, reg.LOOP), (0, reg.CW_LEN + 2), (0, reg.COEF + 15), (0, reg.SEARCH)])
    r = result.registers
    assert r[reg.ID] == 0x5050_4D52
    assert r[reg.DWELL] == 960 and r[reg.CTRL] == 0x1F and r[reg.CORR] == 0x33F
    assert r[reg.HDR + 3] == 0x7F7F7F7F
    assert [v for _, _, v in result.reads] == [0x0008_6208, 2552, 0x10, 0]
    assert r[reg.RES + 7] == 0 and r[reg.BEST] == 0


def test_template_refused_while_rx_enabled():
    writes = [(0, reg.TMPL0 + 3, 0x55), (1, reg.CTRL, reg.RX_EN), (2, reg.TMPL0 + 3, 0x77)]
    result = pm.run_scenario([[0] * 16] * 10, writes=writes,
                             reads=[(1, reg.STATUS), (3, reg.STATUS), (4, reg.TMPL0 + 3)])
    assert result.tracking.template[3] == 0x55
    values = [v for _, _, v in result.reads]
    assert not values[0] & reg.ST_TMPL_REFUSED
    assert values[1] & reg.ST_TMPL_REFUSED
    assert values[2] == 0


def test_search_dropped_sticky_and_clear():
    result = pm.run_scenario([[1] * 16] * 1500, writes=[
        (0, reg.DWELL, 512), (5, reg.SEARCH, 1), (70, reg.SEARCH, 1),
        (900, reg.STATUS_CLR, reg.ST_SEARCH_DROPPED)],
        reads=[(100, reg.STATUS), (1000, reg.STATUS)])
    first, second = [v for _, _, v in result.reads]
    assert first & reg.ST_SEARCH_DROPPED and first & reg.ST_BUSY
    assert not second & reg.ST_SEARCH_DROPPED and second & reg.ST_DONE
    assert result.search_dropped == [70]


def test_fe_gaps():
    s = pm.generate(400, [pm.Segment(0, 0)], gaps=[(10, 15), (300, 301)], seed=1)
    result = pm.run_scenario(s.bins, s.valid, reads=[(12, reg.FE_GAPS)])
    assert result.reads[0][2] == 2
    assert result.registers[reg.FE_GAPS] == 6


def test_full_search_finds_true_hypothesis_and_auto_mode_locks():
    s = pm.generate(9000, [pm.Segment(0, 1)], first_bin=5 * 8 + 17 * 160, signal=2.0,
                    background=0.05, seed=11, cw_len=(64, 64, 64, 64), start_symbol=3,
                    quiet=[(1100, 1400)])
    writes = s.table_writes(0) + [(0, reg.CW_LEN + k, 64) for k in range(4)]
    writes += [(0, reg.DWELL, 1024), (0, reg.LOCK_WAIT, 6000),
               (0, reg.CTRL, reg.RX_EN | reg.LOOP_EN | reg.AUTO_MODE), (3, reg.SEARCH, 1)]
    result = pm.run_scenario(s.bins, s.valid, writes)
    search = result.last_search
    assert search.best == 1 and search.best_offset == 40
    assert result.registers[reg.BEST] & 0xF == 1
    assert result.registers[reg.BEST_OFFSET] == 40
    assert result.registers[reg.STATUS] & reg.ST_AUTO_LOCKED
    assert result.tracking.restarts[-1] == (64 + 1024 + 64, 1, 40)
    assert result.beats and result.beats[0].first


def test_auto_mode_fails_without_lock():
    s = pm.generate(6000, [pm.Segment(0, 0)], first_bin=80, signal=2.0, background=0.05,
                    seed=12)
    writes = [(0, reg.DWELL, 512), (0, reg.LOCK_WAIT, 1000),
              (0, reg.CTRL, reg.RX_EN | reg.AUTO_MODE), (3, reg.SEARCH, 1)]
    result = pm.run_scenario(s.bins, s.valid, writes)
    cands = result.last_search.candidates
    assert result.registers[reg.STATUS] & reg.ST_AUTO_FAILED
    assert [r[1] for r in result.tracking.restarts[1:]] == cands


def test_30000_cycles_at_16_lanes_is_fast():
    s = pm.generate(30000, [pm.Segment(0, 0)], first_bin=123, signal=3.0, background=0.1,
                    seed=3, cw_len=(64, 64, 64, 64), drift=0.002)
    writes = s.table_writes(0) + [(0, reg.CW_LEN, 64),
                                  (0, reg.MODE, reg.mode_word(0, 0, s.mode_offset())),
                                  (0, reg.CTRL, reg.RX_EN | reg.LOOP_EN | reg.ACQ_EN),
                                  (10, reg.SEARCH, 1), (9000, reg.SEARCH, 1)]
    start = time.perf_counter()
    result = pm.run_scenario(s.bins, s.valid, writes, ready=[1, 1, 1, 1, 1, 1, 0] * 5000)
    elapsed = time.perf_counter() - start
    assert elapsed < 20
    assert len(result.searches) == 2 and len(result.beats) > 20000
    assert result.dropped == []


def test_write_takes_effect_for_its_own_cycle():
    history = reg.History([(5, reg.DWELL, 1024), (9, reg.DWELL, 2048)])
    assert [history.at(reg.DWELL, c) for c in (4, 5, 8, 9)] == [8192, 1024, 1024, 2048]
