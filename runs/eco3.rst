ECO 3: release 1.3, run s28
============================

Release 1.3 mends the BIST status after a core reset next to a start and times the collar selects
in ``mbist`` (``doc/eco3.rst``). Run s28 was one ``make signoff-eco3`` (``make signoff``) of commit
``5dc3e91`` in a fresh clone with an empty build folder, on 15 cores with the committed thread
counts, started at 12:00:00 UTC. At 13:23, during the global route, the clone was moved to
``4d9c1ca``, which adds the testbench patch, the Makefile's removal of the ECO 1 and ECO 2 stages
and documents. That commit changes no input of a layout stage, so no stage ran again: every stage
stamp of ``build/eco3`` kept its content, and only the source copy was made again with the
testbench patch before the own checks. The own checks and the sign-off command ran from
``4d9c1ca``.

Testbench
---------

``eco/eco3/tb.patch`` adds the case "core reset next to the start" to the ``bist`` run. On release
1.1's RTL (ECO 1's copy with the testbench patch, ``signoff/carluke_cps_eco1.toml --only
design,bench``) it failed in the four cases at s+1 and s+2, and passed at s and s+3::

   BENCH FAIL cycle 121768: start with rst_n first sampled low at s+1: BIST_STATUS 00000010 BIST_FAIL_BANKS 0000, expected refused with 00000002 kept
   BENCH FAIL cycle 124374: start with rst_n first sampled low at s+2: BIST_STATUS 00000010 BIST_FAIL_BANKS 0000, expected refused with 00000002 kept
   BENCH FAIL cycle 132192: start with rst_n first sampled low at s+1: BIST_STATUS 00000010 BIST_FAIL_BANKS 0000, expected refused with 006c0406 kept
   BENCH FAIL cycle 134798: start with rst_n first sampled low at s+2: BIST_STATUS 00000010 BIST_FAIL_BANKS 0000, expected refused with 00d40306 kept
   BENCH FAIL 4 checks failed

On release 1.3's copy the same run read ``0000000a`` at s+1 and s+2 after ``00000002``,
``006c040e`` after ``006c0406`` and ``00000010`` at s+3, and the bench passed 16 of 16 items. The
``bist`` run took 174 us of simulated time, against 149 us before, and ``bench_bist_cycles`` stayed
at 2,584.

The tool's mutants drew none in the new logic, so eight were made by hand in a scratch copy and run
through the ``bist`` and ``reset_core`` runs. Seven were caught: the abort condition without
``bist_running`` (by the s+3 cases), ``run_started`` set on the acknowledge, the refusal without
``run_taken``, the refusal without ``run_taken`` and the acknowledge (by the s+2 cases),
``run_started`` not cleared by the report, ``run_started`` stuck at 0 and the abort condition
without ``run_started`` (by the existing cases of a core reset during a run). The refusal without
``bist_acknowledge`` but with ``run_taken`` survived. That term is redundant by reasoning
(``doc/eco3.rst``), and it was not proved.

Checks seen to fail
-------------------

Both new checks were run on the grid database of run s28 (``build/eco3/pdn``) with the constraints
of ``ead02a4``, whose ``mbist.sdc`` still held the selects, and with those of ``5dc3e91``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``mbist.sdc`` of ``ead02a4``
     - ``mbist.sdc`` of ``5dc3e91``
   * - ``scripts/check_collar.tcl``, mbist-selects
     - FAIL, 16 of 16 selects untimed or constant (slack INF, value 0), exit 2
     - pass, 16 selects, 0 untimed or constant
   * - ``flow/report_timing.tcl`` in ``mbist``, at SS and at FF
     - stopped: ``timing: 0 SRAM inputs timed through the collar selects, not 1184``
     - ``collar select setup WNS -866.6 ps over 1184 SRAM inputs`` and ``hold WNS -416.0 ps``, on
       the unplaced netlist with ideal clocks

Build
-----

The stages are those of every release, with ``flow/eco3.mk`` and release 1.2's grid stage. The
design was full size from synthesis, with every unit and bank.

