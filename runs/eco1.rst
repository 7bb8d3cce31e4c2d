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

Not run
-------

Trial eco1-2 ran on the release database of ``9447e03``, not on the database of run rebuild-1,
which ``make`` now builds, and at 4 threads. Its GDS, views, hand-off, own checks, scan shift
simulation and every sign-off check but ``frozen`` and ``equiv`` were not run, and no
``make signoff`` has taken release 1.1 through.
