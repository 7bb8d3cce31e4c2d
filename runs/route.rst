Routing
=======

These runs take the repaired database of run cts-2 through ``flow/global_route.tcl`` and
``flow/route.tcl`` (``make route``), at 14 threads, with signals on M2 to M7 and clock nets on M4
to M7.

Global routing
--------------

With a flat layer adjustment of 0.25, the first pass of the global router left 18,640 overflowed
edges, nearly all vertical on M3 (16,525) and M5 (1,054). They lie in the centre of the band between
the bank rows, around x = 120 to 155 um and y = 92 to 138 um, where the kept lists, the final merge
and the sorter meet. The nets named in the congestion report are the lists' entries and first
halves and the merge network's compare ranks. After 18 of its 50 extra iterations the router had
cleared every overflow, by detours through and around that area.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow (after the first pass, a trial with 3 iterations)
   M2       979462    431796    44.09%        970
   M3       998708    443353    44.39%      16525
   M4       981351    395759    40.33%         68
   M5       881193    278083    31.56%       1054

The detours cost timing. With parasitics from the global routes, setup in func at SS fell from
-0.4 ps after the tree to -389.7 ps (TNS -159.0 ns), and hold at FF from -33.4 ps to -80.5 ps.
The worst paths are registers of ``u_odd_list`` whose outputs now run across the congested area.
An SDFHx1 output carries 36.5 fF at a slew of 479 ps, and one AO21x1 drives 49.8 fF at 559 ps:

.. code-block:: text

   u_odd_list.list_q[296]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   36.5 fF  478.6 ps  211.8 ps
   _123456_/Y (AO21x1_ASAP7_75t_SL)                          49.8 fF  558.8 ps  143.2 ps
   u_odd_list.mid_entries_q[485]$_DFF_P_/D                                      -389.7 ps slack

A repair after global routing (``repair_design`` inside an incremental global route) stopped with
``GRT-0183`` (heap underflow in the 3D maze router) on a net that the repair had added. That is a
known fault of this router version in incremental mode. The ECO stage therefore repairs setup by
sizing and Vt swaps alone, so that only local hold buffers need new routes.

Detailed routing
----------------

The stage normally refuses a detailed route at this timing. This first pass sets
``ROUTE_ANY_TIMING``, because its purpose is to reach a GDS and a full sign-off run in which every
class of violation shows.

Run route-1 routed with the router's default of 64 iterations and was stopped by hand in the
fourth, because it did not converge:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations at its end
   * - 0
     - 91,473
   * - 1
     - 46,727
   * - 2
     - 46,468

Run route-2 stops the router after iteration 3 (``ROUTE_END_ITERATION = 3`` in ``flow/route.mk``)
and writes the routed database with its violations, so that the rest of the flow can run. The third
iteration, the first with the router's wider search, took the count from 46,468 to 19,807, so the
router may well have converged given time. It took 43 minutes on 14 threads and 26 GB.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19991.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M7
   CutSpcTbl            0      0      0      0     88      0      7      0      2      0
   EOL                  0    256      0     94      0     30      0      4      0      0
   Metal Spacing      130    139      0   1250      0      7      0     13      0      0
   Recheck              2     84      0     81      0     18      0      1      0      0
   Short                0    304      5  15810      2     29      0      1      0      1
   eolKeepOut           0   1320      0    150      0    148      0     15      0      0

Nearly four in five violations are shorts on M3, the vertical layer that overflowed in global
routing. Wire length is 1,128,531 um with 1,562,460 vias. The fill stage first stopped with
``DPL-0050`` (no filler for the SLVT rows) and now lists the fillers of both flavours.

What the next pass needs, from these runs: placement that spreads the centre band (routability-driven
global placement, or soft blockages), so that global routing meets no overflow without detours,
then a detailed route that is left to converge. Timing closure and the ECO's repair wait for that.

Supply via stacks (second pass)
-------------------------------

The sign-off run of the first pass found 66,457 V6 spacing markers and 3,091 M7 width markers, all
in the via stacks that join the M1/M2 rails and the SRAM M4 pins to the M9 straps. pdngen filled the
1.6 um strap width with one row of cuts: 24 on V6 at a 66 nm pitch (34 nm apart; the rule is 45 nm)
and M7 pieces 1.55 um long across M7's routing direction (the rule allows 640 nm). The same pieces on
M3, M5 and M7 closed every vertical track under each strap.

