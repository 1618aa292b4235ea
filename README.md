# LINZ-PPMRX

LINZ-PPMRX is the adaptive-order PPM downlink receiver of a lunar optical terminal's modem ASIC.
Every 150 MHz cycle it takes 16 photon-count bins from the front end, searches the PPM order (16 to 128) and slot width (4 to 32 bins), locks slot phase and codeword boundary, tracks timing drift and sends Poisson slot metrics to the decoder.
The terminal's 128-bit frame bus passes through it in exactly three cycles.
It is one flat level, `ppmrx`, in IHP SG13G2, with 12 hypothesis lanes and 16 SRAMs.

![Routed layout of release 1.1, run R17](doc/layout.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the notes for chip integration in `doc/integration.rst`, the review findings in `doc/design_review.rst`, and the supply in `doc/power.rst`.

## Release 1.1

Release 1.1 is commit 5eb02d2. Run R17 built it from a clean checkout with `make signoff`, which ended in SIGNOFF PASS (30 checks passed) and exited 0 with every check of our own passing, and `signoff run signoff/ppmrx.toml --release` ended in SIGNOFF PASS too (`runs/r17_release.rst`).
The design is signed off.
One item stays in `signoff/pending` under `tool:`: the sign-off's IR solver gives rail current to cells' pin tabs in its current files, so `make current-density` judges those joints on the rail's cross-section in its place (`doc/power.rst`, VDD Metal1 row of R15).

Release 1.0 (commit b3e3cb0, runs R15 and R16) had the same RTL (commit c911bef) and the same routed layout. Release 1.1 adds a second VDD strap on TopMetal2 over the south edge after the ECO, the stand-in for the tab joints, two lost-lock cases with the timing loop closed, and the proof of one surviving mutant.

## Targets and results

Figures come from run R17, the routed layout of commit 5eb02d2 and its full sign-off, unless a row says otherwise.
Its cells and signal wires are those of R15 (release 1.0); only the TopMetal2 grid differs.
Slack is the sign-off's, on extracted parasitics with 5% OCV, 0.2 ns setup and 0.05 ns hold uncertainty, at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners; TNS is 0 at every corner and mode.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, also with `--release` | R17 | met |
| Main clock, func | 6.666 ns | setup +0.088 ns slow, +1.435 typical, +1.804 fast | R17 | met |
| Shift mode | 40 ns, resets within one main period | setup +2.044 slow, +3.844 typical, +4.774 fast | R17 | met |
| Hold, both modes | 0 ns | +0.192 slow, +0.107 typical, +0.047 fast | R17 | met |
| Reset bypass in shift mode | one main period | `rst_n`, `fb_rst_n`, `reg_rst_n` pass at every corner | R17, `make bypass-report` | met |
| Outline | under 7 mm2, about 1.6:1, goal 6,560,000 um2 | die 3231.84 x 1988.28 um, 6.426 mm2, core 1.63:1 | R17 | met |
| Utilization | 62% at the floorplan | 62% at the floorplan, 68.6% routed | floorplan check, R17 | met |
| Size | about 115,000 placed cells, plan bound 132,250 | 110,695 synthesized, 129,348 placed, 140,755 routed without fill | R14, R17 | met |
| Lane count | 8 to 16 | 12 (`doc/plan.rst`, Sizes) | | met |
| Search time | two dwells at 12 lanes, at most 16,896 cycles | 16,742 cycles | R17, bench `+test=workload` | met |
| Slot-timing loop | at most 5 cycles | 5 edges | R17, bench `+test=drift` | met |
| Frame-bus latency | at most 3 cycles | exactly 3 | bench, every run | met |
| Power | | 375.6 mW at the workload's peak window, typical corner (120.9 in the SRAMs, 54.2 in the clock), an estimate on the SRAMs' Liberty power | R17 | |
| Static IR drop | 2% per rail at 1.25 x peak | VDD 0.881% at the peak, 1.101% at 1.25 x; VSS 0.811%, 1.014% (`doc/supply_results.rst`) | R17 | met |
| Current density | under 70% of the LEF limit at 1.25 x peak | worst VDD Metal1 rail row 0.861 of the budget, VSS Metal1 0.657; tab joints judged on the rail, worst 0.576; every other layer under 0.44 | R17, `make current-density` | met by our own check, sign-off's current files under `tool:` |
| Clock tree | skew 0.2 ns, SRAMs 0.3 to 0.7 ns early | `make check-clocks` passes | R17 | met |
| Routing, DRC, LVS | clean | 0 router violations, DRC clean (main rules), LVS clean | R17 | met |
| Coverage | 90% of lines and branches | 99.50% lines, 98.87% branches | R17 | met |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20; of the six survivors, mutant 31 proved equivalent | R17, `make mutant-equiv` | met |

## Sign-off

The project's sign-off is the machine's `signoff` command, configured in `signoff/ppmrx.toml` with the locked limits in `signoff/ppmrx.limits.toml`.
Only SIGNOFF PASS is signed off.
The kit's extra DRC rules and the density rules were not run (`[decks]`), as at a release of a design this size.

Our own checks, each seen to fail on a bad input:

| Command | Checks | Last result |
|---|---|---|
| `make check-route` | no router violation, no antenna net, no negative slack by the flow's own extraction unless pending | passes (R17) |
| `make check-clocks` | skew, insertion delay and SRAM clock lead as the plan defines them | passes (R17) |
| `make current-density` | every supply segment and via at 1.25 x the sign-off's current against 70% of the LEF limit, tab joints on the rail's cross-section and listed apart | passes (R17) |
| `make supply-report` | drop per rail and current density by layer at 1.25 x, tap currents, drop map (`doc/supply_results.rst`, `doc/ir_map.png`) | passes, written from R17 |
| `make bypass-report` | each reset port's worst shift-mode ends at every corner | all positive (R17) |
| `make scan-sim` | each of the 16 chains shifts two patterns through exactly its length in the final netlist | passes (R17) |
| `make xprop-sim` | four-state RTL run: no control output unknown after reset | passes (R17) |
| `make equiv` | the final netlist equals the RTL with scan held off | passes (R17) |
| `make views-check` | the hand-off views read back against the final layout and flat timing | passes (R17a, the layout of R17) |
| `make mutant-equiv` | each surviving mutant listed as proved in `tests/mutants` equals the released RTL from reset | mutant 31 proved, five without a proof (RTL of c911bef) |

## Building

The tools are listed, with versions and the step each runs, in `tools/README.rst`; the rest of the repository names them only through `tools/tools.mk`.
The sign-off command is needed too.
`build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, placement with repair, floorplan check |
| `make gds` | clock tree, global route, detailed route, ECO on the routed layout, final DEF and netlist, GDS |
| `make signoff` | `make gds`, the whole sign-off, then every check and report of our own; outside CI |
| `make views` | GDS, LEF, Liberty at three corners and two modes, netlist, SPEF and SDC for chip integration |
| `make views-check` | reads the views back as an integrator would |
| `make activity` | toggle rates and SRAM accesses of the peak workload |
| `make check-constraints` | no empty query, unconstrained endpoint or loop, every supply pin connected, in every mode |
| `make signoff-early` | `signoff run --early` on the placed DEF |
| `make picture` | `doc/layout.png` from the final DEF |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, the flow through the ECO, clock and route checks, equivalence, proved mutants, both simulations, flow tests, constraint checks, early sign-off, model and script tests |

CI runs `bash .ci/run`, which installs what it uses and calls `make ci` (`runs/README.rst`).

## Closed and open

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

- `tool:` the sign-off's current files give rail current to pin tabs; they stay listed in `signoff/pending`, and our own check stands in. The rail rows themselves carry, in the solver, several times what the rail's metal passes at its voltages, and are judged as the solver gives them
- five mutants (10, 20, 28, 93, 97) survive: the equivalence checker gave no answer within 300 to 900 s on every unit tried, and the differences it found on smaller units cannot be produced by the receiver (`tb/README.rst`, Mutants)
- lost lock is run at order 16 only, with a miss limit of 1; `move_unlock` rests on one noise draw (`tb/README.rst`, Weaknesses)
- setup at the slow corner is +0.088 ns and fast hold +0.047 ns, below R5's +0.175 and +0.050 ns, on an RTL with the lost-lock drop and a smaller die (`runs/r8_r14_new_rtl_closure.rst`)
- the sign-off's rtl check rests 8 of its 86,606 compare points (`u_slot.carry_count[4]` and seven more) on 20,000 random cycles rather than a proof; `make equiv` proves the whole final netlist equal to the RTL with scan held off
- not made: the kit's extra DRC rules and density rules; signal-wire current density; dynamic IR drop; a routed top for the views
