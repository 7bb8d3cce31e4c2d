Scan stitching and clock trees
==============================

Run cts-2 took the placed database of place-2 through ``flow/scan_stitch.tcl``, ``flow/cts.tcl``
(the trees) and ``flow/cts_repair.tcl`` (timing repair) under ``make cts``, at 8 threads. The trees
come from the script of commit ``826faec``, whose tree part is unchanged in the split that followed.
An earlier trial, cts-1, ran on place-1 (older RTL) and is summarized at the end.

Scan stitching
--------------

The 10,364 flip-flops form 16 chains of 647 or 648 stages (a spread of 0.15%). The flops are cut by
x into 16 regions of equal count, and each chain runs up the west half of its region and down the
east half, so it starts and ends at the south edge. The ``axi_clk`` flops stay together within each
half, so a chain changes clock at most twice. That takes 14 ``DLLx1`` lockup latches. Each
``scan_out`` is an AND2 of ``scan_en`` and the chain's last stage.

``scripts/check_scan.tcl`` traces the chains in the database and ``scripts/scan_shift.sh`` shifts
through them in Icarus Verilog. Both pass on the stitched and on the repaired database:

.. code-block:: text

   check_scan: balance        pass  647 to 648 flops a chain, spread 0.15% (allowed 5%)
   check_scan: chain-ends     pass  2 first stages match *_reset.reset_q* (expected 2), 0 chain ends on one
   SCAN PASS: 16 chains, 10364 stages, lengths 647 to 648, 1853 cycles

Clock trees
-----------

The builder made a BUFx12 tree for each clock, with the clock gates' branches built as subtrees of
their own. It left those branches up to 99 ps ahead of the free registers of their clock, which a
placed design cannot absorb. The tree stage now measures each gate's registers against the free
registers of its clock at SS and adds a BUFx2 ahead of an early gate's clock pin, or moves a late
gate one level up the tree, for eight rounds. It added 86 buffers and left every gate within 12 ps.

.. list-table:: Mean offset of gated registers from the free ``core_clk`` registers at SS
   :header-rows: 1

   * - Gate
     - Registers
     - Before
     - After eight rounds
   * - ``u_final_merge.mid_gate``
     - 769
     - -99.1 ps
     - within 12 ps
   * - ``u_output.place0_gate``, ``place1_gate``
     - 768 each
     - -83.9, -85.4 ps
     - within 12 ps
   * - ``u_even_list``, ``u_odd_list`` gates
     - 768 to 770 each
     - -67.4 to -85.1 ps
     - within 12 ps
   * - ``u_shadow_sets``, ``u_shadow_select`` gates
     - 10 to 215 each
     - -33.2 to -62.3 ps
     - within 12 ps
   * - sorter stage gates
     - 122 to 130 each
     - -0.4 to +1.2 ps
     - unchanged

The SRAM clock pins are taken off the net before the tree is built. Each SRAM then gets a BUFx6f of
its own beside its clock pin, fed from the tree four levels above the leaf of its nearest flop, so
it is clocked about 100 ps (SS) ahead of its input registers. The first two attempts show why.
Fed one level above the leaf through the same buffer, the SRAMs came 47 ps after their write-data
registers at FF, and hold repair had added 6,600 buffers with its worst endpoint still on a
write-data pin. Hung on the branch without a buffer, their
clock pins saw up to 154 ps of slew at SS. The ``axi_clk`` tree came out at 204 ps against 462 ps,
and 11 buffers at its root balance it to within 1 ps.

.. list-table:: Trees after repair (cts-2, placement parasitics, clock wires on M5)
   :header-rows: 1

   * - Figure
     - ``core_clk`` SS
     - ``core_clk`` FF
     - ``axi_clk`` SS
     - ``axi_clk`` FF
   * - mean insertion delay
     - 461.4 ps
     - 281.6 ps
     - 470.9 ps
     - 272.7 ps
   * - register clock pins, earliest to latest
     - 443.3 to 506.1 ps
     - 268.3 to 307.1 ps
     - 458.5 to 541.4 ps
     - 264.4 to 285.9 ps

The worst clock-pin slew is 52.9 ps at SS (``u_registers.weights_staging[66]``). The limit of 60 ps
is at the typical corner, which the flow does not load, so the SS figure stands as a bound.

