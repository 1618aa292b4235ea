from .frame import DWELL_GRID

# Readings of the specification where it leaves a choice open. Each one is
# stated here once; the constants and functions below are used by the units,
# and the other readings name the function that carries them out.

# SEARCH AND DWELLS

def first_dwell_start(request_cycle):
    # The first dwell starts on the 64-cycle grid at least one cycle after the request.
    return (request_cycle // DWELL_GRID + 1) * DWELL_GRID


# Continuous dwelling (ACQ_EN) begins only when a search ends, with the
# hypotheses of its last dwell. ACQ_EN is sampled at every dwell start, so
# clearing it lets the running dwell finish. A search cuts a continuous dwell
# that has not ended by its first dwell start (Acquisition.run).
# DWELL is sampled at each dwell start (Acquisition.open_dwell), MANUAL_HYP
# and LANE_HYP at the first dwell start of a search (Acquisition.search_hyps).
# HDR is compared with each peak as the peak is taken, so a write during a
# dwell applies to that dwell's later peaks. The model takes the HDR words in
# force at the input cycle of the symbol's last data slot (header_score with a
# function of the input cycle). The design uses each write whose access edge
# is at most 10 clk edges after the edge at which the pins take that slot, at
# every slot width, so a write in those 10 cycles may fall either way.
# Automatic hypotheses exist for 8 and 16 lanes only (assign_hypotheses).


# HEADER MATCH

def header_window(dwell_start, dwell_length):
    # Peaks are taken for symbols whose M data slots lie wholly inside the
    # dwell, in input cycles [start, start + length).
    return dwell_start, dwell_start + dwell_length


# The phase used for header match in a dwell is the one held at its start,
# from the last evaluation completed before it, because the evaluation of the
# previous dwell runs in the first P cycles of this one. A lane that is given
# another hypothesis loses its phase, and the evaluation of its previous
# dwell does not set a new one (Lane.start_dwell, Lane.finish_dwell).


# RESULT REGISTERS

# RES entry h holds the result of hypothesis h and is replaced as a whole when
# a search completes. With MANUAL_HYP and one hypothesis on several lanes,
# the lowest lane provides it (finish_search).

# Candidates are the valid results with the best's M*W, whatever their E.
CANDIDATES_INCLUDE_ZERO_ENERGY = True

# Without signal BEST and BEST_OFFSET read 0 and auto mode fails at once.


# SLOT FORMER

# A move one bin later repeats an index. When that index is the last of a
# slot, the slot completes with the repeated bin in the next cycle and so
# holds W + 1 bins, to avoid completing one slot twice.
REPEATED_LAST_INDEX_DEFERS_COMPLETION = True

# After a restart every bin before it counts as zero. The first slot is
# partial, and the slots of its symbol seen before the restart are zero for
# the symbol decision. Moves in flight are dropped (Tracking.restart).
# At a codeword boundary the new mode continues the index of the bin where the
# old symbol wrapped, 0 or 1 when a move skipped index 0, and the boundary
# belongs to the cycle that holds that bin (Tracking.symbol_start).
# Clearing LOOP_EN holds acc and integ at 0 but lets moves already decided
# take place. TRACK_OFFSET reads 0 while RX_EN is clear.


# LOCK, SEND AND MODE

# A failed check at symbol 31 unlocks after symbol 31, so symbols 0 to 31 of
# that codeword are sent and later ones are not (Tracking.decide).

# A switch pending when lock is lost is applied as an unlocked request, with
# the offset of MODE, in the cycle after the unlock.
PENDING_SWITCH_APPLIED_ON_UNLOCK = True

# A MODE write is locked or unlocked by the lock state at the start of its
# cycle. MODE writes while RX_EN is clear only set the register. Auto-mode
# trials restart the tracking path whatever its lock state and do not write
# MODE. A MODE offset of N*W or more is taken modulo N*W.


# REGISTERS

# LOCK_LOSSES shows a lock loss one cycle later than STATUS[2] does. A write to it
# clears every loss that a read in the same cycle would show, and a later one
# is counted after the clear (LossCounter).
LOSS_COUNT_DELAY = 1
# STATUS[14] (release 2.1 on) is set by every loss that LOCK_LOSSES counts, in
# the same cycle as the count. STATUS_CLR[14] clears every loss that a read in
# its cycle would show, like a write of LOCK_LOSSES, so a later loss sets the
# bit again after the clear. Neither register clears the other.
# A RW register keeps only its defined fields and reads other bits as 0.
# COEF is sampled when the first slot of a beat completes.


# ELASTIC BUFFER

# 256 beats at most are held between the metric unit and the dec_* port,
# the register stages behind the SRAM included.
EBUF_CAPACITY = 256
