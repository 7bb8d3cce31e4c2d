Routing repair: a signal wire end against a VSS via stack
==========================================================

The release run of ``a0131a0`` ended in SIGNOFF FAIL on one spot. The DRC deck marked M4.S.1 (M4
vertical spacing under 24 nm) twice at (160.23, 60.46) um, and sign-off's routing check marked an
M4 spacing and an end-of-line keep-out violation at the same place::

   rule/M4.S.1  2 of 'Min. vertical spacing between M4 : 24nm' at (160.23, 60.46) in carluke_cps,
                (160.23, 60.47) in carluke_cps; stock blocks have none
   rules/Metal_Spacing/M4  VSS and u_final_merge.first_half[526] at 160.230 60.462 um

Cause
-----

A wire of ``u_final_merge.first_half[526]`` on M4 ends 12 nm below the M4 landing of a ``VSS`` via
stack (``VIA45_1_3_97_97`` at 160.110, 60.480 um). The detailed router of the ECO's route closed with
0 violations, so it did not see the spacing while it routed. Its stand-alone check
(``drt::check_drc``) on the finished database does see it. Run on a 20 by 20 um box around the spot,
it marks the spot on the ECO's routed database, on the database after the Vt swaps and on the
final one, and not on the route stage's database, so the wire was laid by the ECO's route:

====================================== ============================================
Database of the release run            Markers between ``VSS`` and the signal net
====================================== ============================================
``route/carluke_cps.odb``              none
``eco/carluke_cps.odb``                Metal Spacing and Lef58EolKeepOut on M4
``eco_swap/carluke_cps.odb``           the same two
``final/carluke_cps.odb``              the same two
====================================== ============================================

Over the whole die the same check lists 1,400 markers on the swapped database, and only these two
involve a supply net. The other 1,398 involve signal nets only, and sign-off's routing check reported
none of them. Markers of signal nets, below, classifies them and checks them with the DRC deck.

Fix
---

A new stage, ``flow/drc_repair.tcl``, runs between the Vt swaps and the final database. It runs the
router's check over the whole die, takes every marker between a supply net and a signal net, puts a
routing blockage on the marker's layer 0.1 um around it, clears the wires of those signal nets and
routes them again in detail on their kept guides. It then removes the blockages and checks the whole
die again. It stops if a marker between a supply net and a signal net is left or a signal net has
no wires.

Trial drc-1
-----------

The stage ran on a copy of the release run's swapped database, on 4 threads (the flow's runs use
14). Its check found the two markers, and the router needed two iterations::

   drc_repair: 1400 markers of the router's check, 2 between a supply and a signal net
   drc_repair: wires of 1 nets cleared: u_final_merge.first_half\[526\]
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   drc_repair: after the reroute, 1398 markers of the router's check, 0 between a supply and a signal net

=============================================== ================= =================
Figure                                          Before (eco-7)    After (drc-1)
=============================================== ================= =================
router's check, markers on the whole die        1,400             1,398
markers between a supply and a signal net       2                 0
signal nets whose wire changed                                    1 (by the count of wire entries)
setup at SS in func, final extraction           +5.2 ps           +5.2 ps
hold at FF in func, final extraction            +6.0 ps           +6.0 ps
=============================================== ================= =================

The timing reports of every mode at SS and FF on the final extraction of drc-1 are the same as
those of the release run, line for line (setup +5.2 ps in func and mbist, hold +6.0 ps in func and
shift and +6.2 ps in mbist). The stage took 36 minutes on 4 threads, most of it in two passes of
the detailed router over the whole die (9.6 and 9.2 minutes) and in the two checks (about 3 minutes
each). Sign-off's drc and routing checks were not run on drc-1. They run in the next release run,
which includes the stage.

Markers of signal nets
----------------------

The router's check (``drt::check_drc``, called as ``flow/drc_repair.tcl`` calls it, on 4 threads)
was run over the whole die of ``final/carluke_cps.odb`` of the release run of ``9447e03``. It took
2.7 minutes and listed the same 1,398 markers as the second check of ``drc_repair``, marker for
marker. ``scripts/classify_markers.py`` sorts them by the objects that the marker's box touches on
its layer, read from the database: routed wires, via landings and router patches of the nets that
the marker names, cell pins and obstructions, fill and tap cells, macros and the supply grid. You
run it in OpenROAD's Python on a database and a marker report, and it writes one line per marker::

   openroad -python scripts/classify_markers.py final/carluke_cps.odb markers.rpt markers.tsv

============================================== ======= ==========================================
Objects at the marker                          Markers Rules
============================================== ======= ==========================================
one signal net, its wire and via landings        1,073 Lef58EolKeepOut 758, Metal Spacing 164,
                                                       Lef58SpacingEndOfLine 150, Corner Spacing 1
