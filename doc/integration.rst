Integration notes
=================

``ppmrx`` is one flat hard block in IHP SG13G2, placed in the chip as a macro with its own power
grid, clock trees and scan chains. These notes give what the chip team needs to place it, feed it,
time it and test it. Ports and registers are specified in the LINZ-PPMRX interface, and the units
behind them in the LINZ-PPMRX plan.

These notes describe release 2.0, the layout that is handed off. It is a new base layout built by
the full flow from its RTL, with the outline, ports, pin shapes and pin order of release 1.2, so a
floorplan made for 1.1 or 1.2 takes it unchanged. Every figure here comes from the release run R19,
the clean-checkout build of commit 7b965e3 and its full sign-off, unless a row names another run.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 3231.84 x 1988.28 um (6.426 mm2), origin at (0, 0)
   * - core
     - 3211.68 x 1965.60 um, from (10.08, 11.34) to (3221.76, 1976.94)
   * - cell rows
     - 520 rows of ``CoreSite`` (0.48 x 3.78 um), split around the SRAMs
   * - layers used
     - cells and signals on Metal1 to Metal5, the grid on Metal1, Metal5, TopMetal1 and TopMetal2

The die, the core and every signal pin are those of release 1.2, read at the floorplan from
``signoff/ppmrx_1v2_outline.def`` (LINZ-PPMRX plan, Outline and pins). The sign-off's frozen check holds
ports, pins, pin order and outline against that file, and ``make outline-check`` holds the same and the
supply taps, line by line. Release 1.1 sized the core from its cells at 62% utilization; with the
counter, ``REVISION`` and the spare islands, 2.0's cells fill the same core to 62.5% at the floorplan.

Pins
----

The pins are those of release 1.2 and 1.1. Signal pins are 0.2 x 0.72 um on Metal2 along the north and south edges and 0.72 x 0.2 um on Metal3
along the west and east edges, centred 0.36 um inside the die edge. The pin placer set them in no
bit order within a group, so the LEF view is the reference for each pin. The table gives the span of
the pin centres along each edge, in um from the die origin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span (um)
   * - south
     - Metal2
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - x 388.32 to 969.12
   * - south
     - Metal2
     - ``fe_bins[47:0]``, ``fe_valid``, ``clk``
     - x 1426.08 to 1473.12 (``clk`` at 1473.12)
   * - south
     - Metal2
     - ``rst_n``
     - x 1805.28
   * - north
     - Metal2
     - ``dec_ready``, ``dec_valid``, ``dec_data[39:0]``, ``dec_first``, ``dec_order[1:0]``
     - x 1526.88 to 1705.44
   * - west
     - Metal3
     - ``fb_in_data[127:0]``, ``fb_in_valid``, ``fb_rst_n``
     - y 998.34 to 1232.70
   * - west
     - Metal3
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - y 1392.30 to 1459.50 (``reg_clk`` at 1459.50)
   * - east
     - Metal3
     - ``fb_out_data[127:0]``, ``fb_out_valid``
     - y 999.18 to 1232.70

Each bit of ``fb_out_data`` leaves within 11 um of the height at which the same bit of
``fb_in_data`` enters, so the chip's frame bus runs straight through the block.

Supply
------

The block takes one supply, VDD and VSS at 1.2 V, at ten tap pins of 20 x 20 um on TopMetal2. Each
tap lies on a tap strap of the block's own grid along the north or south edge, on a patch of its net
of the pin's size. The VSS straps lie 24 um further in than the VDD straps. The straps are 19 um
wide and 5 um apart, as the kit's rule TM2.bR asks beside a wide line over a long run, so each pin
reaches 0.5 um past its strap on either side, and the two pins of a pair face each other 4 um apart
over their 20 um, as in release 1.2. A second VSS strap of 18 um runs above the south pair, and
a second VDD strap of 28 um above the first regular VDD strap, from release 1.1 on.

.. list-table::
   :header-rows: 1

   * - Strap
     - Centre y (um)
     - x (um)
     - Width (um)
   * - VDD, north
     - 1956.94
     - 36.08 to 3146.08
     - 19
   * - VSS, north
     - 1932.94
     - 86.08 to 3196.08
     - 19
   * - VDD, south
     - 11.34
     - 36.08 to 3146.08
     - 19
   * - VSS, south
     - 35.34
     - 86.08 to 3196.08
     - 19
   * - VSS, south, second strap
     - 60.34
     - 86.08 to 3196.08
     - 18
   * - VDD, south, second strap
     - 105.34
     - 36.08 to 3146.08
     - 28

The LEF view blocks every layer that the block uses over the whole die, TopMetal2 included, so the
chip's wiring may touch the block only at its pins. The chip's TopMetal2 must therefore reach each
tap on the pin itself and must stay off the rest of the block.

