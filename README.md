# carluke-cps

carluke-cps is the candidate preselection engine of one carrier in a base-station MAC accelerator.
Each slot it reads the records of 4,096 users from 16 single-port SRAMs, keys every eligible user
by proportional fairness and returns the 32 best users to the frequency-domain scheduler. It is a
flat ASAP7 block at 850 MHz with 16 `fakeram_256x64` macros, an AXI4-Lite register port, a March C-
memory BIST and full scan. It is built with 8 lanes, so a scan takes 512 cycles.

![routed layout: banks blue, flip-flops red, other cells yellow](runs/final_layout.png)

**Status: not signed off.** The RTL is frozen (see below). The first full pass has taken the design
from RTL to a GDS and through a complete sign-off run, and it is far from closed. Global routing
cleared its overflow only by long detours through the centre of the block, so setup at SS misses by
473.5 ps after extraction and the detailed router, stopped after three iterations, left 19,991 routing violations.
The sign-off run found the classes of violation listed below. Every miss is listed in `signoff/pending` with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| lanes | 8 to 16, nearest 52,000 cells | 8 | `runs/trial_synthesis.rst` |
| cells | about 52,000, at most 1.5 times 104,000 after synthesis | 102,611 after synthesis, 115,116 logic cells after the tree and hold repair | place-2, cts-2 |
| core clock setup, func and mbist | 1,176 ps at SS, met | -0.4 ps after the tree (placement parasitics), -389.7 ps at global route, -473.5 ps extracted | cts-2, route-1, route-2 |
| scan shift setup | 10 ns | +1,701.7 ps extracted | route-2 |
| hold at FF | met in every mode | func and mbist -33.4 ps after the tree (six SI pins behind lockup latches), -88.6 ps extracted; shift +4.2 ps after the tree, -45.9 ps extracted | cts-2, route-2 |
| routing | no violation | 19,991 router violations after iteration 3, 15,810 of them shorts on M3 | route-2 |
| users per cycle | one per lane | 8.0 | function run, `workload` |
| latency | at most 4,096/lanes + 32 = 544 | 535 cycles | function run, `workload` |
| BIST | at most 3,000 cycles, stuck cell found in every bank | 2,584 cycles, every bank found | function run, `bist` |
| utilization | 53% at the start | 54.2% placed, 56.2% after the tree (cells, taps and macros over the core) | place-2, cts-2 |
| outline | about 1.4:1, wider than tall | die 259.470 by 186.840 um, core 255.150 by 182.520 um (1.398) | `make own-checks`, route-2 |
| SLVT share | at most 32% of cells | 22.4% | `make own-checks`, route-2 |
| clock-pin slew | 60 ps at TT | 52.9 ps at SS after the tree, 83.0 ps at FF extracted (an estimate of a layout with shorts) | cts-2, route-2 |
| static IR drop | 2% per rail | 1.27% on VDD, 1.10% on VSS, an estimate (typical-only SRAM view) | sign-off run, commit `fdd1e21` |
| scan chains | 16, balanced within 5% | 16 chains of 647 or 648 (0.15%), 14 lockup latches, shift simulation passes on the final netlist | route-2 |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 | function run |
| coverage | 90% of lines and branches | 99.65% lines, 99.26% branches | function run |

Runs cts-2, route-1 and route-2 are described in `runs/cts.rst` and `runs/route.rst`. The
function run is `make function` at commit `5200306`, repeated inside the sign-off run. Hold and IR
figures rest on the typical-only SRAM view, so they are estimates where an SRAM pin is involved.

## Sign-off run

`make signoff` ran from the committed scripts of commit `fdd1e21` on the databases of runs cts-2
and route-2 (global routing and the tree were reused from their stage stamps, every later stage
was rebuilt). It ended in SIGNOFF FAIL after 54 minutes and wrote `runs/signoff.csv` (power 92.9 mW, setup -473.5 ps, hold -88.6 ps). Constrained failed on a new miss, and ten checks that pass failed only on stale pending rows, now removed. These are the violation classes it found, by check:

| Check | Result | Violations |
|---|---|---|
| slack | open | setup -473.5 ps at SS in func and mbist (2,557 endpoints, 288 ns in all) and -13.3 ps at TT; hold -88.6 ps at FF in func (599 endpoints) and mbist (523), -22.8 ps at SS; hold in shift -11.4 ps at SS, -20.4 ps at TT |
| electrical | open | 2,396 pins over the 320 ps slew limit at SS (worst 898 ps), 32 to 34 pins over the capacitance limit (worst 43.5 fF against 23.04 fF) |
| clocks | open | clock-pin slew 82.6 ps at TT against 60 ps, on 13 of 10,378 pins, in every mode |
| constrained | fail | the 16 `scan_in` ports have no input delay in func and mbist |
| drc | open | in 99 of 494 windows: V6 spacing 66,457, M7 maximum width 3,091, M4 spacing 24, M5 spacing 8, M7 bends 4, V4 spacing 4, V5 spacing 1 |
| lvs | open | 60 shorts, VDD to VSS among them |
| structure | open | 8 constant outputs and 17 unread inputs of the AXI4-Lite port, not yet listed with their reasons |
| routing | open | 24 of 28 rule items fail on the unfinished route (cut shorts, cut spacing and the router's other rules, places in the run's violations.txt); the router's own count after iteration 3 is 19,991, 15,810 of them shorts on M3 |
| lock, size, design, bench, coverage, mutants, gatesim, equiv, rtl, crossings, placement, macros, grid, power, ir, parasitics, corners, sdc, exceptions | pass | none. The stale pending rows of antenna, equiv, rtl, gatesim, crossings, power, ir, parasitics, corners and record made those checks fail on this run, and they have been removed. Goals pass |

