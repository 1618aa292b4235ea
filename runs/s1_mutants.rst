S1: sign-off mutant check
=========================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and runs the eleven (first nine) bench runs on each.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and bench
     - All (at least 26 of 30)
     - Control (at least 14 of 20)
     - Time
   * - first
     - 8f943d8, nine runs
     - 19
     - 12
     - 1,204 s
   * - CI dry run
     - 31ed413, nine runs
     - 21
     - 13
     - 558 s
   * - after the new tests
     - 99dfcb8, eleven runs
     - 26
     - 18
     - 782 s

The first attempt on 7253fa4 did not get that far. With no mutant on, ``period_group`` and ``switch_unlocked`` failed on the RTL as synthesis reads it, with ``BEST`` read as 0x21 for 0x4121: the candidate list was written by a variable part-select inside a loop, which the simulator and synthesis read differently. Constant slices fixed it in 8f943d8.

Most survivors of the first run lay in the header match, in lane instances that automatic searches never give a wide slot, and in registers that were never reset. The ``manual`` run puts chosen hypotheses on chosen lanes with nonzero header scores, ``modes`` covers a mode request before the frame and a failing auto trial, and ``resets`` asserts ``rst_n`` while the elastic buffer drains. The six survivors left, and why each changes no output that a test can reach, are listed in ``tb/README.rst``. None of those reasons is proved.
