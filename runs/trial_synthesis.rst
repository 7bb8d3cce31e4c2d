Trial synthesis and the lane count
==================================

The lane count is the one parameter that moves the size of the block. It was set from a trial
synthesis of the full RTL at both values that the specification allows, with the flow's own
settings (``flow/config.mk``: LVT and SLVT, no ABC adder map, ``-noabc``, ``DFFHQx4`` barred), at
commit ``ce0778f``. Both runs used ``VERILOG_TOP_PARAMS="LANES N"`` and wrote their reports to
``build/trial_synthesis/lanesN``.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flip-flops
     - Clock gates
     - Cell area (um2)
     - SRAM area (um2)
   * - 16
     - 116,271
     - 11,598
     - 35
     - 14,271
     - 11,008
   * - 8
     - 101,519
     - 10,325
     - 33
     - 12,485
     - 11,008

The lines below are from ``synth_stat.txt`` of the two runs::

   == 16
      116271 2.53E+04 cells
       11598 3.38E+03   DFFHQNx1_ASAP7_75t_L
      Chip area for top module '\carluke_cps': 25278.206720
   == 8
      101519 2.35E+04 cells
       10325  3010.77   DFFHQNx1_ASAP7_75t_L
      Chip area for top module '\carluke_cps': 23492.769080

Both counts lie far above the planned 52,000 cells, and 8 lanes comes nearest, so ``LANES`` is set
to 8. The two kept lists and the final merge dominate the count, and they do not shrink with the
lane count: each list still merges a batch into 32 entries, and the final merge is the same at
both values. The lane count moves only the sorter, the key lanes and the transport, about 15,000
cells. Both counts stay within the sign-off size bar of 1.5 times the specification's ceiling of
104,000 cells.

With 8 lanes a scan takes 512 cycles and the block evaluates 8 users per cycle. The testbench
measured 8 users per cycle and 535 cycles of latency against the limit of 544
(``signoff run --only design,bench`` at the same RTL with ``LANES = 8``). The cell area is 39% over the
plan's estimate of 9,000 um2 before scan flip-flops, so the core is sized from the synthesized area
as the floorplan section of the specification derives.

Not run: placement of either lane count, and a synthesis with ABC's own mapping, whose cell count
would differ.