The static drop is 1.27% on VDD and 1.10% on VSS (limit 2%), an estimate, because the SRAM power is
the 2.5 mW of the specification's setting and its view is typical only. The own checks passed on the
final database (scan chains, collar muxes, Vt mix at 22.4% SLVT, outline and utilization, shift
simulation through all 16 chains, four-state reset simulation), except the clock check, which finds
the trees' means 43.1 ps apart at SS and 50.1 ps at FF, port registers up to 38.5 ps from the mean,
and 83.0 ps of clock-pin slew at FF. `signoff/pending` lists every miss with its figure.

The causes, and what the next pass changes, are in `runs/route.rst`. The placement packs the
kept lists, the final merge and the sorter into the centre of the band between the bank rows.
Global routing then clears its M3 overflow only by long detours, which cost 470 ps of setup and
leave the detailed router far from converged. The next pass spreads that area before routing.

## What you need

- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS signs the design off.
- OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`) with its ASAP7 platform,
  OpenROAD, Yosys, KLayout, Verilator and Icarus Verilog, Python 3 and GNU make.
- A `build` folder or link in the checkout. Make it a link to a cache folder to keep results
  between checkouts. Every stage is redone when the content of its inputs changes.
- For a whole run, about 30 GB of memory. Detailed routing alone takes 26 GB on 14 threads.

## How to test

```
make ci
```

`make ci` runs two parts side by side. The function part runs the reference model's self-checks,
the four-state reset simulation (`scripts/xcheck.sh`) and the sign-off command's lock, design,
bench, coverage and mutant checks. The flow part synthesizes, places and stitches the design, checks
the floorplan and the constraints of every mode (`scripts/check_floorplan.tcl`,
`scripts/check_design.tcl`), runs `signoff run --early` on the placed database, and runs the own
scan, collar and Vt checks and the scan shift simulation on the stitched database. `.ci/run` calls
it. From a clean clone at commit `5200306`, before the stitch and its checks were added, it took
29 minutes.

`make signoff` builds everything from the RTL to the hand-off views, runs the own checks and then
the whole sign-off run, which it records in `runs/signoff.csv`. It takes about four hours on 15
cores, of which detailed routing is 45 minutes and the sign-off run over 40.

| Target | What it builds or runs |
|---|---|
| `make synth` | `build/synth/carluke_cps.v` |
| `make floorplan`, `scan`, `pdn`, `place`, `scan_stitch`, `cts`, `route`, `eco`, `final` | the database of each stage under `build/` |
| `make gds` | `build/final/carluke_cps.gds`, streamed with the platform's layer map |
| `make views` | the Liberty views at SS and FF and the SDC of each mode in `build/final/` |
| `make handoff` | `final`, `gds` and `views` |
| `make signoff` | the hand-off, `make own-checks` and the full sign-off run |
| `make reports TIMING_STAGE=cts` | timing of every mode, setup at SS and hold at FF, in `build/cts/timing_*.rpt` |
| `make own-checks` | scan chains, collar muxes, Vt mix, outline and utilization, clock trees, shift simulation, four-state reset simulation (`CHECK_STAGE` picks the database) |
| `make picture` | `build/final/carluke_cps.png` (`PICTURE_STAGE` picks the database) |
| `make check` | the floorplan check |
| `make function` | the sign-off command's function checks |

## Hand-off

| File in `build/final/` | Contents |
|---|---|
| `carluke_cps.gds` | layout, with the SRAM cells empty (the platform has no SRAM layout) |
| `carluke_cps.lef` | abstract, with the pins in the order of `doc/plan.rst` and the M9 supply straps as pins |
| `carluke_cps_slow.lib`, `carluke_cps_fast.lib` | timing views at SS and FF in func, each written in a session with only its corner loaded |
| `carluke_cps.v` | netlist without fill and tap cells |
| `carluke_cps.spef` | extracted parasitics (ASAP7 has one set of extraction rules) |
| `carluke_cps_func.sdc`, `_mbist.sdc`, `_shift.sdc` | the constraints of each mode as read after the tree |
| `carluke_cps.odb`, `carluke_cps.def` | the final database |

## RTL freeze

The RTL is frozen at its state of commit `5200306` (run place-2), which the first full pass took to a GDS without calling for an RTL change. The die is 259.470 by 186.840 um (48,479.4 um2), the
core 255.150 by 182.520 um at (2.160, 2.160) um, and the pins lie in the order given under Pins in
`doc/plan.rst`. A later RTL change needs a reason from a report, a review finding or a failing test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, the scan shift testbench and the SRAM simulation model |
| `model/` | the Python reference model and the generator of `tests/cases` |
| `tests/cases/` | directed cases written by the model |
| `constraints/` | the SDC of each mode |
| `flow/` | flow settings and the Tcl stages after synthesis |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review, model guide |
| `runs/` | the run table (`runs.csv`), the sign-off record (`signoff.csv`) and a record of each run that decided something |