.. list-table:: Run s28 by stage (figures from the stage logs)
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 100,368 cells (release 1.1's netlist had 98,465)
   * - placement
     - 54% utilization, setup -5.3 ps at SS in ``func`` on the placement's estimate
   * - scan stitch
     - 16 chains of 652 flip-flops (0.00%), 20 lockup latches
   * - tree stage
     - 79 delay buffers ahead of clock gates, 10 balance buffers on ``axi_aclk``
   * - repair after the trees
     - ``core_clk`` insertion 433.1 ps at SS and 263.8 ps at FF, ``axi_clk`` 442.1 and 254.1 ps
   * - global route
     - no overflow, 1,324,706 um
   * - detailed route
     - 0 violations (56,228 after the first iteration)
   * - route extraction
     - setup -43.6 ps at SS, hold -10.2 ps at FF, in every mode
   * - timing ECO
     - 846 cells added (198 delay buffers ahead of 182 SI pins in ``func``), 1,669 nets new or
       changed, all nets routed again with 0 violations
   * - Vt swaps
     - 14 cells from LVT to SLVT, setup from -2.7 to +5.1 ps
   * - router check and repair
     - 854 markers of the router's own check, none between a supply and a signal net
   * - final extraction
     - setup +5.1 ps at SS (``func``, ``mbist``), +1,774.1 ps (``shift``), hold +8.3 ps at FF in
       every mode

The worst path of each mode is in ``runs/eco3_worst_paths.txt`` and the layout picture in
``runs/eco3_layout.png``. The worst ``func`` setup path runs from the sorter's last stage into the
odd list.

Collar select paths
-------------------

The ``mbist`` reports of the final extraction time all 1,184 SRAM inputs through the 16 selects::

   timing: mbist slow collar select setup WNS 699.1 ps over 1184 SRAM inputs
   timing: mbist fast collar select hold WNS 37.1 ps over 1184 SRAM inputs

The worst setup path leaves ``gen_bank[12].u_state/u_collar.bist_select_q`` at 553.3 ps, passes
an inverter, an AND gate, two fan-out buffers, the mux (an AOI21) and a hold buffer, and reaches
``wd_in[45]`` at 741.9 ps, against a required time of 1,440.9 ps (the SRAM's clock at 321.7 ps of
insertion, 35 ps of uncertainty and 50 ps of setup). A select therefore settles 699 ps before the
SRAM's first write of a run would need it, at SS. These figures involve an SRAM pin and are
estimates on the typical-only SRAM view.

Own checks
----------

Every own check passed on the final database, with the chain list of the stitch:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_scan``
     - 10,432 scan flip-flops in 16 chains of 652 (0.00%), 20 latches, 16 of 16 outputs gated
   * - ``check_collar``
     - 1,184 of 1,184 SRAM inputs behind one collar mux, no exception on an SRAM pin, 16 selects
       timed in ``mbist``
   * - ``check_vt``
     - 27.6% of 114,168 logic cells SLVT (at most 32%)
   * - ``check_layout``
     - frozen outline and margins, standard cells 42.5% of the core outside the macros
   * - ``check_clocks`` at SS
     - register means ``core_clk`` 425.0 ps, ``axi_clk`` 434.7 ps (9.7 ps apart), port registers
       -21.7 to +16.9 ps of the mean, clock-pin slew 52.6 ps
   * - ``check_clocks`` at FF
     - 259.9 and 250.5 ps (9.4 ps apart), port registers -12.3 to +19.3 ps, slew 42.4 ps
   * - shift simulation
     - ``SCAN PASS: 16 chains, 10432 stages, lengths 652 to 652, 1862 cycles``
   * - four-state reset simulation
     - passed on the RTL of release 1.0 and of release 1.3's copy
   * - ``make eco3-pins``
     - 324 signal and 135 supply pin shapes equal to release 1.0's floorplan and grid

Sign-off run
------------

The sign-off command then ran on the hand-off from 15:59:50 to 16:53 UTC and ended with::

   SIGNOFF PASS carluke_cps_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  slack        54 of 54 items passed, 1637 s
   PASS  ir           2 of 2 items passed, 1717 s
   PASS  clocks       24 of 24 items passed, 2696 s
   PASS  routing      6 of 6 items passed, 3160 s
   figures: ... synth_cells=1.0035e+05 ... power_mw=93.009 period_ns=1.176 setup_slack_ns=0.00512 hold_slack_ns=0.008302 ...

Setup is +5.12 ps at SS in ``func`` and ``mbist`` (sorter to odd list) and hold +8.302 ps at FF
(into ``wd_in[1]`` of bank 5, an SRAM pin, so an estimate). The static drop is 5.71 mV (0.82%) on
``VDD`` and 5.05 mV (0.72%) on ``VSS`` against the goal of 1.0%, and the power 93.01 mW at TT on the
workload. Both are estimates on the typical-only SRAM view. The frozen check found no change of
ports, pins, pin order or outline against release 1.0's floorplan database. Mutants caught 29 of 30
(20 of 20 in control logic), with the survivor of ``mutant-beat-reset``, and coverage reached
99.67% of lines and 99.30% of branches. The two points not reached are ``cps_registers.v:225``
(a start that waits in ``start_pending``) and the ``else`` at ``cps_bist_controller.v:104``. The
run's ``runs/signoff.csv`` rows for ``carluke_cps_eco3`` are committed, and the hand-off's SHA-256
sums are in ``runs/eco3_handoff.sha256``. Its LEF has the same sum as release 2.0's.

.. list-table:: Release 1.2 (run s21) and release 1.3 (run s28) in the sign-off command
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - setup at SS
     - +5.55 ps
     - +5.12 ps
   * - hold at FF
     - +7.224 ps
     - +8.302 ps
   * - hold from ``clk`` to ``axi_aclk`` registers at FF
     - +8.385 ps
     - +19.6 ps
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.77% and 0.60%
     - 0.82% and 0.72%
   * - power at TT
     - 93.15 mW
     - 93.01 mW
   * - SLVT share
     - 22.4%
     - 27.6%
   * - collar select paths in ``mbist``
     - not timed at the core period
     - setup +699.1 ps at SS, hold +37.1 ps at FF

Part times and memory
---------------------

.. list-table:: Part times of run s28 (flow steps seen every 10 s in the process list; 15 cores)
   :header-rows: 1

   * - Part
     - Ended (UTC)
     - Minutes
   * - synthesis of 1.3, beside that of 1.0 for the pin comparison
     - 12:16:58
     - 17.1
   * - floorplan, scan swap and grid
     - 12:18:08
     - 1.2
   * - placement and its repair, scan stitch
     - 12:40:02
     - 21.9
   * - tree stage
     - 12:48:54
     - 8.9
   * - repair after the trees
     - 13:21:39
     - 32.8
   * - global route
     - 13:41:22
     - 19.7
   * - detailed route, fill, extraction
     - 14:30:01
     - 48.7
   * - ECO repair, ECO route, extraction, Vt swaps
     - 15:31:46
     - 61.8
   * - router check and repair, final database and extraction
     - 15:35:36
     - 3.8
   * - final timing reports, GDS, mode constraints and timing models
     - 15:51:28
     - 15.9
   * - own checks and pin comparison
     - 15:59:50
     - 8.4
   * - sign-off command
     - 16:53:00
     - 53.2

``make signoff-eco3`` ended with status 0 after 17,584 s (4 h 53 min). The largest process held
25.9 GB (``/usr/bin/time``), and the machine kept at least 14.5 GB free (minute log, at 15:05
during the ECO route, with the CI run of ``566b885`` beside it on 8 cores from 14:46 to 15:11).
Before 13:30 the testbench patch's bench and mutant runs ran beside it at 4 jobs.

Not run
-------

- No second build from an empty folder at the final commit. The stage inputs of ``4d9c1ca`` and of
  the later commits, which change the Makefile's CI rule, documents and records, are those of run
  s28.
- The redundant refusal term (``bist_acknowledge``) was not proved redundant.
- Release 2.0 was not built again with the mends. Its source copy and ``mbist`` constraints take
  them, and its function checks with the new test passed in CI (run ci-eco3-2).
