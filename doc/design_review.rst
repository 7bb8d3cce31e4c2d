Design review
=============

The plan was reviewed against the statement of work before the RTL was written, and again later
with a second set of cases. Each reviewer worked concrete cases through the plan and reported only
faults with a failing case. This table keeps each finding, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it. Bench runs are named by
their ``+test=`` argument of ``tb/cps_tb.sv``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Command B is accepted at edge 256 while steps 251 to 255 of command A are still in the banks
       and key lanes. With one copy of the table, A's last rows are keyed with B's slot, mask and
       weights, so A's list differs from the model.
     - serious
     - Two core-domain shadow sets loaded in turn at acceptance. Each step carries a scan tag, and
       each key-lane stage selects its own scan's set.
     - bench ``overlap`` and the ``back_to_back`` case of ``tests/cases`` (bench ``cases``), in
       which the last rows enter a list only under the earlier command's table. The ``workload``
       run also uses differing commands.
   * - DR-2
     - An 8-lane choice halves users per cycle and nearly doubles latency, against goals written
       for 16 lanes.
     - serious
     - The goals are written in terms of ``LANES``. CONFIG reports it, the bench prints
       ``FIGURE lanes`` and fails when the measured users per cycle differ from it.
     - bench ``workload`` and the sign-off goals
   * - DR-3
     - With ``out_ready`` low across back-to-back commands, a third command overwrites a finished
       list that has not been sent.
     - serious
     - A command takes one of two list places at acceptance and frees it after its last beat. The
       port accepts no word while both are taken.
     - bench ``backpressure``
   * - DR-4
     - A record write accepted with the last step reached its bank one stage before the scan's
       read of the same bank, so the write was lost or a wrong record was reported.
     - serious
     - Record writes pass through scan control like a scan step, so every access reaches the
       SRAMs three edges after its word was accepted.
     - bench ``overlap`` (writes presented in the last-step cycle to users 3 and 4,093, checked
       against the running and the next command) and the ``write_between_commands`` case
   * - DR-5
     - A command accepted during BIST ranks March patterns, and a BIST start during a scan
       overwrites every record with no error shown.
     - serious
     - A start is accepted only while ingest, scan and output are idle, and is otherwise refused
       with a status bit. ``in_ready`` is low during a run. A run leaves every record undefined.
     - bench ``bist``
   * - DR-6
     - ``scan_en`` was held constant in every mode, so its distribution was timed nowhere and the
       sign-off tool's early run failed.
     - serious
     - ``scan_en`` is free in ``shift`` with its 4 ns budget. The ``scan_en`` to ``scan_out`` path is
       timed in ``shift`` with 2 ns.
     - ``signoff run --early`` in CI, and the scan shift simulation (``make scan-sim``), which
       drops ``scan_en`` for one capture between two full shifts. It passes on the stitched netlist
       of run cts-2 and in CI. ``shift`` timing after the tree (``make reports``, cts-2): setup
       +1,681.5 ps at SS, hold +4.2 ps at FF.
   * - DR-7
     - The cell area was underestimated by 25 to 40%, so the core started at 60 to 66% and the
       pockets at 65 to 75%.
     - serious
     - Cells estimated at 9,000 um2, core about 231 by 165 um, pocket width set from its contents
       after the first placement.
     - first synthesis and placement in ``runs/``, the floorplan check in CI
   * - DR-8
     - The weight table spans several registers, so a command between two writes copies a table
       that software never wrote.
     - minor
     - Staging registers and a COMMIT write. A command copies the committed set.
     - bench ``registers`` and the ``split_table`` case
   * - DR-9
     - The ready outputs are registered, so a word presented in the cycle at which the reset is
       first sampled completes its handshake.
     - minor
     - The specification states that such a word is dropped, for each port and each reset.
     - bench ``reset_core``, ``reset_axi`` and ``reset_both``
   * - DR-10
     - Without ``related_clocks`` the crossing check treats ``core_clk`` and ``axi_clk`` as unrelated.
     - minor
     - ``signoff/carluke_cps.toml`` lists ``related_clocks = [["core_clk", "axi_clk"]]``.
     - crossings check of the first full sign-off run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - With 12-bit logs the difference of log rate and log average spans 8,191 values, and a key
       clamped to 1 to 4,095 ties users whose true keys differ. With zero weights, 32 users at -200
       and one user at -10 all clamp to 1, and the user at -10 is left out.
     - serious
     - Logs are 10 bits, the key adds a fixed offset of 1,024, and the weight and the boost are
       10 bits each, so the key spans 1 to 4,093 and needs no clamp.
     - the ``key_order`` and ``key_extremes`` cases of ``tests/cases`` (bench ``cases``)
   * - DR-12
     - A BIST start and a command are accepted in the same cycle, because ``in_ready`` can only
       fall one cycle after the start is seen. The command's steps then read March patterns.
     - serious
     - A start first forces ``in_ready`` low. The engine is tested for idle one cycle later, with
       any word accepted meanwhile counted, and the start is then taken or refused.
     - bench ``bist`` (start in the same cycle as an ingest word)
   * - DR-13
     - A start written while the core is in reset is lost, and the AXI registers still show the
       last run's pass. A core reset during a run leaves the busy bit set.
     - serious
     - A start is refused while the core is in reset. An accepted start clears the old result, and
       a run ended by a core reset is reported as aborted.
     - bench ``bist`` (start during a core reset, core reset during a run)

