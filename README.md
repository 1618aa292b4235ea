# LINZ-PPMRX

LINZ-PPMRX is the adaptive-order PPM downlink receiver of a lunar optical terminal's modem ASIC.
Every 150 MHz cycle it takes 16 photon-count bins from the front end, searches the PPM order (16 to 128) and slot width (4 to 32 bins), locks slot phase and codeword boundary, tracks timing drift and sends Poisson slot metrics to the decoder.
The terminal's 128-bit frame bus passes through it in exactly three cycles.
It is one flat level, `ppmrx`, in IHP SG13G2, with 12 hypothesis lanes and 16 SRAMs.

![Routed layout of release 3.0 with the tap straps 5 um apart (layout L6, built by run R27); the 15 spare-cell islands are framed in cyan](doc/layout.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the notes for chip integration in `doc/integration.rst`, the review findings in `doc/design_review.rst`, and the supply and the peak power's causes in `doc/power.rst`. The tools and the step that each runs are in `tools/README.rst`.

## Release 3.0, TopMetal2 tap straps

This part mends a break of the kit's rule TM2.bR that the sign-off's drc does not show:

- The VDD and VSS tap straps along the north and south edges were 20 um wide and 4 um apart over 3,060 um, where the rule asks 5 um beside a TopMetal2 line wider than 5 um along a run of more than 50 um (`ppmrx:drc:rule/TM2.bR`, 2 markers on R26's layout, at (1616.08, 23.34) and (1616.08, 1944.94)). Each strap is now 19 um wide and centred on its pins, so the pair stands 5 um apart; the tap pins keep release 1.2's boxes, each on a patch of its net of the pin's size (`doc/power.rst`, Grid; `doc/integration.rst`, Supply).
- `make wide-space` checks the rule on the final GDS, in CI and in `make signoff`. The kit's deck as installed runs the rule but reports no marker on R26's layout, and the sign-off's drc passed it; the check finds both markers there and none on L6 (`runs/l6_tap_straps.rst`).
- The grid change moves one choice of the second clock round, and the final `clk` spread reads 0.185 ns at the slow corner, within the plan's 0.2 ns, so `signoff/pending` has no clock row. That margin rests on ties between equal candidates: L5, one size apart in that round, read 0.207 ns.

**State: signed off as a trial by run R27 on commit 3133ccf** (`make signoff` in a fresh clone with an empty HOME and build folder, `runs/l6_tap_straps.rst`): SIGNOFF PASS, 31 checks with `record` against L5's figures, every check of our own passed, the clock check with every limit met and no row pending, and the supply report and the power breakdown passed (exit 0 in 80 min 47 s). R27 built L6's final DEF (sha256 eed7fef49575). A full sign-off with `--record` on R27's layout then wrote L6's figures to `runs/signoff.csv` (SIGNOFF PASS, 30 checks, `record` not compared). CI passed on 3133ccf in 43 min 6 s, beside R27, and on fd4c1eb, which adds records, documents and a pending row's text, in 34 min 46 s, both with the same final DEF; later commits change only records. Figures are R27's unless a row names another run.

| Target | Required | 3.0 (R27) | 3.0 before this part (R26) | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS (a trial; `--release` for the release) | SIGNOFF PASS, 31 checks with `record` | SIGNOFF PASS, 31 checks with `record` | met |
| Space beside wide TopMetal2 lines (kit rule TM2.bR) | 5 um beside a line over 5 um wide, run over 50 um | 0 markers (`make wide-space`) | 2 markers, 4 um apart over 3,060 um (`make wide-space` on R26's GDS; the sign-off's drc passed) | met |
| Setup, func | 0 at 6.666 ns | +0.199 slow (`dec_ready` into the elastic buffer), +1.371 typical, +2.064 fast | +0.121, +1.333, +1.909 | met |
| Setup, shift | 0 at 40 ns | +0.983 slow (`rst_n` through the test-mode bypass), +3.171 typical, +4.378 fast | +0.979, +3.169, +4.376 | met |
| Hold, both modes | 0 | +0.342 slow, +0.212 typical, +0.125 fast | +0.333, +0.212, +0.125 | met |
| Outline and pins | those of 1.2 | `frozen` and `make outline-check` pass, supply taps included | the same | met |
| Cells | within 230,000 | 107,383 by the sign-off's count; 113,941 synthesized; 149,919 placed | 107,383; 113,941; 149,946 | met |
| Clock tree, final layout | plan's skew 0.2 ns, SRAM lead 0.3 to 0.7 ns; clock-pin slew 150 ps typical | clk spread 0.185 ns slow, 0.158 fast; lane SRAMs 0.475 to 0.691 ns ahead; slew 126 ps | 0.207 ns slow (pending), 0.173 fast; 0.460 to 0.697 ns; 126 ps | met |
| Power | | 380.73 mW at the workload's peak, typical corner (SRAMs 120.90, clock 56.72) | 380.83 mW | |
| Static IR drop | 2% per rail at 1.25 x peak | VDD 1.238%, VSS 1.051% at 1.25 x (`make supply-report`); VDD 0.990% at the peak (sign-off) | VDD 1.190%, VSS 1.005% | met |
| Current density | under 70% of the LEF limit at 1.25 x peak | worst VDD Metal1 rail 81.6% of that share; no tab joint over on the rail (worst 87.0%), three over on their tab's width (worst 134.6%, `u_regs._4914_`); tap straps at most 25% (our own check) | 79.7%; worst 82.5% on the rail, two over on the tab (129.2%) | met by our own check, sign-off's current files under `tool:` |
| Coverage, mutants | 90%; 85% and 70% | 99.42 / 98.79%; 26 of 30 and 17 of 20 | the same | met |
| DRC, LVS, routing | clean | 0 router violations, DRC clean (main rules), LVS clean | clean | met |

Known issues: none from this part; `ppmrx:drc:rule/TM2.bR` is closed on L6 by `make wide-space`, which stands in for the kit's deck on this rule.

Open for this part:

- The kit's deck, as installed, reports no TM2.bR marker where the rule is broken, and the sign-off's drc runs that deck, so only `make wide-space` holds the rule. It covers TM2.bR alone; the kit's other rules stand on the sign-off's drc.
- The final clk spread meets the plan by 15 ps on a choice among equal candidates of the clock rounds, and the flow holds no margin for it.
- The tap straps are 1 um narrower than before, and the drop at 1.25 times rose from 1.190% to 1.238% on VDD and from 1.005% to 1.051% on VSS; the busiest tap strap is at 25% of its current share.
- The sign-off's current files still give rail current to pin tabs (`tool:` row, tried again on R27's layout, where three joints are over on their tab's width and none on the rail); `make current-density` stands in.
- The items open for 3.0 below stand, but the clock spread, which this part closes, and the flow's gap to the sign-off, which the part below closed.
- The sign-off's rtl check rests 17 of 89,570 compare points on 20,000 random cycles (16 in R26); `make equiv` proves the final netlist equal to the RTL with scan held off.
- Not run in this part: `make views-check` and `make pins-check`, the kit's extra DRC rules and its density rules.

## Release 3.0, template request reset

This part finishes the template SRAM repair and makes the flow read routed wires as the sign-off does:

- The template path reset (`u_sram_rst_sync`, asserted and released on `clk` edges) now also resets every flop that the SRAM-driving flops sample: the register file's template request flops and the decision's pair and peak stages, 168 flops in all. A value that `rst_n` changes between edges reaches no template SRAM input at a clock edge, so a reset that meets a template write changes no word but the one that the write addresses (`doc/plan.rst`, Fine correlator; `doc/interface.rst`, Requests that meet). The SRAM gate assertion is judged only while neither `rst_n` nor the template path reset is asserted.
- The template unit bench now holds the register file with the correlator and skews the reset between the register file's request flops as well as between the correlator's flops (320 points); a new bench resets the whole top from 2,000 random start states with the assertions on. Both run in CI and fail on the RTL before this part (`tb/README.rst`, Template words over a skewed reset and Assertions over a reset from a random start).
- The flow's extraction took a tenth of the technology LEF's via resistance from the platform's wire values, so long routed nets read half the sign-off's resistance. Every extraction, and the stages that route wires again, now take the LEF's values (`flow/parasitics.tcl`), and the flow's last reading came within 6 ps of the sign-off's on layout L4. Read that way, the routed clock tree spreads 0.534 ns; three rounds of driver sizing bring the final layout to 0.207 ns, 7 ps over the plan's 0.2 ns, which `signoff/pending` lists (`runs/l1_l5_template_request.rst`).
- The model readings give the largest delay with which the design uses an `HDR` write: 10 input cycles after the pins take a symbol's last data slot, at every slot width (`model/README.rst`).

**State: signed off as a trial by run R26 on commit 8675e26** (`make signoff` in a fresh clone with an empty HOME and build folder, `runs/l1_l5_template_request.rst`): SIGNOFF PASS, 31 checks with `record` against the figures that the full sign-off of layout L5 wrote with `--record`, every check of our own passed, the clock check with the one row that `signoff/pending` lists, and the supply report and the power breakdown passed (exit 0 in 74 min 15 s). R26 built L5's final DEF (sha256 82919f45b6bc). CI passed on 1e8d831 in 53 min 27 s, on 8675e26 in 45 min 17 s, beside R26, and on 716efaa, which adds R26's records and documents, in 38 min 48 s; later commits change only records. `--release` is for the part that releases 3.0. Figures are R26's unless a row names another run.

| Target | Required | 3.0 (R26) | 3.0 before this part (R25) | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS (a trial; `--release` for the release) | SIGNOFF PASS, 31 checks with `record` | SIGNOFF PASS, 31 checks with `record` | met |
| Setup, func | 0 at 6.666 ns | +0.121 slow (an input path; +0.199 on register paths by the flow), +1.333 typical, +1.909 fast | +0.010, +1.656, +2.160 | met |
| Setup, shift | 0 at 40 ns | +0.979 slow (`rst_n` through the test-mode bypass to the template address flops), +3.169 typical, +4.376 fast | +0.410, +2.844, +4.169 | met |
| Hold, both modes | 0 | +0.333 slow, +0.212 typical, +0.125 fast | +0.377, +0.207, +0.114 | met |
| Cells | within 230,000 | 107,383 by the sign-off's count without buffers and ties; 113,941 synthesized; 149,946 placed | 114,007 synthesized | met |
| Template words over `rst_n` | only the written word may change | unit bench: 320 reset points, 1 ns skew between the register file's request flops and between the correlator's flops, all four words kept (fails on the RTL before this part, 0x400 read 0) | a reset that met a template request could write 0 at address 0 (defect) | met |
| Assertions over a reset from a random start | no assertion fails | 2,000 random starts of the top, none fails (12 fail on the RTL before this part) | the SRAM gate assertion failed during such a reset (defect) | met |
| Clock tree, final layout | plan's skew 0.2 ns, SRAM lead 0.3 to 0.7 ns; clock-pin slew 150 ps typical | clk spread 0.207 ns slow, 0.173 fast, read with the LEF's via resistance; lane SRAMs 0.460 to 0.697 ns ahead; slew 126 ps | 0.172 ns with the platform's via values (0.268 ns on L1 with the LEF's) | spread pending at 0.207 ns |
| Power | | 380.83 mW at the workload's peak, typical corner (SRAMs 120.90, clock 56.74) | 377.89 mW | |
| Static IR drop | 2% per rail at 1.25 x peak | VDD 1.190%, VSS 1.005% at 1.25 x (`make supply-report`); VDD 0.952% at the peak (sign-off) | VDD 1.127%, VSS 1.017% at 1.25 x | met |
| Coverage, mutants | 90%; 85% and 70% | 99.42 / 98.79%; 26 of 30 and 17 of 20 | 99.42 / 98.78%; 26 of 30 and 17 of 20 | met |
| DRC, LVS, routing | clean | 0 router violations, DRC clean (main rules), LVS clean | clean | met |

Open for this part:

- The final clk spread is 0.207 ns at the slow corner against the plan's 0.2 ns (`signoff/pending`). The sizing rounds stop gaining where the extreme registers' drivers reach the slew and SRAM lead bounds, and the ECO after them moves the spread by 0.02 ns, on trunk wires whose neighbours it changes. A fourth round on the final layout (run X1) stalled at 0.204 ns, since each end is held by seven to ten leaf buffers that one size at a time cannot move together; it was not kept. Delay cells on the early branches and sizing a gated tree at its root were not tried.
- Every earlier clock figure in this README was read with the platform's via values, a tenth of the LEF's, and is optimistic: R25's layout, built the same way as L1, would read about 0.27 ns.
- The flow takes 25 to 30 min at 8 threads, from 13, because each clock round now sizes up to 150 drivers.
- The sign-off's current files still give rail current to pin tabs (`tool:` row, tried again on R26's layout, where two joints are over on their tab's width and none on the rail); `make current-density` stands in.
- The template bench uses the kit's zero-delay SRAM model, in which a read changes no word, so no test shows a fault of the lookup path, whose pair and peak stages moved to the template path reset by reasoning alone; no flop has a setup window in it. The random-start bench runs the design idle, with the three resets together, and only 6 of 1,000 seeds hit the start state that fails on the earlier RTL (`tb/README.rst`).
- One lookup follows a fall of `RX_EN`, whose word the correlator drops; it costs one SRAM read.
- The items open for 3.0 below stand, but the setup margin and the flow's gap to the sign-off, which this part closes.

## Release 3.0, template reset and clock balance

This part repairs the template SRAM writes that `rst_n` could cut, and brings the clock spread of the final layout within the plan:

- Every flop that drives a template SRAM's clock gate, enable, write enable, address or data (56 flops) takes `rst_n` through two flops of `clk` that assert and release it on `clk` edges (`u_sram_rst_sync`), so a reset during a template access changes no template word but the one that a write addresses (`doc/interface.rst`, Requests that meet; `doc/plan.rst`, Fine correlator). The unit bench `tb_template_reset` skews the reset between the template flops, judges all four words at 84 reset points and runs in CI; it fails on the earlier correlator (`tests/checks/template_reset_async.patch`). The firmware rule to write the templates again is gone.
- The routed clock tree is balanced on its own extraction: two rounds size buffers and inverters of the tree after the detailed route (`flow/clock_eco.tcl`), and the routed repair bounds the length of every long net that it routes again (`flow/route_bounds.tcl`, with the hook in `tools/`). The cause, the trials and the sign-off that found a clock-pin slew over 150 ps are in `runs/t1_t4_template_clock.rst`.
- The model reads `HDR` as the design uses it: each peak is compared with the words in force when it is taken (`model/README.rst`, Readings of the specification).

**State: 3.0 with the template repair and the balanced clock tree is signed off as a trial by run R25 on commit 92574d2** (`make signoff` in a fresh clone with an empty HOME and build folder, `runs/t1_t4_template_clock.rst`): SIGNOFF PASS, 31 checks with `record` against the figures that T4 wrote with `--record`, every check of our own passed, the clock check with every limit met and no clock row pending, and the supply report and the power breakdown passed (exit 0 in 67 min 31 s). R25 built T4's final DEF (sha256 597d75d404d4). CI passed on 92574d2 in 36 min 34 s, beside R25, and on bfd384a, which adds documents, records and one comment of the bench, in 25 min 31 s. Later commits change only records. `--release` is for the part that releases 3.0. Figures are R25's unless a row names another run.

| Target | Required | 3.0 (R25) | 3.0 with the repairs (R23, R24) | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS (a trial; `--release` for the release) | SIGNOFF PASS, 31 checks with `record` | SIGNOFF PASS, 31 checks with `record` | met |
| Setup, func | 0 at 6.666 ns | +0.010 slow, +1.656 typical, +2.160 fast | +0.092, +1.130, +1.707 | met, with 10 ps at slow |
| Setup, shift | 0 at 40 ns | +0.410, +2.844, +4.169 | +0.854, +3.066, +4.286 | met |
| Hold, both modes | 0 | +0.377 slow, +0.207 typical, +0.114 fast | +0.332, +0.215, +0.084 | met |
| Outline and pins | those of 1.2 | `frozen` and `make outline-check` pass | the same | met |
| Cells | within 230,000 | 149,426 placed with spares; 114,007 synthesized | 148,175; 114,109 | met |
| Template words over `rst_n` | only the written word may change | unit bench: 84 reset points, 1 ns skew between the template flops, all four words kept (fails on the earlier correlator, 0x400 read 0) | a word of either SRAM could be written (defect) | met |
| Equivalence | netlist = RTL | sign-off `equiv` and `rtl`, `make equiv` | the same | met |
| Clock tree, final layout | plan's skew 0.2 ns, SRAM lead 0.3 to 0.7 ns; clock-pin slew 150 ps typical | clk spread 0.172 ns slow, 0.096 fast (0.208 without the balance, T1; 0.134 at the tree stage); lane SRAMs 0.480 to 0.604 ns ahead; slew 124 ps | 0.389 ns (pending); 0.326 to 0.567 ns; 58 ps | met |
| Power | | 377.89 mW at the workload's peak, typical corner (SRAMs 120.89, clock 54.29) | 380.86 mW | |
| Static IR drop | 2% per rail at 1.25 x peak | VDD 0.90% at the peak, 1.127% at 1.25 x; VSS 1.017% at 1.25 x (`doc/supply_results.rst`) | VDD 1.269%, VSS 1.018% at 1.25 x | met |
| Current density | under 70% of the LEF limit at 1.25 x peak | worst VDD Metal1 rail 74.3% of that share; no tab joint over on its tab or on the rail (worst 91.7% on its tab, 54.2% on the rail), by our own check | worst VSS Metal1 rail 77.8%; one joint 101% on its tab | met by our own check, sign-off's current files under `tool:` |
| Coverage, mutants | 90%; 85% and 70% | 99.42 / 98.78%; 26 of 30 and 17 of 20 (survivors 11, 20, 28, 31, 93, 99 and 103) | 99.41 / 98.77%; 26 of 30 and 18 of 20 | met |
| DRC, LVS, routing | clean | 0 router violations, DRC clean (main rules), LVS clean | clean | met |

| Release | Commit | How it is built | State |
|---|---|---|---|
| 1.0 | b3e3cb0 | `make gds` at that commit | signed off (R15) |
| 1.1 | 5eb02d2 | `make signoff` at that commit | signed off (R17, R18) |
| 1.2 | 02dcae4 | `make signoff` at that commit: 1.1, then the ECO stage now kept in `eco/release_1v2` | signed off (R18) |
| 2.0 | 7b965e3 | `make signoff` at that commit | signed off (R19, again in R20) |
| 2.1 | 3cae38f | `make signoff` at that commit: 2.0, then the metal-only ECO now kept in `eco/release_2v1` | signed off (R20) |
| 3.0 | this tree | `make signoff`: the flow from RTL with the spare stage and the clock balance, the sign-off, every own check, the supply report and the power breakdown | trial: see R26; not released |

Open for 3.0:

- Setup at the slow corner has 0.010 ns left (R25), on a path of 5.5 ns from the bin input's `lane_fc[2]` across the die to the fold stage of lane 8, where the flow's own extraction reads +0.254 ns. The flow and the sign-off read long wires about 0.25 ns apart (0.092 ns in R23 and 0.011 ns on layout C2 were the same kind of path), and no step of the flow allows for it.
- The sign-off's own `clock_skew_ns`, taken with the derates over the corners, reads 0.220 ns in R25 (0.373 ns in R24); it is a figure, not a limit, and the plan's skew is judged by `make check-clocks` as the plan defines it.
- `clk` must run while `reg_rst_n` is asserted, since the port's `clk` side takes that reset on `clk` edges (design review M4); the integration notes carry it.
- Bench weaknesses: the cut sweeps run at one phase of `reg_clk`; the read word's stability at the host's `reg_clk` edge is a timing property that no zero-delay run shows; one lowered miss limit is run (3 to 1 at order 64); the first access after `rst_n` is judged by its outcome only; the `reg_rst_n` boundaries are not swept edge by edge (`tb/README.rst`).
- The template unit bench skews only the fall of `rst_n`, by 1 ns at two points of each cycle, reads only the four words that it writes, and runs the kit's zero-delay SRAM model; on the repaired correlator the reset changes none of the skewed flops at once, so its three groups run alike there (`tb/README.rst`, Template words over a skewed reset).
- The control draw of the mutants keeps 17 of 20 (bar 14): `updated` not reset in lane 6 (103), proved equivalent in earlier draws, gave no answer this time; none of the seven survivors is in the new logic.
- No report gives each bounded net's routed length against its bound, for the clock trunks or for the nets that the clock balance and the routed repair route again.
- The sign-off's current files still give rail current to pin tabs (`tool:` row, tried again on R25's layout, where no joint is over); `make current-density` stands in.
- Not made for 3.0: the hand-off views with `views-check` and `pins-check`, the picture's comparison with a routed top; not run: the kit's extra DRC and density rules, dynamic IR drop.
- The items open from part one stand (below).

