Integration notes
=================

carluke-cps is a flat hard block of 259.470 by 186.840 um with 16 ``fakeram_256x64`` macros, one of
four engines in a row of the accelerator. It takes ingest words on its west edge, sends candidate
lists from its east edge, is controlled over AXI4-Lite on its north edge and has its scan pins on
its south edge. This page gives what you need to place it, clock it, reset it and time it at the
level above. The ports and registers are specified in ``interface.rst``.

The figures on this page come from the release run of ``9447e03``, a ``make signoff`` from a clean
checkout that gave SIGNOFF PASS, and most of them from its final database. That run took the stages
up to the Vt swaps from the build of the release run of ``a0131a0``, whose inputs are the same, so
figures that those stages set are also that run's. It differs from the ``a0131a0`` database in the
wires of one net, which the routing repair stage rerouted away from a ``VSS`` via stack, and every
timing report of the two is the same.

The flow of that commit does not repeat exactly, and builds from commit ``16b7713`` on give the
database of run rebuild-1 instead (``runs/repeatability.rst``). Its pins, outline, clocks and port
budgets are the same, and its timing differs by a few picoseconds: setup +5.0 ps and hold +6.7 ps
on its final extraction, with the core and AXI tree means 15.3 ps apart at SS and 2.4 ps at FF.
``runs/signoff.rst`` gives its figures against the targets.

Pins
----

The outline and the pins are frozen since the RTL freeze. ``carluke_cps.lef`` places 324 signal
pins in the order that ``interface.rst`` gives under Pin order, where ``axi_aresetn`` stands after
``axi_araddr[11]`` and the place after ``axi_aclk`` is empty. Every pin is a rectangle of 0.192 by
0.024 um on M4 on the west and east edges, and of 0.024 by 0.192 um on M5 on the north and south
edges.

.. list-table:: Pin spans in the LEF abstract (release run of 9447e03)
   :header-rows: 1

   * - Edge
     - First and last pin
     - Layer
     - Span
   * - west, north to south
     - ``clk`` to ``in_data[79]``
     - M4
     - y = 141.084 to 45.756 um
   * - east, north to south
     - ``out_valid`` to ``out_data[95]``
     - M4
     - y = 141.180 to 45.660 um
   * - north, west to east
     - ``axi_aclk`` to ``axi_rvalid``
     - M5
     - x = 75.756 to 183.756 um, about 1 um a pin
   * - south, west to east
     - ``scan_en`` to ``scan_out[15]``
     - M5
     - x = 13.788 to 245.676 um

The supply pins are the M9 straps, 1.6 um wide and running the full height of the block: 21 for
``VDD`` and 22 for ``VSS``, alternating, with a pitch of 12.15 um for each net. The abstract
obstructs every layer from M1 to M9 over the whole outline, so the level above connects to the
straps and routes no signal across the block.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period
   * - ``core_clk``
     - ``clk``
     - 1,176 ps (850 MHz)
   * - ``axi_clk``
     - ``axi_aclk``
     - 2,352 ps (425 MHz)

You must derive ``axi_aclk`` from the source of ``clk`` by division by two, so that it rises with
every second rising edge of ``clk``, and deliver both to the block's pins with their edges aligned.
The block times every path between the two clocks as synchronous, with one core period from
launch to capture in both directions and no exception, so any skew between the two pins counts
directly against those paths. In shift mode both clocks run at 10 ns with one waveform.

The two trees inside the block are balanced to each other, and their register means are 4.5 ps
apart at SS and 9.5 ps at FF. For the balance at the level above, use the insertion delay from each
clock pin to the register clock pins. ``scripts/check_clocks.tcl`` measures it on the final
database and its SPEF, one corner a session, as the midpoint of the early and late arrivals. It
reads the ``func`` constraints, so the delays include the ``BUFx2_ASAP7_75t_L`` that they assume
at each clock port.

.. list-table:: Insertion delay from the clock pin (release run of 9447e03)
   :header-rows: 1

   * - Clock
     - Sinks
     - SS mean (range)
     - FF mean (range)
   * - ``core_clk``
     - 9,863 flip-flops and latches
     - 469.1 ps (441.4 to 507.9)
     - 283.6 ps (263.8 to 311.2)
   * - ``core_clk``
     - 16 SRAM clock pins
     - 374.5 ps (366.9 to 388.2)
     - 231.9 ps (224.6 to 244.3)
   * - ``axi_clk``
     - 519 flip-flops and latches
     - 473.7 ps (431.9 to 491.1)
     - 274.1 ps (251.0 to 285.7)

