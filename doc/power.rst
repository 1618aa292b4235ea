Power grid and supply
=====================

``ppmrx`` takes one supply, VDD and VSS at 1.2 V, from the chip's TopMetal2 grid. The block's
share of the budget is a static IR drop of 2% per rail and a DC current density of 70% of the
technology LEF's limits, both at 1.25 times the peak power. Static drop scales with current, so
the sign-off holds the drop at the measured peak to 1.6%.

Grid
----

The grid is built by ``flow/pdn.tcl`` from the power-grid settings of ``flow/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
   * - Metal1
     - rails along the cell rows, VDD and VSS alternating
     - 0.44
     - 3.78
   * - Metal5
     - horizontal straps over the SRAMs, onto their Metal4 supply pins
     - 4.0
     - 45
   * - TopMetal1
     - vertical straps over the core
     - 10
     - 100
   * - TopMetal2
     - horizontal straps over the core
     - 10
     - 100
   * - TopMetal2
     - one VDD and one VSS tap strap along the north edge and one of each along the south edge, 5 um apart
     - 19
     -
   * - TopMetal2
     - a patch under each tap pin, of the pin's size, joining it to its tap strap
     - 20 x 20
     -
   * - TopMetal2
     - a second VSS strap above the south pair
     - 18
     -

The TopMetal1 straps reach the rails through stacked vias at every crossing, and the TopMetal2
straps, tap straps included, reach the TopMetal1 straps. The regular TopMetal2 straps stop short of
the north tap pair.

The tap pins are those of release 1.2's outline: 20 um across, and 4 um apart in a pair. The kit's
rule TM2.bR asks 5 um beside a TopMetal2 line over 5 um wide along a run of more than 50 um, so the
two straps of a pair, drawn as one set, are 5 um apart and 19 um wide, each centred on its pins
(``tap_pin_width``, ``tap_pin_spacing`` and ``tap_strap_spacing``). Each pin lies on a patch of its
net of the pin's size, which reaches 0.5 um past its strap on either side. The two patches of a pair
face each other 4 um apart over the pin's 20 um only, which rule TM2.b (2 um) allows.

The south pair's pins reach 34 um above the core's edge, and the first regular TopMetal2 strap
starts 64 um above it. The second VSS strap fills the 30 um between them but for 6 um on each side
(``edge_strap_gap``), which leaves 18 um. It cannot come closer, because the grid generator leaves
out a long wide TopMetal2 strap within 5 um of another. Two taps feed the whole south edge, and the drop along its VSS tap
strap drives part of their current through the Metal1 rails of the bottom rows, which are joined to
every TopMetal1 strap that they cross. The second strap carries part of that current along the edge
and so lowers the drop. The VDD tap strap lies on the core edge, with no room for a second strap.

Taps
----

Supply enters only at ten pins on the tap straps, each 20 x 20 um on TopMetal2. The north pairs sit
at a quarter, a half and three quarters of the core width, and the south pairs at 0.3333 and
0.6667 of it. VDD and VSS of a pair share the x position, each on its own strap. With the floorplan
of commit 5cf9f2f (placement run P16, die 3231.84 x 2010.96 um) the pin centres are:

.. list-table::
   :header-rows: 1

   * - Edge
     - x (um)
     - VDD y (um)
     - VSS y (um)
   * - north
     - 813.000
     - 1979.620
     - 1955.620
   * - north
     - 1615.920
     - 1979.620
     - 1955.620
   * - north
     - 2418.840
     - 1979.620
     - 1955.620
   * - south
     - 1080.533
     - 11.340
     - 35.340
   * - south
     - 2151.307
     - 11.340
     - 35.340

The sign-off's IR-drop run feeds each net at these points. The ``sources`` lines of the
``[power]`` table in ``signoff/ppmrx.toml`` are generated from the tap pins of the power-grid
database, so they must be written again whenever the floorplan moves::

    python3 scripts/power_sources.py --def build/ppmrx/3_pdn.def --update signoff/ppmrx.toml

Peak workload
-------------

Power is taken from the testbench's ``workload`` run over the window between its figures
``power_start_ns`` and ``power_end_ns``, 2,048 cycles of ``clk`` (13,652 ns). In that window the
receiver tracks and sends beats, the frame bus runs at full load, and all twelve lanes acquire with
``MANUAL_HYP`` set at order 16 and W = 4 with a 512-cycle dwell. That hypothesis folds a word every
cycle, the highest rate of any, and the short dwell keeps every lane from saturating, so every lane
runs in every cycle of the window and folds in all but the last two cycles of each dwell.

We take the peak from the most logic switching at the highest rate, because supply noise grows in
proportion to both. The thesis *Study on analysis and emulation techniques of power supply noise in
CMOS digital LSI* (section 2.3, noise evaluation in several processes) measured the VDD and GND noise
of shift-register arrays in three processes, and its amplitude rose linearly with the number of rows
running and with the toggle rate of their bit pattern. The lanes hold about two thirds of the
receiver's signal bits, and in this window all of them run in every cycle.