## Release 3.0, repairs

This part repairs three faults of 3.0's RTL and signs off the base layout built from the repaired RTL:

- The register port keeps its handshake across `rst_n`. Its `clk` side is reset by `reg_rst_n` alone (taken into `clk` through two flops), it sees the register file's reset through a synchronizer, acknowledges three cycles after an access completes and makes again every access that the reset may have cut. A cut access now has one outcome for each moment of the reset, whatever the reset's length or the host's timing, and `reg_ack` never falls while `reg_req` is high (`doc/interface.rst`, Requests that meet).
- `RES` keeps the last completed search's results until the next search is done, read from a copy taken at search done (944 flops behind one clock gate).
- A miss limit written below the misses already counted unlocks at the next missed marker.

The layout flow gives every long clock net a length bound so that the router takes it first (`flow/groute.tcl`, with the hook in `tools/`); without it one trunk took 4.1 mm round the SRAM rows and the clock spread was 0.559 ns (`runs/c1_c2_clock_trunks.rst`).
The clock check holds each pending row to its figure and fails on a row whose item is met (`runs/k1_k2_clock_check_rows.rst`).
The specification states the restart latency, the start of framing and the outcomes that were left unsaid, each checked against the RTL by simulation, and the design review of the repairs is `doc/design_review.rst`, Release 3.0 repairs.
The ECO stages of 1.2 and 2.1 are kept in `eco/`, outside the build and CI; each runs at its release commit (`eco/README.rst`).