one signal net, with router patches                 98 Lef58EolKeepOut 42, Min Width 39,
                                                       Metal Spacing 10, Lef58SpacingEndOfLine 6,
                                                       Corner Spacing 1
one signal net, a cell pin and its via landing       2 Metal Spacing 2 (M1)
two signal nets, wires and via landings            127 Corner Spacing 95, Lef58EolKeepOut 32
two signal nets, with router patches                98 Corner Spacing 54, Lef58EolKeepOut 44
a supply net, fill or tap cell, macro, cell          0
obstruction, or two shapes of one cell
============================================== ======= ==========================================

By layer there are 2 markers on M1, 115 on M2, 492 on M3, 298 on M4, 329 on M5 and 162 on M6, and
none on M7 or on a cut layer.

Every one of the 1,398 markers depends on how the check divides the die. The check works in tiles of
7 gcells (3.99 um with the database's 0.57 um gcells) and reads the shapes up to 2 um beyond each
tile. Each marker lies within 45 nm of a line 2 um beyond a tile border, and 1,167 of the 1,173
one-net markers lie wholly on the net's own metal (25 points of each box tested), mostly a seam
between two via landings, or a landing and a patch, that the net's wire or patch covers. With the
gcells set to 0.60 um (tiles of 4.2 um, guides removed, in memory only) the same check lists 913
markers, again each within 40 nm of its own tiles' lines. Only 71 markers appear in both runs, all
where the lines of the two tilings coincide (y = 77.80 um and x or y = 161.60 um). A marker that
moves with the tiling comes from the check, not from the layout. The description of sign-off's
routing check says the same of a bare ``drt::check_drc``, which reports false markers at its tiles'
edges, and that check leaves them out. For contrast, the classifier puts the M4 spot of the
``a0131a0`` run (the swapped database) in a class of its own, one supply and one signal net, 1.36 um
from the nearest tile line.

Deck on windows round the markers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Twenty places were taken, the markers of each class spread over the die and over its rules, and a
window of 5 by 5 um round each was clipped from ``final/carluke_cps.gds`` of the release run in
KLayout's Python. Each clip is flattened, and the top-level pin shapes (datatype 2) are added to
their metal layer. The platform's deck (``platforms/asap7/drc/asap7.lydrc``, which the flow's
``make drc`` runs) ran on each clip with its thread count set to 4. A marker of the deck within
0.3 um of the router's marker counts as at the marker. As a control, the same procedure on the GDS
of the ``a0131a0`` release run found the two M4.S.1 markers at (160.23, 60.46) um, and found none
there in the release GDS.

====== ============================ ======================== ================ =========================
Window Objects                      Router's marker          Place (um)       Deck at the marker
====== ============================ ======================== ================ =========================
w00    one net, wire and landings   Lef58EolKeepOut M4       (22.97, 37.87)   LIG.S.4-5, M1.S.2
w01    one net, wire and landings   Metal Spacing M2         (249.62, 125.67) none
w02    one net, wire and landings   Lef58SpacingEndOfLine M5 (105.71, 181.81) M1.S.2, M8.W.2
w03    one net, wire and landings   Corner Spacing M5        (229.43, 91.57)  none
w04    one net, wire and landings   Lef58EolKeepOut M4       (130.04, 37.90)  M4.S.5, M8.W.2
w05    one net, with patches        Lef58EolKeepOut M6       (47.22, 89.78)   none
w06    one net, with patches        Min Width M5             (239.34, 133.68) M5.S.5, M8.W.2
w07    one net, with patches        Metal Spacing M3         (137.67, 132.36) M1.S.2, M5.S.5
w08    one net, with patches        Lef58SpacingEndOfLine M5 (201.52, 60.08)  none
w09    one net, with patches        Corner Spacing M6        (47.22, 89.78)   none
w10    one net, cell pin            Metal Spacing M1         (65.84, 59.84)   none
w11    two nets, wires and landings Corner Spacing M3        (17.95, 80.13)   none
w12    two nets, wires and landings Lef58EolKeepOut M6       (239.56, 89.78)  M1.S.2, M5.S.5
w13    two nets, wires and landings Corner Spacing M4        (124.18, 137.65) M4.S.5, M5.S.5
w14    two nets, wires and landings Corner Spacing M3        (89.78, 17.61)   none
w15    two nets, wires and landings Corner Spacing M4        (29.85, 165.59)  M4.S.5
w16    two nets, with patches       Corner Spacing M5        (105.73, 7.11)   LIG.S.4-5, M1.S.2, M8.W.2
w17    two nets, with patches       Lef58EolKeepOut M5       (230.20, 145.63) M5.S.5
w18    two nets, with patches       Corner Spacing M4        (38.28, 133.67)  M4.S.5, M8.W.2
w19    two nets, with patches       Corner Spacing M3        (137.65, 110.10) none
w20    two nets, with patches       Corner Spacing M3        (209.48, 57.30)  M4.S.5
====== ============================ ======================== ================ =========================