The SRAMs are clocked about 95 ps ahead of their registers at SS on purpose (``runs/cts.rst``).
The clock pins load the top's tree with 4.89 fF (``clk``) and 2.48 fF (``axi_aclk``) in the SS
model, and with 5.38 fF and 2.56 fF in the FF model.

Resets
------

Both resets are synchronous and active low, and each must be driven in its own clock domain,
timed like a data input of that domain. Assert both together at power-up.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Budget in ``func`` and ``mbist``
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - 530 ps
   * - ``axi_aresetn``
     - ``axi_aclk``
     - 2 ``axi_aclk`` cycles
     - 1,180 ps

What a reset of one domain alone does, and the first cycle in which each port accepts a transfer
again, is specified in ``plan.rst`` under Resets.

Port budgets
------------

The input and output delays are the share of each period that belongs to the outside of the block.
They count from the mean clock arrival at the block's registers, not from the clock pin, so they
hold when the level above delivers its own registers' clock at the same time as the block's
registers get theirs. The minimum input and output delays are 0 in every mode.

.. list-table:: Maximum input and output delay by mode (``constraints/``)
   :header-rows: 1

   * - Ports
     - ``func`` and ``mbist``
     - ``shift``
   * - ``in_valid``, ``in_data``, ``rst_n`` (in), ``in_ready`` (out)
     - 530 ps
     - 4 ns
   * - ``out_ready`` (in), ``out_valid``, ``out_last``, ``out_data`` (out)
     - 470 ps
     - 4 ns
   * - every ``axi_*`` port, ``axi_aresetn`` included
     - 1,180 ps, against ``axi_clk``
     - 4 ns, against ``axi_clk``
   * - ``scan_in``
     - 530 ps (its SI pins are not captured while ``scan_en`` is low)
     - 4 ns
   * - ``scan_en``
     - held at 0
     - 4 ns
   * - ``scan_out``
     - constant 0
     - 4 ns, and 2 ns from ``scan_en`` to ``scan_out``

The constraints assume that a ``BUFx2_ASAP7_75t_L`` drives every input and that every output sees
4 fF. The block drives each output from a ``BUFx4_ASAP7_75t_L`` port buffer, and its data inputs
load the driver with about 0.7 fF each. ``scan_en`` also enables every clock gate in test, so it
must be held low in functional operation.

Power and IR drop
-----------------

The sign-off command of the release run of ``9447e03`` estimated 93.12 mW at the typical corner
over the workload test of the testbench (back-to-back commands with ``out_ready`` high), from
activity without cell delays, so glitch power is left out. Of that, 78.81 mW is the SRAMs, which
the sign-off configuration takes at 2.5 mW each in addition to their typical Liberty, and the logic
takes 14.32 mW (clock 3.59, sequential 4.70, combinational 6.03 mW). Both figures are estimates
because the SRAM has only a typical view.

In the same run the static IR drop is 1.76% on ``VDD`` (12.3 mV, at the SRAM of bank 15) and
1.52% on ``VSS`` (10.6 mV, at the SRAM of bank 5), against 2% on each rail. The sign-off holds every
M9 strap at the supply over its whole length, so these figures start at the straps. They are
estimates because the SRAM has only a typical view. The drops of the levels add, so your grid
above the block must hold every point of its M9 straps within 0.24% (1.7 mV at 0.70 V) of ``VDD``
and within 0.48% (3.4 mV) of ``VSS``. That includes the drop along the straps themselves.

The block takes this much because of the connection of each bank to its straps, not its rows. The
worst cell takes 5.54 mV on ``VDD`` and the average cell 0.21 mV. A bank with one strap of a net
over it joins it through only 20 or 22 via stacks, each with one cut on V5, and sign-off draws the
bank's current at the middle of its M4 pins, 2.3 um from the strap on the outer banks. The
sign-off also adds the specification's 2.5 mW to each bank's Liberty power, which doubles the
bank's current. With 2.5 mW for each bank in all, the same analysis gives 6.2 mV at bank 15
(0.89%), an OpenROAD run and not sign-off. ``runs/ir_drop.rst`` traces the drop segment by
segment. The plan gave the block a quarter of the 2%, and release 1.0 keeps the grid that it was
signed off with, so with 1.0 and 1.1 the 0.24% on ``VDD`` is what you have. Release 1.2 changes the
grid over the banks and leaves you more (Changes in release 1.2).

