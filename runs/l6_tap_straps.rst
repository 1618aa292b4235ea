L6 and R27: the tap straps 5 um apart
=====================================

The layout of R26 (layout L5, final DEF sha256 82919f45b6bc) breaks the kit's recommended rule
TM2.bR: 5 um beside a TopMetal2 line wider than 5 um along a parallel run of more than 50 um. The
VDD and VSS tap straps along each edge were 20 um wide and 4 um apart over a run of 3,060 um. The
sign-off's drc passed that layout. L6 is the flow of commit 3133ccf, whose straps are 5 um apart,
and R27 is ``make signoff`` in a fresh clone of that commit.

The rule on R26's layout
------------------------

R26's state was built again in a clone of commit 5c9e062 (``make gds``, 8 threads), and gave L5's
final DEF (sha256 82919f45b6bc).

- The kit's deck, run by its ``run_drc.py`` on that GDS with the tables that hold its recommended
  rules (``topmetal2``, ``pad``, ``mim``, ``npnsubstratetie``; flat mode, recommended rules on), ran
  TM2.bR among 18 rules and reported no marker, in 426 s. The deck writes the rule as a separation
  between TopMetal2 and its own wide parts, and KLayout's separation between a layer and shapes
  derived from it found no edge pair here, in flat and in deep mode, where a space check of the
  layer with the same projection bound finds two.
- ``make wide-space`` (``scripts/check_wide_space.py``), written for this part, takes the rule's
  values from the kit at run time and judges every pair of facing TopMetal2 edges closer than 5 um
  over a run of more than 50 um of which one bounds a part wider than 5 um. On the same GDS:

.. code-block:: text

   rule/TM2.bR: layer 134/0, 42 polygons, 42 parts wider than 5.0 um; space 5.0 um over a run of more than 50.0 um: 2 markers
     (1616.08, 23.34): 4.00 um apart over 3060.00 um
     (1616.08, 1944.94): 4.00 um apart over 3060.00 um
   check_wide_space: FAIL

The two markers are the gaps of the south and the north pair, between x 86.08 and 3146.08 um where
both straps run.

The change
----------

The tap pins are release 1.2's and stay as they are: 20 um across, the VDD and VSS pins of a pair
4 um apart, so their centres stand 24 um apart. Each strap is now centred on its pins and 19 um wide,
so the pair is 5 um apart (``flow/pdn.tcl``; ``tap_pin_width``, ``tap_pin_spacing`` and
``tap_strap_spacing`` in ``flow/settings.tcl``). Under each pin the grid stage draws a patch of its
net of the pin's size, which reaches 0.5 um past the strap on either side. The patches of a pair face
each other 4 um apart over 20 um, under the rule's run of 50 um and twice the 2 um of TM2.b. Every
other strap keeps its place.

L6: the layout
--------------

L6 was built three times at 8 threads, in the working tree, in R27 and in CI, and gave one final
DEF, sha256 eed7fef49575. Up to ``7_clock`` its components and nets equal L5's; the grid alone
differs. In ``7_clock2``, the second round of clock sizing, the order of candidates of equal spread
comes out otherwise, and one of its 150 sizes falls on another leaf buffer
(``clkbuf_leaf_129__4165_`` where L5 sized ``clkbuf_leaf_94__4171_``). From there on the layouts
differ in the sizes and wires of the clock rounds and the routed repair:

.. list-table::
   :header-rows: 1

   * - ``clk`` spread, slow (ns)
     - L5
     - L6
   * - routed, before the rounds
     - 0.534
     - 0.534
   * - after the second round
     - 0.254
     - 0.254
   * - after the third round (flow's reading)
     - 0.187
     - 0.184
   * - final layout (``make check-clocks``)
     - 0.207
     - 0.185

The final spread of L6 meets the plan's 0.2 ns, so ``signoff/pending`` loses its clock row (commit
3133ccf); ``make check-clocks`` fails a row that the figure meets. The margin rests on choices among
candidates of equal spread, as the 22 ps between L5 and L6 show; nothing in the flow holds it.

R27: the clean-checkout sign-off
--------------------------------

R27 is ``make signoff`` in a fresh clone of commit 3133ccf with an empty HOME and build folder, at 8
threads. It exited 0 after 80 min 47 s and built L6's final DEF. CI on the same commit ran beside it.
Excerpts of its log:

