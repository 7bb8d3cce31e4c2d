Pin order: the frozen north edge written as it is placed
=========================================================

The LEF abstract of release 1.0 has ``axi_aresetn`` between ``axi_araddr[11]`` and
``axi_arready`` and an empty place after ``axi_aclk``, where the specification had put
``axi_aresetn``. The floorplan script listed the north pins as ``axi_aclk axi_aresetn axi_aw*
axi_w* axi_b* axi_ar* axi_r*``. The pattern ``axi_ar*`` also matches ``axi_aresetn``, so the pin
was placed twice, and the second placement stood. The list counted 109 places for 108 pins, and
the first place of ``axi_aresetn`` stayed empty.

The pins are frozen with the layout, so the specification now takes the order of the frozen LEF,
the empty place included (Pin order in ``doc/interface.rst``).

Fix
---

``flow/floorplan.tcl`` names every pin once. The north list is ``axi_aclk``, an empty element,
``axi_aw* axi_w* axi_b* axi_araddr* axi_aresetn axi_arready axi_arvalid axi_r*``, and the empty
element keeps its place free. ``port_names`` stops on a port that two patterns match. With the
patterns of release 1.0 it now stops with::

   port axi_aresetn matches axi_ar* and an earlier pattern

Run pins-1: the floorplan rebuilt from the release netlist
-----------------------------------------------------------

The floorplan stage of ``882a0b8`` ran on the synthesized netlist of the release run, on 4
threads, the way ``make floorplan`` calls it. It was compared with the floorplan database of the
release run (built at ``a0131a0`` and kept by the run of ``9447e03``) and with the release LEF
abstract (``build/handoff/carluke_cps.lef``, the same bytes as ``build/final/carluke_cps.lef``).
The LEF is written from the final database, whose pins come unchanged from the floorplan.

``scripts/db_digest.tcl`` hashes each DEF section of a database. The digests of the two
floorplan databases are the same line for line (section, SHA-256, lines):

.. code-block:: text

   BLOCKAGES        3e7e4bfe35d5b15d853ae73ad8437ab3e1f7cce4c2e5948aae0dfee43f22d317 5
   COMPONENTS       372e1ba0471df41234799a7181836ac2ce157903688fda6cb505ad802704e538 109638
   GUIDES           e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855 0
   NETS             06d3cbdad99abfc6a99ff4fa8fddbcfb92e96380bfbb6b37e62115854e54fe78 117989
   PINS             2b2daaeb1cf4fd2ad9a5f6f4ff7e82d1a44288029478244e0cb179d10cd5c998 1299
   ROWS             4897fb286f78a5bf80971ff0cb38d12efaa746844d80de88bcc752128e54c9f9 2633
   TRACKS           d9d3e7edec332b971ae8d759192f3d1e697c023dba356ee6e0d7f4056fe16664 33
   other            a0ab061a5fbae54382c7b6c9a6951f48a0aa45ea0d507ea2f9693756503490b8 2

``scripts/pin_list.tcl`` writes one line a signal pin (edge, place on the edge, name, layer and
box). Its lists were diffed:

============================================== ========== ================
Lists compared                                 Pins       Differing lines
============================================== ========== ================
pins-1 floorplan and release floorplan         324        0
pins-1 floorplan and release LEF abstract      324        0
============================================== ========== ================

The summary file ``floorplan.txt`` of the two runs is the same. The north edge of both starts::

   north 1 axi_aclk M5 75.744 186.648 75.768 186.840
   north 2 axi_awaddr[0] M5 77.712 186.648 77.736 186.840
   north 3 axi_awaddr[1] M5 78.720 186.648 78.744 186.840

The later stages were not run on the new floorplan. Their inputs differ from those of the
release run only in the text of ``flow/floorplan.tcl``, and its database is the same in every
section above.

Pin order check
---------------

``scripts/check_floorplan.tcl`` (``make check``, part of CI) now reads the Pin order table of
``doc/interface.rst``, which lists every edge as port names, bit ranges and empty places. It sorts
the placed pins of each edge in the direction in which the table reads that edge, and reads a gap
of more than one pitch as empty places, the pitch being the median gap of the edge. Every edge must match the table place
for place. The check was run on the placed database of the release run, as ``make check`` runs
it, with ``CHECK_SPEC`` pointing at copies of the specification:

=========================================================== ====== =================================================
Pin order table                                             Result Line of the north edge
=========================================================== ====== =================================================
``axi_aresetn`` directly after ``axi_aclk``, no empty place FAIL   place 2 holds (empty), specified axi_aresetn
frozen order, empty place after ``axi_aclk``                pass   108 pins and 1 empty place in the specified order
release 1.0 table, buses without bit ranges                 FAIL   place 3 holds axi_awaddr[0], specified axi_awaddr
frozen order with one item that is not a name or a range    FAIL   pin-table lists the item
no specification file                                       error  cannot read the specification
=========================================================== ====== =================================================

The west, east and south edges passed in every run that could read their rows (84, 99 and 33
pins, no empty place). The run on the new floorplan database was not made, because the check
reads the placed database and the later stages were not run.