Changes in release 1.1
----------------------

Release 1.1 adds one read-only register, ELIGIBLE at 0x008, which gives the number of users that
passed the gating in the last scan that ran to its end (``interface.rst``, Eligible count). In
release 1.0 the address answers SLVERR. Nothing else that you see at the block changes: the ports,
the pins and their order, the outline, the clocks, the modes and the port budgets are those of
release 1.0. The change is an ECO on the routed database of release 1.0 (``eco1.rst``), so the
1.0 cells keep their places and only new and changed nets are routed again. ``make eco1-handoff``
builds the views of release 1.1 in ``build/eco1/handoff/``, the same files as release 1.0's, and
``make eco1-pins`` compares the pins of the two LEFs shape by shape: in run eco1-3 they were the
same 324 pin shapes.

What changes for you in the views of 1.1, from run eco1-3 against run rebuild-1 (final
extraction and sign-off command):

- Timing: the worst setup path at SS in func and mbist is a release path with +5.6 ps (+5.0 ps in
  1.0), hold at FF is +7.1 ps in every mode (+6.7 ps), and the port budgets are those of 1.0. The
  timing models of 1.1 are written as those of 1.0, one corner a session. ELIGIBLE's read data
  leaves through the same ``axi_rdata`` registers as every other register.
- Size: 117,004 cells against 116,651 (435 added, 82 removed); cell area 15,032.9 um2 against
  14,982.9; 67 more scan flip-flops, so the 16 chains hold 647 to 659 flip-flops (647 or 648 in
  1.0), with the same 18 lockup latches. A tester's chain lengths come from
  ``build/eco1/scan_stitch/chains.txt``.
- Power 93.13 mW at TT on the workload (93.02 mW), static IR drop 1.76% on ``VDD`` and 1.52% on
  ``VSS``, both estimates on the typical-only SRAM view.

``signoff/carluke_cps_eco1.toml`` gave SIGNOFF PASS on that database (29 passed). Run eco1-3 started
from a copy of rebuild-1's build folder. Run clean-1, one ``make signoff`` of ``693b81d`` from an
empty build folder, built both releases again with equal digests for every stage and gave SIGNOFF
PASS for both (``runs/signoff.rst``), so these are the views that ``make`` builds.

Changes in release 1.2
----------------------

Release 1.2 lowers the block's static IR drop so that the levels above keep more of the 2%. It is
a metal-only ECO on the final database of release 1.1 (``eco2.rst``). Every M4 supply pin of a bank
now reaches each M9 strap of its net above it through its own via stack, each stack has three V5
cuts, and the banks' M8 straps are gone. No cell changed, and the ports, pins, outline, clocks,
modes, port budgets, netlist and function are those of release 1.1. ``make eco2-handoff`` builds
the views of release 1.2 in ``build/eco2/handoff/``, and ``make eco2-pins`` found the same 324 pin
shapes as in 1.1 and the same obstructions, every layer over the whole outline.

What changes for you in the views of 1.2, from runs eco2-1 and eco2-so-1 against 1.1:

- Static IR drop 0.77% (5.39 mV) on ``VDD`` and 0.60% (4.23 mV) on ``VSS``, against 1.76% and
  1.52%. The banks now take at most 3.5 mV, and the worst point is a cell at the end of the
  pockets' rows. Both are estimates on the typical-only SRAM view.
- Your grid must hold every point of the M9 straps within 1.23% (8.6 mV at 0.70 V) of ``VDD`` and
  1.40% (9.8 mV) of ``VSS`` (it was 0.24% and 0.48%). The straps over a bank carry all of that bank's current
  (7.04 mA at sign-off). Tapped only at the ends of a bank, 42 um apart, such a strap was derived
  to drop up to 9.3 mV along itself (0.251 ohm/um), more than you have. Taps at most 13.7 um apart
  over the banks keep that drop under 1 mV.
