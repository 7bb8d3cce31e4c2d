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
