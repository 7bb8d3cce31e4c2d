# carluke-cps

carluke-cps is the candidate preselection engine of one carrier in a base-station MAC accelerator.
Each slot it reads the records of 4,096 users from 16 single-port SRAMs, keys every eligible user
by proportional fairness and returns the 32 best users to the frequency-domain scheduler. It is a
flat ASAP7 block at 850 MHz with 16 `fakeram_256x64` macros, an AXI4-Lite register port, a March C-
memory BIST and full scan. It is built with 8 lanes, so a scan takes 512 cycles.

![routed layout: banks blue, flip-flops red, other cells yellow](runs/release_layout.png)

**Status: signed off.** The release run, `make signoff` from a clean checkout of `9447e03`, gave
SIGNOFF PASS with 28 checks passed and 6 not applicable (`runs/signoff.rst`). Its build folder was
a copy of that of the previous release run (`a0131a0`). The stages up to the Vt swaps have the same
inputs there, so their content stamps kept them and their figures are that run's. The routing
repair stage (`drc_repair`) and the final database ran at `f7f845f`, whose flow files are those of
`9447e03`, and everything after them at `9447e03`. The routing repair removed the one M4 spacing
violation of the previous run between `VSS` and `u_final_merge.first_half[526]` and changed no
timing report (`runs/drc_repair.rst`). Setup, hold, slew and capacitance are met in every mode and
corner, and the own checks passed. `signoff/pending` still lists two open items of the
project's own tests (see Release 1.0).

| Target | Specification | Measured | Run |
|---|---|---|---|
| lanes | 8 to 16, nearest 52,000 cells | 8 | `runs/trial_synthesis.rst` |
| cells | about 52,000, at most 1.5 times 104,000 after synthesis | 102,595 after synthesis, 116,769 logic cells on the final database | release run |
| core clock setup, func and mbist | 1,176 ps at SS, met | -91.3 ps on the route's extraction, +5.2 ps after the ECO (final extraction), +5.166 ps in the sign-off command | release run, `runs/eco.rst` |
| scan shift setup | 10 ns | +1,748.6 ps | release run |
| hold | met in every mode | +6.0 ps at FF in func and shift, +6.2 ps in mbist (+6.05 ps in the sign-off command); estimates where an SRAM pin is involved | release run, `runs/release_worst_paths.txt` |
| routing | no violation | 0 in the routing check over the whole die; 0 DRC violations in the 99 of 494 windows that the deck sampled | release run, `runs/drc_repair.rst` |
| slew and capacitance | Liberty's limits | no pin over either limit | release run |
| users per cycle | one per lane | 8.0 | release run, `bench` |
| latency | at most 4,096/lanes + 32 = 544 | 535 cycles | release run, `bench` |
| BIST | at most 3,000 cycles, stuck cell found in every bank | 2,584 cycles, every bank found | release run, `bench` |
| utilization | 53% at the start | 56.8% final (cells, taps and macros over the core), standard cells 43.0% of the core outside the macros | release run, `make own-checks` |
| outline | about 1.4:1, wider than tall | die 259.470 by 186.840 um, core 255.150 by 182.520 um (1.398) | release run, `make own-checks` |
| SLVT share | at most 32% of cells | 22.5% | release run, `make own-checks` |
| clock-pin slew | 60 ps at TT | 47.0 ps | release run |
| clock trees | balanced to each other, port registers within the window | means 4.5 ps apart at SS, 9.5 ps at FF; port registers within 19.1 ps of the mean | release run, `make own-checks` |
| static IR drop | 2% per rail | 1.76% on `VDD` (12.3 mV), 1.52% on `VSS`, an estimate (typical-only SRAM view) | release run |
| power | none set | 93.12 mW at TT on the workload test, an estimate | release run |
| scan chains | 16, balanced within 5% | 16 chains of 647 or 648 (0.15%), 18 lockup latches, shift simulation passes on the final netlist (200 s) | release run, `make own-checks` |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 (96.7%), 20 of 20 in control logic | release run |
| coverage | 90% of lines and branches | 99.65% lines, 99.26% branches | release run |

