ECO 1: eligible count
=====================

Release 1.1 adds the read-only register ELIGIBLE at 0x008 (``interface.rst``, Eligible count).
It is made as an ECO on the routed final database of release 1.0, so the release's RTL and flow
scripts stay as they are and ``make`` still rebuilds release 1.0. The RTL change is a patch in
``eco/eco1``, which ``make eco1-sources eco1-synth`` applies to a copy of the sources under
``build/eco1/src`` and synthesizes with the flow's own settings into
``build/eco1/synth/carluke_cps.v``. ``make eco1`` then carries that netlist into the release
database and finishes it with the release stages.

The make targets named on this page are those of commit ``ead02a4``, at which ``make signoff``
builds and signs off releases 1.0 to 1.2. Release 1.3 is built from the RTL (``plan.rst``, Release
1.3), and the build no longer holds these targets.

What the patch changes
----------------------

The patch adds registers and changes the inputs of others. It never removes a register, a port or
a clock gate, and it adds no clock gate. Each register keeps the name that synthesis gives it, so
the equivalence check matches the ECO's layout against the ECO's netlist register by register.

.. list-table:: Endpoints of the patch (run eco1-1)
   :header-rows: 1

   * - Kind
     - Registers
     - Flip-flops
     - Domain
   * - new
     - ``u_eligible_count``: ``lane_passed_q``, ``sum_q``, ``eligible_count``
     - 34
     - ``core_clk``
   * - new
     - ``u_scan_control``: bits 11 and 12 of the step tags (``access_info_q`` to
       ``keyed_info_q``), which release 1.0 dropped because nothing read them
     - 7
     - ``core_clk``
   * - new
     - ``u_registers``: ``eligible_sample`` and ``eligible_copy``
     - 26
     - ``axi_clk``
   * - changed
     - ``u_axi_slave``: ``axi_rdata[12:0]``, ``axi_rresp[1]`` and ``axi_bresp[1]``, because
       0x008 is now mapped and read
     - 15
     - ``axi_clk``

How the patch is made
---------------------

Synthesis maps the whole top module with ABC, so a small RTL change moves gates and nets far
from it, and names of gates and nets do not carry from one netlist to the other. Register names
do. The patch is therefore found by function, not by structure.

1. ``scripts/eco_cones.py`` reads the release's final netlist and the ECO's netlist and
   simulates both on the same random values of the ports, register outputs and SRAM outputs
   (``scan_en`` and the clocks held at 0). Each bus is drawn as one word, in a quarter of the
   patterns as a number below 32, so that address decodes and equal compares are exercised.
   Eight chunks of 8,192 patterns are run. An endpoint (flip-flop data input, clock-gate enable,
   SRAM input or output port) is new if the release lacks it and changed if any pattern gives
   it another value.
2. The script walks the cone of each new and changed endpoint from the ECO's netlist back to
   registers and ports that exist in both. A net that has the same values as a net of the
   release, and shows at least 32 ones and 32 zeros in the first chunk, is taken from the
   release (its driving gate, not a buffered copy). Every other gate of the cone is new. The
   result is a plan, ``build/eco1/patch/plan.txt``.
3. ``flow/eco1_patch.tcl`` makes the plan on the release database. New gates are named
   ``eco1_`` and the synthesized name, and new registers keep their netlist names. A new
   flip-flop becomes the scan flip-flop ``SDFH`` of the same drive, as ``flow/scan_swap.tcl`` does.
   A changed endpoint is moved to its new net, and every release gate that then drives nothing is
   removed, with the gates behind it. Each new cell is placed at the mean of its neighbours
   (drivers for inputs, loads for outputs), and ``detailed_placement`` legalizes the new cells
   alone while every release cell is locked. The stage stops if a release cell moved.
4. The stage writes the patched netlist, and ``eco_cones.py --check`` simulates it against the
   ECO's netlist. Every endpoint must agree on all 65,536 patterns, or make stops.
5. The wires of every new net and of every net whose pins changed are cleared, and only those
   nets are routed again: an incremental global route in the patch stage, then
   ``flow/eco1_route.tcl``, which runs the detailed router with the release wires in place. If the
   router stops with DRT-1231 (a pin without access point), the nets of that pin's cell are
   cleared too and it runs again, as ``flow/eco_route.tcl`` does. If it ends with violations,
   the wires of every net that a marker names, and of every net of a cell that a marker names,
   are cleared and it runs again, up to four attempts in all (``ECO_ROUTE_ATTEMPTS``). With the
   release wires fixed, the router could not reach the pins of some new cells under release
   wires: trial eco1-2 kept 278 markers through 60 iterations. The cleared nets are listed in
   ``build/eco1/route/cleared.txt`` with the reason, and the frozen check counts them as
   rerouted.
