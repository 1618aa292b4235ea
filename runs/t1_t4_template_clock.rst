T1 to T4: the template reset repair and the balance of the routed clock tree
============================================================================

T1 to T4 are ``make final`` at 8 threads on the RTL of commit a4a5664, whose correlator takes the reset
of every flop that drives a template SRAM on ``clk`` edges. T1 runs the flow of 4ed9192 unchanged. T2
adds the two rounds of clock balance on the routed tree (``flow/clock_eco.tcl``), T3 also bounds the
nets that the routed repair routes again (commit 2d4700f), and T4 holds the sized drivers' slew to
what the sign-off allows on clock pins. R25 is ``make signoff`` in a fresh clone.

Cause of the spread
-------------------

On layout C3 (the layout of R23 and R24) every ``clk`` register was timed at the slow corner twice,
on the tree stage's placement estimates and on the final extraction, and the two were compared group
by group. The tree stage had balanced the groups to within 0.07 ns of each other. The final wires moved
whole regions:

.. list-table::
   :header-rows: 1

   * - Registers (C3, slow corner)
     - Mean at the tree stage (ns)
     - Mean on the final extraction (ns)
     - Change (ns)
   * - ``u_lane[0]`` (x 367 um)
     - 2.173
     - 2.003
     - -0.170
   * - ``u_lane[4]`` (x 368 um)
     - 2.182
     - 2.018
     - -0.164
   * - ``u_metric`` (x 654 um)
     - 2.158
     - 2.015
     - -0.143
   * - ``u_lane[2]`` (x 2123 um)
     - 2.163
     - 2.129
     - -0.034
   * - ``u_search.g_res[12]``, 58 flops behind one gate
     - 2.233
     - 2.252, latest 2.337
     - +0.019
   * - ``u_search.g_res[0]``
     - 2.176
     - 2.211, latest 2.247
     - +0.035

The path to a lane 0 register showed the western trunks (1,138, 1,206 and 861 um) 0.09 ns faster than
estimated above the lane's gate. Below the gate of ``RES`` entry 12, whose flops spread over half a
millimetre, three nets of 515, 418 and 521 um driven by an ``inv_4`` and two ``buf_8`` came out
0.17 ns slower. The trunks did not go round the SRAM rows, so no length bound would have helped. The
estimates of the global route were no better: they put every register 0.30 ns late on average, with a
spread of 0.66 ns. Only the routed layout's own extraction shows the spread, so the tree is balanced
there.

The sizing stage was tried first on C3's routed database. One round took the spread on the routed
extraction from 0.382 to 0.276 ns with 12 cells sized, but after the sized cells' nets were routed
again it read 0.327 ns: the rerouted ``clknet_2_0_0_u_search__0014_`` came out 24 um longer with 25%
more capacitance, and the latest register 0.05 ns later than the estimate with the old wires. The
flow therefore runs two rounds, the second on the first round's routes, and routes the changed
clock nets with the trunks' bounds.

Runs
----

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction unless named)
     - T1
     - T2
     - T3
     - T4
   * - clk spread on the final layout, slow / fast (ns)
     - 0.208 / 0.103
     - 0.153 / 0.094
     - 0.150 / 0.093
     - 0.172 / 0.096
   * - spread on the routed tree: before sizing, after round 1, after round 2 (ns)
     - 0.212, no sizing
     - 0.212, 0.179, 0.151
     - 0.212, 0.179, 0.151
     - 0.212, 0.171, 0.170
   * - cells sized in round 1 and round 2
     - none
     - 60, 60
     - 60, 60
     - 60, 60
   * - largest clock-pin slew, slow (ns)
     - not read
     - not read
     - 0.254 (0.159 typical in the sign-off)
     - 0.196
   * - lane SRAMs ahead of the lane registers, slow (ns)
     - 0.458 to 0.573
     - 0.480 to 0.605
     - 0.480 to 0.605
     - 0.480 to 0.604
   * - clk setup, slow, after the second repair round (ns)
     - +0.260
     - -0.487 (11 ends)
     - +0.274
     - +0.254
   * - hold, fast (ns)
     - +0.136
     - +0.137
     - +0.137
     - +0.131
   * - router violations, antenna nets
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - final DEF sha256
     - 38f0bcd39bfc
     - not kept
     - b00876eae9b1
     - 597d75d404d4

T1 already met the 0.288 ns that the earlier figure of 3.0 allowed, but not the plan's 0.2 ns. In T2
the second round of the routed repair, which starts from the first round's routes and reroutes the 120
nets that it changes, took the write data of register 11 from the register port to ``u_regs`` on a
net of 0.595 pF (about 3.5 mm, driven by a ``buf_2``):

.. code-block:: text

    1    0.595    1.870    1.175    4.170 ^ load_slew41661/X (sg13g2_buf_2)
                                             net37984 (net)
    ...
                                    -0.487   slack (VIOLATED)

before that round the worst end had been -0.049 ns. T3 gives every net that the repair routes again,
and spans more than 150 um, the bound of a clock trunk (1,379 nets in the first round, 56 in the
second), and the same round ends at +0.274 ns.

Sign-off
--------