"Release run" in this table is the run of `9447e03` above. Hold, power and IR figures rest on the
typical-only SRAM view, so they are estimates where an SRAM is involved. The runs are described in `runs/place.rst`, `runs/cts.rst`, `runs/route.rst`,
`runs/eco.rst`, `runs/drc_repair.rst` and `runs/signoff.rst`, and listed in `runs/runs.csv`.

## Release 1.0

Version 1.0 is tagged `v1.0`. Its release run is the run of `9447e03` described above, with the
verdict SIGNOFF PASS. It contains the RTL, constraints, flow and checks of this repository, and the
hand-off views that `make handoff` builds from the final database (see Hand-off). The design is
signed off by the sign-off command in func, mbist and shift at SS, TT and FF. These items of the
project's own tests stay open in `signoff/pending`:

| Item | Figure |
|---|---|
| `scan-sim-models` | the shift simulation uses the RVT models for every flavour, so it checks connectivity and function, not the flavours' models |
| `mutant-beat-reset` | 1 equivalent survivor (rtl/cps_output.v:101), counted as a survivor (29 of 30 caught) |

Also open: the pin order of `axi_aresetn` differs from the specification's (see Pin order in
`doc/interface.rst`), CI takes longer than the aim of 20 minutes, and the hold, power and IR
figures that involve an SRAM are estimates on its typical-only view.

Documents: `doc/plan.rst` (specification and flow), `doc/interface.rst` (ports, pin order and
registers), `doc/test.rst` (memory BIST and scan), `doc/integration.rst` (integration notes and
hand-off views), `doc/design_review.rst` and `doc/model.rst`.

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
bench, coverage and mutant checks, first for release 1.0 and then for the patched copy of ECO 1
(`signoff/carluke_cps_eco1.toml`). The flow part builds the netlist, the floorplan, the scan swap
and the power grid as the release build does, in a make without parallel jobs. It then places the
design with `flow/ci_place.tcl` and stitches the scan chains into `build/ci`, which no release
stage reads. That script is the release placement without its slew and setup repair, which take
three quarters of the placement's time and which no CI check reads. Seven checks then run side by
side: the floorplan check, the constraints of every mode (`scripts/check_design.tcl`), `signoff run
--early` on the placed database, and the own scan, collar and Vt checks and the scan shift
simulation on the stitched database. `.ci/run` calls `make ci`. Note that the utilization and the
SLVT share that CI reports are those of the unrepaired placement (53.4% and 24.9% on the grid of
`a4d4774`, against 54.4% and 24.8% after the release placement).

Both runs below are `.ci/run` in a fresh clone with an empty build folder and an empty `HOME`, on
this machine's 15 cores. In the run of `a4d4774`, Yosys ran twice at once, because the flow's rule
for the netlist and its SDC has two targets that are not grouped and `make ci` ran it under a
parallel make. The run of `656d730` shared the machine with two other flow runs and simulations
(load average 23 on the mean), so its steps took longer than alone. Alone, on the grid of
`a4d4774`, synthesis took 309 s, the CI placement 203 s on 4 threads and the scan shift simulation
123 s. The time of each step is broken down in `runs/ci.rst`.

| Step of the flow part | `a4d4774` | `656d730` |
|---|---|---|
| wait for a job slot | 38 s | 0 s |
| synthesis | 602 s | 451 s |
| floorplan, scan swap, power grid | 32 s | 34 s |
| placement | 973 s (release) | 334 s (CI) |
| stitch and checks after placement | 379 s | 268 s |
| `make ci` (the flow part) | 2,024 s (33.7 minutes) | 1,087 s (18.1 minutes) |
| function part, beside the flow part | 277 s | 342 s |

