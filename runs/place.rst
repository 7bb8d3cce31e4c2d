Placement at 8 lanes
====================

These runs take the full design at ``LANES = 8`` through synthesis, floorplan, scan swap, power grid
and global placement with repair (``make place``), then time every mode at SS with scan flip-flops,
clock gates, 5% derates, the SRAM's 10% derate and the locked uncertainties, with ideal clocks
(``make reports``), and run the CI checks on the placed database (``make ci-flow``).

place-1
-------

The first run used the RTL of commit ``134998d`` with the floorplan change below. Synthesis gave
101,519 cells and 12,485 um2 of standard cells. The core is 254.286 by 182.520 um, and placed
utilization is 54.1%.

The first layout spread the width that the bank rows leave over four shares, with half a share at
each core edge. At 8 lanes those edge strips were 3 um wide and pdngen stopped::

   [WARNING PDN-0178] Remaining channel (2.1600, 45.0810) - (3.1860, 46.1790) on M2 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The outer pairs now stand flush with the core edges and the three channels between pairs share
the rest, 8.18 um each. The grid then built.

Timing missed the 5% target (-59 ps) by far::

   timing: func WNS -160.4 ps TNS -76368.5 ps
   timing: mbist WNS -160.4 ps TNS -76368.5 ps
   timing: shift WNS 3949.6 ps TNS 0.0 ps

The worst paths were of two kinds, both a single register driving hundreds of loads across a
large area, which repair could only serve with a buffer chain:

- ``u_scan_control.read_info_q[0]`` to ``gen_lane[0].u_key_lane.eligible_q``, -160.4 ps. At 8 lanes
  one register selected bank ``l`` or ``l+8`` for all eight lanes, 512 record muxes. Repair built a
  chain of 27 buffers (about 1,000 ps) along the band.
- ``u_sorter.stages[3].passes[1].cut.side_q[3]`` to ``u_odd_list.mid_entries_q[563]``, -146.1 ps.
  The start flag of a kept list, decoded from the sorted step, selected the empty entry in every
  mux of the list's first half, and reached them through 13 buffers of fanout 10.

The RTL fix gives each consumer group its own register one cycle earlier: every key lane registers
the bank select from the access stage, and every pair of a kept list registers its start flag from
the step in the sorter's last stage. The always blocks carry the keep attribute, because flat
synthesis otherwise merges equal registers into one again. Run place-2 measures the change.

The CI checks passed on this database: ``check_floorplan`` (utilization, aspect, bank orientation,
pockets, keep-outs, pin sides, layers), ``check_design`` in every mode (no query matches nothing, no
unconstrained endpoint, legal macros, every supply pin on its net, both grids whole), and
``signoff run --early`` with lock, placement, exceptions, constrained and sdc passing (SIGNOFF
PARTIAL, 76,323 timed endpoints, 4 exceptions, none of them excepting an endpoint).

Not checked on this run: hold (no clock tree yet), pocket densities, the Vt mix and 684 slew
repairs' effect on area.

place-2
-------

The second run used commit ``5200306``, which adds the select registers. Synthesis gave 102,611
cells (39 more flip-flops, 10,364 in all) and 12,650 um2. The core grew to 255.150 by 182.520 um,
and placed utilization is 54.2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - func WNS at SS
     - -160.4 ps
     - -3.7 ps
   * - func TNS at SS
     - -76,368.5 ps
     - -8.6 ps
   * - mbist WNS at SS
     - -160.4 ps
     - -3.7 ps
   * - shift WNS at SS
     - +3,949.6 ps
     - +4,052.8 ps
   * - slew repairs
     - 684 nets, 1,622 buffers
     - 612 nets, 1,486 buffers
   * - placed utilization
     - 54.1%
     - 54.2%

The report lines of place-2::

   timing: func WNS -3.7 ps TNS -8.6 ps
   timing: mbist WNS -3.7 ps TNS -8.6 ps
   timing: shift WNS 4052.8 ps TNS 0.0 ps

Six endpoints still miss, by at most 3.7 ps: ``gen_lane[6].u_key_lane.partial_q[10]``, two bits of
``u_final_merge.mid_entries_q`` and three of ``u_even_list.mid_entries_q``. That is within the 5%
target of the period (-59 ps), and the clock tree and its repair come next. The mbist figures equal
the func ones because no collar path is near critical in either mode.

A query of the placed database counts 25,691 SLVT cells of 111,371 (23.1%, limit 32%). That count
was made by hand in OpenROAD. The project's own Vt check is not written yet. The CI checks pass on
this database as on place-1. The layout picture ``runs/place_layout.png`` is from this run: the
banks in blue, flip-flops in red, other cells in yellow. The pockets hold the bank registers and
collars, and the kept lists and the final merge form the large clusters in the band.

Pocket density
~~~~~~~~~~~~~~

The pockets were measured on place-2 as the cell area whose centres lie in each pocket, over the
pocket's area between the core edge and the band (a query by hand in OpenROAD, not a committed
check). Every pocket stays under the 60% at which the key lanes would have to leave it, so the
24 um width stands. It leaves room for the hold buffers on the SRAM inputs that the clock tree
stage will add.

