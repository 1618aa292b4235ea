L1 to L5: the template request reset and the via resistance of the flow's extraction
=====================================================================================

L1 to L5 are ``make final`` at 8 threads on the RTL of commit ed4d497, whose register file resets its
template request flops, and the decision's pair and peak stages, with the correlator's template path
reset. L1 runs the flow of release 3.0 unchanged. L2 to L5 change how the flow reads the resistance of
vias, and L5 adds a third round of clock balance. R26 is ``make signoff`` in a fresh clone.

L1: the flow and the sign-off 0.64 ns apart
-------------------------------------------

The flow's last extraction read +0.201 ns of setup at the slow corner. The sign-off's slack check
failed (run ``so42_slack``, slack, electrical and clocks only):

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 261 s
           fail setup/func/slow_1p08V_125C: -0.2137 ns (at least 0), u_regs.lane_hyp_q[17]$_DFFE_PN0P_/Q to
           u_lane[4].u_logic.header_enable$_DFFE_PN0P_/D; 2 of 57435 endpoints miss, by 0.3487 ns in all

The flow read the same path at +0.43 ns. Stage by stage the two agreed on cells with short loads and
parted behind the long wires: a ``buf_4`` driving 395 fF took 0.97 ns in the flow and 1.15 ns in the
sign-off, and the gates after such wires up to 0.27 ns more, from slower edges at their inputs. The
capacitance of those nets agreed (net25141: 0.346 pF in both), the resistance did not (853 against
1,869 ohm). Over the 5,305 nets with more than 200 ohm and 50 fF, the sign-off's extraction gave a median
of 2.02 times the flow's resistance (1.41 to 3.16 between the 5th and 95th percentiles), and 0.99 times
its capacitance at the typical corner.

Both extract with the kit's OpenRCX rules. The sign-off sets each cut layer's resistance to the
technology LEF's value (Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm). The flow sources the
platform's wire values, which set Via1 to Via4 to 2 ohm and the top vias to a tenth of the LEF's as well,
and its extraction takes the cut values from there. Extracted again with the LEF's values in the flow's
own session, the same layout read 1.005 times the sign-off's resistance (median, 1.002 to 1.008). The gap
of about 0.25 ns that R23 to R25 showed on long paths has the same cause.

Read with the LEF's values, L1's final clock tree spreads ``clk`` over 0.268 ns at the slow corner and
0.189 ns at the fast one, where the flow's own tables read 0.173 and 0.101 ns (the clock balance sizes
drivers on the flow's extraction). The sign-off's clock check passed on it.

L2 to L5
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Setup at global route, detailed route, ECO (flow, ns, failing ends)
     - Routed ``clk`` spread, slow (ns)
     - Outcome
   * - L1
     - release 3.0's (commit ed4d497)
     - not kept; +0.201 after the ECO
     - 0.173 (0.268 with the LEF's vias)
     - sign-off setup -0.214 ns at 2 ends
   * - L2
     - the LEF's via resistance in every stage (08731d5)
     - -1.098 (146), -0.404 (18), -0.043 (1) after the first round
     - 0.497 routed, 0.227 after two rounds
     - the second ECO round left 2 router violations and 6 antenna nets, and the extraction refused the
       layout; stopped
   * - L3
     - L2 with the placement's signal wire resistance doubled
     - -0.296 (22), -0.599 (23), -1.048 (436) after the first round
     - 0.185 routed, 0.164 after two rounds
     - the first ECO round rebuilt a path whose ``inv_1`` then drove 0.47 pF with a 2.96 ns edge; stopped
   * - L4
     - the LEF's values in extraction and in the stages that change routed wires only (865d637)
     - -0.288 (3), -0.628 (18), -0.234 (8) after the first round, +0.137 after the second
     - 0.534 routed, 0.381 and 0.244 after two rounds, 0.262 final
     - sign-off setup +0.143 ns, hold +0.122 ns (run ``so42_slack4``); the plan's 0.2 ns missed
   * - L5
     - L4 with three rounds of clock balance of up to 150 sizes (098973a)
     - as L4 to detailed routing; +0.199 after the second ECO round, hold +0.127
     - 0.534 routed, 0.384, 0.246 and 0.187 after the rounds, 0.207 final
     - the layout signed off (R26)

The estimates of placement, tree and global route were fitted to the platform's via values, and the
layout that they built (L1) read -0.214 ns at 2 ends once extracted as the sign-off does. With the
LEF's values in the estimates (L2, L3), the repairs before routing saw more paths late, the detailed route
read worse, and the ECO rounds had to change thousands of nets. So the flow keeps the platform's values
until detailed routing, and every extraction after it, with the estimates of the nets that the clock
balance and the ECO route again, takes the LEF's (``set_via_resistance`` in ``flow/parasitics.tcl``). On
L4 the flow's last reading and the sign-off's came within 6 ps (+0.137 and +0.143 ns).

The clock balance sizes one driver at a time toward the earliest and latest registers. Read with the
LEF's vias the routed tree of L4 and L5 spreads 0.534 ns, against 0.2 to 0.25 ns on earlier layouts read
with the platform's. Two rounds of 60 sizes left 0.244 ns. With 150 sizes a round, the second round
stopped gaining after about 50 sizes at 0.254 ns, because the extreme registers' drivers could not be
sized further within the slew bound of 0.2 ns and the SRAM lead bounds, and the third round reached
0.187 ns. The ECO's hold buffers and resizing then moved it to 0.207 ns on the final layout:

.. code-block:: text

   pending  clk slow: skew 0.207 ns over 28283 registers (at most 0.2); signoff/pending lists it at 0.207 ns
   ok       clk fast: skew 0.173 ns over 28283 registers (at most 0.2)
   ok       lane SRAM clocks, slow: -0.697 to -0.460 ns against the lane registers (within -0.7 to -0.3)

The miss stays in ``signoff/pending`` at its figure.

R26: the clean-checkout sign-off
--------------------------------

R26 is ``make signoff`` in a fresh clone of commit 8675e26 with an empty HOME and build folder, at 8
threads. It exited 0 after 74 min 15 s, 25 min of it the flow, and built L5's final DEF (sha256
82919f45b6bc); commit 8675e26 differs from L5's flow only in records and documents. CI on the same
commit ran beside it. Excerpts of its log:

