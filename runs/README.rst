Layout runs
===========

Each row is one run of the flow at full size, from synthesis through placement. P1 and P2 read
the RTL from the working tree, and P3 on from a snapshot of the commit named (``git archive``).
The flow's own files were those of the working tree in every run, so the netlist's hash is in
each run's record.
Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 0.2 ns of setup uncertainty, on
ideal clocks and placement parasitics. P1 to P3 are before any timing repair, and P4 on are after
setup repair. Hold is the worst at the fast corner, also on ideal clocks and not repaired. Overflow
is the total of the trial global route's congestion table, in tracks over capacity.
Area is the cell area after placement, macros excluded. P1 to P16 did not route in detail.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk (ns)
     - TNS clk (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Cells
   * - P1
     - 7253fa4
     - placement
     - -8.61
     - -3022
     - not read
     - not run
     - not run
     - not read
     - not read
   * - P2
     - 7253fa4
     - placement
     - -6.18
     - -2716
     - not read
     - not run
     - not run
     - not read
     - not read
   * - P3
     - 466b592
     - placement, trial global route
     - -6.65
     - -1664
     - -0.26
     - 333,312
     - not run
     - 3.37
     - 160,419
   * - P4
     - 8f943d8
     - placement, trial global route
     - -0.91
     - -10.3
     - -0.26
     - 176,508
     - not run
     - 2.63
     - 124,660
   * - P5
     - 8f943d8
     - placement, trial global route
     - 0.38
     - 0
     - -0.25
     - 54,705
     - not run
     - 2.64
     - 127,062
   * - P6
     - 8f943d8
     - placement, trial global route
     - 0.23
     - 0
     - -0.25
     - 141,589
     - not run
     - 2.66
     - 128,643
   * - P7
     - 8f943d8
     - placement, trial global route
     - 0.37
     - 0
     - -0.26
     - 60,610
     - not run
     - 2.65
     - 128,060
   * - P8
     - 330bf0d
     - placement, trial global route
     - 0.40
     - 0
     - -0.25
     - 62,012
     - not run
     - 2.66
     - 127,821

   * - P9
     - 097b89f
     - placement, trial global route
     - 0.40
     - 0
     - -0.25
     - 62,012
     - not run
     - 2.66
     - 127,821

   * - P10
     - working tree
     - placement, trial global route
     - 0.50
     - 0
     - -0.26
     - 48,497
     - not run
     - 2.63
     - 132,282
   * - P11
     - working tree
     - placement, trial global route
     - -1.25
     - -37.1
     - -0.26
     - 16,897
     - not run
     - 2.63
     - 132,687
   * - P12
     - working tree
     - placement, trial global route
     - -0.70
     - -13.4
     - -0.26
     - 12,917
     - not run
     - 2.63
     - 132,627
   * - P13
     - working tree
     - placement, trial global route
     - -0.42
     - -6.5
     - -0.26
     - 6,491
     - not run
     - 2.64
     - 133,501
   * - P14
     - working tree
     - placement, trial global route
     - 0.09
     - 0
     - -0.27
     - 7,519
     - not run
     - 2.64
     - 133,092
   * - P15
     - working tree
     - placement, trial global route
     - -0.14
     - -1.2
     - -0.26
     - 5,981
     - not run
     - 2.64
     - 133,302
   * - P16
     - 5cf9f2f
     - placement, trial global route
     - 0.18
     - 0
     - -0.26
     - 2,518
     - not run
     - 2.65
     - 133,610
   * - R1
     - 32ccd53
     - GDS, full sign-off
     - -0.36
     - -4.0
     - not read
     - 1,757 at global route
     - 0 router, 16 DRC
     - not read
     - not read
   * - R2
     - 28b92e8
     - GDS, full sign-off
     - -0.33
     - -2.9
     - 0.12
     - routed
     - 0 router, 0 DRC
     - 2.94
     - 150,068
   * - R3
     - 420b673
     - GDS, full sign-off
     - -0.17
     - -0.40
     - 0.12
     - routed
     - 0 router, 0 DRC
     - 2.96
     - 151,063
   * - R4
     - da44723
     - GDS, full sign-off
     - -2.17 (shift)
     - -3.77
     - 0.05
     - routed
     - 0 router, 0 DRC
     - 2.98
     - 153,071
   * - R5
     - dc82e58
     - GDS, full sign-off
     - -0.19 (shift)
     - -0.29
     - 0.05
     - routed
     - 0 router, 0 DRC
     - 2.98
     - 153,086
   * - R6
     - 194852e
     - GDS, sign-off of the layout groups
     - -0.17
     - -4.06
     - 0.10
     - 1,663 at global route
     - 0 router, 0 DRC
     - 2.90
     - 142,416
   * - R7
     - 631b8f5
     - GDS, sign-off of slack and electrical
     - 0.20
     - 0
     - 0.10
     - 1,749 at global route
     - 0 router, DRC not run
     - not read
     - 141,538
   * - R8
     - 91c0b58
     - GDS, sign-off of slack and electrical
     - -0.21
     - -0.26
     - 0.09
     - 1,620 at global route
     - 0 router, DRC not run
     - not read
     - 145,734
   * - R12
     - c911bef
     - GDS, sign-off of slack, electrical and clocks
     - -0.01
     - -0.01
     - 0.07
     - 3,267 at global route
     - 0 router, DRC not run
     - not read
     - 140,487
   * - R13
     - c911bef
     - GDS, sign-off of slack and electrical
     - -0.05
     - -0.31
     - 0.03
     - 3,825 at global route
     - 0 router, DRC not run
     - not read
     - 140,438
   * - R14
     - c911bef
     - GDS, sign-off of slack and electrical
     - 0.09
     - 0
     - 0.05
     - 3,635 at global route
     - 0 router, DRC not run
     - not read
     - 140,755
   * - R15
     - 1858c33
     - GDS, full sign-off from a clean checkout
     - 0.09
     - 0
     - 0.05
     - 3,635 at global route
     - 0 router, 0 DRC
     - 2.88
     - 140,755
   * - R16
     - b3e3cb0
     - GDS, full sign-off from a clean checkout, then --release
     - 0.09
     - 0
     - 0.05
     - 3,635 at global route
     - 0 router, 0 DRC
     - 2.88
     - 140,755
   * - G3
     - 72ee793 and a second south VDD strap in the grid stage
     - GDS, sign-off of grid, power, parasitics, slack and ir
     - 0.08
     - 0
     - 0.06
     - not read
     - DRC not run
     - not read
     - not read
   * - G4
     - 72ee793 and the strap added after the ECO
     - GDS, sign-off of grid, power, parasitics, slack, ir and routing
     - 0.09
     - 0
     - 0.05
     - as R15
     - 0 router, DRC not run
     - 2.88
     - 140,755
   * - R17a
     - 728abba
     - GDS, full sign-off from a clean checkout, every own check
     - 0.09
     - 0
     - 0.05
     - as R15
     - 0 router, 0 DRC
     - 2.88
     - 140,755
   * - R17
     - 5eb02d2
     - GDS, full sign-off from a clean checkout, then --release
     - 0.09
     - 0
     - 0.05
     - as R15
     - 0 router, 0 DRC
     - 2.88
     - 140,755
   * - E1
     - 4285536, ECO of 1.2 on 1.1's final layout
     - ECO, sign-off up to ir (stopped)
     - not read
     - not read
     - not read
     - as R15
     - 0 router, DRC not run
     - not read
     - 140,935
   * - E2
     - E1 with the ECO's supply connections
     - ECO, sign-off of logic, timing, layout and decks
     - 0.04
     - 0
     - 0.05
     - as R15
     - 0 router, 0 DRC
     - 2.89
     - 140,923
   * - E4
     - 0fe8aa1, new leaves by their parents' launch slack
     - ECO, sign-off of slack and electrical
     - 0.09
     - 0
     - 0.05
     - as R15
     - 0 router, DRC not run
     - not read
     - 140,923
   * - E5
     - 02dcae4's ECO, with the bench of 1.2
     - ECO, full sign-off of ppmrx_eco1 with --record
     - 0.09
     - 0
     - 0.05
     - as R15
     - 0 router, 0 DRC
     - 2.89
     - 140,923
   * - R18
     - 02dcae4, releases 1.1 and 1.2
     - GDS of both, full sign-off of both from a clean checkout, every own check, then --release of 1.2
     - 0.09
     - 0
     - 0.05
     - as R15
     - 0 router, 0 DRC
     - 2.89
     - 140,923
   * - W3
     - d76333f, 2.0 with 1.2's outline
     - GDS, full sign-off (bench of 1.1)
     - 0.14
     - 0
     - 0.11
     - 4,651 at global route
     - 0 router, 0 DRC
     - 2.92
     - 143,935
   * - W5
     - 9c5155a, resized islands, inverters named, balance of the routed tree
     - GDS, sign-off up to frozen
     - -0.04
     - -0.04
     - -0.02
     - 2,359 at global route
     - 0 router, DRC not run
     - not read
     - not read
   * - W7
     - copy of 3294919 and the working tree, tree as 1.1, no balance
     - GDS, full sign-off up to routing (disk full)
     - positive, not read
     - 0
     - positive, not read
     - not read
     - 0 router, DRC not run
     - 2.92
     - 144,685
   * - W9
     - 5d8a0cd, leaves held to 150 um, second ECO round
     - GDS, sign-off up to frozen
     - -0.02
     - -0.02
     - -0.10 (output)
     - not read
     - 0 router, DRC not run
     - 2.94
     - 145,522
   * - W10
     - 72e5d95, the register port's reg_clk side by its pins
     - GDS, full sign-off with --record, views
     - 0.20
     - 0
     - 0.12
     - not read
     - 0 router, 0 DRC
     - 2.91
     - 144,574
   * - R19
     - 7b965e3, release 2.0
     - GDS, full sign-off with --release from a clean checkout, every own check
     - 0.20
     - 0
     - 0.12
     - not read
     - 0 router, 0 DRC
     - 2.91
     - 144,574
   * - M6
     - 1d19f40, release 2.1, new branches alone
     - ECO, sign-off of routing, LVS, DRC, antenna and frozen
     - 0.27 (flow)
     - 0
     - 0.14 (flow)
     - not read
     - 0 router, 0 DRC
     - 2.91
     - 144,574
   * - R20
     - 3cae38f, release 2.1
     - 2.0 and 2.1, full sign-off of both with --release from a clean checkout, every own check
     - 0.20
     - 0
     - 0.12
     - not read
     - 0 router, 0 DRC
     - 2.91
     - 144,574
   * - Q0
     - 9c7dd1e RTL, a27be7f tree, release 3.0's base
     - GDS, full sign-off (bench of the working tree)
     - 0.34
     - 0
     - 0.11
     - not read
     - 0 router, 0 DRC
     - 2.92
     - 144,398
   * - Q4
     - Q0 with measures E1a, G2 and G3
     - GDS, sign-off of slack, clocks, electrical, IR, power and size
     - 0.14
     - 0
     - 0.11
     - not read
     - 0 router, DRC not run
     - not read
     - 104,410 logic cells
   * - R21
     - 259c01c, release 3.0's base
     - GDS, full sign-off with --record from a clean checkout, every own check (outline-check failed)
     - 0.34
     - 0
     - 0.11
     - not read
     - 0 router, 0 DRC
     - 2.92
     - 144,398
   * - R22
     - 23a28a7, release 3.0's base
     - GDS, full sign-off from a clean checkout, every own check
     - 0.34
     - 0
     - 0.11
     - not read
     - 0 router, 0 DRC
     - 2.92
     - 144,398
   * - C1
     - f2f14ae, the first repair of 3.0's RTL
     - routed, sign-off of slack, clocks and electrical
     - 0.10
     - 0
     - 0.08
     - 3,944
     - 0 router, DRC not run
     - not read
     - not read
   * - C2
     - C1 with the clock trunks' length bounds (70fe90f)
     - routed, sign-off of crossings, slack, clocks and electrical
     - 0.01
     - 0
     - 0.12
     - 3,944
     - 0 router, DRC not run
     - not read
     - not read
   * - C3
     - 78e0e60, the port's final repair
     - routed, sign-off of all but bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, DRC and LVS, with --record
     - 0.09
     - 0
     - 0.08
     - 2,803
     - 0 router, DRC not run
     - 3.02
     - 148,175
   * - R23
     - fd3ce0b, release 3.0 with the repairs
     - GDS, full sign-off from a clean checkout, every own check
     - 0.09
     - 0
     - 0.08
     - 2,803
     - 0 router, 0 DRC
     - 3.02
     - 148,175
   * - R24
     - 0ca4672, release 3.0 with the repairs and the power breakdown's fixes
     - GDS, full sign-off from a clean checkout, every own check
     - 0.09
     - 0
     - 0.08
     - 2,803
     - 0 router, 0 DRC
     - 3.02
     - 148,175
   * - T1
     - a4a5664 (RTL) with the flow of 4ed9192
     - routed, flow's own reports
     - 0.26 (flow)
     - 0
     - 0.14 (flow)
     - 4,142
     - 0 router, DRC not run
     - not read
     - not read
   * - T2
     - a4a5664 with the clock balance
     - routed, flow's own reports
     - -0.49 (flow)
     - -3.46 (flow)
     - 0.14 (flow)
     - 4,142
     - 0 router, DRC not run
     - not read
     - not read
   * - T3
     - 2d4700f, rerouted nets of the repair bounded
     - GDS, full sign-off with --record (failed clocks: clock-pin slew)
     - 0.15
     - 0
     - 0.10
     - 4,142
     - 0 router, 0 DRC
     - 3.02
     - not read
   * - T4
     - 5afa0b8, sized drivers' slew held
     - GDS, sign-off of the layout's checks with --record
     - 0.01
     - 0
     - 0.11
     - 4,142
     - 0 router, DRC not run
     - 3.02
     - 149,426
   * - R25
     - 92574d2, 3.0 with the template repair and the balanced clock tree
     - GDS, full sign-off from a clean checkout, every own check
     - 0.01
     - 0
     - 0.11
     - 4,142
     - 0 router, 0 DRC
     - 3.02
     - 149,426
   * - L1
     - ed4d497 (RTL) with the flow of release 3.0
     - GDS, sign-off slack, electrical and clocks
     - -0.21
     - -0.35
     - 0.10
     - not kept
     - 0 router, DRC not run
     - not read
     - not read
   * - L4
     - 865d637, LEF via resistance on routed wires
     - GDS, sign-off slack, electrical and clocks
     - 0.14
     - 0
     - 0.12
     - 4,065
     - 0 router, DRC not run
     - not read
     - not read
   * - L5
     - 098973a, three clock rounds of 150 sizes
     - GDS, full sign-off with --record
     - 0.12
     - 0
     - 0.12
     - 4,065
     - 0 router, 0 DRC
     - 3.04
     - not read
   * - R26
     - 8675e26, 3.0 with the template request reset
     - GDS, full sign-off from a clean checkout, every own check
     - 0.12
     - 0
     - 0.12
     - 4,065
     - 0 router, 0 DRC
     - 3.04
     - 149,946
   * - R27
     - 3133ccf, tap straps 5 um apart (layout L6)
     - GDS, full sign-off from a clean checkout, every own check
     - 0.20
     - 0
     - 0.13
     - 4,065
     - 0 router, 0 DRC
     - 3.04
     - 149,919

- P1 and P2 compare unit guides for the north and south bands (:doc:`p2_edge_regions`).
- P3 is the first placement of the full RTL at 16 lanes, whose die missed 7 mm2 (:doc:`p3_first_rtl`).
- P4 is the first run at 12 lanes, with guides that fenced out the repair's buffers (:doc:`p4_twelve_lanes`).
- P5 is the flow as it stands, with the guides released before the repair (:doc:`p5_guides_released`).
- P6 and P7 are congestion trials that the flow did not keep (:doc:`p6_band_guides`, :doc:`p7_channel_blockage`).
- P8 is the flow of P5 on the RTL with the shortened paths (:doc:`p8_shortened_paths`).
- P9 is P8 with the supply connections of tree and repair buffers, which the constraint check found missing (:doc:`p9_supply_connect`).
- P10 to P16 take the nets across the SRAM strips from 1,700 to about 500 and the overflow from 62,012 to 2,518 tracks (:doc:`p10_p16_strip_crossings`).
- R1 to R5 are the routed layouts and their full sign-off runs (:doc:`r1_first_signoff`, :doc:`r2_second_signoff`, :doc:`r3_third_signoff`, :doc:`r4_fourth_signoff`, :doc:`r5_fifth_signoff`).
- R6 and R7 are trials on the RTL of f41e2f2 that time the reset bypass from placement on, drop the diodes placed ahead of routing and read routed timing at the sign-off's capacitance (:doc:`r6_r7_bypass_area_correlation`).
- R8 to R14 are trials on the RTL of 91c0b58 and c911bef that close setup and hold with the ECO's removal of hold cells from late paths, estimates at the sign-off's capacitance and guides for the tracking loop and the template capture registers (:doc:`r8_r14_new_rtl_closure`). R8e, R9, R10 and R11 were judged by the flow's own reading only and have no row.
- R15 is the full sign-off of the layout of release 1.0 from a clean checkout, and R16 that of the release commit, with SIGNOFF PASS in the full and the release run (:doc:`r15_release`). WNS is func mode unless marked. From R1 on, slack and hold are the sign-off's, on extracted parasitics at the slow and fast corners, and area is the sign-off's cell area without fill.

- E1 to E5 are trials of the functional ECO of release 1.2 on the final layout of R17 (:doc:`e1_e5_eco1_trials`), and R18 the clean-checkout build and sign-off of both releases at the release commit of 1.2 (:doc:`r18_release`); its row gives 1.2, and its 1.1 is R17's layout (final DEF sha256 92d2be5acc7e). Their cells are R17's with 184 added and 16 removed (E2 on), none moved (E1: 196 added); the cell count has no fill.

- G3 and G4 place the second south VDD strap in the grid stage and after the ECO (:doc:`g3_g4_south_vdd_strap`). R17a is a clean-checkout run of the flow of G4 before the bench and mutant changes of release 1.1, and R17 that of the release commit (:doc:`r17_release`). All four keep R15's placement, and G4, R17a and R17 its components and nets (final DEF sha256 92d2be5acc7e in all three).

- R19 is the clean-checkout build and sign-off of release 2.0 at its release commit (:doc:`r19_release`); its final DEF is W10's (sha256 98a5eca22113).
- M1 to M5 are the first trials of release 2.1's metal-only ECO, which routed the changed nets whole (:doc:`m1_m5_release21_trials`). M6 routes only the new branches and M7 is its full sign-off, cut short (:doc:`m6_m7_release21_branches`). R20 is the clean-checkout build and sign-off of releases 2.0 and 2.1 at commit 3cae38f (:doc:`r20_release`); its 2.1 layout is M6's (final DEF sha256 d898bbb208ac), and its row gives 2.1.
- Q0 to Q4 are the first base layout of release 3.0 and the routed trials of its power measures (:doc:`q0_q4_power_trials`); Q1 to Q3 ran the sign-off's power check alone and have no row. R21 and R22 are the clean-checkout builds and trial sign-offs of 3.0's base (:doc:`r21_base30`); R21 recorded 3.0's figures and R22, with the outline check that holds 1.2's frame, passed every check. Their final DEF is Q0's (sha256 8177e9570560).
- T1 to T4 are the layouts of the template reset repair, T2 on with the balance of the routed clock tree (:doc:`t1_t4_template_clock`). R25 is the clean-checkout build and sign-off of their last state.
- L1 to L5 are the layouts of the template request reset, L2 on with the technology LEF's via resistance in the flow's extraction (:doc:`l1_l5_template_request`). L2 and L3 were stopped in their ECO rounds and have no row; their readings are in the record. WNS and hold of L1 and L4 are the sign-off's slack check, of L5 its full run. R26 is the clean-checkout build and sign-off of L5's state. X1, a fourth clock round run by hand on R26's routed database and stopped, has no row.
- L6 is the layout with the tap straps 5 um apart, built in the working tree, in R27 and in CI with one final DEF (sha256 eed7fef49575), and R27 its clean-checkout build and sign-off (:doc:`l6_tap_straps`). The same record holds the rule's check on R26's GDS.
- C1 to C3 are the layouts of the repaired RTL of 3.0, with the clock trunks' length bounds from C2 (:doc:`c1_c2_clock_trunks`). K0 to K5 are runs of the clock check against changed pending rows on C2's layout and have no row (:doc:`k1_k2_clock_check_rows`). R23 and R24 are the clean-checkout builds and sign-offs of 3.0 with the repairs, R24 after the fixes of the power breakdown (:doc:`r23_repairs30`); their final DEF is C3's (sha256 deeeaa9f376e).
- W1 to W10 are trials of the base layout of release 2.0, and C1 to C7 probes of the clock tree on 1.1's databases (:doc:`w1_w10_release2_trials`). Rows are given for the trials whose sign-off decided something; slack and hold are the sign-off's but where marked, and cells are the placed count with spares, without fill.

``doc/layout.png`` is generated by ``make picture`` from the final DEF of L6 (sha256 eed7fef49575, built by R27), with the spare islands framed.

CI
--

``make ci`` runs its steps in order and stops at the first failure. On a fresh clone of commit 326a510 (3.0's base, with the power measures' proofs and the outline check that holds 1.2's frame) with an empty HOME, ``bash .ci/run`` exited 0 after 17 min 37 s, beside the sign-off runs R21 and R22; the equivalence of the routed netlist, the proved mutants and the power measures took 3 min 32 s of it. On 8ae824c, which adds R21's and R22's records, the picture, supply results and ``runs/signoff.csv``, it exited 0 after 16 min 54 s.
On fd3ce0b (3.0 with the repairs) it failed after 33 min 32 s, beside R23, at ``make check-constraints``, which listed the first stage of the new ``reg_rst_n`` synchronizer as an unconstrained endpoint (``runs/r23_repairs30.rst``). On a17f488, with the check that allows it under the reset's bound, it exited 0 after 31 min 7 s, beside R23. On 0ca4672, with the power breakdown's fixes, it exited 0 after 39 min 46 s, beside R24. On d12a219 (the template repair and the clock balance of T3) it exited 0 after 32 min 4 s, beside T3's sign-off, and on 92574d2 after 36 min 34 s, beside R25. A run on 5fc6e4a stopped at ``7_clock2`` when the disk filled and is not counted; on bfd384a, which adds records, documents and one comment of the bench, it exited 0 after 25 min 31 s. On 1e8d831 (the flow of L5) it exited 0 after 53 min 27 s, beside the full sign-off of L5 and a first R26 that the machine's restart cut off, and built L5's final DEF; on 8675e26 after 45 min 17 s, beside R26; on 716efaa, which adds R26's records and documents, after 38 min 48 s, with the same final DEF. On 3133ccf (layout L6, with the GDS and ``make wide-space`` after the outline and spare checks) it exited 0 after 43 min 6 s, beside R27, and built L6's final DEF (sha256 eed7fef49575); the GDS and the check took 25 s of it. On fd4c1eb, which adds R27's records and documents, L6's recorded figures and a pending row's text, it exited 0 after 34 min 46 s, with the same final DEF.
 On a fresh clone of commit
3cae38f (release 2.1) with an empty HOME, ``bash .ci/run`` exited 0 after 21 min 55 s, beside the
release run R20; the steps of 2.1 (the ECO through the splice, its route check, spare report,
equivalence, the patched copy's bench, model tests and unit bench) took 4 min 2 s. On 1518efd, which adds R20's records, docs and picture, it exited 0
after 18 min 35 s. On a fresh
clone of commit 7b965e3 (release 2.0) with an empty HOME, ``bash .ci/run`` exited 0 after 17 min 59 s, beside the
release run R19. On 26a6912, which adds only records, docs and the picture, it exited 0 after
13 min 51 s. On a fresh clone of commit
02dcae4 (release 1.2) with an empty HOME, ``bash .ci/run`` exited 0 after 22 min 33 s, beside the
release run R18; the steps of 1.2 (the patched copy's sign-off of lock, design, bench, coverage and
mutants, the ECO with its route check and equivalence, the patched model's tests and the
register-file unit bench) took 7 min 58 s of it. On 324ff9c, which adds only records and docs, it
exited 0 after 16 min 31 s. On a fresh clone of commit
5eb02d2 (release 1.1) with an empty HOME, ``bash .ci/run`` exited 0 after 15 min 44 s, beside the
release run R17 and a views run. On a fresh clone of commit
9f45f50 (release 1.0 with its records and notes) ``bash .ci/run`` exited 0 with an empty HOME in 10 min 4 s. On a fresh clone of commit
b3e3cb0 with an empty HOME, ``bash .ci/run`` exited 0 after 13 min 47 s, beside the release run R16.
A run on 531b3fe before it failed at ``check-constraints`` on the 93 clock gate SCE pins that only
``test_mode`` reaches, which the flow's constraints leave untimed since 194852e; 0d8a7cb allows
exactly those in the flow's mode. A second run on 0d8a7cb stopped at the early sign-off when the disk
filled, and is not counted.

Earlier: the last run of ``bash .ci/run``,
on a fresh clone of commit bf2a28e with an empty HOME, exited 0 after 15 min 7 s beside the R5
sign-off, and one on 687d15f, alone on the machine, in 11 min 50 s. The table is an earlier run on commit 86b920a, 16 min 53 s beside the R3 sign-off:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - sign-off of lock, design, bench, coverage and mutants
     - 7 min 26 s
   * - layout through the ECO, synthesis included
     - 5 min 58 s
   * - clock and route checks, equivalence of the routed netlist
     - 19 s
   * - scan-shift and four-state simulations
     - 11 s
   * - flow tests, constraint checks, early sign-off, model and script tests
     - 2 min 54 s

Earlier runs, before the routing stages:

``make ci`` runs its steps in order and stops at the first failure. The table is one run of
``bash .ci/run`` on a fresh clone of commit 99dfcb8 with an empty HOME, which exited 0 after about
10 minutes. The clone had no locked limits beside it, so its lock check read N/A; CI has them.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - sign-off of lock, design, bench and mutants
     - 6 min 57 s
     - SIGNOFF PARTIAL: design, bench (15 items) and mutants (26 of 30, 18 of 20) pass
   * - ``make place``, synthesis included
     - 1 min 1 s
     - passes, floorplan check passes
   * - ``make test-flow``
     - 36 s
     - 4 passed
   * - ``make check-constraints``, three modes
     - 2 s
     - passes
   * - ``make signoff-early``
     - 1 min 20 s
     - SIGNOFF PARTIAL: sdc, constrained and exceptions pass
   * - model tests
     - 2 s
     - 118 passed

A second fresh-clone run on commit 2126b31, which adds ``make equiv`` after placement (13 s, the
placed netlist proved equal to the RTL with scan held off), also exited 0, in 10 min 8 s.

An earlier timing on commit 8f943d8 stopped at the mutant check (70% and 65%), which
:doc:`s1_mutants` follows up. The first early sign-off run failed its sdc check on ``scan_en``,
because it inherited the flow's constraint mode from the Makefile; the sign-off now runs without it.

Before the RTL elaborated, the flow was brought up on a generated stand-in netlist kept outside
the repository. What that decided about high-fanout nets is in :doc:`p0_buffer_trees`; its
figures say nothing of the design.