The tap currents below are copied from R19's supply results (Power grid and supply, Current of
each supply tap), where the generator takes them from the sign-off's solved grid at the measured
peak of 376.6 mW. The taps of each rail add up to the 313.8 mA that this power draws at 1.2 V.

.. list-table::
   :header-rows: 1

   * - Net
     - Edge
     - Pin centre x (um)
     - Pin centre y (um)
     - Peak (mA)
     - At 1.25 times peak (mA)
   * - VDD
     - north
     - 813.000
     - 1956.940
     - 59.56
     - 74.45
   * - VDD
     - north
     - 1615.920
     - 1956.940
     - 46.84
     - 58.55
   * - VDD
     - north
     - 2418.840
     - 1956.940
     - 58.59
     - 73.24
   * - VDD
     - south
     - 1080.530
     - 11.340
     - 73.05
     - 91.31
   * - VDD
     - south
     - 2151.310
     - 11.340
     - 75.76
     - 94.70
   * - VSS
     - north
     - 813.000
     - 1932.940
     - 70.92
     - 88.65
   * - VSS
     - north
     - 1615.920
     - 1932.940
     - 55.66
     - 69.58
   * - VSS
     - north
     - 2418.840
     - 1932.940
     - 69.10
     - 86.38
   * - VSS
     - south
     - 1080.530
     - 35.340
     - 60.14
     - 75.17
   * - VSS
     - south
     - 2151.310
     - 35.340
     - 57.96
     - 72.45

The block's share of the IR budget is a static drop of 2% per rail at 1.25 times the peak power,
and a DC current density of 70% of the technology LEF's limit on every supply wire and via. The
drop of the chip's grid up to the taps adds to the block's and is the chip's to budget.

On R19 the static drop at 1.25 times the peak is 1.112% on VDD and 1.064% on VSS, 55.6% and
53.2% of the block's share. The current density is within its share everywhere by
``make current-density``: the worst VDD Metal1 rail row takes 63.6% of it, the worst VSS Metal1 row
63.3%, the worst joint of a cell's pin tab and its rail 48.3%, and every other layer under 34%
(Known misses gives why the check is our own).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period, func
     - Period, shift
     - Insertion delay, slow / typical / fast (ns)
   * - ``clk``
     - ``clk``, south
     - 6.666 ns (150 MHz)
     - 40 ns
     - 2.238 / 1.447 / 0.996
   * - ``reg_clk``
     - ``reg_clk``, west
     - 50 ns (20 MHz)
     - 40 ns
     - 0.426 / 0.277 / 0.189

The insertion delay is the mean clock arrival from the clock port at the clock's registers, as R19's
sign-off reports it on extracted parasitics (its figures ``clock_arrival_*``, equal in both modes).
The ``reg_clk`` tree is short because the register port's ``reg_clk`` side sits by its pins. The plan
limits the insertion delay of ``clk`` to 2.5 ns slow and 1.3 ns fast, and ``make check-clocks`` holds
that limit by the plan's own definition at the tree stage and on the final layout's extraction. On the
final layout of R19 the skew of ``clk`` is 0.276 ns at the slow corner, over the plan's 0.2 ns, and one
lane SRAM is clocked 0.259 ns ahead of the lane registers where the plan asks for 0.3 to 0.7 ns (Known
misses). The two clocks are asynchronous to each other, and every crossing between them is inside the
block. The constraints hold 0.2 ns of setup and 0.05 ns of hold uncertainty and 5% derates on cells and
wires.

Port budgets
------------

The budgets are the input and output delays of ``constraints/ppmrx_func.sdc`` and
``constraints/ppmrx_shift.sdc``. They count from the mean clock arrival at the block's registers,
not from the clock port. An input budget is the time that the chip may take from its launching edge
to the block's pin, and an output budget the time that the chip needs from the block's pin to its
capturing edge, with the chip's clock at its registers aligned to the block's insertion delay. The
minimum delay is 0 on every port. Inputs are timed as driven by sg13g2_buf_2 and outputs into
20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, func (ns)
     - Output, func (ns)
     - Input and output, shift (ns)
   * - ``fe_bins``, ``fe_valid``
     - ``clk``
     - 2.7
     -
     - 16
   * - ``fb_in_data``, ``fb_in_valid``
     - ``clk``
     - 3.6
     -
     - 16
   * - ``fb_out_data``, ``fb_out_valid``
     - ``clk``
     -
     - 3.6
     - 16
   * - ``dec_ready``
     - ``clk``
     - 3.0
     -
     - 16
   * - ``dec_data``, ``dec_valid``, ``dec_first``, ``dec_order``
     - ``clk``
     -
     - 3.0
     - 16
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 25.0
     -
     - 16
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     -
     - 25.0
     - 16
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 3.0
     - 3.0
     - 16
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``reg_clk``
     - 3.0
     - 3.0
     - 16
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - held at 0
     -
     - held at 1

