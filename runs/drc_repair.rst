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
involve a supply net. The other 1,398 lie between signal nets, and sign-off's routing check reported
none of them.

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
