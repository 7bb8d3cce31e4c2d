# carluke-cps

carluke-cps is the candidate preselection engine of one carrier in a base-station MAC accelerator.
Each slot it reads the records of 4,096 users from 16 single-port SRAMs, keys every eligible user
by proportional fairness and returns the 32 best users to the frequency-domain scheduler. It is a
flat ASAP7 block at 850 MHz with 16 `fakeram_256x64` macros, an AXI4-Lite register port, a March C-
memory BIST and full scan. It is built with 8 lanes, so a scan takes 512 cycles.

![routed layout of run rebuild-1: banks blue, flip-flops red, other cells yellow](runs/rebuild_layout.png)

**Status: release 1.0 and release 1.1 are signed off.** Run clean-1, one `make signoff` of
`693b81d` from an empty build folder in a fresh clone, built release 1.0, made ECO 1 on its final
database, and gave SIGNOFF PASS for `carluke_cps` (28 checks passed, 6 not applicable) and for
`carluke_cps_eco1` (29 passed, 5 not applicable), with the own checks passing on both databases, in
16,736 s (`runs/signoff.rst`). Every stage's digest in that run equals those of run rebuild-1
(release 1.0) and run eco1-3 (ECO 1), so clean-1 built the databases that gave the figures below and
in Release 1.1, and the figures that its sign-off runs recorded (`runs/signoff.csv`) equal theirs
byte for byte. Release 1.0 is commit `1d8d91a`, tagged `v1.0` where the repository
holds tags. Its design files are those of `9447e03`, whose release run gave SIGNOFF PASS
(`runs/signoff.rst`). The flow of release 1.0 did not repeat exactly, and the cause is fixed in
`16b7713` (see Repeatable builds). Run rebuild-1, `make signoff` of `16b7713` from an empty build
folder on this machine, gave the figures below, with the verdict SIGNOFF PASS. Release 1.1 (ECO 1,
the ELIGIBLE register) was first made on rebuild-1's database by `make eco1` with the stages of
`b37cb8b` in run eco1-3; see Release 1.1. Open items of the own tests are listed in
`signoff/pending` (Release 1.0).

