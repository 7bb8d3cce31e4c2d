Release 2.0: speed grade of 950 MHz
===================================

Release 2.0 is built by ``make g950`` into ``build/g950`` from the source copy that
``make g950-sources`` makes (release 1.0's sources with ``eco/eco1`` and ``eco/g950`` applied). The
runs below were made in the build folder of run s21, whose 1.x stages stay as that run left them.
Bank figures rest on the typical-only SRAM view and are estimates.

Run s25-synth: synthesis at 950 MHz
-----------------------------------

``make g950-synth`` ran Yosys on the copy with the 950 MHz constraints, and ABC mapped with
``-D 1052``. The netlist is byte-equal to release 1.1's (``build/eco1/synth/carluke_cps.v``), so the
map does not depend on the period here::

   Using ABC speed script.
   abc -script .../abc_speed.script ... -D 1052

98,481 cells and 23,229 um2 with the SRAMs (11,150 um2 of standard cells), against the size bar of
156,000 cells (1.5 times the ceiling of 104,000).

Stages of releases 1.0 to 1.2
-----------------------------

Release 2.0 changes no input of a 1.x stage: its scripts, settings, constraints and patches are
files of their own, and the Makefile passes them only to the sub-make of ``build/g950``. After the
last change of this record, make recomputed every stamp of the build folder of run s21 in place.
The 37 stamps of the 1.x stages kept their content and dates from run s21, so make rebuilds none
of those databases and their digests stay those of run s21. Only ``reports.sha256``, the stamp of
the timing reports, was rewritten, because the check first ran it for the placement rather than the
final database. A build of the 1.x releases from an empty folder after these changes has not been
run.

Commit 35773ef gave the ECO stage a script variable (``ECO_SCRIPT``, default ``eco``) and an empty
list of sourced files (``ECO_SOURCES``), which only the 2.0 sub-make sets. After it, make
recomputed every stamp of run s21's build folder again, with every database, netlist and report of
that folder marked old (``make -o``) so that no stage could run: the 37 stamps of the 1.x stages
kept their content and dates, and only ``reports.sha256`` changed for the reason above (it was put
back). ``make digests`` of run s21's build folder then gave the 159 digest lines of release 1.0's
stages equal to run s21's, ``make digests BUILD=build/eco1`` the 71 lines of ECO 1's stages equal
to run s21's, and ``scripts/db_digest.tcl`` on ECO 2's ``grid``, ``route``, ``drc_repair`` and
``final`` databases the digests of run s21.

Run s25-function: the function checks of release 2.0
-----------------------------------------------------

``make function-g950`` validated ``signoff/carluke_cps_950.toml`` and ran the sign-off command's
lock, design, bench, coverage and mutants checks on the source copy in 284 s at 6 jobs. All five
passed with release 1.1's figures::

   figures: bench_bist_cycles=2584 bench_lanes=8 bench_users_per_cycle=8 bench_latency_cycles=535
   SIGNOFF PARTIAL carluke_cps_950 (not signed off): 5 passed; not run: gatesim, size, equiv, ...

Coverage was 99.66% of lines and 99.29% of branches, and 29 of 30 mutants were caught (20 of 20 in
control logic). The survivor is the one of ``mutant-beat-reset`` in ``signoff/pending``.
``make model-test-g950`` and ``make xcheck-g950`` passed as well.

Run s25-pins: the frozen pins
-----------------------------

``scripts/pin_list.tcl`` listed the signal pins of release 1.0's floorplan database from run s21
(``PIN_ODB``) and those of release 1.2's hand-off LEF from the same run (``PIN_LEF``). Both lists
hold 324 pin shapes and are equal, so the floorplan database that ``[frozen]`` of
``signoff/carluke_cps_950.toml`` and ``make g950-pins`` read stands for release 1.2's pins. With
``PIN_KIND=supply`` the script lists the supply pins instead, which the review asked for
(``doc/design_review.rst``, SG-R8). Release 1.0's grid database and the abstracts of releases 1.0
and 1.2 give the same 135 M9 shapes, so ``make g950-pins`` compares 2.0's supply pins with that
database. On a copy of 1.2's abstract with one narrow ``VDD`` piece moved by 0.1 um the comparison
found the difference::

   52c52
   < VDD M9 193.916 140.630 194.316 184.689
   ---
   > VDD M9 194.016 140.630 194.416 184.689

Placed trial
------------

Trial 1 was ``make g950-place`` with release 1.0's grid stage (``G950_PDN_SCRIPT=pdn``, since the
grid of 2.0 was still being written) and the placement settings of 1.x, which repair a fifth of the
violating endpoints (``REPAIR_TNS_PERCENT = 20``) with no margin. Its repair stopped at -97.8 ps::

   [INFO RSZ-0099] Repairing 545 out of 2728 (20.00%) violating endpoints...
       final |      28 |    3160 |      214 |      2 |   128 |    +0.2% |  -99.546 | ...
   [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path ran from the sorter's last stage into the first half of the odd list. It ended on an
``AO32x1`` that drove 22 fF at a slew of 240 ps, which added 114 ps of delay and took the setup time
of the capture register to 58 ps. The repair had not reached it. Trial 2 ran ``repair_timing
-setup -setup_margin 10 -repair_tns 100`` once more on trial 1's placement (outside make, 4
threads, about 15 minutes). Every violating endpoint was repaired, for 0.1% more cell area::

   [INFO RSZ-0099] Repairing 1368 out of 1368 (100.00%) violating endpoints...
       final |       7 |     987 |      106 |      1 |   123 |    +0.1% |   10.011 |   -23776.0 |        0.0 |      0 | ...
   worst slack max 5.8
   tns max 0.0

``scripts/path_families.tcl`` gave the worst path of each family at SS with ideal clocks:

.. list-table:: Placed trial at 1,052 ps, func at SS, ideal clocks
   :header-rows: 1

   * - Family
     - Trial 1
     - Trial 2
     - Data path, trial 2
   * - key lane
     - -58.1 ps
     - +5.8 ps
     - 983.0 ps
   * - list, first half
     - -97.8 ps
     - +5.8 ps
     - 963.6 ps
   * - list, second half
     - -85.2 ps
     - +6.9 ps
     - 972.8 ps
   * - final merge
     - -74.6 ps
     - +7.7 ps
     - 968.9 ps
   * - output places
     - -60.5 ps
     - +7.3 ps
     - 976.0 ps
   * - sorter
     - +203.7 ps
     - +202.1 ps
     - 777.7 ps
   * - transport
     - +380.9 ps
     - +378.1 ps
     - 602.3 ps
   * - candidate port (``out_ready`` in)
     - +107.3 ps
     - +106.9 ps
     -
   * - ingest port
     - +284.1 ps
     - +282.7 ps
     -
   * - ``rst_n``
     - +195.7 ps
     - +195.7 ps
     -
   * - AXI4-Lite ports in
     - +709.6 ps
     - +709.4 ps
     -
   * - ``core_clk`` to ``axi_clk``
     - +382.4 ps
     - +380.6 ps
     -
   * - ``axi_clk`` to ``core_clk``
     - +774.8 ps
     - +774.6 ps
     -
   * - SRAM read, write
     - +747.3 ps, +789.6 ps
     - +746.4 ps, +788.8 ps
     -

Trial 2 was within the placed target of 5% of the period (52.6 ps) with 5.8 ps to spare, at an
SLVT share of 26.2% (26,396 of 100,778 cells). The flow of 2.0 therefore repairs every endpoint
with a 10 ps margin at placement and after the tree (``flow/g950.mk``). The same families at
850 MHz, from the final database of release 1.2 in run s21, are in ``doc/plan.rst`` (Timing
budget).

Run place-1: the placement of the flow
--------------------------------------

``make g950-place`` with those settings and the grid of ``flow/g950_pdn.tcl`` (which builds
2,640 bank stacks, as release 1.2 has) ran from synthesis, because a change of ``flow/g950.mk``
reaches every stage's stamp. Its one repair of all 3,267 violating endpoints ended at -15.3 ps,
within the placed target but not at trial 2's +5.8 ps, which had two rounds::

   [INFO RSZ-0099] Repairing 3267 out of 3267 (100.00%) violating endpoints...
       final |      13 |    3925 |      219 |      2 |   124 |    +0.2% |  -12.164 |   -24483.6 |     -549.8 |    423 | ...
   worst slack max -15.3
   tns max -888.7

The design area is 24,983 um2 (54% of the core) and the SLVT share 26.4%. ``make
g950-scan_stitch`` then stitched 10,431 flip-flops into 16 chains of 651 or 652 (0.15%) with 16
lockup latches. The families with ideal clocks were key lane -12.8 ps, list halves -11.3 and
-10.8 ps, final merge -15.3 ps and output places -11.5 ps, with every other family above +109 ps.

Static drop before routing
--------------------------

The sign-off IR check cannot run on a placed database (``extraction found no routed net``), so
``scripts/ir_estimate.tcl`` gives the estimate before routing. It was first run on release 1.2's
final database with its SPEF, the activity of its sign-off run (eco2-so-1 as repeated by s21) and
2.5 mW a bank, and gave the sign-off figures exactly::

   ir_estimate: VDD worst bank gen_bank\[7\].u_state/u_wrapper.u_sram 3.47 mV, worst cell sram_clock_buffer_7 5.39 mV (0.77%) at (40.1760, 143.3700)
   ir_estimate: VSS worst bank gen_bank\[4\].u_state/u_wrapper.u_sram 2.95 mV, worst cell FILLER_57_2790 4.23 mV (0.60%) at (152.8740, 17.8200)

On the database of run place-1, with that activity scaled by 1,176/1,052 and 2.8 mW a bank::

   ir_estimate: VDD worst bank gen_bank\[7\].u_state/u_wrapper.u_sram 3.87 mV, worst cell u_odd_list.list_gate.gate 7.39 mV (1.06%) at (74.6280, 106.6500)
   ir_estimate: VSS worst bank gen_bank\[4\].u_state/u_wrapper.u_sram 3.29 mV, worst cell u_even_list.mid_gate.gate 4.56 mV (0.65%) at (74.4660, 108.0000)

The banks take 11% more than at 850 MHz. The worst cells are clock gates that drive their 769
registers' clock pins directly until the tree exists, so this figure says little about the rows.
The figure after the tree decides (``doc/design_review.rst``, SG-R4).

Run cts-1x: the tree of 1.x on the 2.0 placement
------------------------------------------------

To see where the 1.x flow stands at 950 MHz, ``make g950-cts G950_CTS_SCRIPT=cts`` built the tree
with ``flow/cts.tcl`` and repaired it with the settings of 2.0 (every violating endpoint, 10 ps of
margin). Its mean register arrival at SS was 467.6 ps on ``core_clk`` and 471.0 ps on
``axi_clk`` after 11 balance buffers. The repair after the tree started at -124.2 ps on 3,451
endpoints. The stage with its timing reports took from 13:35 to 15:49 UTC, most of it in that
repair, which worked on the total slack for over an hour after the worst path had stalled::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -124.246 |   -51254.8 |   -81862.3 |   3451 | gen_lane\[2\].u_key_lane.partial_q\[9\]$_DFF_P_/D
    final |      11 |    3112 |      226 |      2 |   165 |    +0.2% |  -19.089 |   -24876.1 |      -65.8 |     43 | gen_lane\[4\].u_key_lane.partial_q\[11\]$_DFF_P_/D

With 7,846 hold buffers ahead of 3,953 SI pins in shift, timing on the repaired tree was::

   timing: func slow setup WNS -19.9 ps TNS -69.3 ps
   timing: func fast hold WNS 14.1 ps TNS 0.0 ps
   timing: mbist slow setup WNS -19.9 ps TNS -69.3 ps
   timing: shift slow setup WNS 1684.0 ps TNS 0.0 ps
   timing: shift fast hold WNS 14.1 ps TNS 0.0 ps