``make activity`` measures the window on the RTL. The simulator runs the workload twice (``sim_run``
of ``tools/tools.mk``). The first run gives ``power_start_ns`` and ``power_end_ns``, and the second,
under ``tests/power/ppm_activity_top.sv``, dumps ``ppmrx`` over that window alone.
``scripts/activity.py`` then counts the transitions of every net by unit and the SRAM accesses at the
rising edges of the macros' clocks. The whole target takes about 10 s. The figures below are from
the RTL and bench files of R5, taken from commit 631b8f5 and given to the target in ``RTL_FILES`` and
``ACTIVITY_SOURCES``. Each file equals the sha256 that R5's report lists, and the source list with
the probe has sha256 8845b1c6e3d5. On them the window is 174,566 to 188,218 ns and the run ends at
215,268 ns, as in R5's power check.

The rate is the number of 0-1 and 1-0 transitions per bit and ``clk`` cycle. A net between two units
counts in both, and a clock net counts only among the clocks. No transition from or to X or Z was
seen in the window.

.. list-table::
   :header-rows: 1

   * - Group
     - Units
     - Bits
     - Rate
   * - Lane logic
     - ``u_lane[*]``
     - 30,209
     - 0.162
   * - SRAM ports
     - ports of the 16 SRAM wrappers
     - 1,237
     - 0.310
   * - Correlator and tracking
     - ``u_slot``, ``u_loop``, ``u_corr``, ``u_metric``, ``u_mode``
     - 4,140
     - 0.061
   * - Frame bus
     - ``u_fbus``
     - 518
     - 0.494
   * - Elastic buffer
     - ``u_ebuf``
     - 626
     - 0.216
   * - Search controller
     - ``u_search``
     - 3,006
     - 0.0008
   * - Header and result rows
     - ``u_hdr_row[*]``, ``u_result_row[*]``
     - 3,782
     - 0.0001
   * - Bin input, register port and file, resets
     - ``u_bin``, ``u_regport``, ``u_regs``, the reset synchronizers
     - 2,520
     - 0.013
   * - Nets of the top level
     - ``ppmrx``
     - 4,198
     - 0.050
   * - All nets but clocks, each once
     -
     - 46,188
     - 0.120

.. list-table::
   :header-rows: 1

   * - Clock
     - Nets
     - Rate
   * - ``clk``
     - 1
     - 2.0
   * - lane clocks (``u_lane[*].lane_clk``)
     - 12
     - 2.0
   * - gated clocks of ``u_corr``, ``u_metric`` and the three of ``u_fbus``
     - 5
     - 2.0
   * - first-buffer gates of the lane evaluators
     - 12
     - 0.0078
   * - result entry gates of ``u_search``
     - 16
     - 0.0001
   * - ``reg_clk``
     - 1
     - 0.267

The read and write rates are accesses per ``clk`` cycle over the 2,048 cycles, each SRAM on its own
port enables (``A_MEN`` with ``A_REN`` or ``A_WEN``, and ``B_MEN`` with ``B_WEN``).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Reads per cycle
     - Writes per cycle
   * - ``u_lane[0]`` to ``u_lane[11]``, ``u_hist``, each
     - 0.9961 (2,040)
     - 0.9961 (2,040)
   * - ``u_ebuf.u_mem_lo`` and ``u_mem_hi``, each
     - 0.7998 (1,638)
     - 0.8003 (1,639)
   * - ``u_corr.u_tmpl0``
     - 0.2002 (410)
     - 0
   * - ``u_corr.u_tmpl1``
     - 0
     - 0

Each of the four dwells in the window folds 102 whole periods of 5 cycles, 510 of its 512 cycles, so
a lane SRAM is written 2,040 times. The evaluation's five reads stand in for the fold reads that
period 0 does not make. Template SRAM 0 is read once a symbol, and SRAM 1 holds only orders 64 and
128.

The target fails unless every lane clock, the gated clocks of ``u_corr`` and ``u_metric`` and the
three frame-bus clocks toggle twice in each cycle of the window. It was seen to fail on a window
after the end of the run (``make activity ACTIVITY_WINDOW="300000 310000"``)::

    activity: FAIL, .../activity/dump.log: the dump was never opened, so the run ended before the window 300000.000 to 310000.000 ns

``tests/power/test_activity.py`` also fails it on an unparsed line of the dump, a failed design
assertion and a dump in which one lane clock stops.

The following limits apply to these figures:

- The probe holds the design's assertions off until ``rst_n`` has been low and has risen (199.98 ns
  with the bench of 3.0), as the bench does. It used to switch them on once the three synchronized
  resets were known, which with the reset pins starting high (from the bench of 2.0) came at 92.3 ns,
  before the first reset. Two immediate assertions of ``ppm_ebuf`` and two of every
  ``ppm_lane_fold`` then failed on unknown values at the eight ``clk`` edges before that reset
  (96.657 to 143.319 ns), so ``make activity`` failed from 2.0 on although the bench passed. Any
  failed assertion after the switch fails the measurement.
- The dump leaves unpacked arrays out unless the simulator is told with ``SIM_DUMP_ARRAYS`` of
  ``tools/tools.mk``. Without it the count fails rather than miss the arrays' registers.
- The counts are of RTL nets, not of the pins of the netlist that the sign-off annotates, and a
  simulation without delays counts no glitch.

Measured figures
----------------

The sign-off cannot judge power on a placed layout. On ``build/ppmrx/4_place.def`` both checks
stop at extraction, which finds no wire::

    ERROR power        0 of 1 items passed, 196 s
            error run: extraction found no routed net; see .../parasitics/slow_1p08V_125C.log
    [WARNING RCX-0107] Nothing is extracted out of 129029 nets!