- An OpenROAD analysis fed the straps at such taps (run ir-taps-1). The straps' own share at a
  bank stayed at or under 0.51 mV on ``VDD`` and 0.47 mV on ``VSS``, and the worst point of the
  block came to 5.45 mV (0.78%). At a 42 um pitch the share at a bank was up to 4.5 mV and the
  worst bank took 7.98 mV (1.14%). With taps at the strap ends only, the banks took up to 19 mV.
  Release 1.2 did better than 1.1 at every bank with every feed.
- You must also tap the six narrow M9 pin pieces over the channels between bank pairs. On
  ``VDD`` they are 0.4 um wide at x = 65.1 and 193.9 um, from y = 2.15 to 46.21 um and from 140.63
  to 184.69 um. On ``VSS`` they are 0.1 um wide at x = 127.7 um, from y = 2.12 to 46.48 um and from
  140.36 to 184.72 um. Each is the only M9 connection of its net's rows in that channel. Left
  without a tap, they put the worst cell at 26 mV on ``VDD`` and 39 mV on ``VSS`` in the same
  analysis. These figures are estimates on the typical-only SRAM view (``runs/ir_drop.rst``,
  Tapped M9 straps).
- Timing by routing alone: 602 signal nets have new wires, 579 of them rerouted around the new
  stacks. Setup at SS is +5.55 ps and hold at FF +7.224 ps in the sign-off command (1.1: +5.55 and
  +7.107 ps). The timing models are written as before.
- Less hold margin between the clocks at FF. The rerouted nets moved beside some clock nets, and
  the paths from ``clk`` to ``axi_aclk`` registers now hold with +8.385 ps (1.1: +10.222 ps), those
  the other way with +10.707 ps (+11.418 ps), and the AXI inputs with +8.627 ps (+11.993 ps), all
  after the block's 8 ps of hold uncertainty. If your tree delivers ``axi_aclk`` later than
  ``clk``, 1.2 therefore tolerates 8.4 ps of that skew at FF, where 1.1 tolerated 10.2 ps
  (``runs/eco2.rst``, Hold at TT and SS).
- Power 93.15 mW at TT on the workload (93.13 mW in 1.1).

``signoff/carluke_cps_eco2.toml`` gave SIGNOFF PASS (29 passed) on that database.

Changes in release 1.3
----------------------

Release 1.3 mends two faults of release 1.2 (``eco3.rst``). It is built from the RTL with the mends,
in the outline and with the pins and grid of release 1.2, so its cells, placement, trees and wires
are new. ``make eco3-handoff`` (``make``) builds its views in ``build/eco3/handoff/``, and
``make eco3-pins`` found the same 324 signal and 135 supply pin shapes as in releases 1.0 to 1.2.
Its LEF is the same file as release 2.0's, byte for byte. The clocks, port budgets and modes are
those of 1.2.

What changes for you, from run s28 (``runs/eco3.rst``):

- BIST_STATUS after a core reset with ``rst_n`` first sampled low one or two ``clk`` edges after
  the start write is performed: refused with the previous result kept (``0x0000000A`` after a
  clean run), where 1.2 read aborted (``0x00000010``). At every other edge it reads as before.
- ``carluke_cps_mbist.sdc`` holds no case analysis on the collar selects, so it times the select
  paths at the core period. ``carluke_cps_func.sdc`` and ``carluke_cps_shift.sdc`` are as before.
- The timing models and the SPEF are new. Replace 1.2's at the level above.
- Clock insertion of the registers, from the project's clock check on the final extraction:
  ``core_clk`` 425.0 ps at SS and 259.9 ps at FF, ``axi_clk`` 434.7 and 250.5 ps (1.2: 16.1 ps
  and 2.0 ps apart, now 9.7 and 9.4 ps). The SRAM clock pins are at 329.4 ps at SS and 208.9 ps at
  FF.