``scripts/ir_estimate.tcl`` on the repaired database (wires estimated, 950 MHz activity, 2.8 mW
a bank) put the worst ``VDD`` cell over the limit, at a string of the hold buffers that the repair
puts ahead of scan inputs, in the north pockets::

   ir_estimate: VDD worst bank gen_bank\[7\].u_state/u_wrapper.u_sram 3.87 mV, worst cell scan_hold_shift_6377 7.20 mV (1.03%) at (87.0750, 143.3700)
   ir_estimate: VSS worst bank gen_bank\[4\].u_state/u_wrapper.u_sram 3.29 mV, worst cell sram_clock_buffer_3 5.25 mV (0.75%) at (153.0900, 43.7400)

Those buffers switch with the functional output of the flip-flop ahead of them in the chain, so
they draw current in every mode, and 3,953 SI pins got 7,846 of them here (release 1.x: 3,652
pins). The project's clock check on this database, with the platform's wire estimate and no SPEF,
gave means of 509.0 and 478.2 ps at SS (30.8 ps apart, over its 30 ps) and 334.0 and 283.2 ps at FF,
so the 1.x tree also misses the check's balance at 950 MHz before routing.

This run was not routed. It is the reference against which the tree of ``flow/g950_cts.tcl`` is
judged at the same stage.

Run cts-1: the tree of release 2.0
----------------------------------

``make g950-cts`` with ``flow/g950_cts.tcl`` of ``333be8c`` started at 16:00 UTC on the database of
run place-1. The tree stage built a trunk of two buffers over 178.6 um from ``clk`` and one over
34.2 um from ``axi_aclk``, six taps for the free registers of ``clk`` and one for those of
``axi_aclk``, and five branches for the clock gates, with the gates of the sorter's last stage, the
lists, the final merge and the output places on the shared branch::

   cts: clk trunk of 2 buffers over 178.644 um
   cts: clk branch shared, 10 clock gates, fed from clock_trunk_clk_1
   cts: balance round 0, targets clk 321.2 axi_aclk 184.0 ps, worst group -135.8 ps, 36 changes
   cts: balance round 9, targets clk 321.2 axi_aclk 184.0 ps, worst group +10.6 ps, 1 changes
   cts: 101 delay buffers ahead of clock gates and taps
   cts: mean arrival at SS core_clk 322.3 ps, axi_clk 329.7 ps
   cts: 6 balance buffers on axi_aclk, means -7.5 ps apart at SS

The mean ``core_clk`` insertion at SS is 322.3 ps before the repair, against 467.6 ps for the 1.x
tree on the same placement (run cts-1x), within the plan's 350 ps. The balance loop ended at its
round limit with one change of a buffer step still made (review item SG-R5). The repair after the
tree started from a smaller miss than with the 1.x tree::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -112.568 |   -41438.0 |   -54242.7 |   2670 | gen_lane\[2\].u_key_lane.partial_q\[9\]$_DFF_P_/D
     720* |       1 |     617 |       68 |      0 |    55 |    +0.1% |  -26.030 |   -27693.4 |   -11730.8 |   2670 | u_final_merge.mid_entries_q\[324\]$_DFF_P_/D

.. list-table:: The two trees at the start of the repair after the tree, func at SS
   :header-rows: 1

   * - Figure
     - 1.x tree (run cts-1x)
     - tree of 2.0 (run cts-1)
   * - mean ``core_clk`` insertion
     - 467.6 ps
     - 322.3 ps
   * - worst slack
     - -124.2 ps
     - -112.6 ps
   * - violating endpoints
     - 3,451
     - 2,670
   * - total negative slack of the endpoints
     - -81,862.3 ps
     - -54,242.7 ps
   * - worst slack and endpoint total after 720 iterations of the repair
     - -27.8 ps, -16,363.8 ps
     - -26.0 ps, -11,730.8 ps
   * - at the end of the setup repair
     - -19.1 ps, 43 endpoints, -65.8 ps
     - -20.5 ps, 8 endpoints, -73.6 ps
   * - worst endpoint at the end
     - ``gen_lane[4].u_key_lane.partial_q[11]``
     - ``gen_lane[4].u_key_lane.partial_q[11]``

The setup repair of run cts-1 ended at 16:58 UTC::

    final |      11 |    2353 |      229 |      1 |   177 |    +0.2% |  -20.531 |   -19790.0 |      -73.6 |      8 | gen_lane\[4\].u_key_lane.partial_q\[11\]$_DFF_P_/D

With either tree the key lane is the family that is left, and the shorter tree leaves 8 endpoints
against 43. That makes the key lane's register stage the first candidate if the routed ECO does
not recover the last 20 ps. The hold repair, the timing reports of the stage, the clock check with
propagated clocks and the IR estimate on this tree were still running or not started when this
record was written, and nothing of release 2.0 has been routed. A make of ``g950`` and then
``signoff-950`` was queued behind the stage.

The session ended while the hold repair of run cts-1 was running, so that run left no repaired
database, no timing reports and no IR estimate of the 2.0 tree; the make of ``g950`` and
``signoff-950`` queued behind it never started. The timing reports of ``build/g950/cts`` that
remained are those of run cts-1x.

Key lane path on run cts-1x's database
--------------------------------------

A report of the worst key-lane path on run cts-1x's repaired database (func at SS, wires estimated
with ``flow/rc.tcl``) gave -28.9 ps at ``gen_lane[4].u_key_lane.partial_q[11]``. The path starts at
the lane's bank select ``gen_two_banks.source_q``, which drives the 64 record multiplexers through a
``BUFx16f`` and a ``BUFx24``, and then runs through the carry-save and carry chains of the
three-operand sum into ``partial_q``: 978 ps of data from the clock pin of ``source_q``, with two
wire buffers (84 ps) on the way. The next stage, ``partial_q`` plus the boost into ``key_q``, had
816.8 ps of slack::

   gen_lane[4].u_key_lane.gen_two_banks.source_q$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)    546.2
   gen_lane[4].u_key_lane.partial_q[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)               1524.6
   slack (VIOLATED)                                                                     -28.9
   gen_lane[4].u_key_lane.partial_q[11] -> key_q[11]                                 slack (MET) 816.8

