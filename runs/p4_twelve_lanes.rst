P4: twelve lanes, guides kept through the repair
================================================

P4 is the first placement at 12 lanes, at commit 8f943d8 (netlist sha256 8194bca22552), made with::

    git archive HEAD rtl | tar -x -C build/flow/rtl_head
    make place RTL_FILES="$(ls build/flow/rtl_head/rtl/*.sv | tr '\n' ' ')"

The floorplan scripts now count the lane SRAMs in the netlist and take the rows from them, and the
synthesis buffers (5,757) are removed before the core is sized. The floorplan check passes in
full: core 3143.52 x 1965.60 um, die 3163.68 x 1988.28 um (6.290 mm2), 62.0% utilization,
aspect 1.599, 16 macros. The lanes form a 4 x 3 array with a lane band of 317 um under each SRAM.

New in this run are the guides for the frame bus stages (west edge, centre channel, east edge) and
for the bin input's first stage between the south pins, and setup repair at the slow corner. All
guides stayed in force through the repair and the legalization.

Results
-------

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ns)
     - TNS (ns)
     - Failing ends
     - Worst path
   * - clk
     - -0.91
     - -10.3
     - 40
     - ``u_regport.u_core.u_request_sync.sync_out`` to ``u_regport.u_core.core_rdata[0]``
   * - sram_read
     - -0.02
     - -0.02
     - 1
     - ``u_ebuf.u_mem_lo.u_macro`` to ``u_ebuf.capture_entry[14]``
   * - outputs
     - -0.39
     - -0.39
     - 1
     - ``u_lane[11]`` scan flop to ``scan_out[12]``
   * - asynchronous
     - -2.49
     - -129
     - 250
     - ``u_fb_rst_sync.stage2`` to ``u_fbus.fb_out_valid`` RESET_B (recovery)
   * - crossings (path delay)
     - -1.12
     - not summed
     - not counted
     - ``u_regport.u_host.hold_we`` to ``u_regport.u_core.core_rdata[0]``

The trial global route left 176,508 tracks of overflow.

Diagnosis
---------

The frame bus reset reached ``fb_out_valid`` at the east edge through 55 repair buffers strung
across the die, 8.74 ns after the synchronizer, which sat by its pin on the west edge::

    1    0.01    0.10    0.17    4.92 ^ load_slew3294/X (sg13g2_buf_1)
    ...
                  0.05    0.00    8.74 ^ u_fbus.fb_out_valid$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)

In the main reset tree, the leaf buffer ``tree__4451__0_3615`` stood at (3108, 1531) um while its
seven loads in lane 7 lay around (2500, 1000) um, so it took 2.21 ns. The tree had placed it at
the centre of its loads. The legalizer then moved it, because the lane guides fence their bands
against every cell outside the group, and tree and repair buffers join no group. The same held
for every repair buffer that landed in a lane band.

The constant net behind ``scan_out[0]`` (the RTL's tie-off, 4,672 loads once the synthesis
buffers were gone) also got a buffer tree of 584 buffers.

Fix
---

- The guides are taken off after the second global placement, so that the trees, the repair and
  the legalizer see no fences (P5).
- Both ``clk`` reset synchronizers join the centre guide, so their trees start among their loads.
- Nets driven by tie cells get no buffer tree.