**State: 3.0 with the repairs is signed off as a trial by run R24 on commit 0ca4672** (`make signoff` in a fresh clone with an empty HOME and build folder, `runs/r23_repairs30.rst`): SIGNOFF PASS, 31 checks with `record` against the figures that layout C3 wrote with `--record`, and every check of our own passed, the clock check with the spread that `signoff/pending` lists at its figure (exit 0 in 88 min 29 s, beside CI). R23, the same run on fd3ce0b, also gave SIGNOFF PASS with 31 checks and passed every check of our own, but its `make signoff` exited 1 at the last step, where `make activity` found no group for the new reset synchronizer (fixed in 47081eb). Both built C3's final DEF (sha256 deeeaa9f376e). CI passed on 0ca4672 in 39 min 46 s, beside R24. Figures below are R23's and R24's, which are equal, unless a row names another run; the part above supersedes them.

| Target | Required | 3.0 (R23, R24) | 3.0 base (R21) | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS (a trial; `--release` for the release) | SIGNOFF PASS, 31 checks with `record` | SIGNOFF PASS, 31 checks (R22) | met |
| Setup, func | 0 at 6.666 ns | +0.092 slow, +1.130 typical, +1.707 fast | +0.336, +1.640, +2.219 | met |
| Setup, shift | 0 at 40 ns | +0.854, +3.066, +4.286 | +2.572, +4.186, +5.073 | met |
| Hold, both modes | 0 | +0.332 slow, +0.215 typical, +0.084 fast | +0.360, +0.209, +0.114 | met |
| Outline and pins | those of 1.2 | `frozen` and `make outline-check` pass | the same | met |
| Cells | within 230,000 | 148,175 placed with spares; 114,109 synthesized | 144,398; 113,072 | met |
| Cut by `rst_n` | one outcome per cut moment, one `reg_ack` per request | bench `resets`: cuts at 30 edges with `rst_n` of 4 and 40 cycles give the same outcomes as the rows; 168 held writes act once; the host's acknowledge check in every run (all fail on 0a6a31d) | the read sweep only | met |
| `RES` over a search | the last completed search until done | bench `registers`: every `RES` word, `BEST` and `BEST_OFFSET` read during a second search (fail on 0a6a31d) | cleared at the start (defect) | met |
| Lowered miss limit | lost at the first miss that reaches or passes it | bench `unlock` (fails on 0a6a31d) | not reached (defect) | met |
| Equivalence | netlist = RTL | sign-off `equiv` and `rtl`, `make equiv` | the same | met |
| Power | | 380.86 mW at the workload's peak, typical corner (SRAMs 120.88, clock 57.97) | 379.50 mW | |
| Static IR drop | 2% per rail at 1.25 x peak | VDD 1.016% at the peak, 1.269% at 1.25 x; VSS 0.815%, 1.018% (`doc/supply_results.rst`) | VDD 1.130%, VSS 1.013% at 1.25 x | met |
| Current density | under 70% of the LEF limit at 1.25 x peak | worst VSS Metal1 rail 77.8% of that share; one VDD tab joint 101% on its tab, 60% on the rail, by our own check | worst Metal1 rail 86.9% of the share | met by our own check, sign-off's current files under `tool:` |
| Clock tree, final layout | plan's skew 0.2 ns, SRAM lead 0.3 to 0.7 ns | clk spread 0.389 ns at the slow corner on the extraction (0.144 at the tree stage); lane SRAMs 0.326 to 0.567 ns ahead | 0.288 ns; 0.474 to 0.558 ns | skew open, in `signoff/pending` at 0.389 ns |
| Coverage, mutants | 90%; 85% and 70% | 99.41 / 98.77%; 26 of 30 and 18 of 20, the six survivors of 2.0 to 3.0 and none in the new logic | 99.50 / 98.90%; 26 of 30 and 18 of 20 | met |
| DRC, LVS, routing | clean | 0 router violations, DRC clean (main rules), LVS clean | clean | met |