We therefore routed copies of two layouts for these trials alone, with global routing and two
detailed-routing iterations, and ran sign-off 1.6d with ``--only power,ir`` on each, in mode
``func`` at corner ``typ_1p20V_25C``. The sign-off writes the netlist from the layout, so the
netlist measured is the placed one, with scan, buffer trees and repair buffers, and in T2 the clock
buffers.

- T1 is the placement in ``build/ppmrx`` (die 3171.36 x 1992.06 um, synthesized netlist sha256
  9f66c708cafa), made from the working tree before commit 5cf9f2f. It has no clock tree, and its
  route left 586,940 violations.
- T2 is placement run P16 (commit 5cf9f2f, netlist b0fe749a476c) with the clock tree of the
  clock-tree step as it stands in the working tree. Its route left 1,402 violations. It was fed at
  exactly the taps of the table above.

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
     - T2
     - Limit
   * - Total power (mW)
     - 285.6
     - 389.6
     -
   * - Internal, switching, leakage (mW)
     - 254.4, 31.1, 0.04
     - 330.3, 59.3, 0.04
     -
   * - Registers, logic, clock, SRAMs (mW)
     - 244.2, 24.1, 4.3, 13.0
     - 184.9, 25.2, 58.6, 120.9
     -
   * - IR drop, VDD
     - 0.752% (9.0 mV)
     - 0.986% (11.8 mV)
     - 1.6%
   * - IR drop, VSS
     - 0.634% (7.6 mV)
     - 0.913% (11.0 mV)
     - 1.6%

In T2 the worst VDD drop is at ``clkbuf_leaf_6_u_fbus__001_`` (3210.2, 862.3) on the east edge, and
the worst VSS drop at ``u_lane[4].u_logic.u_eval._3597_`` (219.4, 858.4) near the west edge. Both are
the points farthest from the taps, which all sit on the north and south edges. Activity covers 100%
of the pins in both runs. Glitches are not counted, because the activity comes from a simulation
without cell delays.

T2 is the estimate to use. The pin activity of the two runs is the same (checked on the lane SRAMs'
clock and enable pins), yet T1's SRAMs draw 1.0 mW each against 9.0 mW in T2. The clock slew of T1
cannot explain it, because the SRAMs' Liberty charges a scalar energy per clock edge (Peak power by
cause, SRAMs). The gap is still not traced, and T1's files are no longer kept.

Peak power by cause
-------------------

The figures of this section come from trial Q0, the sign-off of 3.0's base layout (commit a27be7f,
``runs/q0_q4_power_trials.rst``), at the typical corner over the workload's window, 174,666 to
188,318 ns. Its ``power_mw`` is 379.50 mW, against 376.55 mW for 2.1 (R20). ``make power-breakdown``
runs ``scripts/power_breakdown.py`` on a sign-off folder (``POWER_SIGNOFF``, by default the last
full sign-off) and on the RTL dump of ``make activity``. It reads the sign-off's
``power/instances.tsv``, its activity annotation, netlist, parasitics and layout, and writes the
tables below and their CSV files into ``build/ppmrx/power_breakdown``. Every table must add up to
``power_mw`` within 1%, and a missing file, an unparsed line or a table that does not add up fails
the target. It was seen to fail on an ``instances.tsv`` cut at 20 MB.

Each instance is counted once. Cells of a unit count by their names. Cells that the flow added
without a unit's name (repair, port and hold buffers) count with the unit that owns most of what they
drive. The clock tree is traced in the netlist from ``clk`` and ``reg_clk`` through buffers,
inverters and gates: 4,919 cells and 57.15 mW, which is the sign-off's ``clock_power_mw``. The clock-pin share of a flop's internal power is not in
``instances.tsv``. A second power session on the same inputs (``scripts/power_split.tcl``) keeps
every flop pin's duty but takes the toggles off all pins but the clock, and the Liberty's clock-pin
tables at each pin's slew give the same figure on every flop that was checked.

By unit, the twelve lanes summed (Q0):

.. list-table::
   :header-rows: 1

   * - Unit
     - Power (mW)
   * - lane histogram SRAMs
     - 108.38
   * - lane evaluators
     - 79.11
   * - clock tree (buffers, inverters and 93 gates)
     - 57.15
   * - lane folds
     - 43.89
   * - lane header matches
     - 29.53
   * - elastic buffer (SRAMs 11.64, logic 3.76)
     - 15.39
   * - lane control and result registers, and the lanes' repair buffers
     - 10.19
   * - frame bus (logic 4.96, repair 3.69)
     - 8.65
   * - correlator and templates (template SRAMs 0.87)
     - 4.71
   * - register file and port
     - 5.15
   * - metric unit
     - 3.78
   * - slot former and timing loop
     - 4.63
   * - search controller, mode controller, bin input
     - 6.10
   * - top-level port buffers
     - 1.81
   * - spare islands, reset synchronizers, header and result rows, revision ties, fill
     - 1.02
   * - total (sign-off: 379.50)
     - 379.49

By class (Q0):

.. list-table::
   :header-rows: 1

   * - Class
     - Power (mW)
   * - flop clock pins, internal
     - 125.39
   * - SRAMs, internal
     - 120.71
   * - flops, data and output arcs, internal
     - 39.86
   * - net switching, clock nets
     - 29.92
   * - clock buffers and gates, internal
     - 27.23
   * - net switching, data nets
     - 18.02
   * - flops, switching of their outputs
     - 9.64
   * - combinational cells, internal
     - 8.70
   * - leakage
     - 0.04
   * - total
     - 379.50

