P0: trees for high-fanout nets
==============================

This bring-up ran on a generated stand-in netlist (about 110,000 cells, 16,900 flops, the
plan's ports and SRAM instance paths), not on the design. It decided how the resets and
``scan_en`` are buffered.

Cause
-----

The repair step buffered the synchronized reset, ``test_mode`` and ``scan_en``, each with about
17,000 loads, as long strings of buffers. The worst recovery path ran through 45 buffers in
series, some of them ``sg13g2_buf_1`` driving 0.26 pF::

    u_rst_sync.stage2 -> _3221_ (mux2) -> 45 x load_slew*/rebuffer*/fanout* -> r7[0]/RESET_B
    11.35 data arrival time, -5.35 slack

Timing-driven incremental placement added its own rebuffering to the same nets.

Fix
---

- The second global placement is no longer timing-driven.
- ``flow/buffer_trees.tcl`` builds a balanced tree for every signal net with more than 200 loads:
  groups of 8 loads split by bisection, a buffer at each group's centre, leaves
  ``sg13g2_buf_4`` and upper levels ``sg13g2_buf_8``.
- The tree is legalized before the repair and held with dont-touch, because the repair shrank
  its buffers to ``sg13g2_buf_1`` and strung chains between its levels again.

.. list-table::
   :header-rows: 1

   * - Step
     - inputs WNS (ns)
     - asynchronous WNS (ns)
   * - repair only, timing-driven second placement
     - -5.35
     - not grouped
   * - repair only
     - -3.13
     - -2.47
   * - tree, then repair over it
     - -7.34
     - -7.16
   * - tree held, legalized before the repair
     - -1.86
     - -0.66

The third row also had taller lane bands than the others, so it is not a clean comparison. A tree
split weighted against crossing the SRAM strips (height counted four times) was tried on the
design's P3 netlist, before the top level of each tree was left to the repair. The congestion
table's total went from 329,577 to 331,061 tracks and the asynchronous group from -1.71 to
-2.49 ns, so it was not kept.