- Hold margins between the clocks at FF in the sign-off command, after the 8 ps of hold
  uncertainty: paths from ``clk`` to ``axi_aclk`` registers +19.6 ps (1.2: +8.385 ps), those the
  other way +13.2 ps (+10.707 ps), and the AXI inputs +15.8 ps (+8.627 ps), in every mode
  (``scripts/trace/hold_by_clocks.py`` on the run's timing tables). If your tree delivers
  ``axi_aclk`` later than ``clk``, 1.3 therefore tolerates 19.6 ps of that skew at FF, and 13.2 ps
  the other way.
- Static IR drop 0.82% (5.71 mV) on ``VDD`` and 0.72% (5.05 mV) on ``VSS`` in the sign-off command,
  estimates on the typical-only SRAM view. Your share of the 2% is 1.18% and 1.28%.

Release 2.0 at 950 MHz
----------------------

Release 2.0 is release 1.1's function at 950 MHz in the outline and with the pins of release 1.2,
so it takes the same place in the engine row. What you change at the level above is listed here.

.. list-table:: Clocks and port budgets of release 2.0 (``constraints/g950/``)
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 2.0
   * - ``clk`` period (``core_clk``)
     - 1,176 ps
     - 1,052 ps
   * - ``axi_aclk`` period (``axi_clk``), every second rising edge of ``clk``
     - 2,352 ps
     - 2,104 ps
   * - ``in_valid``, ``in_data``, ``rst_n``, ``in_ready``, and ``scan_in`` in ``func`` and ``mbist``
     - 530 ps
     - 474 ps
   * - ``out_ready``, ``out_valid``, ``out_last``, ``out_data``
     - 470 ps
     - 420 ps
   * - every ``axi_*`` port
     - 1,180 ps
     - 1,055 ps
   * - shift mode
     - 10 ns, 4 ns at the ports
     - unchanged

The budgets still count from the mean clock arrival at the block's registers. The tree of release
2.0 is built from the floorplan and is shorter than that of release 1.x (``plan.rst``, Clock
trees), so a level above that was balanced to the insertion delays of release 1.2 clocks its
registers late against the block. Balance both clock pins again to the insertion delays below,
each corner to its own figure, since the fall from 1.x is larger at SS than at FF.

.. list-table:: Insertion delay of release 2.0 from the clock pin, run s27 (``check_clocks`` on the final database and its extraction, midpoint of early and late arrival)
   :header-rows: 1

   * - Pin
     - SS, register mean (range)
     - FF, register mean (range)
     - Release 1.0, SS and FF
   * - ``clk`` (``core_clk``, 9,975 registers)
     - 309.2 ps (265.5 to 373.8)
     - 201.1 ps (177.1 to 241.6)
     - 469.1 and 283.6 ps
   * - ``axi_aclk`` (``axi_clk``, 544 registers)
     - 320.0 ps (309.9 to 332.7)
     - 192.4 ps (186.4 to 200.9)
     - 473.7 and 274.1 ps
   * - ``clk`` at the 16 SRAM clock pins
     - 238.0 ps (220.3 to 262.2)
     - 160.3 ps (140.5 to 180.8)
     -

The two means are 10.8 ps apart at SS (``axi_aclk`` later) and 8.8 ps at FF (``clk`` later). The
registers on port paths lie within -15.4 to +24.2 ps of their clock's mean at SS and -14.4 to
+18.6 ps at FF on ``clk``, and within -10.1 to -0.4 ps on ``axi_aclk``; the port budgets above
assume 30 ps at most. Sixty-seven port registers of ``clk`` have their clock delayed by one to three
buffers in the block's ECO, so that they meet that window after routing (``plan.rst``).

The block times every path between the two clocks as synchronous, so the skew between the
``clk`` and ``axi_aclk`` pins at your level counts against these hold margins at FF, which are the
sign-off command's worst slacks by launch and capture clock in run s27
(``scripts/trace/hold_by_clocks.py`` on its ``timing/*/FF/sta.tsv``), after the block's 8 ps of
hold uncertainty:

- from ``clk`` registers to ``axi_aclk`` registers +11.9 ps (``u_registers.eligible_sample[0]``),
  so release 2.0 tolerates ``axi_aclk`` up to 11.9 ps later than ``clk`` at FF (1.2: 8.4 ps);
- from ``axi_aclk`` registers to ``clk`` registers +14.9 ps
  (``u_shadow_sets.shadow0_gap_length[1]``), so it tolerates ``axi_aclk`` up to 14.9 ps earlier
  (1.2: 10.7 ps).

At TT these margins are +11.5 and +28.8 ps, and at SS +11.3 and +46.1 ps.

Static IR drop: the block's own drop in run s27 was 6.47 mV (0.92%) on ``VDD`` and 5.17 mV
(0.74%) on ``VSS`` with the M9 straps held at the supply, within the 1.0% per rail that release
1.2 already left to the block. Your grid keeps the rest of the budget, and the tapping rules of
release 1.2 above apply unchanged. Power on the workload test was 104.25 mW at TT in the sign-off
command of run s27 (1.2: 93.15 mW). Both figures are estimates on the typical-only SRAM view.

Run s27 gave SIGNOFF PASS for ``carluke_cps_950`` on these views, whose SHA-256 sums are in
``runs/g950_handoff.sha256``. Release 2.0 is not released yet: the block's own shift simulation
still stands as a miss (``README.md``, Open items).

The block's share of the static drop is 1.0% of the supply on each rail, which its limits hold, so
the level above keeps 1.0% on each rail. Each SRAM is taken at 2.8 mW at its full read rate, in
place of 2.5 mW. Feed the M9 straps as release 1.2 asks, including the six narrow pin pieces
listed under Changes in release 1.2.

Hand-off views
--------------

``make eco3-handoff`` (``make``) builds every view of release 1.3 from its final database and
collects them with their SHA-256 sums in ``build/eco3/handoff/``.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Contents
     - Corner
   * - ``carluke_cps.gds``
     - layout, streamed with the platform's layer map. The SRAM cells are empty, because the
       platform has no SRAM layout, and must be filled from the memory's own GDS at the top.
     - none
   * - ``carluke_cps.lef``
     - abstract with the pins above, obstructions on M1 to M9, and the M9 straps as supply pins
     - none
   * - ``carluke_cps_slow.lib``
     - timing model in ``func``, library ``carluke_cps_slow``
     - SS (0.63 V, 100 C), with the final SPEF
   * - ``carluke_cps_fast.lib``
     - timing model in ``func``, library ``carluke_cps_fast``
     - FF (0.77 V, 0 C), with the final SPEF
   * - ``carluke_cps.v``
     - netlist without tap, filler and decap cells
     - none
   * - ``carluke_cps.spef``
     - parasitics of the routed block. ASAP7 has one set of extraction rules, so this one file
       serves both corners.
     - both
   * - ``carluke_cps_func.sdc``, ``_mbist.sdc``, ``_shift.sdc``
     - the constraints of each mode as read on the final database
     - written at SS, where ``at_mean_arrival`` picks each clock's reference register

Each timing model is written in a session that loads only its own corner's libraries and the final
SPEF, so the FF model never carries SS delays. The session reads the ``func`` SDC without the
driving cells of ``clk`` and ``axi_aclk``, because the model would otherwise count the external
driver into every clock arc. The data inputs keep their ``BUFx2`` drivers, so their setup and hold
values include that driver. Output arcs are tables over the output load, and setup and hold are
single values that do not depend on the input slew.

Timing inside the block
~~~~~~~~~~~~~~~~~~~~~~~

The final reports of the release run of ``9447e03`` (``build/final/timing_*.rpt``, on the final
SPEF) give these worst slacks. They time setup at SS and hold at FF only. The slack check of the
sign-off command, which also times hold at SS and setup at FF and TT, found the same worst slacks.

.. list-table:: Worst slack on the final database (release run of 9447e03)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - ``func``
     - +5.2 ps
     - +6.0 ps, an estimate (write data pins of the bank 1 SRAM)
   * - ``mbist``
     - +5.2 ps
     - +6.2 ps
   * - ``shift``
     - +1,748.6 ps
     - +6.0 ps, an estimate (as in ``func``)

Typical-only SRAM view
~~~~~~~~~~~~~~~~~~~~~~

``fakeram_256x64`` has only a typical Liberty (0.70 V, 25 C), and both the SS and the FF sessions
load it. The constraints derate the SRAM by twice the cell derate (0.90 early and 1.10 late), but
its access time, setup, hold and pin capacitance stay typical values at both corners. You should
read every figure that involves an SRAM pin, and the power and IR figures, as estimates:

- The timing models show only the ports, and every port is registered, so no arc of either model
  passes through an SRAM. Whether the block meets its own period at a corner still depends on the
  SRAM view. In the release run of ``9447e03`` the worst setup paths at SS run from the kept lists
  into the final merge (``u_even_list.list_q[362]`` to ``u_final_merge.mid_entries_q[560]``), and
  no SRAM is part of them.
- Hold at FF on the SRAM input pins rests on the typical hold time of 50 ps, and the worst hold
  of ``func`` and ``shift`` is on such pins.
- Paths from the SRAMs to the read-data registers use the typical access time of 218 ps, derated
  to 240 ps at SS and 196 ps at FF.
