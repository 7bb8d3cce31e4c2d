# carluke-cps

carluke-cps is the candidate preselection engine of one carrier in a base-station MAC accelerator.
Each slot it reads the records of 4,096 users from 16 single-port SRAMs, keys every eligible user
by proportional fairness and returns the 32 best users to the frequency-domain scheduler. It is a
flat ASAP7 block at 850 MHz with 16 `fakeram_256x64` macros, an AXI4-Lite register port, a March C-
memory BIST and full scan. It is built with 8 lanes, so a scan takes 512 cycles.

![routed layout: banks blue, flip-flops red, other cells yellow](runs/final_layout.png)

**Status: not signed off.** The closure run, `make signoff` from a clean checkout of commit
`06648ba` (runs place-7, cts-4, route-5 and eco-5), ended in SIGNOFF FAIL with two classes open:
setup at SS misses by 43.6 ps (333 endpoints, 5.4 ns in all) and 11 pins exceed the 320 ps slew
limit (worst 379.7 ps). Routing and LVS are clean (0 router violations), hold is met in every mode
(+6.9 ps at FF), no pin exceeds the capacitance limit, and the own checks all passed. The ECO
stage now repairs: it took setup from -89.3 ps to +5 ps on the route's SPEF, but routing its
changes again lost about 49 ps. Every miss is listed in `signoff/pending` with its figure. The
table below still gives the figures of the earlier sign-off run of `c4a4cf9` where the Run column
says so; the closure run's figures are in `runs/signoff.csv` and `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| lanes | 8 to 16, nearest 52,000 cells | 8 | `runs/trial_synthesis.rst` |
| cells | about 52,000, at most 1.5 times 104,000 after synthesis | 102,595 after synthesis, 116,463 logic cells on the final database | sign-off run, `c4a4cf9` |
| core clock setup, func and mbist | 1,176 ps at SS, met | +0.1 ps after the tree (placement parasitics), -18.6 ps at global route, -122.0 ps extracted (942 endpoints) | cts-3, route-3, sign-off run |
| scan shift setup | 10 ns | +1,687.5 ps extracted | route-3 |
| hold | met in every mode | func and mbist -25.4 ps at FF (9 SI pins behind one lockup latch), shift -4.9 ps at FF (one SI pin); estimates where an SRAM pin is involved | sign-off run |
| routing | no violation | 15 router violations left after iteration 6 (11 shorts), 2 LVS shorts | route-3, sign-off run |
| slew and capacitance | Liberty's limits | 1,047 pins over 320 ps at SS (worst 421 ps), 20 pins over the capacitance limit | sign-off run |
| users per cycle | one per lane | 8.0 | sign-off run, `bench` |
| latency | at most 4,096/lanes + 32 = 544 | 535 cycles | sign-off run, `bench` |
| BIST | at most 3,000 cycles, stuck cell found in every bank | 2,584 cycles, every bank found | sign-off run, `bench` |
| utilization | 53% at the start | 54% placed, 56.5% final (cells, taps and macros over the core) | place-6, `make own-checks` |
| outline | about 1.4:1, wider than tall | die 259.470 by 186.840 um, core 255.150 by 182.520 um (1.398) | `make own-checks` |
| SLVT share | at most 32% of cells | 22.2% | `make own-checks` |
| clock-pin slew | 60 ps at TT | 35.0 ps | sign-off run |
| clock trees | balanced to each other, port registers within the window | means 10.4 ps apart at SS, 5.6 ps at FF; port registers within 24.8 ps of the mean | `make own-checks`, sign-off run |
| static IR drop | 2% per rail | 1.76% on VDD, 1.52% on VSS, an estimate (typical-only SRAM view) | sign-off run |
| power | none set | 92.84 mW at TT on the workload test, an estimate | sign-off run |
| scan chains | 16, balanced within 5% | 16 chains of 647 or 648 (0.15%), 14 lockup latches, shift simulation passes on the final netlist | `make own-checks` |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 | sign-off run |
| coverage | 90% of lines and branches | 99.65% lines, 99.26% branches | function run, commit `5200306` |

The runs are described in `runs/place.rst`, `runs/cts.rst`, `runs/route.rst` and `runs/signoff.rst`.
Hold, power and IR figures rest on the typical-only SRAM view, so they are estimates where an SRAM
is involved.

## Sign-off run

`make signoff` ran from a fresh clone with an empty build folder. It was started at commit
`06a3ed9` and, during the tree stage, moved to `c4a4cf9`, which changed only the global-route
settings; the stages before the tree kept their content stamps (`runs/signoff.rst`). The sign-off
command took 62 minutes and wrote `runs/signoff.csv` (setup -122.0 ps, hold -25.4 ps, power 92.84
mW). These are the violation classes it found, by check:

