R20: release 2.1, the metal-only ECO, from a clean checkout
==========================================================

R20 is ``make signoff SUPPLY_RUN=R20`` in a fresh clone of commit 3cae38f with an empty build folder
and an empty HOME. ``make signoff`` built release 2.0 from synthesis to GDS, signed it off with
``--release`` and ran every check of our own on it, then made the ECO of release 2.1 on 2.0's final
DEF, signed 2.1 off with ``--release`` and ran every check of our own on 2.1's layout, its views, its
supply report and its picture. It exited 0 after 98 min 23 s at eight threads (18:27 to 20:06),
beside a CI run on the same commit for its first 22 minutes.

2.0's final DEF is R19's (sha256 98a5eca22113). 2.1's final DEF has sha256 d898bbb208ac, the layout
of trial M6 (``runs/m6_m7_release21_branches.rst``). The tree's later commits change documents and
move one router option of the ECO's scratch route into ``tools/tools.mk``; ``make metal-eco`` on
commit 0ed23f1 gave both DEFs again byte for byte.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: ppmrx (block, ihp-sg13g2), --release
   SIGNOFF PASS ppmrx: 31 passed; not applicable: rebuilt, levels, faults

   signoff 1.6d: ppmrx_2v1 (block, ihp-sg13g2), --release
   PASS  bench        16 of 16 items passed, 185 s
   PASS  gatesim      24 of 24 items passed, 805 s
   PASS  frozen       13 of 13 items passed, 812 s
   PASS  mutants      2 of 2 items passed, 825 s
   PASS  slack        39 of 39 items passed, 503 s
   PASS  lvs          11 of 11 items passed, 1678 s
   PASS  drc          3 of 3 items passed, 1858 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ppmrx_2v1: 31 passed; not applicable: rebuilt, levels, faults

