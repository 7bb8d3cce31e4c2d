Parasitic estimates against extraction
======================================

The flow decides on timing at placement and at global route from estimated wires, and the
sign-off uses the OpenRCX extraction of the routed design. On the database of run route-3 (the
sign-off run of c4a4cf9), setup at SS in mode func was -18.6 ps at global route
(``estimate_parasitics -global_routing`` after the platform's ``setRC.tcl``) and -122.0 ps from
its SPEF, the sign-off figure. This record compares the two and gives the layer RC that the flow
now uses.

How the figures were made
-------------------------

``scripts/compare_estimates.tcl`` loads ``route/carluke_cps_global.odb`` of run route-3 with the
SS libraries and ``constraints/func.sdc``, reads ``route/carluke_cps.spef`` into it, and takes
the 20 worst setup endpoints. It times the same paths again with the global-route estimate of
the platform's values and then with ``flow/rc.tcl``, and it reads R and C of every net from the
three SPEF files. The extracted SPEF on the global-route netlist gives -122.0 ps, exactly the
sign-off figure, so the netlist is the same and only the wires differ. You run it with
``ESTIMATE_BUILD`` set to the build folder, ``ESTIMATE_OUT`` to a scratch folder, and
``ESTIMATE_RC=flow/rc.tcl``. ``scripts/fit_layer_rc.tcl`` makes the fit below from the same
two files.

Cause
-----

Over the whole design the platform's values are close. The extraction has 214.6 pF of wire
capacitance (86.0 pF to ground and 128.6 pF coupling) against 202.5 pF estimated, and 52.6 Mohm
of summed wire resistance against 59.8 Mohm. The error lies in the nets that fail. The 20 worst
paths all run from ``u_odd_list.list_q[247]`` to ``u_final_merge.mid_entries_q``, and their
long nets run 45 um to 56 um on M6 in the channel towards the merge. The detailed router kept
them on the layer and length of their guides (``_001896_`` has 55.9 um of M6 guide and about
55 um of routed M6), but it jogged them between neighbours on full tracks, and three quarters
of their capacitance is coupling. ``_001896_`` has 15.1 fF extracted against 10.5 fF estimated,
and four more long nets of these paths have 28% to 29% more than estimated.

On the 2,719 signal nets of all 942 failing endpoints, the extraction has 15% more capacitance
than the estimate (22% on nets of 10 um or more whose longest run is on M6, and 22% on nets over 80 um) and 8% more
resistance. Nets under 10 um have 23% less, which hides the error in the design totals. The
higher loads slow the weak drivers on the path, which gives most of the 107 ps:

============ ========== ======= ========== ============
Mean of 20   Launch     Cells   Wires      Capture
============ ========== ======= ========== ============
Extracted    618.4 ps   985.8   49.3       410.1
Platform     597.5 ps   924.3   31.4       413.7
flow/rc.tcl  635.1 ps   982.1   44.9       440.0
============ ========== ======= ========== ============

Launch is the clock arrival at the start flop's output, Cells and Wires are the data path, and
Capture is the clock arrival at the end flop. Via resistance is not the cause: the fit gives
19.7 ohm per via against 8.2 to 17.2 ohm in the platform, on about 16 vias of a 56 um net.

Fix
---

``flow/rc.tcl`` is sourced right after ``SET_RC_TCL`` in every stage that estimates or reads
wires (place, cts, cts_repair, congestion, global_route, route, eco and report_timing). It sets
M2 to M7 to a least-squares fit of the extracted C and R of the 2,719 nets against their
global-route length per layer. The placement value ``set_wire_rc -signal`` is the fit averaged
by length over those nets.

===== ============= ============= ============= =============
Layer Platform C    Fitted C      Platform R    Fitted R
      (fF/um)       (fF/um)       (kohm/um)     (kohm/um)
===== ============= ============= ============= =============
M2    0.1845        0.2101        0.0462        0.0451
M3    0.1540        0.1721        0.0363        0.0399
M4    0.1894        0.2179        0.0203        0.0203
M5    0.1716        0.1821        0.0193        0.0178
M6    0.1761        0.2206        0.0119        0.0151
M7    0.1470        0.1528        0.0125        0.0125
===== ============= ============= ============= =============

M7 keeps its resistance, because the nets have only 1,043 um on it. Vias and M1 are unchanged.

Results
-------

With ``flow/rc.tcl``, the global-route estimate gives setup WNS -102.0 ps and TNS -37.3 ns
against -122.0 ps and -33.5 ns extracted (-18.6 ps and -0.3 ns with the platform's values).

============================================== ========= ========= =========
Endpoint                                       Extracted Old GR    New GR
============================================== ========= ========= =========
``u_final_merge.mid_entries_q[322]$_DFF_P_/D`` -122.0    -15.0     -99.1
``u_final_merge.mid_entries_q[315]$_DFF_P_/D`` -121.9    -14.9     -97.2
``u_final_merge.mid_entries_q[314]$_DFF_P_/D`` -121.5    -13.4     -98.1
``u_final_merge.mid_entries_q[325]$_DFF_P_/D`` -121.0    -15.7     -97.9
``u_final_merge.mid_entries_q[321]$_DFF_P_/D`` -120.2    -18.6     -102.0
``u_final_merge.mid_entries_q[317]$_DFF_P_/D`` -119.9    -10.5     -94.2
``u_final_merge.mid_entries_q[334]$_DFF_P_/D`` -119.6    -11.5     -92.3
``u_final_merge.mid_entries_q[312]$_DFF_P_/D`` -118.1    -13.0     -94.9
``u_final_merge.mid_entries_q[324]$_DFF_P_/D`` -117.3    -12.4     -95.1
``u_final_merge.mid_entries_q[326]$_DFF_P_/D`` -115.6    -10.8     -93.7
``u_final_merge.mid_entries_q[330]$_DFF_P_/D`` -114.0    -13.5     -97.0
``u_final_merge.mid_entries_q[318]$_DFF_P_/D`` -113.8    -10.2     -93.8
``u_final_merge.mid_entries_q[316]$_DFF_P_/D`` -113.4    -9.4      -90.1
``u_final_merge.mid_entries_q[319]$_DFF_P_/D`` -113.4    -11.3     -92.1
``u_final_merge.mid_entries_q[335]$_DFF_P_/D`` -112.1    -9.5      -91.2
``u_final_merge.mid_entries_q[328]$_DFF_P_/D`` -109.1    -3.8      -84.7
``u_final_merge.mid_entries_q[320]$_DFF_P_/D`` -109.1    -11.9     -93.4
``u_final_merge.mid_entries_q[313]$_DFF_P_/D`` -109.1    -4.4      -85.3
``u_final_merge.mid_entries_q[332]$_DFF_P_/D`` -107.2    -2.2      -81.5
``u_final_merge.mid_entries_q[331]$_DFF_P_/D`` -105.8    -0.4      -79.8
============================================== ========= ========= =========

Slacks are in ps. The paths now read 16 ps to 27 ps optimistic (22 ps on average) instead of
97 ps to 109 ps. The data path agrees within 8 ps. The rest is clock skew, because the signal fit
also raises the clock nets on M4 to M7, and the capture clock gains 30 ps against 17 ps at
launch. Over all clock nets the extraction has 16% less capacitance than the platform's
estimate, so a separate clock table would close most of the gap.

The placement estimate was timed on the same global-route netlist (``estimate_parasitics
-placement`` with ``set_wire_rc -clock -layer M5``). It gives -4.9 ps with the platform's values
and -66.1 ps with ``flow/rc.tcl``, against -122.0 ps extracted. On the 2,719 nets the placement
estimate has only 4.6% less wire capacitance than the global-route one, so the remaining 56 ps
lies elsewhere, most likely in the clock estimate on M5 and in the vias, which the placement
estimate leaves out. This was not traced further.

What was not checked
--------------------

The fit was made on the nets of run route-3 and checked only on that database. No stage was run
again with ``flow/rc.tcl``, so its effect on placement, repair and the clock tree is not known.
The fast corner and hold were not compared. Coupling is taken at a factor of 1 in both
extraction and sign-off. The fakeram_256x64 timing uses its typical-only Liberty at SS, so every
slack here is an estimate in that sense.
