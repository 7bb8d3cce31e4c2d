ECO 2: via stacks over the banks
================================

Release 1.2 takes the block's static IR drop from 1.76% to at most 1.0% of the supply on each
rail. Release 1.1 fed each bank through 20 or 22 via stacks under a strap, each with a single V5
cut, and the level above would have kept only 0.24% of the 2% limit (``runs/ir_drop.rst``). The
change touches only metal and vias over the banks, so it is made the way a metal-only ECO is made
on a block that has taped out: on a copy of the final database of release 1.1, with no cell
added, removed, resized, moved or swapped. The function, netlist, sources, pins and outline of
release 1.1 stay. ``plan.rst`` (Grid of release 1.2) derives the change and its drop.

The make targets named on this page are those of commit ``ead02a4``, at which ``make signoff``
builds and signs off releases 1.0 to 1.2. Release 1.3 is built from the RTL (``plan.rst``, Release
1.3), and the build no longer holds these targets.

What changes
------------

.. list-table::
   :header-rows: 1

   * - Shape over the banks
     - Release 1.1
     - Release 1.2
   * - M8 straps and their M8 to M9 arrays
     - 56 straps, 112 arrays
     - none
   * - via stacks from the M4 supply pins to M9
     - 1,008, on 20 or 22 of the 55 pins under each of the 48 strap crossings
     - 2,640, on every pin under every crossing
   * - cuts on V5 in each bank stack
     - 1
     - 3
   * - signal and clock nets
     - as routed in release 1.1
     - 579 nets routed again around the new stacks and 23 neighbours moved by the router, every
       other wire kept (run eco2-1)

Everything else is release 1.1's. The M9 straps (the supply pins) keep their places and widths,
and the rails, row stacks, cells and fill are untouched. The clock trees keep their cells and
sinks, but 25 of the rerouted nets are tree nets that crossed a bank, so tree latency and skew
were timed again (``runs/eco2.rst``).

How it is made
--------------

``make eco2`` runs the stages on ``build/eco2``, after ``make eco1``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - ``start``
     -
     - a copy of release 1.1's final database
   * - ``grid``
     - ``flow/eco2_grid.tcl``
     - removes the banks' M8 straps, copies the release's stack of each strap crossing onto every
       pin that lacks one, and gives every bank stack the three-cut V5 array
       (``build/eco2/grid/stacks.txt`` lists each crossing's stacks before and after)
   * - ``route``
     - ``flow/eco2_route.tcl``
     - the router's check of the whole die, then a detailed route of only the signal and clock
       nets that a marker between them and a supply net names, with the marker's layer blocked
       0.1 um around it, until the check finds none (``build/eco2/route/cleared.txt``)
   * - ``drc_repair``, ``final``
     - the release's ``flow/drc_repair.tcl`` and ``flow/final.tcl``
     - the router's check once more, then the final database, netlist, abstract, extraction and
       the timing reports of every mode

Judge the grid before you route: ``signoff run signoff/carluke_cps_eco2.toml -D stage=grid --only
ir --out build/eco2/grid_ir`` runs the sign-off command's IR check on the grid database, with the
instance powers of its own power check. ``make eco2-gds eco2-handoff eco2-own-checks eco2-pins``
and ``make signoff-eco2`` then work as for ECO 1. ``eco2-pins`` compares the pins of both
abstracts, which must be equal, and lists where their obstructions differ. ``eco2-drc-windows``
runs the kit's DRC deck on a window over every bank in the GDS of 1.1 and of 1.2 and fails if a rule
marks anything inside the windows of 1.2 that it did not mark in 1.1. ``eco2-grid-picture`` draws
bank 15's grid in both releases (``runs/eco2_grid_bank15.png``).

Figures
-------

.. list-table:: Goals of ``signoff/carluke_cps_eco2.toml``
   :header-rows: 1

   * - Figure
     - Goal
     - Derived from
   * - ``ir_drop_pct``
     - at most 1.0
     - the release's target, half the specification's 2%
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - a metal-only change
   * - ``nets_rerouted``
     - at most 1,158
     - twice the 579 signal and clock nets that the router's check of the grid database finds
       shorting or crowding a new shape, since the router may move a neighbour of each while it
       clears its own violations

The frozen check counted 603 nets rerouted and no cell changed in the sign-off run eco2-so-1, and
the static drop came to 0.77% on ``VDD`` and 0.60% on ``VSS`` (``runs/eco2.rst``). The goal on
``ir_drop_pct`` is release 1.2's own target; the included limits keep the specification's 2% as
the bar of every release.

Timing must hold by routing alone. If a path can only be closed by a cell change, the release is
no longer metal-only, and the changed cell goes under ``except`` in ``[frozen]`` with its reason.
ECO 2 needed none: setup at SS is +5.55 ps and hold at FF +7.224 ps in the sign-off command, against
+5.55 and +7.107 ps in release 1.1.