``eco/g950/key_lane.patch`` moves the weight's addition into that next stage (``doc/plan.rst``,
RTL). Release 1.0's record shows what routing costs after the tree's repair: run s21 went from
+0.1 ps after that repair to -36.8 ps at global route and -60.4 ps on the extracted routes, before
its ECO.

Run s26-function and s26-synth: the key-lane patch
---------------------------------------------------

With ``key_lane.patch``, ``make function-g950`` passed all five checks in 545 s at 6 jobs, with
release 1.1's figures and the same survivor::

   PASS  bench        16 of 16 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 91 s
   PASS  mutants      2 of 2 items passed, 350 s
   figures: bench_bist_cycles=2584 bench_lanes=8 bench_users_per_cycle=8 bench_latency_cycles=535

Coverage stayed at 99.66% of lines and 99.29% of branches, and 29 of 30 mutants were caught (all
of the control logic's). ``make model-test-g950`` and ``make xcheck-g950`` passed (``XCHECK PASS: 400 cycles after reset with
every control output known``). ``make g950-synth`` gave 99,483 cells with 11,288 um2 of standard
cells, against release 1.1's 98,481 cells and 11,150 um2.

Run s26: make signoff-950 from an empty build folder
----------------------------------------------------

``make signoff-950`` was started at 17:32 UTC in a fresh clone of commit 0f3bc4e (the key-lane
patch) with an empty build folder, on 15 cores. Its part times and memory are taken from the
stage logs and a minute log of free memory. At the placement the key lane was no longer the
worst family: ``scripts/path_families.tcl`` on the placed database of the same commit gave the key
lane +0.3 ps (worst path now ``u_shadow_select.slot_q[0]`` into ``eligible_q``), against -12.8 ps
on run place-1 without the patch, and the final merge -19.6 ps. The setup repair after the tree
ended at +9.8 ps with the 10 ps margin on 2 endpoints, with no negative slack left::

    final |       7 |    1141 |       71 |      0 |    50 |    +0.1% |    9.839 |   -19736.8 |        0.0 |      2 | u_even_list.mid_entries_q\[653\]$_DFF_P_/D

The tree of this run is that of run cts-1's script. ``scripts/ir_estimate.tcl`` (with its supply
connection, added in this record) on its tree database gave the worst ``VDD`` cell at 7.45 mV
(1.06%), the tree buffer ``clkbuf_1_1__f_clock_tap_clk_4_net`` at (219.56, 36.99) um in the pocket
east of bank 14, beside the rows' edge cells at 218.65 um. The pocket's first ``VDD`` stack stands
at 226.94 um. ``VSS`` was at 5.41 mV, and the banks at 3.87 and 3.29 mV.

The repair after the tree also left 120.4 ps of clock-pin slew at SS on one leaf (run cts-3
below) and hold at -6.2 ps for the routed ECO. The rest of the flow ran as committed (14 routing
threads):

.. list-table:: Run s26 from the tree stage to the final database, func at SS and FF
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Source
   * - after the repair of the tree stage (estimated wires)
     - +9.8 ps (10 ps margin)
     - -6.2 ps at a scan enable pin
     - ``cts_repair.log``
   * - global route (its parasitics), no overflow
     - -29.0 ps, TNS -6,213.1 ps
     - -12.2 ps
     - ``route.log``
   * - detailed route, 0 violations, extracted
     - -38.1 ps
     - -28.2 ps
     - ``eco.log``
   * - ECO repair (sizing and Vt only, 463 cells; 95 hold buffers, 284 scan-input buffers), on
       the route's extraction
     - +5.1 ps
     - +10.0 ps
     - ``eco.log``
   * - ECO route of 742 changed nets, extracted
     - -5.9 ps
     - +8.7 ps
     - ``eco_swap.log``
   * - Vt swaps of 72 cells (L to SL), final database
     - +5.0 ps (``u_final_merge.mid_entries_q[354]``)
     - +4.0 ps (``u_odd_list.mid_entries_q[48]/SI``)
     - ``build/g950/final/timing_func_*.rpt``

Release 1.0 had lost 60.5 ps from the repair after the tree to the routed extraction (run s21);
this run lost 47.9 ps. The final timing reports list eight slew misses at SS, 324 to 328 ps against
the library's 320 ps, all on the inputs of the buffers of the eight constant outputs, which one
``TIELOx1`` at (237.76, 4.05) um drives from the south-east corner to the north edge. Release 1.2
has the same tie net within the limit. The tree stage of commit 6a4bfb1 gives each load of a tie
cell its own tie cell.

.. image:: g950_s26_layout.png
   :alt: Run s26's final database: banks in blue, logic and flip-flops in the band and pockets

Own checks and pins of run s26
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make g950-checks`` on run s26's final database passed ``check-scan`` (16 chains of 656 and 657
flip-flops, 10,503 in all, 16 lockup latches), ``check-collar``, ``check-vt`` (27.0% SLVT of
112,226 cells, at most 32%), ``check-layout`` (42.1% of the free core, 56.1% with the banks),
``scan-sim`` (``SCAN PASS: 16 chains, 10503 stages``) and ``xcheck-g950``, and ``make g950-pins``
found the 324 signal and 135 supply pin shapes of the 2.0 abstract equal to release 1.x's.
``check-clocks`` failed twice on the extracted database::

   check_clocks: tree means       pass  core_clk 304.1 ps, axi_clk 324.5 ps, -20.4 ps apart at slow (at most 30 ps)
   check_clocks: core_clk ports   FAIL  243 port registers from -36.3 to +4.8 ps of the mean, worst gen_bank[9].u_state/u_collar.expect_read_q$_DFF_P_/CLK (input) (within 30 ps)
   check_clocks: tree means       pass  core_clk 198.8 ps, axi_clk 195.5 ps, +3.3 ps apart at fast (at most 30 ps)
   check_clocks: slew bound       FAIL  worst clock pin slew at fast 88.6 ps (u_even_list.mid_entries_q[407]$_DFF_P_/CLK), typical limit 60 ps, FF is a lower bound

