CI time: the flow part from 34 minutes to 18
=============================================

The local CI run of ``a4d4774`` (``.ci/run`` in a fresh clone with an empty build folder and an
empty ``HOME``) passed in 2,024 s, against the aim of 20 minutes. Its flow part took the whole of
that time, and its function part ended after 277 s.

Where the time went
-------------------

The flow part of the run of ``a4d4774``, from the time stamps of its logs:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Note
   * - wait for a job slot
     - 38 s
     - the two slots of ``make -j2`` went to the model self-checks and the four-state simulation
   * - synthesis
     - 602 s
     - Yosys ran twice at once (350 s and 330 s), the second run starting when the function part
       freed its slot
   * - floorplan, scan swap, power grid
     - 32 s
     - 15, 9 and 8 s
   * - placement
     - 973 s
     - release script, 8 threads
   * - stitch and floorplan check
     - 17 s
     - side by side
   * - checks after placement
     - 362 s
     - four at a time, so the scan shift simulation (235 s) waited 125 s for a slot

Yosys ran twice because the flow's rule for ``1_2_yosys.v`` and ``1_2_yosys.sdc`` has two targets
that are not grouped, and the flow's make ran under the job server of ``make ci``. It then builds
each target with the same recipe, in parallel. The log of the stage holds the end of both runs::

   End of script. Logfile hash: 6f13e664dd, time: 349.84s, user: 111.41s, system: 2.34s, MEM: 783.54 MB peak
   End of script. Logfile hash: 6f13e664dd, time: 329.31s, user: 100.60s, system: 2.10s, MEM: 763.08 MB peak

Synthesis alone, with the Yosys option ``-d`` for the time of each pass, took 309 s, of which 265 s
were Yosys. Its netlist equals that of the CI run apart from the source attributes.

.. list-table::
   :header-rows: 1

   * - Yosys pass
     - Calls
     - Time
   * - ``abc`` (``abc_speed`` script)
     - 1
     - 212.8 s, of which 208 s for the flat top module and 3 s for the 16 bank modules
   * - ``opt_expr``
     - 47
     - 25.7 s
   * - ``opt_clean``
     - 36
     - 22.4 s
   * - ``opt_merge``
     - 35
     - 6.0 s

The release placement script was run alone on the power grid database of that CI run, with each
command timed, on 4 threads. It gave the same result as the CI run (worst slack -6.9 ps, TNS
-12.8 ps, 25,357 um2) in 724 s:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Note
   * - reading the database, libraries and SDC
     - 15 s
     -
   * - ``global_placement``
     - 137.6 s
     - 1,959 iterations, 1,572 of them in 18 routability passes
   * - ``estimate_parasitics``, four times
     - 27.6 s
     -
   * - ``buffer_ports``
     - 5.0 s
     - 133 input and 132 output buffers
   * - ``repair_design``
     - 437.7 s
     - 928 slew and 23 capacitance violations, 1,766 buffers in 942 nets, 681 cells resized
   * - ``repair_timing``
     - 91.4 s
     - 301 of 1,508 violating endpoints, worst slack from -305.8 to -10.3 ps, 1,026 cells resized
       (667 of them Vt swaps)
   * - ``detailed_placement``, ``optimize_mirroring``, ``check_placement``
     - 5.1 s
     -
   * - reports and ``write_db``
     - 9.3 s
     -

The time of ``repair_design`` is spread over its nets. In a second run with the scan enable net
held back, it took 494 s for the other nets and then 37 s for the scan enable net alone.

The function part runs the sign-off command with ``-j 6``. Its checks took 0 s (lock), 8 s
(design), 56 s (bench), 62 s (coverage) and 275 s (mutants), side by side.

Fix
---

``make ci`` now starts the flow part first, and the flow part builds everything up to the CI
placement in a make without parallel jobs, so Yosys runs once. The CI placement is
``flow/ci_place.tcl``. It sources the release script ``flow/place.tcl`` as it stands, with
``repair_design`` and ``repair_timing`` replaced by no-ops, and writes to ``build/ci``. The release
stitch script runs on it unchanged, into ``build/ci/scan_stitch``. The release targets, their
scripts and settings are as before, and no release stage reads ``build/ci``. The seven checks
after placement run side by side, so the scan shift simulation starts when the stitch ends.

The statement of work asks CI for the flow through global placement, and no CI check reads slew,
capacitance or slack. The checks that see the unrepaired database are the floorplan check
(utilization 53.4%, against 54.4% after the release placement), the constraints of every mode, the
early sign-off run, the scan, collar and Vt checks (SLVT 24.9%, against 24.8%) and the scan shift
simulation on the stitched netlist. The repairs and their results are checked only by ``make
signoff``.

These were considered and left as they are:

- The routability passes took about 105 of the 138 s of global placement. Placing without them
  would save most of that, but CI would then no longer place as the release build does.
- Other synthesis settings would shorten ``abc``, but CI would then check another netlist.
- With the chain list given, the scan shift simulation could shift 840 cycles after reset instead
  of 1,002, about 9% of its 1,853 cycles. The bench also serves the release check, so it stays.
- OpenROAD keeps the 8 threads of the flow's settings (``NUM_CORES``) in CI.

Result
------

Run ``ci-2`` is ``.ci/run`` of ``656d730`` in a fresh clone with an empty build folder and an empty
``HOME``. It passed in 1,087 s. The machine was shared with two other flow runs and simulations
(load average 23 on the mean, 9 to 35, on 15 cores), so its steps took longer than alone. Alone, on
the grid of ``a4d4774``, the CI placement took 203 s on 4 threads and the scan shift simulation
123 s.