6. ``flow/eco1_repair.tcl`` times every mode on the extraction of that route (setup at SS, hold at
   FF) and repairs the modes that miss: slew and capacitance, setup to the 5 ps margin of the
   release ECO (``ECO_SETUP_MARGIN``) by sizing and Vt swaps, then hold. The 10 ps hold margin
   (``ECO_HOLD_MARGIN``) applies to the changed endpoints alone, the data and scan inputs that a
   net created or rewired by the patch reaches (``build/eco1/patch/rerouted.txt``). Those get a
   string of ``BUFx2`` ahead of the pin, 10 ps a buffer, ahead of a data input only as far as
   30 ps a buffer of setup slack at SS allows. Every other endpoint met sign-off in release 1.0
   and is repaired only below 0 ps, by the hold repair of the resizer. In trial eco1-2 the margin
   held on every endpoint, and most of its 341 hold and scan-input buffers went to release
   endpoints between 0 and 10 ps that the patch had not touched. The stage reports no timing
   after its own repair: in trial eco1-2 its estimate from global routes, read over the
   extraction in the same session, gave figures that the extraction of the routed repair did not
   bear out (``runs/eco1.rst``). The extraction of the repair's route gives the timing after it.
   The repairs are routed by the same route stage.
7. The release stages then run unchanged on ``build/eco1``: the Vt swaps
   (``flow/eco_swap.tcl``, ``flow/eco_swap_apply.tcl``), the routing repair
   (``flow/drc_repair.tcl``), the final database and its extraction, and the timing reports.

Random simulation cannot prove that an endpoint is unchanged, and a missed change would leave the
layout short of the ECO's function. The sign-off check ``equiv`` compares the ECO's final netlist
with its synthesized netlist and is the proof. Run it as described under Checks.

Clocks of the new flip-flops
----------------------------

No tree is built again. Each new flip-flop takes its clock from an existing leaf net, by these
rules:

- The leaf belongs to the flip-flop's own domain: the ``core_clk`` tree (port ``clk``) for the
  count and its pipeline, the ``axi_clk`` tree (port ``axi_aclk``) for the AXI copy. The domain
  comes from the clock of the register in the ECO's netlist, which must be a clock port reached
  through buffers alone.
- The leaf is ungated. Its path to the port passes buffers and inverters only, never an ``ICG``.
  A flip-flop behind a clock gate that is shut while the engine is idle would miss the edges
  that clear it on a core reset (design review E1-7).
- Among the leaves that qualify, the one with a sink nearest the flip-flop is taken. A leaf takes
  no more sinks than the widest leaf of the tree already has (20), and at most four new ones.
- A flip-flop whose leaf has no sink within 10 um of it is moved to that leaf's nearest sink, and
  the legalization puts it in the free site nearest there. Its data wires then grow, not the
  leaf. In trial eco1-2 the flip-flops stayed at the mean of their logic, up to 89 um from their
  leaf's nearest sink; those leaves, extended on thin metal, clocked the new flip-flops up to
  107 ps after the flip-flops that feed them, and their scan and data inputs missed hold by up
  to 71.9 ps at FF. A leaf wire of 10 um adds about 1 ps.

After the connections, the stage traces every new clock pin again to its port and stops if the
pin is driven by anything but a tree buffer, if a clock gate lies on the way, or if the port is
not that of the flip-flop's domain. ``build/eco1/patch/clocks.txt`` lists each flip-flop with its
domain, its leaf, its distance to the leaf's nearest other sink and the distance that it was moved,
in um.

Scan chains
-----------

Every new flip-flop joins one of the 16 chains of release 1.0 between two neighbours of its own
domain, so no lockup latch is added. The stage takes the segment that adds the least wire, in a
chain that stays within 12 flip-flops of the shortest (1.8%, against the 5% allowed). The domain
with fewer such segments (``axi_clk``) is placed first. The stage checks
that the segment is wired as the release's chain list says, and writes the ECO's own list,
``build/eco1/scan_stitch/chains.txt``, in the same format. The scan shift simulation and the
scan check read that list and the ECO's database when you run them with ``BUILD=build/eco1``.

