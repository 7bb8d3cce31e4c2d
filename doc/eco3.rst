ECO 3: BIST status and collar select timing
===========================================

Release 1.3 reports a core reset one or two ``clk`` edges after a BIST start write as a refusal,
and times the collar select paths to the SRAM inputs at the core period. Otherwise it has the
function of release 1.2. It is built from the RTL with the mends, in the outline, pins and grid of
1.2, and ``plan.rst`` (Release 1.3) gives the reason for a new run rather than a change of 1.2's
database.

BIST status after an early core reset
-------------------------------------

The start is accepted only at the core's idle test, where ``bist_running`` rises (``plan.rst``,
Start and refusal). The AXI side's result block records aborted only once the run has started, and
counts a core reset between the core's acknowledge of the request and the idle test as a refusal.
``eco/eco3/rtl.patch`` changes ``rtl/cps_registers.v`` alone:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - aborted set on a core reset
     - after the acknowledge (``run_taken`` or ``bist_acknowledge``)
     - after the run started (``run_started``, set from ``bist_running``, or ``bist_running`` at the
       edge where the reset is first seen)
   * - refused set on a core reset
     - while a start is pending, requested or written
     - also after the acknowledge and before the idle test

``run_started`` is one new ``axi_clk`` flip-flop, cleared by either reset and by the report. The
status events of ``interface.rst`` (BIST status events) hold as written, and a core reset at s+3 or
later aborts the run as before.

``eco/eco3/tb.patch`` adds a case to the ``bist`` run of the testbench. After a complete run, once
without a fault and once with a stuck cell, it resets the core with ``rst_n`` first sampled low at s,
s+1, s+2 and s+3 and checks BIST_STATUS and BIST_FAIL_BANKS after each: refused with the previous
result kept at s, s+1 and s+2, aborted with the other fields cleared at s+3. On the RTL of releases
1.1 and 1.2 the four cases at s+1 and s+2 fail (``runs/eco3.rst``).

The term ``bist_acknowledge`` in the refusal condition is redundant by reasoning. At every
``axi_aclk`` edge at which the acknowledge is high, ``bist_request``, ``run_taken`` or
``bist_report`` is high too, so a mutant that drops the term survives the testbench. It was not
proved, and it is kept so that the condition names the moment of the acknowledge itself.

Collar select paths
-------------------

Each bank's ``bist_select_q`` drives the 74 collar muxes in front of its SRAM inputs. A select
must settle within one core period less the SRAM setup, or the first write of a run at address 0
is lost, so the select paths are timed at the core period in ``mbist``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Collar selects
     - Reason
   * - ``func``
     - held on the functional side
     - times the functional paths into the SRAMs with no exception on any SRAM pin
   * - ``mbist``
     - free
     - times each select through its muxes, and both sides of every mux, at 1,176 ps
   * - ``shift``
     - free
     - as before

The stage scripts lift a mode's case analysis before they read the next mode's file, so the slew
and hold repairs after the trees, and the routed ECO's repair of a mode that misses, see the select
paths in ``mbist``. Setup is repaired in ``func`` before routing, as in every release. The ``mbist`` timing
report (``flow/report_timing.tcl``) stops unless all 1,184 SRAM inputs are timed through a select,
and prints the worst setup at SS and hold at FF of those paths. ``scripts/check_collar.tcl`` also
fails on a select that is constant or untimed in ``mbist``.

Release 2.0 takes the same mends, because its source copy applies ``eco/eco3`` and its ``mbist``
constraints leave the selects free too. Its figures in the README were taken before them.

Building and checking
---------------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it builds or runs
   * - ``make eco3-sources``
     - the source copy in ``build/eco3/src``: release 1.0's sources with the patches of
       ``eco/eco1`` and ``eco/eco3``, and the mode constraints
   * - ``make eco3-synth``, ``eco3-place``, ``eco3-cts``, ``eco3-route``, ``eco3``
     - the release stages up to the final database, with ``flow/eco3.mk`` and release 1.2's grid
       stage (``flow/g950_pdn.tcl``)
   * - ``make eco3-handoff``
     - the GDS, LEF, Liberty at SS and FF, netlist, SPEF and the SDC of each mode, with SHA-256 sums
   * - ``make eco3-own-checks``
     - scan, collar, Vt, outline and clock checks, shift simulation and four-state simulation
   * - ``make eco3-pins``
     - the signal pins of the abstract against release 1.0's floorplan and its supply pins against
       release 1.0's grid, both equal to those of 1.1 and 1.2
   * - ``make signoff-eco3`` (``make signoff``)
     - all of these and the run of the sign-off command on ``signoff/carluke_cps_eco3.toml``

``signoff/carluke_cps_eco3.toml`` includes the limits of the specification unchanged. Its
``[frozen]`` table keeps the ports, pins, pin order and outline of release 1.0's floorplan
database, and its goal holds the static IR drop at 1.0% per rail, as for release 1.2.
