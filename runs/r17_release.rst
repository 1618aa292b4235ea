R17: full sign-off of release 1.1 from a clean checkout
=======================================================

R17 is ``make signoff SUPPLY_RUN=R17`` in a fresh clone of commit 5eb02d2 with an empty build folder
and an empty HOME: synthesis to GDS, the whole sign-off (sign-off 1.6d), then our own checks. It
took 49 min at eight threads, beside a CI run and a views run. The flow gave the layout of trial
G4 and of the dry run R17a (final DEF sha256 92d2be5acc7e in all three), whose cells and signal
wires are those of R15 (release 1.0), with the second south VDD strap added after the ECO.

.. code-block:: text

   PASS  lock, design, size, placement, bench, structure, grid, antenna, coverage, crossings,
         equiv, parasitics, electrical, corners, macros, slack, gatesim, mutants, power,
         exceptions, clocks, constrained, sdc, ir, routing, rtl, lvs, drc, goals, record
   SIGNOFF PASS ppmrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: R17 figures (sign-off report)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func: slow / typical / fast (ns)
     - 0.088 / 1.435 / 1.804, TNS 0
   * - setup slack, shift: slow / typical / fast (ns)
     - 2.044 / 3.844 / 4.774, TNS 0
   * - hold slack, both modes: slow / typical / fast (ns)
     - 0.192 / 0.107 / 0.047
   * - die
     - 3231.84 x 1988.28 um (6.426 mm2)
   * - cells: synthesized, routed without fill
     - 110,695, 140,755
   * - cell area, utilization routed
     - 2.885 mm2, 68.6%
   * - power (workload window 174,666 to 188,318 ns, typical corner)
     - 375.6 mW: 318.0 internal, 57.5 switching, 0.04 leakage; 120.9 in the SRAMs, 54.2 in the clock
   * - static IR drop at the peak, VDD / VSS
     - 0.881% (10.57 mV) / 0.811% (9.73 mV), against 1.6%; 1.101% and 1.014% at 1.25 times
   * - clock latency, skew, slew (sign-off)
     - 2.193 ns slow, 0.360 ns, 66 ps
   * - router violations, DRC, LVS
     - 0, clean (main rules), clean
   * - coverage, mutants
     - 99.50% lines, 98.87% branches; 26 of 30, 18 of 20 in control
   * - search time
     - 16,742 cycles

Against R16 (release 1.0) only the drop of VDD changed, from 0.904% to 0.881%. The sign-off's rtl
check again notes that 8 of its 86,606 compare points (``u_slot.carry_count[4]`` and seven more)
rest on 20,000 random cycles rather than a proof. Its mutant check lists the same six survivors,
among them mutant 31, which ``make mutant-equiv`` proves equal to the released RTL.

Our own checks
--------------

``make signoff`` exited 0. Every check of our own passed:

.. code-block:: text

   check_clocks: PASS
   check_route: PASS
   PASS current density
   supply-report: VDD drop 10.57 mV at the peak, 1.101% at 1.25 times (at most 2%)
   supply-report: VSS drop 9.73 mV at the peak, 1.014% at 1.25 times (at most 2%)
   supply-report: PASS
   port       corner   setup_ns  failing    hold_ns worst_end
   rst_n      slow        2.129        0       none u_search.best_data[6]$_DFFE_PN0P_/RESET_B
   fb_rst_n   slow        2.043        0       none u_fbus.fb_out_valid$_DFF_PN0_/RESET_B
   reg_rst_n  slow        2.372        0       none u_regport.u_host.reg_rdata[23]$_DFFE_PN0P_/RESET_B
   scan-sim: PASS, 16 chains of 85 to 1810 flops shift exactly their length
   xprop-sim: PASS, 2258 clk edges and 302 reg_clk edges, no unknown control output

``make equiv`` proved the final netlist equal to the RTL with ``scan_en`` and ``test_mode`` held at 0.
The lines above are excerpts of the log of ``make signoff``.

``make current-density`` judged the tab joints on the rail (none over its budget, on the rail or on
the tab):

.. code-block:: text

   VDD   Metal1      0.8608    0.2651    0.3080   2259.145    37.800  wire 0.44 um  ok
   VSS   Metal1      0.6571    0.2024    0.3080   1236.740    18.900  wire 0.44 um  ok
   net     joints  over on the tab  over on the rail
   VDD     112963                0                 0
   VSS     116973                0                 0
   VDD    0.5759  0.9746   0.1774   2369.028    37.556  u_mode.u_convert._282_ (sg13g2_a21o_1)
   VSS    0.5106  0.9559   0.1573   2202.660    41.332  u_mode.restart_rem\[10\]$_DFF_PN0_ (sg13g2_sdfrbpq_2)

``make supply-report`` wrote ``doc/supply_results.rst`` and ``doc/ir_map.png`` from this run, and
both are committed as written. ``make views-check`` passed on R17a, whose final DEF is R17's
(timing within 20 ps of the flat netlist, 2 min 28 s).

The release run
---------------

Then ``signoff run signoff/ppmrx.toml --release --out build/signoff_release`` in the same checkout
(26 min) ended in the same verdict with the release bars:

.. code-block:: text

   PASS  lock, design, size, placement, bench, structure, grid, antenna, coverage, crossings,
         equiv, parasitics, electrical, corners, macros, slack, gatesim, mutants, power,
         exceptions, clocks, constrained, sdc, ir, routing, rtl, lvs, drc, goals, record
   SIGNOFF PASS ppmrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run on R17: the kit's extra DRC rules and density rules, as in every run of this size.