Flops
~~~~~

The 27,422 flops draw 174.9 mW, 125.4 mW of it at their clock pins. A scan flop (sg13g2_sdfrbpq_1) clocked at
every edge draws 4.9 to 6.4 uW there, by its clock's slew, whatever its data does. The share of edges at which a flop is clocked comes
from its clock pin's activity, and the share of those at which D equals Q from its Q pin (Q changes at
most once an edge). The 93 clock gates of ``ppm_clock_gate`` serve the lanes (one a lane, open in the
whole window), the correlator, the metric unit, the frame bus's three data stages, the first buffer
of each evaluator (open at 0.4% of edges) and the search controller's 16 result entries (closed).

.. list-table::
   :header-rows: 1

   * - Flops (Q0)
     - Count
     - Clocked share
     - D = Q share of clocked edges
     - Power (mW)
   * - lane evaluators, plain
     - 9,600
     - 0.681
     - 0.425
     - 63.42
   * - lane evaluators, with an enable
     - 1,248
     - 1.000
     - 0.997
     - 7.47
   * - lane folds, plain
     - 3,576
     - 1.000
     - 0.802
     - 28.88
   * - lane folds, with an enable
     - 1,800
     - 1.000
     - 0.948
     - 12.31
   * - lane header matches, plain
     - 2,388
     - 1.000
     - 0.859
     - 17.82
   * - lane header matches, with an enable
     - 1,464
     - 1.000
     - 0.982
     - 9.35
   * - lane control and result registers
     - 1,044
     - 1.000
     - 1.000
     - 6.27
   * - register file, with an enable
     - 683
     - 1.000
     - 1.000
     - 4.46
   * - search controller, free clock
     - 463
     - 1.000
     - 1.000
     - 2.98
   * - frame bus, gated
     - 384
     - 1.000
     - 0.501
     - 4.93

The register groups with the most flop power, over the twelve lanes (Q0):

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Power (mW)
     - Of it clock pins (mW)
     - D = Q share
   * - ``u_eval.delay_line``
     - 3,072
     - 28.82
     - 15.44
     - 0.590
   * - ``u_header.match_count``
     - 960
     - 6.13
     - 5.97
     - 0.987
   * - ``u_eval.prefix_v3``
     - 528
     - 5.89
     - 2.57
     - 0.437
   * - ``u_eval.window_v4``
     - 624
     - 5.89
     - 3.23
     - 0.656
   * - ``u_eval.diff_v2``
     - 432
     - 4.85
     - 2.11
     - 0.442
   * - ``result`` (lane result register)
     - 768
     - 4.61
     - 4.54
     - 1.000
   * - ``u_fold.bin_data_q``
     - 576
     - 4.34
     - 3.47
     - 0.868
   * - ``u_fold.read_q``
     - 384
     - 4.08
     - 1.93
     - 0.591
   * - ``u_eval.word_v1``
     - 384
     - 3.59
     - 1.93
     - 0.591

An evaluator has a stream in progress at 60 of the window's 2,048 edges, yet 96.8% of its register
toggles fall outside a stream, because ``word_v1`` takes the fold's read data in every cycle and the
delay line and the stages behind it pass it on. The RTL dump of the window gives, for each
evaluator, 2,502,012 toggles of the delay line outside a stream against 75,228 in one.

SRAMs
~~~~~

The SRAMs' Liberty charges a scalar energy, rise only, on ``A_CLK`` and ``B_CLK`` for each state of
the port's ``MEN``, ``REN`` and ``WEN`` (``when`` groups): 26.006 pJ for a read, 33.450 pJ for a write,
37.728 pJ for both. Slew and load do not enter, and no data pin carries more than 0.12 pJ a toggle.
The power engine weights each state by the product of the pins' duties, as if they were independent.

.. list-table::
   :header-rows: 1

   * - SRAM (Q0)
     - Accesses per cycle, port A / port B
     - Power each (mW)
   * - ``u_lane[*].u_hist``, 12
     - 0.996 reads / 0.996 writes
     - 9.03
   * - ``u_ebuf.u_mem_lo``, ``u_mem_hi``
     - 0.800 reads / 0.800 writes
     - 5.82
   * - ``u_corr.u_tmpl0``
     - 0.200 reads
     - 0.78
   * - ``u_corr.u_tmpl1``
     - none
     - 0.05

Every lane read serves a fold or an evaluation. Of the 2,040 writes of a lane in the window, 2,032
go to a word that the lane had written before, and 76 of those store the word that it already holds
(four slot sums of 0), with 76 reads that serve only them. So at most 0.33 mW a lane could be saved by
skipping such an access. The elastic buffer's wrapper drives ``MEN`` and ``REN`` (``WEN``) from one
net, so the engine's product of duties charges 0.640 of its accesses where 0.800 are made. Its two
SRAMs are 2.9 mW higher than the figure in fact.

On copies of Q0's activity the lane SRAM moves only with the enables' duty and the clock's rate:
3.90 mW at a duty of 0.5, 4.61 mW at half the clock rate, 0.18 mW with the clock stopped, and no
change when the enables' toggles are removed. None of these gives T1's 1.0 mW (Measured figures), so
that gap stays open.

Clock tree
~~~~~~~~~~