Timing repair
-------------

Setup repair took func from -46.1 ps (323 endpoints) to +0.3 ps at SS. Hold was then repaired in
every mode at FF with a margin of 15 ps.

Consecutive chain stages often lie on different leaves, and 3,662 SI pins missed hold by up to
60 ps. ``repair_timing -hold`` stalled on them in two attempts, adding over 4,000 buffers while the
worst slack stayed where it was, because most of the drivers also feed a functional path. The
repair stage now puts a string of BUFx2 ahead of each such SI pin alone (7,269 buffers), and
``repair_timing`` then added 2,459 buffers in func, none in mbist and one in shift. Its buffer
budget of 3% ended func with six endpoints inside the margin, all with positive slack.

.. list-table:: Hold at FF after repair, as the repair stage reported it
   :header-rows: 1

   * - Mode
     - Worst hold slack
   * - func
     - +4.2 ps
   * - mbist
     - +12.3 ps
   * - shift
     - +15.0 ps (the repair's last line)

What this run leaves open:

- The hold buffers number 9,729, on top of 102,611 cells from synthesis. The SRAM inputs need
  none now. Most are on the scan path, because the chains are ordered by place and not by leaf.
- The setup figures printed at the end of ``flow/cts_repair.tcl`` were not valid. The modes are
  read one after another into that session, and the scan ports kept the 4 ns budgets of shift
  when func was read again, which showed -3,100 ps on paths from ``scan_in``. The figures above and
  ``make reports TIMING_STAGE=cts`` come from sessions of one mode each; since commit ``06a3ed9``
  the stage prints no per-mode figures and ``make cts`` runs those reports.
- The flow's hold repair lifts hold from the lockup latches' outputs in func and mbist, because
  the latches pass data only in shift and the two functional clocks meet there at the AXI clock's
  fall. No sign-off SDC has this exception.

Run cts-3 (second pass)
-----------------------

Run cts-3 is the tree stage of the clean ``make signoff`` run (commit ``c4a4cf9``, 8 threads) on
the placement of place-6 (routability-driven at 0.58, narrow supply via stacks). The scripts of the
tree and repair are those of cts-2, except that ``flow/cts_repair.tcl`` no longer prints per-mode
figures at its end. Lines from ``cts.log`` and ``cts_repair.log``:

.. code-block:: text

   cts: 86 delay buffers ahead of clock gates
   cts: 10 balance buffers on axi_aclk, means now -1.0 ps apart at SS
   cts: 8140 hold buffers ahead of 4041 SI pins
   [INFO RSZ-0032] Inserted 2693 hold buffers.        (func; mbist 2, shift 3)
   cts: core_clk slow insertion 455.6 ps (434.3 to 509.3), spread 75.0 ps over 9863 pins
   cts: core_clk fast insertion 279.2 ps (262.7 to 307.2), spread 44.5 ps over 9863 pins
   cts: axi_clk slow insertion 474.4 ps (433.9 to 546.1), spread 112.2 ps over 519 pins
   cts: axi_clk fast insertion 275.4 ps (255.8 to 292.1), spread 36.3 ps over 519 pins
   cts: worst clock pin slew 58.7 ps (u_shadow_sets.shadow1_gap_length[10]$_DFF_P_/CLK)
   Design area 26293 um^2 56% utilization.

Setup repair after the tree ended at +0.1 ps in func at SS (placement parasitics; 517 cells
resized, 37 buffers). The per-mode reports of ``make reports TIMING_STAGE=cts`` were not run for
this pass; the next figures are those at global route (``runs/route.rst``, run route-3). The gated
branches again start 1 to 78 ps early and are balanced by the 86 delay buffers. The SI hold pass
needed 8,140 buffers, 871 more than in cts-2, and 10,838 hold buffers were added in all.

Trial run cts-1
---------------

The first trial took place-1 (commit ``134998d``) through an earlier tree stage. The SRAMs were
hung on the leaf of their nearest flop and hold was repaired in func only. It gave setup of
-83.6 ps, hold of -60.4 ps in mbist and -70.3 ps in shift, 16,830 hold buffers, a spread of
108 ps at the ``core_clk`` register pins and clock-pin slews up to 128 ps at SS.