| Target | Specification | Measured in run rebuild-1 |
|---|---|---|
| lanes | 8 to 16, nearest 52,000 cells | 8 (`runs/trial_synthesis.rst`) |
| cells | about 52,000, at most 1.5 times 104,000 after synthesis | 102,595 after synthesis (91,894 logic cells in the sign-off command's count), 116,651 on the final database |
| core clock setup, func and mbist | 1,176 ps at SS, met | -60.4 ps on the route's extraction, +5.0 ps on the final extraction, +5.004 ps in the sign-off command |
| scan shift setup | 10 ns | +1,709.0 ps |
| hold | met in every mode | +6.7 ps at FF in every mode on the final extraction, +6.696 ps in the sign-off command; estimates where an SRAM pin is involved |
| routing | no violation | 0 violations, opens or shorts in the routing check over the whole die; 0 DRC violations in the 99 of 494 windows that the deck sampled |
| slew and capacitance | Liberty's limits | no pin over either limit in any mode and corner (worst slew 0.28 ns against 0.32 ns) |
| users per cycle | one per lane | 8.0 (`bench`) |
| latency | at most 4,096/lanes + 32 = 544 | 535 cycles (`bench`) |
| BIST | at most 3,000 cycles, stuck cell found in every bank | 2,584 cycles, every bank found (`bench`) |
| utilization | 53% at the start | 56.7% final (cells, taps and macros over the core), standard cells 43.0% of the core outside the macros |
| outline | about 1.4:1, wider than tall | die 259.470 by 186.840 um, core 255.150 by 182.520 um (1.398) |
| SLVT share | at most 32% of cells | 22.5% of 116,651 cells |
| clock trees | balanced to each other, port registers within the window | means 15.3 ps apart at SS and 2.4 ps at FF (at most 30 ps); port registers within 22.7 ps of the mean; clock-pin slew 47.0 ps at TT (at most 60 ps) |
| static IR drop | 2% per rail | 1.76% on `VDD` (12.3 mV, bank 15), 1.52% on `VSS` (10.6 mV, bank 5), an estimate (typical-only SRAM view) |
| power | none set | 93.02 mW at TT on the workload test, an estimate |
| scan chains | 16, balanced within 5% | 16 chains of 647 or 648 (0.15%), 18 lockup latches; shift simulation passes on the final netlist (281 s) |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 (96.7%), 20 of 20 in control logic |
| coverage | 90% of lines and branches | 99.65% lines, 99.26% branches |

The commits after `16b7713` change the floorplan script only in how it names the pins, and
otherwise CI, the documents, the records and ECO 1. A build of `250f546` from an empty folder in a
fresh clone (run rebuild-3) gave the same digests as rebuild-1 for every stage from the netlist to
the final database, and the same hand-off files but for the time stamps of the SPEF and GDS, so a
build of this commit gives the databases of run rebuild-1 (`runs/repeatability.rst`). Hold, power and IR figures rest on the typical-only SRAM view, so they
are estimates where an SRAM is involved. The run is described in `runs/signoff.rst` and
`runs/repeatability.rst` and listed in `runs/runs.csv`, and the worst path of each mode is in
`runs/rebuild_worst_paths.txt`.

## Repeatable builds

Two builds of release 1.0 from the same inputs parted at the tree's repair stage, where
`optimize_mirroring` flipped three cells differently, because it takes ties in the order of the
cells' addresses in memory, and the netlist carried the checkout's path. Every later stage then
started from other routes. Commit `16b7713` drops that command from the tree stage and copies the
netlist without its source paths. Two builds of `16b7713` in checkouts of different paths,
rebuild-1 and rebuild-2, gave equal digests (`make digests`) of every stage's database through
global routing, where rebuild-2 stopped (`runs/repeatability.rst`). The detailed route was not run
twice.

The margin of release 1.0 itself is therefore known from two builds of its files, not one.

| Figure | Release run of `9447e03` | Another from-empty build of `1d8d91a` | Run rebuild-1 (`16b7713`) |
|---|---|---|---|
| setup at SS, sign-off command | +5.166 ps | +2.624 ps | +5.004 ps |
| hold at FF, sign-off command | +6.05 ps | +6.921 ps | +6.696 ps |
| ECO repair, start | -91.3 ps | -89.3 ps | -60.4 ps |
| after the ECO's route | -10.3 ps | -15.6 ps | -6.0 ps |
| Vt and flip-flop swaps | 33 | 34 | 17 |
| router's check on the swapped database | 1,400 markers, 2 against `VSS` | 1,363 markers, none against a supply net | 907 markers, none against a supply net |

Release 1.0 thus holds at least +2.6 ps of setup slack and +6.0 ps of hold slack in the sign-off
command over the builds known, and a build of its files can land anywhere in that spread. Builds of
`16b7713` and later give the figures of run rebuild-1.

## Release 1.0

Release 1.0 is commit `1d8d91a`, the commit whose README records its release run, the run of
`9447e03` with the verdict SIGNOFF PASS. It is tagged `v1.0` where the repository holds tags, and a
clone that holds none finds it by that commit. It contains the RTL, constraints, flow and checks of
that commit, and the hand-off views that `make handoff` builds from the final database (see
Hand-off). The design is signed off by the sign-off command in func, mbist and shift at SS, TT and
FF. Its RTL and testbench are held unchanged since. These items of the project's own tests stay
open in `signoff/pending`:

| Item | Figure |
|---|---|
| `scan-sim-models` | the shift simulation uses the RVT models for every flavour, so it checks connectivity and function, not the flavours' models |
| `mutant-beat-reset` | 1 equivalent survivor (rtl/cps_output.v:101), counted as a survivor (29 of 30 caught) |

Since the release, the frozen pin order is the specification's order (`doc/interface.rst`, Pin
order; `runs/pin_order.rst`), the router check's markers are classified (`runs/drc_repair.rst`),
and the static IR drop is traced to the via stacks and M4 pins of the outer banks
(`runs/ir_drop.rst`): the block takes 1.76% of the 2% on `VDD`, so the grid above must hold the M9
straps within 0.24% of the supply (`doc/integration.rst`).

