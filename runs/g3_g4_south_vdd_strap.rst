G3 and G4: second south VDD strap
=================================

Release 1.0 (R15, R16) missed our own current-density check on VDD Metal1: a 0.26 um row at
(2369.0, 37.6) at 118.5% of its budget, and two 0.44 um rail rows at (2259.1, 37.8) and
(2263.3, 37.8) at 101.75% that the check did not list, since it printed the worst item of each
layer only. The trace in ``doc/power.rst`` (VDD Metal1 row of R15) shows the first as a joint
between a pin tab and the rail, of the kind traced in R5, and the rail rows as the current that the
IR solver draws sideways along the south rows from the TopMetal1 strap beside the east south tap.
``make current-density`` now judges tab joints on the rail, which clears the first but not the
rail rows, so we made the grid carry more of that current on TopMetal2.

Both trials start from release 1.0's flow (commit 72ee793) at eight threads, with one change:

- G3 adds a VDD strap on TopMetal2, 28 um wide at y 91.34 to 119.34 um, between the first regular
  VDD strap and the first regular VSS strap, in the power-grid stage (``flow/pdn.tcl``), joined to
  every VDD TopMetal1 strap.
- G4 adds the same strap after the ECO, in the final stage (``flow/final.tcl``), on the routed
  database.

Each was judged by ``signoff run --only`` (G3: grid, power, parasitics, slack, ir. G4: the same and
routing) and by ``make current-density`` with the tab joints judged on the rail.

.. list-table::
   :header-rows: 1

   * - Figure
     - R16 (b3e3cb0)
     - G3
     - G4
   * - placement, routed nets
     - as R15
     - placement as R15, five cells moved in the clock tree's repair, routing differs
     - components and nets as R15
   * - setup, func, slow (ns)
     - +0.088
     - +0.082
     - +0.088
   * - hold, fast (ns)
     - +0.047
     - +0.064
     - +0.047
   * - power (mW)
     - 375.6
     - 375.4
     - 375.6
   * - static drop VDD / VSS
     - 0.904% / 0.811%
     - 0.880% / 0.805%
     - 0.881% / 0.811%
   * - worst VDD Metal1 rail row
     - 101.75%
     - 84.8%
     - 86.1%
   * - worst VDD tab joint, on the rail / on the tab
     - 70.0% / 118.5%
     - not read
     - 57.6% / 97.5%
   * - current density
     - FAIL
     - PASS
     - PASS

The strap changes nothing below TopMetal2, yet built with the grid it moved five cells in the clock
tree stage and cost 6 ps of setup. Release 1.1 keeps the margins of 1.0, so the flow takes G4's
form. The same 32 TopVia2 arrays join the strap to the TopMetal1 straps in both trials (1,354
uses of the TopVia2 via definitions in each final DEF against 1,322 in R16).

``runs/g3_g4/r16_top10.txt`` and ``runs/g3_g4/g4_top10.txt`` hold the output of
``scripts/current_density.py --top 10`` on the current files of R16 and G4, with the ten worst items
of each layer of both nets and the ten worst tab joints of each net. On R16 the ten worst VDD Metal1
items are 101.75% to 70.0%, on G4 86.1% to 57.6%. Every via and every layer from Metal2 up stays
below 44% in both.

The check was seen to fail on a bad input. With every current of G4 doubled (a copy of its current
files), it fails at 172.2% on the VDD rail row at (2259.1, 37.8) and at 131.4% on a VSS rail row,
and three tab joints exceed their budget on the rail.

Not checked on the trials: DRC, LVS, antenna, the function checks and our own checks other than
``make current-density``. The release run (R17) runs all of them on G4's form.