The slew miss is the spread leaf that run cts-3 splits. The port miss is nine registers 30.8 to
36.3 ps ahead of the mean at SS (``u_places.taken_q``, ``u_output.release_q``,
``u_ingest.valid_q`` and ``ready_q``, and collar and read-data registers of banks 8 and 9). On the
same run's tree-stage database with the tree script's wire estimate (M5 for clock nets) the same
check read all port registers within -6.5 to +16.1 ps. Register arrivals compared one by one
between that estimate and the final extraction, each relative to its own mean, show the error: the
list and sorter registers (3,460 of the 9,975) come 11 to 15 ps later on the
extraction than estimated, and the control registers on the free taps 20 to 35 ps earlier (RMS of
the differences 13.1 ps). Routed clock wires lie mostly on M3, M4 and M6 for the leaves and on M6
and M7 above them; estimating every clock wire with the layer-weighted values of those routes
(2.48e-2 per um and 0.197 fF per um for the leaves) made the difference larger (RMS 20.3 ps), so
the error is not the leaves' layer. The tree's balance therefore needs a correction from the
extraction, or the early port registers a clock delay on the routed database. The second was
made after this run (commit 35773ef, ``doc/plan.rst``). Its step, run alone on this run's routed
database and route extraction with the func constraints loaded (a probe; nothing routed or
written)::

   port_clocks: before, core_clk mean 330.0 ps, 243 port registers from -40.4 to +7.9 ps of it
   port_clocks: before, axi_clk mean 347.7 ps, 83 port registers from -7.8 to +0.0 ps of it
   port_clocks: 80 buffers ahead of 67 port registers
   port_clocks: after, core_clk mean 330.1 ps, 243 port registers from -13.4 to +10.2 ps of it

These are late arrivals with the derate, so they read about 4 ps wider than the check's midpoint
figures; the new nets have no extraction in the probe.

Sign-off run and part times of run s26
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command then ran on the hand-off. ``make signoff-950`` ended at 21:44:42 UTC after
15,129 s (4 h 12 min) with::

   SIGNOFF FAIL carluke_cps_950 (not signed off): 26 passed; failed: ir, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record
   PASS  slack        54 of 54 items passed, 1340 s
   FAIL  ir           1 of 2 items passed, 1327 s
   FAIL  clocks       21 of 24 items passed, 2359 s
           fail slew/func/TT: 93.101 ps (at most 60), u_even_list.mid_entries_q[407]$_DFF_P_/CLK; 6 of 10519 pins over
   FAIL  electrical   10 of 19 items passed, 1337 s
           fail slew/func/SS: 8 pins over; worst _170072_/A 0.3277 ns (at most 0.32), _170079_/A 0.3248 ns (at most 0.32)
   figures: ... power_mw=104.08 period_ns=1.052 setup_slack_ns=0.005002 hold_slack_ns=0.00401 ...

Setup (+5.0 ps) and hold (+4.0 ps) passed in the sign-off command in every mode and corner, and so
did drc, lvs, routing, frozen (outline, pins and their order against release 1.0), grid, crossings,
gatesim, equiv and the function checks. The ir check found 9.69 mV (1.38%) on ``VDD`` at
``clock_root_clk`` and ``clock_branch_clk_shared``, the root of the core clock and the shared
branch's driver, which stand 2 um apart at the centre (133.65, 96.39) um; ``VSS`` was at 6.37 mV.
``scripts/ir_estimate.tcl`` with the sign-off run's activity on the final database and its
extraction gives the same two figures. The clock-slew miss is the spread leaf of run cts-3, and
the electrical miss the tie net of the constant outputs. The sign-off command wrote its figures to
``runs/signoff.csv`` of the clone; they are not committed, since the run did not sign off.

.. list-table:: Part times of run s26 (stage logs of the clone; 15 cores, 8 threads, 14 for routing)
   :header-rows: 1

   * - Part
     - Ended (UTC)
     - Minutes
   * - synthesis of 2.0, beside that of 1.0 for the pin comparison
     - 17:45:54
     - 13.3
   * - floorplan, scan swap and grid
     - 17:46:34
     - 0.7
   * - placement and its repair, scan stitch
     - 18:05:44
     - 19.2
   * - tree stage
     - 18:19:43
     - 14.0
   * - repair after the tree, then its six timing reports
     - 19:02 (about)
     - 43
   * - global route
     - 19:08:43
     - 6
   * - detailed route, fill, extraction
     - 19:44:46
     - 36.1
   * - ECO repair, ECO route, extraction, Vt swaps
     - 20:36:41
     - 51.9
   * - router check and repair, final database and extraction
     - 20:39:27
     - 2.8
   * - final timing reports, GDS, mode constraints and timing models
     - 20:52:02
     - 12.6
   * - own checks and pin comparison
     - 21:01:09
     - 9.1
   * - sign-off command
     - 21:44:42
     - 43.6

The largest process held 23.6 GB (``/usr/bin/time``), and the machine kept at least 21.5 GB free
(minute log, at 20:23 during the ECO route, when runs of the working folder ran beside it).

Run cts-2: clock cells where both rails are fed
-----------------------------------------------

``flow/g950_cts.tcl`` of commit 36d773d moves each cell that drives a clock net to within 2 um of
the outermost M2 to M3 stacks of ``VDD`` and ``VSS`` in its bank pocket, and settles a balance
group that would turn back. On the placement of commit 0f3bc4e (``build/g950`` of the working
folder) its log gives the spans::

   cts: pocket 218.59 to 238.57 um, y 2.16 to 46.17 um, clock cells kept in 224.94 to 235.01 um
   cts: pocket 61.61 to 65.99 um, y 2.16 to 46.17 um, clock cells kept in 63.32 to 64.91 um
   cts: 389 clock cells moved into the fed span of their pocket, 201 left outside
   cts: core_clk slow insertion 321.1 ps (293.0 to 349.6) over 9975 pins
   cts: axi_clk slow insertion 329.8 ps (319.6 to 366.6) over 544 pins