After release 1.0
-----------------

This case came from comparing the LEF abstract of release 1.0 with the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - The specification put ``axi_aresetn`` directly after ``axi_aclk`` on the north edge, but
       the LEF abstract has an empty place there and ``axi_aresetn`` between ``axi_araddr[11]``
       and ``axi_arready``. The floorplan script named ``axi_aresetn`` and then ``axi_ar*``, which
       also matches it, and the second placement stood. The floorplan check compared pin sides
       only.
     - minor
     - The pins are frozen, so the specification takes the order of the LEF, empty place included.
       The floorplan script names every pin once, writes the empty place as an empty slot of the
       north list, and stops on a port that two patterns match.
     - ``make check``, which compares every edge with the Pin order table of ``interface.rst``. On
       the release run's placed database it fails on the old order (north place 2 holds an empty
       place) and passes on the frozen one. Run pins-1 rebuilt the floorplan with the same DEF
       digest and pin list as release 1.0 (``runs/pin_order.rst``).

ECO 1 review
------------

Release 1.1 adds the read-only register ELIGIBLE at 0x008 as an ECO on the routed database of
release 1.0. Its specification in ``interface.rst`` was worked through against the plan with
concrete cases. In the cases, edges are ``clk`` edges, ``axi_aclk`` rises at the even ones, and
``LANES`` is 8, so a scan takes ``S`` = 512 cycles. Edge ``e`` is the first at which ``rst_n`` is
sampled low, and ``f`` the first at which the reset pin of the case is sampled high. The review
found no conflict with release 1.0, where 0x008 is unmapped and answers SLVERR, and no fault that
it could show in the scan chains or in the count's crossing to ``axi_clk``, which is timed as
synchronous like the other status paths.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1-1
     - Commands 1 and 2 are accepted back to back at edges 0 and 512, and ``e`` is 1,025, after
       scan 2's last step is issued and before it is gated. A read at edge 1,060 must return 0 by
       the reset table, but the window rule allows only scan 1 (``F_1`` is before the read) to
       scan 2 (``C_2 + S`` is before it). After a delivered scan and a later core reset, the window
       rule even calls the old count exact. A testbench that scores reads with the window flags
       the correct 0.
     - minor
     - The window rule is gone. The specification gives the edges: a core reset clears the count
       at ``e + 1``, a read at or after ``e + 4`` returns 0, and the count stays 0 until a command
       accepted after the reset has its count replace it.
     - bench ``reset_core``, in which two scans run back to back and a core reset falls on each
       edge from the second scan's last step until its first beat has been taken, with ELIGIBLE
       read from the first scan's count on. In ``reset_both`` ELIGIBLE is read in the random
       traffic before both resets and first after them. Every run compares each read of ELIGIBLE
       with the count of the bench's own scoreboard at the edges of ``interface.rst``.
   * - E1-2
     - A scan counted 100, and ``e`` is 1,000 with ``rst_n`` low for the minimum four cycles. The
       plan clears every reset flip-flop other than the ready and valid outputs at ``e + 1``, and
       the copy can take the 0 two ``axi_aclk`` cycles later, at 1,004. A read at 1,004, the edge
       at which the reset ends and two ``axi_aclk`` cycles after ``e``, returns 100 by the row for
       a read that meets an update, and 0 by the reset table. "Cleared when ``rst_n`` is first
       sampled low" also reads as edge ``e``, against the plan's ``e + 1``.
     - minor
     - The count and the running sum are cleared at ``e + 1``. A read at or before ``e + 3``
       returns the old count and one at or after ``e + 4`` returns 0.
     - bench ``reset_core``. Its core resets are at the minimum length with ``e`` odd and even,
       and ELIGIBLE is read back to back from ``e`` or from ``e + 2``, so that every ``axi_aclk``
       edge from ``e`` to ``e + 8`` is read.
   * - E1-3
     - The core count is 100, and ``axi_aresetn`` is low for the minimum two ``axi_aclk`` cycles.
       The slave's flip-flops leave reset at ``f + 1`` (in ``axi_aclk`` edges), ``axi_arready``
       rises there at the earliest, and the first read is taken at ``f + 2``. A copy that
       follows the core with the STATUS delay of two ``axi_aclk`` cycles from ``f`` can first load
       at ``f + 2``, so that read returns 0. The rule "follows the core's value again" allows
       this, while "the first read after the reset returns the core's count" does not, and a
       testbench takes the second.
     - minor
     - The copy takes the core's count again at the ``axi_aclk`` edge after ``f``, so the first
       read that the slave can take returns it.
     - bench ``reset_axi``. Its AXI resets are at the minimum length with a nonzero count, and the
       first read after each one, at the second ``axi_aclk`` edge after ``f`` at the earliest, is
       of ELIGIBLE in half the cases. Six more AXI resets start from ``C + S`` to ``C + S + 10``,
       as a scan's count arrives.
   * - E1-4
     - A scan counted 100 and its list was taken. A BIST start is accepted, and ``rst_n`` is held
       low for four cycles 1,000 cycles into the run, so BIST_STATUS.aborted is set. The row
       "BIST run, whole or aborted" gives 100, and the core reset row gives 0. A core reset is the
       only event that aborts a run, so the two rows disagree in every such case.
     - minor
     - The row is split. A completed run or a refused start changes nothing, and a run aborted
       by a core reset leaves 0, as every core reset does.
     - bench ``bist``, with ELIGIBLE read before and after a completed run, after refused starts,
       and before and after each core reset that aborts a run
   * - E1-5
     - ``out_ready`` is held low, and commands 1 and 2 are accepted at edges 0 and 512, so both
       list places are taken. List 1 is presented at about edge 527, and list 2 only after list
       1's eight beats are taken once ``out_ready`` rises at 5,000. Scan 2's last step is gated
       near edge 1,030, so by "the last scan that ran to its end" and the two-cycle delay a read at
       3,000 must return scan 2's count. The window rule allows scan 1 or scan 2 until ``F_2``
       after 5,008, so a design that publishes each count with its list's first beat passes every
       check. No edge is given at which the copy takes a count, so the row for a read that meets
       an update cannot be aimed at either. While list 1 is being taken, ELIGIBLE already holds
       scan 2's count, and nothing tells software which scan it counts.
     - serious
     - The specification gives the edge. The core's count takes scan ``k``'s value at
       ``C_k + S + 6`` and the AXI copy at the next ``axi_aclk`` edge, so a read at or after
       ``C_k + S + 9`` returns it and a read at or before ``C_k + S + 8`` does not. The slot
       number was not added, because a read at a known edge after the command already pairs the
       count with it.
     - bench ``backpressure``, in which ``out_ready`` is held low across back-to-back commands and
       then for 4,000 cycles with both list places taken, and ELIGIBLE is read around each
       count's edge. Its reads meet ``C + S + 7``, ``8``, ``9`` and ``10``. The ``overlap``,
       ``workload`` and ``directed`` runs read it around back-to-back commands with
       ``out_ready`` high.
   * - E1-6
     - The row for a read that meets an update ends "The next read returns the new one". A read
       at the edge at which the copy takes scan 2's count returns scan 1's count. If the next read
       comes after scan 3's count has arrived (commands back to back and the read 530 cycles
       later) or after a core reset, it returns scan 3's count or 0, and a testbench that takes
       the row as written fails.
     - minor
     - The row now says that a later read returns that count or a newer one, or 0 after a core
       reset.
     - bench ``backpressure``, ``overlap`` and ``workload``, which read ELIGIBLE at the edge at
       which the copy takes a count and again after the next count, and ``reset_core``, which
       reads it at that edge and again after a core reset
   * - E1-7
     - The ECO clocks each new flip-flop from a nearby leaf of the existing trees and does not say
       from which tree, or whether the leaf may be gated. No flip-flop has an asynchronous reset.
       If the core count hangs on a leaf behind a clock gate that is closed while the engine is
       idle, a core reset gives it no edge. After a scan that counted 100, 1,000 idle cycles and a
       four-cycle ``rst_n``, ELIGIBLE still reads 100 instead of 0. An AXI copy on such a leaf
       misses the two-cycle delay in the same way, and a leaf of the other tree puts a flip-flop
       in the wrong domain.
     - serious
     - Each new flip-flop takes its clock from an ungated leaf of its own domain's tree. The
       ECO's stage checks the domain and the driver of every new clock pin and stops on a gated
       leaf, and ``doc/eco1.rst`` states the rule.
     - bench ``reset_core`` and ``reset_axi``, each with 1,000 idle cycles before a reset and reads
       of ELIGIBLE before and after it. The sign-off command's gate-level check runs them on the
       ECO netlist.

