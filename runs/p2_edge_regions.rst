P2: guides for the north and south units
========================================

The plan puts the search and mode controllers, the register file and port, and the elastic
buffer in the north band, and the slot former, timing loop, correlator and metric unit in the
south. P2 kept these units in their bands with inclusive regions, like the lanes; P1 left them free.
Both ran on commit 7253fa4 with dies of 3578.88 x 2249.10 um. Their netlists were not hashed, so
that they were the same netlist is likely but was not checked.

.. list-table::
   :header-rows: 1

   * - Group (WNS, ns)
     - P1, no edge guides
     - P2, edge guides
   * - clk
     - -8.61
     - -6.18
   * - sram_read
     - -0.12
     - -4.79
   * - inputs
     - -1.26
     - -11.18
   * - asynchronous
     - -2.47
     - -7.28

The guides shortened the timing loop's worst path but broke the rest. The template SRAMs'
read data then crossed 0.8 mm through three ``max_cap`` buffers, and the reset and test nets
picked up strings of repeaters at 0.6 ns each, because the top-level cells between the regions
were spread over the whole die at 10% density. The flow keeps guides for the lanes only.
