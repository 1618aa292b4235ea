Design review
=============

The plan was reviewed against the requirements before design work began, by readers who had no part in it and worked concrete cases through it.
A second reading raised the cases D1 to D6.
Each row gives the failing case as found, its severity, the change to the plan or the reason for none, and the test or run that covers it.
Runs named ``+test=...`` are runs of the top-level testbench (``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Order 32 at 4-bin slots and order 16 at 8-bin slots both fold on 160 bins with a 32-bin guard, so their lanes report the same energies and the search can pick the wrong order.
     - high
     - The fold finds period and guard phase only. The candidates with equal M·W are tried by the mode controller and resolved by the correlator's marker match, ordered by header score.
     - ``+test=period_group``; model self-test of the tie in each period group
   * - R2
     - At the dwell boundary the last read-modify-writes of the old dwell land in the first cycles of the new one, while an in-order evaluator already reads those words.
     - high
     - The evaluator starts at the first word that the old dwell folded, F, and reads F + j in cycle j, so each read trails the last write of its word. The lane asserts that its two ports never address one word in one cycle.
     - lane unit test at every order and width (read-to-write distance 3, the design's only one); the assertion is on in every bench run
   * - R3
     - Four-position block sums cannot score single-position phases, so at order 16 only 5 of 20 phases were computable.
     - medium
     - The evaluator holds single positions, M/4 for the window and M/4 − 1 for the wrap.
     - lane unit test against the model with the guard at every offset 0 to 3 inside a word, at each order
   * - R4
     - In daylight at order 16 and 4-bin slots every 8-bit position clips at 255 and the lane is blind.
     - medium
     - A lane stops folding after the period in which a position first reaches 255. Scores are compared as ratios, and the periods folded are reported.
     - ``+test=saturation``; lane unit test of the stop
   * - R5
     - A one-cycle mode switch misframes the metric stream, and the decoder cannot see where the order changes.
     - high
     - Mode and codeword-start tag travel with the slots and each unit switches when the tag reaches it. ``dec_order`` leaves with ``dec_first``.
     - ``+test=switch_locked``, every beat checked against the model
   * - R6
     - A new mode never takes effect while unlocked, because the switch waits for a boundary that an unlocked correlator never flags.
     - high
     - While unlocked a request restarts the tracking path. With a the input cycle that the pins take at the access edge, the new framing counts bins from input cycle a + 5 and the correlator decides the symbols whose last data slot is in a + 7 or later.
     - ``+test=switch_unlocked``
   * - R7
     - ``rst_n`` drops the terminal's frame bus, which has no ready.
     - high
     - Frame-bus valid bits have their own ``fb_rst_n``, data has no reset, and the bus has its own clock gates.
     - ``+test=resets`` (``rst_n`` at minimum length with the bus at full rate, ``fb_rst_n`` alone)
   * - R8
     - The 4 x 4 lane array is as wide as the core, with no margin.
     - high
     - Columns 0 and 1, and 2 and 3, stand 10 um apart. The floorplan check holds the core width at or above the array's.
     - floorplan check in CI, seen to fail on a narrowed core
   * - R9
     - The slot-timing loop took 7 cycles.
     - high
     - The tracking path takes the input register directly, forms late-minus-early on every slot over a threshold, and filters and accumulates in one cycle, so bins of input cycle i move the boundary for input cycle i + 4.
     - ``+test=drift`` (step case measures the count)
   * - R10
     - The sizing rule picked 13 lanes against a 16-lane plan.
     - medium
     - The rule is judged on cells and SRAMs together: 16 lanes stay while placed cells are within 15% of 115,000 and the outline under 7 mm2.
     - cell count by unit at the first synthesis, in ``runs/``
   * - R11
     - The SRAM read-path margin is 0.57 ns, not 0.8, and reads 0.6 ns worse at global route.
     - medium
     - The SRAM clock pins are clocked about 0.5 ns early by a scripted clock-tree step, and their slack is reported from global route on.
     - placed timing report of the SRAM read paths in ``runs/``; the clock-tree part is open
   * - D1
     - A one-bin correction at order 16 and W = 4 completes five slots in one cycle, but the metric path took four, so one slot was lost.
     - high
     - The slot former emits up to five slots a cycle, and a queue of eight ahead of the four-slot metric unit empties during guard slots.
     - ``+test=drift`` with a transmitter clock faster than ours
   * - D2
     - A dwell that ends in mid-symbol gives unequal visit counts, so at high background a data window can look like the guard.
     - high
     - Every dwell folds whole symbol periods only, K = floor(D/T), and reports K.
     - model self-test of the order 128, W = 32 case; lane unit test
   * - D3
     - One pair of metric coefficients is wrong for slots after a switch of width.
     - medium
     - ``COEF`` holds a pair for each of the 16 hypotheses, selected by the mode tag of each slot.
     - ``+test=switch_locked``
   * - D4
     - Resetting the register port in mid-write could write a wrong address or data.
     - high
     - Only the request and acknowledge flops are reset. Address, data and write enable sit in hold registers without reset, loaded only while the returned acknowledge is low.
     - ``+test=resets`` (``reg_rst_n`` swept across a write)
   * - D5
     - The workload could not reach the required peak, because lanes of wider slots fold less often and lanes freeze on saturation.
     - high
     - ``MANUAL_HYP`` lets every lane take order 16 at W = 4. The power window of the workload runs in that setting with a dwell short enough that no lane saturates.
     - ``+test=workload`` (power window)
   * - D6
     - For W above 4 an evaluator that reads (D + j) mod P can read a word before its last write.
     - high
     - As R2: the evaluator starts at F, the first word the old dwell folded.
     - lane unit test at every order and width

Per-row header tables and result chain
--------------------------------------

The header table copy in each lane row (``ppm_hdr_row``) and the result OR chain through the rows (``ppm_result_row``) changed the architecture after the first review, so they were read again against the requirements and the plan by a reader who had no part in them.
The reading worked a table write in the same cycle as a lane's read, a write during a search, each reset alone, two lanes finishing together, the chain's latency at 8, 12 and 16 lanes, area and pin counts, scan and clock gating, and found no fault of function.
Timing across the strips was not worked, because the plan gives no budget for those paths. The sign-off's slack check covers them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The plan kept 12 lanes over 8 because 8 lanes would double the search time, but with four widths a search takes two dwells at 8 lanes as at 12. The plan's sizing bound was also given as 132,000 where 15% over 115,000 is 132,250.
     - medium
     - The plan now gives the reasons that hold. At 8 lanes every lane changes hypothesis between the two dwells, so no hypothesis keeps a phase and no header is scored, while at 12 lanes the 8 lanes of width codes 1 and 2 keep theirs. Twelve lanes are also the size that the requirements' estimate of about 115,000 cells describes. The bound reads 132,250.
     - ``doc/plan.rst``, Sizes; placed cell count of the next run
   * - A2
     - Each copy's 448 table flops are loaded through a hold multiplexer, because the kit has no flop with an enable, and the register file keeps a fourth equal copy for reads. These cost about 1,800 cells and keep the placed count over the sizing bound.
     - low
     - Each 28-bit word of a copy has its own clock gate, and ``HDR`` reads take row 0's copy, so the register file keeps none.
     - ``+test=registers`` and ``+test=manual`` (``HDR`` written, read back and scored); equivalence of the routed netlist

Release 2.0 plan
----------------

The plan of release 2.0 (spare cells, a metal-programmable revision field, the lock-loss counter in the RTL, the clock tree held on the final layout, the outline and pins of 1.2) was read against the requirements, the released specification and flow, and the sign-off's rules for frozen checks, before its design work. These findings changed it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - Spare flops with a tied clock fail three ways. The scan stitching stops on a flop clocked from neither ``clk`` nor ``reg_clk``, the constraint checks report it as unclocked, and a metal-only change cannot add the five clock leaves that 1.2's 33 flops needed. Spare flops made do-not-touch stop the tree builder.
     - high
     - Spare flops are reset scan flops on the free-running ``clk``, placed before the tree, given leaves by it and counted in the skew, stitched into the ``clk`` chains, FIRM in place but not do-not-touch (Spare cells).
     - tree and scan stages run with the spares; ``make check-clocks``, ``make scan-sim`` and the sign-off's scan and constraint checks on the final layout; ``make spare-report`` (flop clock, reset, scan enable and scan input connected)
   * - R13
     - Islands sized together for the register file and the correlator fall short. 32 of 1.2's 33 flops and about 110 gates sat in the register file and register port, while the correlator is about 1.9 mm away across SRAM strips, so an even split leaves the register island 15 flops short. The read multiplexer had also missed setup by 0.262 ns with one register part more.
     - medium
     - Each island is sized for a change in its own units. The register file's island alone holds 1.2's change there, counted in two-input gates (36 flops, 200 gates, 42 buffers). It stands by that unit's read registers, which 1.1's layout put in the south band rather than the north. The read multiplexer keeps registered parts, so a spare part adds one OR input in the answering cycle.
     - ``make spare-report`` against the plan's table; slack of the register read path in R19's record
   * - R14
     - "Every clock limit at every corner" cannot pass. The lane SRAM lead of 0.3 to 0.7 ns is a slow-corner limit, and at the fast corner delays are about 0.45 of slow, so the lead would need 0.67 to 0.7 ns at slow to hold at both.
     - medium
     - Each limit holds at the corners that the plan's table gives: skew at every corner, insertion delay at slow and fast, the lane SRAM lead at slow, and no SRAM clock pin later than 0.05 ns after the lane registers at every corner.
     - ``make check-clocks`` on the tree stage and the final layout, seen to fail once on a bad report
   * - R15
     - Proving the five surviving mutants in CI fails or takes too long. ``make ci`` re-proves every listed proof with 300 s each, and the survivors gave no answer within 300 to 900 s, so CI would fail or grow by 25 to 75 minutes.
     - medium
     - Better tests come first. CI re-proves only proofs that take under a minute, and longer ones run in ``make signoff``.
     - CI time in the runs log; mutant results in R19's record and ``tests/mutants/README.rst``
   * - R16
     - Keeping 1.2's ECO stage breaks the tree once the counter is in the RTL, since its patches fail to apply. It would also start from the wrong layout, and as a base for a metal-only ECO it removes fill, legalizes and repairs, which change base layers.
     - low
     - The ECO stage of 1.2 leaves the current tree, and 1.2 builds at its release commit. A later metal-only ECO gets a new script that only reconnects spares and routes (plan, Releases and Metal revision).
     - CI on the release commit of 2.0; the README's release table with each release's build

Release 2.0 plan, second reading
--------------------------------

Once written, the plan's sections on spare cells, the metal revision, the outline and pins, the RTL freeze and the releases were read again against the requirements and the plan alone, by a reader who had no part in them. These findings changed the plan and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The register file's island held 200 gates, 24 of them inverters, so 176 two-input gates against the 195 that 1.2's change needs, with 8 XOR2 for a 16-bit count and 42 buffers for 42, and no delay cell for hold.
     - medium
     - The island holds 240 two-input gates (16 XOR2, 24 MUX2), 24 inverters, 52 buffers and 4 delay cells (Spare cells).
     - ``make spare-report`` against the plan's table
   * - V2
     - Every spare flop runs on the free clock, while 12 of the islands serve gated units. An 8-flop lane change that keeps its state through a gated dwell needs 8 hold multiplexers, and the island had 2.
     - medium
     - Every island holds at least as many MUX2 as flops (10 in the small islands, 20 in the correlator's).
     - ``make spare-report``
   * - V3
     - No spare flop ran on ``reg_clk``, and the register file's island stands 2.3 mm from the register port. A ``reg_clk`` change would take a ``clk`` spare, which sits in chains 0 to 14 and makes an untimed scan hop between the clocks.
     - medium
     - ``u_spare_port``: 8 flops on ``reg_clk`` and its reset, with 32 gates and 8 buffers, inside the west edge at the ``reg_*`` pins, stitched into chain 15.
     - ``make spare-report`` (clock connected); ``make scan-sim`` with chain 15's length
   * - V4
     - Flipping a revision bit changes ``REVISION`` from 0x0000_2000 to 0x0000_2001, against the RTL and the bench of 2.0, so the sign-off's rtl check and the bench on the netlist fail unless the ECO carries a change of the RTL.
     - medium
     - A metal-only ECO carries its RTL change as a patch in ``eco/`` (the bit's ``VALUE``), with the bench's and the model's expected value, and resynthesizes the patched copy (Metal revision).
     - plan, Metal revision; the first metal-only ECO's own run
   * - V5
     - A flow that repairs tie fan-out before protecting the ties replaces ``u_low`` by a new tie at its load, and the revision nets were not held.
     - medium
     - The floorplan runs no tie repair. Spare and revision cells are do-not-touch from its first step and kept by ``keep`` in synthesis, and the spare stage holds the tie nets and the revision nets.
     - ``make spare-report`` (each revision tie pair in place, its tie-low net with exactly two pins)
   * - V6
     - The lock might hold 1.1's RTL, so CI's lock check would fail on every landing of 2.0.
     - medium
     - No change. The lock holds the limits, not the RTL, and the sign-off's lock check passed on the RTL of 2.0.
     - sign-off of trial W3 (lock passed), R19
   * - V7
     - Read as centre to macro, "20 um from the macro" puts the register file's island 16 um into the east template and the correlator's 4 to 5 um into the west one.
     - medium
     - The gap runs from the island's near edge to the macro's edge, and the spare stage fails on an island that overlaps a macro or its halo.
     - the spare stage of every run
   * - V8
     - The rule of a tie cell for every input needs 1,338 ties, where the plan counted one a cell.
     - low
     - One tie cell a spare cell, driving all its inputs, is the rule, in the text, the totals and the report.
     - ``make spare-report``
   * - V9
     - Routing a changed net also moves neighbouring wires, so "only that net's wires change" is false, and the timing of nearby nets changes.
     - low
     - The metal ECO routes the changed nets with every other net held, gives its goals (0 cells added, removed or moved, and the nets that it changes) and signs off the timing again. The layout has no metal fill to redo.
     - plan, Metal revision
   * - V10
     - The interface's Releases row for 1.0 listed every register above but ``LOCK_LOSSES``, so ``REVISION`` too.
     - low
     - The row excludes ``REVISION`` as well.
     - LINZ-PPMRX interface, Releases
   * - V11
     - The floorplan and the ``frozen`` check read the same generated outline, so a fault of its generator would pass both, and the supply taps were held by nothing.
     - low
     - ``make outline-check`` compares the final layout's pins with the outline, supply taps included, and ``make pins-check`` compares 2.0's LEF view with 1.2's hand-off LEF, built independently. A metal ECO keeps pins and outline as well as ``base_layers``.
     - ``make outline-check`` in CI; ``make pins-check`` in R19's record

Release 2.1 plan
----------------

The plan for the metal-only change of release 2.1 (a sticky lock-lost bit, ``STATUS[14]``, from the register file's spare island, and metal revision 1) was read against the requirements, the released specification, the RTL of the register file, register port and spare islands, the flow's final stage, the run records R18 and R19, and the sign-off's notes on ECOs and on the ``frozen``, ``equiv`` and ``rtl`` checks, before its design work. These findings changed it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Only cutting tie connections and joining spare pins to nets leaves the bit no way into read data: every net on bit 14's read path already has a driver, so a spare output joined to one makes two drivers, and ``STATUS[14]`` reads 0 after a loss. The revision flip, a net leaving ``L_LO``, is not covered either.
     - medium
     - The allowed changes are listed: a spare input leaves its tie net, a spare pin joins a net, a revision net moves from ``L_LO`` to ``L_HI``, and where a spare gate enters an existing path one existing input pin moves to the spare's output. The plan lists each moved pin with its old and new net and counts both (the answer gate's input D moves from ``_0667_`` to the new OR).
     - bench ``STATUS[14]`` checks on the patched RTL and in the sign-off's gate simulation of the ECO netlist; goal ``nets_rerouted`` at most 27 (plan, Sticky lock-lost bit)
   * - F2
     - ``equiv`` and ``rtl`` pair registers by name. A patched RTL with a sticky register of its own keeps the spare flop of the same instance name with D tied, while in the ECO netlist that flop is the sticky bit, so after the first loss the pair differs and the new register has no partner.
     - high
     - The RTL patch builds the bit and its read register on the spare flops that the ECO uses, ``u_spare_regs.g_flop[0]`` and ``g_flop[35]`` (``USED_FLOPS`` of ``ppm_spare_island``), driving their D with the next states and reading their Q, and adds no register.
     - the sign-off's ``equiv`` and ``rtl`` on 2.1; ``make metal-eco-equiv`` in CI
   * - F3
     - The last routed database (``8_eco2``) is not 2.0's final layout, since the final stage adds the second south VDD strap on TopMetal2. An ECO from it loses the strap, so ``frozen`` with TopMetal2 held fails, or two more masks change and the worst VDD Metal1 row goes back toward the 101.75% of budget that the strap mended.
     - high
     - The ECO starts from 2.0's final DEF, the file that the ``[frozen]`` start names, and the scratch session, the spliced DEF, 2.1's database for the views and its GDS all come from it.
     - the sign-off's ``frozen`` (``base_layers`` and ``layers``) and ``ir`` on 2.1; ``make metal-eco-current-density``
   * - F4
     - Slack on 2.0's sign-off parasitics cannot see the new path, since spare inputs are tied and outputs open there, and the register part's old slack (+0.658 ns) hides a loss that was about 0.46 ns on 1.2's first patch of that part.
     - medium
     - The new paths are timed on 2.0's layout with the connections made and every wire estimated from pin places, at the slow corner with 0.2 ns and 5% OCV and hold at the fast corner, beside 2.0's paths on its sign-off parasitics. This estimate showed that the first choice of STATUS decode cost the register part 0.9 ns, and the decode was moved into the island.
     - plan's timing table (``make metal-eco-estimate``); the sign-off's ``slack`` on 2.1 and ``make metal-eco-paths`` at every corner
   * - F5
     - The sign-off's ``frozen`` check in CI breaks the 30-minute aim: CI took 18 minutes on 2.0 and ``frozen`` alone 670 s in R18.
     - medium
     - CI runs the ECO through routing, its route check, the equivalence of its netlist and the spare report; ``frozen`` runs in ``make signoff``.
     - CI time in the run records; R20's ``frozen`` result

Release 2.1 plan, second reading
--------------------------------

Once written, the plan's section on the sticky lock-lost bit was read again against the requirements, the plan and the interface alone, by a reader who had no part in it, working the bit's edges, each reset, the moved pins, the net count, the timing table and the mask claim. The next-state equation, the read edge, the resets, scan, the moved pins and the count of 27 nets held. These findings changed the plan, the scripts or the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The fifth part loads at every access, writes included, so a write to ``STATUS`` with bit 14 set seemed to answer with bit 14, where a write must return 0.
     - medium
     - No change of function: the answer takes the read parts only for a read (``read_busy``), as for the count's part. The plan says so.
     - the bench's register host checks ``reg_rdata`` = 0 after every write; bench case of a write to ``STATUS`` with the bit set
   * - G2
     - The table timed paths into the new flops only, not the other loads of the seven nets of 2.0 that the change joins and reroutes; two of them gain 250 and 316 um on an inv_1 and a buf_1.
     - medium
     - The estimate adds a row through each joined net, for 2.1 and 2.0 on the same estimate. The worst cost is 0.32 ns of setup through ``net21010``, on a path with 0.8 ns on 2.0's extraction; no buffer is needed.
     - ``make metal-eco-estimate``; the sign-off's ``slack`` and ``electrical`` on 2.1; ``make metal-eco-paths``
   * - G3
     - Rerouting whole nets changes Metal4, Metal5, Via3 and Via4, which the new logic does not need, and the plan dropped the alternative without a reason.
     - medium
     - The reason is given: in the scratch session the router ripped up old wires left regular, and found no pin access with them made the nets' own special shapes. The masks changed are listed, and a route of the new branches alone stays open.
     - the sign-off's ``frozen`` with the unchanged top layers listed; README's masks; open item
   * - G4
     - ``make spare-report`` as specified fails on 2.1, whose used spares have left their ties and whose revision bit 0 is on the tie-high cell.
     - medium
     - The report reads the ECO's list of used spares and the metal field (``--used``, ``--metal-revision``), lists used and left spares by island, and holds the rest as before; seen to fail with the list on 2.0's layout.
     - ``make metal-eco-spare-report`` in CI and in ``make signoff``
   * - G5
     - The estimate's offset from the extraction varies (0.60 to 0.83 ns), and only one row had 2.0 on the same estimate.
     - low
     - Every row gives 2.0 on the same estimate, the offset is given as a range with its cause, and the modes and corners that the table leaves are left to the sign-off.
     - ``make metal-eco-estimate``
   * - G6
     - ``g_or[14]`` and ``g_or[17]`` tie for the first pick, and the rule gave no tie-break, so the flops that the RTL patch names could differ from the layout's.
     - low
     - The lower name wins a tie, and the ECO script stops if any pick differs from the plan's table.
     - the ECO script in every run
   * - G7
     - Removing the tie-high's net changes the DEF's net count, and a via defined by the route would be lost in a splice that keeps the start's VIAS.
     - low
     - The plan says that the count line changes. The splice fails if a changed net uses a via that the start DEF does not define alike.
     - ``scripts/eco_splice.py`` in every run; the sign-off's ``frozen`` and DRC
   * - G8
     - Read literally, the interface left ``STATUS[14]`` clear for a loss after the count stopped at 0xFFFF, while the design sets it.
     - low
     - The interface says the bit is set by every loss of that kind, also at 0xFFFF.
     - LINZ-PPMRX interface, Lock losses
   * - G9
     - The register map gave ``REVISION`` as 0x0000_2000 while the Revision table gives 0x0000_2001 for 2.1.
     - low
     - The map points to the Revision table, and the interface and plan name both releases.
     - bench ``REVISION`` check of 2.1
   * - G10
     - No bench case was named for the bit, and mutants of the clear's priority, of the data bit and of either partial decode need particular cases.
     - low
     - The bench cases of 2.1 are listed in the testbench notes, with a clear at d, d + 1 and d + 2, a clear with bit 14 = 0, and reads of other addresses with the bit set.
     - the sign-off's ``bench`` and ``mutants`` on 2.1
   * - G11
     - The section cited the interface by file name and joined facts with a semicolon.
     - low
     - Cited by title and section, and the sentence split.
     - plan, Sticky lock-lost bit
   * - G12
     - Spare cells said that every island holds as many multiplexers as flops and a quarter more of each kind, against its own table.
     - low
     - The sentences give the islands of gated units and the margin by kind.
     - plan, Spare cells

Release 2.1 completion
----------------------

The plan to finish 2.1 (the bench in its final state, a route of the new branches alone so that fewer masks change, and the clean-checkout release run) was read against the requirements, the plan's Spare cells, Metal revision and Sticky lock-lost bit sections, the ECO scripts and splice, the bench patch, the trial records and the sign-off's notes on ECOs and its ``frozen`` check. Nothing was run for the reading. These findings changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Finding and failing case
     - Severity
     - Fix in the plan
     - Test or run that covers it
   * - K1
     - Branch targets taken before the leaving wires are removed. The revision net's two tie pins sit side by side, so the nearest point to ``L_HI`` is ``L_LO``'s pin, and a branch there joins tie-high to tie-low. A branch to ``L_LO``'s via is left open once that via goes, and removing every wire that served ``L_LO`` alone on a net of two pins removes the whole route, Metal5 included. On ``_0667_`` the nearest point to the new OR's input is ``_381_`` D, the pin that leaves.
     - high
     - The trim removes the leaving wires first and takes targets only from what stays, never a leaving pin. A pin swap on a route of two pins cuts only the via onto the leaving pin, and the joining pin is routed to the cut end.
     - ``scripts/eco_trim.py`` report of trial M6 (``_6171_``: one via removed, the cut end the target; ``_0667_``: five statements removed, target on the kept Metal3); sign-off ``lvs``, ``routing`` and ``frozen`` on M6; ``REVISION`` = 0x0000_2001 in gate simulation of the ECO netlist
   * - K2
     - A fix of the reset wait in ``tb/`` breaks the bench patch, whose hunk on ``reset_at_loss`` removes the old wait line, so ``metal-eco-src`` stops, CI fails at the ECO's equivalence and ``make signoff`` fails 2.1.
     - high
     - The ``tb/`` fix lands first, the patch is rebuilt against it, the fail-once runs are repeated on the rebuilt patch, and ``make metal-eco-src`` is seen to apply it in a clean clone before the release run.
     - CI on the commit of the rebuilt patch; release run R20
   * - K3
     - A branch routed as a net of its own that ends on a held shape of another net stops short or marks a short, and the scratch session never sees the rules of one net (minimum step, enclosure) at the junction, while the route check read the scratch session's count.
     - medium
     - The target is a pin shape of the branch net, cut out of the held copy. The router's own checker counts violations on the spliced DEF, in the final session.
     - ``make metal-eco-check-route`` on the spliced layout (seen to fail on a spliced DEF with one added via, M6); sign-off ``routing`` and ``drc``
   * - K4
     - The plan had the splice fail on unreached pins, open ends and touching nets, a geometric trace of opens and shorts that repeats the sign-off's ``routing`` and ``lvs`` checks.
     - medium
     - The splice keeps to connection lists and via definitions and lists the wires it removed and added. Opens, shorts and junction rules are judged by the sign-off.
     - ``signoff run --only routing,lvs,drc,antenna,frozen`` on M6, then the full sign-off
   * - K5
     - Mutant survivors named by numbers of two draws: 2.0's draw numbers 1.1's mutant 10 as 11, and three of M5's survivors are the same changes as three of R19's, so a test could aim at the wrong mutant and a survivor be counted twice.
     - low
     - Each survivor is named by its draw, file, line and change, and each distinct change gets a test or stays listed with its reason.
     - the survivor table in the testbench notes and R20's record; sign-off ``mutants`` in R20

Release 3.0, part one
---------------------

The plan for the first part of the power-recovery base (2.1's function and the cut-read fix in the RTL and bench, a base layout signed off, the peak power taken apart by cause and a costed recovery plan, with the bench then held for the power work) was read against the requirements, the plan, the interface, the power document, the testbench notes, the records of R19 and R20, the sign-off configuration and the sign-off's rules for locks, mutants and power. Nothing was run for the reading. These findings changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Finding and failing case
     - Severity
     - Fix in the plan
     - Test or run that covers it
   * - L1
     - Holding ``tb/`` alone does not hold the workload. Its bins and the window are cases that ``model/gen_cases.py`` writes into ``tests/cases/workload/`` (the window starts 128 cycles after the second dwell's start), and the ``[power]`` table of ``signoff/ppmrx.toml`` names the run and the window's figures. A regenerated case or an edited table moves ``power_mw`` with ``tb/`` unchanged, and the record's 2% on ``bench_power_start_ns`` would not see the window moved by 512 cycles.
     - high
     - The bench held for the power work is ``tb/``, ``tests/cases/`` with its generator and what the generator imports, and the ``[power]`` keys ``workload``, ``from_ns`` and ``to_ns``. The run record gives the sha256 of each.
     - hashes in the record of R21; the release run of 3.0 repeats them
   * - L2
     - A saving judged at placement or after the clock tree, set against a routed baseline: a layout without a tree read 285.6 against 389.6 mW, and the largest candidates are clock and SRAM power. A split by unit from RTL nets leaves out buffers, repair and the tree and cannot add up to ``power_mw``.
     - high
     - Every saving is measured on a routed trial by the sign-off's ``power`` check over the workload's window at the typical corner, each with its own ``--out``; estimates only rank measures; the stated peak is the base's power less measured savings; each breakdown table adds up to its run's ``power_mw`` within 1%.
     - trials Q0 to Q4 (``runs/q0_q4_power_trials.rst``); ``make power-breakdown``, which fails when a table does not add up (seen on a cut ``instances.tsv``)
   * - L3
     - The mutant bar has no margin. 2.0 and 2.1 catch exactly 26 of 30, and a measure that adds expressions to the draw with one new survivor gives 25 of 30, which fails CI and the release, once the bench may take no test.
     - high
     - Each RTL measure's trial goes through the sign-off's ``mutants`` check with this part's bench, so that a survivor in its logic gets its test now.
     - ``signoff run --only bench,mutants`` on the RTL of trial Q4 (record of the trials)
   * - L4
     - "Proved or by the bench's full runs" lets through a change that the held bench cannot see. The sink checks beats by order and content, not by the edge that accepts them, so a register added at the metric unit's output passes every run; no lost lock is run at order 128 or at widths of 16 and 32 bins; and the sign-off's ``equiv`` and ``rtl`` compare the netlist only with the new RTL.
     - high
     - A function-preserving RTL change is proved equal to this part's RTL from reset with scan held off, unit by unit where the whole does not finish, and a measure whose proof does not finish stays out. The bench never stands in.
     - ``make measure-equiv``; measure 90 (one more register at the metric unit's output) is not equivalent in 2 s; E1b stays out for want of a proof
   * - L5
     - A cut-read check on ``STATUS`` cannot fail on 2.1, since ``STATUS`` resets to 0 and 2.1's cut read returns 0; ``REVISION`` is constant and cannot tell a repeated read from one answered by the first access.
     - medium
     - The sweep reads ``REVISION`` and ``CORR`` written 0x0000_021C (reset value 0x0000_031C), so that 2.1's answer, a read performed again and a read answered by the first access all differ.
     - the cut-read sweep in the bench, seen to fail on 2.1's RTL and passing on 3.0 (testbench notes, Release 3.0)

Release 3.0 repairs
-------------------

The repairs of the register port across ``rst_n``, of ``RES`` during a search and of the lowered miss limit, and the length bounds of the clock trunks, were read against the requirements, the plan's Register port, Search controller and Clock tree sections, the interface's reset rules and Requests that meet, the changed RTL and the sign-off's crossing entries. Short simulations of the port alone with states deposited at an edge and with skewed reset leaves backed each case. These findings changed the design and the interface.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Finding and failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - M1
     - ``busy`` and ``confirm[0]`` each took ``access_done``, which falls at once when ``rst_n`` clears the file. A reset at the completing edge could leave ``busy`` at 0 and ``confirm`` at 0 with the request unacknowledged, and the port waited for ever.
     - high
     - Every access not yet acknowledged is started again while ``regs_ready`` is low, whatever state the sequencer is in.
     - the bench's cut sweeps; the port's unit bench
   * - M2
     - The acknowledge was judged on ``regs_up`` at the completing edge. With the reset reaching the file's answer register 0.5 ns before that edge and ``regs_up`` 0.5 ns after it, a template read was acknowledged with 0, an answer that neither outcome allows.
     - medium
     - The acknowledge waits three cycles and judges ``regs_up`` one edge after completion, and the interface's boundaries move one edge later. The reset tree must reach every flop within one ``clk`` period, which the layout's report gives.
     - the bench's cut sweeps at the new boundaries; reset tree spread of the final layout (run record of R23)
   * - M3
     - A reset during a template write clears the template request's select, write enable, address and data asynchronously, in the correlator and in the register file's request flops that the correlator samples, so a word of either SRAM can be written corrupt. The replay writes only the requested word. This also holds for 2.0 and 2.1.
     - medium
     - Every flop that drives a template SRAM's enable, write enable, address or data, and every flop that those sample (the register file's request flops, the decision's pair and peak stages), takes a reset asserted on ``clk`` edges (``u_sram_rst_sync``), so a cut write finishes with its own address and data (plan, Fine correlator).
     - the template reset unit bench, with the reset skewed between the register file's request flops and between the correlator's template flops, seen to fail on the earlier RTL; the random-start reset bench for the gate assertion (testbench notes)
   * - M4
     - The port's ``clk`` side takes ``reg_rst_n`` on ``clk`` edges. With ``clk`` stopped through ``reg_rst_n``, a captured write was performed when ``clk`` resumed and the next read was answered with its word.
     - medium
     - The interface and the integration notes require ``clk`` to run while ``reg_rst_n`` is asserted.
     - none; a requirement on the chip
   * - M5
     - The interface gave no first access edge after ``rst_n``, said that no access starts while the file is in reset (one can, for two edges), gave the ``reg_rst_n`` boundary as one edge, and left out a refused template access that is made again after the reset.
     - low
     - The rows give the sixth ``clk`` edge, the replay, a boundary with one free edge, and the refused access performed after the release.
     - the bench's reset runs
   * - M6
     - No rule said which marker checks a ``CORR`` write meets.
     - low
     - The register map says that a write applies to the checks registered after its access edge.
     - lowered-limit case of the bench
   * - M7
     - The plan counted the ``RES`` copy as 928 flops (it is 944 with the valid bits) and stated no cost for it or for the port's longer acknowledge.
     - low
     - The plan gives 944 flops and about 0.06 mm2, and the interface the acknowledge three cycles after the access completes.
     - cell and area figures of R23
   * - M8
     - The length bound of a clock net did not define its span, and a net whose pins span a box needs more than 1.25 times its half perimeter, so some bounds cannot be met.
     - medium
     - The span is the half perimeter of the box round the pins. A net that cannot meet its bound is still routed first, and the check of the final clock tables judges the result.
     - ``make check-clocks`` on the final layout
   * - M9
     - The plan's RTL freeze gave two reasons for 3.0's RTL and its opening described 2.0 and 2.1 only.
     - low
     - Both name 3.0's three repairs.
     - none
   * - M10
     - The crossings through ``access_done`` into the port are reset-domain crossings, which the sign-off does not judge.
     - low
     - They are covered by the replay of M1 and M2 and tested in the bench, as the sign-off's notes ask.
     - the bench's cut sweeps