## Release 1.1

Release 1.1 adds the read-only register ELIGIBLE at 0x008, the number of users that passed the
gating in the last scan that ran to its end (`doc/interface.rst`, Eligible count). Nothing else at
the block changes: ports, pins and their order, outline, clocks, modes and port budgets are those of
release 1.0. It is ECO 1, made on the routed database of release 1.0 (`doc/eco1.rst`). Its RTL,
testbench and model changes are patches in `eco/eco1/`, which `make eco1-sources` applies to a copy
of the released sources; release 1.0's own RTL, testbench and flow scripts are unchanged, and
`make` still builds release 1.0.

Release 1.1 is the commit that adds this paragraph, tagged `v1.1` where the repository holds tags.
Its design, ECO and flow files are those of `693b81d`, the commit that clean-1 built and signed off;
the commits after it change only records and documents.

![layout of release 1.1, run eco1-3: banks blue, flip-flops red, other cells yellow](runs/eco1_layout.png)

Run eco1-3 ran `make eco1` (stages of `b37cb8b`, 14 route threads, 8 others) on a copy of run
rebuild-1's build folder in 3,759 s, then `make signoff-eco1` in 4,465 s (`runs/eco1.rst`). Its
figures:

| Part | State | Figures and where they come from |
|---|---|---|
| specification and review | done | seven findings, E1-1 to E1-7, each in `doc/design_review.rst` with its test |
| RTL patch | done | 67 new flip-flops and 15 changed endpoints (`eco/eco1/registers.txt`) |
| testbench and model | done | every one of the 12 runs checks ELIGIBLE; all fail on the release 1.0 RTL and pass on the patch; coverage 99.66% of lines and 99.29% of branches, mutants 29 of 30 and 20 of 20, the one survivor being the known equivalent one (sign-off run of eco1-3) |
| synthesis | done | 98,481 cells against 102,595, because the mapper restructures the flat top (`doc/eco1.rst`) |
| patch on the layout | done, run eco1-3 | 419 cells of the patch and 16 of the repair added, 82 removed, 1 resized, 0 moved, 957 nets rerouted; the goals (at most 717, 82, 0 and 1,224) are met. The patch route closed at 0 violations with every release wire kept, and no release net was cleared |
| timing, final extraction | met, run eco1-3 | setup +5.6 ps at SS in func and mbist (release 1.0: +5.0 ps), hold +7.1 ps at FF in every mode (+6.7 ps), shift setup +1,709.0 ps; worst paths in `runs/eco1_worst_paths.txt` |
| own checks | pass, run eco1-3 | 16 chains of 647 to 659 flip-flops (1.82%), 18 lockup latches, shift simulation through every chain with the ECO's chain list, collar muxes, SLVT 22.4% of 117,004 cells, outline, clock trees (means 16.3 ps apart at SS), four-state reset simulation of the ECO's RTL |
| hand-off | built, run eco1-3 | `build/eco1/handoff`; its LEF has the same 324 pin shapes as release 1.0's (`make eco1-pins`, an empty diff) |
| sign-off | SIGNOFF PASS, run eco1-3 | setup +5.55 ps, hold +7.107 ps; routing 0 violations; `frozen` and `equiv` pass; IR drop 1.76% on `VDD` and power 93.13 mW, both estimates (typical-only SRAM view); `runs/signoff.csv`, rows `carluke_cps_eco1` |
| one `make signoff` from an empty build folder, both releases | SIGNOFF PASS for both, run clean-1 of `693b81d` | 16,736 s; every stage digest equal to eco1-3's, and the recorded sign-off figures equal byte for byte; `runs/signoff.rst`, `runs/eco1.rst` |