The whole sign-off of T3's layout (``signoff run signoff/ppmrx.toml --record``, in a folder of its own,
41 min) passed 29 checks and failed ``clocks``:

.. code-block:: text

    FAIL  clocks       14 of 16 items passed, 1257 s
            fail slew/func/typ_1p20V_25C: 158.94 ps (at most 150), u_lane[4].u_logic.u_fold.read_q[4]$_DFF_PN0_/CLK; 8 of 28376 pins over
    SIGNOFF FAIL ppmrx (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record

The sizing had taken a leaf of lane 4 down to a ``buf_1``, within its slew limit of 0.3 ns at the slow
corner, which the flow times, but 159 ps at the typical corner, which the sign-off holds to 150 ps on
clock pins. The same pins read 0.254 ns at the slow corner, 1.6 times the typical figure. T4 lowers the
limit to 0.2 ns at the slow corner and lets a change stand when its loads get no slower than they were.
Its largest clock-pin slew is 0.196 ns at the slow corner, and the spread ends at 0.172 ns. Setup was
+0.147 ns and hold +0.102 ns in that sign-off of T3, whose ``clock_skew_ns`` figure, with the derates
and over the corners, read 0.217 ns (0.373 ns in R24).

Gate assertion
--------------

The correlator asserts that a template SRAM is enabled only while ``run_d1``, ``run_d2`` or the template
state machine holds its clock gate open, since ``RX_EN`` alone can fall between edges. On a copy whose
lookup enable is tied high (``assign lookup = 1'b1 & ...``) the template unit bench stopped at once:

.. code-block:: text

    [43000] %Error: ppm_correlator.sv:331: Assertion failed in tb_template_reset.dut: 'assert' failed.

Bench files
-----------

The files that the power work will be judged with changed again: the model's header score takes
``HDR`` per peak (3ca1d39) and a comment of the cut sweep in ``tb/ppmrx_tb.sv`` (17aa913). The cases
regenerate unchanged and the power keys are the same (``python3 scripts/bench_hashes.py`` at 17aa913):

.. code-block:: text

    testbench: 5 files, sha256 of the list b953a52330e5f8a202e2f62f6019f20e606dd96241aeed3f108f752a60e20b01
    generator: 12 files, sha256 of the list c4866a4232407ff80832c330a65027f935dfd6a8f0c4454d22abf3873e8b2056
    cases: 116 files, sha256 of the list 0093097b9f8ba13914e664a160dc5dfa750239a2ede075929618b36331adb6b9
    power keys: sha256 f14387b0cc49110cbc21cd3391c0f46f1a48451de4e6229b3143473cff4a4600

R25
---

R25 is ``make signoff`` in a fresh clone of commit 92574d2 with an empty HOME and an empty build
folder. It built T4's layout from synthesis to GDS (final DEF sha256 597d75d404d4), ran the whole
sign-off, then every check of our own, the supply report and the power breakdown, and exited 0 after
67 min 31 s, beside CI.

.. code-block:: text

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ppmrx: 31 passed; not applicable: rebuilt, levels, faults
    check_clocks: PASS
    ok       clk slow: skew 0.172 ns over 28283 registers (at most 0.2)
    ok       clk fast: skew 0.096 ns over 28283 registers (at most 0.2)
    ok       lane SRAM clocks, slow: -0.604 to -0.480 ns against the lane registers (within -0.7 to -0.3)
    check_route: PASS
    outline-check: PASS, the die, the core rows and every pin, supply taps included, equal release 1.2's
    spare_report: PASS
    PASS current density
    scan-sim: PASS, 16 chains of 93 to 1886 flops shift exactly their length
    xprop-sim: PASS, 2288 clk edges and 306 reg_clk edges, no unknown control output
    supply-report: VDD drop 10.82 mV at the peak, 1.127% at 1.25 times (at most 2%)
    supply-report: VSS drop 9.76 mV at the peak, 1.017% at 1.25 times (at most 2%)
    power-breakdown: PASS, this run: power_mw 377.894, units 377.884, classes 377.894, clock tree 5067 cells (54.291 mW)

``make equiv`` proved the final netlist equal to the RTL with scan held off. ``record`` compared R25's figures with those that T4 wrote with ``--record`` (commit 92574d2); the
bench's figures there are those of R23's record. Setup at the slow corner is +0.010 ns, on a path of
5.5 ns from ``u_bin.lane_fc[2]`` across the die to ``u_lane[8].u_logic.u_fold.hyp_q[1]``, which the
flow's own extraction reads at +0.254 ns. The mutant draw caught 26 of 30 and 17 of 20: the survivors
are 11, 20, 28 and 31 over all modules and 93, 99 and 103 in control, and 103 (``updated`` not reset
in lane 6) was proved equivalent in earlier draws. The bypass report's worst end is +0.408 ns
(``reg_rst_n``, slow). The reset tree of ``rst_n`` reaches its 27,743 pins within 1.77 ns at the slow
corner on T4's extraction (earliest early to latest late arrival from ``u_rst_sync.stage2``; 1.46 ns
the same way on C3).

CI on a fresh clone of 92574d2 exited 0 after 36 min 34 s, beside R25, and on d12a219, the flow of T3,
after 32 min 4 s.
