P3: first placement of the full RTL
===================================

P3 is the first run with every unit in the RTL, at commit 466b592 (netlist sha256 819066334aaf),
with the flow as it stands. It was made with::

    git archive 466b592 rtl | tar -x -C build/flow/rtl_head
    make place RTL_FILES="$(ls build/flow/rtl_head/rtl/*.sv | tr '\n' ' ')"

Floorplan
---------

Synthesis gave 138,148 cells, 33,061 of them registers. Counting each flop at the area of its
scan twin, the cells take 3.07 mm2 and the 20 SRAMs 1.83 mm2, so 62% utilization at an aspect
of 1.6 gives a core of 3558.72 x 2226.42 um and a die of 3578.88 x 2249.10 um (8.05 mm2). The
die misses the 7 mm2 bound, and the floorplan check fails on it. Everything else in that check
passes: utilization 61.9%, aspect 1.598, macros R0 and MX inside the core with their 5 um
halos, pins on their edges, the ten supply taps, and 16 scan chains (15 of 2,198 or 2,199
``clk`` flops, chain 15 of 85 ``reg_clk`` flops).

The lanes make the difference: they hold 2.58 mm2 of cells, 161,000 um2 each. The north and
south bands are sized from their units' area (320 and 260 um), which leaves each lane a logic
band 275 um tall, and the guides reach halfway to the neighbouring columns, so each lane's cells
fill 65% of their guide.

.. list-table:: Cells by unit after placement
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - u_lane[*] (16)
     - 113,984
     - 2,581,155
   * - u_search
     - 4,588
     - 119,994
   * - u_regs
     - 3,588
     - 86,342
   * - u_slot
     - 4,004
     - 54,274
   * - u_corr
     - 2,654
     - 52,247
   * - u_metric
     - 3,477
     - 49,673
   * - u_regport
     - 2,396
     - 29,950
   * - u_ebuf
     - 1,498
     - 28,223
   * - u_loop
     - 1,966
     - 27,964
   * - u_fbus
     - 391
     - 24,687
   * - u_mode
     - 910
     - 18,080
   * - u_bin
     - 363
     - 14,689
   * - top level, synchronizers, repair and tree buffers
     - 20,600
     - 278,581

Timing after placement
----------------------

Slow corner, ideal clocks, no timing repair yet:

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ns)
     - TNS (ns)
     - Failing ends
     - Worst path
   * - clk
     - -6.65
     - -1664
     - 1234
     - ``u_slot.slot_count[37]`` to ``u_loop.error_scaled[9]``
   * - reg_clk
     - 41.75
     - 0
     - 0
     -
   * - sram_read
     - -0.96
     - -2.06
     - 16
     - ``u_lane[7].u_hist.u_macro`` A_DOUT to ``u_lane[7].u_logic.u_fold.read_q[1]``
   * - inputs
     - -1.03
     - -73.4
     - 189
     - ``fb_in_data[30]`` to ``u_fbus.west_data[30]``
   * - outputs
     - 0.63
     - 0
     - 0
     -
   * - asynchronous
     - -1.20
     - -301
     - 548
     - ``u_rst_sync.stage2`` to ``u_lane[10]`` RESET_B (recovery)
   * - crossings (path delay)
     - -6.19
     - not summed
     - not counted
     - ``u_regport.u_host.hold_addr[2]`` to ``u_regport.u_core.core_rdata[1]``

- The timing loop's accumulator update from the slot former is 30 gates deep, with weak cells
  driving 0.1 pF, since nothing is sized before the tree; synthesis already estimated it 0.6 ns short.
- The register read from the held address through the read multiplexer to ``core_rdata`` runs
  12.3 ns against the crossing bound of 6.666 ns. That is a structure of the RTL, not of the layout.
- The SRAM read data (5.79 ns clock-to-output) reaches its register through four buffers; the
  early SRAM clock that the plan calls for is not built yet.
- The reset tree reaches the lanes 7.3 ns after the synchronizer; the clock tree's latency,
  absent here, is added to the required time of a recovery check.
- Hold at the fast corner, before the tree, is -0.26 ns at the lane SRAMs' write data (B_DIN).
- Three top-level buffers of the ``scan_en`` tree see a slew of up to 2.80 ns against 2.51, and
  one SRAM output pin is over its capacitance limit.

Congestion
----------

A trial global route (not saved) leaves 333,312 tracks of overflow in its congestion table, on
about 138,000 gcell edges, and
the router judges that it will not close. The worst edges lie at the sides of the central channel
and over the SRAM strips, where vertical layers have no room, and they carry the reset and
``scan_en`` tree nets and the search controller's gather. Average use is 50% on Metal2 and 65 to
70% on Metal3 to Metal5.

Not run or not checked
----------------------

- Timing repair, the clock tree, routing, the power grid's drop and every sign-off check but the
  early one. The early sign-off run on this placed DEF passed lock, sdc, constrained and exceptions
  in both modes (SIGNOFF PARTIAL, as an early run always is).
- The shift mode was not timed in the flow, and the reset bypass paths that only shift mode uses
  were not repaired.