## Release 3.0, part one

Release 3.0 is the next base layout: every layer new, with the outline, ports, pin shapes, pin order and supply taps of release 1.2, and its purpose is lower power at the peak workload.
This first part puts 2.1's function into `rtl/`, `tb/` and the model as ordinary RTL (`STATUS[14]` as a flop of the register file, `REVISION` = 0x0000_3000 from the eight tie pairs, the spare islands whole again), fixes the register read cut by `rst_n`, signs off a base layout of it as a trial, takes its peak power apart by cause, and costs a recovery plan on routed trials (`doc/plan.rst`, Power recovery; `doc/power.rst`, Peak power by cause).
The power measures themselves are not in `rtl/`; their RTL is kept as the trial patches in `runs/q0_q4` for the part that takes them.
2.1's ECO stage left the build then, since its patches no longer apply; it is kept in `eco/release_2v1`.

**State: the 3.0 base is signed off as a trial by run R22 on commit 23a28a7** (`make signoff` in a fresh clone with an empty HOME and build folder, exit 0 in 52 min 12 s, `runs/r21_base30.rst`): SIGNOFF PASS, 31 checks with `record` against 3.0's figures, and every check of our own passed. R21, on commit 259c01c, wrote those figures with `--record` (SIGNOFF PASS, 30 checks) and failed only `make outline-check`, whose line-by-line comparison found the moved lane SRAMs; the check now compares the chip-facing frame (below). Both built the same final DEF (sha256 8177e9570560).
Figures below are R21's unless a row names another run; the repairs above supersede the base's layout and its rows on the cut read.