The tree of ``clk`` has 13 levels of buffers below the port. Its 4,919 cells present 27 pF of input
pins and drive 76 pF of wire. Levels 11 to 13 hold 4,577 cells and
49.6 mW. The leaves drive 8 sinks at most, the Liberty's fanout limit, so fewer leaf buffers would
need a larger limit that the kit does not give.

.. list-table::
   :header-rows: 1

   * - Level (Q0)
     - Cells
     - Gates among them
     - Input pins (pF)
     - Wires driven (pF)
     - Power (mW)
     - Sinks at this depth
   * - 1 to 8
     - 107
     - 13
     - 1.08
     - 3.55
     - 2.07
     - 93 flops, 13 gates
   * - 9
     - 72
     - 21
     - 0.65
     - 2.65
     - 1.69
     - 21 gates
   * - 10
     - 163
     - 43
     - 1.73
     - 5.91
     - 3.80
     - 27 SRAM clock pins, 43 gates
   * - 11
     - 656
     - 16
     - 5.22
     - 15.49
     - 10.40
     - 2 SRAM clock pins, 16 gates
   * - 12
     - 3,361
     - 0
     - 15.28
     - 39.87
     - 35.18
     - 435 flops, 1 SRAM clock pin
   * - 13
     - 560
     - 0
     - 3.29
     - 8.31
     - 4.01
     - 23,525 flops
   * - 14
     - 0
     - 0
     - 0
     - 0
     - 0
     - 3,369 flops

Glitches
~~~~~~~~

The activity comes from a simulation without cell delays, so glitches are not in any figure. We
bound them from the netlist. Each combinational cell was given the set of its input arrival levels in
unit delays from the flops, SRAMs and ports (6.5 distinct levels on average over 107,082 cells).
One extra transition for each counted one on every cell with more than one level adds 14.7 mW, and
the unit-delay bound, one transition a level, is 109 mW, 69% of it in the lanes. Both rest on
pessimistic assumptions, and no timed simulation was run, so we take about 15 mW as the likely size.
The measures of the recovery plan take most of their saving from registers that stop, so they also
remove the glitches of the logic behind them.

Current density
---------------

``make current-density`` runs ``scripts/current_density.py`` on the sign-off's ``ir/VDD.current.csv``
and ``ir/VSS.current.csv`` (``IR_DIR``, by default ``build/signoff/ppmrx/ir``). The current files
give each segment of the solved network by its two end nodes, so widths and cut counts are taken
from the layout that the sign-off solved (its ``layout/final.def``) and from the cells' supply pins.
Every current is scaled by 1.25 and compared with 70% of the layer's ``DCCURRENTDENSITY`` in the
technology LEF, per um of width for wires and per cut for vias. The solver splits a via array into
several rows, so their currents are summed over the array and judged on all its cuts. A row at a
slant joins overlapping rectangles of one merged shape and its direction of flow is not known, so it
is judged on the narrower of its two cross-sections. A row that lies on no shape, a line that does
not parse, a layer without a limit and a missing or empty file fail the check.

The check fails on both trials, on Metal1 alone. The worst use of the budget on each layer of T2,
over both nets:

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst place (um)
     - Current x 1.25 (mA)
     - Allowed (mA)
     - Share of the budget
   * - Metal1
     - VSS rail at (1203.9, 26.5)
     - 0.368
     - 0.308 (0.44 um)
     - 119.5%, fails
   * - Metal4
     - VSS, SRAM pin at (780.4, 1894.1)
     - 1.84
     - 6.19 (4.42 um)
     - 30%
   * - Metal5
     - VDD strap at (2228.8, 152.3)
     - 2.08
     - 5.60 (4 um)
     - 37%
   * - TopMetal1
     - VDD strap at (2135.1, 25.2), above the east south tap
     - 21.4
     - 105 (10 um)
     - 20%
   * - TopVia2
     - VSS, (1085.1, 35.3), west south tap strap
     - 21.7
     - 350 (50 cuts)
     - 6.2%
   * - TopMetal2
     - VDD tap strap at (1050.1, 11.3), beside the west south tap
     - 53.6
     - 224 (20 um)
     - 24%

The other layers stay below 14%. In T1 the worst Metal1 row reaches 169%, a slanted row into a
0.26 um tab of the supply pin of ``rebuffer16246`` (an 8x inverter) at (1517.5, 1504.8), and the
tap strap 21%.

The Metal1 fails stand as misses. The worst rows of T2 are two pieces of rail, 0.26 and 0.67 um long,
inside the supply pin of one flop (``u_corr.pair_seq[3]``), whose pin is a rail rectangle with six
tabs. They carry 0.29 mA, about 65 times what the flop draws, and the rail on either side carries a
few uA, so the current enters and leaves through the flop's own pin terminals. The eight highest
Metal1 rows of each net in both trials look alike: two or three rows over at most 5.3 um of rail,
with almost no current on either side. The three that we traced lie inside the supply pin of one
cell. The current files leave out the connections between a cell and its pin terminals, so the
current balance at those nodes cannot be checked from the files. R5's rows were traced later
(Metal1 rows beside the south taps, below).

The taps are far from the limit. The busiest tap strap would carry its current at 1.25 times on
4.8 um of TopMetal2, and its TopVia2 array on 4 cuts. A wider tap strap would not help the Metal1
rows, so we proposed no change to the tap straps, then 20 um wide and 4 um apart. If the
rail currents prove real, the lever is the feed of the rails (``top1_strap_pitch``), not the taps.

