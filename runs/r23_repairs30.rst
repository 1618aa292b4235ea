R23 and R24: sign-off of 3.0 with the repairs
=============================================

R23 is ``make signoff`` in a fresh clone of commit fd3ce0b with an empty HOME and an empty build folder.
It built the layout of the repaired RTL from synthesis to GDS (final DEF sha256 deeeaa9f376e, the same as layout C3 of ``runs/c1_c2_clock_trunks.rst``), ran the whole sign-off, then every check of our own, the supply report and the power breakdown.

.. code-block:: text

    PASS  bench        16 of 16 items passed, 556 s
    PASS  coverage     3 of 3 items passed, 674 s
    PASS  crossings    8 of 8 items passed, 414 s
    PASS  slack        39 of 39 items passed, 574 s
    PASS  mutants      2 of 2 items passed, 1508 s
    PASS  rtl          7 of 7 items passed, 1643 s
    PASS  drc          3 of 3 items passed, 2025 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ppmrx: 31 passed; not applicable: rebuilt, levels, faults

``record`` compared R23's figures with those that C3 wrote to ``runs/signoff.csv`` with ``--record`` (commit 4a56fba); the bench's figures there are part one's, within 2% of R23's (``search_cycles`` 16,742 against 16,780).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R23 (3.0 with the repairs)
     - R21 (3.0 base)
   * - Setup, func, slow / typical / fast (ns)
     - +0.092 / +1.130 / +1.707
     - +0.336 / +1.640 / +2.219
   * - Setup, shift (ns)
     - +0.854 / +3.066 / +4.286
     - +2.572 / +4.186 / +5.073
   * - Hold, slow / typical / fast (ns)
     - +0.332 / +0.215 / +0.084
     - +0.360 / +0.209 / +0.114
   * - Cells placed, synthesized
     - 148,175; 114,109
     - 144,398; 113,072
   * - Cell area (mm2)
     - 3.018
     - 2.923
   * - Wire length (m)
     - 10.49
     - 9.99
   * - Power at the workload's peak, typical (mW)
     - 380.86 (SRAMs 120.88, clock 57.97)
     - 379.50
   * - Static IR drop at the peak, VDD / VSS
     - 1.016% / 0.815%
     - 0.904% / 0.810%
   * - Clock latency, sign-off's skew, clock slew
     - 2.182 ns, 0.373 ns, 58 ps
     - 2.432 ns, 0.300 ns, 59 ps
   * - Own clock check, final extraction, slow
     - spread 0.389 ns; lane SRAMs 0.326 to 0.567 ns ahead
     - spread 0.288 ns; lane SRAMs 0.474 to 0.558 ns ahead
   * - Coverage, lines / branches
     - 99.41% / 98.77%
     - 99.50% / 98.90%
   * - Mutants, all / control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

The worst setup path at the slow corner is the frame bus's input ``fb_in_data[2]`` into its west register ``u_fbus.west_data[2]``, within the 3.6 ns input budget. On C2 it was the read path from the port's address register through the register file's result multiplexer (``u_regport.u_core.access_addr[4]`` to ``u_regs.read_result_q[14]``, +0.011 ns), with the capture clock 0.24 ns early. The worst shift setup is the reset bypass of ``reg_rst_n`` to the port's ``clk`` side, whose flops it now resets (``make bypass-report``: +0.854 ns).

Own checks
----------

.. code-block:: text

    check_clocks: PASS
    pending  clk slow: skew 0.389 ns over 28281 registers (at most 0.2); signoff/pending lists it at 0.389 ns
    check_clocks: PASS, 1 limits missed that signoff/pending lists
    check_route: PASS
    outline-check: PASS, the die, the core rows and every pin, supply taps included, equal release 1.2's
    spare_report: PASS
    PASS current density
    equiv: eqcheck exit 0, PASS
    scan-sim: PASS, 16 chains of 93 to 1886 flops shift exactly their length
    xprop-sim: PASS, 2288 clk edges and 306 reg_clk edges, no unknown control output
    supply-report: PASS
    activity: FAIL, units in no group: u_port_clk_rst_sync

