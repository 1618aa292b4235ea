P7: cell density limit in the centre channel
============================================

In P5 the centre channel holds the worst overflow, and the cells of ``u_search``, ``u_regport`` and
``u_regs`` that the placer put there. P7 held the channel between the lane guides, from the bottom
lane band to the top lane row, to 20% cell density during global placement
(``create_blockage -max_density 20`` in four pieces around the centre guide, removed with the guides).
Same netlist as P4 to P6.

A first attempt with one piece over the whole channel stopped in global placement, because the
blockage also covered the centre guide::

    [ERROR GPL-0301] Utilization 222.054 % exceeds 100% in region centre.

.. list-table::
   :header-rows: 1

   * - Figure
     - P5
     - P7
   * - clk WNS (ns)
     - 0.38
     - 0.37
   * - asynchronous WNS (ns)
     - 2.16
     - 1.94
   * - Overflow (tracks)
     - 54,705
     - 60,610
   * - In the centre channel (listed edges)
     - 20,033
     - 23,504
   * - Over lane SRAM rows 0 and 1 (listed edges)
     - 15,288
     - 14,062

The channel's overflow did not fall, so its congestion comes from the routes through it rather
than from the cells in it. The flow keeps no blockage there.
