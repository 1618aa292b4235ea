R18: release 1.2, the lock-loss counter as a functional ECO, from a clean checkout
==================================================================================

R18 is ``make signoff SUPPLY_RUN=R18`` in a fresh clone of commit 02dcae4 with an empty build folder
and an empty HOME, followed by ``signoff run signoff/ppmrx_eco1.toml --release`` in the same clone.
``make signoff`` rebuilt release 1.1 from synthesis to GDS, ran the ECO of 1.2 on its final layout,
signed off both configurations (sign-off 1.6d) and ran every check of our own on both layouts. It
took 83 min at eight threads, beside a CI run for its first 23 minutes; the ``--release`` run took
26 min, beside the last of our own checks.

The ECO's files that this record names (``eco/``, ``flow/eco1.tcl``, ``signoff/ppmrx_eco1.toml`` and its scripts and targets) are those of commit 02dcae4, release 1.2. They left the tree with release 2.0, whose RTL holds the counter.

The flow gave 1.1's final DEF of R17 (sha256 92d2be5acc7e), and the ECO gave the final DEF of trial
E5 (sha256 43474bbec0f5), so R18's layout of 1.2 is E5's. The sign-off of 1.1 read setup +0.0875 and
hold +0.0467 ns, as R17, and its record check passed against R17's figures.

Sign-off
--------

.. code-block:: text

   ppmrx (1.1), signoff/ppmrx.toml:
   PASS  lock, design, size, bench, placement, structure, antenna, grid, coverage, crossings, equiv,
         macros, parasitics, electrical, corners, slack, gatesim, mutants, power, exceptions, clocks,
         constrained, sdc, ir, routing, rtl, lvs, drc, goals, record
   SIGNOFF PASS ppmrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

   ppmrx_eco1 (1.2), signoff/ppmrx_eco1.toml:
   PASS  lock, design, size, placement, bench, structure, antenna, grid, crossings, macros,
         parasitics, electrical, equiv, corners, slack, coverage, mutants, gatesim, frozen,
         exceptions, clocks, constrained, sdc, power, ir, routing, rtl, lvs, drc, goals, record
   PASS  frozen       7 of 7 items passed, 670 s
           note: placement: frozen.except allows 16 changes
           note: clock_tree: frozen.except allows 38 changes
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ppmrx_eco1: 31 passed; not applicable: rebuilt, levels, faults

ECO
---

The router's netlist update took the patch's synthesized cone into 1.1's final layout: 33 registers
and 137 cells in all come, 16 cells go, and 206 nets change their pins, as its report lines in
``tools/README.rst`` (Functional ECO) give them. The ECO's own steps added the rest
(``build/eco1/reports/eco1_cells.txt``, ``eco1_clocks.txt``, ``eco1_chains.txt``).

.. list-table:: Cells and nets (sign-off figures, with the goals of ``signoff/ppmrx_eco1.toml``)
   :header-rows: 1

   * - Figure
     - R18
     - Goal
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_removed``
     - 16: the 16 OR gates of ``u_regport.u_core``'s held read data, bits 15:0
     - at most 16
   * - ``cells_added``
     - 184: the cone's 137 (102 new gates, 2 gates that replace two of the OR gates whose master
       the update changed in place, 33 scan flops), 5 clock leaf buffers, 42 buffers of the repair
       (36 for fanout, 6 for slew)
     - at most 210
   * - ``cells_resized``
     - 0
     -
   * - ``nets_rerouted``
     - 365
     - at most 716

Bounds
~~~~~~

The bounds come from the cone that the update reports and from what the ECO itself must add:

- ``cells_removed``: the 16 gates that the update removes. The ECO removes nothing else.
- ``cells_added``: the cone's 137 cells, one leaf buffer for each group of eight new flops or fewer
  (5 for the 33 flops in their groups), and at most two repair buffers for each new flop, whose
  reset and scan-enable nets join trees already at their fanout of eight (66): 208. The
  configuration holds 210, from a first count that took the two replacing gates apart from the
  cone, in which the update already counts them.
- ``nets_rerouted``: the 206 nets whose pins the update changes, and the nets of the ECO's own cells,
  two for each buffer and five for each replaced gate (2 x 71 + 10 = 152), twice over for the
  neighbours that the router rips up: 716.

