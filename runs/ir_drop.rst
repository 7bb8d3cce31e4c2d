Static IR drop: the banks' via stacks
=====================================

Sign-off of the release run of ``9447e03`` measures the static drop on the final database with
the M9 straps held at the supply over their whole length. Its IR logs give::

   Net              : VDD
   Worstcase IR drop: 1.23e-02 V
   Percentage drop  : 1.76 %
   Maximum current    : 3.52e-04 A

   Net              : VSS
   Worstcase IR drop: 1.06e-02 V
   Percentage drop  : 1.52 %

The specification planned 3.0 mV (0.43%) within the block. This record traces the difference.
Every figure that involves a bank rests on the typical-only SRAM view and is an estimate.

How the figures were made
-------------------------

The sign-off analysis was repeated in OpenROAD on the release run's final database, with the
instance powers, layer resistances and sources of the sign-off IR script (M9 straps held at the
supply, M8 and M9 at 0.401 ohm per square, V5 11.8 ohm and V8 6.3 ohm per cut) on 4 threads. Its
voltage files for ``VDD`` and ``VSS`` equal those of sign-off byte for byte (session ir-0). Each
variation below then changed one thing in the same session script, and the bank drops were read
from its voltage file. The scripts of these sessions are not part of the repository, because they
repeat a step of the sign-off command.

The voltage file holds one node for each instance supply pin, not the grid's nodes. To read the
grid, ``write_pg_spice`` exported the network of ir-0, and the part of it that joins one bank to
its M9 straps was solved alone with numpy, the M9 nodes held at the supply. That part touches the
rest of the grid only at M9 nodes, so the solve is exact. It gives 12.305 mV at bank 15 on
``VDD`` and 10.619 mV at bank 5 on ``VSS``, as sign-off does. ``write_pg_spice`` stopped with
``map::at`` while writing the current sources, after every resistor had been written, so only
the resistors of the export were used.

Drop map
--------

Every bank's drop is larger than the worst cell's. Over the 729,625 cells the drop on ``VDD``
averages 0.21 mV, with 1.35 mV at the 99th percentile and 5.54 mV at worst
(``sram_clock_buffer_7`` at 40.2, 143.4 um, at the east end of the pocket rows between banks 0
and 1). On ``VSS`` the worst cell takes 4.42 mV in the central band. The banks fall in groups set
by the straps over them:

==================== ================= ======================= =================== ===============
Banks                ``VDD`` M9 straps Stacks from the M4 pins Stack to pin middle ``VDD`` drop
==================== ================= ======================= =================== ===============
8, 15 (south, outer) 1                 20                      2.30 um             12.28, 12.31 mV
0, 7 (north, outer)  1                 22                      2.30 um             11.16, 11.19 mV
11, 12               1                 20                      0.47, 0.45 um       9.03, 9.00 mV
3, 4                 1                 22                      0.47, 0.45 um       8.21, 8.18 mV
9, 14                2, with M8        40                      5.6 and 6.6 um      9.50, 9.50 mV
10, 13               2, with M8        40                      4.7 and 7.4 um      9.37, 9.37 mV
1, 6                 2, with M8        44                      5.6 and 6.6 um      8.64, 8.64 mV
2, 5                 2, with M8        44                      4.7 and 7.4 um      8.52, 8.51 mV
==================== ================= ======================= =================== ===============

``VSS`` follows the same pattern with the nets swapped. Its worst banks, 5 and 2 (10.62 and
10.59 mV), have one strap with 20 stacks, 1.36 and 1.34 um from the middle of their pins. A bank gets M8 straps only of the net
whose M9 straps cross it twice (one of them may only overlap its edge).

Cause
-----

The worst bank's current reaches the M9 strap through 20 via stacks, each carrying 0.352 mA
(sign-off's current file lists the 20 M8 to M9 cuts of bank 15 at 3.518e-04 A, the largest
current of the net). The first derivation differs from the layout in four ways:

#. Current. Sign-off adds the specification's 2.5 mW to the 2.43 mW that the typical Liberty
   gives for the workload's activity, so a bank draws 4.93 mW, 7.04 mA at 0.70 V. The derivation
   took 3.6 mA.
