ECO 1: patch of the eligible count
==================================

Run eco1-1 carried the RTL patch of ELIGIBLE (``eco/eco1/rtl.patch``) into the final database of
release 1.0 with the stages of ``doc/eco1.rst``, at the commit ``7fb032c`` of the stage scripts. The
release database, its netlist and its chain list were copies of the build of the release run of
``9447e03``. Synthesis, the plan, the patch with its check, the incremental global route and an
early sign-off run were done. The detailed route, the repair and every stage after them did not
run, so this ECO has no final database, timing, frozen or equivalence result yet.

Synthesis moves the whole top
-----------------------------

``make eco1-synth`` gave 98,481 cells against the 102,595 of release 1.0, although the patch adds
logic. ABC maps the whole top module again, so gate and net names, and even the structure of
unchanged cones, do not carry over from one netlist to the other. With the development input
below, 6,754 of 22,183 endpoints had another cone structure than in the release netlist. The
plan therefore compares function, by random simulation of the release's final netlist against
the ECO's netlist (``scripts/eco_cones.py``). On the development input, a first version with
8,192 uniform random patterns missed 8 of the 13 changed read-data bits, because a read of 0x008
with the copy's bit set came up too rarely. Drawing each bus as a word, a number below 32 in a
quarter of the patterns, over eight chunks, found all of them. On the ECO's netlist::

   eco_cones: 67 new endpoints, 15 changed
   eco_cones: 67 new registers, 15 changed endpoints, 352 new gates, 119 nets of the database reused, plan in build/eco1/patch/plan.txt

Patch
-----

The patch stage took 50 s on 4 threads. Every new flip-flop found an ungated leaf of its own
tree, and the AXI flip-flops, which have few same-domain chain segments, were placed in chains
first::

   eco1_patch: 15 endpoints rewired, 80 release cells removed
   eco1_patch: 67 new flops on ungated leaves of their own tree
   eco1_patch: new flops a chain 9 11 11 11 12 2 11 0 0 0 0 0 0 0 0 0
   eco1_patch: chain lengths 647 to 659, spread 1.82%
   eco1_patch: 419 nets created, 628 nets to route
   eco_cones: PASS, 11804 endpoints agree on 65536 patterns

The legalization moved new cells at most 22.5 um from their targets and no release cell. The
incremental global route laid the 628 nets in 15,091 um with no overflow. The nearest sink of
the chosen leaf was 19 um from a new flip-flop on average, but 77 to 109 um for three bits of
``sum_q`` and two step-tag bits of scan control, whose neighbourhood has no ungated core leaf
with room. Those clock pins hang on long leaf wires, and whether that costs skew is for the
repair and the clock check to show.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - eco1-1, patched
   * - logic cells
     - 116,769
     - 117,108
   * - scan flip-flops
     - 10,364
     - 10,431
   * - chain lengths
     - 647 to 648 (0.15%)
     - 647 to 659 (1.82%)
   * - lockup latches
     - 18
     - 18
   * - setup at SS (func and mbist), hold at FF
     - +5.2 ps, +6.0 ps (release run)
     - not timed (no detailed route)

``signoff run signoff/carluke_cps_eco1.toml --early build/eco1/patch/carluke_cps.odb`` passed lock,
placement (117,108 cells on rows), sdc, constrained and exceptions::

   figures: timed_endpoints=77135 exceptions=4 excepted_endpoints=0
   SIGNOFF PARTIAL carluke_cps_eco1 (not signed off): 5 passed

Checks seen to fail
-------------------

- ``eco_cones.py --check`` of the release's final netlist against the ECO's netlist, which the
  patch has not touched: ``FAIL, 0 endpoints missing, 67 new, 15 changed``, exit 1.
- The pin comparison of ``make eco1-pins``: the pin list of the 1.0 abstract against that of a copy
  whose ``in_valid`` shape was moved down one pin place (1.152 um) gave two changed lines, ``in_valid``
  and ``in_ready`` at places 3 and 4 of the west edge, and ``diff`` exit 1.
