K1 and K2: the clock check against its pending rows
===================================================

``scripts/check_clocks.py`` excused every miss of an item that had a row in ``signoff/pending``, whatever its figure, and the row for the lane SRAMs' lead stayed although 3.0 meets it.
A row of the check is now keyed ``NAME/ITEM`` without a colon and gives its figure in ns (``check-clocks-final/skew/clk/slow  0.298 ns ...``).
A miss is excused only up to that figure, and a row whose item is met, that names no item the check judges, or that gives no figure fails the check.
The lane-lead row is gone, since the final layout of 3.0 holds the lead.

Each run below is the check on the final clock tables of the repaired RTL's layout (commit 70fe90f, final DEF sha256 d68f76fc7b24, clk spread 0.298 ns at the slow corner), with a copy of ``signoff/pending`` changed as the row says::

    python3 scripts/check_clocks.py --reports build/ppmrx/reports/final_clocks --pending PENDING --name check-clocks-final

.. list-table::
   :header-rows: 1

   * - Run
     - ``signoff/pending``
     - Result
   * - K0
     - as committed, skew row at 0.298 ns
     - ``pending  clk slow: skew 0.298 ns ...; signoff/pending lists it at 0.298 ns``, PASS, exit 0
   * - K1
     - skew row at 0.290 ns, a figure better than the layout's
     - ``FAIL     clk slow: skew 0.298 ns ...; worse than the 0.290 ns that signoff/pending lists``, exit 1
   * - K2
     - a row for the lane lead, ``check-clocks-final/lane-lead/slow``
     - ``FAIL     lane SRAM clocks, slow: -0.580 to -0.484 ns ...; met, but signoff/pending lists check-clocks-final/lane-lead/slow``, exit 1
   * - K3
     - a row for an item that the check does not judge (``skew/clk/slwo``)
     - ``FAIL     signoff/pending lists check-clocks-final/skew/clk/slwo, which this check does not judge``, exit 1
   * - K4
     - a row without a figure
     - ``FAIL     ...: row check-clocks-final/sram-late/slow gives no figure in ns``, exit 1
   * - K5
     - the rows of commit 0a6a31d, keyed with a colon
     - ``FAIL     clk slow: skew 0.298 ns ...``, exit 1: a colon key no longer excuses a miss

The tree stage's tables (``--name check-clocks``) have no pending row and pass.

The port's final repair moved the placement (layout C3, commit 78e0e60), and ``make check-clocks`` on it failed against the row of 0.298 ns: ``FAIL     clk slow: skew 0.389 ns over 28281 registers (at most 0.2); worse than the 0.298 ns that signoff/pending lists``. The row now gives C3's 0.389 ns, which R23 signs off.