Against R17
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - R17 (1.1)
     - R18 (1.2)
   * - setup slack, func: slow / typical / fast (ns)
     - 0.088 / 1.435 / 1.804
     - 0.088 / 1.435 / 1.803
   * - setup slack, shift: slow / typical / fast (ns)
     - 2.044 / 3.844 / 4.774
     - 2.044 / 3.844 / 4.773
   * - hold slack, both modes: slow / typical / fast (ns)
     - 0.192 / 0.107 / 0.047
     - 0.193 / 0.107 / 0.047
   * - TNS, every mode and corner
     - 0
     - 0
   * - power (typical corner, workload window 174,666 to 188,318 ns)
     - 375.6 mW
     - 376.0 mW
   * - static IR drop at 1.25 times the peak, VDD / VSS
     - 1.101% / 1.014%
     - 1.102% / 1.014%
   * - current density at 1.25 times, worst VDD Metal1 rail row / VSS Metal1 / tab joint on the rail
     - 86.1% / 65.7% / 57.6%
     - 86.2% / 65.8% / 57.7%
   * - tab joints, VDD / VSS, none over
     - 112,963 / 116,973
     - 113,179 / 117,202
   * - clock latency (slow), skew, slew at the sign-off
     - 2.193 ns, 0.360 ns, 66 ps
     - 2.194 ns, 0.369 ns, 134 ps
   * - scan chains (flops)
     - 0, 5, 10: 1,809; 1 to 4, 6 to 9, 11 to 14: 1,810; 15: 85
     - 0: 1,810; 1: 1,842; 5, 10: 1,809; the rest as R17
   * - cells routed without fill, cell area
     - 140,755, 2.885 mm2
     - 140,923, 2.888 mm2
   * - router violations, DRC (main rules), LVS
     - 0, clean, clean
     - 0, clean, clean
   * - coverage, mutants
     - 99.50% / 98.87%; 26 of 30, 18 of 20
     - 99.50% / 98.89%; 26 of 30, 18 of 20
   * - search time
     - 16,742 cycles
     - 16,742 cycles

The sign-off's clock slew rose from 66 to 134 ps. The worst is at the new leaves, each of which
stands 20 um from its parent's driver and drives its flops over a wire of up to 280 um, so that the
parents' other leaves keep their timing (``runs/e1_e5_eco1_trials.rst``, E2 and E3). The clocks
check passed.

The sign-off's rtl check notes that 10 of its 86,705 compare points (``u_slot.carry_count[4]`` and
nine more) rest on 20,000 random cycles rather than a proof; ``make eco1-equiv`` proves the whole
final netlist of 1.2 equal to its RTL with scan held off. The mutant check lists six survivors, 1.1's
six (1.1's mutant 10 is numbered 11 here), and both mutants in the new logic (the clearing write's
enable, the pulse flop stuck at 0) are caught by ``+test=unlock``.

Our own checks
--------------

``make signoff`` exited 0. Every check of our own passed on both layouts, the clock check of 1.2
with its one listed miss:

.. code-block:: text

   1.1 (build/ppmrx)
   check_clocks: PASS                        (the tree stage's reports)
   check_route: PASS
   PASS current density
   rst_n      slow        2.129        0       none u_search.best_data[6]$_DFFE_PN0P_/RESET_B
   fb_rst_n   slow        2.043        0       none u_fbus.fb_out_valid$_DFF_PN0_/RESET_B
   reg_rst_n  slow        2.372        0       none u_regport.u_host.reg_rdata[23]$_DFFE_PN0P_/RESET_B
   equiv: eqcheck exit 0, PASS
   scan-sim: PASS, 16 chains of 85 to 1810 flops shift exactly their length (build/ppmrx/final/ppmrx.v, sha256 6b9c2a46)
   xprop-sim: PASS, 2258 clk edges and 302 reg_clk edges, no unknown control output (RTL sha256 ec592596)

   1.2 (build/eco1)
   pending  clk slow: skew 0.290 ns over 27180 registers (at most 0.2)
   check_clocks: PASS, 1 limits missed that signoff/pending lists
   check_route: PASS
   PASS current density
   supply-report: VDD drop 10.58 mV at the peak, 1.102% at 1.25 times (at most 2%)
   supply-report: VSS drop 9.73 mV at the peak, 1.014% at 1.25 times (at most 2%)
   supply-report: PASS
   rst_n      slow        2.128        0       none u_search.best_data[6]$_DFFE_PN0P_/RESET_B
   fb_rst_n   slow        2.043        0       none u_fbus.fb_out_valid$_DFF_PN0_/RESET_B
   reg_rst_n  slow        2.372        0       none u_regport.u_host.reg_rdata[23]$_DFFE_PN0P_/RESET_B
   equiv: eqcheck exit 0, PASS
   scan-sim: PASS, 16 chains of 85 to 1842 flops shift exactly their length (build/eco1/final/ppmrx.v, sha256 d465794f)
   xprop-sim: PASS, 2258 clk edges and 302 reg_clk edges, no unknown control output (RTL sha256 42f662a7)

The bypass report's typical and fast corners are positive too (1.2: +3.844 ns and +4.774 ns at
worst). ``doc/supply_results.rst`` and ``doc/ir_map.png`` are written from 1.2's sign-off folder of
R18 and copied from the clone; ``make supply-report`` was not run on 1.1 in R18.

``make views`` and ``make views-check`` were run after trial E5, whose final DEF is R18's, outside
``make signoff``: the views of 1.2 read back within 20 ps of flat timing at every corner and mode
(``views-check: PASS``).

Release bars
------------

``signoff run signoff/ppmrx_eco1.toml --release --out build/signoff_release`` in the same clone:

.. code-block:: text

   SIGNOFF PASS ppmrx_eco1: 31 passed; not applicable: rebuilt, levels, faults

Not run in R18: the kit's extra DRC rules and density rules (``[decks]``), dynamic IR drop, the
current density of signal wires, ``make mutant-equiv`` on 1.2's RTL, and a ``--release`` run of 1.1,
which R17 made on the same layout.