- The marker parse of ``flow/eco1_route.tcl``: on trial eco1-2's routed patch, its 278 markers named
  426 nets with wires, which it cleared; a marker that names a net not in the database stops the
  stage (tried on a stand-in block in ``tclsh``).
- The clock-leaf check: a scratch copy of the patch stage with the gated-leaf filter taken out of
  the leaf choice, run on the plan of a development input (below), stopped with
  ``eco1_patch: u_eligible.batch_last_q$_SDFF_PP0_ is on clknet_1_0__leaf_u_shadow_select.boost_clk,
  a leaf behind a clock gate``.

Development runs
----------------

Before the RTL patch existed, the stages were tried on a development input: an RTL change of the
same shape written only for that purpose (a per-scan count of nonzero keys, its running sum, an
AXI copy and the read case at 0x008), which is not kept. Its plan had 49 new and 15 changed
endpoints, its patch added 387 cells, removed 122 and moved none, and its check passed. Its
detailed route (run eco1-dev) was killed by the kernel 4 minutes into the router's first
iteration, at 19.1 GB, while a release run's detailed route of 21 GB ran beside it; it had 794
violations at 30% of that iteration::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 794 violations.
       elapsed time = 00:03:09, memory = 19082.55 (MB).

The router reads the whole die although all but 721 of its 118,226 nets kept their wires, so the
route of an ECO this small needs about as much memory as the release's own route and should be
started only with 28 GB free.

Trial eco1-2: route with the release wires kept
-----------------------------------------------

``make eco1`` ran on the same release database and plan as eco1-1, at 4 threads
(``ROUTE_THREADS=4 NUM_CORES=4``, against the 14 and 8 of the committed settings), from a checkout of
``f83e13a``, whose RTL patch is that of later commits. The detailed router, with every release wire in place and only the 628 cleared nets to
route, stopped on DRT-1231 in its first attempt at 330 violations, cleared the four nets of
``u_registers.committed_weights[49]`` and ran again. The second attempt did not converge::

   [INFO DRT-0199]   Number of violations = 2982.
   [INFO DRT-0199]   Number of violations = 609.
   [INFO DRT-0199]   Number of violations = 319.
   [INFO DRT-0199]   Number of violations = 278.
   (278 in each of the next 60 iterations)
   eco1_route: 0 nets without wires after 2 attempts, 278 router violations, 4 release nets cleared for DRT-1231

Of the 278 markers, 145 are shorts, 79 end-of-line keep-outs, 18 metal spacings, 15 end-of-line
spacings, 12 cut spacings and 9 rechecks, and 212 lie on M2. 170 involve a new net or cell and 108
involve release objects only, wires that the router was not allowed to move. The new cells were
put into free sites beside dense logic, and their M1 pins need M2 access through wires that stay
fixed. The stage went on with those markers in place, as it is written to do.

The repair stage then timed every mode on the extraction of that route: setup +5.1 ps at SS and
hold -71.9 ps at FF, with 81 slew misses. It added 349 cells (220 and 12 hold buffers in two
rounds, 109 delay buffers ahead of 49 scan inputs, 8 slew buffers) and resized one. Its own report
after the repair read hold -64.6 ps and setup +283.1 ps on the global routes, which the extraction
of the routed repair does not bear out, so that report is suspect and has not been traced. The
repair's route cleared the 610 nets that the repair touched and routed them with the release wires
in place again, and this time closed::

   eco1_route: 0 nets without wires after 1 attempts, 0 router violations, 0 release nets cleared for DRT-1231

On its extraction the release stages followed unchanged: the Vt swaps found nothing to do (setup
+5.1 ps, hold +9.7 ps in every mode), the routing repair found 1,401 markers of the router's check
and none against a supply net, and the final reports read::

   timing: func slow setup WNS 5.1 ps TNS 0.0 ps
   timing: func fast hold WNS 6.1 ps TNS 0.0 ps
   timing: mbist slow setup WNS 5.1 ps TNS 0.0 ps
   timing: shift slow setup WNS 1748.6 ps TNS 0.0 ps
   timing: shift fast hold WNS 6.1 ps TNS 0.0 ps

