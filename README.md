# carluke-cps

carluke-cps is the candidate preselection engine of one carrier in a base-station MAC accelerator.
Each slot it reads the records of 4,096 users from 16 single-port SRAMs, keys every eligible user
by proportional fairness and returns the 32 best users to the frequency-domain scheduler. It is a
flat ASAP7 block of 259.470 by 186.840 um at 850 MHz (950 MHz in release 2.0), with 16 `fakeram_256x64` macros, an
AXI4-Lite register port, a March C- memory BIST and full scan. It is built with 8 lanes, so a scan
takes 512 cycles.

![layout of release 1.3: banks blue, flip-flops red, other cells yellow](runs/eco3_layout.png)

Release 1.3 is the current release. It has release 1.1's function with two mends (`doc/eco3.rst`):
a core reset one or two edges after a BIST start write is reported as a refusal, not an abort, and
`mbist` times the collar selects. It is built from the RTL in the outline and with the pins and
grid of release 1.2. Release 1.3 is signed off. Run s28, one `make signoff` of `5dc3e91` in a fresh
clone with an empty build folder, built it in 4 h 53 min (17,584 s) and gave SIGNOFF PASS for
`carluke_cps_eco3`, with every own check passing. The clone was moved to `4d9c1ca` before the own
checks, a commit that changes no input of a layout stage and adds the testbench patch
(`runs/eco3.rst`).

Releases 1.0, 1.1 and 1.2 were signed off by run s21, one `make signoff` of `7067816`, and
`make signoff` at `ead02a4` still builds and signs off all three. From release 1.3 on, the build no
longer holds the ECO 1 and ECO 2 stages, whose scripts stay in `flow/` and `scripts/`.

## Targets and results

The 1.3 column gives run s28 (`runs/eco3.rst`). Release 2.0 (950 MHz, `doc/plan.rst`, Speed grade
of 950 MHz) is not released. Its column gives run s27, `make signoff-950` of commit `35773ef` in a
fresh clone from an empty build folder (`runs/g950.rst`): SIGNOFF PASS for `carluke_cps_950`, with
one own check failing (the zero-delay shift simulation, see Open items). Those figures were taken
before the mends of release 1.3, which release 2.0's sources and constraints now take too. Figures
that involve an SRAM pin, and the power and IR figures, rest on the typical-only SRAM view and are
estimates.

