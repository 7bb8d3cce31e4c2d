Slew, capacitance and scan-input hold
=====================================

The sign-off run of c4a4cf9 (run route-3, with the trees of run cts-3) met every electrical limit
except slew and capacitance, and missed hold on nine SI pins. This record classifies those
pins, gives the reasons why the flow's repairs missed them, and shows the flow changes on copies of
the run's databases. The slew limit is the Liberty default of 320 ps, and the capacitance limit
of the worst pins is 23.04 fF.

What sign-off reported
----------------------

The slew and capacitance reports are the same in func, mbist and shift, because the checks also
cover nets that case analysis holds constant. At SS, 1,047 pins on 189 nets are over the slew limit
and 20 pins are over the capacitance limit. At TT there are 8 pins, and at FF one pin:

.. code-block:: text

   _096897_/B                              0.320000    0.421013   -0.101013 (VIOLATED)
   u_even_list.list_q[659]$_DFF_P_/QN      0.320000    0.394816   -0.074816 (VIOLATED)
   u_even_list.list_gate.gate/SE           0.320000    0.352627   -0.032627 (VIOLATED)   (FF)
   _122535_/Y                             23.040001   29.441246   -6.401245 (VIOLATED)

Each pin was traced to its net on the sign-off database (``layout/final.odb`` with the SS
extraction of the sign-off command). The driver's cell, the fanout, the half-perimeter of the pins
and whether the net belongs to the ``scan_en`` buffer tree classify them.

.. list-table:: Pins over the limits at SS, run route-3
   :header-rows: 1

   * - Class
     - Pins
     - Nets
     - Example
     - Live in
     - Why not repaired
   * - Scan flop QN with its functional loads and the next stage's SI pin (SDFHx1, fanout 2 to 9,
       67 to 123 um)
     - 942
     - 157
     - ``u_even_list.list_q[659]$_DFF_P_/QN``, fanout 6, 104 um, 421 ps
     - every mode
     - repaired to the limit on the placement estimate, without margin
   * - Logic output with an x1 or x2 drive (AO21x1, INVx1, BUFx2, OA21x2 and four others, 71 to
       158 um)
     - 104
     - 31
     - ``_117438_/Y`` (OA21x2), fanout 8, 154 um, 383 ps
     - every mode
     - as above
   * - ``scan_en`` buffer tree (BUFx24 ``wire1848``, fanout 55, 114 um)
     - 1
     - 1
     - ``u_even_list.list_gate.gate/SE``, 345 ps (353 ps at FF)
     - shift
     - estimated at 186 ps at placement, a Steiner estimate far from the routed net
   * - Capacitance on AOI21x1 outputs in the two kept lists (fanout 1, 99 to 129 um)
     - 20
     - 20
     - ``_122535_/Y`` on ``u_odd_list.first_half[644]``, 29.4 fF
     - every mode
     - under the limit on the placement estimate

The 7 TT pins besides the ``scan_en`` pin are the loads of ``_117438_/Y``. Most nets of the first
two classes are driven from the two kept lists or the sorter at the east edge, where wires of about
100 um are driven by x1 cells.

Why the repairs missed them
---------------------------

The design is repaired for slew and capacitance only in ``flow/place.tcl`` and ``flow/cts.tcl``,
ahead of the trees and on placement estimates. Nothing repairs them after the tree, the scan hold
buffers or global routing. On the database of run cts-3 (``cts/carluke_cps.odb``), the 1,047 pins
are estimated at a median of 288 ps and at most 319.7 ps, so repair_design had taken them to just
under the limit. The global routes put them at a median of 300 ps (142 above the limit), and the
sign-off extraction at a median of 21% above the placement estimate.

The other suspects were ruled out. The flow already frees ``scan_en`` from case analysis before
every repair, and passes of repair_design in mbist and shift after the one in func found nothing
more (below). ``FLOW_DONT_USE`` leaves the SDF flops and clock gates free to size, because
``DONT_USE_CELLS`` (with ``SDF*`` and ``ICG*``) is used only by synthesis. No mode sets a fanout
limit. The constant nets of the collar selects are free only in shift, and none of them is over a
limit.

Repair on copies of the databases
---------------------------------

The trial script read each database at both corners, loaded each mode's SDC in turn as
``flow/cts_repair.tcl`` does, and ran ``repair_design -slew_margin 20 -cap_margin 20`` in func and
mbist (a shift pass in a first trial added nothing). On the global routes, the repair ran between
``global_route -start_incremental`` and ``-end_incremental``. Counts are at both corners, and setup
is in func at SS.

.. list-table:: repair_design with 20% margins (trial on run cts-3 and route-3 databases)
   :header-rows: 1

   * - Database, estimate
     - Slew pins before, after
     - Capacitance pins before, after
     - Buffers added
     - Cells resized
     - Setup WNS (TNS) before
     - Setup WNS (TNS) after
   * - ``cts/carluke_cps.odb``, placement
     - 8, 8
     - 0, 0
     - 507 on 260 nets
     - 86
     - -4.9 ps (-13.3 ps)
     - -0.7 ps (-0.9 ps)
   * - ``route/carluke_cps_global.odb``, global routes
     - 208, 0
     - 0, 0
     - 399 on 222 nets
     - 179
     - -18.6 ps (-320.0 ps)
     - -32.1 ps (-549.2 ps)