.. code-block:: text

   SIGNOFF PASS ppmrx: 31 passed; not applicable: rebuilt, levels, faults
   ok       clk slow: skew 0.185 ns over 28283 registers (at most 0.2)
   ok       clk fast: skew 0.158 ns over 28283 registers (at most 0.2)
   ok       lane SRAM clocks, slow: -0.691 to -0.475 ns against the lane registers (within -0.7 to -0.3)
   check_clocks: PASS
   ok       eco_groups.txt             clk            wns    0.227 tns      0.000 ends 0
   ok       eco_hold_groups.txt        clk            wns    0.128 tns      0.000 ends 0
   check_route: PASS
   outline-check: PASS, the die, the core rows and every pin, supply taps included, equal release 1.2's
   spare_report: PASS
   rule/TM2.bR: layer 134/0, 42 polygons, 42 parts wider than 5.0 um; space 5.0 um over a run of more than 50.0 um: 0 markers
   check_wide_space: PASS
   VDD     124192                3                 0
   VSS     129130                0                 0
   PASS current density
   rst_n      slow        0.981        0       none u_corr.tmpl_addr_q[7]$_DFFE_PN0P_/RESET_B
   equiv: eqcheck exit 0, PASS
   scan-sim: PASS, 16 chains of 93 to 1886 flops shift exactly their length (build/ppmrx/final/ppmrx.v, sha256 d114996b)
   xprop-sim: PASS, 2288 clk edges and 306 reg_clk edges, no unknown control output (RTL sha256 6bead217)
   supply-report: VDD drop 11.88 mV at the peak, 1.238% at 1.25 times (at most 2%)
   supply-report: VSS drop 10.09 mV at the peak, 1.051% at 1.25 times (at most 2%)
   power-breakdown: PASS, this run: power_mw 380.726, units 380.722, classes 380.726, clock tree 5382 cells (56.716 mW)

``record`` compared all 20 recorded figures with L5's. Setup is +0.199, +1.371 and +2.064 ns in
``func`` mode at the slow, typical and fast corners (the slow end is ``dec_ready`` into
``u_ebuf.out_entry[42]``), and +0.983, +3.171 and +4.378 ns in ``shift`` mode, where the slow figure
is ``rst_n`` through the test-mode bypass, as the bypass report shows. Hold is +0.342, +0.212 and
+0.125 ns. The sign-off's own clock figures are a skew of 0.190 ns, a port skew of 0.091 ns and a
clock-pin slew of 126 ps. Power is 380.73 mW (SRAMs 120.90 mW, clock 56.72 mW). The drop is 0.990%
on VDD at the peak, and 1.238% on VDD and 1.051% on VSS at 1.25 times, against R26's 1.190% and
1.005%: the tap straps are 1 um narrower. The busiest tap strap carries 53.5 mA at 1.25 times on its
19 um of TopMetal2 (VSS, north, beside the west tap), 25% of the share. The current check's worst VDD
Metal1 rail is at 81.6% of the share; judged on the rail's cross-section no tab joint is over (worst
87.0%, ``u_regs.coef_q[37]``), and three are over on their tab's width (worst 134.6%,
``u_regs._4914_``), which is the ``tool:`` row's case. Coverage is 99.42% of lines and 98.79% of
branches, and the mutant draw caught 26 of 30 and 17 of 20. Cells: 107,383 by the sign-off's count,
113,941 synthesized, 149,919 placed.

The sign-off's drc ran 590 rules of the kit's deck and passed, as it had on R26's layout. Its rtl
check rests 17 of 89,570 compare points on 20,000 random cycles (16 in R26); ``make equiv`` proves the
final netlist equal to the RTL with scan held off.

L6's figures in ``runs/signoff.csv``
-----------------------------------

A full sign-off with ``--record`` on R27's clone and layout (``signoff run signoff/ppmrx.toml --record
--out build/signoff_record``, started after R27's own run had ended) gave SIGNOFF PASS with 30 checks,
``record`` not compared, and wrote L6's figures over L5's: setup +0.199 ns, hold +0.125 ns, power
380.73 mW, cell area 3.0415 mm2 and 10.83 m of wire, the other 13 figures as before.

Not run in this part: ``make views-check`` and ``make pins-check``, the kit's extra DRC rules and
its density rules.