The check was seen to fail on a bad input. On T1's currents with the TopMetal2 limit lowered from 16
to 3 mA/um in a copy of the LEF, it puts the tap strap at 110% of its budget.

Routed layout
-------------

The full sign-off of the routed layouts R2 and R3 feeds the grid at the ten tap pins, on the
workload's window (174,566 to 188,218 ns), at the typical corner, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - R2 (28b92e8)
     - R3 (420b673)
     - R5 (dc82e58)
     - R15 (1858c33)
     - R17 (5eb02d2)
   * - power (mW)
     - 388.3
     - 388.7
     - 391.2
     - 375.6
     - 375.6
   * - SRAMs, clock (mW)
     - 120.9, 56.9
     - 120.9, 56.9
     - 121.0, 59.1
     - 120.9, 54.2
     - 120.9, 54.2
   * - static IR drop, worst rail
     - 0.972% (11.67 mV)
     - 0.973% (11.68 mV)
     - 0.955% (11.46 mV)
     - 0.904% (10.85 mV)
     - 0.881% (10.57 mV)

The drop is 61% of the 1.6% allowed at the measured peak. ``make current-density`` on R2's current
files (5 min 43 s) gives the same picture as the trials: every via and every layer from Metal2 up
stays under 38% of its share, the TopMetal2 tap straps under 25%, TopMetal1 under 22%, and one
0.26 um piece of a VSS Metal1 rail at (2085.4, 41.8), inside a cell's supply pin, reads 117%.
On R5's files it is a piece of the same length at (2021.1, 41.0), at 120%.
On R15's files (the grid with the second VSS strap, window 174,666 to 188,318 ns) VSS Metal1 passes at
95.6%, and a 0.26 um piece of a VDD Metal1 rail at (2369.0, 37.6), 218 um east of the east south
tap, reads 118.5%. It is a joint of the same kind as R5's, traced below (VDD Metal1 row of R15).
R17 (release 1.1) has R15's cells and signal wires and a second south VDD strap. Its check passes,
with the worst VDD Metal1 rail row at 86.1%, VSS Metal1 at 65.7% and the worst tab joint at 57.6% on
the rail.

Metal1 rows beside the south taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We traced R5's failing row through its VSS current file, its voltage file and its layout. The row
joins the solver's nodes (2021.085, 41.255) and (2021.205, 40.840) and carries 174.9 uA. Both nodes
lie where the VSS rail at y = 41.58 meets two pin tabs. One is the tab of ``load_slew26675``
(sg13g2_buf_4, FS at 2018.40, 37.80), x 2020.945 to 2021.205 and y 40.71 to 41.80, and the other that
of ``load_slew6010`` (sg13g2_buf_1, N at 2020.32, 41.58), x 2021.085 to 2021.335 and y 41.36 to 42.65.
The first node is the centre of the buf_4 tab. The row's midpoint lies in that tab below the rail,
so the check takes the tab's 0.26 um as the width. The current runs in series through the nodes of
both tabs:

.. list-table::
   :header-rows: 1

   * - Row (um)
     - Current (uA)
   * - (2020.945, 40.840) to (2021.085, 41.255)
     - 102.6
   * - (2020.945, 41.580) to (2021.085, 41.255)
     - 72.3
   * - (2021.085, 41.255) to (2021.205, 40.840)
     - 174.9
   * - (2021.205, 40.840) to (2021.205, 42.005), the buf_1 tab's centre
     - 174.9
   * - (2021.205, 42.005) to (2021.335, 41.580)
     - 174.9
   * - (2021.335, 41.580) to (2022.900, 41.580)
     - 174.9

In the metal a tab is a stub of its cell's pin and carries that cell's current alone, 5.0 uA for
``load_slew26675`` (6.0 uW). The rail's current passes beside it.

The rail's current is itself several times what its metal passes at the solver's own voltages. The
solver joins every rectangle of a cell's supply pin to one node of the cell through 1 mOhm, and the
current files leave these connections out. The VSS stacks of the TopMetal1 straps at x = 1991.08
and 2091.08 feed this rail with 77.5 and 168.4 uA, where the median over all 6,436 VSS stacks is
38 uA. Between the two stacks the cells' voltages fall from 3.167 to 2.447 mV. The fall comes in
steps where the current crosses metal between two cells' pins, 0.35 mV between ``load_slew26675``
and ``load_slew6010`` alone. From x = 2022.24 to 2054.88 it is 0.014 mV, where 175 uA in 32.6 um of
the 0.44 um rail (10 ohm at 0.135 ohm per square) would drop 1.8 mV. The 100 um of rail between the
stacks, 30.7 ohm, passes 23 uA at 0.72 mV. So the row is an artefact of the solver's pin model and
not a wire that carries its current. The rail does carry tap current along the edge, because its
stacks see the drop along the tap strap, but in the metal that is about 23 uA here.

``scripts/current_density.py --top 10`` lists the ten worst items of each layer. On R5 two more VSS
Metal1 rows exceed their budget, of the same kind: 162.5 uA at (966.388, 19.148), 111.6%, and
161.2 uA at (858.455, 33.773), 110.7%, each with a few uA in the rail on either side.

