P6: guides for the north and south units
========================================

P6 tried again what P2 had tried at 16 lanes: the north units (``u_search``, ``u_mode``, ``u_regs``,
``u_regport``, ``u_ebuf``) kept in the band above the top lane row, and the south units
(``u_slot``, ``u_loop``, ``u_corr``, ``u_metric``) in the band below the bottom one, with the bin
stage guide cut out of it. Unlike P2, the guides were taken off after global placement, as in P5.
Same netlist as P4 and P5.

.. list-table::
   :header-rows: 1

   * - Figure
     - P5
     - P6
   * - clk WNS (ns)
     - 0.38
     - 0.23
   * - asynchronous WNS (ns)
     - 2.16
     - 0.63
   * - Overflow (tracks)
     - 54,705
     - 141,589
   * - Die above capacity
     - 10.5%
     - 22.5%

Timing still met, but the overflow grew by 2.6 times. It moved into the north band and the west
half of the lane array (tightest gcell at (1411, 1613) um, 601% of capacity), where the packed
north units meet the routes down to the lanes. With the units free, as in P5, the placer spreads
them into the centre channel, which costs less. The flow keeps no guides for the north and south units.
