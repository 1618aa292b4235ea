Layout runs
===========

Each row is one run of the flow at full size, from synthesis through placement. The flow's own
files were not yet committed at these runs, and the RTL was read from the working tree, so the
commit is the one that the working tree stood on; the netlist's hash is in each run's record.
Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 0.2 ns of setup uncertainty, on
ideal clocks and placement parasitics, before any timing repair. Hold is the worst at the fast
corner, also on ideal clocks. Overflow is the total of the trial global route's congestion table, in tracks over capacity.
Area is the cell area after placement, macros excluded. No run has reached detailed routing, so
there is no DRC count yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk (ns)
     - TNS clk (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Cells
   * - P1
     - 7253fa4
     - placement
     - -8.61
     - -3022
     - not read
     - not run
     - not run
     - not read
     - not read
   * - P2
     - 7253fa4
     - placement
     - -6.18
     - -2716
     - not read
     - not run
     - not run
     - not read
     - not read
   * - P3
     - 466b592
     - placement, trial global route
     - -6.65
     - -1664
     - -0.26
     - 333,312
     - not run
     - 3.37
     - 160,419

- P1 and P2 compare unit guides for the north and south bands (:doc:`p2_edge_regions`).
- P3 is the flow as it stands (:doc:`p3_first_rtl`).

Before the RTL elaborated, the flow was brought up on a generated stand-in netlist kept outside
the repository. What that decided about high-fanout nets is in :doc:`p0_buffer_trees`; its
figures say nothing of the design.