The second VSS strap of the grid was judged on trial layout G1. It was built from R5's scan
database with the flow of R5 and this grid, at four threads, and routed with no violation. Its
power and IR checks ran with R5's bench (power 390.9 mW), and ``make current-density`` then read
its current files:

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - G1
   * - worst VSS Metal1 row
     - 120.1% at (2021.1, 41.0)
     - 87.8% at (858.5, 33.8)
   * - worst VDD Metal1 row
     - 93.1% at (834.9, 98.5)
     - 94.3% at (834.9, 98.5)
   * - static IR drop, VDD
     - 0.921% (11.1 mV)
     - 0.920% (11.0 mV)
   * - static IR drop, VSS
     - 0.955% (11.5 mV)
     - 0.922% (11.1 mV)
   * - VSS tap strap current at x = 900 um
     - 25.0 mA
     - 20.8 mA, and 10.3 mA in the second strap

The check passes on G1, and fails with every current of G1 doubled, at 188.6% on VDD and 175.6% on
VSS Metal1. Its margin owes part to placement. The rows at (966.4, 19.1) and (858.5, 33.8) are in
both layouts and fall from 162.5 to 81.9 uA and from 161.2 to 127.8 uA. The row
at (2021.1, 41.0) is gone because ``load_slew26675`` was placed elsewhere, while the stacks beside
the east tap still feed the rail at y = 41.58 with 169 uA at x = 2091.08 and 137 uA at 2191.08,
against 168 and 154 uA in R5. A 0.26 um tab joint on that rail would read above its budget again.

Leaving out the rail stacks of the two TopMetal1 straps of each net nearest each tap was tried on
top of the second strap (G2) and is not used. It moved the current into the next rails: the worst
VSS row rose to 95.0% at (960.9, 1969.6), under the north tap pair, and the worst VDD row was 89.6%
at (919.0, 1980.4).

VDD Metal1 row of R15
~~~~~~~~~~~~~~~~~~~~~

We traced R15's failing row through the current and voltage files of run R16 (same layout, final
DEF sha256 d96bbacc08cd) and its layout, with ``scripts/trace_row.py``. The row joins the solver's
nodes (2368.990, 37.312) and (2369.065, 37.800) and carries 172.5 uA:

- The first node is the centre of a tab of the VDD pin of ``u_mode.u_convert._282_`` (sg13g2_a21o_1,
  N at 2366.40, 34.02), x 2368.805 to 2369.065 and y 36.605 to 38.020. It lies 0.27 um below the
  rail, so the check took the tab's 0.26 um as the width.
- The second node lies on the VDD rail at y = 37.80 (0.44 um, y 37.58 to 38.02), inside the rail
  rectangles of ``_282_`` and of ``u_mode.flight_width[1]`` (sg13g2_sdfrbpq_1, FS at 2352.96, 37.80),
  whose pin spans the rail from x 2352.96 to 2369.76.

The current runs in series through these rows:

.. list-table::
   :header-rows: 1

   * - Row (um)
     - Current (uA)
   * - (2368.730, 37.800) to (2368.805, 38.540), rail into the flop's tab
     - 0.1
   * - (2368.805, 38.540) to (2368.990, 37.312), the flop's tab centre to ``_282_``'s
     - 172.5
   * - (2368.990, 37.312) to (2369.065, 37.800), the failing row
     - 172.5
   * - (2369.065, 37.800) to (2371.580, 37.800), rail
     - 172.5
   * - (2371.580, 37.800) to (2374.095, 37.800), rail
     - 172.5
   * - (2374.095, 37.800) to (2374.355, 37.800), rail
     - 0.4

The 172.5 uA enters the rows at the centre of the flop's tab (x 2368.73 to 2368.99, y 37.58 to
39.50), and no row into that node carries more than 0.1 uA, so it comes from the flop's own node,
through the solver's joins of the flop's pin rectangles. The rail rows under the flop carry 13 uA at
most, and the cells' nodes from x = 2349.1 to 2368.1 all read 1.196059 V, so along those 19 um the
solver passes the current through the cells' joins and not through the rail's metal. East of the
row the cells read 1.195752 V at x = 2370.72, 1.195619 V at 2371.68 and 1.195486 V from 2372.16 to
2375.76, and the current leaves the rows again at x = 2374.095 into a cell's node. In the metal the
tab is a stub of ``_282_``'s pin and carries that cell's current alone, and the flop's tab likewise.

The rail's own metal passes far less at the solver's voltages. From x = 2349.1 (1.196059 V) to
2390.9 (1.195486 V) the rail falls 0.573 mV, which drives 45 uA through 41.8 um of the 0.44 um rail
(12.8 ohm at 0.135 ohm a square). From the TopMetal1 strap at x = 2141.08 beside the east south tap
to x = 2458.1 the rail falls 2.53 mV over 324 um (99.5 ohm), 25 uA on average, where the solver's
rail rows carry up to 251 uA. So this row is a joint of the same kind as R5's. Its current is the
rail current that the solver routes through cells' pin joins, and the tab does not carry it.

Two rail rows of the same chain also read above their share in R15, 250.7 uA on 0.44 um of the rail
at (2259.1, 37.8) and (2263.3, 37.8), each 101.75%. They are rail metal in the solver's network, so
the check judges them as wires. They carry the current that the solver draws sideways along the
south rows from the strap beside the tap, as the VSS rows of R5 did before the second VSS strap.

