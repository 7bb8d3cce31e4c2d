Release 2.0: speed grade of 950 MHz
===================================

Release 2.0 is built by ``make g950`` into ``build/g950`` from the source copy that
``make g950-sources`` makes (release 1.0's sources with ``eco/eco1`` and ``eco/g950`` applied). The
runs below were made in the build folder of run s21, whose 1.x stages stay as that run left them.
Bank figures rest on the typical-only SRAM view and are estimates.

Run s25-synth: synthesis at 950 MHz
-----------------------------------

``make g950-synth`` ran Yosys on the copy with the 950 MHz constraints, and ABC mapped with
``-D 1052``. The netlist is byte-equal to release 1.1's (``build/eco1/synth/carluke_cps.v``), so the
map does not depend on the period here::

   Using ABC speed script.
   abc -script .../abc_speed.script ... -D 1052

98,481 cells and 23,229 um2 with the SRAMs (11,150 um2 of standard cells), against the size bar of
156,000 cells (1.5 times the ceiling of 104,000).

Placed trial
------------

Trial 1 was ``make g950-place`` with release 1.0's grid stage (``G950_PDN_SCRIPT=pdn``, since the
grid of 2.0 was still being written) and the placement settings of 1.x, which repair a fifth of the
violating endpoints (``REPAIR_TNS_PERCENT = 20``) with no margin. Its repair stopped at -97.8 ps::

   [INFO RSZ-0099] Repairing 545 out of 2728 (20.00%) violating endpoints...
       final |      28 |    3160 |      214 |      2 |   128 |    +0.2% |  -99.546 | ...
   [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path ran from the sorter's last stage into the first half of the odd list. It ended on an
``AO32x1`` that drove 22 fF at a slew of 240 ps, which added 114 ps of delay and took the setup time
of the capture register to 58 ps. The repair had not reached it. Trial 2 ran ``repair_timing
-setup -setup_margin 10 -repair_tns 100`` once more on trial 1's placement (outside make, 4
threads, about 15 minutes). Every violating endpoint was repaired, for 0.1% more cell area::

   [INFO RSZ-0099] Repairing 1368 out of 1368 (100.00%) violating endpoints...
       final |       7 |     987 |      106 |      1 |   123 |    +0.1% |   10.011 |   -23776.0 |        0.0 |      0 | ...
   worst slack max 5.8
   tns max 0.0

``scripts/path_families.tcl`` gave the worst path of each family at SS with ideal clocks:

.. list-table:: Placed trial at 1,052 ps, func at SS, ideal clocks
   :header-rows: 1

   * - Family
     - Trial 1
     - Trial 2
     - Data path, trial 2
   * - key lane
     - -58.1 ps
     - +5.8 ps
     - 983.0 ps
   * - list, first half
     - -97.8 ps
     - +5.8 ps
     - 963.6 ps
   * - list, second half
     - -85.2 ps
     - +6.9 ps
     - 972.8 ps
   * - final merge
     - -74.6 ps
     - +7.7 ps
     - 968.9 ps
   * - output places
     - -60.5 ps
     - +7.3 ps
     - 976.0 ps
   * - sorter
     - +203.7 ps
     - +202.1 ps
     - 777.7 ps
   * - transport
     - +380.9 ps
     - +378.1 ps
     - 602.3 ps
   * - candidate port (``out_ready`` in)
     - +107.3 ps
     - +106.9 ps
     -
   * - ingest port
     - +284.1 ps
     - +282.7 ps
     -
   * - ``rst_n``
     - +195.7 ps
     - +195.7 ps
     -
   * - AXI4-Lite ports in
     - +709.6 ps
     - +709.4 ps
     -
   * - ``core_clk`` to ``axi_clk``
     - +382.4 ps
     - +380.6 ps
     -
   * - ``axi_clk`` to ``core_clk``
     - +774.8 ps
     - +774.6 ps
     -
   * - SRAM read, write
     - +747.3 ps, +789.6 ps
     - +746.4 ps, +788.8 ps
     -

Trial 2 is within the placed target of 5% of the period (52.6 ps) with 5.8 ps to spare, so no
register stage is added and the RTL stays that of release 1.1. Its SLVT share is 26.2% (26,396 of
100,778 cells). The flow of 2.0 now repairs every endpoint with a 10 ps margin at placement and
after the tree (``flow/g950.mk``). The same families at 850 MHz, from the final database of release
1.2 in run s21, are in ``doc/plan.rst`` (Timing budget).