``flow/pdn.tcl`` now gives both stack connections ``-cut_pitch 0.097 -max_columns 3``. The power grid
alone was built three ways (default arrays, five cuts, three cuts), streamed with the flow's layer map,
and two windows of it (x 100 to 130 um, y 60 to 80 um in the rows; x 2 to 30 um, y 2 to 20 um at the
south-west bank) were checked with klayout and the kit's rule deck as the sign-off run had written
it. With the default arrays they showed 5,395 V6.S.1-2-3 and 245 M7.W.2 markers, with five or three
cuts none. The remaining classes (the AUX.2 via-width classes and M8 width) appear with every variant
and did not appear among the first pass's sign-off findings; markers on the window edges come from
the clipping. Three cuts were chosen over five because they close fewest tracks (pieces of 212 to
248 nm). The drop through a stack of three cuts is about 0.05% of the supply at this block's current
(an estimate from the cut count, not a run); the sign-off ir check measures it.

With the narrow stacks, the global router's M3 resources rose from 1.34 to 1.72 million (run place-6
in ``runs/place.rst``).

Second pass: run route-3
------------------------

Run route-3 is the routing part of the clean ``make signoff`` run described in ``runs/signoff.rst``:
the placement of place-6, the tree of cts-3, resistance-aware global routing with the flat adjustment
of 0.25, and the detailed router stopped after iteration 6 (``ROUTE_END_ITERATION = 6``), on 14
threads.

Global routing cleared its overflow in one extra iteration, with 1,327,255 um of wire. Usage stayed
at 50% on M2 and 43% on M3 and reached only 3% on M7:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow (final)
   M2       979466    490445    50.07%      0
   M3      1277396    545721    42.72%      0
   M4      1000925    387478    38.71%      0
   M5      1095279    205663    18.78%      0
   M6       890485    266302    29.91%      0
   M7       858294     26618     3.10%      0
   route: func at global route, setup at SS WNS -18.6 ps TNS -320.0 ps, hold at FF WNS -16.1 ps

Against route-1 that is 371 ps less setup miss (-18.6 against -389.7 ps) and 64 ps less hold miss
at global route. The detailed router converged:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations at its end
     - Time
   * - 0
     - 52,449
     - 9 min 11 s
   * - 1
     - 13,143
     - 9 min 21 s
   * - 2
     - 11,102
     - 8 min 12 s
   * - 3
     - 669
     - 3 min 20 s
   * - 4
     - 71
     - 47 s
   * - 5
     - 16
     - 12 s
   * - 6
     - 15
     - 10 s

It took 31 minutes in all (peak 23.2 GB) and stopped at the bound of six iterations with 15
violations: 11 shorts (9 on M3, most of them signal wires against the VDD or VSS stacks, 2 on M2),
3 end-of-line keep-outs and one spacing on M2. Wire length is 1,131,610 um. The router would most
likely have cleared them in a few more iterations of seconds each; the bound was set before this
run, when an iteration took ten minutes. The rest of the flow (fill, extraction, the ECO stage in
measuring mode, final database, GDS and views) took 15 minutes. The ECO stage measured, on the
extracted route:

.. code-block:: text

   eco: func setup at SS -122.0 ps, hold at FF -25.4 ps
   eco: mbist setup at SS -122.0 ps, hold at FF -25.4 ps
   eco: shift setup at SS 1687.5 ps, hold at FF -4.9 ps
   eco: func, mbist, shift miss timing, left unrepaired because ECO_REPAIR is 0

Setup lost about 100 ps between global route and extraction, on the same paths from ``u_odd_list``
to ``u_final_merge``. The layout picture of this run is ``runs/final_layout.png``.

Trial runs route-4, eco-1 and eco-2
-----------------------------------

These ran on a copy of the clean run's build, from a local branch of commit ``c4a4cf9`` that
changed only ``flow/route.mk`` (``ROUTE_END_ITERATION = 0``, ``ECO_REPAIR = 1``) and, for eco-2,
``flow/eco.tcl`` as below. The branch was not landed; its changes are on main. The stages up to
global routing kept their content stamps. They shared the machine with the
sign-off run of route-3, at the pinned 14 threads.

