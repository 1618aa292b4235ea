Q0 to Q4: base of 3.0 and the power measures
=============================================

Q0 is the first layout of 3.0's base, built by the flow from the RTL of commit 9c7dd1e with the
tree of a27be7f (8 threads, 4 min 46 s to the GDS), and its full sign-off (37 min) with the bench
as it then stood in the working tree. Q1 to Q4 are the same flow at 4 threads on copies of that
tree with a measure's RTL applied (``runs/q0_q4/qN.patch``), each followed by the sign-off's
``power`` check alone, with its own ``--out``. Power is at the typical corner over the workload's
window, 174,666 to 188,318 ns in every run.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Power (mW)
     - Clock (mW)
     - Flops (mW)
     - Logic (mW)
     - SRAMs (mW)
   * - Q0
     - 3.0's base
     - 379.50
     - 57.15
     - 174.91
     - 26.57
     - 120.88
   * - Q1
     - E1 (evaluator datapath, ``word_v1`` and delay line included)
     - 298.19
     - 44.21
     - 114.87
     - 18.22
     - 120.89
   * - Q2
     - E1 and G2
     - 283.02
     - 39.71
     - 104.76
     - 17.68
     - 120.87
   * - Q3
     - E1a (E1 without ``word_v1`` and the delay line) and G2
     - 327.99
     - 46.50
     - 139.10
     - 21.52
     - 120.87
   * - Q4
     - E1a, G2 and G3
     - 318.09
     - 44.97
     - 131.45
     - 20.77
     - 120.89

From these, G2 saves 15.2 mW (Q1 to Q2), E1b 45.0 mW (Q3 to Q2), G3 9.9 mW (Q3 to Q4) and E1a
36.3 mW (Q0 to Q3 less G2). The SRAMs do not move, as no measure changes an access.

Q0's sign-off passed every check but ``record``, which compares the main figures with
``runs/signoff.csv``, then 2.0's: setup slack 0.33564 ns against 0.19752 recorded, and 54,256
excepted endpoints against 54,318. The record now holds 3.0's figures (R21).

Cost of Q4
----------

Q4 also ran ``signoff run --only slack,clocks,electrical,ir,power,size`` (all passed):

.. list-table::
   :header-rows: 1

   * - Figure
     - Q0
     - Q4
   * - setup, func, slow / typical / fast (ns)
     - +0.336 / +1.640 / +2.219
     - +0.141 / +1.617 / +2.195
   * - setup, shift, slow (ns)
     - +2.572
     - +1.265
   * - hold, worst of both modes (ns)
     - +0.114
     - +0.107
   * - clock latency and skew, clk, slow (ns)
     - 2.432, 0.300
     - 2.312, 0.457
   * - logic cells
     - 106,406
     - 104,410
   * - design area at placement (um2)
     - 4,207,543
     - 4,186,334
   * - static IR drop
     - 0.904% (10.85 mV)
     - 0.813% (9.76 mV)

Q4's worst setup path at the slow corner runs from ``u_slot.slot_count[15]`` to
``u_loop.error_scaled[15]``, outside the changed logic::

   Startpoint: u_slot.slot_count[15]$_DFF_PN0_
   Endpoint: u_loop.error_scaled[15]$_DFF_PN0_
                                           8.3944   data required time
                                          -8.2535   data arrival time
                                           0.1409   slack (MET)

Proofs
------

Each measure was proved against 3.0's RTL with ``test_mode`` held at 0 (``tests/measures``). E1a
alone proved on the evaluator in 59 s and G2 on the lane in 3 s. Q4's RTL did not finish as one lane
(1,005 s), and proved as its evaluator (133 s) and the rest of the lane with the released evaluator
(2 s). A first proof of G2 with ``test_mode`` free found ``result[62]`` differing, because the gate
that ``test_mode`` holds open loads the register in every cycle. E1 whole found no relation between
the registers on the lane (1,119 s), on the fold and evaluator together (1,155 s), and on the
evaluator alone it is not equivalent, since with free inputs stream words need not come back to
back; only the fold gives them so. A longer run on the fold and evaluator (budget 5,400 s) ended
after 2,199 s with no relation found either.

Because the equivalence checker failed at this step, an open model checker stood in for one more
try: SymbiYosys with ABC's PDR on a miter of 3.0's fold and evaluator against the same with
``q1.patch`` applied (``runs/q0_q4/pdr``: ``miter.sv``, ``e1.sby`` and a latch model of the clock
gate cell, ``icg_model.v``). ``gold/`` and ``cand/`` hold ``ppm_clock_gate.sv``,
``ppm_lane_fold.sv`` and ``ppm_lane_eval.sv`` of each RTL and ``tests/mutants/ppm_lane_core.sv``.
The miter holds the reset in its first cycle and ``test_mode`` at 0 and compares every output in
every later cycle. PDR was stopped after 50 minutes at frame 17 without an answer. The same miter on
a copy whose fold takes the slot sums one cycle late failed at step 13 (``abc bmc3``), so it does see
a difference. E1b therefore stays out of 3.0.

Mutants
-------

The RTL of Q4 went through ``signoff run --only bench,mutants`` with the bench of commit 92860c9, the
bench held for the power work (run ``so_mut_final``, 10 min 54 s). Both pass: 26 of 30 in the draw
over all modules (the bar is 26) and 17 of 20 in control logic (bar 14). The draw differs from the
base's, because the RTL differs, but no survivor lies in the measures' logic:

.. list-table::
   :header-rows: 1

   * - Draw, number
     - File and line of Q4
     - Change
     - Same change in the base's draw
   * - all, 11
     - ``rtl/ppm_lane.sv:133``
     - ``eval_hyp == dwell_hyp`` stuck at 1, lane 7
     - 11
   * - all, 20
     - ``rtl/ppm_sram_2p.sv:12``
     - ``B_CLK`` inverted at ``u_ebuf.u_mem_hi.u_macro``
     - 20
   * - all, 27
     - ``rtl/ppm_lane_fold.sv:193``
     - ``start_q`` stuck at 1 in ``start_q & dwell_complete``, lane 3
     - 28
   * - all, 30
     - ``rtl/ppm_lane_eval.sv:301``
     - bit 2 of ``base + 8'd4`` stuck at 0, lane 3
     - 31
   * - control, 93
     - ``rtl/ppm_lane_eval.sv:56``
     - ``running`` never reset, lane 3
     - 93
   * - control, 96
     - ``rtl/ppm_lane_fold.sv:366``
     - ``entry_e4`` never reset, lane 5
     - 97
   * - control, 101
     - ``rtl/ppm_lane_header.sv:264``
     - ``updated`` never reset, lane 6 (proved equal in ``make mutant-equiv``)
     - not drawn

The draw over all modules keeps no margin, as in the base.

What was not run: the sign-off's ``mutants`` on Q1 to Q3, and any check of Q1 to Q3 beyond
``power``.