#. Stack count. A stack from an M4 pin is placed only between the places of the banks' M8
   straps of both nets, about 1 um clear of their edges. The M8 straps, 1.6 um wide and 6.075 um
   apart when both nets are counted, leave room for a stack on only 20 to 22 of the 55 pins under
   a strap. Over a bank with one strap of a net, that net's M8 straps are absent from
   the final grid, but the pins at their places have no stack either. ``flow/pdn.tcl`` run again
   in a scratch folder on the release run's scan database gives the same counts, and without the
   banks' M8 straps and their M8 to M9 connection it puts a stack on all 55 pins under every
   strap. The derivation took 55.
#. Stack resistance. Each stack has three cuts on V4, V6, V7 and V8 but one on V5, 23.3 ohm in all
   against the 46.3 ohm of single cuts in the derivation. The single V5 cut takes a third of the
   drop.
#. M4 pins. Sign-off joins the middle of each M4 pin to the SRAM's one supply node through 1 mohm
   and draws the whole current there. The one strap of the outer banks lies 2.30 um from that
   point, which is 11.7 ohm of M4 for 0.352 mA.

============================ ================= ===================
Bank 15, ``VDD``             First derivation  Release run
============================ ================= ===================
bank current                 3.6 mA            7.04 mA
stacks under the strap       55                20
resistance of one stack      46.3 ohm          23.3 ohm
M4 from stack to load point  none              2.30 um, 11.7 ohm
drop at the bank             3.0 mV            12.3 mV
============================ ================= ===================

Together, 7.04 mA over 20 stacks of 23.3 ohm gives 8.2 mV and the M4 run 4.1 mV, the 12.3 mV of
sign-off. The rails, the M8 straps and the M9 straps take none of the bank's drop. Node voltages of
the local solve along the path of bank 15 (``VDD``):

===================================== ================= =============== =========
Segment                               Resistance        Drop            Share
===================================== ================= =============== =========
M9 strap                              held by source    0.00 mV         0%
V8, M8 to M9, 3 cuts                  2.10 ohm          0.74 mV         6%
V7, M7 to M8, 3 cuts                  2.73 ohm          0.96 mV         8%
V6, M6 to M7, 3 cuts                  2.73 ohm          0.96 mV         8%
V5, M5 to M6, 1 cut                   11.8 ohm          4.15 mV         34%
V4, M4 to M5, 3 cuts                  3.93 ohm          1.38 mV         11%
M4 pin, 2.30 um to its middle         11.7 ohm          4.11 mV         33%
total at the SRAM's node                                12.31 mV        100%
===================================== ================= =============== =========

Bank 5 on ``VSS`` has the same stacks (8.20 mV) and a 1.36 um run of M4 (2.42 mV), 10.62 mV in
all.

Variations
----------

Each ir session is a full OpenROAD analysis of ``VDD`` on the release run's final database. The
spread load is the local solve.

========= ========================================================= ============== ==========
Session   Change from sign-off                                      Worst bank     Worst cell
========= ========================================================= ============== ==========
ir-0      none                                                      12.31 mV (15)  5.54 mV
ir-1      M4 at 1e-6 ohm per square                                 8.20 mV (15)   5.54 mV
ir-2      V4 to V8 at 1e-6 ohm                                      5.39 mV (9),   4.95 mV
                                                                    15 at 4.11 mV
ir-3      V5 at 3.93 ohm, as if it had three cuts                   9.54 mV (15)   5.35 mV
ir-4      M8 at 1e-6 ohm per square                                 12.31 mV (15)  5.54 mV
ir-5      SRAM power scaled to 2.5 mW a bank                        6.24 mV (15)   5.54 mV
ir-6      M4 and V4 to V8 at 1e-6                                   0.00 mV        4.95 mV
spread    bank 15's current spread evenly along its 55 pins,        13.01 mV max,
          pins still joined at their middles                        11.92 mV mean
========= ========================================================= ============== ==========

ir-6 leaves no drop at any bank, so the bank's drop lies wholly in its M4 pins and stacks. ir-4
changes no bank, so the banks' M8 straps carry no measurable drop while they take two thirds of the
stack sites. Spreading the current along the pins moves the worst point to the far end of the pins
and leaves the current-weighted mean within 0.4 mV of the point load, so the point load is not the
cause. With a stack on all 55 pins, the same arithmetic gives about 3.0 mV in the stacks and 1.5 mV
in M4 for bank 15, 4.5 mV in all. That figure is derived, not run.