The ECO 1 function checks joined the function part after the run of `656d730`, and no CI run has
measured them yet. On their own they took 61 s for the bench, 85 s for coverage and 327 s for the
mutants (`-j 4`, on a shared machine), so the function part should stay shorter than the flow part.
CI met the aim of 20 minutes in the run of `656d730` only, on a loaded machine, so the aim is not
shown to hold with margin.

`make signoff` builds everything from the RTL to the hand-off views, runs the own checks and then
the whole sign-off run, which it records in `runs/signoff.csv`. It then builds ECO 1 on the final
database, beside the release's sign-off, and signs ECO 1 off with `signoff/carluke_cps_eco1.toml`. From an empty build folder, in the
release run of `a0131a0`, the stages up to the tree took 66 minutes, routing and its extraction 56,
the ECO with its route about 70, and the stages from the swaps to the own checks 40. In the release
run of `9447e03`, the routing repair took 14 minutes on 14 threads, and the sign-off command 55, on
15 cores shared with trial runs (`runs/signoff.rst`).

| Target | What it builds or runs |
|---|---|
| `make synth` | `build/synth/carluke_cps.v` |
| `make floorplan`, `scan`, `pdn`, `place`, `scan_stitch`, `cts`, `route`, `eco`, `drc_repair`, `final` | the database of each stage under `build/` (`make eco` runs the repair, its route, the extraction of that route and the Vt swaps; `make drc_repair` reroutes the signal wires that the router's check marks against the supply grid) |
| `make gds` | `build/final/carluke_cps.gds`, streamed with the platform's layer map |
| `make views` | the SDC of each mode and the Liberty models at SS and FF in `build/final/`, one session each |
| `make handoff` | every hand-off view from the final database, collected in `build/handoff/` with their SHA-256 sums |
| `make signoff` | the hand-off, `make own-checks` and the full sign-off run of release 1.0, then the same for ECO 1 |
| `make digests` | a content digest of every stage's database in `build/digests/`, to compare two builds stage by stage (`runs/repeatability.rst`) |
| `make reports TIMING_STAGE=cts` (also run by `make cts`) | timing of every mode, setup at SS and hold at FF, in `build/cts/timing_*.rpt` |
| `make own-checks` | scan chains, collar muxes, Vt mix, outline and utilization, clock trees, shift simulation, four-state reset simulation (`CHECK_STAGE` picks the database) |
| `make picture` | `build/final/carluke_cps.png` (`PICTURE_STAGE` picks the database) |
| `make eco1`, `eco1-gds`, `eco1-handoff`, `eco1-own-checks` | ECO 1 (ELIGIBLE) on the final database of release 1.0, in `build/eco1` (`doc/eco1.rst`) |
| `make congestion CONGESTION_STAGE=place` | a global route of a stage's database, with its overflow and setup, to judge a placement |
| `make check` | the floorplan check |
| `make function` | the sign-off command's function checks |

## Hand-off

| File in `build/handoff/` | Contents |
|---|---|
| `carluke_cps.gds` | layout, with the SRAM cells empty (the platform has no SRAM layout) |
| `carluke_cps.lef` | abstract, with the pins in the order given in `doc/interface.rst` and the M9 supply straps as pins |
| `carluke_cps_slow.lib`, `carluke_cps_fast.lib` | timing models at SS and FF in func, each written in a session with only its corner loaded, without the clock ports' drivers |
| `carluke_cps.v` | netlist without fill and tap cells |
| `carluke_cps.spef` | extracted parasitics (ASAP7 has one set of extraction rules) |
| `carluke_cps_func.sdc`, `_mbist.sdc`, `_shift.sdc` | the constraints of each mode as read on the final database |

## RTL freeze

The RTL is frozen at its state of commit `5200306` (run place-2), which every full pass since has
taken to a GDS without calling for an RTL change. The die is 259.470 by 186.840 um (48,479.4 um2),
the core 255.150 by 182.520 um at (2.160, 2.160) um, and the floorplan places exactly this outline.
The pins lie in the order given under Pin order in `doc/interface.rst`. A later RTL change needs a
reason from a report, a review finding or a failing test.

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
