C1 to C3: clock trunks round the SRAM rows
==========================================

C1 is the first layout of the repaired RTL (commit f2f14ae, ``make final`` at 8 threads).
It routed clean and met timing on the flow's extraction, but the clock check of the final layout failed three limits:

.. code-block:: text

    FAIL     clk slow: skew 0.559 ns over 28280 registers (at most 0.2)
    FAIL     clk fast: skew 0.351 ns over 28280 registers (at most 0.2)
    FAIL     lane SRAM clocks, slow: -0.736 to -0.323 ns against the lane registers (within -0.7 to -0.3)

The tree stage read 0.134 ns, so the spread came from routing.
Lanes 3, 5, 6, 7, 10 and 11 arrived 0.3 to 0.4 ns after lanes 1, 2, 4, 8 and 9, each lane as a whole, so the fault lay above the lane clock gates.
The clock path to lane 6 showed it: the net of ``clkbuf_3_3_0_clk`` carried 0.577 pF, and the next stage took 0.518 ns where lane 8's took 0.236 ns.
That net drives three buffers in three bands, from (2439, 1024) um to (2382, 578), (2557, 1467) and (3027, 1206), 1.5 mm of span.
It was routed 4.1 mm long: west along Metal5 to the centre channel, across the lane SRAM row on Metal4 there, and back east, because the 10 um column gap beside it (x 2469 to 2479 um) was full of signals.
The SRAM rows block Metal1 to Metal4, and the global route had 3,944 tracks of overflow left for the detailed router to close, so the clock nets met the gaps after the signals.

C2 gives every clock net that spans more than 150 um a bound of 1.25 times its span plus 40 um (548 nets), which the routers take first (``flow/groute.tcl``, with the hook in ``tools/``).
The global route came out the same, overflow and clock timing included, but the detailed router took the bounded nets first.

.. list-table::
   :header-rows: 1

   * - Final layout, slow corner unless named
     - C1
     - C2
   * - clk spread, slow / fast (ns)
     - 0.559 / 0.351
     - 0.298 / 0.108
   * - clk insertion delay, slow / fast (ns)
     - 2.416 / 1.027
     - 2.240 / 0.921
   * - lane SRAMs ahead of the lane registers (ns)
     - 0.323 to 0.736
     - 0.484 to 0.580
   * - clk setup / hold wns on the flow's extraction (ns)
     - +0.174 / +0.138
     - +0.238 / +0.136
   * - router violations, antenna nets
     - 0, 0
     - 0, 0

C1's layout passed the sign-off's ``slack``, ``clocks`` and ``electrical`` checks all the same (``signoff run --only slack,clocks,electrical`` in its own folder: setup +0.102 ns, hold +0.078 ns).
On C2's routed layout the tool's own balance of a routed tree (``repair_clock_tree -max_skew 0.15``, rerouting and extracting) undid its only round, so the spread stayed 0.298 ns.
C2's final DEF (sha256 d68f76fc7b24) is the one that ``make final`` builds from commit 70fe90f on, and the 0.298 ns stays open in ``signoff/pending`` against the plan's 0.2 ns.

C3 is the layout of the port's final repair (commit 78e0e60: replay of every unacknowledged access and a three-stage confirmation), with the bounds of C2.
Its placement differs, and so does the tree's spread on the final extraction: 0.389 ns at the slow corner, with lane 0's registers earliest (mean 2.003 ns) and the working ``RES`` entries of the search controller latest (up to 2.337 ns), and no net taken round as in C1.
The sign-off's ``crossings``, ``slack``, ``clocks`` and ``electrical`` checks passed on it (setup +0.092 ns, hold +0.084 ns).

.. list-table::
   :header-rows: 1

   * - Final layout, slow corner unless named
     - C3
   * - clk spread, slow / fast (ns)
     - 0.389 / 0.104
   * - clk insertion delay, slow / fast (ns)
     - 2.084 / 0.852
   * - lane SRAMs ahead of the lane registers (ns)
     - 0.326 to 0.567
   * - clk setup / hold wns on the flow's extraction (ns)
     - +0.159 / +0.134
   * - final DEF sha256
     - deeeaa9f376e

The spread of the same flow on four placements of 3.0 (0.288 ns in R21, 0.559, 0.298 and 0.389 ns here) shows that it follows the placement, through the trunks that cross the SRAM rows; ``signoff/pending`` gives C3's figure, which R23 signs off.