The IR estimate of its tree database gave 3.52 mV (0.50%) on ``VDD`` at
``clkbuf_2_0_0_clock_tap_clk_2_net`` in the band and 4.63 mV (0.66%) on ``VSS``, with no cell over
6.0 mV; that estimate left the clock nets without wires (see run cts-3). The first balance ended after 9 rounds with two groups settled, and the second after 2
rounds with one group settled at -15.1 ps.

Run cts-3: spread leaves split, and the repair after the tree
-------------------------------------------------------------

``flow/g950_cts.tcl`` of commit 9d7451c also splits a leaf whose registers span more than 80 um.
In run s26 the repair after the tree had left 120.4 ps of clock-pin slew at SS on the leaf
``clknet_leaf_36_u_even_list.mid_clk``, whose 20 registers the builder had gathered from 74 to
232 um across the band. ``make g950-cts`` on the placement of commit 0f3bc4e (``build/g950`` of the
working folder, 8 threads) gave::

   cts: clknet_leaf_30_u_even_list.mid_clk spans 82.1 um, 20 registers split into 3 leaves
   cts: clknet_leaf_36_u_even_list.mid_clk spans 173.5 um, 20 registers split into 5 leaves
   cts: 389 clock cells moved into the fed span of their pocket, 201 left outside
       final |       5 |    1116 |       79 |      0 |    50 |    +0.1% |    9.865 |   -22184.3 |        0.0 |      1 | u_even_list.mid_entries_q\[653\]$_DFF_P_/D
   cts: shift, 6641 hold buffers ahead of 3635 SI pins
       final |       0 |    1793 |            0 |    +0.5% |  -2.730 |  -4.130 | gen_bank[8].u_state/read_data_q[1]$_DFF_P_/SE
   cts: core_clk slow insertion 321.6 ps (293.0 to 355.8), spread 62.8 ps over 9975 pins
   cts: core_clk fast insertion 212.2 ps (184.8 to 247.8), spread 63.0 ps over 9975 pins
   cts: axi_clk slow insertion 330.4 ps (320.4 to 366.8), spread 46.4 ps over 544 pins
   cts: axi_clk fast insertion 197.9 ps (190.5 to 208.0), spread 17.5 ps over 544 pins
   cts: worst clock pin slew 69.7 ps (u_even_list.fold[0].start_q$_DFF_P_/CLK)

The setup repair ended at +9.9 ps against its 10 ps margin, and hold at -2.7 ps on a scan enable
pin, which the routed ECO takes up. The worst clock-pin slew at SS fell from 120.4 to 69.7 ps
(an upper bound of the typical figure that the limit of 60 ps applies to). The IR estimate of the
repaired database, hold buffers included, equals that of the tree alone:

.. list-table:: IR estimate after the repair of the tree stage (typical-only SRAM view)
   :header-rows: 1

   * - Database
     - ``VDD`` worst cell
     - ``VSS`` worst cell
   * - run s26 (tree of run cts-1's script), repaired
     - 7.46 mV (1.07%), ``clkbuf_1_1__f_clock_tap_clk_4_net`` at (219.56, 36.99)
     - 5.75 mV (0.82%), ``sram_clock_delay_9_2`` at (106.46, 142.56)
   * - run cts-3, repaired
     - 3.52 mV (0.50%), ``clkbuf_2_0_0_clock_tap_clk_2_net`` at (23.54, 123.93)
     - 4.63 mV (0.66%), ``u_eligible_count.lane_passed_q[0]`` at (20.22, 123.66)

The banks stay at 3.87 and 3.29 mV in both.

These estimates, and those of runs s26 and cts-2 above, left the clock nets without wires: the
script read the constraints with ideal clocks, and the parasitic estimate passes over ideal clock
nets, so a clock driver drew only its pins' charge. On run s26's final database, where the
extraction gives every net its wires, the script matched the sign-off's 9.69 mV at the centre, but
on the same run's tree-stage database it read 2.59 mV there. Since commit 7f71e77 the script
propagates the clocks (release 1.2's final database still gives 5.39 and 4.23 mV). With the
sign-off run's activity:

.. list-table:: IR estimate with clock wires, after the repair of the tree stage
   :header-rows: 1

   * - Database
     - ``VDD`` worst cell
     - ``VSS`` worst cell
   * - run s26, repaired
     - 10.02 mV (1.43%), ``clkbuf_1_1__f_clock_tap_clk_4_net`` at the pocket rail end east of
       bank 14
     - 7.33 mV (1.05%), ``clkbuf_3_3_0_clock_tap_clk_1_net``
   * - run cts-4 (run cts-3's tree with the tie cells split, same figures), repaired
     - 8.57 mV (1.22%), ``clock_branch_clk_shared`` at the centre
     - 6.50 mV (0.93%), ``clock_root_clk`` at the centre
   * - run s26, final database with its extraction (the sign-off's figures)
     - 9.69 mV (1.38%), ``clock_root_clk`` at the centre
     - 6.37 mV (0.91%), ``sram_clock_delay_9_2``

The pocket rule removes the pocket hot spot, and the centre, where the root and the shared
branch's driver stand 2 um apart, is left over the limit. The tree of commit 7f71e77 sets the
shared branch's driver one strap pitch (12.15 um) east of the root.

Run cts-5: the shared branch's driver one strap pitch from the root
--------------------------------------------------------------------

The tree stage of commit 7f71e77 (``build/g950`` of the working folder, placement of commit
0f3bc4e) sets the shared branch's driver 12.15 um east of the root instead of 2 um. Its log::

   cts: 391 clock cells moved into the fed span of their pocket, 203 left outside
   cts: core_clk slow insertion 327.0 ps (298.7 to 361.2) over 9975 pins
   cts: core_clk fast insertion 215.3 ps (187.5 to 251.0) over 9975 pins
   cts: axi_clk slow insertion 329.8 ps (319.6 to 366.6) over 544 pins

The mean core clock insertion rose by 5.5 ps. ``scripts/ir_estimate.tcl`` with clock wires and run
s26's sign-off activity on its tree database:

.. list-table:: Static drop at the centre, estimates with clock wires (typical-only SRAM view)
   :header-rows: 1

   * - Database
     - ``clock_root_clk``
     - ``clock_branch_clk_shared``
     - worst cell, ``VDD`` and ``VSS``
   * - run s26, repaired tree stage
     - 8.44 mV
     - 8.57 mV
     - 10.02 mV (pocket), 7.33 mV
   * - run s26, final database (sign-off ir check)
     - 9.69 mV
     - 9.59 mV
     - 9.69 mV, 6.37 mV
   * - run cts-5, tree stage before repair
     - 5.85 mV
     - 4.66 mV
     - 5.85 mV (0.84%), 5.65 mV (0.81%)

At the centre the routed database read 13% above the tree-stage estimate in run s26; the same
ratio puts run cts-5's root at about 6.6 mV against the limit of 7.0 mV. Run cts-5 has not been
repaired, routed or signed off.

``make g950-cts`` and the global route of the same commit then gave, on the working folder::

       final |       8 |    1095 |       80 |      0 |    53 |    +0.1% |   10.044 |   -22199.5 |        0.0 |      0 | u_output.place0_q\[178\]$_DFF_P_/D
       final |       0 |     193 |            0 |    +0.1% |  -2.773 |  -4.291 | gen_bank[8].u_state/read_data_q[1]$_DFF_P_/SE
   cts: core_clk slow insertion 327.1 ps (298.7 to 361.2), spread 62.5 ps over 9975 pins
   cts: worst clock pin slew 69.7 ps (u_even_list.fold[0].start_q$_DFF_P_/CLK)
   route: func at global route, setup at SS WNS -23.5 ps TNS -4488.7 ps, hold at FF WNS -4.6 ps

The global route had no overflow. Setup at global route is 5.5 ps better than run s26's (-29.0 ps),
and hold 7.6 ps better. The detailed route, ECO and sign-off of this tree are still to run.

Probe balance-1: the balance's round limit
------------------------------------------

A copy of ``flow/g950_cts.tcl`` of commit 35773ef with the first balance's limit set from 20 rounds
to 1 (``sed 's/^balance_groups 20$/balance_groups 1/'``, nothing else changed) ran on the working
folder's stitched placement (commit 0f3bc4e) in a folder of its own. The stage stopped as the
script says it must when groups still change at the limit::

   cts: balance round 0, targets clk 324.1 axi_aclk 185.5 ps, worst group -143.5 ps, 37 changes, 0 settled
   Error: cts_one_round.tcl, 514 cts: the balance still changed 37 groups after 1 rounds

The committed stage, with 20 rounds, settles on the same placement after 9 rounds (run cts-5).

Run s27: make signoff-950 from an empty build folder with the port-register clock step
---------------------------------------------------------------------------------------

``make signoff-950`` was started at 23:41:30 UTC in a fresh clone of commit 35773ef with an empty
build folder, on 15 cores (8 threads, 14 for routing). It holds every tree change made after run
s26 (pocket rule, split leaves, a tie cell for each load, the shared branch's driver one strap
pitch from the root) and the ECO's port-register clock step. The tree stage and the repair after it
repeated run cts-5 and its global route to the figure (327.0 ps mean core clock insertion at SS
before repair; -23.5 ps setup and -4.6 ps hold at global route, no overflow).

.. list-table:: Run s27 from the tree stage to the final database, func at SS and FF
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Source
   * - global route (its parasitics), no overflow
     - -23.5 ps, TNS -4,488.7 ps
     - -4.6 ps
     - ``route.log``
   * - detailed route, 0 violations, extracted
     - -52.7 ps
     - -23.1 ps
     - ``g950_eco.log``
   * - ECO: 134 BUFx2 ahead of 67 port registers, 540 cells resized, 68 hold buffers, 247 buffers
       ahead of 180 SI pins; rerouted, extracted
     - -12.7 ps
     - +5.5 ps
     - ``eco_swap.log``
   * - 87 Vt swaps (L to SL), final
     - +5.0 ps
     - +5.5 ps
     - ``eco_swap.log``, ``final/timing_*.rpt``

Setup after the detailed route was 14.6 ps worse than in run s26 (-38.1 ps), and the ECO's
repair by sizing and Vt swaps alone still reached its 5 ps margin. The port step read the core
clock's port registers at -43.6 to +27.5 ps of the late mean on the route's extraction, and at
-18.6 to +27.3 ps after its buffers, with the new nets not yet extracted. The worst path of each
mode is in ``runs/g950_worst_paths.txt`` (``scripts/worst_paths.py``). The layout picture is
``runs/g950_s27_layout.png``.

.. image:: g950_s27_layout.png
   :width: 700

Own checks and pins of run s27
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``check_scan``, ``check_collar``, ``check_vt`` (26.9% of 112,564 cells SLVT), ``check_layout``
(standard cells 42.2% of the core outside the macros), ``check_clocks`` at both corners and
``xcheck`` passed, and ``make g950-pins`` found 324 signal and 135 supply pin shapes equal to
release 1.x's. ``check_clocks`` on the final database and its extraction::

   check_clocks: core_clk registers     9975 pins, mean  309.2 ps ( 265.5 to  373.8), spread 108.3 ps
   check_clocks: axi_clk registers      544 pins, mean  320.0 ps ( 309.9 to  332.7), spread  22.7 ps
   check_clocks: tree means       pass  core_clk 309.2 ps, axi_clk 320.0 ps, -10.8 ps apart at slow (at most 30 ps)
   check_clocks: core_clk ports   pass  243 port registers from -15.4 to +24.2 ps of the mean, worst u_odd_list.list_q[436]$_DFF_P_/CLK (input) (within 30 ps)
   check_clocks: axi_clk ports    pass  83 port registers from -10.1 to -3.4 ps of the mean, worst u_axi_slave.axi_rdata[15]$_SDFFCE_PN0P_/CLK (output) (within 30 ps)
   check_clocks: slew bound       pass  worst clock pin slew at slow 53.1 ps (u_even_list.fold[0].start_q$_DFF_P_/CLK), typical limit 60 ps, SS is an upper bound
   check_clocks: core_clk registers     9975 pins, mean  201.1 ps ( 177.1 to  241.6), spread  64.5 ps
   check_clocks: axi_clk registers      544 pins, mean  192.4 ps ( 186.4 to  200.9), spread  14.6 ps
   check_clocks: tree means       pass  core_clk 201.1 ps, axi_clk 192.4 ps, +8.8 ps apart at fast (at most 30 ps)
   check_clocks: core_clk ports   pass  243 port registers from -14.4 to +18.6 ps of the mean, worst gen_bank[10].u_state/read_data_q[20]$_DFF_P_/CLK (input) (within 30 ps)

The mean core clock insertion at SS is 309.2 ps against the plan's 350 ps, and the clock-pin slew
53.1 ps at SS, an upper bound of the typical figure, against 60 ps.

The shift simulation (``scripts/scan_shift.sh``) failed::

   scan: chain  3 length 655, not inverting
   SCAN FAIL chain 3: 655 stages should     invert, but the chain does not invert
   SCAN FAIL chain 3: 655 stages, but the chain list gives 656
   SCAN FAIL the chains hold 10502 stages, but the netlist has 10503 scan flops
   SCAN FAIL: 3 errors in 1873 cycles

``check_scan`` traces chain 3 whole on the same database (656 flops, 2 latches, non-inverting).
The simulation uses the kit's cell models, whose flops and buffers have no delay, so a flop whose
clock passes more cells than its predecessor's can take the predecessor's new value, and the chain
loses a stage. Counting the buffers, inverters and gates from the clock port to each flop of the
final netlist (``scripts/trace/clock_depth_steps.py``), chain 3 is the only chain with a step of six between neighbours:
``u_scan_control.sram_valid_q``, ``sram_info_q[12]`` and ``gen_lane[2].u_key_lane.difference_q[5]``
sit 8 cells down the tree and the ``u_shadow_select.boost_q[7]`` to ``[9]`` that follow them 14,
behind the tree's gate and balance buffers. Every other chain steps at most five, and so did chain 3
in run s26, whose simulation passed. The ECO's port clock buffers make steps of at most two. Which
of the three steps loses the stage was not traced. A probe compiled the same netlist and bench with copies of the 17 flip-flop models
whose output ``buf`` has a 10 ps delay (``buf #0.01``), nothing else changed: all 16 chains had
their listed lengths and the run ended ``SCAN PASS: 16 chains, 10503 stages, lengths 656 to 657,
1873 cycles``. Hold at every SI pin is timed by the sign-off command's slack check (+5.5 ps at FF
in shift in this run). The committed check is not changed, and its miss stands in
``signoff/pending`` (g950-scan-sim), so the own checks of release 2.0 did not all pass.

Sign-off run and part times of run s27
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command then ran on the hand-off and ended with::

   SIGNOFF PASS carluke_cps_950: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  slack        54 of 54 items passed, 1627 s
   PASS  electrical   19 of 19 items passed, 1623 s
   PASS  ir           2 of 2 items passed, 2529 s
   PASS  clocks       24 of 24 items passed, 3048 s
   figures: ... power_mw=104.25 period_ns=1.052 setup_slack_ns=0.005017 hold_slack_ns=0.005464 ...

Every check that failed in run s26 passed: ir at 6.47 mV (0.92%) on ``VDD`` and 5.17 mV (0.74%)
on ``VSS`` (``ir/VDD.log``, ``ir/VSS.log``; estimates on the typical-only SRAM view), the clock-pin
slew at TT, and the electrical limits at every corner. Setup is +5.0 ps and hold +5.5 ps in every
mode and corner. ``make signoff-950`` ended at 04:27:58 UTC after 17,188 s (4 h 46 min) with exit
status 2, because the own checks' shift simulation failed (above); the sign-off command ran after
it as the Makefile orders. The run's ``runs/signoff.csv`` rows for ``carluke_cps_950`` are
committed. The hand-off's SHA-256 sums, written by ``make g950-handoff`` in this run, are in
``runs/g950_handoff.sha256``.

.. list-table:: Part times of run s27 (flow steps seen every 10 s in the process list; 15 cores)
   :header-rows: 1

   * - Part
     - Ended (UTC)
     - Minutes
   * - synthesis of 2.0, beside that of 1.0 for the pin comparison
     - 23:54:27
     - 12.9
   * - floorplan, scan swap and grid
     - 23:55:28
     - 1.0
   * - placement and its repair, scan stitch
     - 00:15:33
     - 20.1
   * - tree stage
     - 00:27:07
     - 11.6
   * - repair after the tree, then its timing reports
     - 01:09:38
     - 42.5
   * - global route
     - 01:25:23
     - 15.8
   * - detailed route, fill, extraction
     - 02:01:54
     - 36.5
   * - ECO repair with the port step, ECO route, extraction, Vt swaps
     - 03:00:21
     - 58.5
   * - router check and repair, final database and extraction
     - 03:03:42
     - 3.4
   * - final timing reports, GDS, mode constraints and timing models
     - 03:19:46
     - 16.1
   * - own checks and pin comparison
     - 03:28:49
     - 9.1
   * - sign-off command
     - 04:27:58
     - 59.2

The largest process held 23.9 GB (``/usr/bin/time``), and the machine kept at least 24.3 GB free
(minute log, at 01:45 during the detailed route). Beside the run, for its first 30 minutes, ran a
one-round copy of the tree stage at 2 threads (probe balance-1) and the digests of the 1.x stages.
