import bisect

ID = 0x000
CTRL = 0x001
MODE = 0x002
DWELL = 0x003
LOOP = 0x004
CORR = 0x005
SEARCH = 0x006
LOCK_WAIT = 0x007
STATUS = 0x008
STATUS_CLR = 0x009
FE_GAPS = 0x00A
EBUF_DROPS = 0x00B
TRACK_OFFSET = 0x00C
LOCK_LOSSES = 0x00D          # release 1.2 on, unmapped in 1.1
REVISION = 0x00E             # release 2.0 on, unmapped before
BEST = 0x010
BEST_OFFSET = 0x011
CW_LEN = 0x020
COEF = 0x040
LANE_HYP = 0x050
HDR = 0x080
RES = 0x100
TMPL0 = 0x400
TMPL1 = 0x500

ID_VALUE = 0x5050_4D52
LOCK_LOSSES_MAX = 0xFFFF

# REVISION fields
BASE_MAJOR = 3
BASE_MINOR = 0
METAL_REVISION = 0
REVISION_VALUE = BASE_MAJOR << 12 | BASE_MINOR << 8 | METAL_REVISION

# CTRL bits
RX_EN = 1 << 0
LOOP_EN = 1 << 1
ACQ_EN = 1 << 2
AUTO_MODE = 1 << 3
MANUAL_HYP = 1 << 4

# STATUS bits
ST_BUSY = 1 << 0
ST_DONE = 1 << 1
ST_LOCKED = 1 << 2
ST_PENDING = 1 << 3
ST_OVERFLOW = 1 << 4
ST_TMPL_REFUSED = 1 << 5
ST_SEARCH_DROPPED = 1 << 6
ST_AUTO_FAILED = 1 << 7
ST_AUTO_LOCKED = 1 << 8
ST_NO_SIGNAL = 1 << 9
ST_LOCK_LOST = 1 << 14       # release 2.1 on, sticky
STICKY = ST_OVERFLOW | ST_TMPL_REFUSED | ST_SEARCH_DROPPED | ST_AUTO_FAILED


def _rw_table():
    table = {
        CTRL: (0, 0x1F),
        MODE: (0, 0x1FFFF),
        DWELL: (8192, 0xFFC0),
        LOOP: (0x0008_6208, 0xFFFFF),
        CORR: (0x0000_031C, 0x33F),
        LOCK_WAIT: (0x000C_0000, 0xFFFFF),
    }
    for order, length in enumerate((3812, 3056, 2552, 2192)):
        table[CW_LEN + order] = (length, 0xFFF)
    for hyp in range(16):
        table[COEF + hyp] = (0x10, 0xFFFFF)
        table[LANE_HYP + hyp] = (0, 0xF)
        table[HDR + hyp] = (0, 0x7F7F7F7F)
    return table


RW = _rw_table()
RESET = {addr: reset for addr, (reset, _) in RW.items()}
RESET[ID] = ID_VALUE
RESET[REVISION] = REVISION_VALUE


def is_template(addr):
    return TMPL0 <= addr < TMPL1 + 0x100


def mode_word(order_code, width_code, offset):
    return (order_code & 3) | (width_code & 3) << 2 | (offset & 0x1FFF) << 4


def split_mode(word):
    return word & 3, (word >> 2) & 3, (word >> 4) & 0x1FFF


def split_loop(word):
    return {
        "threshold": word & 0xFF,
        "kp_shift": (word >> 8) & 0xF,
        "ki_shift": (word >> 12) & 0xF,
        "t_shift": (word >> 16) & 0xF,
    }


def split_corr(word):
    return word & 0x3F, ((word >> 8) & 3) + 1


def split_coef(word):
    return word & 0xFF, (word >> 8) & 0xFFF


def effective_dwell(word):
    return max(512, word & 0xFFC0)


def effective_cw_len(word):
    return max(64, word & 0xFFF)


def hdr_symbols(hdr_words, order_code):
    symbols = []
    for k in range(4):
        word = hdr_words[4 * order_code + k]
        symbols += [(word >> (8 * j)) & 0x7F for j in range(4)]
    return symbols


class History:
    """Values of the RW registers over input cycles, from a list of writes."""

    def __init__(self, writes):
        self.cycles = {addr: [-1] for addr in RW}
        self.values = {addr: [reset] for addr, (reset, _) in RW.items()}
        for cycle, addr, data in sorted(writes, key=lambda w: w[0]):
            if addr in RW:
                self.cycles[addr].append(cycle)
                self.values[addr].append(data & RW[addr][1])

    def at(self, addr, cycle):
        index = bisect.bisect_right(self.cycles[addr], cycle) - 1
        return self.values[addr][index]