The whole trial took 10,249 s (2 h 51 min), most of it in the two detailed routes, on a machine
shared with a release run. ``signoff run signoff/carluke_cps_eco1.toml --only frozen,equiv -j 4``
on its final database passed both checks::

   PASS  equiv        6 of 6 items passed, 199 s
   PASS  frozen       6 of 6 items passed, 214 s
           note: placement: frozen.except allows 80 changes

=============================== ============= ============
Figure of the frozen check      Goal          eco1-2
=============================== ============= ============
cells added                     at most 717   768
cells removed                   at most 80    80
cells resized                                 1
cells moved                     0             0
nets rerouted                   at most 1,224 1,418
=============================== ============= ============

The goals were derived from the patch alone, and the repair's 349 cells and the nets that they
touched put two of them over. They stand as written and are a miss of trial eco1-2, since no
target is loosened after a run. The equivalence check proved 10,434 registers, 140 outputs and
1,200 macro inputs of the final netlist equal to the ECO's synthesized netlist, with ``scan_en``
held at 0.

Testbench and model
-------------------

Every one of the bench's 12 runs checks ELIGIBLE. All of them fail on the release 1.0 RTL and pass
on the patched copy, in the lock, design and bench checks of ``signoff/carluke_cps_eco1.toml`` at
``771f39b``. The sign-off run of eco1-3 (below) gave the coverage and mutant figures of the patched
RTL, with the known equivalent survivor of release 1.0 as the one survivor.

Run eco1-3: ``make eco1`` on the database that ``make`` builds
--------------------------------------------------------------

Trial eco1-2 left three causes, which commit ``b37cb8b`` treats:

- New flip-flops stayed at the mean of their logic, up to 89 um from the nearest sink of the leaf
  that clocks them. The extended leaves, on thin metal, clocked them up to 107 ps after the
  flip-flops that feed them. Its extraction showed the worst hold path at FF into the scan input
  of ``u_eligible_count.sum_q[0]``: launch clock 254.7 ps, capture clock 361.7 ps, slack
  -71.9 ps. Such flip-flops now move to their leaf's nearest sink when it is more than 10 um away.
- The repair held the 10 ps hold margin on every endpoint. Its resizer found 193 endpoints under
  10 ps, of which 30 were below 0 ps, so most of its 232 hold buffers and 109 scan-input buffers
  went to release endpoints between 0 and 10 ps that the patch had not touched. The margin now
  holds only on the data and scan inputs that a patched net reaches; every other endpoint is
  repaired below 0 ps. Run on the trial's own routed patch as a test, that stage added 130 cells
  where the trial's added 349.
- The repair's report after the repair read the global routes with ``estimate_parasitics
  -global_routing`` and gave setup +283.1 ps and hold -64.6 ps where the extraction of the routed
  repair gave +5.1 ps and +9.7 ps. A fresh session on the same repaired database, with the same
  layer values and only the global-route estimate, read -33.6 ps of setup on ``core_clk``, and
  117,600 of its 117,665 signal nets (clock nets not counted) have guides. So the figure came from
  that session, most likely from the estimate read over the per-corner extraction, and not from
  nets without routes; it was not traced further. The report is removed, and the timing after the
  repair comes from the extraction of its route.

Run eco1-3 ran ``make eco1`` with the stage scripts of ``b37cb8b`` at the committed thread counts
(``ROUTE_THREADS=14``, ``NUM_CORES=8``), in the checkout ``/work/main``, on a copy of the build folder
of run rebuild-1. The floorplan script changed after ``16b7713`` (pin names, run pins-1), and its
database is equal by digest but not byte for byte, so ``make`` would have rebuilt every release
stage. The copy's floorplan database was therefore kept as rebuild-1's and its stamp set to the
new script's by hand. Run pins-2, below, built the floorplan of ``250f546`` through placement in
another folder, and its digests equal rebuild-1's for the floorplan, scan, grid and placement
databases, and run rebuild-3 (``runs/repeatability.rst``), a build of ``250f546`` from an empty
folder in a fresh clone, matched rebuild-1's digests for every stage to the final database. The
release database of this run is thus the one that ``make`` builds.

``make eco1`` took 3,759 s with synthesis of the ECO's copy and the plan:

======================================= ========= ===================================================
Stage                                   Time      Result
======================================= ========= ===================================================
plan (``eco_cones.py``) and patch        82 s     67 new and 15 changed endpoints, 352 gates, 119 reused nets; 419 cells added, 82 removed, 0 release cells moved; 62 flip-flops moved to their leaf, 50.3 um on average and 100.5 um at most; legalization moved new cells 12.3 um at most; chains 647 to 659 (1.82%); 622 nets to route, 17,430 um of global route, no overflow; patched netlist agrees with the ECO's netlist on 11,804 endpoints and 65,536 patterns
check and detailed route of the patch    828 s    violations 3,155, 524, 499, 24, 7, 7, 0 in seven iterations; one attempt, no net cleared; peak 21.5 GB
extraction                               79 s
repair                                   473 s    before: setup +4.6 ps at SS, hold -15.6 ps at FF in every mode, 67 slew misses; 9 slew buffers and 1 resize, then 2 resizes for setup (to +5.5 ps), then 7 BUFx2 ahead of 3 changed scan inputs; no endpoint needed the hold repair below 0 ps; 16 cells added and 2 resized by the stage's count (the frozen check counts 1 resized), 24 nets new or changed
detailed route of the repair             670 s    0 violations after one attempt, no net cleared
extraction and Vt swaps                  583 s    setup +5.6 ps, hold +7.1 ps in every mode; 0 swaps
routing repair                           116 s    912 markers of the router's check, none between a supply and a signal net
final database, extraction, reports      578 s
======================================= ========= ===================================================

.. list-table:: Timing of each mode before and after ECO 1
   :header-rows: 1

   * - Mode
     - Release 1.0 (run rebuild-1, final extraction)
     - ECO 1 (run eco1-3, final extraction)
   * - func, setup at SS
     - +5.0 ps
     - +5.6 ps
   * - func, hold at FF
     - +6.7 ps
     - +7.1 ps
   * - mbist, setup at SS
     - +5.0 ps
     - +5.6 ps
   * - mbist, hold at FF
     - +6.7 ps
     - +7.1 ps
   * - shift, setup at SS
     - +1,709.0 ps
     - +1,709.0 ps
   * - shift, hold at FF
     - +6.7 ps
     - +7.1 ps

The worst path of each mode is in ``runs/eco1_worst_paths.txt``; none of them passes through a
cell of the patch. Hold figures where an SRAM pin is involved rest on the typical-only SRAM view
and are estimates.

Hand-off, own checks and sign-off of run eco1-3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-eco1`` then ran on the ECO's final database, in the same checkout and build folder
(the target as it stood at ``b37cb8b``: hand-off, own checks, pin comparison, then the sign-off
command); it took 4,465 s, of which the sign-off command took 3,468 s at ``-j 8``.

- ``make eco1-handoff`` built the GDS, the three modes' SDC and the slow and fast timing models of
  release 1.1 into ``build/eco1/handoff``.
- ``make eco1-pins``: the pin lists of the 1.0 and 1.1 abstracts (``scripts/pin_list.tcl``) are
  equal, 324 pin shapes, and ``build/eco1/handoff/pins.diff`` is empty.
- ``make eco1-own-checks`` passed every check: 16 chains of 647 to 659 flip-flops (1.82%), 18
  lockup latches, 10,431 of 10,431 flip-flops in a chain; 1,184 SRAM inputs behind one collar mux
  each; SLVT 22.4% of 117,004 cells; die and core as frozen, cells at 43.1% of the core outside the
  macros; tree means 16.3 ps apart at SS and 1.8 ps at FF, port registers within 22.0 ps of their
  mean, clock-pin slew 54.0 ps at SS; the scan shift simulation through every chain, with the
  ECO's chain list, and the four-state reset simulation of the ECO's RTL copy passed.