ECO 2 review
------------

Release 1.2 changes the supply grid over the banks as a metal-only ECO on release 1.1 (``eco2.rst``).
The derivation in ``plan.rst`` (Grid of release 1.2) was reviewed apart from the change, from
``runs/ir_drop.rst``, the specification, the kit's LEFs and DRC deck and both databases opened
read-only. The review recomputed every row of the drop table, ran the kit's DRC deck on a copy of
the three-cut stack, and measured tracks and crossings on both databases. It found the three-cut V5 array clean against the
deck's V5, M5 and M6 rules, no new shape outside a bank outline (the nearest lies 2.82 um from a
row), and ``VSS`` and the outer banks as derived.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E2-1
     - M6 is the only horizontal signal layer over the banks. Each new stack's 248 nm M6 pad takes
       two tracks, so a column of 55 stacks blocks 110 of a bank's 656 M6 tracks (40 or 44
       before), and the largest gap along a column falls from 4.17 to 0.33 um. In the grid
       database 335 nets, 15 of them clock nets, overlap or crowd the new stacks, and the plan said
       only that the stacks take M5 and M7 tracks that were already broken.
     - serious
     - The plan now gives the M6 count. ``flow/eco2_route.tcl`` reroutes every signal and clock
       net that the router's check finds shorting or crowding a supply shape, and stops if one is
       left.
     - run eco2-1 (``runs/eco2.rst``): the check named 579 nets, which routed again with 0
       violations, and a second check found none between a supply and a signal net. The sign-off
       routing and DRC checks of run eco2-so-1.
   * - E2-2
     - The moved nets include clock nets of both trees (``delaynet_0_core_clk``,
       ``clknet_4_6_0``, ``clknet_4_8_0`` and three AXI leaf nets), ECO 1's repair nets and bank
       read data. The trees are balanced to each other within the hold uncertainty, and the worst
       nets cross up to eight blocked columns (about 8 um of detour).
     - serious
     - No cell may change, so timing must hold by routing alone. The final stage extracts the new
       route and times every mode at SS and FF.
     - run eco2-1's final timing reports and the slack and clock checks of run eco2-so-1
       (``runs/eco2.rst``, Timing)
   * - E2-3
     - The block's figure holds the M9 straps at the supply over their whole length, as the
       sign-off command does. M9 has 0.251 ohm/um on a 1.6 um strap, so if the level above taps
       bank 15's one ``VDD`` strap 42 um apart, the strap itself drops 9.3 mV at the bank, more
       than release 1.2 leaves above. With an ideal M9 the banks' M8 straps can carry no current
       between straps, so run ir-4 could not show that removing them costs nothing under a real
       feed.
     - serious
     - ``integration.rst`` now asks the level above to tap the M9 straps over each bank at most
       13.7 um apart, which keeps a strap's own drop at a bank under 1 mV. An M8 strap joins two
       M9 straps of one net across one bank only, where both carry the same bank's current.
     - Run ir-taps-1 (``make eco2-ir-taps``, ``runs/ir_drop.rst``, Tapped M9 straps) fed the
       straps of 1.1 (with the M8 straps) and 1.2 (without) at taps. 1.2 did better at every bank
       with every feed, and at 13.7 um the straps' share at a bank was at most 0.51 mV. It also
       found six narrow M9 pin pieces that need taps, now named in ``integration.rst``. No 1.2 grid
       with the M8 straps put back was analysed, so their own effect is not isolated.
   * - E2-4
     - The plan gave the technology LEF's cut pitch (58 by 308 nm) as the reason for one V5 cut.
       The release's V5 array has a 97 nm pitch, and it holds one cut because the generate rule
       ``M6_M5`` applies only to a 24 nm M5 and a 32 nm M6, a 24 by 32 nm crossing.
     - minor
     - The plan and the comment of ``flow/eco2_grid.tcl`` give the width limit as the reason.
     - the via of the 1.1 database (``via5_6_24_32_1_1_97_97``, one cut, cut spacing 73 by 65 nm)
   * - E2-5
     - The plan said that more cuts would need longer pads. Four cuts at 58 nm fit the 218 nm M5
       pad on V4 and V5, and would give 13.5 ohm a stack and 3.2 mV at bank 15.
     - minor
     - The plan now calls three cuts a choice, made at the pitch of the other levels, and gives
       the four-cut figure.
     - the derivation in ``plan.rst``
   * - E2-6
     - ``runs/ir_drop.rst`` gave 5.6 and 6.6 um from the stacks to the pin middle for banks 2, 5,
       10 and 13, which lie 4.7 and 7.4 um from their straps. The drops were right.
     - minor
     - The table now lists those banks apart.
     - ``build/eco2/grid/stacks.txt`` and the plan's drop table