Figures
-------

The ECO's netlist (``make eco1-synth`` on the patch of the RTL) and the plan and patch of run
eco1-1 give the size of the patch.

.. list-table:: Patch of run eco1-1
   :header-rows: 1

   * - Item
     - Count
   * - new and changed endpoints
     - 67 and 15
   * - gates of the new cones
     - 352, of which none is a spare
   * - release nets that the new cones reuse
     - 119
   * - cells added (flip-flops and gates)
     - 419
   * - release cells removed (old cones of the 15 changed endpoints)
     - 80
   * - release cells moved
     - 0
   * - nets created, nets cleared for routing
     - 419, 628
   * - new flip-flops on chains 0 to 6
     - 9, 11, 11, 11, 12, 2, 11 (chains 7 to 15 none)
   * - chain lengths
     - 647 to 659 flip-flops (1.82%), 18 lockup latches as in release 1.0
   * - leaves that clock the new flip-flops
     - 21, every one ungated and of the flip-flop's own tree

The sign-off check ``frozen`` compares the ECO's final layout with the release's. Its goals in
``signoff/carluke_cps_eco1.toml`` are derived from the patch, with room for the repair, which
adds at most two delay buffers for each of the 82 new and changed endpoints and for each of the
67 new scan inputs (298 cells, each with one new net and one split net).

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derived from
   * - ``cells_added``
     - at most 717
     - 419 of the patch and 298 of the repair
   * - ``cells_removed``
     - at most 82
     - the old cones, listed by name under ``except`` in ``[frozen]``: 80 synthesized gates and, on
       the database that ``make`` builds, 2 wire buffers of the release's repair on them
   * - ``cells_moved``
     - 0
     - every release cell is locked while new and resized cells are legalized
   * - ``nets_rerouted``
     - at most 1,224
     - 628 of the patch and 596 of the repair

The goal of 80 removed cells was found on the final database of the release run of ``9447e03``.
The database that ``make`` builds since ``16b7713`` (run rebuild-1) carries the same 80 gates and
two repair buffers, ``wire4967`` and ``wire4968``, on the nets of those cones, so the patch of run
eco1-3 removed 82 cells, and ``except`` and the goal name them. This was found from the patch
stage's list of removed cells before any later stage ran on that database. A rebuild of release
1.0 whose gates are named otherwise changes the names under ``except``, and the check then names
the cells that it does not expect.

Running the ECO
---------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it builds or runs
   * - ``make eco1-sources eco1-synth``
     - the patched copy of the sources and its netlist
   * - ``make eco1``
     - every stage, into ``build/eco1/final`` with timing reports of every mode
   * - ``make eco1-gds``, ``eco1-views``, ``eco1-handoff``, ``eco1-picture``, ``eco1-reports``
     - the release targets on the ECO's final database
   * - ``make eco1-own-checks``
     - the own checks on the ECO's final database and chain list

Run eco1-1 made the plan and the patch, and trial eco1-2 ran every stage of ``make eco1`` on the
release database of ``9447e03`` at 4 threads. Run eco1-3 ran ``make eco1`` with the stages of
``b37cb8b`` on rebuild-1's database, the one that ``make`` builds, at the committed thread counts,
and then ``make signoff-eco1``: every own check passed, the pins of the two abstracts are equal,
and the sign-off command gave SIGNOFF PASS (``runs/eco1.rst``). Run clean-1, one ``make signoff``
of ``693b81d`` from an empty build folder, built release 1.0 and this ECO with the same stage
digests and gave SIGNOFF PASS for both releases.

``make eco1`` needs the release's final database, netlist and chain list, and builds them first
if they are missing or stale. The ECO targets call the release targets with ``BUILD=build/eco1``
and take the ECO's final files as they are (make's ``-o``), so those targets never rebuild a
release stage into the ECO's folder.

Checks
------

Run the sign-off command's layout comparison and equivalence on the ECO, once
``build/eco1/final`` exists::

   signoff run signoff/carluke_cps_eco1.toml --only frozen,equiv -j 4

``make eco1-own-checks`` runs the scan, collar, Vt, layout and clock checks and the scan shift
simulation on the ECO's final database, with the ECO's chain list, and the four-state reset
simulation of the ECO's RTL copy (after that of the release RTL). ``make eco1-pins`` compares the
pins of the two abstracts, and ``make signoff-eco1`` runs all of these and the whole sign-off run
of ``signoff/carluke_cps_eco1.toml``.