.. list-table::
   :header-rows: 1

   * - Pocket (x in um)
     - South row
     - North row
   * - 19.9 to 41.9
     - 19.3%
     - 27.7%
   * - 85.8 to 107.8
     - 22.4%
     - 57.5%
   * - 151.7 to 173.7
     - 30.5%
     - 38.7%
   * - 217.6 to 239.6
     - 22.2%
     - 23.2%

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each CI check of the flow was run once on a damaged copy of a placed database and failed as it
should: a bank rotated and ``clk`` moved to the east edge (``check_floorplan`` orientation and pin
sides), an SDC without output delays and with an unknown port (``check_design``, 98 unconstrained
endpoints and one query that matches nothing), a bank moved onto another (illegal placement and a
broken VDD grid), and one disconnected VDD pin (supply pins). ``check_power_grid`` alone missed the
last case, so ``check_design`` also checks every supply pin. That check found that the cells added
by repair had no supply connection, and ``flow/place.tcl`` now runs ``global_connect`` after repair.
Global placement is not timing-driven (``GPL_TIMING_DRIVEN`` is 0), because at this size it took
over 40 minutes. Timing repair runs after placement in func only.


Routability of the placement (runs place-3 to place-6)
------------------------------------------------------

The first full pass (``runs/route.rst``) showed that the placement of place-2 packs the centre of
the band between the bank rows so tightly that global routing clears its overflow only by detours,
and that detailed routing does not converge there. These runs judge placements before the tree,
with a global route of the placed database (``make congestion``, ``flow/congestion.tcl``: nets of
200 sinks or more, the clock nets before the tree, are left out; 20 extra iterations at most), and
setup in func at SS with parasitics from those routes. Each placement starts from the power grid
of place-2 (commit 2d0077e, pdn stage) with the repairs of ``flow/place.tcl``; the probes ran on 3
or 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Global-route adjustment
     - Setup after placement repair
     - Extra iterations to no overflow
     - Wire length
     - Setup at global route (WNS / TNS)
   * - place-2
     - density 0.62
     - 0.25 on M2 to M7
     - -3.7 ps
     - 15
     - 1,288,303 um
     - -339.1 ps / -125.7 ns
   * - place-3
     - routability-driven, density 0.62
     - M2 0.5, M3 0.4, M4 to M7 0.25
     - -47.9 ps
     - 1 overflow left after 20
     - 1,632,933 um
     - -337.0 ps / -147.1 ns
   * - place-4
     - routability-driven, density 0.58
     - M2 0.5, M3 0.4, M4 to M7 0.25
     - -86.2 ps
     - 17
     - 1,593,806 um
     - -289.6 ps / -60.1 ns
   * - place-5
     - density 0.56
     - M2 0.5, M3 0.4, M4 to M7 0.25
     - -12.9 ps
     - 96 overflows left after 20
     - 1,412,316 um
     - -870.6 ps / -583.9 ns
   * - place-4
     - routability-driven, density 0.58
     - 0.25 on M2 to M7
     - -86.2 ps
     - 6
     - 1,532,734 um
     - -127.0 ps / -19.5 ns
   * - place-2
     - density 0.62
     - 0.25 on M2 to M7, ``-resistance_aware``
     - -3.7 ps
     - 15
     - 1,277,184 um
     - -241.6 ps / -12.7 ns
   * - place-6
     - routability-driven, density 0.58, narrow via stacks
     - 0.25 on M2 to M7
     - -4.5 ps
     - 1
     - 1,257,565 um
     - -44.3 ps / -3.1 ns

Less capacity on M2 and M3 made every placement worse: the router then detours more, not less. The
routability-driven placer at 0.58 (place-4) did not reach its own congestion target (its estimate
stayed at 1.27 in the worst 0.5% of bins, and it raised the density where it inflated cells to
0.65), but it spread the centre of the band: with the flat adjustment its global route needed 6
extra iterations against 15, for 19% more wire and 212 ps less setup miss. A uniform density of 0.56
without inflation (place-5) left the blocks as dense as before and overflowed. Resistance-aware layer
assignment moved the long nets of place-2 to M6 and M7 and cut the total setup miss tenfold, without
changing the overflow. ``flow/config.mk`` therefore places routability-driven at 0.58 and
``flow/route.mk`` routes resistance-aware (commits 06a3ed9 and c4a4cf9).

Run place-6 is the placement of commit 06a3ed9 as committed: the settings of place-4 on the new
power grid, whose supply via stacks are three cuts wide instead of the full strap width (``flow/pdn.tcl``,
``runs/route.rst``). The stacks had closed the vertical tracks under every M9 strap. The router's
M3 resources rose from 1.34 to 1.72 million, M5 from 1.21 to 1.49 and M7 from 1.04 to 1.27 million,
and one extra iteration cleared the overflow; setup at global route is -44.3 ps without the
resistance-aware layer choice. This gain came more from the grid than from the placer.

The layout of place-6, from ``make picture PICTURE_STAGE=place``: the centre of the band has gaps
between the cells, and the pockets between the banks stay mostly empty.

.. image:: place6_layout.png
