Trials W1 to W10 and C1 to C7: the base layout of release 2.0
==============================================================

Release 2.0 is built by the full flow from its RTL: the lock-loss counter of 1.2 in ``rtl/``, the
``REVISION`` register with its metal-programmable ties, and 15 islands of spare cells. Trials W1 to W8
ran ``make gds`` in build folders of their own at eight threads on a shared machine (W7 and W8 in copies
of the working tree with one script changed), each from the
working tree of the commit named, and C1 to C7 probed the clock tree on 1.1's databases (final DEF
sha256 92d2be5acc7e) at four threads. None is a clean-checkout run.

Spare cells
-----------

W1 placed the first islands (36 flops, 112 gates and 42 buffers in the register file's) with the die
still sized from the cells. Every island came through synthesis, the floorplan's buffer removal,
placement, the tree and repair in its place. ``make spare-report`` failed on W1's final layout when it
was held to the table of W2, whose register island holds 200 gates (6 faults), and on a copy of W3's
final DEF with one spare NAND moved by 21 sites (1 fault).

.. code-block:: text

   W7, make spare-report (tail)
   metal revision: 8 tie pairs checked
   total                        156   750   172  1078
   placed cells 144685 with spares, 142529 without (2156 spare and tie cells)
   spare_report: PASS

The second reading of the plan (design review, V1 to V3) resized the islands in W4: 240 two-input gates
in the register file's, a MUX2 for every spare flop, and an island of 8 flops on ``reg_clk`` by the
register port. W5 placed that island in front of the ``reg_*`` pins, and the port's nets ran round it:
the sign-off read a slew of 2.971 ns at ``u_regport.u_host._265_/B1`` against Liberty's 2.507 ns. From
W6 it stands just below the pins.

Outline and pins
----------------

W1 and W2 sized the die from the cells as 1.1 did, and W2's die came out 3231.84 x 2003.40 um, 15 um
taller than 1.2's. The sign-off's frozen check against 1.2's outline failed on it (384 pin changes,
334 pin-order changes, outline). From W3 the floorplan reads the die, core and pins from
``signoff/ppmrx_1v2_outline.def``, and the frozen check and ``make outline-check`` pass. The outline
check failed on a copy of W3's final DEF with ``dec_valid`` moved by 1.44 um (2 lines).

Clock tree on the final layout
------------------------------

C1 to C7 measured where the spread of ``clk`` grows after 1.1's tree stage. On the estimates that the
tree stage uses it does not grow at all (0.128 ns at the tree, 0.127 ns on every later database), and
no step after the tree changes the tree. It appears only on the routed wires: 0.332 ns on 1.1's
``7_route`` extraction and 0.328 ns on the final layout, from ``u_regport.u_core.access_addr[11]``
(1.931 ns, behind seven nearly straight trunks) to ``u_hdr_row[1].u_table.g_word[3].word_q[22]``
(2.259 ns, behind ``clknet_5_3__f_clk``, routed 1,359 um for 477 um of bounding box round the lane SRAM
row). Over 4,000 sampled registers the extracted minus estimated arrival correlates at 0.73 with the
clock path's routed length beyond its bounding box. The 0.291 ns of 1.2's record was an estimate by the
extraction rules, which a read extraction leaves in force, not by placement.

.. list-table:: Trials on the tree (clk, slow corner, extracted spread on the trial's routed layout)
   :header-rows: 1

   * - Trial
     - Change
     - Spread (ns)
     - Note
   * - C1
     - no non-default rule on the tree
     - 0.619
     - setup -2.156 ns at global route
   * - C2
     - non-default rules on every level
     - 0.433
     - overflow from 3,635 to 4,062 tracks
   * - C3
     - buffer distance 300 um
     - 0.628
     - insertion delay 2.848 ns, over 2.5
   * - C4
     - estimates by the extraction rules in every stage
     - 0.320
     - a probe of the router's own command only
   * - C5
     - non-default rule on the root only
     - 0.537
     -
   * - C7
     - balance of the routed tree in the ECO stage (delay buffers in front of early subtrees)
     - 0.195
     - setup of ``clk`` by the flow from +0.213 to +0.049 ns, input hold +0.010 ns

W4 to W8 tried the tree of 2.0:

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Tree stage, mean and spread (ns)
     - Final layout, extracted spread slow / fast (ns)
     - Outcome
   * - W4
     - as 1.1
     - 2.541, 0.144
     - not measured
     - insertion delay over 2.5 ns: the builder kept to buffers alone (no inverter)
   * - W5
     - inverters named, balance in the ECO stage
     - 2.272, 0.126
     - 0.278 / 0.139
     - sign-off: setup -0.039 ns (``access_addr[4]`` to ``read_result_q[9]``), hold -0.023 ns at ``fb_in_data[80]``, two slews over
   * - W6
     - inverters named, no balance
     - 2.272, 0.126
     - 0.502 / 0.313
     - hold repair put delay cells at the frame-bus inputs (slew 4.40 ns), input setup -2.506 ns
   * - W7
     - as 1.1, no balance
     - 2.390, 0.140
     - 0.266 / 0.105
     - sign-off: every slack passes; one slew over at ``output448/A`` (2.796 ns, ``reg_rdata[5]``, whose new buffer was routed 3 mm round the lane SRAM row), and a clock slew of 327 ps at ``u_spare_row[2].u_west.g_flop[0]``, whose leaf also took flops of ``u_spare_row[1].u_west`` 460 um away across an SRAM row
   * - W8
     - as 1.1, balance in the ECO stage
     - 2.390, 0.140
     - 0.282 / 0.232
     - 336 delay buffers; worse than W7 at both corners
   * - W9
     - leaves held to 150 um, second ECO round
     - 2.175, 0.124
     - not measured
     - sign-off: electrical passes; setup -0.018 ns (``u_slot.slot_count[10]`` to ``u_loop.error_scaled[15]``), output hold -0.097 ns at ``reg_rdata[28]``, whose budget's reference register clocked 0.5 ns after the read data flops behind a ``reg_clk`` net run round the lane SRAMs
   * - W10
     - as W9, the port's ``reg_clk`` side in its guide by the pins
     - 2.236, 0.131
     - 0.276 / below 0.2
     - flow: setup +0.266 ns, hold +0.137 ns, route check passes; ``reg_clk`` spreads 0.011 ns; the layout of the release run

The balance of C7 met the plan on 1.1 by 5 ps but not on W5 or W8, and on W5 it cost setup and hold at
the ports, so the flow leaves it out. The skew of the final layout stays in ``signoff/pending`` as
``check-clocks-final:skew/clk/slow``, and ``make check-clocks`` judges the final layout with it. W10's
tree stage passes every limit. On its final layout every limit holds but that skew and the lead of one
lane SRAM: ``u_lane[10]`` is clocked 0.259 ns ahead of the lane registers at the slow corner, against
0.3 to 0.7 ns, because its tap was chosen at the tree stage on estimates. That stands in
``signoff/pending`` as ``check-clocks-final:lane-lead/slow``.

Second ECO round
----------------

W7's first ECO round buffered ``reg_rdata[5]`` and rerouted it, and the new net took 3 mm round the
lane SRAM row, which only the extraction of the routed layout shows. The flow now runs the ECO stage
twice, the second time on the first one's routes (``8_eco2``). On W7's layout the second round took the
flow's worst data slew from 1.74 to 1.49 ns and input hold from +0.007 to +0.136 ns, with 76 nets
rerouted and 0 router violations.