The tab joints and the check
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sign-off's IR solver joins every rectangle of a cell's supply pin to one node, so its current
files give rail current to a tab that carries one cell's current in the metal. That is a fault of
the command's output for this check, not of the grid, and the ``current-density`` row in
``signoff/pending`` says so under ``tool:``. ``make current-density`` stands in for it. It judges
each Metal1 row that runs from inside a cell's pin tab into the rail that the tab joins (or across
it, from a tab on one side to a tab on the other) on the rail's cross-section at the joint, and
lists those rows apart with their cells, for every joint of both nets, in
``build/ppmrx/reports/tab_joints.csv``. A tab is a pin rectangle that touches a Metal1 rail of its
net and reaches out of it. Every other row is judged as before.

The fix for the rail rows is in the grid. A second VDD strap on TopMetal2, 28 um wide between the
first regular VDD strap and the first regular VSS strap (y 91.34 to 119.34 um), carries part of the
current along the south edge, as the second VSS strap does for VSS. Built with the rest of the grid
(trial G3), it moved five cells in the clock tree's repair and cost 6 ps of setup (+0.082 ns). It
lies above every signal layer, so the flow now adds it after the ECO, in the final stage, and the
routed layout stays that of R15 (trial G4: the same components and nets, setup +0.088 ns and hold
+0.047 ns). The record is ``runs/g3_g4_south_vdd_strap.rst``.

``make current-density`` read the files of R16 and of G4, with the tab joints judged on the tab
as before and on the rail as now (scripts of this release, whose lists of the ten worst items of each layer are in ``runs/g3_g4``):

.. list-table::
   :header-rows: 1

   * - Worst item, share of the budget at 1.25 times
     - R16, on the tab
     - R16, on the rail
     - G4, on the tab
     - G4, on the rail
   * - VDD Metal1 tab joint
     - 118.5% (2369.0, 37.6)
     - 70.0%
     - 97.5%
     - 57.6%
   * - VDD Metal1 rail row
     - 101.75% (2259.1, 37.8)
     - 101.75%
     - 86.1%
     - 86.1%
   * - VSS Metal1 tab joint
     - 95.6% (2202.7, 41.3)
     - 51.1%
     - 95.6%
     - 51.1%
   * - VSS Metal1 rail row
     - 65.7%
     - 65.7%
     - 65.7%
     - 65.7%
   * - verdict
     - FAIL
     - FAIL
     - PASS
     - PASS

Of the 112,963 VDD and 116,973 VSS joints of G4, none exceeds its budget on either width. The
second strap takes the worst VDD rail row from 101.75% to 86.1% and the worst VDD joint on the rail
from 70.0% to 57.6%, and the static drop of VDD from 0.904% to 0.881%. With every current of G4
doubled, the check fails at 172.2% on the VDD rail row at (2259.1, 37.8) and at 131.4% on VSS, and
3 joints exceed their budget on the rail (115.2% at the row traced above).

Release 1.2 keeps the grid, and its ECO adds 184 cells in free sites. On its sign-off (trial E5,
whose layout is R18's) the worst VDD rail row is 86.2%, the worst VSS row 65.8% and the worst joint
57.7%, at the same places, with 113,179 VDD and 117,202 VSS joints and none over. Tried again with
sign-off 1.6d on E5's files, ``scripts/trace_row.py`` finds the same joint of ``u_mode.u_convert._282_``
carrying 142.1 uA from the flop's tab centre into the rail (172.5 uA on R16, before the second
strap), so the current files are unchanged in this respect and the ``tool:`` row stays.

Supply results at 1.25 times peak
---------------------------------

``make supply-report`` runs ``scripts/supply_report.py`` on the sign-off's IR-drop results
(``IR_DIR``, with ``report.json`` and ``layout/final.def`` beside it) and writes
``supply_results.rst``, included below, and the drop map ``ir_map.png``. The results give the power
and the run that gave it, the static drop of each rail at the measured peak and at 1.25 times
against 2%, and the current density of every supply wire and via at 1.25 times against 70% of the
technology LEF's limit, by layer and at the ten worst places. The current density is judged with the
functions of ``scripts/current_density.py``. The generator writes every figure, so both files are
written again after each sign-off (``SUPPLY_RUN`` names the run) and are never edited by hand. A run
on R5 takes 7 to 9 min.

The generator writes nothing and fails on a missing or unparsed file, and when a voltage file gives
another worst drop than the sign-off's report. On a copy of R5 without ``VSS.voltage.csv`` it gave::

    supply-report: FAIL, cannot read .../ir/VSS.voltage.csv: No such file or directory; nothing written

It exits 1 after writing when a limit is missed, as the Metal1 rows above do.

.. include:: supply_results.rst

.. figure:: ir_map.png
   :width: 100%

   Static drop of VDD (left) and VSS (right) at the measured peak, from the voltage files of the
   run that the picture names. The tap pins are white squares, the worst pin of each rail is framed
   in black and the SRAMs are framed in grey.

Not yet checked
---------------

- Only the typical corner (1.20 V, 25 C) is run, as the sign-off does. Dynamic drop is not
  analysed.
- The chip grid's own drop adds to the block's and is the chip's to budget.
- Current density of signal wires is not checked.
- The short Metal1 rows of high current in the solver's output are joints between a cell's pin
  tab and the rail (R5's and R15's traced above). The sign-off's current files stay listed under
  ``tool:`` in ``signoff/pending``, and ``make current-density`` judges the joints on the rail.
- The rail rows themselves carry, in the solver, the current that its pin joins draw sideways, which
  is several times what the rail's metal passes at the solver's voltages. They are judged as wires,
  as the solver gives them, and were not re-judged.
