Release 2.1 trials: the metal-only ECO
=====================================

These runs took the sticky lock-lost bit and metal revision 1 onto release 2.0's final layout (R19's
final DEF, sha256 98a5eca22113, rebuilt by ``make`` from the same commit with the same hash). Each
ECO run takes about a minute: 12 s of routing in the scratch session, 7 s of splice, 12 s of
extraction and checks.

M1: STATUS decode from the one full decode net
----------------------------------------------

The first mapping read ``STATUS[14]`` through the register part, with a MUX2 in the path into
``read_register_q[14]``. The register part's bit 14 sits at (1,858, 38) um and the island 400 to
600 um east, so the estimate was not run for it. The second mapping, a fifth read part in the island
beside the answer's OR, took the STATUS address from ``u_regs._0922_``, the only net of 2.0 that
equals the whole decode (found by random simulation of 2.0's netlist). On placement estimates
(``flow/metal_eco_paths.tcl``, slow corner):

.. code-block:: text

   path                     setup_ns    hold_ns  worst_setup_start
   status_read_D              -0.009      0.774  u_regport.u_core.access_addr[1]$_DFFE_PN0P_/Q
   register_part              -1.038      0.722  u_regport.u_core.access_addr[1]$_DFFE_PN0P_/Q

   u_regs._4198_/Y (sg13g2_nand2_1)   cap 0.167 pF   slew 1.545 ns   delay 1.637 ns

2.0 on the same estimate reads -0.136 ns for the register part, so the 780 um branch on the nand2_1
cost 0.9 ns of the register part's setup. The decode was moved into the island, from two partial
decodes that end beside it (``net21826``, address bits 11:4 zero, and ``net21010``, bits 3:0 eight,
whose AND equals the decode in every one of 1,536 random vectors). The register part then read
-0.136 ns on the estimate, as 2.0, and the new read register +1.944 ns.

M2: keeping the old wires of the joined nets
--------------------------------------------

Six of the nets that the change joins had Metal4 segments and two Metal5 segments in 2.0, so routing
them again on Metal2 and Metal3 changes four more masks. Two scratch sessions tried to keep them:

- with the old wires of ``net15556``, ``_6002_``, ``_6023_``, ``_2362_``, ``net21826`` and
  ``net21010`` left as regular wires, the router ripped them up and routed the nets whole on Metal2
  and Metal3 again (``net15556``: 946 um of Metal2, 1,099 um of Metal3, no Metal4);
- with those wires made special shapes of their own nets, the router stopped: no access point on 19
  pins of those nets, shut in by the fixed shapes.

The ECO therefore routes every changed net whole, and 2.1 changes Metal1 to Metal5 and Via1 to Via4
(doc/plan.rst, Sticky lock-lost bit). A route of the new branches alone is not made.

M3: first sign-off of 2.1
-------------------------

The first full sign-off of 2.1 (``signoff/ppmrx_2v1.toml``, before the bench patch) passed frozen
(9 items, base layers and the top metals held), slack (39 items), DRC, LVS, equiv, rtl, IR and the
rest, and failed:

.. code-block:: text

   FAIL  bench        14 of 16 items passed
           fail run/test=registers: ... register 0x00e expected 00002000, got 00002001
   FAIL  goals        6 of 7 items passed
           fail cells_removed: 1 (at most 0)

The bench failure was the 2.0 bench on the patched RTL. The removed cell was
``u_metal_revision[0].u_bit.u_low``: its place was unchanged, but with its output on no net it left
the netlist that the frozen check compares. The ECO now puts the tie-low output on the one-pin net
that the tie-high leaves, so both cells stay connected and no net is removed.

M4: frozen and goals after the tie swap
---------------------------------------

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 169 s
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 26

27 nets change; the one-pin net of the tie-low has no wire before or after, so 26 count as
rerouted. The goal is the plan's 27.

M5: sign-off with the bench patch, recorded
-------------------------------------------

The full sign-off of 2.1 with the bench patch and ``--record`` (layout of commit c6ea62d) wrote
the rows of ``ppmrx_2v1`` in ``runs/signoff.csv`` and printed:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       9 of 9 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        39 of 39 items passed
   SIGNOFF PASS ppmrx_2v1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (R19)
     - 2.1 (M5)
   * - setup func slow / typ / fast (ns)
     - +0.198 / +1.602 / +2.133
     - +0.191 / +1.602 / +2.133
   * - setup shift slow / typ / fast
     - +0.837 / +3.131 / +4.375
     - same
   * - hold slow / typ / fast, both modes
     - +0.344 / +0.213 / +0.120
     - same
   * - placed cells
     - 144,574
     - 144,574 (0 added, removed, moved, resized)
   * - nets rerouted
     -
     - 26 (27 changed)
   * - wire length Metal2 / 3 / 4 / 5 (mm)
     - 1,954.5 / 3,425.4 / 1,727.9 / 3,034.9
     - 1,956.6 / 3,427.6 / 1,726.9 / 3,033.4
   * - power (mW), IR drop at peak
     - 376.55, 0.890%
     - 376.55, 0.890%
   * - clock latency, skew (ns)
     - 2.238, 0.315
     - 2.238, 0.315
   * - lines, branches, mutants, control mutants (%)
     - 99.50, 98.89, 86.7, 85
     - 99.50, 98.90, 86.7, 90

The worst setup path at the slow corner is 2.0's (``u_corr.locked`` to ``u_metric.queue_coef[4]``), 6 ps
later: the extraction gives its net ``net15181`` (driver ``rebuffer15197``) 269.39 fF in place of
266.11 fF. That net did not change, so the 3.3 fF come from rerouted wires beside it.
Mutants of this draw that survived: 12, 21 and 30 (lane, an SRAM clock pin and fold logic, none in
the new logic); they have no test yet.

Not run: ``--release`` and a clean checkout (R20), views of 2.1, the supply report of 2.1.

Flow figures of the ECO (``make metal-eco``, flow extraction): setup +0.266 ns slow, hold
+0.137 ns fast, 0 router violations, 0 antenna nets, the same slack as 2.0's last routed stage (8_eco2).