The deck marked no judged rule at any window. Judged rules are those outside the classes that stock
blocks break too, which the description of sign-off's drc check lists and does not judge. The last
column gives the stock classes that the deck marked at the router's marker, leaving out the V2 to V7
rules of the supply via arrays (``V*.M*.AUX.2``), which are at most markers. Away from the window's
border (0.25 um), no clip has a marker of a judged rule. ACTIVE.LUP.1 (a tap within 30 um) marks
most clips as a whole, because a 5 um clip holds no tap, and is not judged here. Windows w05 and
w09 are the same place, which carries a marker of each rule.

Why the markers are not violations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One net, wire and via landings (1,073). The shapes belong to one net and merge into one shape in
the GDS. At (17.97, 87.31) um, for example, ``_083028_`` has a VIA23 landing on M3 from y = 87.277
to 87.305 um, a VIA34 landing from 87.307 to 87.341 um and its wire from 87.282 to 87.333 um, all
18 nm wide on one track. The Metal Spacing marker is the 2 nm seam between the landings, which the
wire covers, so the GDS holds one bar of 18 by 64 nm. The technology LEF's M3 rules that the check
applied (``SPACING 0.018``, ``LEF58_EOLKEEPOUT 0.025``) are rules between separate shapes. The deck
measures its M3.S rules between merged shapes and finds nothing at the five windows.

One net, with router patches (98). The same holds with the router's patches. At (113.70, 94.48) um
the Min Width marker on M4 of ``_038621_`` is exactly the second of two patches that extend its
VIA34 landing to x = 113.714 um. Merged, the M4 shape is 24 nm tall, the LEF's ``WIDTH 0.024`` and
the deck's M4.W.1 (24 nm).

One net, a cell pin and its via landing (2). The two M1 markers at (65.84, 59.84) um lie between a
VIA12 landing of ``_082167_`` and the cell pin of the same net that it lands on. The deck finds
nothing at w10.

Two nets, wires and via landings (127). The shapes sit on adjacent tracks at the LEF's minimum
spacing. At w11 the VIA23 landing of ``_083320_`` (x = 17.928 to 17.946 um, y = 80.095 to 80.123 um)
continues upward in its wire to y = 80.514 um, so its corner at (17.946, 80.123) um is not a convex
corner of the merged shape. The landing of ``_083337_`` is 18 nm from that straight edge, the M3
``SPACING 0.018``. The LEF's ``CORNERSPACING CONVEXCORNER ... SPACING 0.02`` applies only to convex
corners, and the deck's corner rule M3.S.6 (20 nm) finds nothing at w11 or w14.

Two nets, with router patches (98). At w18 a patch of ``_037744_`` (x = 38.260 to 38.293 um,
y = 133.632 to 133.656 um) and the VIA34 landing of ``_037756_`` (x = 38.221 to 38.261 um,
y = 133.680 to 133.704 um) are 24 nm apart on adjacent M4 tracks, the LEF's ``SPACING 0.024`` and
the deck's M4.S.1 (24 nm), and overlap by 1 nm along the tracks. The deck marks M4.S.5 there (two M4
on adjacent tracks must run side by side for at least 44 nm), and M5.S.5 at w17 for the same
arrangement on M5. Note that M4.S.5 to M7.S.5 are among the rules that the technology LEF does not
give the router and that stock blocks break too. Sign-off's drc check counted 8,093 M4.S.5 and
5,063 M5.S.5 markers in its 99 windows of the release run and does not judge them. They are not
what the router's marker reports, which is a corner or end-of-line spacing that the merged shapes
meet. No class therefore holds a violation of a judged rule, and no repair is proposed. A repair of
the M4.S.5 and M5.S.5 class would belong to detailed routing with a technology LEF that states the
rule, which the platform's does not.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The deck ran on 20 places of the 1,398 markers, so the other markers rest on the classification and
on their dependence on the tiling. The clips are 5 um wide, so the latch-up rule and any rule
reaching further than the clip's border were not judged, nor were the stock classes. No marker
touches a pin or obstruction of an SRAM, whose cells are empty in the GDS, so no window holds one.
The check with 0.60 um gcells ran on a copy in memory, and its database was not written. The
mechanism that puts the markers on the tile lines was seen in the markers' places, not traced in the
router's source. The sign-off command was not run for this record. The classifier was seen to fail
on a report whose ``srcs`` line had lost its tab (line 5), on a ``bbox`` line without ``on Layer``
(line 3), on an empty report and on a marker that names a net the database does not hold.
