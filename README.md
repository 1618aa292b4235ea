# LINZ-PPMRX

LINZ-PPMRX is the adaptive-order PPM downlink receiver of a lunar optical terminal's modem ASIC.
Every 150 MHz cycle it takes 16 photon-count bins from the front end, searches the PPM order (16 to 128) and slot width (4 to 32 bins), locks slot phase and codeword boundary, tracks timing drift and sends Poisson slot metrics to the decoder.
The terminal's 128-bit frame bus passes through it in exactly three cycles.
It is one flat level, `ppmrx`, in IHP SG13G2, with 12 hypothesis lanes and 16 SRAMs.

![Placed layout, run P8](doc/layout.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the review findings are in `doc/design_review.rst`.

## Targets and results

Figures come from commit 097b89f (placement run P9, `runs/`) and from the testbench on the same RTL.
Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.2 ns setup uncertainty, on ideal clocks and placement parasitics, after setup repair.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Main clock | 6.666 ns, slow corner | WNS +0.40 ns, TNS 0 (placed, ideal clocks) | P9 | met at placement |
| Register clock | 50 ns | WNS +41.4 ns | P9 | met at placement |
| Hold | 0 ns at slow and fast corners | -0.25 ns at the fast corner, 655 endpoints at SRAM write data, before the clock tree | P9 | open |
| Outline | under 7 mm2, 1.6:1 | die 3171.36 x 1992.06 um, 6.318 mm2, core aspect 1.600 | P9 | met |
| Utilization | 62% at the floorplan | 62.0% | P9 | met |
| Size | about 115,000 placed cells | 127,821 placed, 110,005 synthesized (12 lanes) | P9 | within the plan's bound of 132,000 |
| Lane count | 8 to 16 | 12, by the plan's sizing rule | P3, P4 | see `doc/plan.rst`, Sizes |
| Search time | one dwell, at most 8,704 cycles (locked goal) | 16,742 cycles, two dwells at 12 lanes | bench `+test=workload` | pending |
| Slot-timing loop | at most 5 cycles | 5 edges (bins of cycle i move the boundary for cycle i + 4) | bench `+test=drift` | met |
| Frame-bus latency | at most 3 cycles | exactly 3 | bench, every run | met |
| Routing | no overflow | 62,012 tracks of trial global-route overflow | P9 | open |
| Static IR drop | 2% per rail at 1.25 x peak | not run | | open |
| Current density | under 70% of the LEF limit | not run | | open |
| DRC, LVS | clean | not run | | open |

## Sign-off

The project's sign-off is the machine's `signoff` command, configured in `signoff/ppmrx.toml` with the locked limits in `signoff/ppmrx.limits.toml`.
Only SIGNOFF PASS is signed off, and this design is not signed off.
What passes now: lock, design, bench (eleven runs, 2.4 s together) and mutants (26 of 30 caught over all modules, 18 of 20 in control logic, at commit 99dfcb8).
The other checks need the routed layout and have not run. Items not met stand in `signoff/pending`.

## Building

The tools are listed, with versions and the step each runs, in `tools/README.rst`; the rest of the repository names them only through `tools/tools.mk`.
`build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, placement with repair, floorplan check |
| `make check-constraints` | no empty query, unconstrained endpoint or loop, every supply pin connected, in every mode |
| `make equiv` | proves the placed netlist equal to the RTL with scan held off |
| `make signoff-early` | `signoff run --early` on the placed DEF |
| `make picture` | `doc/layout.png` from the placed DEF |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |
| `make ci` | the test command: sign-off of lock, design, bench and mutants, placement, equivalence, flow tests, constraint checks, early sign-off, model tests |

CI runs `bash .ci/run`, which installs what it uses and calls `make ci`.

## Closed and open

Closed at commit 99dfcb8 (layout figures from 097b89f, whose RTL is the same):

- specification, interface and review table, reference model (118 self-tests), full RTL of every unit
- top-level testbench, eleven runs, passing in sign-off's bench and mutant checks (`tb/README.rst` gives the six surviving mutants and why each survives)
- flow through placement at full size: every timing group meets setup at placement, floorplan and constraint checks pass
- the placed netlist is proved equal to the RTL with scan held off; the proof treats three x sources of the RTL as don't-care and does not look at clock glitches or the clock-domain crossing (`tools/README.rst`)

Open:

- routing overflow at placement (62,012 tracks), caused by the central channel and by logic that synthesis shares between lanes across the SRAM rows (`runs/p8_shortened_paths.rst`)
- hold at the SRAM write-data pins, the clock tree with the early SRAM clock (review finding R11), routing, GDS, IR drop, current density, DRC and LVS, coverage, and the sign-off checks that need the routed layout
- search time above the locked one-dwell goal, because 12 lanes take two dwells
- a boundary move in every cycle at order 128 and W = 4 overflows the metric queue (`tests/unit/tracking`, run `metric_every_cycle`); a move every second cycle is handled
- at high background the true hypothesis is found in only some noise draws (`tb/README.rst`, Weaknesses)