.. code-block:: text

   SIGNOFF PASS ppmrx: 31 passed; not applicable: rebuilt, levels, faults
   check_clocks: PASS
   pending  clk slow: skew 0.207 ns over 28283 registers (at most 0.2); signoff/pending lists it at 0.207 ns
   check_clocks: PASS, 1 limits missed that signoff/pending lists
   ok       eco_groups.txt             clk            wns    0.199 tns      0.000 ends 0
   ok       eco_hold_groups.txt        clk            wns    0.127 tns      0.000 ends 0
   check_route: PASS
   outline-check: PASS, the die, the core rows and every pin, supply taps included, equal release 1.2's
   spare_report: PASS
   VDD     124212                2                 0
   VSS     129156                0                 0
   PASS current density
   rst_n      slow        0.977        0       none u_corr.tmpl_addr_q[7]$_DFFE_PN0P_/RESET_B
   equiv: eqcheck exit 0, PASS
   scan-sim: PASS, 16 chains of 93 to 1886 flops shift exactly their length (build/ppmrx/final/ppmrx.v, sha256 43cbf18d)
   xprop-sim: PASS, 2288 clk edges and 306 reg_clk edges, no unknown control output (RTL sha256 6bead217)
   supply-report: VDD drop 11.43 mV at the peak, 1.190% at 1.25 times (at most 2%)
   supply-report: VSS drop 9.65 mV at the peak, 1.005% at 1.25 times (at most 2%)
   power-breakdown: PASS, this run: power_mw 380.830, units 380.818, classes 380.830, clock tree 5382 cells (56.742 mW)

``record`` compared all 20 recorded figures with those that L5's full sign-off wrote with ``--record``.
Setup is +0.121, +1.333 and +1.909 ns in ``func`` mode at the slow, typical and fast corners, and
+0.979, +3.169 and +4.376 ns in ``shift`` mode, where the slow end is ``rst_n`` through the test-mode
bypass into the reset of ``u_corr.tmpl_addr_q[7]``, as the bypass report shows. Hold is +0.333,
+0.212 and +0.125 ns. The sign-off's own clock figures are a skew of 0.206 ns, a port skew of
0.088 ns and a clock-pin slew of 126 ps. Power is 380.83 mW (SRAMs 120.90 mW, clock 56.74 mW), and the
drop at 1.25 times is 1.190% on VDD and 1.005% on VSS. The current check's worst VDD Metal1 rail is at
79.7% of the share; judged on the rail's cross-section no tab joint is over (worst 82.5%,
``u_regs.coef_q[37]``), and two are over on their tab's width (worst 129.2%, ``u_regs._4914_``),
which is the ``tool:`` row's case. Coverage is 99.42% of lines and 98.79% of branches, and the mutant
draw caught 26 of 30 and 17 of 20, with the survivors of L5: 11, 20, 28 and 31 over all modules, 93, 99
and 103 in control. The spare report found all 15 islands in place, none used, metal field 0x00.

The reset tree of ``rst_n`` reaches its 27,631 pins within 1.10 ns at the slow corner, from the
earliest early to the latest late arrival from ``u_rst_sync.stage2`` with scan held off, on the flow's
last extraction (a scratch timing session on R26's ``8_eco2``). R25's layout counted 27,743, which is
112 more, the number of flops that this part moved to the template path reset.

X1: a clock round after the ECO
-------------------------------

X1 ran ``flow/clock_eco.tcl``, unchanged, once more on R26's ``8_eco2`` database (the layout of L5),
by hand at 8 threads, to see whether a round after the ECO takes back what the ECO moved. It read the
spread at 0.207 ns (2.390 to 2.597 ns), and after 117 of its 150 sizes at 0.204 ns, no longer
shrinking; it was stopped before routing and not kept. Each end is held by many leaves: the 80 latest
registers hang on seven leaf buffers under lane 3's gated tree of ``u_eval.u_first_gate`` and four of
``__4164``, the 80 earliest on ten leaves of lane 11's gated tree ``__4166`` and one other. Sizing
one leaf at a time moves an end only once all of them have moved.

Where the ECO moves the spread was read register by register, on the extractions of ``7_clock3`` and
``8_eco2`` (scratch timing sessions, slow corner): the median register moved +0.005 ns, and 1% of
them +0.059 ns or more (up to +0.081 ns, on leaves of the register port, away from either end). The
40 latest registers moved +0.025 to +0.028 ns. Traced stage by stage for one of lane 3's, all of it
lies on the trunk from ``clkbuf_4_5_0_clk`` to ``clkbuf_5_7__f_clk`` and the net below it, whose
wires read 16 ps and 10 ps slower, while no cell on that path changed; of all clock buffers the ECO
moved one (``clkbuf_leaf_17__4166_``, by 1.9 um). The ECO adds 3,500 hold buffers and routes 2,208
signal nets again, so the trunks' neighbours change.

Not tried: delay cells on the early branches, sizing that moves a whole gated tree at its root, or
the tree stage's estimates with the LEF's vias, which L2 and L3 showed to cost setup before routing.

Run times at 8 threads: L1 13 min, L4 13.5 min, L5 29.6 min (each clock round of 150 sizes about
8 min); in R26 the flow took 25 min.
