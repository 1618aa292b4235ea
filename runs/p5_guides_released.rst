P5: guides released before the repair
=====================================

P5 is the flow as it stands, on the same netlist as P4 (commit 8f943d8, netlist sha256
8194bca22552). It differs from P4 only in the fixes listed there. It was repeated with the same
figures after P6 and P7, and once more when the CI steps were timed.

Timing after placement
----------------------

Setup at the slow corner (1.08 V, 125 C) after repair, with 5% derates, 0.2 ns of setup
uncertainty, ideal clocks, placement parasitics, scan flops and the RTL's clock gates:

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - clk
     - 0.38
     - 0
     - ``u_slot.bin_end[0]`` to ``u_slot.carry_count[7]``
   * - reg_clk
     - 44.43
     - 0
     - ``u_regport.u_host.hold_wdata[18]`` to itself
   * - sram_read
     - 0.31
     - 0
     - ``u_corr.u_tmpl0.u_macro`` to ``u_corr.capture0[26]``
   * - inputs
     - 0.41
     - 0
     - ``dec_ready`` to ``u_ebuf.fill[8]``
   * - outputs
     - 0.80
     - 0
     - ``u_lane[11]`` scan flop to ``scan_out[12]``
   * - asynchronous
     - 2.16
     - 0
     - ``u_rst_sync.stage2`` to ``u_lane[7].u_logic.u_fold.read_q[14]`` RESET_B (recovery)
   * - crossings (path delay)
     - 0.43
     - 0
     - ``u_regport.u_host.hold_addr[3]`` to ``u_regport.u_core.core_rdata[3]``

Every group meets setup. The repair got there by rebuilding logic, and its
first row shows what the RTL still holds before any repair::

        0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -7.157 |     -479.0 |    565 | u_regport.u_core.core_rdata\[2\]$_DFFE_PP0P_/D
        4r |    4903 |   14527 |     5331 |      0 |   113 |    -0.2% |    0.109 |        0.0 |      0 | u_regport.u_core.core_rdata\[3\]$_DFFE_PP0P_/D

The register read crossing (held address through the read multiplexer to ``core_rdata``) is the
worst of those at -7.16 ns. Synthesis already put the worst slack at -1.70 ns on ideal wires. The
repair rebuilt these cones, so the logic that reaches routing is not the netlist of synthesis.
The long paths belong in the RTL, and the list of ends before repair is kept in
``place_ends_unrepaired.txt`` for each run.

The repair also put in two hold buffers of its own, although only setup was asked for.

Hold at the fast corner on ideal clocks is reported only, since it is judged after the clock tree:

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ns)
     - TNS (ns)
     - Failing ends
   * - clk
     - -0.25
     - -113.9
     - 663
   * - all others
     - 0.06 or better
     - 0
     - 0

The worst hold ends are the write data pins (B_DIN) of the two-port SRAMs, lanes and elastic buffer alike.

Size
----

.. list-table:: Cells by unit after placement
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - u_lane[*] (12)
     - 81,506
     - 1,906,891
   * - u_search
     - 3,957
     - 112,473
   * - u_regs
     - 3,232
     - 83,729
   * - u_slot
     - 3,778
     - 52,641
   * - u_corr
     - 2,581
     - 51,591
   * - u_metric
     - 3,285
     - 48,477
   * - u_regport
     - 2,366
     - 30,161
   * - u_ebuf
     - 1,470
     - 27,971
   * - u_loop
     - 1,839
     - 27,002
   * - u_fbus
     - 439
     - 25,035
   * - u_mode
     - 874
     - 17,828
   * - u_bin
     - 349
     - 14,573
   * - top level, synchronizers, repair and tree buffers
     - 21,386
     - 240,354

In all 127,062 cells and 2.64 mm2 of cells, 66% of the core with the macros. The reset and
``scan_en`` trees hold 4,680 buffers each.

Congestion
----------

The trial global route leaves 54,705 tracks of overflow, 48,821 of them on the vertical layers
(Metal2 and Metal4), and 10.5% of the die above capacity. It was 176,508 in P4. Of the gcell edges
that the congestion report lists, the overflow lies:

.. list-table::
   :header-rows: 1

   * - Place
     - Overflow (tracks)
   * - centre channel, between the lane rows
     - 20,033
   * - over lane SRAM rows 0 and 1
     - 15,288
   * - edge channels
     - 5,084
   * - elsewhere
     - 4,332

Over an SRAM the vertical layers are blocked, so every net that crosses a lane row without a
channel overflows there. The nets that cross the rows are mostly repair buffer nets that drive
the same gate in several lanes of one column, for example::

    net13806: rebuffer13821/Y, u_lane[2], u_lane[3], u_lane[6], u_lane[7], u_lane[11] .u_logic.u_header._2361_/B2

Synthesis shares logic across the lanes (hierarchy is kept only as name prefixes), so one driver
feeds the header match of every lane. Such broadcasts cross the SRAM rows in every column. The
centre channel carries the nets between the north units and the rest, and the placer fills it
with cells of ``u_search``, ``u_regport.u_core`` and ``u_regs``, whose own nets make up most of its
overflow. Neither unit guides for the north and south bands (P6) nor a density limit in the
channel (P7) reduced the overflow, so the flow keeps neither.

Not run or not checked
----------------------

- The clock tree, hold repair, routing and the power grid's drop. The trial global route is not saved.
- Whether the shared logic across lanes can be kept apart in synthesis, or the broadcast
  registered per lane row in the RTL. Either is outside the floorplan.
- The early sign-off run on this DEF passed lock, exceptions, constrained and sdc (SIGNOFF PARTIAL).