.. list-table::
   :header-rows: 1

   * - Step of the flow part
     - ``a4d4774``
     - ``656d730`` (ci-2)
   * - wait for a job slot
     - 38 s
     - 0 s
   * - synthesis
     - 602 s
     - 451 s
   * - floorplan, scan swap, power grid
     - 32 s
     - 34 s
   * - placement
     - 973 s (release)
     - 334 s (CI)
   * - stitch and checks after placement
     - 379 s
     - 268 s (stitch 53 s, then the scan shift simulation 215 s)
   * - ``make ci``
     - 2,024 s
     - 1,087 s
   * - function part, beside the flow part
     - 277 s
     - 342 s (mutants 326 s)

Every check passed in ci-2. The sign-off command reported its lock check as not applicable there,
because the clone's folder has no lock files beside it. In the run of ``a4d4774`` and in the early
run of the trial in the working checkout, the lock check passed. CI was not timed on an otherwise
idle machine.

ECO 1 checks in CI
------------------

After the run of ``656d730`` the function part gained the checks of ECO 1. It now runs the
reference model's self-checks, the four-state reset simulation (``scripts/xcheck.sh``) and the
sign-off command's lock, design, bench, coverage and mutant checks, first for release 1.0 and then
for the patched copy of ECO 1 (``signoff/carluke_cps_eco1.toml``).

``.ci/run`` of ``c741b52``, in a fresh clone with an empty build folder and an empty ``HOME`` on a
nearly idle machine, passed in 794 s (13.2 minutes) with them. Its function part ran the release's
and the ECO's checks (mutants 260 s and 278 s), and its scan shift simulation took 140 s. The lock
check read as not applicable, as in ci-2.

``.ci/run`` of ``276705e`` (the Makefile of ``693b81d``, with the rule for the stitch stage's chain
list) ran in a fresh clone with an empty build folder and an empty ``HOME``, after run clean-1, on an
otherwise idle machine, and passed in 713 s; its scan shift simulation took 142 s.

ECO 2 in CI
-----------

Release 1.2 keeps the sources of release 1.1, so CI only reads its configuration:
``make validate-eco2`` runs ``signoff validate signoff/carluke_cps_eco2.toml``, which fails with
``SIGNOFF ERROR`` (exit 2) on a key that the command does not know. ``.ci/run`` of ``424ee21``, in a
fresh clone with an empty build folder and an empty ``HOME``, passed in 886 s. It shared the machine
with the detailed route of ECO 2 in run s20, so the cores were oversubscribed for part of it.

Release 2.0 in CI
-----------------

CI runs the function checks of release 2.0 beside those of 1.0 and 1.1: ``make model-test-g950``,
``xcheck-g950`` and ``function-g950``, which first validates ``signoff/carluke_cps_950.toml`` and
then runs the lock, design, bench, coverage and mutants checks on the source copy that
``make g950-sources`` builds. ``.ci/run`` of ``3a4a8e7``, in a fresh clone with an empty build
folder and an empty ``HOME``, passed in 1,144 s (16:22:53 to 16:41:57 UTC). Release 2.0's mutants
took 364 s of it. The machine was shared with the repair of run cts-1 and a clock-tree trial, so
the time is longer than it would be alone. Run s25-function took 284 s for the same checks.

``.ci/run`` of ``7f71e77``, with ``eco/g950/key_lane.patch`` in release 2.0's source copy, passed in
the same way in 823 s (21:51:11 to 22:04:54 UTC, run ci-g950-2), while the repair of run cts-5 ran
beside it. Its function checks of release 2.0 ended::

   PASS  mutants      2 of 2 items passed, 272 s
   SIGNOFF PARTIAL carluke_cps_950 (not signed off): 5 passed; not run: gatesim, size, equiv, ...

``.ci/run`` of ``f3820e4`` (the ECO's port clock step and the records of run s27), in a fresh
clone with an empty build folder and an empty ``HOME``, passed in 991 s (04:34 to 04:51 UTC, run
ci-g950-3), with no other run beside it. Its function checks of release 2.0 ended::

   PASS  mutants      2 of 2 items passed, 318 s
   SIGNOFF PARTIAL carluke_cps_950 (not signed off): 4 passed; not applicable: lock; not run: gatesim, size, equiv, ...

The clone stood in a folder without the lock beside it, so the sign-off command judged its lock
check not applicable there, where the clone of run ci-g950-2 had it pass.

Release 1.3 in CI
-----------------

From release 1.3 on, CI places release 1.3's source copy with release 1.2's grid in
``build/eco3/ci`` and runs the early sign-off checks of ``signoff/carluke_cps_eco3.toml`` on it, and
it runs the function checks of releases 1.0, 1.3 and 2.0. The first ``.ci/run`` of ``4d9c1ca``
stopped in the CI placement (run ci-eco3-1), because the CI stages give the flow ``build/eco3/ci`` as its build
folder and ``flow/eco3.mk`` looked for the source copy there. Commit ``566b885`` links the copy into
that folder. Its ``.ci/run``, in a fresh clone with an empty build folder and an empty ``HOME``,
passed in 1,476 s (14:46:08 to 15:10:44 UTC, run ci-eco3-2). It was pinned to 8 of the 15 cores,
beside the ECO route of run s28. Its checks of release 1.3 ended::

   check_collar: mbist-selects        pass  16 collar selects in mbist (expected 16), 0 untimed or constant
   SCAN PASS: 16 chains, 10432 stages, lengths 652 to 652, 1862 cycles
   SIGNOFF PARTIAL carluke_cps_eco3 (not signed off): 4 passed; not applicable: lock; not run: design, bench, ...

The clone stood in a folder without the lock beside it, so the lock check was not applicable.
