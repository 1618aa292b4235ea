Release 2.1 trials: the new branches alone
=========================================

Trial M5 routed every changed net of the ECO whole, which changed the masks of Metal1 to Metal5 and
Via1 to Via4 for new wiring that lies on Metal1 to Metal3. These runs keep each changed net's old
wires and route only what the connection change needs (doc/plan.rst, Sticky lock-lost bit). The start
is release 2.0's final DEF, sha256 98a5eca22113, as for M1 to M5.

M6: trim, branches and splice
-----------------------------

``scripts/eco_trim.py`` reads the old routes as graphs of segments and vias cut at their junctions.
It removed the whole route of the nine tie nets, five statements of ``_0667_`` (the via stack and the
51 um of Metal3 to ``_381_`` D) and one via of ``_6171_``, the Via1 onto ``L_LO``:

.. code-block:: text

   _6171_: removed Metal1 ( 2349120 163170 ) Via1_XY
   _6171_: cut end Metal2 2349120 163170 is the target
   _0667_: target Metal3 ( 2321300 268380 ) ( 2328460 268380 )
   u_spare_regs._0012_: target Metal2 ( 2269920 113480 ) ( 2269920 128020 )

Ten nets gained pins. Each got a branch net in the scratch session, with its joining pins and a pin
shape on the target, cut out of the held copy. The first scratch route inserted an antenna diode in
place of a filler: a branch alone has no driver, so the router's cure saw open gate area on three of
them. The cure is now left out of the scratch route and the antenna check reads the spliced layout.
The scratch router finished its first pass with no violation and then counted 16 at its closing check
(Min Area on Metal2 and Metal3 and one Via2 enclosure), all at the cut-outs around the branch pin
shapes, where the held copies end short. The spliced layout has no such cut-out, and the router's own
checker, run in the final session on the spliced DEF, counts none.

.. code-block:: text

   eco_splice: 27 nets changed, 19 keep part of their route, 10 branches joined, 145749 kept as in the start DEF
   [INFO DRT-9903] check_drc: 0 violations.
   router violations                     0
   antenna nets                          0

   mask          removed    added
   Metal1             28       26
   Via1               28       26
   Metal2             71      271
   Via2               18       90
   Metal3             29      162

Flow extraction of the spliced layout gives the same slack as M5, +0.266 ns setup at the slow corner
and +0.137 ns hold at the fast one. The revision flip adds four statements on Metal1, Via1 and Metal2
beside the tie pair, and ``_6171_``'s run on Metal5 stays.

The route check was seen to fail twice on a spliced DEF changed by hand. With one Via2 added on a
Metal2 wire of ``u_spare_regs._0164_`` it printed ``FAIL router violations 1`` from
``violation type: Min Area`` on the lone Metal3 landing. With a Metal3 wire of ``_0667_`` copied into
``_0164_`` the final session stopped at extraction on three faults (metal that reaches no pin and
metal that touches another net).

The trial was judged by ``signoff run signoff/ppmrx_2v1.toml --only routing,lvs,drc,antenna,frozen``
with ``[frozen] layers`` listing Via3 and every layer above (run ``build/so_t1``, layout of this
commit, 51 min at ``-j 4``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 149 s
   PASS  frozen       13 of 13 items passed, 607 s
   PASS  drc          3 of 3 items passed, 1788 s
   PASS  routing      6 of 6 items passed, 1972 s
   PASS  lvs          11 of 11 items passed, 2639 s
   SIGNOFF PARTIAL ppmrx_2v1 (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - M5 (nets routed whole)
     - M6 (new branches alone)
   * - masks changed
     - Metal1 to Metal5, Via1 to Via4 (9)
     - Metal1, Via1, Metal2, Via2, Metal3 (5)
   * - layers held by ``frozen``
     - TopVia1 and above
     - Via3 and above
   * - router violations on the spliced layout
     - not counted (scratch session: 0)
     - 0
   * - wire length, sign-off (um)
     - 1.01445e+07 (2.0: 1.01427e+07)
     - 1.0144e+07
   * - flow setup slow / hold fast (ns)
     - +0.266 / +0.137
     - +0.266 / +0.137

Not run in M6: the rest of the sign-off (timing, equivalence, bench, gate simulation, power and IR).

M7: full sign-off of the M6 layout, cut short
---------------------------------------------

M7 was ``signoff run signoff/ppmrx_2v1.toml --record -j 6`` on the M6 layout of commit 1d19f40, with the
sources of the earlier bench patch still in the build's copy. It ended without a verdict after 1,471 s,
when the session's processes were stopped, and recorded nothing. Every check that had finished passed:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  frozen       13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  grid         7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  coverage     3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed

Not finished in M7: DRC, LVS and routing (which M6 passed on the same layout), gate simulation,
mutants, power, IR, goals and record. It was not run again: the release run R20 signs off this layout
with the final bench (``runs/r20_release.rst``), and the rows of ``ppmrx_2v1`` in ``runs/signoff.csv``
stay those of M5, within 2% of M6's wire length.