The eight pins left at placement are the loads of one tie cell (``_176566_``), which repair_design
does not touch and which sign-off does not report. After the repair at the tree stage, the 1,047
pins are estimated at most 255.7 ps. That is 309 ps at the median ratio to the extraction, but
the ratio reaches 1.48 on single nets and 1.86 on the ``scan_en`` net, so the tree stage alone
does not settle the limit. After the repair on the global routes, the ``scan_en`` pin is 174 ps
and the others are at most 256.5 ps. The global routes were 15% below the extraction at the median
and 37% at most. The figures are estimates, since neither database was routed again or extracted,
and the SRAM has only a typical view.

The flow now repairs slew and capacitance in ``flow/cts_repair.tcl`` in func and mbist before setup
repair, and in shift after it (a shift SDC read earlier would leave its 4 ns port budgets on the
func setup repair). The margins are ``REPAIR_SLEW_MARGIN`` and ``REPAIR_CAP_MARGIN`` in
``flow/config.mk``. ``flow/global_route.tcl`` repeats the repair on the global routes in every
mode. On the trial, that second pass cost 13.5 ps of setup WNS, which the routed ECO has to recover.

Hold on the SI pins
-------------------

At FF, hold misses by up to 25.4 ps in func and mbist on nine SI pins, and by 4.9 ps on one of them
in shift:

.. list-table:: SI pins below zero hold slack at FF, run route-3
   :header-rows: 1

   * - SI pin
     - Launched by
     - Slack in func and mbist
   * - ``u_shadow_sets.shadow1_weights[146]$_DFF_P_/SI``
     - ``scan_lockup_3_7``
     - -25.4 ps
   * - ``gen_bank[3].u_state/read_data_q[2]$_DFF_P_/SI``
     - ``scan_lockup_7_15``
     - -22.2 ps
   * - ``u_scan_control.read_info_q[9]$_DFF_P_/SI``
     - ``scan_lockup_0_1``
     - -14.7 ps
   * - ``gen_bank[3].u_state/u_collar.expect_collar_q$_DFF_P_/SI``
     - ``scan_lockup_6_13``
     - -12.4 ps
   * - ``gen_lane[2].u_key_lane.gen_two_banks.source_q$_DFF_P_/SI``
     - ``scan_lockup_4_9``
     - -10.1 ps
   * - ``gen_bank[4].u_state/read_data_q[1]$_DFF_P_/SI``
     - ``scan_lockup_8_17``
     - -6.5 ps
   * - ``gen_bank[2].u_state/read_data_q[1]$_DFF_P_/SI``
     - ``scan_lockup_5_11``
     - -5.1 ps
   * - ``u_even_list.mid_entries_q[659]$_DFF_P_/SI``
     - ``gen_bank[9].u_state/u_collar.expect_collar_q$_DFF_P_/QN``
     - -4.9 ps (also in shift)
   * - ``gen_bank[1].u_state/read_data_q[8]$_DFF_P_/SI``
     - ``scan_lockup_2_5``
     - -0.8 ps

Eight of the nine follow a lockup latch where a chain passes from the ``axi_clk`` tree to the
``core_clk`` tree. The latch is transparent while ``axi_clk`` is low, so it launches on the fall
of ``axi_clk`` at 1,176 ps. With ``axi_clk`` at half the core rate, that edge is also the second
rise of ``core_clk``, and the SI pin after the latch has a zero-cycle hold check across the two
trees. In the worst path the latch opens 253 ps after the edge and its Q reaches the SI pin at
278 ps, while the capturing flop's clock arrives at 290 ps behind three ``clock_delay`` buffers
ahead of ``u_shadow_sets.set1_gate``. In shift both clocks have the same 10 ns period, so the
latch gives half a period of margin and no check fails. The hold check on SI has an unconditioned
arc in the Liberty, so holding ``scan_en`` low does not remove it.

The flow did not repair them because ``load_mode`` in ``flow/cts_repair.tcl`` set a hold false path
from the latches in func and mbist. That exception was the flow's own, and no sign-off SDC has it.
The ninth pin is an ordinary stage-to-stage SI path. It met the 15 ps margin on the placement
estimate and lost it to the extracted wires.

The exception is now gone, and the string of BUFx2 ahead of a failing SI pin, which was added in
shift alone, is added in shift, func and mbist in turn. Each latch drives only its SI pin, so
the buffers delay the scan path alone and need no change to either tree, nor any buffer on an SRAM
pin. The worst pin takes five buffers, counted at 10 ps each, for the 15 ps margin.

The same trial session, on a copy of ``cts/carluke_cps.odb`` with placement estimates and without
the exception, added the strings in shift, func and mbist in turn:

.. list-table:: SI delay strings in every mode (trial on the run cts-3 database)
   :header-rows: 1

   * - Mode
     - Hold WNS at FF before
     - SI pins below zero before
     - BUFx2 added
     - Hold WNS at FF after
   * - shift
     - 9.6 ps
     - 0
     - 83 on 83 pins (inside the 15 ps margin)
     - 13.9 ps, no SI pin below zero
   * - func
     - -31.6 ps
     - 7
     - 28 on 9 pins
     - 13.9 ps, no SI pin below zero
   * - mbist
     - -31.6 ps
     - 7
     - none (func had covered them)
     - 13.9 ps, no SI pin below zero

The ECO stage already delays SI pins in every mode from the extracted wires, so with ``ECO_REPAIR`` on it would
take up the ninth pin.

What was not run
----------------

No database was routed, extracted or signed off with these changes, and ``make cts`` was not run
with the changed scripts. The figures above come from trial sessions on copies of the run cts-3
and route-3 databases, opened read-only. The sign-off slews were matched to the estimates pin by
pin, and the margins rest on that match.