``frozen`` held ports, pins, pin order, outline and base layers to 2.0's final DEF of the same build,
and the wires, vias and fill of Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2.
``goals`` read 0 cells added, removed, moved and resized and 26 nets rerouted (at most 27).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (R19, and R20's 2.0)
     - 2.1 (R20)
   * - setup func slow / typ / fast (ns)
     - +0.19752 / +1.60211 / +2.13296
     - +0.19730 / +1.60207 / +2.13296
   * - setup shift slow / typ / fast (ns)
     - +0.837 / +3.131 / +4.375
     - the same
   * - hold func and shift slow / typ / fast (ns)
     - +0.344 / +0.213 / +0.120
     - the same
   * - placed cells
     - 144,574
     - 144,574 (0 added, removed, moved, resized)
   * - spares used / left (``make metal-eco-spare-report``)
     - 0 / 1,078 (2,156 cells with their ties)
     - 9 / 1,069, all nine in ``u_spare_regs`` (347 left there)
   * - nets rerouted (sign-off)
     -
     - 26 (27 changed)
   * - masks changed
     -
     - Metal1, Via1, Metal2, Via2, Metal3
   * - wire length Metal2 / 3 / 4 / 5 (um)
     - 1,954,538 / 3,425,389 / 1,727,885 / 3,034,876
     - 1,955,522 / 3,425,962 / 1,727,885 / 3,034,876
   * - vias
     - 1,207,566
     - 1,207,636
   * - power, typical corner, workload (mW)
     - 376.552
     - 376.554
   * - IR drop VDD / VSS at peak, at 1.25 x peak
     - 0.890% / 0.851%, 1.112% / 1.064%
     - the same (VDD 10.678 mV in place of 10.677)
   * - current density at 1.25 x peak, worst (our own check)
     - Metal1 rail 63.6% of 70% of the LEF limit
     - the same, Metal1 0.196 of 0.308 mA
   * - clk latency slow, skew, port skew, slew
     - 2.2379 ns, 0.315 ns, 0.109 ns, 66.5 ps
     - 2.2379 ns, 0.315 ns, 0.109 ns, 66.5 ps
   * - lines, branches
     - 99.50%, 98.89%
     - 99.50%, 98.90%
   * - mutants all, control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

2.1's setup slack at the slow corner is 0.22 ps below 2.0's and at the typical corner 0.04 ps. The
worst path is 2.0's, ``u_corr.locked`` to ``u_metric.queue_coef[4]``. The only change along it is the
capacitance of ``net15181`` (driver ``rebuffer15197``) in the sign-off's extraction, 0.220606 pF in
place of 0.220588 pF. That net did not change, so the 0.018 fF comes from new wiring of the ECO
beside it. Hold, shift mode and the fast corner are unchanged to the picosecond.

Paths of the change
-------------------

``make metal-eco-paths`` on the sign-off's layout and extraction of 2.1, one corner a session, in both
modes (``build/metal_eco/reports/paths``). Setup and hold slack in ns:

.. list-table::
   :header-rows: 1

   * - Path
     - func slow
     - func typ
     - func fast
     - shift slow
     - shift typ
     - shift fast
   * - into the sticky flop's D (``g_flop[0]``)
     - +1.018 / +0.970
     - +3.245 / +0.572
     - +4.508 / +0.347
     - +34.352 / +0.970
     - +36.579 / +0.572
     - +37.842 / +0.347
   * - into flop 35's D (``g_flop[35]``)
     - +2.209 / +0.776
     - +3.889 / +0.455
     - +4.844 / +0.277
     - +35.543 / +0.776
     - +37.223 / +0.455
     - +38.178 / +0.277
   * - answer bit 14 through the new OR
     - +4.622 / +1.139
     - +5.343 / +0.669
     - +5.760 / +0.410
     - +37.956 / +1.139
     - +38.677 / +0.669
     - +39.094 / +0.410

The worst path through each joined net, func mode, setup / hold in ns (shift mode adds 33.3 ns of
setup to each, and its hold is the same):

.. list-table::
   :header-rows: 1

   * - Net
     - slow
     - typ
     - fast
   * - ``net15556`` (write to ``STATUS_CLR``)
     - +1.518 / +2.874
     - +3.402 / +1.681
     - +4.467 / +1.007
   * - ``_6023_`` (write data bit 14)
     - +1.018 / +3.850
     - +3.245 / +2.217
     - +4.508 / +1.336
   * - ``_2362_`` (``lock_lost``)
     - +3.872 / +0.737
     - +4.892 / +0.426
     - +5.448 / +0.251
   * - ``_6002_`` (access valid)
     - +1.324 / +1.937
     - +3.409 / +1.120
     - +4.517 / +0.677
   * - ``net21826`` (address 11:4 zero)
     - +1.066 / +2.312
     - +3.156 / +1.351
     - +4.334 / +0.810
   * - ``net21010`` (address 3:0 eight)
     - +0.521 / +2.574
     - +2.919 / +1.567
     - +4.264 / +1.000
   * - ``_0667_`` (count's read part, bit 14)
     - +4.622 / +0.708
     - +5.343 / +0.407
     - +5.760 / +0.238
   * - ``u_spare_regs._0012_`` (flop 35's Q)
     - +4.772 / +0.565
     - +5.427 / +0.330
     - +5.812 / +0.191
   * - ``u_spare_regs._0030_`` (flop 0's Q)
     - +5.254 / +0.561
     - +5.727 / +0.329
     - +6.000 / +0.192

The register part, which the change leaves, reads +0.659 ns at the slow corner, as 2.0 on its own
sign-off parasitics in R20 (``base_slow.txt``).

Our own checks on 2.1
---------------------

.. code-block:: text

   check_route: PASS                      (router's checker on the spliced DEF: 0 violations, 0 antenna nets)
   spare_report: PASS                     (u_spare_regs: 9 used, 347 left; total 9 used, 1069 left)
   outline-check: PASS, the outline, rows, SRAMs and pins equal release 1.2's
   check_clocks: PASS, 2 limits missed that signoff/pending lists
   PASS current density
   equiv: eqcheck exit 0, PASS
   scan-sim: PASS, 16 chains of 93 to 1822 flops shift exactly their length (sha256 cbb6ec79)
   xprop-sim: PASS, 2258 clk edges and 302 reg_clk edges, no unknown control output (RTL sha256 276ddab8)
   views-check: PASS, timing within 20 ps of the flat netlist
   check_pins: PASS, 1 macro, 472 pins alike (build/metal_eco/views/ppmrx.lef against build/ppmrx/views/ppmrx.lef)
   mark_islands: 15 islands framed, 9 used spares marked in doc/layout.png

The views of 2.1 were written in R20's build from the ECO's database: GDS, LEF, netlist, SPEF at the
three corners, SDC of both modes and Liberty at every corner and mode. The worst reset bypass in shift
mode is ``fb_rst_n`` at +0.841 ns (slow), as in 2.0. The supply results of 2.1 at 1.25 times peak are
in ``doc/supply_results.rst`` and ``doc/ir_map.png``, and the picture in ``doc/layout.png``, all from
this run.

The clock check's two pending rows keep 2.0's figures on 2.1's extraction: clk spread 0.276 ns at the
slow corner (0.2 allowed) and lane SRAM clocks -0.494 to -0.259 ns against the lane registers (-0.7
to -0.3 asked).

Mutants: the draw of 2.0 left 11, 20, 28, 31, 93 and 97, and that of 2.1 the same changes as 12, 21,
30, 33, 93 and 97 (``tb/README.rst``, Survivors of 2.0 and 2.1). ``updated`` of lane 6 (101) was
proved equivalent by the check in both draws of this run.

What failed or was not run
--------------------------

Nothing failed. Not run: the kit's extra DRC rules and density rules (``[decks]``), dynamic IR drop,
signal-wire current density, the bench in the team's simulator after its last change. The
sign-off's current files stay under ``tool:`` in ``signoff/pending`` and our own check stands in. A
register read cut by ``rst_n`` before its acknowledge can return 0 on both releases; the bench does
not check it (``doc/interface.rst``, Requests that meet).
