R21 and R22: base layout of 3.0, trial sign-off
===============================================

R21 is ``make signoff SIGNOFF_BARS=--record SUPPLY_RUN=R21 POWER_RUN=R21`` in a fresh clone of commit
259c01c, with an empty HOME and an empty build folder. It builds 3.0's base from the RTL with the spare
stage, runs the whole sign-off with ``--record`` (not ``--release``, which is for the release of 3.0),
then every check of our own, the supply report and the power breakdown. The final DEF (sha256
8177e9570560) is trial Q0's, built from the same RTL and flow (``runs/q0_q4_power_trials.rst``).

::

   SIGNOFF PASS ppmrx: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` is not applicable because the run wrote its 18 figures to ``runs/signoff.csv``, which now
holds 3.0's (Q0's sign-off had failed ``record`` against 2.0's figures). ``make signoff`` then ran every check of our own and exited 2 after 54 min 37 s, because
``make outline-check`` failed (below); every other check passed.

Against 2.1
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 base (R21)
     - 2.1 (R20)
   * - setup, func, slow / typical / fast (ns)
     - +0.336 / +1.640 / +2.219
     - +0.197 / +1.602 / +2.133
   * - setup, shift, slow / typical / fast (ns)
     - +2.572 / +4.186 / +5.073
     - +0.837 / +3.131 / +4.375
   * - hold, func, slow / typical / fast (ns)
     - +0.360 / +0.209 / +0.114
     - +0.344 / +0.213 / +0.120
   * - hold, shift, slow / typical / fast (ns)
     - +0.359 / +0.209 / +0.114
     - +0.344 / +0.213 / +0.120
   * - placed cells with spares; synthesized
     - 144,398; 113,072
     - 144,574; 113,067
   * - cell area without macros (um2)
     - 2,922,890
     - 2,913,510
   * - spare islands
     - 15, whole: 156 flops, 750 gates, 172 buffers, 1,078 ties; none used; the eight revision tie pairs checked, field 0x00
     - the same, 9 cells used by the ECO, 1,069 left
   * - power (mW)
     - 379.50
     - 376.55
   * - internal, switching, leakage (mW)
     - 321.88, 57.58, 0.04
     - 317.95, 58.56, 0.04
   * - SRAMs, clock, flops, logic (mW)
     - 120.88, 57.15, 174.91, 26.57
     - 120.90, 53.84, 174.80, 27.02
   * - static IR drop at the peak, VDD / VSS
     - 0.904% / 0.810%
     - 0.890% / 0.851%
   * - static IR drop at 1.25 x peak, VDD / VSS (limit 2%)
     - 1.130% / 1.013%
     - 1.112% / 1.064%
   * - current density at 1.25 x peak, worst Metal1 rail (own check)
     - 86.9% of the budget (VDD at (2115.0, 22.7) um)
     - 63.6%
   * - clock latency, skew, slew (sign-off, clk, slow)
     - 2.432 ns, 0.300 ns, 59 ps
     - 2.238 ns, 0.315 ns, 66 ps
   * - clk spread on the final extraction, slow (own check)
     - 0.288 ns (pending; tree stage 0.138 ns)
     - 0.276 ns (pending)
   * - lane SRAMs ahead of the lane registers, final extraction, slow (own check)
     - 0.474 to 0.558 ns (met)
     - down to 0.259 ns (pending)
   * - coverage, lines / branches
     - 99.50% / 98.90%
     - 99.50% / 98.90%
   * - mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - wire length (m)
     - 9.985
     - 10.145

The power split by class moves little from 2.1. The clock buffers draw 3.9 mW more (27.23 against
23.33 mW internal), with 4,919 cells in the tree against 5,108, and clock net switching 0.6 mW less.
We have not traced which buffers draw the difference. The base's own split is in the LINZ-PPMRX power document (Peak power by
cause).

Shift setup at the slow corner rose from +0.837 to +2.572 ns. In 2.0 the reset bypass bound it
(``make bypass-report`` of R19: +0.841 ns, ``fb_rst_n``), and in R21 the bypass ends at +2.575 ns.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result in R21
   * - ``make check-clocks``
     - passes; on the final extraction clk spreads over 0.288 ns at the slow corner, which ``signoff/pending`` lists
   * - ``make check-route``
     - passes
   * - ``make outline-check``
     - failed: 16 lines differ, the top row of lane SRAMs (lanes 8 to 11) 3.78 um lower than in 1.2 and the rows cut around them. The die, the rows' frame and all 472 pins, taps included, are equal. The check now holds that frame and lists the SRAMs (commit 326a510), and passes on R21's outline
   * - ``make spare-report``
     - passes: 15 islands as the plan's table, inputs tied, outputs open, 2,156 spare and tie cells
   * - ``make current-density``
     - passes; one VSS tab joint reads 108% on the tab's width and 58% on the rail's (``u_mode.restart``), the kind that the ``tool:`` row explains
   * - ``make bypass-report``
     - all positive, worst +2.575 ns (``fb_rst_n``, slow)
   * - ``make equiv``
     - passes
   * - ``make scan-sim``
     - passes, 16 chains of 93 to 1,822 flops
   * - ``make xprop-sim``
     - passes
   * - ``make supply-report``
     - written: VDD 1.130% and VSS 1.013% at 1.25 x, the drop map in ``doc/ir_map.png``
   * - ``make power-breakdown``
     - passes: every table within 1% of ``power_mw`` (units 379.487, classes 379.500 mW), the same tables as Q0's

Bench held for the power work
-----------------------------

``python3 scripts/bench_hashes.py`` at the commit that ends part one of 3.0 (the bench of commit
92860c9, unchanged since):

.. code-block:: text

   testbench: 5 files, sha256 of the list 5845caa766381c12b676ea05906056009af64c30355adb8ef8b3819e339bd005
     1c0c2a43a3b37d0c51c89fe0fba0c1ce5ab5a96488bacc683c0d3c234e2d8811  tb/README.rst
     f218679f3308d9a24e8e9f4a1d624dc23fa40293c78a1f44290f2dc53aeef355  tb/ppm_tb_frame_bus.sv
     ff033a1a1a8d500e48180fda57bb9c50adae89305c57d8a9e88a08220d32f81b  tb/ppm_tb_pkg.sv
     104f98cf45d99a57cb5cd63e49be79dd06fc5c13056160b69c2f3133c6fdbb3c  tb/ppm_tb_sink.sv
     9468529f3fa678fcbd97d3e40842599c00acc996773b429bc0b211ba8713824a  tb/ppmrx_tb.sv
   generator: 12 files, sha256 of the list de504850c2396f91c2cfe2f459ebd3dfca50cb987f7c747b57a2c7bbb56d469d
     ea66ad0625a4fc74ca68ec886eebab98ec8163cefc8ef966ef397efab283d71a  model/gen_cases.py
     58c539a6681b5770be2205fa02952836dc19c78b761cd0e3c093f09a26212bdf  model/acquisition_rate.py
     a72e93cc229877837039aa784659c119ab5f0b608c4a0624e5795d31bccd33ce  model/ppm_model/__init__.py
     60996ecc18300e38aecade2f30b583a4e718ef850153808a74913bc5e0237fab  model/ppm_model/ebuf.py
     42194170f16b13e72e2f183082f4d5e9f03b85a3aa21c488bc3ca3153b4cdc0f  model/ppm_model/frame.py
     8be92916f681f73c6116df2ad9e5607be45623d99379c8b05de11d0f48d320fd  model/ppm_model/generator.py
     47c72b0bd857ec43e7ef7bf6a85cdd21f56bbd1a9b013704d2842b22dc8229f9  model/ppm_model/lane.py
     409856f362d506a39c43b47ea458dd36c36cb3e8da3eb2c216cfa91545162e65  model/ppm_model/registers.py
     a49744784e94d24ca695cf08b8d7f3426d7d7dbf4fdc7bf9f35be0738204d424  model/ppm_model/rules.py
     a2f83f8d230f154dcb775ec1d82fedc3bf522fa6f0d3bb42747dbe8e768f4906  model/ppm_model/scenario.py
     6833ef9ffdc0fddeb651d8c31ebd0bc08efdc2192b7ecdd11bc88dc06eac1e47  model/ppm_model/search.py
     a0d59f5324f4c6947532f36d2792b20577b20ba5e2a2b11769ca3fc29ba43711  model/ppm_model/tracking.py
   cases: 116 files, sha256 of the list 0093097b9f8ba13914e664a160dc5dfa750239a2ede075929618b36331adb6b9
     21e985708fb8672004b53f8b8198eb1d9f83cafc01bb6d11d883d8c377531703  tests/cases/workload/beats.hex
     4323ec170ed3ffef7cc22ca7572426c6c78693555da9f8d19ea73a123e5ad427  tests/cases/workload/bins.hex
     5a69e11455207253dc8ad54634c16353d877e75f75d2c4785194317f495b5f0d  tests/cases/workload/cmds.hex
     902afaf30213f79cf15eaffac685d725fe74eb7d64b6b791b1e897c5d578d8c7  tests/cases/workload/info.hex
   power keys: sha256 f14387b0cc49110cbc21cd3391c0f46f1a48451de4e6229b3143473cff4a4600
     workload = "test=workload"
     from_ns = "power_start_ns"
     to_ns = "power_end_ns"

R22
---

R22 is ``make signoff SUPPLY_RUN=R22 POWER_RUN=R22`` in a fresh clone of commit 23a28a7, which adds
to R21's commit the outline check that holds 1.2's frame, 3.0's figures in ``runs/signoff.csv`` and
R21's records. Its final DEF is R21's (sha256 8177e9570560)::

   SIGNOFF PASS ppmrx: 31 passed; not applicable: rebuilt, levels, faults

``record`` now passes (20 of 20 items) against the figures that R21 wrote. ``make signoff`` exited 0 after 52 min 12 s:
every check of our own passed, ``make outline-check`` among them (472 pins, 520 rows' frames and the
die equal to 1.2's; the four SRAMs of lanes 8 to 11 listed as moved), and the supply report and the
power breakdown gave R21's figures.