| Target | Specification | Release 1.3 (850 MHz) | Run | Release 2.0 (950 MHz) | Run |
|---|---|---|---|---|---|
| lanes | 8 to 16, nearest 52,000 cells (2.0: 8) | 8 | trial-synthesis-8 | 8 (`bench`) | s27 |
| cells | about 52,000, at most 1.5 times 104,000 after synthesis | 100,352 after synthesis, 114,168 logic cells on the final database | s28 | 99,467 after synthesis (with `eco/g950/key_lane.patch`), 119,588 on the final database | s27 |
| core clock setup, func and mbist | 1,176 ps (2.0: 1,052 ps) at SS, met | +5.12 ps in the sign-off command, +5.1 ps on the final extraction | s28 | +5.0 ps in the sign-off command | s27 |
| scan shift setup | 10 ns | +1,774.1 ps on the final extraction | s28 | +1,730.8 ps on the final extraction | s27 |
| hold | met in every mode | +8.302 ps in the sign-off command, +8.3 ps at FF in every mode on the final extraction | s28 | +5.5 ps in the sign-off command | s27 |
| routing | no violation | 0 violations of the detailed router, routing and drc checks passed | s28 | routing and drc checks passed | s27 |
| slew and capacitance | Liberty's limits | no pin over either limit (electrical check passed) | s28 | no pin over either limit (electrical check passed) | s27 |
| users per cycle | one per lane | 8.0 (`bench`) | s28 | 8.0 (`bench`) | s27 |
| latency | at most 4,096/lanes + 32 = 544 cycles | 535 cycles (`bench`) | s28 | 535 cycles (`bench`) | s27 |
| BIST | at most 3,000 cycles, stuck cell found in every bank | 2,584 cycles, every bank found (`bench`) | s28 | 2,584 cycles, every bank found (`bench`) | s27 |
| utilization | 53% at the start | 56% final, standard cells 42.5% of the core outside the macros | s28 | 56.1% final, standard cells 42.2% of the core outside the macros | s27 |
| outline | about 1.4:1, wider than tall (2.0: that of 1.2) | die 259.470 by 186.840 um, core 255.150 by 182.520 um (1.398); frozen check passed; 324 signal and 135 supply pin shapes equal to 1.x's | s28 | the same die and core; frozen check passed; 324 signal and 135 supply pin shapes equal to 1.x's | s27 |
| SLVT share | at most 32% of cells | 27.6% of 114,168 cells | s28 | 26.9% of 112,564 cells | s27 |
| clock trees | balanced to each other, port registers within the window (2.0: mean insertion at most 350 ps at SS) | register means 425.0 and 434.7 ps at SS (9.7 ps apart) and 259.9 and 250.5 ps at FF (9.4 ps apart), port registers within -21.7 to +16.9 ps of their mean at SS, clock-pin slew 52.6 ps at SS; clocks check passed | s28 | core_clk register mean 309.2 ps at SS and 201.1 ps at FF, axi_clk 320.0 and 192.4 ps (means 10.8 ps and 8.8 ps apart); port registers within -15.4 to +24.2 ps of their mean at SS; clock-pin slew 53.1 ps at SS; clocks check passed | s27 |
| static IR drop | 1.0% on each rail for releases 1.2, 1.3 and 2.0 (the statement's limit is 2%) | 0.82% on `VDD` (5.71 mV), 0.72% on `VSS` (5.05 mV), an estimate | s28 | 0.92% on `VDD` (6.47 mV), 0.74% on `VSS` (5.17 mV), an estimate | s27 |
| power | none set | 93.01 mW at TT on the workload test, an estimate | s28 | 104.25 mW at TT on the workload test, an estimate | s27 |
| scan chains | 16, balanced within 5% | 16 chains of 652 (0.00%), 20 lockup latches, shift simulation passes on the final netlist | s28 | 16 chains of 656 or 657 (0.15%), 16 lockup latches; the zero-delay shift simulation of the final netlist fails on chain 3 (655 of 656 stages), and passes with 10 ps clock-to-output in the flop models (probe) | s27 |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 in control logic | s28 | 29 of 30, 20 of 20 in control logic | s27 |
| coverage | 90% of lines and branches | 99.67% of lines, 99.30% of branches | s28 | 99.66% of lines, 99.29% of branches | s27 |

The collar select paths of release 1.3, timed in `mbist` on the final extraction, meet setup by
+699.1 ps at SS and hold by +37.1 ps at FF over all 1,184 SRAM inputs (run s28, estimates).
The figures of releases 1.0 to 1.2 against these targets are in `runs/signoff.rst` and
`runs/eco2.rst`.

## Releases

Releases 1.1 and 1.2 are ECOs, made by a script on the final database of the release before it.
Release 1.3 is built from the RTL with the patches of `eco/eco1` and `eco/eco3` (`doc/plan.rst`,
Release 1.3). The RTL, testbench and model changes of every release are patches in `eco/`, applied
by make to a copy, so `rtl/` and `tb/` stay those of release 1.0.

| Release | Commit | What changed | Run | Verdict | Setup | Hold | IR drop |
|---|---|---|---|---|---|---|---|
| 1.0 | `1d8d91a` (design files of `9447e03`) | first release | release run of `9447e03` (`runs/signoff.rst`) | SIGNOFF PASS | +5.166 ps | +6.05 ps | 1.76% `VDD`, 1.52% `VSS` |
| 1.1 | `276705e` (design files of `693b81d`) | ECO 1, the read-only register ELIGIBLE at 0x008 (`doc/eco1.rst`, `runs/eco1.rst`) | eco1-3, repeated by clean-1 | SIGNOFF PASS | +5.55 ps | +7.107 ps | 1.76% `VDD`, 1.52% `VSS` |
| 1.2 | `424ee21`, tagged `v1.2` (stage scripts of `88d3484`) | ECO 2, a metal-only change of the supply grid over the banks for static IR drop (`doc/eco2.rst`, `runs/eco2.rst`) | eco2-1 and eco2-so-1 on clean-1's release 1.1, repeated by s20 and by s21 from an empty build folder | SIGNOFF PASS | +5.55 ps | +7.224 ps | 0.77% `VDD`, 0.60% `VSS` |
| 1.3 | `5dc3e91` (checks and sign-off from `4d9c1ca`) | ECO 3, the BIST status after a core reset next to a start and the collar selects timed in `mbist`, built from the RTL (`doc/eco3.rst`, `runs/eco3.rst`) | s28, from an empty build folder | SIGNOFF PASS | +5.12 ps | +8.302 ps | 0.82% `VDD`, 0.72% `VSS` |
| 2.0 | not released (`35773ef`) | release 1.1's function at 950 MHz, built from the RTL with `eco/g950/key_lane.patch` in the outline, pins and grid of 1.2 (`doc/plan.rst`, `runs/g950.rst`) | s27 (`35773ef`, from an empty build folder) | SIGNOFF PASS; own shift simulation failed | +5.0 ps | +5.5 ps | 0.92% `VDD`, 0.74% `VSS` |

Setup and hold are the sign-off command's worst slacks. The releases are tagged `v1.0`, `v1.1` and
`v1.2` where the repository holds tags. The figures of 2.0 were taken before the mends of 1.3. A build of release 1.0's own files does not repeat its release
run exactly. Builds of `16b7713` and later give run rebuild-1 (setup +5.004 ps, hold +6.696 ps,
SIGNOFF PASS), as `runs/repeatability.rst` explains.

## Open items

These misses stand in `signoff/pending`. The first two apply to every release, the last to
release 2.0, whose figures come from run s27 (commit `35773ef`, `runs/g950.rst`). Release 1.3 has
no miss of its own. Its refusal condition holds one term (`bist_acknowledge`) that is redundant by
reasoning, so a hand mutant that drops it survives the testbench (`doc/eco3.rst`); it was not
proved.

| Item | Figure |
|---|---|
| `scan-sim-models` | the shift simulation maps every LVT and SLVT cell to the RVT model (the platform's only behavioural model), so it checks connectivity and function but not the flavours' models |
| `mutant-beat-reset` | 1 equivalent survivor (`rtl/cps_output.v:101`, bit 2 of the reset value of `beat_q`) is counted as a survivor, 29 of 30 caught |
| `g950-scan-sim` | own shift simulation of 2.0's final netlist: chain 3 has 655 of its 656 stages and no inversion (3 errors in 1,873 cycles); with 10 ps clock-to-output in copies of the flop models the same netlist passes, so it is a race of the zero-delay models, likely at the one step of six clock cells between chain neighbours (`u_shadow_select.boost_q`) |

Release 2.0 is not released. Run s27 (`make signoff-950` of `35773ef` in a fresh clone from an
empty build folder, 4 h 46 min, largest process 23.9 GB) gave SIGNOFF PASS for `carluke_cps_950`
(29 checks passed; setup +5.0 ps, hold +5.5 ps, ir 0.92% and 0.74%), and `make g950-pins` passed.
Every own check passed but the shift simulation above, so `make signoff-950` ended with status 2
and the acceptance of 2.0 is open on that item. The sign-off misses of run s26 (ir, clock-pin slew,
tie-net slew) and its port-register skew are closed by the tree stage and the ECO's port clock
step. At `35773ef` the stamps and digests of the 1.x stages equalled run s21's.

The sign-off command holds the M9 straps at the supply over their whole length, so the drop along
the straps belongs to the level above. Run ir-taps-1 (`make eco2-ir-taps` at `ead02a4`, an OpenROAD analysis and
not sign-off) fed them at taps 13.7 um apart instead and found 5.45 mV (0.78%) at worst on `VDD`, with
release 1.2 better than 1.1 at every bank. It also showed that six narrow M9 pin pieces need taps of
their own, which `doc/integration.rst` now names. Dynamic drop was not analysed.

## How to build and test

CI runs this command, which `.ci/run` calls:

```
make ci
```

It runs the model's self-checks, the four-state reset simulation and the sign-off command's
function checks for releases 1.0, 1.3 and 2.0, and reads the configurations of releases 1.3 and
2.0 with `signoff validate`. Beside them it places release 1.3's copy with its grid into
`build/eco3/ci`, which no release stage reads, and runs the floorplan, constraint, scan and
`signoff run --early` checks on it (`runs/ci.rst`).

`make` builds the hand-off views of release 1.3 in `build/eco3/handoff/`. The stage targets below
build release 1.0's RTL in `build/`, whose floorplan and grid databases the pin comparisons read.

| Target | What it builds or runs |
|---|---|
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `scan_stitch`, `cts`, `route`, `eco`, `drc_repair`, `final` | the database of each stage under `build/` (`doc/plan.rst`, Flow) |
| `make gds`, `views`, `handoff` | the GDS, the SDC of each mode, the timing models at SS and FF, and every hand-off view with its SHA-256 sum (`doc/integration.rst`) |
| `make own-checks` | scan, collar, Vt, outline and clock checks, shift simulation and four-state reset simulation (`CHECK_STAGE` picks the database) |
| `make reports TIMING_STAGE=cts` | timing of every mode |
| `make picture`, `digests`, `congestion` | the layout picture, a digest of every stage's database, a trial global route of one stage |
| `make eco3`, `eco3-handoff`, `eco3-own-checks`, `eco3-pins`, `signoff-eco3` | release 1.3 in `build/eco3/` (`doc/eco3.rst`) |
| `make g950`, `g950-handoff`, `g950-own-checks`, `g950-pins`, `signoff-950` | release 2.0 in `build/g950/` (`doc/plan.rst`, Speed grade of 950 MHz) |
| `make signoff` | release 1.3 from the RTL to its hand-off, its own checks, the pin comparison and its sign-off run (`make signoff-eco3`) |

`make signoff` records its figures in `runs/signoff.csv`. It runs no detailed route beside a
sign-off run, because a route takes up to 25 GB and a sign-off run up to 23 GB. From an empty build
folder it took 17,584 s in run s28 (`runs/eco3.rst`).

## What you need

- `signoff`, the sign-off command of this machine (`signoff help`). Only its SIGNOFF PASS signs a
  release off.
- OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`) with its ASAP7 platform,
  OpenROAD, Yosys, KLayout, Verilator and Icarus Verilog, Python 3, GNU make, gawk and patch.
- A `build` folder or link in the checkout. Make it a link to a cache folder to keep results
  between checkouts.
- A machine like this one, 15 cores and 47 GB of memory, for `make signoff` as it is scheduled.

## Documents

- `doc/plan.rst`, the specification, with the flow, the RTL freeze and the folders of the repository
- `doc/interface.rst`, the ports, pin order and registers
- `doc/integration.rst`, how to place, clock and time the block, and the hand-off views
- `doc/test.rst` (BIST and scan), `doc/model.rst`, `doc/design_review.rst`
- `doc/eco1.rst`, `doc/eco2.rst` and `doc/eco3.rst`, the ECOs
- `runs/runs.csv`, every run, with a record in `runs/` of each run that decided something