- ``signoff run signoff/carluke_cps_eco1.toml --record -j 8``::

     SIGNOFF PASS carluke_cps_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  Setup +5.55 ps at SS and hold +7.107 ps in the sign-off command; routing 0 violations, opens
  and shorts over 118,196 signal nets; ``equiv`` proved 10,434 registers, 140 outputs and 1,200
  macro inputs equal to the ECO's netlist (``scan_en`` held at 0); static IR drop 1.76% on
  ``VDD`` and 1.52% on ``VSS`` and power 93.13 mW at TT, both estimates on the typical-only SRAM
  view; coverage 99.66% of lines and 99.29% of branches; mutants 29 of 30 and 20 of 20. The
  figures are in ``runs/signoff.csv`` under ``carluke_cps_eco1``.

=============================== ============= ============ ============
Figure of the frozen check      Goal          eco1-2       eco1-3
=============================== ============= ============ ============
cells added                     at most 717   768          435
cells removed                   at most 82    80           82
cells resized                                 1            1
cells moved                     0             0            0
nets rerouted                   at most 1,224 1,418        957
=============================== ============= ============ ============

The goal of 82 removed cells was 80 when trial eco1-2 ran on the database of ``9447e03``; the two
cells more are the repair buffers that rebuild-1's database carries on the old cones
(``doc/eco1.rst``, Figures). The layout picture of release 1.1 is ``runs/eco1_layout.png``.

After the run, commit ``36a5f40`` changed a comment in ``flow/eco1_repair.tcl`` (the explanation of the
dropped report), so a build of later commits runs that stage and those after it again, with the
same commands.

Run eco1-4: ``make eco1`` on rebuild-3's build folder
-----------------------------------------------------

After rebuild-3 (``runs/repeatability.rst``) had built release 1.0 from an empty folder in a fresh
clone, that clone was brought to ``6f8784a`` and ran ``make eco1`` in the same build folder: the
release stages were up to date by content, and the ECO stages ran from the ECO's synthesis on, at
the committed thread counts, in 3,446 s on an otherwise idle machine. The ECO stage scripts of
``6f8784a`` are those of eco1-3 but for the comment of ``36a5f40``. Every figure of its logs equals
eco1-3's (patch, route at 0 violations in one attempt, repair of 16 cells, final setup +5.6 ps and
hold +7.1 ps in every mode), and ``make digests`` of its ``patch``, ``route``, both ``eco``,
``eco_swap``, ``drc_repair`` and ``final`` databases and of its synthesized netlist equal eco1-3's.
The ECO therefore repeats, and its final database is the one that eco1-3 signed off. The hand-off,
own checks and sign-off command were not run on eco1-4.

Run pins-2: the floorplan of ``250f546`` through placement
-----------------------------------------------------------

``make place`` in an empty folder, from the synthesized netlist and the floorplan of ``250f546``
(whose floorplan script names the pins one by one), at 8 threads, then ``make digests`` of the
floorplan, scan, grid and placement databases: each digest equals rebuild-1's. The floorplan
``.odb`` differs from rebuild-1's byte for byte (its pins are created in another order), and the
scan stage's ``.odb`` made from rebuild-1's floorplan is equal to rebuild-1's byte for byte.

Run clean-1: ``make signoff`` of both releases from an empty folder
--------------------------------------------------------------------

One ``make signoff`` of ``693b81d`` in a fresh clone with an empty build folder built release 1.0,
ECO 1 on its final database, both hand-offs, both sets of own checks and the pin comparison, and
gave SIGNOFF PASS for ``carluke_cps`` and for ``carluke_cps_eco1``, in 16,736 s with exit status 0
(``runs/signoff.rst``, run clean-1, with each part's time). The ECO's stages took 3,372 s beside the
release's hand-off and own checks. Every ECO stage digest equals eco1-3's and eco1-4's, and so do
the figures read here: 435 cells added, 82 removed, 1 resized, 0 moved and 957 nets rerouted in the frozen
check, setup +5.55 ps and hold +7.107 ps in the sign-off command, chains of 647 to 659 (1.82%) and
an empty pin diff. The ECO stage scripts of ``693b81d`` are those of eco1-3 but for the comment of
``36a5f40``; ``693b81d`` gives the stitch stage's chain list a rule, which ``make eco1`` needs in an
empty folder.

Not run
-------

Trial eco1-2 ran on the release database of ``9447e03``, at 4 threads. The ECO was not run at
other thread counts than the committed ones, and no second ECO round was run.