Run eco1-3 started from a copy of rebuild-1's build folder, not from an empty one. Run clean-1
then ran `make signoff` of `693b81d` from an empty build folder: it built release 1.0, ECO 1,
both hand-offs and both sets of own checks, and signed off both releases, with the digest of every
stage of both equal to rebuild-1's and eco1-3's and `runs/signoff.csv` equal byte for byte
(`runs/signoff.rst`, `runs/repeatability.rst`). It took 16,736 s: the release to its final database
8,252 s, then ECO 1 (3,372 s) beside the release's reports, hand-off and own checks (1,253 s), the
release's sign-off run (2,517 s) beside ECO 1's hand-off, own checks and pin comparison (829 s),
and ECO 1's sign-off run (2,574 s), with no other build on the machine. Release 1.1 is therefore
signed off. The items of `signoff/pending` (Release 1.0) apply to it as well.

## What you need

- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS signs the design off.
- OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`) with its ASAP7 platform,
  OpenROAD, Yosys, KLayout, Verilator and Icarus Verilog, Python 3 and GNU make.
- A `build` folder or link in the checkout. Make it a link to a cache folder to keep results
  between checkouts. Every stage is redone when the content of its inputs changes.
- For a whole run, about 30 GB of memory. Detailed routing alone took 23 GB on 14 threads, and a
  run of the sign-off command about 20 GB.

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

The ECO 1 function checks joined the function part after the run of `656d730`. `.ci/run` of
`c741b52`, in a fresh clone with an empty build folder and an empty `HOME` on a nearly idle machine,
passed in 794 s (13.2 minutes) with them, against the aim of 20 minutes. Its function part ran the
release's and the ECO's checks (mutants 260 s and 278 s), and its scan shift simulation took 140 s.
The lock check reads as not applicable in such a clone, because the locked files are not beside it. `.ci/run` of `276705e`, which carries
the Makefile of the signed-off commit `693b81d`, passed in 713 s in the same way on an otherwise
idle machine.

`make signoff` builds everything from the RTL to the hand-off views, runs the own checks and then
the whole sign-off run, which it records in `runs/signoff.csv`. It builds ECO 1 on the final
database beside the release's hand-off and own checks (`make release-checks`), then signs the
release off (`make release-signoff-run`) beside ECO 1's hand-off, own checks and pin comparison
(`make eco1-checks`), and signs ECO 1 off last with `signoff/carluke_cps_eco1.toml` (`make
eco1-signoff-run`), so that no two detailed routes or sign-off runs, 20 to 23 GB each, share the
machine. From an empty build folder it took 16,736 s (4 h 39 min) in run clean-1 of `693b81d`
(`runs/signoff.rst` gives each part's time). In the release run of `a0131a0`, the stages up to the tree took 66 minutes, routing and its extraction 56,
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
| `make eco1-pins` | the pin lists of the 1.0 and 1.1 abstracts, which must not differ (`build/eco1/handoff/pins.diff`) |
| `make signoff-eco1` | ECO 1's hand-off, own checks, pin comparison and sign-off run |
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
| `eco/eco1/` | the patches of ECO 1 (RTL, testbench, model) and the list of its new and changed registers |
| `constraints/` | the SDC of each mode |
| `flow/` | flow settings and the Tcl stages after synthesis |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configurations of release 1.0 and of ECO 1, the specification's limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review, model guide, BIST and scan, integration notes, the ECO 1 note (`eco1.rst`) |
| `runs/` | the run table (`runs.csv`), the sign-off record (`signoff.csv`) and a record of each run that decided something |