Not checked
-----------

No grid was changed and none went through sign-off. ir-3 changes a resistance only. Whether a
three-cut V5 fits the kit's rules and the routing under the straps was not checked, nor did the
scratch pdngen run without M8 straps go on to routing, DRC or an IR analysis. The SRAM abstract
has no internal grid, so the spread load keeps the tool's joint at the middle of the pins. The
worst cell's drop (5.54 mV, at rows that run about 8.5 um past the last strap of the pocket) was not
traced segment by segment. ``VSS`` was analysed in ir-0 and the local solve of bank 5 only.
Dynamic drop was not analysed.

After ECO 2 (release 1.2)
-------------------------

Release 1.2 puts a stack on every bank supply pin under each strap, gives each stack three V5 cuts
and removes the banks' M8 straps (``doc/plan.rst``, Grid of release 1.2). The sign-off run eco2-so-1
on its final database logs::

   Net              : VDD
   Worstcase IR drop: 5.39e-03 V
   Percentage drop  : 0.77 %

   Net              : VSS
   Worstcase IR drop: 4.23e-03 V
   Percentage drop  : 0.60 %

Both rails are within the 1.0% goal of release 1.2, and no bank is the worst point any more. Bank
figures come from the SRAM nodes of the voltage files, release 1.1 from the sign-off run of clean-1.

==================== ========================== ========================== ======================
Banks                ``VDD`` 1.1                ``VDD`` 1.2                ``VSS`` 1.2
==================== ========================== ========================== ======================
8, 15 and 0, 7       12.28, 12.31, 11.16, 11.19 3.46, 3.47, 3.46, 3.47 mV  2.73 mV
11, 12 and 3, 4      9.03, 9.00, 8.21, 8.18     2.28, 2.27, 2.28, 2.27 mV  2.95 mV
9, 14 and 1, 6       9.50, 9.50, 8.64, 8.64     2.95 mV                    2.29, 2.30 mV
10, 13 and 2, 5      9.37, 9.37, 8.52, 8.51     2.89 mV                    2.84, 2.85 mV
==================== ========================== ========================== ======================

On ``VSS`` the worst bank of 1.1, bank 5 with 10.62 mV, comes to 2.85 mV, and the worst banks of
1.2 are 3, 4, 11 and 12 with 2.95 mV. Every bank figure equals the derivation within 0.01 mV, and the
grid-stage run eco2-grid gave the same figures before any signal was rerouted.

The worst cell is the same as in 1.1 on both rails: ``sram_clock_buffer_7`` at (40.2, 143.4) um with
5.39 mV on ``VDD`` (5.40 mV in clean-1), at the east end of the pocket rows between banks 0 and 1,
and a filler cell at (152.9, 17.8) um with 4.23 mV on ``VSS`` (4.23 mV). ECO 2 does not touch the
rows, so these are the block's figures now. The 5.54 and 4.42 mV above come from the build of
``9447e03``.

The worst bank (bank 15, ``VDD``) now draws 0.128 mA through each of 55 stacks. The segments follow
from the stack's cuts and the M4 run, and their sum equals the bank's figure in the voltage file.

===================================== ================= =============== =========
Segment                               Resistance        Drop            Share
===================================== ================= =============== =========
M9 strap                              held by source    0.00 mV         0%
V8, M8 to M9, 3 cuts                  2.10 ohm          0.27 mV         8%
V7, M7 to M8, 3 cuts                  2.73 ohm          0.35 mV         10%
V6, M6 to M7, 3 cuts                  2.73 ohm          0.35 mV         10%
V5, M5 to M6, 3 cuts                  3.93 ohm          0.50 mV         15%
V4, M4 to M5, 3 cuts                  3.93 ohm          0.50 mV         15%
M4 pin, 2.30 um to its middle         11.7 ohm          1.49 mV         43%
total at the SRAM's node                                3.47 mV         100%
===================================== ================= =============== =========

The M4 run is now the largest part, and it can only shrink with stacks nearer the middle of the
pins, which the M9 straps' places fix. This table is arithmetic on the sign-off resistances, not a
local solve of the exported network as above. The M9 straps are held at the supply over their
length, as before, so the drop along them belongs to the level above (``doc/integration.rst``).

