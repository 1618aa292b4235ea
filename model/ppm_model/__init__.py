from .frame import Hypothesis, HYPOTHESES, position, sym_bin_for_offset, offset_for_sym_bin
from .lane import Lane, fold, evaluate, header_score, symbol_peaks
from .search import Acquisition, rank, assign_hypotheses
from .tracking import Tracking, Beat, Slot, LossCounter, metric, pack_beat
from .ebuf import elastic_buffer
from .generator import (Segment, Stream, generate, template_words, hdr_words, make_marker,
                        fe_words)
from .scenario import run_scenario, ScenarioResult
from . import registers
from . import rules