| Check | Result | Violations |
|---|---|---|
| slack | open | setup -122.0 ps at SS in func and mbist (942 endpoints, 33.5 ns in all, `u_odd_list` to `u_final_merge`); hold -25.4 ps at FF and -7.2 ps at TT in func and mbist (9 SI pins behind `scan_lockup_3_7`); shift hold -4.9 ps at FF, -2.0 ps at TT (one SI pin) |
| electrical | open | 1,047 pins over the 320 ps slew limit at SS (worst 421 ps), 8 at TT, 1 at FF; 20 pins over the capacitance limit (worst 29.6 fF against 23.04 fF) |
| routing | open | 11 shorts (9 on M3, 2 on M2), 3 end-of-line keep-outs and 1 spacing on M2, the router's 15 violations left after iteration 6 |
| lvs | open | 2 shorts, VDD and VSS each to signal nets, at those violations |
| sdc | fail | the `scan_in` budget of func and mbist had no `[[timing.port]]` entry; with the entry added to `signoff/carluke_cps.toml`, `signoff run --only sdc` on the same build passed 30 of 30 items |
| drc | fail on a stale pending row | none judged; the V6 spacing and M7 width classes of the first pass are gone |
| clocks | fail on a stale pending row | none; clock-pin slew 35.0 ps at TT |
| lock, size, structure, design, bench, placement, coverage, equiv, grid, gatesim, rtl, crossings, power, macros, mutants, parasitics, corners, ir, exceptions, constrained, goals | pass | none |

The stale rows of drc and clocks have been removed. The own checks all passed on the final
database, the clock check included. The first full pass (commit `fdd1e21`) and the causes it
showed are summarized in `runs/signoff.rst` and `runs/route.rst`.

After this run, trial run route-4 let the detailed router run on to no violation (iteration 8), and
`flow/route.mk` now routes to the end. The ECO stage's repair was tried twice on that route and did
not finish (eco-1: congestion left in the incremental global route, now allowed; eco-2: `DRT-1231`,
an SI pin without an access point, in the detailed router), so it stays switched off and no repaired
figure exists (`runs/route.rst`). What remains for closure: route the ECO's changes past `DRT-1231`,
repair setup, slew, capacitance and the SI hold misses on the routed database, then run
`make signoff` again.

Documents: `doc/plan.rst` (specification), `doc/interface.rst`, `doc/test.rst` (memory BIST and
scan), `doc/integration.rst` (integration notes and hand-off views), `doc/design_review.rst` and
`doc/model.rst`.

## What you need

- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS signs the design off.
- OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`) with its ASAP7 platform,
  OpenROAD, Yosys, KLayout, Verilator and Icarus Verilog, Python 3 and GNU make.
- A `build` folder or link in the checkout. Make it a link to a cache folder to keep results
  between checkouts. Every stage is redone when the content of its inputs changes.
- For a whole run, about 30 GB of memory. Detailed routing alone took 23 GB on 14 threads.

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
it. CI passed in 27.5 minutes on the landing of commit `2d0077e`; placement has been
routability-driven since, which makes the flow part longer.

`make signoff` builds everything from the RTL to the hand-off views, runs the own checks and then
the whole sign-off run, which it records in `runs/signoff.csv`. From a clean checkout it took three
hours on 15 cores (`runs/signoff.rst`), of which detailed routing was 31 minutes and the sign-off
run 62.

| Target | What it builds or runs |
|---|---|
| `make synth` | `build/synth/carluke_cps.v` |
| `make floorplan`, `scan`, `pdn`, `place`, `scan_stitch`, `cts`, `route`, `eco`, `final` | the database of each stage under `build/` |
| `make gds` | `build/final/carluke_cps.gds`, streamed with the platform's layer map |
| `make views` | the SDC of each mode and the Liberty models at SS and FF in `build/final/`, one session each |
| `make handoff` | every hand-off view from the final database, collected in `build/handoff/` with their SHA-256 sums |
| `make signoff` | the hand-off, `make own-checks` and the full sign-off run |
| `make reports TIMING_STAGE=cts` (also run by `make cts`) | timing of every mode, setup at SS and hold at FF, in `build/cts/timing_*.rpt` |
| `make own-checks` | scan chains, collar muxes, Vt mix, outline and utilization, clock trees, shift simulation, four-state reset simulation (`CHECK_STAGE` picks the database) |
| `make picture` | `build/final/carluke_cps.png` (`PICTURE_STAGE` picks the database) |
| `make congestion CONGESTION_STAGE=place` | a global route of a stage's database, with its overflow and setup, to judge a placement |
| `make check` | the floorplan check |
| `make function` | the sign-off command's function checks |

## Hand-off

| File in `build/handoff/` | Contents |
|---|---|
| `carluke_cps.gds` | layout, with the SRAM cells empty (the platform has no SRAM layout) |
| `carluke_cps.lef` | abstract, with the pins in the order given in `doc/integration.rst` and the M9 supply straps as pins |
| `carluke_cps_slow.lib`, `carluke_cps_fast.lib` | timing models at SS and FF in func, each written in a session with only its corner loaded, without the clock ports' drivers |
| `carluke_cps.v` | netlist without fill and tap cells |
| `carluke_cps.spef` | extracted parasitics (ASAP7 has one set of extraction rules) |
| `carluke_cps_func.sdc`, `_mbist.sdc`, `_shift.sdc` | the constraints of each mode as read on the final database |

## RTL freeze

The RTL is frozen at its state of commit `5200306` (run place-2), which the first and second full passes took to a GDS without calling for an RTL change. The die is 259.470 by 186.840 um (48,479.4 um2), the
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
| `doc/` | specification (`plan.rst`), interface, design review, model guide, BIST and scan, integration notes |
| `runs/` | the run table (`runs.csv`), the sign-off record (`signoff.csv`) and a record of each run that decided something |