``make signoff`` therefore exited 1 in R23, at its last step: ``make activity``, which the power breakdown runs, puts every first-level unit into a group and fails on one it cannot place, and the new synchronizer had none. Commit 47081eb adds it to the reset synchronizers in ``scripts/activity.py`` and ``scripts/power_breakdown.py``. ``make power-breakdown`` in R23's clone with the fixed scripts then passed (``power-breakdown: PASS ... power_mw 380.863, units 380.859, classes 380.863, clock tree 5496 cells (57.974 mW)``), with the note that the clock network now has 94 clock gates, the one of the ``RES`` copy added. The script's count and its default label of the tables were brought up to date too.

The spare report found the 15 islands whole (156 flops, 750 gates, 172 buffers, 1,078 ties, none used) and the metal field 0x00.
``make current-density`` gave the worst VSS Metal1 rail at 77.8% and the worst VDD Metal1 rail at 65.1% of the 70% share at 1.25 times the solved current. The sign-off's current files still give 184.5 uA to the tab joint of the clock buffer ``tree__4178__0_1315`` at (2361.3, 45.0) um, 101% on the tab's width and 60% on the rail's, so the ``tool:`` row of ``signoff/pending`` stays with this figure.

Reset tree
----------

The port acknowledges an access only if ``regs_up``, on the register file's reset, was still high one edge after the access completed, so every flop of the file must see ``rst_n``'s assertion within one ``clk`` period of ``regs_up``.
A probe on C3's layout (the same DEF as R23's) timed the path from ``u_rst_sync.stage2`` to all 27,799 reset pins of the ``clk`` domain on the flow's extraction: at the slow corner the latest arrival is 5.430 ns and the earliest 4.020 ns (late and early paths), a spread of 1.41 ns, and at the fast corner 0.56 ns.
This was timed on the release, through the tree's buffers, and not on the assertion through the synchronizer's clear arc, which the timer does not follow.

Bench
-----

The new checks of the bench are seen failing on the RTL before the repairs (commit 0a6a31d, ``resets`` 193, ``registers`` 67 and ``unlock`` 3 ``CHECK FAIL`` lines in the team's simulator) and on four changed RTL copies in ``tests/checks``; ``tb/README.rst`` (Requests cut by ``rst_n``) and ``tests/checks/record.rst`` give the lines.
The bench files that the power work will be judged with changed with the repairs (``python3 scripts/bench_hashes.py`` at fd3ce0b):

.. code-block:: text

    testbench: 5 files, sha256 of the list 204315f08797f2404ffe9d8a6be8265cc627dba2c97015e3d2175d74af429ea3
    generator: 12 files, sha256 of the list b14dc0ae3e2171c3683dadb2ff1111993fd85306157463dd7492823901ff3d5a
    cases: 116 files, sha256 of the list 0093097b9f8ba13914e664a160dc5dfa750239a2ede075929618b36331adb6b9
    power keys: sha256 f14387b0cc49110cbc21cd3391c0f46f1a48451de4e6229b3143473cff4a4600

Against R21: ``tb/ppmrx_tb.sv`` and ``tb/README.rst`` changed, and in the generator only a comment of ``model/ppm_model/rules.py``; the cases and the power keys are the same.

CI
--

CI on fd3ce0b failed at ``make check-constraints``: ``check_setup`` listed ``u_port_clk_rst_sync.stage1/D``, the first stage of the new synchronizer of ``reg_rst_n``, as an unconstrained endpoint, although the reset ports' ``set_max_delay`` times it (+5.2 ns). The check now allows such an endpoint when a met path-delay check covers it (commit a17f488), and fails on it again with the bound removed from the SDC.

R24
---

R24 is ``make signoff`` in a fresh clone of commit 0ca4672, which adds the fixes of the power breakdown and the constraint check, documents and records, with an empty HOME and build folder, beside CI on the same commit.
It built the same final DEF (sha256 deeeaa9f376e), gave ``SIGNOFF PASS ppmrx: 31 passed; not applicable: rebuilt, levels, faults`` with the same figures as R23, and every check of our own passed as in R23.
The supply report wrote the same ``doc/supply_results.rst``, and ``power-breakdown: PASS, this run: power_mw 380.863, units 380.859, classes 380.863, clock tree 5496 cells (57.974 mW)``. ``make signoff`` exited 0 after 88 min 29 s.

Not run
-------

The hand-off views, ``make views-check`` and ``make pins-check`` were not made for 3.0. The kit's extra DRC rules and density rules and dynamic IR drop were not run.