The three reset ports have no clocked budget. Their paths to the reset pins of the flops are
bounded to 6.666 ns (one ``clk`` period, clock latency ignored) in both modes and have no hold
check. In func mode that bound covers the wire to each synchronizer, and in shift mode, where
``test_mode`` bypasses the synchronizers, the whole path to every reset pin.

Frame bus
---------

``fb_in_data`` and ``fb_in_valid`` are registered at the west edge, at the die centre and at the
east edge, so ``fb_out_*`` gives the frame of exactly three ``clk`` cycles before. ``fb_out_data``
holds the last valid frame while ``fb_out_valid`` is low. The valid bits are reset by ``fb_rst_n``
alone, and frame data is never reset, so a receiver reset never touches a frame in flight. The
testbench's frame-bus checker holds the latency in every cycle of every run.

Resets
------

Each reset is active low, asserted asynchronously and released through a two-flop synchronizer in
the block. The three may be asserted in any order and may overlap, and a reset longer than its
minimum behaves the same.

.. list-table::
   :header-rows: 1

   * - Reset
     - Released on
     - Minimum assertion
     - What it does alone
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - clears the ``clk`` domain but the frame bus and the register port; the configuration
       returns to its reset values and ``dec_valid`` falls, while the frame bus keeps running; a
       register request that it cuts is acknowledged once (from release 3.0)
   * - ``fb_rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - clears the three frame-bus valid bits, so ``fb_out_valid`` stays low until new frames
       arrive; everything else keeps running
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 ``reg_clk`` cycles (200 ns)
     - clears both sides of the register port and drops ``reg_ack``; an access already made
       completes, and the receiver keeps its configuration; from release 3.0 the ``clk`` side takes
       it on ``clk`` edges, so ``clk`` must run while ``reg_rst_n`` is asserted

No port accepts a transfer while the logic behind it is in reset, and the first cycle after a reset
ends may carry one. The LINZ-PPMRX interface (Clocks and resets) gives the full rules.

Scan
----

The block has full scan in 16 chains from ``scan_in[n]`` to ``scan_out[n]``. Chain 15 holds the
``reg_clk`` flops, the register port's spare flops among them, and chains 0 to 14 the ``clk`` flops,
148 spare flops included. The chains are stitched by location after the first global placement. For
shift, ``scan_en`` and ``test_mode`` are both 1 and both clocks run at 40 ns. ``test_mode`` holds every
clock gate open and takes each reset past its synchronizer. Both must be 0 in functional use. The
SRAMs' BIST pins are tied off in their wrappers, so the memories are tested through the functional
paths.

``make scan-sim`` on the final netlist of R19 shifted a walking one and a random pattern through
every chain, and each came out after exactly its length:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each, 2.0
     - Flops in each, 1.2
   * - 0 and 7
     - ``clk``
     - 1,821
     - 1,809 to 1,842
   * - the other 13 of 0 to 14
     - ``clk``
     - 1,822
     - 1,809 to 1,842
   * - 15
     - ``reg_clk``
     - 93
     - 85

A full load of the longest chain takes 1,822 cycles, 72.9 us at 40 ns (1,842 cycles in 1.2).

Views
-----

``make views`` writes the hand-off views of release 2.0 into ``build/ppmrx/views`` from the final
layout, one corner and one mode a session. A view never starts the flow. A missing layout stops make,
and the GDS and netlist copies must be newer than the layout's database, so ``make gds`` comes first.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - layout
     - ``ppmrx.gds``
     - copy of the final GDS, with the cells' layouts merged in
   * - netlist
     - ``ppmrx.v``
     - copy of the final netlist, antenna diodes and tie cells in, fill cells out
   * - abstract
     - ``ppmrx.lef``
     - the final database, with every layer that the block uses blocked over the whole die
   * - parasitics
     - ``ppmrx_<corner>.spef``
     - the nominal extraction, with capacitance scaled by 1.12 at slow and 0.88 at fast
   * - timing models
     - ``ppmrx_<mode>_<corner>.lib``
     - flat timing of the final database with its SPEF and the mode's SDC without
       ``set_driving_cell``
   * - constraints
     - ``ppmrx_<mode>.sdc``
     - the committed SDC as read with all three corners and their parasitics

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, and the modes
``func`` and ``shift``. The models are written from an SDC without ``set_driving_cell`` because a
model would otherwise count the clock port's driver into every arc.

``make views-check`` builds the views and reads each one back as an integrator would.
``VIEWS_MUTANT`` puts one bad view in (``lef-pin``, ``lef-size``, ``sdc-period``, ``spef-net``,
``swap`` or ``scale``) to show the check failing. The read-back compares these:

- the LEF against the final database (size, every pin with its shapes, direction and use, the
  obstruction layers, and the cover over the SRAMs and the grid)
- the LEF placed as a macro in a one-instance top with ``check_placement``, inside the top's die,
  with every LEF pin connected and every netlist port on a LEF pin of the same name
- the GDS top cell and its extent against the LEF
- each Liberty model against flat timing of the netlist with its SPEF, for 8 ports in func mode and
  4 in shift mode at all three corners, within 20 ps
- clock-to-output of the fast models below that of the slow ones
- the SPEF's annotation of every driver that has a load
- the written SDC against the committed one, by slack at every corner, with every object query
  finding something

It does not compare these:

- the models at any input slew but zero, any clock but an ideal one at the block's pin, or any
  load but 20 fF
- the models' clock-tree-path, pulse-width and period arcs
- ports outside the list of 8 and 4
- the reset ports' ``set_max_delay`` bound, which the model does not represent, so ``rst_n``
  becomes a plain setup arc
- ``scan_en`` and ``test_mode``, which have no arcs because case analysis holds them
- agreement with an independent timer, since the models and the flat timing come from the same one
- a routed top, DRC or LVS of the GDS copy, none of which was run
- the SDC views with anything but the flat netlist, because their port budgets name inner
  registers with ``-reference_pin``

``make views`` and ``make views-check`` were run on the layout of trial W10, whose final DEF is R19's,
after its sign-off (``make signoff`` does not build them). The read-back passed: every model value lay
within the 20 ps tolerance of flat timing at all three corners in both modes, and every other
comparison above held. ``make pins-check`` compared that LEF view with the hand-off LEF of release
1.2 and found the size and all 472 pins alike.

Known misses
------------

- Current density is judged by our own check. The sign-off's IR solver joins every rectangle of a
  cell's supply pin to one node, so its current files give rail current to pin tabs; the joints are
  judged on the rail's cross-section by ``make current-density``, and the item stays in
  ``signoff/pending`` under ``tool:`` (Power grid and supply, VDD Metal1 row of R15).
- In 2.0 and 2.1 the clock skew of ``clk`` on the final layout is 0.276 ns at the slow corner on its
  extraction, over the plan's 0.2 ns, and ``u_lane[10]``'s SRAM is clocked 0.259 ns ahead of the lane
  registers, under the plan's 0.3 ns. The sign-off's clocks check passes, with a skew of 0.315 ns and a
  slew of 66 ps, and its setup and hold checks pass at every corner. Release 3.0's final layout
  leads the lane SRAMs by 0.475 ns or more and spreads ``clk`` over 0.185 ns at the slow corner,
  read with the technology LEF's via resistance as the sign-off reads it, within the plan's 0.2 ns
  (run R27). Those figures of 2.0 and 2.1 were read with a tenth of
  that via resistance and are optimistic in the same way.
- Release 2.1 is the first metal-only change on 2.0 (plan, Sticky lock-lost bit). It changes the
  masks of Metal1, Via1, Metal2, Via2 and Metal3 and leaves every base layer, Via3 and every layer
  above; its views were made and checked in run R20. The revision flip of the plan (Metal revision)
  was made for bit 0 only.
- In 2.0 and 2.1 ``rst_n`` also resets the ``clk`` side of the register port, so a request that it
  cuts may act again after its acknowledge, ``reg_ack`` may fall while ``reg_req`` is high, and a
  read may return 0 (LINZ-PPMRX interface, Requests that meet). Firmware for them waits for each
  ``reg_ack`` and drops ``reg_req`` before it asserts ``rst_n``. Release 3.0 keeps the handshake
  across ``rst_n`` and gives one outcome for each moment of the reset.
- In 2.0 and 2.1 a reset during a template write can write another word of either template SRAM.
  Firmware for them writes the templates again after such a reset. Release 3.0 changes no template
  word but the one that the write addresses.
- Release 3.0, a new base layout with the function of 2.1, ``REVISION`` 0x0000_3000 and the repairs
  of the register port, ``RES``, the miss limit and the template writes, is in work and has no
  hand-off views yet. Its base layout keeps the outline, pins, pin order and taps of 1.2, so the
  chip's floorplan takes it unchanged, and its peak power is 377.9 mW (layout T4) before the power
  measures that the plan gives (Power recovery). A register access now takes three ``clk`` cycles more from its access to
  ``reg_ack``.
- The kit's extra DRC rules and the density rules were not run. IR drop is solved at the typical
  corner only, dynamic drop is not analysed, and the current density of signal wires is not
  checked.
- No top was built, so how the chip's TopMetal2 reaches the taps and how a top routes to the
  pins have not been tried.
- Four mutant changes survive without a test or a proof (Top-level testbench, Survivors of 2.0 and
  2.1).
