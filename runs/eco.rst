Timing ECO: setup lost in rerouting
===================================

The closure run of ``06648ba`` (run eco-5) repaired setup on the route-5 extraction from -89.3 ps
to +5.1 ps by sizing and Vt swaps, but the final extraction read -43.6 ps, and 11 pins went over
the 320 ps slew limit that route-5 had met. This record finds where the 49 ps went and gives the
fix that the ECO stage now carries.

Where the setup went
--------------------

The repaired database of eco-5 (``eco/carluke_cps_repaired.odb``), timed again with the route-5
SPEF in a fresh session, gave +5.4 ps and +5.1 ps on the two worst endpoints of the final report,
so the repair's own figure holds and the loss lies in the new routes. On the final extraction the
worst path crosses one net with 120 ps of wire delay::

   Startpoint: u_sorter.stages[3].passes[1].cut.side_q[3]$_DFF_P_
   Endpoint: u_odd_list.mid_entries_q[309]$_DFF_P_
      Cap   Slew  Delay   Time   Description
     50.8   45.0   24.8  568.4 v _117891_/Y (BUFx6f_ASAP7_75t_SL)
           358.8  119.6  688.0 v _117892_/A (BUFx6f_ASAP7_75t_SL)
   ...
                         -42.7   slack (VIOLATED)

The net is one branch of the fan-out tree that carries a sorter select across the core (10 loads,
135 um of half-perimeter). The ECO resized ``_117892_``, so the net lost its wires and was routed
again from the guides of the ECO's incremental global route. The route stage routes globally with
``-resistance_aware``, which keeps such nets on M6 and M7, but the ECO's incremental route did not
pass the option, and the changed nets went down to M2 and M3. Guide length by layer, in um:

============ =========================== ========================= ===========================
Net driver   route-5                     eco-5                     eco-6 (option passed)
============ =========================== ========================= ===========================
``_117891_`` M2 11, M3 11, M6 124, M7 57 M2 98, M3 47, M6 36, M7 0 M2 11, M3 11, M6 133, M7 58
``_117892_`` M2 14, M3 15, M6 50, M7 50  M2 47, M3 53, M6 45, M7 0 M2 11, M3 11, M6 82, M7 57
``_118135_`` M2 11, M3 11, M6 129, M7 95 M2 56, M3 76, M6 69, M7 0 M2 11, M3 11, M6 123, M7 94
============ =========================== ========================= ===========================

The same fault explains the slew misses. The route-5 extraction has no pin over the slew limit in
func at SS (``report_check_types -max_slew``), and the 11 pins of the final report, worst
``_123063_/B`` and ``_117919_/A`` at 379.7 ps and ``_117892_/A`` at 371.6 ps, sit on such rerouted
select nets. Trial eco-4, which cleared every wire and routed again on the kept guides, still read
-30.5 ps once extracted against the +5.0 ps of its repair, because its changed nets also had their
guides from the incremental route.

The global-route stage has the same omission. After its per-mode ``repair_design``, the
legalization moved enough cells that route-5 rerouted 36,614 nets incrementally without the
option. Trial grt-1 ran that stage on the cts-4 database with the option passed. Setup at global
route went from -47.3 ps to -49.6 ps and its total from -4.15 ns to -3.29 ns, and the wire length
from 1,360,350 um to 1,350,574 um. That is no clear gain, and the route of route-5 is known to
converge, so the global-route stage is left as it was.

Fix
---

``flow/eco.tcl`` passes ``-resistance_aware`` to its incremental global route whenever
``GRT_RESISTANCE_AWARE`` is set, as the route stage's first global route does. In trial eco-6 the
three nets above kept their M6 and M7 guides (last column of the table).

What the ECO cannot reach by sizing before its route, and what rerouting still costs, is left to a
new stage, ``flow/eco_swap.tcl``. It times the extraction of the routed ECO and repairs setup by Vt
swaps alone. The platform's L, R and SL cells differ only in their implant layers, so a swap moves
no pin and no wire, and the extraction stays exact. The stage stops if the repair did anything but
swap, and takes every swap back if hold at FF became worse in any mode. ``repair_timing`` crashed
with signal 11 in the global router's callback (``GlobalRouter::addDirtyNet``) on the first swap
until an incremental global route was opened, so the stage opens one on the kept guides and never
ends it. ``repair_timing`` never swaps a flip-flop, so the stage swaps the capturing flip-flop of
each endpoint still under the margin to its SL flavour, whose setup time is shorter, and then runs
the Vt repair again, for at most three rounds.

Trials
------

All trials ran on copies of the closure run's databases with the scripts of this change, at 6 to 8
threads beside other runs.

======= ============================================================ ============= ============
Run     What                                                         Setup func    Hold at FF
======= ============================================================ ============= ============
grt-1   global-route stage on cts-4, incremental route with the      -49.6 ps at   -7.5 ps
        option (not taken, see above)                                global route
swap-1  ``flow/eco_swap.tcl`` (Vt repair only) on eco-5's routed     -43.6 to      +8.0 ps
        database and its final extraction, 1,108 cells L to SL       -37.6 ps
eco-6   ``flow/eco.tcl`` with the option on route-5, repair as in    +5.1 ps       +10.0 ps
        eco-5 (374 cells resized, 81 SI buffers, 160 hold buffers)   (route SPEF)
eco-6   ``flow/eco_route.tcl``, every wire cleared, 0 violations     -15.6 ps      +6.9 ps
        after 1 attempt (51 minutes at 8 threads), extracted
eco-6   ``flow/eco_swap.tcl``: 32 cells L to SL, then the capturing  +2.6 ps       +6.9 ps
        flip-flops of the last two endpoints L to SL
======= ============================================================ ============= ============

So the option took the setup lost in rerouting from 49 ps (eco-5) to 21 ps, and the swaps took the
rest.

Swaps without wires
-------------------

The clean-checkout run of ``e7f17c1`` repaired its route (-91.3 ps on its own extraction, a route
close to route-5's) to +5.1 ps, routed it with 0 violations, and read -10.3 ps on the new
extraction. ``flow/eco_swap.tcl`` then made 33 swaps and read +5.2 ps and hold +6.0 ps. The final
reports of that run, however, read hold -13.7 ps at FF in every mode::

   timing: func fast hold WNS -13.7 ps TNS -53.6 ps
   timing: func slow setup WNS 5.5 ps TNS 0.0 ps

The worst hold path launches from ``u_even_list.list_q[211]``, one of the swapped cells, whose
``QN`` delay fell from 39.8 ps on the ECO's extraction to 23.4 ps on the final one. Its net had no
wires left: the swap stage's database held 118 signal nets without wires, exactly the nets of the
33 swapped cells, and the ECO route's database none. ``repair_timing``, run with an incremental
global route open (without it, the first swap crashed in the global router's callback), had left
those nets unrouted, and the session wrote them so. The run was stopped before the sign-off command.

The stage now runs in two sessions. ``flow/eco_swap.tcl`` chooses the swaps as before and writes
them to ``eco_swap/swaps.txt``. ``flow/eco_swap_apply.tcl`` reads the routed database again, makes
each swap with ``swapMaster`` under an open incremental route, and stops if any signal or clock net
has no wires. On the same database it made the 33 swaps with every net routed. Its check was seen
to fail on the database with the lost wires (``118 nets lost their wires, for example _001852_``).
The setup of eco-6 after its route, -15.6 ps, is on the same extraction as the closure run's
-43.6 ps. eco-6 was not run through the final stage or the sign-off command. The clean-checkout run
with these scripts is recorded in ``runs/signoff.csv``.
