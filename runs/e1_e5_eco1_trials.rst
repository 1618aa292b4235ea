Trials E1 to E5: the functional ECO of release 1.2
===================================================

The ECO takes the resynthesized RTL of release 1.2 into the final routed layout of 1.1 (final DEF
sha256 92d2be5acc7e) in one scripted stage, ``make eco1`` (``flow/eco1.tcl``). Each trial ran the
stage in under a minute at 8 threads, on the 1.1 layout rebuilt in the same build folder, and was
judged by the sign-off configuration ``signoff/ppmrx_eco1.toml``. The trials are not clean-checkout
runs, and the bench of 1.2 was not yet in E1 to E4.

The ECO's files that this record names (``eco/``, ``flow/eco1.tcl``, ``signoff/ppmrx_eco1.toml`` and its scripts and targets) are those of commit 02dcae4, release 1.2. They left the tree with release 2.0, whose RTL holds the counter.

Netlist update
--------------

The router's netlist update took the synthesized netlist of the patched RTL into the layout. Given
that netlist as it came from synthesis, with plain flops and ``scan_out`` tied low, it kept the logic
but took the layout's scan flops for flops that no longer serve: 27,208 flops would have changed to
plain cells, 24 flops and their chains would have gone, and 33,622 cells in all would have been
removed.

``scripts/eco_scan_netlist.py`` now writes the layout's scan cells and chain order into the new
netlist first, and inserts the new flops into two chains. With it, the update keeps every flop and
chain of 1.1: 33 registers come and none goes or changes its cell, 137 cells come and 16 go, and
206 nets change their pins. The update's own report lines are in ``tools/README.rst`` (Functional
ECO).

The first RTL patch put the count into the register part of the read multiplexer. Its cone changed
13 gates and 4 others in place, and the read register's bit 11 then missed setup by 0.262 ns on the
flow's extraction, on a path from ``u_regport.u_core.access_addr[4]`` through the address decode
that in 1.1 had 0.2 ns to spare. The patch now reads the count through a fourth registered part,
ORed into the held read data in the answering cycle, which changes only the 16 OR gates of the
register port's held read data: the flow's worst clk slack went back to +0.214 ns (1.1: +0.213).

What each trial changed and found
---------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Sign-off result
   * - E1
     - first full ECO, every 1.1 cell locked, old fill returned by name where no new cell stands
     - grid failed: 344,776 supply pins on no net. The session read the DEF, which holds no global
       connection rules, so the returned fill, the new leaf buffers and the repair's cells were not
       joined to VDD and VSS. The IR check then stopped on the unjoined leaf buffers. frozen failed
       on 348 except names of fill, which the check does not count as changes.
   * - E2
     - the grid's global connections, the frozen table without fill
     - every check of logic, timing, layout and decks passed, but setup fell to +0.040 ns
       (R17: +0.088). The worst path, ``u_bin.lane_fc[3]`` to ``u_lane[6].u_logic.u_fold.hyp_q[1]``,
       launched from ``clkbuf_leaf_123_clk`` on ``clknet_10_14__f_clk``, which had taken a new leaf
       buffer 193 um from its driver.
   * - E3
     - leaf buffers 20 um from the parent's driver, the wire to the new flops their own
     - setup +0.0766 ns, hold +0.0471 ns (``--only slack,electrical``); ``clknet_10_14__f_clk``
       still took a leaf, for the lock-loss pulse flop, and its launch was still about 11 ps later
   * - E4
     - the parent chosen by the setup slack of the paths its registers launch, on 1.1's
       extraction, with hold of at least 0.13 ns on what they capture
     - setup +0.0879 ns, hold +0.0470 ns, as R17 (``--only slack,electrical``)
   * - E5
     - the bench of 1.2, the goals' bounds; the full sign-off with ``--record``
     - see the release record

The clock choice is by arrival too: the new leaf's parent must have leaves whose arrival, plus the
wire to the new leaf at the plan's 0.2 ps a micron, lies within 0.15 ns of the median leaf arrival,
only nets driven by a buf_8 or buf_16 are taken, and each parent takes one new leaf. In a try between
E2 and E3 without those two rules, three new leaves went onto ``clknet_10_15__f_clk``, which a
buf_1 drives, and the extracted skew of clk at the slow corner rose to 0.545 ns.

Clock tree check on the final layouts
-------------------------------------

``make check-clocks`` holds the tree stage's reports of 1.1 to the plan's skew of 0.2 ns, and
passed on them (0.128 ns at the slow corner). The ECO writes the same tables from the final layouts,
on placement estimates (``build/eco1/reports/clocks_start`` for 1.1, ``clocks`` for 1.2) and on
extraction (``clocks_start_extracted``, ``clocks_extracted``). Both layouts miss the plan's bound at
the slow corner, and the ECO leaves the spread as it was:

.. list-table::
   :header-rows: 1

   * - clk at the slow corner
     - 1.1 final, estimates
     - 1.2 final, estimates
     - 1.1 final, extracted
     - 1.2 final, extracted
   * - earliest, mean, latest register arrival (ns)
     - 1.735, 1.912, 2.025
     - 1.735, 1.912, 2.025
     - 1.931, 2.103, 2.259
     - 1.931, 2.103, 2.260
   * - skew (ns)
     - 0.291
     - 0.291
     - 0.328
     - 0.329

The earliest registers are the register port's (``u_regport.u_core.access_addr[11]``), the latest
the header table words of lane row 1. The spread grew after the tree stage, in the repair and
routing stages of 1.1, and was never judged there. ``make eco1-check-clocks`` therefore fails, and
the item is open for both releases.
