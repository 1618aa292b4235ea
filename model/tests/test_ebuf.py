import ppm_model as pm


def beats(count):
    return [pm.Beat(cycle, cycle, False, 0) for cycle in range(count)]


def test_full_buffer_drops_new_beats_only():
    outcome = pm.elastic_buffer(beats(300), ready=[0] * 2000)
    assert outcome.drops == 44
    assert [b.data for _, b in outcome.delivered] == list(range(256))
    assert [b.data for b in outcome.dropped] == list(range(256, 300))
    assert outcome.delivered[0][0] == 2000


def test_ready_pattern_keeps_order_without_drops():
    outcome = pm.elastic_buffer(beats(500), ready=[1, 1, 0] * 400)
    assert outcome.drops == 0 and outcome.peak > 100
    assert [b.data for _, b in outcome.delivered] == list(range(500))
    cycles = [c for c, _ in outcome.delivered]
    assert all(c % 3 != 2 for c in cycles if c < 1200)


def test_capacity_edge():
    outcome = pm.elastic_buffer(beats(256), ready=[0] * 1000)
    assert outcome.drops == 0 and outcome.peak == 256