| Target | Required | 3.0 base (R21) | 2.1 (R20) | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS (a trial; `--release` for the release) | SIGNOFF PASS, 31 checks (R22) | SIGNOFF PASS with `--release`, 31 checks | met |
| Setup, func | 0 at 6.666 ns | +0.336 slow, +1.640 typical, +2.219 fast | +0.197, +1.602, +2.133 | met |
| Setup, shift | 0 at 40 ns | +2.572, +4.186, +5.073 | +0.837, +3.131, +4.375 | met |
| Hold, both modes | 0 | +0.360 slow, +0.209 typical, +0.114 fast | +0.344, +0.213, +0.120 | met |
| Outline and pins | those of 1.2 | `frozen` (ports, pins, pin order, outline) and `make outline-check` pass | the same | met |
| Cells | within 230,000 | 144,398 placed with spares; 113,072 synthesized | 144,574 | met |
| Spare islands | the plan's table, whole | 15 islands, none used (`make spare-report`) | 9 used, 1,069 left | met |
| `STATUS[14]`, `REVISION` | 2.1's `STATUS[14]` in RTL; 0x0000_3000; each tie-low net on one gate | bench (16 items) and gate simulation (24 items) pass; `make spare-report` checks the eight tie pairs, metal field 0x00 | 0x0000_2001 | met |
| Read cut by `rst_n` | never data that the reset cleared | `REVISION` 0x0000_3000 at every cut edge; `CORR` 0x0000_031C or 0x0000_021C, never 0 (bench `resets`; 2.1's RTL returns 0 at edges 10 to 19) | returns 0 (defect) | met |
| Equivalence | netlist = RTL | sign-off `equiv` and `rtl`, `make equiv` | | met |
| Power | | 379.50 mW (SRAMs 120.88, clock 57.15, flops 174.91) at the workload's peak, typical corner | 376.55 mW | |
| Power recovery | aim at most 320 mW, every target met | 318.09 mW on routed trial Q4 with measures E1a, G2 and G3, each proved; E1b (a further 45.0 mW) out for want of a proof (`doc/plan.rst`, Power recovery) | | plan met on a trial; the measures are for the next part |
| Static IR drop | 2% per rail at 1.25 x peak | VDD 0.904% at the peak, 1.130% at 1.25 x; VSS 0.810%, 1.013% (`doc/supply_results.rst`) | VDD 1.112%, VSS 1.064% | met |
| Current density | under 70% of the LEF limit at 1.25 x peak | worst VDD Metal1 rail 86.9% of that share; one VSS tab joint 108% on its tab, 58% on the rail, by our own check | worst Metal1 63.6% | met by our own check, sign-off's current files under `tool:` |
| Clock tree, final layout | plan's skew 0.2 ns, SRAM lead 0.3 to 0.7 ns | clk spread 0.288 ns at the slow corner on the extraction (0.138 ns at the tree stage); lane SRAMs 0.474 to 0.558 ns ahead (met) | 0.276 ns; 0.259 ns | skew open, in `signoff/pending` |
| Coverage, mutants | 90%; 85% and 70% | 99.50 / 98.90%; 26 of 30 and 18 of 20 | 99.50 / 98.90%; 26 of 30 and 18 of 20 | met |
| DRC, LVS, routing | clean | 0 router violations, DRC clean (main rules), LVS clean | clean | met |

The bench that the power work will be judged with is `tb/`, the cases of `tests/cases/` with their generator (`model/gen_cases.py` and what it imports), and the `[power]` keys `workload`, `from_ns` and `to_ns`. `python3 scripts/bench_hashes.py` prints their sha256. `runs/r21_base30.rst` records them at the end of part one, `runs/r23_repairs30.rst` after the repairs, which changed `tb/` and a comment of the model, and `runs/t1_t4_template_clock.rst` after the model's reading of `HDR` and a comment of the bench; the cases and the power keys are unchanged.

Open from part one:

- E1b, the evaluator's `word_v1` and delay line on stream words, would save a further 45.0 mW (trial Q2, 283.02 mW with E1 and G2), but neither the equivalence checker (three runs, up to 2,199 s) nor an open model checker's PDR (50 minutes) finished its proof, so it stays out of 3.0 (`runs/q0_q4_power_trials.rst`).
- The SRAM gap that the power document left untraced (1.0 against 9.0 mW a lane SRAM on a layout without a clock tree) is still not traced: the SRAMs' Liberty charges a scalar energy a clock edge, so slew cannot cause it, and no change of R20's activity reproduced it; the trial's files are gone (`doc/power.rst`, Peak power by cause).
- Glitches are in no power figure; a bound from the netlist puts them near 15 mW, and no timed simulation was run. The elastic buffer's SRAMs read 2.9 mW low, because the power engine takes their enable pins as independent.
- A loss after `LOCK_LOSSES` stops at 0xFFFF is checked in the register-file unit bench only: 65,535 losses do not fit the bench's budget, and the bench may not reach inside `dut` (`tests/checks/record.rst`, `sat_no_set`).
- The draw over all modules keeps no margin (26 of 30, bar 26), on the base and on Q4's RTL; the same four changes survive as in 2.0 and 2.1, with no test or proof.

## Release 2.1

Release 2.1 adds `STATUS[14]`, lock lost (sticky), and sets `REVISION` to 0x0000_2001, by a change of wires and vias alone on release 2.0's final layout (`doc/plan.rst`, Sticky lock-lost bit; `doc/interface.rst`, Lock losses).
Nine spare cells of the register file's island are connected and one revision tie pair swaps its outputs. No cell is added, removed, moved or resized.
Only the new wiring is routed: the wires that served a leaving pin alone are removed, each joining pin is routed as a branch to the nearest kept wire of its net on Metal1 to Metal3, and every other wire stays. 27 nets change (26 count as rerouted), and the masks of Metal1, Via1, Metal2, Via2 and Metal3 change, five of thirteen.
The RTL, bench and model changes were patches in `eco/` at commit 3cae38f, where `make signoff` builds 2.0 first and then 2.1 (`eco/eco.mk`); from 3.0 they are in `rtl/`, `tb/` and the model.

**State: 2.1 is signed off and released by run R20 on commit 3cae38f.** R20 is `make signoff` in a fresh clone with an empty HOME and an empty build folder: 2.0 from RTL with `--release` (SIGNOFF PASS, 31 passed), then the ECO and 2.1 with `--release` (SIGNOFF PASS, 31 passed), and every check of our own on 2.1's layout, in 98 min 23 s (`runs/r20_release.rst`).
Figures below are R20's unless a row names another run. The tree's head differs from 3cae38f only in documents and in where one router option is written (`tools/tools.mk`), and `make` at the head rebuilds R20's final DEF of 2.0 (sha256 98a5eca22113) and of 2.1 (sha256 d898bbb208ac) exactly.

| Target | Required | 2.1 (R20) | 2.0 (R19; again in R20) | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS with `--release`, 31 checks | SIGNOFF PASS with `--release`, 31 checks | met |
| Setup, func | 0 at 6.666 ns | +0.197 slow, +1.602 typical, +2.133 fast | +0.198, +1.602, +2.133 | met; 0.22 ps below 2.0 at slow (below) |
| Setup, shift | 0 at 40 ns | +0.837, +3.131, +4.375 | the same | met |
| Hold, both modes | 0 | +0.344, +0.213, +0.120 | the same | met |
| ECO goals | 0 cells added, removed, moved, resized; at most 27 nets rerouted | 0, 0, 0, 0; 26 rerouted (27 changed) | | met |
| Held layers | base layers and every layer not needed | `frozen` passes: base layers, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2, ports, pins, pin order, outline | | met |
| Masks changed | those of the new wiring only | Metal1, Via1, Metal2, Via2, Metal3 (M5: Metal1 to Metal5, Via1 to Via4) | | met |
| `STATUS[14]`, `REVISION` | as the interface gives; 0x0000_2001 | bench (16 items) and gate simulation (24 items) pass on 2.1 | 0x0000_2000 | met |
| Equivalence | ECO netlist = patched RTL | sign-off `equiv` and `rtl` pass; `make metal-eco-equiv` proves it | | met |
| New paths | slack at every corner and mode | worst +0.521 ns setup (through `net21010`, slow), +0.191 ns hold (flop 35's Q, fast) | | met (`runs/r20_release.rst`) |
| IR drop at 1.25 x peak | 2% per rail | VDD 1.112%, VSS 1.064% (`doc/supply_results.rst`) | the same | met |
| Current density at 1.25 x peak | under 70% of the LEF limit | worst Metal1 rail 63.6% of that share, by our own check | the same | met by our own check, sign-off's current files under `tool:` |
| Power | | 376.55 mW | 376.55 mW | |
| Views of 2.1 | GDS, LEF, Liberty at every corner and mode, netlist, SPEF, SDC | written in R20's build; `make views-check` passes (within 20 ps of the flat netlist); `make pins-check` against 2.0's LEF of the same build: 472 pins alike | | met |
| Coverage, mutants | 90%; 85% and 70% | 99.50 / 98.90%; 26 of 30 and 18 of 20 | 99.50 / 98.89%; 26 of 30 and 18 of 20 | met |
| DRC, LVS, routing | clean | clean (main rules); 0 router violations on the spliced layout | clean | met |

The worst setup path of 2.1 at the slow corner is 2.0's (`u_corr.locked` to `u_metric.queue_coef[4]`), 0.22 ps later because the extraction gives its net `net15181` 0.018 fF more from new wiring beside it; the net itself did not change.
Own checks run on 2.1's layout in R20 and passing: `make metal-eco-check-route`, `metal-eco-spare-report` (9 used, 1,069 left), `metal-eco-outline-check`, `metal-eco-check-clocks` (the two final-layout rows of 2.0 stay in `signoff/pending` with the same figures), `metal-eco-current-density`, `metal-eco-bypass-report`, `metal-eco-paths`, `metal-eco-equiv`, `metal-eco-scan-sim`, `metal-eco-xprop-sim`, `metal-eco-views-check`, `metal-eco-pins-check`, and the supply report and picture.
The bench of 2.1 is `eco/bench.patch` in its final state: every new check of `STATUS[14]` and `REVISION` was seen to fail on one of 26 changed copies of the patched RTL (`eco/checks/record.rst`), and the reset-at-a-loss edges were measured with a probe copy of the bench (`tb/README.rst`, Checks of 2.0 and Release 2.1).

Masks: trial M5 routed every changed net whole and changed Metal1 to Metal5 and Via1 to Via4 (nine masks), because six long nets lost their Metal4 segments and two their Metal5 ones. Two earlier ways to keep the old wires failed (M2: the router ripped up regular wires, and special wires of the same net shut in 19 pins). The third way, the branches alone, changes five masks and was judged by the sign-off's routing, LVS, DRC, antenna and `frozen` checks with Via3 and every layer above held (M6), then by R20 (`runs/m6_m7_release21_branches.rst`).

| Release | Commit | How it is built | State |
|---|---|---|---|
| 1.0 | b3e3cb0 | `make gds` at that commit | signed off (R15) |
| 1.1 | 5eb02d2 | `make signoff` at that commit | signed off (R17, R18) |
| 1.2 | 02dcae4 | `make signoff` at that commit | signed off (R18) |
| 2.0 | 7b965e3 | `make signoff` at that commit, or in this tree, which builds it first | signed off (R19, again in R20) |
| 2.1 | 3cae38f | `make signoff`: 2.0, then the metal-only ECO of `eco/` on 2.0's final DEF | signed off (R20) |

Open for 2.1 (and 2.0 where named):

- A register read cut by `rst_n` after its access edge and before its acknowledge may return 0 (2.0 and 2.1): the host takes the acknowledge of the first access with read data that the reset has cleared. Seen in a probe of the bench (a `REVISION` read cut 10 to 19 edges after its access edge), not checked by the bench, because a check would fail on both releases; the interface gives firmware the rule (`doc/interface.rst`, Requests that meet). Cut writes act once, from the release, and are checked.
- Four mutant survivors have no test and no proof (the same changes in both draws: `eval_hyp == dwell_hyp` of lane 7, `B_CLK` of the upper buffer SRAM, `start_q` of lane 3, `entry_e4` of lane 5); `running` of lane 3 is proved only with a 3-tick reset, outside `make mutant-equiv`'s setting (`tb/README.rst`, Survivors of 2.0 and 2.1).
- Bench weaknesses left: a loss after `LOCK_LOSSES` stops at 0xFFFF is checked in the register-file unit bench only; a `STATUS_CLR` of bit 14 with bits 7:4 is seen at top level with bit 5 set only (all four in the unit bench); the bench was not run in the team's simulator after its last change (`tb/README.rst`, Release 2.1).
- The two final-layout clock rows of 2.0 stay in `signoff/pending` with 2.1's figures, and the sign-off's current files stay under `tool:` (below).

## Release 2.0

Release 2.0 is a new base layout, built by the full flow from its RTL, with the outline, ports, pin shapes and pin order of release 1.2, so that the chip's floorplan takes it unchanged.
Its RTL holds the lock-loss counter that release 1.2 added as a functional ECO (`LOCK_LOSSES` at 0x00D, unchanged), a read-only `REVISION` register at 0x00E (0x0000_2000, with a metal field from metal-programmable ties), and 15 islands of spare cells (2,156 cells with their ties) for later changes in metal alone (`doc/plan.rst`, Spare cells, Metal revision, Outline and pins).
Its figures come from run R19 on commit 7b965e3 unless a row names another run (`runs/r19_release.rst`).
R19 built 2.0 from a clean checkout with an empty HOME, and `make signoff` exited 0 in 49 min 53 s: the sign-off with `--release` ended in SIGNOFF PASS (31 passed), and every check of our own passed, the clock check with two final-layout limits that `signoff/pending` lists (Closed and open).
Release 2.0 is signed off. CI passed on 7b965e3 in 17 min 59 s.

| Release | Commit | How it is built | State |
|---|---|---|---|
| 1.0 | b3e3cb0 | `make gds` at that commit | signed off (R15) |
| 1.1 | 5eb02d2 | `make signoff` at that commit: the flow from RTL | signed off (R17, again in R18) |
| 1.2 | 02dcae4 | `make signoff` at that commit: 1.1, then the functional ECO of its `eco/` on 1.1's routed layout | signed off (R18) |
| 2.0 | 7b965e3 | `make signoff` in this tree: the flow from RTL with the spare stage | signed off (R19) |

The ECO stage of 1.2 left the tree with 2.0, since its patches no longer apply once the counter is in `rtl/`; 1.2 builds at its own commit, and its records stay in `runs/`.

## Targets and results

Slack is the sign-off's, on extracted parasitics with 5% OCV, 0.2 ns setup and 0.05 ns hold uncertainty, at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners; TNS is 0 at every corner and mode.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, also with `--release` | SIGNOFF PASS with `--release`, 31 checks | R19 | met |
| Main clock, func | 6.666 ns | setup +0.198 ns slow, +1.602 typical, +2.133 fast (1.2: +0.088, +1.435, +1.803) | R19 | met |
| Shift mode | 40 ns, resets within one main period | setup +0.837 slow, +3.131 typical, +4.375 fast (1.2: +2.044 slow, where the reset bypass binds) | R19 | met |
| Hold, both modes | 0 ns | +0.344 slow, +0.213 typical, +0.120 fast (1.2: +0.193, +0.107, +0.047) | R19 | met |
| Outline and pins | those of 1.2 | die 3231.84 x 1988.28 um (6.426 mm2), core, 472 pins and pin order equal to 1.2's: the sign-off's `frozen` check and `make outline-check` pass | R19 | met |
| Utilization | 62% within 3 points at the floorplan | 62.5% at the floorplan, 69.1% routed | floorplan check, R19 | met |
| Cells | within the locked ceiling of 230,000 | 144,574 placed with spares, 142,418 without (2,156 spare and tie cells); 113,259 synthesized | R19, `make spare-report` | met |
| Spare cells | islands by unit, the register file's alone as large as 1.2's change | 15 islands: 156 flops (8 on `reg_clk`), 744 gates, 172 buffers, 6 delay cells, 1,078 ties, each where the spare stage put it | R19, `make spare-report` | met |
| `REVISION` | base 2.0, metal field from ties, changeable in metal | reads 0x0000_2000; 8 tie pairs in place, each tie-low net on exactly one gate | bench, R19 `make spare-report` | met |
| Lock-loss counter | `LOCK_LOSSES` exactly as in 1.2 | the bench of 1.2 and the new cases pass on the RTL | R19, CI | met |
| Search time | at most 16,896 cycles | 16,742 cycles | R19, bench `+test=workload` | met |
| Slot-timing loop | at most 5 cycles | 5 edges | R19, bench `+test=drift` | met |
| Frame-bus latency | at most 3 cycles | exactly 3 | bench, every run | met |
| Power | | 376.6 mW at the workload's peak window, typical corner (120.9 in the SRAMs, 53.8 in the clock), an estimate on the SRAMs' Liberty power | R19 | |
| Static IR drop | 2% per rail at 1.25 x peak | VDD 0.890% at the peak, 1.112% at 1.25 x; VSS 0.851%, 1.064% (`doc/supply_results.rst`) | R19 | met |
| Current density | under 70% of the LEF limit at 1.25 x peak | worst VDD Metal1 rail row 0.636 of the budget, VSS Metal1 0.633; tab joints judged on the rail, worst 0.483; every other layer under 0.34 | R19, `make current-density` | met by our own check, sign-off's current files under `tool:` |
| Clock tree, tree stage | plan's skew, insertion delay and SRAM lead | clk spread 0.131 ns slow, 0.132 fast; insertion 2.236 and 1.007 ns; lane SRAMs 0.3 to 0.7 ns ahead | R19, `make check-clocks` | met |
| Clock tree, final layout | the same on the extracted wires | insertion delay and SRAM rules met but two: clk spread 0.276 ns slow (0.2 allowed), `u_lane[10]`'s SRAM 0.259 ns ahead (0.3 to 0.7) | R19, `make check-clocks` | open, in `signoff/pending` |
| Scan | full scan, 16 chains | 1,821 or 1,822 flops in the 15 `clk` chains, 93 in the `reg_clk` chain, each shifts exactly its length | R19, `make scan-sim` | met |
| Routing, DRC, LVS | clean | 0 router violations, DRC clean (main rules), LVS clean | R19 | met |
| Coverage | 90% of lines and branches | 99.50% lines, 98.89% branches | R19 | met |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | R19 | met |

## Sign-off

The project's sign-off is the machine's `signoff` command, configured in `signoff/ppmrx.toml` with the locked limits in `signoff/ppmrx.limits.toml` and a `[frozen]` table that holds ports, pins, pin order and outline against `signoff/ppmrx_1v2_outline.def`, written by `scripts/outline_start.py` from 1.2's final layout (`make outline-start`).
Only SIGNOFF PASS is signed off.
The kit's extra DRC rules and the density rules were not run (`[decks]`), as at a release of a design this size.

Our own checks, each seen to fail on a bad input:

| Command | Checks | Last result |
|---|---|---|
| `make check-route` | no router violation, no antenna net, no negative slack by the flow's own extraction unless pending | passes (R27) |
| `make check-clocks` | skew, insertion delay and SRAM clock lead as the plan defines them, on the tree stage's estimates and on the final layout's extraction; a pending row excuses a miss up to its figure and fails once its item is met | passes with no row pending: clk spread 0.148 ns slow at the tree stage and 0.185 ns on the final layout (R27); failed on T2's layout with the row of 0.389 ns kept, as a met item, and on L6's in the working tree with R26's row of 0.207 ns kept |
| `make wide-space` | the kit's rule TM2.bR on the final GDS: 5 um beside a TopMetal2 line over 5 um wide along a run of over 50 um, with the kit's values | passes: 0 markers (R27, CI on 3133ccf); fails on R26's GDS with 2 markers; `tests/flow` has seven cases |
| `make outline-check` | the die, the core rows' frame and every pin, supply taps included, against 1.2's; moved SRAMs listed | passes (R27) |
| `make spare-report` | every island of the plan's table in place, inputs tied, outputs open, flops clocked and stitched, revision ties in place | passes: 15 islands, none used, metal field 0x00 (R27) |
| `make current-density` | every supply segment and via at 1.25 x the sign-off's current against 70% of the LEF limit, tab joints on the rail's cross-section and listed apart | passes: worst VDD Metal1 rail 81.6% of the share; tab joints on the rail's cross-section at most 87.0%, three over on their tab's width (134.6%, `u_regs._4914_`) (R27) |
| `make supply-report` | drop per rail and current density by layer at 1.25 x, tap currents, drop map (`doc/supply_results.rst`, `doc/ir_map.png`) | written from R27 |
| `make power-breakdown` | the sign-off's peak power by unit, class, flop group, SRAM port and clock-tree level, each table adding up to `power_mw` within 1% | passes: 380.726 mW, units 380.722, classes 380.726, clock tree 5,382 cells and 56.72 mW (R27) |
| `make bypass-report` | each reset port's worst shift-mode ends at every corner | all positive, worst +0.981 ns (`rst_n` to the template address flops, slow) (R27) |
| `make scan-sim` | each of the 16 chains shifts two patterns through exactly its length in the final netlist | passes (R27) |
| `make xprop-sim` | four-state RTL run: no control output unknown after reset | passes (R27) |
| `make equiv` | the final netlist equals the RTL with scan held off | passes (R27) |
| `make check-constraints` | no empty query, unconstrained endpoint or loop, every supply pin connected, in the flow's mode and both sign-off modes; a synchronizer's first stage that only a reset port reaches is allowed when the reset's `set_max_delay` times it | passes (CI on 3133ccf; failed in CI on fd3ce0b on that endpoint, and fails on an SDC without the reset's bound) |
| `make views-check` | the hand-off views read back against the final layout and flat timing | not run on 3.0; passed on 2.1's views (R20) |
| `make pins-check` | the LEF view against 1.2's hand-off LEF | not run on 3.0; passed on 2.1's views (R20) |
| `make mutant-equiv` | each surviving mutant listed as proved in `tests/mutants` equals the released RTL from reset | 31 and 101 proved in CI; 10, 20, 28, 93 and 97 gave no answer in 900 s each |
| `make measure-equiv` | each power measure of `tests/measures` equals 3.0's RTL from reset with scan held off | measures 1 to 4 proved (2 min 55 s); 90, a beat one cycle late, not equivalent |

## Building

The tools are listed, with versions and the step each runs, in `tools/README.rst`; the rest of the repository names them only through `tools/tools.mk`.
The sign-off command is needed too.
`build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan from 1.2's outline, scan swap, power grid, spare islands, placement with repair, floorplan check |
| `make gds` | clock tree, global route, detailed route, two rounds of repair on the routed layout, final DEF and netlist, GDS |
| `make signoff` | `make gds`, the whole sign-off (`SIGNOFF_BARS=--release` for a release, `--record` to write `runs/signoff.csv`), then every check and report of our own, the supply report and the power breakdown; outside CI |
| `make power-breakdown` | the peak power taken apart from a sign-off folder (`POWER_SIGNOFF`) and the RTL dump of `make activity` |
| `make measure-equiv` | proves the power measures of `tests/measures` equal to the RTL (`MEASURES=90` shows the wrong one failing) |
| `python3 scripts/bench_hashes.py` | the sha256 of the files that hold the power work's bench |
| `make views` | GDS, LEF, Liberty at three corners and two modes, netlist, SPEF and SDC for chip integration |
| `make views-check` | reads the views back as an integrator would |
| `make pins-check REFERENCE_LEF=...` | the LEF view against 1.2's hand-off LEF |
| `make activity` | toggle rates and SRAM accesses of the peak workload |
| `make check-constraints` | no empty query, unconstrained endpoint or loop, every supply pin connected, in every mode |
| `make wide-space` | the kit's rule TM2.bR on the final GDS (`WIDE_SPACE_GDS` names another) |
| `make signoff-early` | `signoff run --early` on the placed DEF |
| `make picture` | `doc/layout.png` from the final DEF, with the spare islands framed |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, the flow through the routed repair, clock, route, outline and spare checks, the GDS and the space beside wide lines, equivalence, proved mutants, both simulations, flow tests, constraint checks, early sign-off, the register-file, template and random-start reset unit benches, and the model and script tests |

CI runs `bash .ci/run`, which installs what it uses and calls `make ci` (`runs/README.rst`).
Releases 1.1 to 2.1 build from their commits in a clone of their own: `git checkout 5eb02d2` (or `02dcae4`, `7b965e3`, `3cae38f`) and `make signoff`.

## Closed and open

Closed in release 3.0, template request reset (figures from R26):

- a reset that meets a template request changes no template word but the one that the write addresses: the register file's template request flops and the decision's pair and peak stages are on the template path reset with the flops that drive the SRAMs; the unit bench skews the reset inside the register file and inside the correlator, runs in CI and fails on the earlier RTL
- the SRAM gate assertion judged only while neither `rst_n` nor the template path reset is asserted; the random-start reset bench runs in CI and fails on the earlier RTL
- the flow's extraction after detailed routing with the technology LEF's via resistance, as the sign-off's: the two read setup within 6 ps on layout L4, and the setup margin at the slow corner is +0.121 ns (0.010 ns in R25)
- the model readings' delay for `HDR` writes: 10 input cycles after the pins take a symbol's last data slot, at every slot width

Closed in release 3.0, template reset and clock balance (figures from T4):

- the template SRAMs' inputs change only at `clk` edges across `rst_n`, so a cut template write changes no other word; the unit bench that shows it runs in CI and fails on the earlier correlator; the interface states the outcome and no longer asks firmware to write the templates again
- the clock spread of the final layout within the plan's 0.2 ns (0.172 ns slow, 0.096 fast), by two rounds of sizing on the routed tree's extraction, as read with the platform's via values; read with the LEF's, as from the template request reset on, the final layout spreads 0.207 ns and the row is pending again
- the routed repair's rerouted nets bounded in length, as the clock trunks are
- the model's reading of `HDR`, now compared with each peak as it is taken

Closed in release 3.0, repairs (figures from R23):

- the register port keeps its handshake across `rst_n`: one outcome for each cut moment whatever the reset's length or the host's timing, no write acting again after its acknowledge, no `reg_ack` falling while `reg_req` is high, a cut read answered with one access's word; the interface states the outcomes by edge, and the crossing reason of `core_rdata` is true again
- `RES` kept until a search is done, and a lowered miss limit reached at the next miss
- tests of each in the bench, each seen failing on the RTL before the repair, and a changed RTL copy of each in `tests/checks`
- the clock trunks' length bounds, which took the final clock spread of the first repaired layout from 0.559 to 0.298 ns
- the clock check's pending rows held to their figures, and the lane-lead row removed, since 3.0 meets the lead
- the specification's restart latency, start of framing, sampling of `MANUAL_HYP` and `LANE_HYP`, and the outcomes that were left unsaid
- the design review of the repairs (M1 to M10, `doc/design_review.rst`)
- the ECO stages of 1.2 and 2.1 back in the tree, outside the build and CI

Closed in release 3.0, part one (figures from R21 and the trials Q0 to Q4):

- 2.1's function in `rtl/` as ordinary RTL, `REVISION` 0x0000_3000 from the eight tie pairs, the spare islands whole; 2.1's ECO stage left the tree, and 2.0 and 2.1 build at their commits
- the read cut by `rst_n` answered by one of its accesses, never 0 (now within the repairs above)
- 2.1's final bench in `tb/`, the cut-read sweep and the sticky-bit clear with bits 7:4 at the top level, 31 changed RTL copies in `tests/checks`, coverage and mutants passed, the bench run in the team's simulator; the bench held for the power work by its hashes
- the base layout signed off as a trial (SIGNOFF PASS, 31 checks with `record`, R22), every check of our own passing, with the clock skew that `signoff/pending` lists; `runs/signoff.csv` recorded on 3.0 (R21)
- the peak power taken apart by unit, class, flop group, SRAM port and clock-tree level, each table adding up to the run's power (`doc/power.rst`, Peak power by cause); `make activity` mended (its assertions judged the unreset start)
- the recovery plan costed on routed trials: E1a, G2 and G3, proved with scan held off, give 318.09 mW on trial Q4, 15.5% below 2.1, with every checked target met (`doc/plan.rst`, Power recovery)
- the review of the plan (L1 to L5, `doc/design_review.rst`)

Closed in release 2.1 (figures from R20):

- `STATUS[14]` and `REVISION` 0x0000_2001 by a metal-only ECO on 2.0's final layout, signed off with `--release`, with its views, supply report and picture in R20's build
- only the new wiring routed, so five masks change (Metal1, Via1, Metal2, Via2, Metal3) where trial M5 changed nine; the router's own checker counts violations on the spliced layout
- the bench of 2.1 in its final state, each new check seen to fail on a changed copy (`eco/checks/record.rst`), with tests for the weaknesses that the first bench work listed
- the reset wait of `reset_unlock`, which placed each reset one edge late in 2.0's bench, fixed in `tb/` and signed off on 2.0 in R20; the edges were measured with a probe copy of the bench
- register writes cut by `rst_n` before their acknowledge: measured for `SEARCH` and `STATUS_CLR` and stated in the interface
- the mutant survivors named by draw, file, line and change; 101 proved in CI
- the review of the plan to finish 2.1 (K1 to K5, `doc/design_review.rst`)

Closed in release 2.0 (figures from R19):

- the lock-loss counter of 1.2 in `rtl/`, with its bench, model and cases, behaving as 1.2 specifies; the ECO stage of 1.2 left the tree and 1.2 builds at 02dcae4
- `REVISION` at 0x00E (`doc/interface.rst`, Revision), checked by the bench for its reset value, a write that changes nothing and a read in the first access after each reset; its metal field from eight tie pairs whose flip the plan gives wire by wire (`doc/plan.rst`, Metal revision)
- 15 spare-cell islands sized and placed by unit and fixed before the tree, with their flops on the tree and in the chains (`doc/plan.rst`, Spare cells)
- the outline, pins and pin order of 1.2, held by the sign-off's `frozen` check and by `make outline-check`
- the bench gaps of 1.2: write/loss collisions at order 32 with the loop closed and drift, a loss meeting `rst_n`, a miss limit of 3, and the locked-switch check seen to fail on a changed RTL copy (`tb/README.rst`)
- the clock check on the final layout: `make check-clocks` now judges the routed tree's extraction as well as the tree stage, and finds where the spread grows (below)
- setup and hold margins above 1.2's at every corner and mode but shift setup at the slow corner, which stays 0.837 ns positive
- the design reviews of the 2.0 plan (R12 to R16) and of its new sections (V1 to V11), each with its fix and test (`doc/design_review.rst`)
- the sign-off's current files, tried again on signoff 1.6d and 2.0's layout: they still give rail current to pin tabs (146.8 uA from the 0.26 um tab of an or2 at (932.6, 45.1) um into the VDD rail, 0.806 of the budget on the tab's width), so the `tool:` row stays

Open (for 3.0 the lists under Release 3.0 come first):

- `tool:` the sign-off's current files give rail current to pin tabs; they stay listed in `signoff/pending`, and our own check stands in
- four mutant changes survive with no test and no proof, the same in the draws of 2.0, 2.1 and 3.0 (2.0's 11, 20, 28, 97; 2.1's 12, 21, 30, 97; 3.0's 11, 20, 28, 99 in R23 and in the functional run on a4a5664): the equivalence checker gave no answer and the bench shows none (`tb/README.rst`, Survivors of 2.0 and 2.1). `running` of lane 3 (93) is proved only with a 3-tick reset, outside `make mutant-equiv`'s setting; 31 and 101 are proved in CI
- in 2.0 and 2.1 `rst_n` resets the register port's `clk` side, so a cut access may act again after its acknowledge, `reg_ack` may fall while `reg_req` is high and a cut read may return 0; `RES` is cleared when a search starts, a lowered miss limit is not reached, and a reset during a template write can write another template word (`doc/interface.rst`, Requests that meet, Releases); repaired in 3.0
- the sign-off's rtl check rests 16 of its 89,564 compare points (`u_slot.carry_count[4]` and more) on 20,000 random cycles (R23); `make equiv` proves the final netlist equal to the RTL with scan held off
- not made: the kit's extra DRC rules and density rules; signal-wire current density; dynamic IR drop; a routed top for the views