Run route-4 repeated route-3 exactly up to iteration 6 (15 violations), then had 15 after
iteration 7 and none after iteration 8, in 41 minutes. Its extracted timing equals route-3's
(setup -122.0 ps, hold -25.4 ps; shift hold -4.9 ps).

Run eco-1 then repaired every mode in ``flow/eco.tcl``: in func, sizing and Vt swaps resized 1,257
cells (1,011 of them Vt swaps), the SI pass put 88 buffers ahead of 72 SI pins and ``repair_timing
-hold`` added 147 buffers; in mbist 41 cells were resized; shift needed nothing. After legalizing
(1,393 cells, at most 7.1 um), the incremental global route of the 452 new or changed nets stopped
with ``GRT-0116`` (congestion left), 29 minutes in. ``flow/eco.tcl`` now ends the incremental route
with ``-allow_congestion`` (commit ``2df7802``).

Run eco-2 repeated eco-1 with that change. The incremental global route passed, and the detailed
router went from 15,835 violations after iteration 0 to 1,188 after iteration 1, then stopped in
iteration 2 with ``DRT-1231`` (``u_even_list.mid_entries_q[327]/SI`` has no access point), the
fault that ``signoff help closing`` describes for ECO routes. Its remedy, destroying those nets'
wires and routing again, is not yet in the stage. No ECO result exists, so ``ECO_REPAIR`` stays 0
on main and the repaired setup and hold figures are unknown. ``ROUTE_END_ITERATION`` is 0 on main
from the commit that records these runs.

Trial runs eco-3 and eco-4
--------------------------

These ran on the build of route-4 (the clean route of the sign-off run's placement) with the
scripts of the merge commit ``7b0bb33``, at 8 threads and then 6, while the closure run used the
rest of the machine. The ECO now runs in two sessions: ``flow/eco.tcl`` measures, repairs,
legalizes and ends the incremental global route, and writes ``eco/carluke_cps_repaired.odb``;
``flow/eco_route.tcl`` routes it. Setup is repaired on every failing endpoint
(``-repair_tns 100``) with a margin of 5 ps (``ECO_SETUP_MARGIN``).

Run eco-3 repaired as follows (27 minutes)::

   eco: func setup at SS -122.0 ps, hold at FF -25.4 ps
   eco: mbist setup at SS -122.0 ps, hold at FF -25.4 ps
   eco: shift setup at SS 1687.5 ps, hold at FF -4.9 ps
   [INFO RSZ-0051] Resized 761 instances: 351 up, 0 up match, 0 down, 410 VT
   eco: func, 95 buffers ahead of 79 SI pins
   [INFO RSZ-0032] Inserted 146 hold buffers.
   eco: 464 nets new or changed

Sizing and Vt swaps alone took setup in func from -122.0 ps to +5.0 ps on the route-4 SPEF, and a
first try with no margin had reached -0.4 ps with 684 cells. mbist needed one more resize and shift
nothing. The incremental global route passed with ``-allow_congestion``.

Its routing session left 1,986 signal nets without wires (the changed nets and every net of a
resized or moved cell). The first attempt stopped in iteration 2 with ``DRT-1231`` on
``u_even_list.mid_entries_q[327]/SI``, the pin of eco-2, whose cell and neighbours are placed as in
route-4. With the wires of that cell's three signal nets cleared, the second attempt passed it but
did not converge:

======================= ======= ======= ======= ======= ======= ===========
Iteration               0       1       2       3       4       5 to 63
======================= ======= ======= ======= ======= ======= ===========
violations, attempt 2   11,442  1,396   1,138   620     604     603 to 602
======================= ======= ======= ======= ======= ======= ===========

The 602 violations left after 64 iterations (39 minutes) were 282 shorts (89 of them to VDD or
VSS), 187 end-of-line keep-outs, 60 metal spacings and 33 end-of-line spacings, scattered over the
core on M2 and M3, each between a new wire and an untouched one. The router does not rip up the
untouched wires around them. ``flow/eco_route.tcl`` therefore clears every signal and clock wire
and routes the whole design again on its guides, which every net keeps (117,831 nets with guides,
none without), as ``signoff help closing`` describes for ECO routes. The ``DRT-1231`` retry stays in
the stage for a pin that fails on such a route. Run eco-4 is that route.