Speed grade of 950 MHz
----------------------

Release 2.0 moves the block to 950 MHz (``plan.rst``, Speed grade of 950 MHz). The change of the
architecture was reviewed before the limits were locked (SG-1 to SG-4), and the plan was then
reviewed with the placed trial, the 2.0 placement and the clock-tree experiments opened read-only
(SG-R1 to SG-R8). That review recomputed the budgets, timed the families with propagated clocks on
the tree of ``flow/g950_cts.tcl`` as it then stood, and ran ``scripts/ir_estimate.tcl`` on that
tree.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - With the statement's 2% per rail, a 2.0 block at 1.5% would pass, and its sum with the level
       above (1.0% left to it since release 1.2) would exceed 2%. At 950 MHz the grid of 1.2 comes
       to about 0.86% from the frequency alone.
     - serious
     - The 950 MHz limits set ``ir_drop_pct`` to 1.0. The plan derives the drop at the 950 MHz
       power, and the 2.0 integration notes give the level above 1.0% per rail.
     - ``scripts/ir_estimate.tcl`` on the placed database (run place-1: 3.87 mV at the worst bank,
       7.39 mV at an untreed clock gate) and after the tree (SG-R4). The sign-off IR check of
       ``carluke_cps_950`` failed in run s26 (1.38% on ``VDD``) and passed in run s27 with 0.92%
       on ``VDD`` and 0.74% on ``VSS``, estimates on the typical-only SRAM view.
   * - SG-2
     - At 850 MHz the lists to the final merge (+5.6 ps) and the sorter to a list's update
       (+6.0 ps) sat near zero, and each must gain about 118 ps. The list update is a loop, where
       no register fits.
     - serious
     - The plan budgets every family under 124 ps of slack, names a register stage for the key
       lane, transport, sorter output or final merge, and three interleaved lists for a list half,
       reviewed before it is made.
     - The placed trial by family (``runs/g950.rst``) and run cts-1x. The decision on a stage is
       taken at the tree stage with propagated clocks (SG-R2).
   * - SG-3
     - A tree of 350 ps arrives about 119 ps earlier at SS and 72 ps earlier at FF than that of
       1.x. A level above balanced for release 1.2 loses setup on its inputs at SS and hold at its
       registers at FF.
     - serious
     - The plan lists the insertion at the pins, and the 2.0 integration notes ask the level
       above to balance both pins to the 2.0 timing models.
     - The clock check on the 2.0 final database and the 2.0 Liberty at SS and FF. Run s26's
       final database (not signed off) gives core_clk register means of 304.1 ps at SS and 198.8 ps
       at FF and axi_clk 324.5 and 195.5 ps, on its extraction; its port registers missed the
       check's 30 ps window, so the integration notes did not take those figures (SG-R3). Run
       s27 (SIGNOFF PASS) gives 309.2 and 201.1 ps on core_clk and 320.0 and 192.4 ps on axi_clk,
       with every port register within 30 ps of its mean at both corners, and the integration
       notes now give these figures with the crossings' hold margins at FF (+11.9 and +14.9 ps).
   * - SG-4
     - Only the die area held the outline, so a die of 260.0 by 186.46 um passed. Nothing held the
       pins or their order, and ``bench_lanes`` allowed 8 to 16.
     - serious
     - The limits hold the die and core width and height and ``bench_lanes`` = 8. The 950 MHz
       configuration keeps ``ports``, ``pins``, ``pin_order`` and ``outline`` frozen against
       release 1.0's floorplan database.
     - The goals and frozen check of ``carluke_cps_950``, and ``make g950-pins``. Run s25-pins
       found the 324 signal pin shapes of release 1.0's floorplan database equal to those of
       release 1.2's LEF.
   * - SG-R1
     - The plan placed the sorter, lists, final merge and output places in the east half of the
       band and promised under 10 ps of skew. The sorter's last stage lies near the west edge
       (centre at x = 29 um), so the shared branch spans the core, the common clock path ends
       139 ps into the tree, and the tight families kept 30 to 52 ps of skew after pessimism
       removal (key lane 31.1, list halves 29.7 and 50.5, final merge 44.0, output places 51.9 ps).
     - serious
     - The plan now gives the register positions and budgets 30 to 50 ps of skew, which leaves
       920 to 940 ps for a tight data path. A tree that feeds each list's two gates from one
       driver is the next step for the list loop.
     - The family report with propagated clocks after the tree stage of release 2.0, not yet run
       on the final tree script.
   * - SG-R2
     - The +5.8 ps of the trial came from a second repair outside make. ``make g950-place`` ends at
       -15.3 ps, and the scan stitch takes the key lane to about -90 ps with ideal clocks, because
       a chain end drives a ``scan_out`` gate 85 um away (22.3 fF, 242 ps of slew). On the tree as
       it stood the tight families were at -65 to -121 ps before the repair after the tree.
     - serious
     - The plan no longer rests the decision on the trial. A register stage is decided at the tree
       stage after its repair, with the key-lane stage as the first candidate.
     - Run cts-1x (1.x tree on the 2.0 placement): -19.9 ps on 43 endpoints after the repair, hold
       +14.1 ps at FF. Run cts-1 with ``flow/g950_cts.tcl``: -20.5 ps on 8 key-lane endpoints.
       The decision taken was no register stage but ``eco/g950/key_lane.patch``, which moves the
       weight's addition into the key lane's next stage (latency 535 unchanged, run
       s26-function). Run s26 with the patch: +9.8 ps after the tree's repair, and setup +5.0 ps
       in its sign-off command.
   * - SG-R3
     - ``core_clk`` falls 78 ps at SS but only 28 ps at FF, so a level above that rebalances by the
       SS change takes 47 ps too much out at FF, and its registers reach the block 19 ps early
       where the AXI inputs of 1.2 held by +8.6 ps. ``axi_clk`` was 12 ps late at SS and 16 ps
       early at FF, with 229 ps of it in a balance string, and hold from ``clk`` to ``axi_aclk``
       at FF was -6.2 ps before repair.
     - serious
     - The integration notes will give both clocks' insertion and the SRAM pins' at SS and FF from
       the final database, ask the level above to balance at each corner, and give the tolerated
       skew between the pins from the crossings' hold slack at FF.
     - The clock check at SS and FF on the 2.0 final database of run s27 (SIGNOFF PASS): registers
       309.2 and 201.1 ps on ``clk``, 320.0 and 192.4 ps on ``axi_aclk``, SRAM pins 238.0 and
       160.3 ps; the crossings' hold at FF +11.9 ps (``clk`` to ``axi_aclk``) and +14.9 ps (the
       other way), in the integration notes. The 2.0 Liberty of that run is in the hand-off; the
       level above's balance against it has not been run.
   * - SG-R4
     - After the tree the estimate gave 6.13 mV (0.88%) on ``VDD`` at a tree buffer in a south
       pocket and 5.77 mV on ``VSS`` at an SRAM clock buffer. Release 1.0 gained 0.66 mV from its
       tree before repair to sign-off, which projects about 6.9 mV against the limit of 7.0 mV.
       Without ``global_connect`` the tree buffers have no supply and the estimate reads low.
     - serious
     - Run the estimate on the database after the repair of the tree stage, aiming at about
       6.3 mV, and keep tree buffers out of the pocket-row ends past the last strap. The comment
       on ``stage`` in ``signoff/carluke_cps_950.toml`` no longer offers the placed database for
       the IR check, which needs routed nets.
     - ``scripts/ir_estimate.tcl`` after the tree stage, then the sign-off IR check. On run
       cts-1x (the 1.x tree repaired) it gave 7.20 mV (1.03%) on ``VDD`` at a string of hold
       buffers ahead of scan inputs in a north pocket, over the limit. Both that spot and the
       7.45 mV of run cts-1's tree script on the key-lane placement (run s26) lie at a pocket's
       rail end beyond its outermost ``VDD`` stack. The tree script of run cts-2 keeps clock cells
       within 2 um of the outermost stacks of both rails. Those estimates left clock nets without
       wires; with clock wires (commit 7f71e77) the repaired tree of run cts-4 reads 8.57 mV at the
       centre, where the root and the shared branch's driver stood 2 um apart, and run s26's
       sign-off ir check failed there at 9.69 mV (1.38%). The driver now stands one strap pitch
       away, and the sign-off ir check of run s27 passed with 6.47 mV (0.92%) on ``VDD`` and
       5.17 mV (0.74%) on ``VSS``.
   * - SG-R5
     - The gate balance of the tree script stopped at its round limit with changes still made, and
       the group means ran from 377.2 to 453.8 ps.
     - minor
     - The balance must run until it converges or fail. Since run cts-2 a group that would turn
       back settles within one step of its target, and a balance still changing at its round
       limit stops the stage with an error.
     - The balance lines of the tree stage's log: in run cts-2 the two balances ended after 9 and
       2 rounds with no change, three groups settled. The error path fired once on a copy of
       the script with a limit of one round (probe balance-1 in ``runs/g950.rst``: 37 groups
       still changing, the stage stopped with the error).
   * - SG-R6
     - The SRAM clocks led the nearest flop by 46.6 to 62.9 ps, not the 80 ps assumed, and at bank 3
       at FF the SRAM clock came 5.5 ps after ``address_q[5]`` (hold -1.9 ps before repair).
     - minor
     - Measure the lead against the bank's address and enable registers in the tree stage.
     - Hold at the SRAM pins at FF on the 2.0 final database. In run s26 the tree stage put the
       SRAM clocks 41.5 to 83.8 ps ahead of their nearest flop at SS, and the sign-off slack check
       passed hold in every mode and corner (+4.0 ps worst, not at an SRAM pin); run s26 did not
       sign off for other checks. Run s27 passed hold in every mode and corner with +5.5 ps in its
       sign-off command (SIGNOFF PASS).
   * - SG-R7
     - The plan's table of the 1.x tree came from release 1.0's own database at 850 MHz, not from
       the 2.0 placement, and its 3.74 mW of clock power is at 850 MHz (4.18 mW at 950 MHz).
     - minor
     - The plan now names the database and gives run cts-1x's mean on the 2.0 placement
       (467.6 ps).
     - Run cts-1x.
   * - SG-R8
     - ``scripts/pin_list.tcl`` leaves out the supply pins, ``g950-obstructions`` never fails, and
       the frozen table's database has no grid, so a 2.0 with other M9 straps passes every check.
     - minor
     - ``make g950-pins`` now also compares the supply pin shapes of the 2.0 abstract with those of
       release 1.0's grid database, which equal release 1.2's, and fails on any difference.
     - Run s25-pins: 135 supply pin shapes of 1.0's grid database equal to those of the 1.0 and 1.2
       abstracts. The comparison failed on a copy of 1.2's abstract with one narrow ``VDD`` piece
       moved by 0.1 um.
