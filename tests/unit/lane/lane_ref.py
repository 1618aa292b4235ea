"""Reference of one hypothesis lane: fold, evaluation and header match.

Written from the plan's rules for the lane unit test. It works on absolute
bins and whole dwells, with no knowledge of the pipeline.
"""


def geometry(hyp):
    order, width = hyp >> 2, hyp & 3
    m = 16 << order
    w = 4 << width
    n = 5 * m // 4
    return m, w, n, n * w // 16, n // 4


def effective_dwell(value):
    value &= 0xFFC0
    return 512 if value < 512 else value


def fold(bins, start, length, hyp):
    """Histogram and periods folded for one dwell starting at input cycle start."""
    m, w, n, period, words = geometry(hyp)
    hist = [0] * n
    folded = 0
    for k in range(length // period):
        sums = [0] * n
        for cycle in range(start + k * period, start + (k + 1) * period):
            row = bins[cycle]
            for b in range(16):
                sums[((16 * cycle + b) % (n * w)) // w] += row[b]
        if k == 0:
            hist = sums
        else:
            hist = [min(255, h + s) for h, s in zip(hist, sums)]
        folded = k + 1
        if any(h == 255 for h in hist):
            break
    return hist, folded


def evaluate(hist, hyp):
    m, w, n, period, words = geometry(hyp)
    window = m // 4
    total = sum(hist)
    best_value, best_start = None, None
    for g in range(n):
        value = sum(hist[(g + t) % n] for t in range(window))
        if best_value is None or value < best_value:
            best_value, best_start = value, g
    return best_value, total - best_value, (best_start + window) % n


def header_score(bins, start, length, hyp, phase, table):
    """Highest count of the last 16 peaks that equal header symbols 0 to 15."""
    m, w, n, period, words = geometry(hyp)
    header = table[hyp >> 2]
    first_bin = 16 * start
    end_bin = 16 * (start + length)
    symbol = phase * w
    while symbol < first_bin:
        symbol += n * w
    peaks = []
    while symbol + m * w <= end_bin:
        best, best_slot = -1, 0
        for slot in range(m):
            value = 0
            for b in range(symbol + slot * w, symbol + (slot + 1) * w):
                value += bins[b // 16][b % 16]
            if value > best:
                best, best_slot = value, slot
        peaks.append(best_slot)
        symbol += n * w
    score = 0
    for last in range(15, len(peaks)):
        count = sum(1 for s in range(16) if peaks[last - 15 + s] == header[s])
        score = max(score, count)
    return score


def lane_results(bins, dwells, dwell_len, table):
    """Results in the order the lane reports them.

    dwells is a list of (start cycle, hypothesis, stopped). A dwell is evaluated
    when the lane ran for at least one dwell length before the next start (a
    stopped dwell never does) and the new period is at least the old P. The
    phase that frames dwell k is the one the lane holds at its start. An
    evaluation landing in dwell k sets it when dwell k keeps the evaluated
    hypothesis, and a new hypothesis drops it.
    """
    length = effective_dwell(dwell_len)
    results = []
    kept = None                             # (hyp, phase) held by the lane
    framing = []                            # phase used by each dwell, or None
    pending = None                          # evaluation that lands during the next dwell
    for k, (start, hyp, stopped) in enumerate(dwells):
        if pending is not None:
            if pending[0] == dwells[k - 1][1]:
                kept = pending
            pending = None
        if kept is not None and kept[0] != hyp:
            kept = None
        framing.append(kept[1] if kept is not None else None)
        if k == 0:
            continue
        old_start, old_hyp, old_stopped = dwells[k - 1]
        if old_stopped or start - old_start < length:
            continue
        if geometry(hyp)[3] < geometry(old_hyp)[4]:
            continue
        hist, folded = fold(bins, old_start, length, old_hyp)
        guard, data, phase = evaluate(hist, old_hyp)
        score = 0
        if framing[k - 1] is not None:
            score = header_score(bins, old_start, length, old_hyp, framing[k - 1], table)
        results.append(dict(hyp=old_hyp, header=score, periods=folded, phase=phase, data=data, guard=guard,
                            start=old_start))
        pending = (old_hyp, phase)
    return results


def pack(result):
    return ((1 << 62) | (result["hyp"] << 58) | (result["header"] << 53) | (result["periods"] << 37)
            | (result["phase"] << 29) | (result["data"] << 13) | result["guard"])


def unpack(word):
    return dict(hyp=(word >> 58) & 15, header=(word >> 53) & 31, periods=(word >> 37) & 0xFFFF,
                phase=(word >> 29) & 0xFF, data=(word >> 13) & 0xFFFF, guard=word & 0x1FFF,
                valid=(word >> 62) & 1)
