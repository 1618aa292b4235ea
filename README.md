# LINZ-PPMRX

LINZ-PPMRX is the adaptive-order PPM downlink receiver of a lunar optical terminal's modem ASIC.
Every 150 MHz cycle it takes 16 photon-count bins from the front end, searches the PPM order (16 to 128) and slot width (4 to 32 bins), locks slot phase and codeword boundary, tracks timing drift and sends Poisson slot metrics to the decoder.
The terminal's 128-bit frame bus passes through it in exactly three cycles.
It is one flat level, `ppmrx`, in IHP SG13G2, with 12 hypothesis lanes and 16 SRAMs.

![Routed layout of release 1.1, run R17; the ECO of 1.2 does not show at this scale](doc/layout.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the notes for chip integration in `doc/integration.rst`, the review findings in `doc/design_review.rst`, and the supply in `doc/power.rst`.

## Release 1.2

Release 1.2 is commit 02dcae4. It adds the `LOCK_LOSSES` register at 0x00D, which counts the losses of lock at a marker check (`doc/interface.rst`, Lock losses), as a functional ECO on the routed layout of release 1.1 (`doc/plan.rst`, Functional ECO, release 1.2).
The RTL, bench, model and cases of 1.1 are unchanged in the tree; those of 1.2 are the patches in `eco/`, which `make eco1-src` applies to a copy in `build/eco1/src`.
The ECO synthesizes the patched RTL and takes it into 1.1's final routed layout with every 1.1 cell locked: 184 cells added, 16 removed, none moved, 365 nets rerouted, five new clock leaves, the 33 new flops stitched into two scan chains (`runs/e1_e5_eco1_trials.rst`).
Its sign-off is `signoff/ppmrx_eco1.toml`, with the same locked limits, a `[frozen]` table against 1.1's final layout and goals on the cells moved, added and removed and the nets rerouted.

Run R18 built both releases from a clean checkout of 02dcae4 with `make signoff` and signed off both, and `signoff run signoff/ppmrx_eco1.toml --release` followed (`runs/r18_release.rst`).
Both sign-offs ended in SIGNOFF PASS (1.1: 30 checks, 1.2: 31 checks with frozen), `make signoff` exited 0 with every check of our own passing on both layouts, the clock check of 1.2's final layout with one miss that `signoff/pending` lists, and the `--release` run of 1.2 ended in SIGNOFF PASS.
Release 1.2 is signed off.
Two items stay in `signoff/pending`: the sign-off's current files under `tool:`, for which `make current-density` and `make eco1-current-density` stand in (`doc/power.rst`, VDD Metal1 row of R15), and the skew of the final layouts against the plan's clock-tree bound, which release 1.1 has as well (Closed and open).

Both releases build from this checkout:

| Release | Layout | Sign-off | Built by |
|---|---|---|---|
| 1.1 | `build/ppmrx/final` (final DEF sha256 92d2be5acc7e, as R17) | `signoff/ppmrx.toml` | `make gds` |
| 1.2 | `build/eco1/final` (final DEF sha256 43474bbec0f5, R18) | `signoff/ppmrx_eco1.toml` | `make eco1-gds`, on 1.1's final layout |

Release 1.1 is commit 5eb02d2 (run R17, `runs/r17_release.rst`), and release 1.0 commit b3e3cb0 (runs R15 and R16), with the same RTL (commit c911bef) and routed layout. Release 1.1 added a second VDD strap on TopMetal2 over the south edge after the ECO, the stand-in for the tab joints, two lost-lock cases with the timing loop closed, and the proof of one surviving mutant.

## Targets and results

Figures are those of release 1.2 from run R18, the clean-checkout build of commit 02dcae4 and its full sign-off of both releases, unless a row says otherwise.
The layout of 1.2 is that of 1.1 (R17) with the ECO's 184 cells added and 16 removed, and its timing equals R17's to the picosecond but for the lines marked.
Slack is the sign-off's, on extracted parasitics with 5% OCV, 0.2 ns setup and 0.05 ns hold uncertainty, at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners; TNS is 0 at every corner and mode.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS for 1.2 (31 checks, also with `--release`) and for 1.1 (30 checks) | R18 | met |
| Main clock, func | 6.666 ns | setup +0.088 ns slow, +1.435 typical, +1.803 fast (R17: +1.804 fast) | R18 | met |
| Shift mode | 40 ns, resets within one main period | setup +2.044 slow, +3.844 typical, +4.773 fast | R18 | met |
| Hold, both modes | 0 ns | +0.193 slow, +0.107 typical, +0.047 fast | R18 | met |
| Reset bypass in shift mode | one main period | `rst_n`, `fb_rst_n`, `reg_rst_n` pass at every corner, worst +2.043 ns (`fb_rst_n`, slow) | R18, `make eco1-bypass-report` | met |
| Lock-loss counter | `LOCK_LOSSES` as `doc/interface.rst` gives it | every check of the bench of 1.2 passes on the patched RTL, and saturation in the register-file unit bench | R18, CI on 02dcae4 | met |
| ECO | no 1.1 cell moved; bounds from the cone | 0 moved, 184 added (at most 210), 16 removed (at most 16), 365 nets rerouted (at most 716); frozen ports, pins, pin order, outline, placement and clock tree but the listed cells | R18 | met |
| Outline | under 7 mm2, about 1.6:1, goal 6,560,000 um2 | die 3231.84 x 1988.28 um, 6.426 mm2, core 1.63:1 | R18 | met |
| Utilization | 62% at the floorplan | 62% at the floorplan, 68.7% routed | floorplan check, R18 | met |
| Size | about 115,000 placed cells, plan bound 132,250 | 110,881 synthesized, 140,923 routed without fill | R18 | met |
| Lane count | 8 to 16 | 12 (`doc/plan.rst`, Sizes) | | met |
| Search time | two dwells at 12 lanes, at most 16,896 cycles | 16,742 cycles | R18, bench `+test=workload` | met |
| Slot-timing loop | at most 5 cycles | 5 edges | R18, bench `+test=drift` | met |
| Frame-bus latency | at most 3 cycles | exactly 3 | bench, every run | met |
| Power | | 376.0 mW at the workload's peak window, typical corner (120.9 in the SRAMs, 54.3 in the clock), an estimate on the SRAMs' Liberty power | R18 | |
| Static IR drop | 2% per rail at 1.25 x peak | VDD 0.882% at the peak, 1.102% at 1.25 x; VSS 0.811%, 1.014% (`doc/supply_results.rst`) | R18 | met |
| Current density | under 70% of the LEF limit at 1.25 x peak | worst VDD Metal1 rail row 0.862 of the budget, VSS Metal1 0.658; tab joints judged on the rail, worst 0.577; every other layer under 0.44 | R18, `make eco1-current-density` | met by our own check, sign-off's current files under `tool:` |
| Clock tree | skew 0.2 ns, SRAMs 0.3 to 0.7 ns early | tree stage of 1.1: `make check-clocks` passes (0.128 ns); final layouts of 1.1 and 1.2: 0.291 ns at the slow corner, SRAM limits met | R18, `make eco1-check-clocks` | open for both, in `signoff/pending` |
| Scan | full scan, 16 chains | 1,809 to 1,842 flops in the 15 `clk` chains, 85 in the `reg_clk` chain, each shifts exactly its length | R18, `make eco1-scan-sim` | met |
| Routing, DRC, LVS | clean | 0 router violations, DRC clean (main rules), LVS clean | R18 | met |
| Coverage | 90% of lines and branches | 99.50% lines, 98.89% branches | R18 | met |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20; the six survivors are 1.1's, of which mutant 31 proved equivalent on 1.1's RTL | R18, `make mutant-equiv` | met |

## Sign-off

The project's sign-off is the machine's `signoff` command, configured in `signoff/ppmrx.toml` for release 1.1 and in `signoff/ppmrx_eco1.toml` for release 1.2, both with the locked limits in `signoff/ppmrx.limits.toml`.
`signoff/ppmrx_eco1.frozen.toml`, written by `make eco1-frozen` from the ECO's cell report, holds 1.2's `[frozen]` table.
Only SIGNOFF PASS is signed off.
The kit's extra DRC rules and the density rules were not run (`[decks]`), as at a release of a design this size.

Our own checks, each seen to fail on a bad input, on the layout of 1.1 and (the `eco1-` targets) on that of 1.2:

| Command | Checks | Last result, 1.1 | Last result, 1.2 |
|---|---|---|---|
| `make check-route`, `eco1-check-route` | no router violation, no antenna net, no negative slack by the flow's own extraction unless pending | passes (R18) | passes (R18) |
| `make check-clocks`, `eco1-check-clocks` | skew, insertion delay and SRAM clock lead as the plan defines them; for 1.1 on the tree stage's reports, for 1.2 on the final layout | passes (R18) | passes with the skew of 0.291 ns listed in `signoff/pending` (R18) |
| `make current-density`, `eco1-current-density` | every supply segment and via at 1.25 x the sign-off's current against 70% of the LEF limit, tab joints on the rail's cross-section and listed apart | passes (R18) | passes (R18) |
| `make eco1-supply-report` | drop per rail and current density by layer at 1.25 x, tap currents, drop map (`doc/supply_results.rst`, `doc/ir_map.png`), of the layout handed off | not run for 1.1 in R18 | passes, written from R18 |
| `make bypass-report`, `eco1-bypass-report` | each reset port's worst shift-mode ends at every corner | all positive (R18) | all positive (R18) |
| `make scan-sim`, `eco1-scan-sim` | each of the 16 chains shifts two patterns through exactly its length in the final netlist (1.2: the lengths that the ECO writes) | passes (R18) | passes (R18) |
| `make xprop-sim`, `eco1-xprop-sim` | four-state RTL run: no control output unknown after reset | passes (R18) | passes (R18) |
| `make equiv`, `eco1-equiv` | the final netlist equals the RTL with scan held off | passes (R18) | passes (R18) |
| `make views-check` | the hand-off views, now 1.2's, read back against the final layout and flat timing | R17a | passes, views of 1.2 from the layout of E5, whose final DEF is R18's |
| `make mutant-equiv` | each surviving mutant listed as proved in `tests/mutants` equals the released RTL from reset | mutant 31 proved, five without a proof (RTL of c911bef) | not run on 1.2's RTL |

## Building

The tools are listed, with versions and the step each runs, in `tools/README.rst`; the rest of the repository names them only through `tools/tools.mk`.
The sign-off command is needed too.
`build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, placement with repair, floorplan check |
| `make gds` | clock tree, global route, detailed route, the flow's repair on the routed layout, final DEF and netlist, GDS: release 1.1 |
| `make eco1-src` | the patched copy of RTL, bench, model and cases of release 1.2 in `build/eco1/src` |
| `make eco1-gds` | synthesis of the patched RTL and the functional ECO on 1.1's final layout, final DEF, netlist and GDS of release 1.2 |
| `make signoff` | `make gds` and `make eco1-gds`, the whole sign-off of both releases, then every check and report of our own on both; outside CI |
| `make views` | GDS, LEF, Liberty at three corners and two modes, netlist, SPEF and SDC of release 1.2 for chip integration |
| `make views-check` | reads the views back as an integrator would |
| `make activity` | toggle rates and SRAM accesses of the peak workload |
| `make check-constraints` | no empty query, unconstrained endpoint or loop, every supply pin connected, in every mode |
| `make signoff-early` | `signoff run --early` on the placed DEF |
| `make picture` | `doc/layout.png` from the final DEF |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, the flow through the ECO, clock and route checks, equivalence, proved mutants, both simulations, flow tests, constraint checks, early sign-off, then for release 1.2 the patched copy's lock, design, bench, coverage and mutants, the functional ECO with its route check and equivalence, the patched model's tests and the register-file unit bench, and last the model and script tests |

CI runs `bash .ci/run`, which installs what it uses and calls `make ci` (`runs/README.rst`).

## Closed and open

Closed in release 1.2 (figures from R18):

- `LOCK_LOSSES` at 0x00D: specified at the ports, including a write in the cycle of a loss and the cycles around it (`doc/interface.rst`, Lock losses and Requests that meet), modelled, and checked by the bench of 1.2 against the model at order 16 and 32 with the timing loop closed and drift, at the excluded ends of lock, at each reset alone and at access edges d to d + 3 of a loss; saturation in the register-file unit bench (`tb/README.rst`, Release 1.2)
- the functional ECO as a scripted stage on 1.1's final layout, with 1.1 rebuilt to the same final DEF from the same checkout: 0 cells moved, setup and hold as R17, the new flops in two scan chains and on five new clock leaves, the second south VDD strap kept (`runs/r18_release.rst`, `runs/e1_e5_eco1_trials.rst`)
- the sign-off of 1.2 in its own configuration, with a frozen table against 1.1's final layout and goals on the cells moved, added and removed and the nets rerouted; CI and `make signoff` run both releases
- the sign-off's current files, tried again on signoff 1.6d: they still give rail current to pin tabs (142.1 uA in the joint traced on R15), so the `tool:` row stays

Closed in release 1.1 (figures from R17):

- current density at 1.25 x peak: the failing VDD Metal1 row of 1.0 was traced as a joint of a pin tab and the rail in the IR solver's network, with 172.5 uA in the row and about 45 uA in the rail's metal at the solver's voltages (`doc/power.rst`, VDD Metal1 row of R15). `make current-density` judges every such joint of both nets on the rail and lists them (`build/ppmrx/reports/tab_joints.csv`); the rail rows of the same chain at 1.0175 fell to 0.861 with the second south VDD strap, added after the ECO so that the routed layout and its margins stay those of 1.0 (`runs/g3_g4_south_vdd_strap.rst`)
- lost lock with the timing loop closed and drift (`drift_unlock`), and with a boundary move at the end of symbol 31 (`move_unlock`), every beat judged (`tb/README.rst`, Runs)
- mutant 31 proved equal to the released RTL from reset by the equivalence checker (`make mutant-equiv`, in `make ci`)
- `doc/supply_results.rst` names its sign-off folder from the repository and its run by name

Closed in release 1.0:

- the shift-mode reset bypass, timed and repaired from placement on, with the frame bus's and register port's synchronizers by their pins
- routed cells from 153,086 (R5) to 140,755: no diodes placed ahead of routing, since the SRAMs' LEFs carry antenna values, and hold cells taken off late paths in the ECO
- the flow reads estimates and routed timing at the sign-off's capacitance for each corner; its last setup reading came within 29 ps of the sign-off's on R7
- no beat after a failed marker check, metric queue of twelve for a boundary move in every cycle, `+test=unlock` in the sign-off list
- header table words behind their own clock gates (review finding A2), placed cells under the plan's bound
- the sink fails on beats past a case's expected list; mutants 95 and 99 killed by the unlock runs
- acquisition at the operating point succeeds in 198 of 200 noise draws (0.964 to 0.997), auto mode loses no lock wait there and 1.18 ms on average at order 32, W = 4 (`doc/plan.rst`, Acquisition operating point)
- hand-off views and their read-back, integration notes, supply results at 1.25 x peak with the activity behind them

Open:

- `tool:` the sign-off's current files give rail current to pin tabs; they stay listed in `signoff/pending`, and our own check stands in, on both layouts. The rail rows themselves carry, in the solver, several times what the rail's metal passes at its voltages, and are judged as the solver gives them
- the plan's clock skew of 0.2 ns holds at the tree stage of 1.1 (0.128 ns) but not on the final layouts: 0.291 ns at the slow corner on placement estimates for both 1.1 and 1.2 (0.328 and 0.329 ns extracted). The spread grew in 1.1's repair and routing, where no check judged it, and the ECO keeps within it. `eco1-check-clocks` stands in `signoff/pending`; mending it needs a new tree, which the ECO of 1.2 must not build (`runs/e1_e5_eco1_trials.rst`, Clock tree check on the final layouts)
- the sign-off's clock slew rose from 66 ps (R17) to 134 ps at the new leaves of 1.2, whose buffers stand by their parents' drivers so that the parents' other leaves keep their timing; the clocks check passes
- firmware cannot tell 1.1 from 1.2: `ID` is the same, and `LOCK_LOSSES` reads 0 in both until a loss is counted (`doc/interface.rst`, Releases)
- the bench of 1.2 places accesses at chosen edges only at order 16 with the loop open, and runs no saturation or loss at a reset at the top level; every loss uses a miss limit of 1 (`tb/README.rst`, Release 1.2)
- five mutants (10, 20, 28, 93, 97 of 1.1; 11, 20, 28, 93, 97 in 1.2's draw) survive: the equivalence checker gave no answer within 300 to 900 s on every unit tried on 1.1's RTL, and the differences it found on smaller units cannot be produced by the receiver (`tb/README.rst`, Mutants); `make mutant-equiv` was not run on 1.2's RTL
- setup at the slow corner is +0.088 ns and fast hold +0.047 ns in both releases, below R5's +0.175 and +0.050 ns (`runs/r8_r14_new_rtl_closure.rst`)
- the sign-off's rtl check rests 10 of its 86,705 compare points of 1.2 (8 of 86,606 in 1.1; `u_slot.carry_count[4]` and more) on 20,000 random cycles rather than a proof; `make equiv` and `make eco1-equiv` prove the whole final netlists equal to their RTL with scan held off
- not made: the kit's extra DRC rules and density rules; signal-wire current density; dynamic IR drop; a routed top for the views
