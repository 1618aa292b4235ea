R19: release 2.0, the new base layout, from a clean checkout
=============================================================

R19 is ``make signoff SUPPLY_RUN=R19`` in a fresh clone of commit 7b965e3 with an empty build folder
and an empty HOME. ``make signoff`` built release 2.0 from synthesis to GDS, ran the sign-off with
``--release`` (sign-off 1.6d) and every check of our own. It exited 0 after 49 min 53 s at eight threads, beside a
CI run on the same commit for its first 18 minutes.

The flow gave the final DEF of trial W10 (sha256 98a5eca22113), so R19's layout is W10's, and the
views, the picture and ``make pins-check`` of W10 stand for it (``runs/w1_w10_release2_trials.rst``).

Sign-off
--------

.. code-block:: text

   signoff 1.6d: ppmrx (block, ihp-sg13g2), --release
   PASS  slack        39 of 39 items passed
   PASS  frozen       4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       20 of 20 items passed
   figures: setup_slack_ns=0.19752 hold_slack_ns=0.11985 power_mw=376.55 bench_search_cycles=16742
   SIGNOFF PASS ppmrx: 31 passed; not applicable: rebuilt, levels, faults

Before and after
----------------

R18's figures are those of release 1.2 (the ECO on 1.1's layout).

.. list-table::
   :header-rows: 1

   * - Figure
     - R18, release 1.2
     - R19, release 2.0
   * - setup, func, slow / typical / fast (ns)
     - +0.088 / +1.435 / +1.803
     - +0.198 / +1.602 / +2.133
   * - setup, shift, slow / typical / fast (ns)
     - +2.044 / +3.844 / +4.773
     - +0.837 / +3.131 / +4.375
   * - hold, slow / typical / fast (ns)
     - +0.193 / +0.107 / +0.047
     - +0.344 / +0.213 / +0.120
   * - placed cells with spares, without
     - 140,923, no spares
     - 144,574, 142,418 (2,156 spare and tie cells)
   * - synthesized cells
     - 110,881
     - 113,259
   * - utilization at the floorplan, routed
     - 62.0%, 68.7%
     - 62.5%, 69.1%
   * - power at the peak window
     - 376.0 mW
     - 376.6 mW
   * - IR drop at 1.25 x peak, VDD / VSS
     - 1.102% / 1.014%
     - 1.112% / 1.064%
   * - current density at 1.25 x: VDD Metal1 row, VSS Metal1 row, tab joints
     - 86.2%, 65.8%, 57.7% of the budget
     - 63.6%, 63.3%, 48.3% of the budget
   * - clk insertion delay, sign-off, slow / typical / fast (ns)
     - 2.194 / 1.425 / 0.986
     - 2.238 / 1.447 / 0.996
   * - clock skew and slew, sign-off
     - 0.369 ns, 134 ps
     - 0.315 ns, 66 ps
   * - clk spread, tree stage / final layout extracted, slow (ns)
     - 0.128 / 0.329 (1.1's tree)
     - 0.131 / 0.276
   * - scan chains
     - 1,809 to 1,842 flops, chain 15: 85
     - 1,821 to 1,822 flops, chain 15: 93
   * - coverage, mutants
     - 99.50% / 98.89%; 26 of 30, 18 of 20
     - 99.50% / 98.89%; 26 of 30, 18 of 20

Setup and hold are above 1.2's at every corner and mode but one. Shift-mode setup at the slow corner
fell from +2.044 to +0.837 ns. Its worst path is the test bypass of ``fb_rst_n``: from the west pin
through the reset synchronizer's bypass multiplexer to ``u_fbus.fb_out_valid`` at the east edge,
3.2 mm, under the one-period bound. The synchronizer's mux is reached after 1.1 ns of six buffers,
and the way east is a chain of about 25 repeaters of slew repair, many of them buf_1 and buf_2,
where 1.2 had stronger ones. The bound is met by 0.837 ns.

The register read paths, where the plan asks for room for a spare register part, have this setup slack at the slow corner on
the sign-off's parasitics (an OpenROAD timing session on the sign-off's layout and SPEF): register
part +0.658 ns, table part +0.519 ns, result part +0.540 ns, lock-loss part +2.245 ns. A fifth part
ORed in the answering cycle adds one OR input after these registers, on the path to the held read
data, whose slack this session did not report.

Our own checks
--------------

.. code-block:: text

   check_clocks: PASS                     (tree stage)
   pending  clk slow: skew 0.276 ns over 27328 registers (at most 0.2)
   pending  lane SRAM clocks, slow: -0.494 to -0.259 ns against the lane registers (within -0.7 to -0.3)
   check_clocks: PASS, 2 limits missed that signoff/pending lists   (final layout)
   check_route: PASS
   outline-check: PASS, the outline, rows, SRAMs and pins equal release 1.2's
   spare_report: PASS                      (15 islands, 2,156 cells, 8 revision tie pairs)
   PASS current density
   fb_rst_n   slow        0.841        0       none u_fbus.fb_out_valid$_DFF_PN0_/RESET_B
   equiv: eqcheck exit 0, PASS
   scan-sim: PASS, 16 chains of 93 to 1822 flops shift exactly their length
   xprop-sim: PASS, 2258 clk edges and 302 reg_clk edges, no unknown control output
   supply-report: doc/supply_results.rst and doc/ir_map.png written from R19

Failed or unchecked
-------------------

- ``make check-clocks`` passes with two limits of the final layout that ``signoff/pending`` lists:
  the skew of ``clk`` (0.276 ns slow) and the lead of ``u_lane[10]``'s SRAM (0.259 ns).
- The sign-off's current files still give rail current to pin tabs, so the ``tool:`` row stays and
  ``make current-density`` stands in.
- ``make views``, ``make views-check`` and ``make pins-check`` ran on W10's layout, which R19
  reproduced, not in R19's own folder.
- The kit's extra DRC rules and density rules were not run (``[decks]``); no metal-only ECO was run.
