Memory BIST and scan
====================

carluke-cps is tested by two structures. A memory BIST controller in the core domain tests all 16
``fakeram_256x64`` banks in parallel at the core clock, and software starts it and reads its result
over the AXI4-Lite port. Every flip-flop is a scan flip-flop on one of 16 chains, which the flow
stitches after placement. This page tells you how both work, how you run them and what the runs
of the design have shown. Unless a figure names another run, it comes from the release run of
``9447e03``, a ``make signoff`` from a clean checkout that gave SIGNOFF PASS. Its stages up to the
Vt swaps came from the build of the release run of ``a0131a0``, whose inputs are the same.

Memory BIST
-----------

Algorithm
~~~~~~~~~

The controller (``rtl/cps_bist_controller.v``) runs March C- with a solid background. Each element
walks the 256 addresses of every bank at once, one SRAM operation a cycle.

.. list-table:: March C- as the controller runs it
   :header-rows: 1

   * - Element
     - Order
     - Operations
     - Cycles
   * - M0
     - up
     - w0
     - 256
   * - M1
     - up
     - r0, w1
     - 512
   * - M2
     - up
     - r1, w0
     - 512
   * - M3
     - down
     - r0, w1
     - 512
   * - M4
     - down
     - r1, w0
     - 512
   * - M5
     - up
     - r0
     - 256
   * - total
     -
     -
     - 2,560

A zero is written as a word of 64 zeros and a one as a word of 64 ones, because the collar drives
one data bit onto every SRAM data input. A stuck-at-1 cell at address ``a`` first fails the r0 of M1
at ``a``, and a stuck-at-0 cell first fails the r1 of M2 at ``a``, so either is reported at its own
address.

The limit is 3,000 core cycles from the write that starts the run to the first read of BIST_STATUS
that shows it complete. The testbench measured 2,584 cycles (``FIGURE bist_cycles``) in every
complete run of its ``bist`` test, on the RTL and on the final netlist. The 24 cycles above the 2,560
operations are the start's way from the AXI domain into the core domain, the two-cycle idle test,
the five cycles in which the fail flags of the last reads return, and the result's way back to the
register and the status read.

Controller and collars
~~~~~~~~~~~~~~~~~~~~~~

The controller broadcasts one operation a cycle to a collar at each bank (``rtl/cps_bist_collar.v``):
the BIST select, chip enable, write enable, the 8-bit address, the data bit, a read-check flag and
the expected bit. Each collar registers the broadcast beside its bank, so the long wires from the
controller in the centre band to the 16 pockets get a full cycle.

Between the functional registers of a bank and each SRAM input there is exactly one 2:1 mux, whose
select is the collar's own ``bist_select_q`` register and whose BIST side comes from the collar's
registers. That makes 74 muxes a bank (enable, write enable, 8 address bits, 64 data bits) and
1,184 in all. ``scripts/check_collar.tcl`` traces every SRAM input in the database and passed with
1,184 of 1,184 inputs behind one collar mux and no timing exception on any SRAM pin.

The collar compares the bank's read-data register, which also feeds the key lane, with the expected
word three cycles after the broadcast, and registers a fail flag. The read path from the SRAM
therefore carries no extra load. The 16 fail flags return to the controller, which registers them
again and matches them with the address of the read, delayed by five cycles. The controller keeps
the first read at which any bank failed: its address and the mask of the banks that failed there.
The lowest bank in the mask is reported as the failing bank.

``func`` holds every ``bist_select_q`` on the functional side by case analysis, so that it times the
functional paths into the SRAMs alone. ``mbist`` leaves the selects free, so it times each select
through its 74 muxes and both sides of every mux, all at the core period. The ``mbist`` timing
report stops unless all 1,184 SRAM inputs are timed through a select, and prints the worst setup and
hold of those paths, and the collar check fails on a select that is constant or untimed in
``mbist``.

Running BIST over AXI4-Lite
~~~~~~~~~~~~~~~~~~~~~~~~~~~

You start a run and read its result with these registers of the AXI4-Lite slave
(``interface.rst`` has the whole map).

.. list-table:: BIST registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x004
     - STATUS
     - RO
     - 4 BIST running (with the other engine status bits)
   * - 0x040
     - BIST_CONTROL
     - WO
     - 0: write 1 to request a run
   * - 0x044
     - BIST_STATUS
     - RO
     - 0 running, 1 done, 2 fail, 3 refused, 4 aborted, 11:8 failing bank, 23:16 failing address
   * - 0x048
     - BIST_FAIL_BANKS
     - RO
     - 15:0 banks that failed at the failing address

A run goes as follows:

1. Stop sending ingest words and wait until the last candidate list has left the output port.
2. Write 1 to BIST_CONTROL. BIST_STATUS.running reads 1 from then on.
3. Poll BIST_STATUS until running is 0.
4. If done is 1 and fail is 0, every bank passed. If fail is 1, read the failing bank and address
   from BIST_STATUS and the mask from BIST_FAIL_BANKS.
5. Rewrite all 4,096 records before the next command, because a run leaves every record undefined.

The start is accepted only when the engine is idle, at the idle test whose edges ``plan.rst``
(Start and refusal) gives. The core then tests ingest, scan control, the bank access stage, the
output and both list places. If any of them holds work, or the core is reset before the test, the
run does not start: running returns to 0, refused is set and the previous result stays readable. A core reset (``rst_n``) during a run ends it with
aborted set and the other result fields cleared. A start written while running is 1 is ignored.
An AXI reset during a run does not stop it, and BIST_STATUS.running follows the core, so it still
reads 1 until the run ends.

.. list-table:: BIST_STATUS after the runs of the ``bist`` test (final netlist, seed 1)
   :header-rows: 1

   * - Case
     - BIST_STATUS
     - BIST_FAIL_BANKS
     - Meaning
   * - no fault
     - ``0x00000002``
     - ``0x0000``
     - done, no fail
   * - stuck-at-0 in bank 1, address 145, bit 0
     - ``0x00910106``
     - ``0x0002``
     - done, fail, bank 1, address 0x91
   * - stuck-at-1 in bank 15, address 255, bit 3
     - ``0x00FF0F06``
     - ``0x8000``
     - done, fail, bank 15, address 0xFF
   * - stuck-at-1 in banks 5 and 9, both at address 77
     - ``0x004D0506``
     - ``0x0220``
     - the lowest failing bank is reported, the mask has both
   * - stuck-at-0 in bank 2 at address 10, stuck-at-1 in bank 12 at address 200
     - ``0x00C80C06``
     - ``0x1000``
     - the stuck-at-1 fails in M1, before the stuck-at-0 fails in M2

The ``bist`` test also resets the core next to a start, after a run without a fault and after one
with a stuck cell, with ``rst_n`` first sampled low at each of the four edges from s, the edge at
which the start write is performed. The bench finds s from its own view of the write and checks
that ``axi_bvalid`` rises there.

.. list-table:: BIST_STATUS after a core reset next to the start (release 1.3, RTL, previous result ``0x00000002``)
   :header-rows: 1

   * - ``rst_n`` first sampled low at
     - BIST_STATUS
     - Meaning
   * - s, s+1 or s+2
     - ``0x0000000A``
     - refused, the previous result kept
   * - s+3
     - ``0x00000010``
     - the run started and is aborted, the other fields cleared

Fault simulation
~~~~~~~~~~~~~~~~

The SRAM simulation model ``tb/fakeram_256x64.v`` is the project's own. It finds its bank number in
its own instance path (``gen_bank[N]``, in whatever form the RTL, a flattened netlist or Verilator
writes it), so the same model serves the RTL and the netlists. It forces stuck cells that the bench
sets in the variables of ``tb/cps_fault_pkg.sv``: up to four entries of bank, address, bit and
value, applied to the word as it is written and as it is read.

The ``bist`` test of ``tb/cps_tb.sv`` runs BIST once without a fault and then once for each bank
and each stuck value, 32 runs, at a random address and bit (bank 0 at address 0, bank 15 at
address 255, and bank 1 at bits 0 and 63). Each run must end with done and fail, the bank and
address of the injected cell and a mask with only that bank. Two runs with two faults follow (two
banks at one address, and a stuck-at-1 read before an earlier stuck-at-0), and then the refused
starts (during a scan, with a list waiting at the output, during a core reset and next to an
ingest word), two runs aborted by a core reset, a command held off during a run, and an AXI reset
during a run.

.. list-table:: Runs of the ``bist`` test in the release run of 9447e03
   :header-rows: 1

   * - Design
     - Simulator and start states
     - Result
     - ``FIGURE bist_cycles``
   * - RTL
     - Verilator, check ``bench``
     - BENCH PASS
     - 2,584
   * - synthesized netlist
     - Verilator without cell delays, check ``gatesim``, four start states (seeds 1 to 3, all ones)
     - BENCH PASS in all four
     - 2,584
   * - final netlist (``build/final``)
     - as above
     - BENCH PASS in all four
     - 2,584

A stuck cell in every bank was therefore reported at the right bank and address on the RTL and on
the final netlist. The netlist runs have no cell delays, so they check the structure and not the
timing, which the ``mbist`` mode covers. You can repeat them with the sign-off command, which needs
an output folder of its own when you run part of it:

.. code-block:: sh

   signoff run signoff/carluke_cps.toml --only bench --out build/signoff/bench
   signoff run signoff/carluke_cps.toml --only gatesim --out build/signoff/gatesim

Scan
----

Chains
~~~~~~

Every flip-flop of the block is an ``SDFH`` scan flip-flop. The scan swap follows the floorplan,
and ``flow/scan_stitch.tcl`` stitches the chains after placement. It cuts the flip-flops by x into 16
regions of equal count. Each chain runs up the west half of its region and down the east half, so
it starts and ends near the south edge, where the scan pins are. ``SDFH`` has only an inverted
output, so every stage inverts, and a chain of odd length inverts as a whole. The stitch writes
``build/scan_stitch/chains.txt``, which lists every stage of every chain.

.. list-table:: Chains of the release run of 9447e03
   :header-rows: 1

   * - Chains
     - Flip-flops a chain
     - Inverting
     - Lockup latches
   * - 0, 4, 8, 12
     - 647
     - yes
     - two each in 0, 4 and 8, none in 12
   * - 1 to 3, 5 to 7
     - 648
     - no
     - two each
   * - 9 to 11, 13 to 15
     - 648
     - no
     - none

That is 10,364 flip-flops (9,854 on ``core_clk`` and 510 on ``axi_clk``) in chains of 647 or 648,
a spread of 0.15% against the 5% allowed.

Lockup latches
~~~~~~~~~~~~~~

A ``DLLx1`` lockup latch stands wherever a chain passes from one clock tree to the other. It is
clocked by the launching flip-flop's clock and placed at that flip-flop, and it is transparent while
that clock is low, so the flip-flop on the other tree sees the new bit half a shift period later.
The ``axi_clk`` flip-flops of a region stay together, so a chain changes trees at most twice. The
stitch of this run placed 18 latches, two in each of chains 0 to 8, where the chains enter and
leave the AXI registers (``u_registers``, ``u_axi_slave``), for example ``scan_lockup_3_6`` after
``gen_bank[1].u_state/read_data_q[0]`` and ``scan_lockup_3_7`` before
``u_shadow_sets.shadow1_weights[146]``. In chain 5 the two latches enclose a single ``axi_clk``
flip-flop.

Scan enable, clock gates and scan_out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` drives the SE pin of every scan flip-flop and the test enable of every clock gate,
10,397 pins in all (10,364 flip-flops and 33 gates). The gates are ``ICGx1`` cells behind the
``cps_clock_gate`` wrapper, so while ``scan_en`` is high every gated register is clocked and shifts.
Each ``scan_out`` is an ``AND2x2`` of ``scan_en`` and the last stage of its chain, placed at the
port's buffer, so it is low in ``func`` and ``mbist`` and the port never toggles in functional
operation. ``scripts/check_scan.tcl`` traces all of this in the database, and passed on the final
database.

To shift, you hold ``scan_en`` high, apply both clocks with one waveform and clock the chains for at
least 648 cycles. To capture, you lower ``scan_en`` for one cycle.

Shift mode constraints
~~~~~~~~~~~~~~~~~~~~~~

``constraints/shift.sdc`` times the shift and capture paths.

.. list-table:: Shift mode
   :header-rows: 1

   * - Item
     - Setting
   * - clocks
     - ``core_clk`` and ``axi_clk`` both at 10 ns (100 MHz), one waveform
   * - case analysis
     - none, so ``scan_en`` and the collar selects are free
   * - core and scan ports
     - input and output delay 4 ns (maximum) and 0 (minimum), from the ``core_clk`` mean arrival
   * - AXI4-Lite ports
     - the same budgets, from the ``axi_clk`` mean arrival
   * - ``scan_en`` to ``scan_out``
     - 2 ns, the 10 ns period less the two budgets
   * - uncertainty, derates, drivers and loads
     - as in every mode (``constraints/common.tcl``)

Shift mode meets setup at SS and hold at FF on the final database. ``integration.rst`` gives the
slacks of every mode under Timing inside the block. The final reports list no pin over the 320 ps
slew limit at SS or at FF in any mode, and the sign-off command found none at SS, TT or FF (worst
306.7 ps at SS), so the test enables of the clock gates, including that of
``u_even_list.list_gate``, are within it. Neither gives the slew at the test enables themselves.

Shift simulation
~~~~~~~~~~~~~~~~

``scripts/scan_shift.sh`` (``make scan-sim``) simulates a netlist in Icarus Verilog with the kit's
RVT behavioural cell models, onto which the L and SL cells are mapped, so it checks order and
connections and not timing. The bench ``tb/scan_shift_tb.sv`` resets both domains, shifts a sparse
random pattern through all chains and finds each chain's length and polarity from the lag at which
its ``scan_out`` repeats its ``scan_in``. It then clears the SRAM models, captures once with
``scan_en`` low and shifts the capture out, which must differ from one more shift. ``scan_out`` is
checked to be low whenever ``scan_en`` is low. Given the stitch's chain list, the script also
compares the lengths with it.

.. code-block:: sh

   make scan-sim NETLIST=build/final/carluke_cps.v

.. list-table:: Shift simulation of the final netlist (own checks of the release run of 9447e03)
   :header-rows: 1

   * - Figure
     - Value
   * - chains passing data from ``scan_in`` to ``scan_out``
     - 16 of 16
   * - stages found
     - 10,364, lengths 647 to 648, as in ``chains.txt``
   * - stages changed by the capture
     - 2,787
   * - checks of ``scan_out`` with ``scan_en`` low
     - 24
   * - cycles
     - 1,853
   * - result
     - SCAN PASS, 200 s with 11 s of compilation

Release 1.3
-----------

Release 1.3 has release 1.1's RTL and testbench with the patches of ``eco/eco3``, which change the
BIST status after a core reset next to a start and add its test to the ``bist`` run (``eco3.rst``).
Run s28 stitched its 10,432 flip-flops (one more than release 1.1, ``run_started``) into 16 chains
of 652 (0.00%) with 20 lockup latches. ``check_scan`` traced every chain whole, and the shift
simulation of the final netlist passed (``SCAN PASS: 16 chains, 10432 stages, lengths 652 to 652,
1862 cycles``). A BIST run still takes 2,584 core cycles on the RTL.

Release 2.0
-----------

Release 2.0 has the testbench and BIST of release 1.1 and its RTL with one patch,
``eco/g950/key_lane.patch``, which registers a key lane's weight beside the rate difference and
adds it in the next stage (``plan.rst``, RTL). The key is the same value in the same cycle, so the
bench, the model and the tests above hold unchanged. With the patch, the sign-off command's
function checks of its configuration (``make function-g950``, run s26-function) gave release
1.1's figures: 2,584 core cycles for a BIST run, a stuck cell found at the right bank and address
in each of the 16 banks, 535 cycles of latency, 8 users per cycle, 99.66% of lines and 99.29% of
branches, and 29 of 30 mutants caught with the survivor of ``mutant-beat-reset``. The sign-off run
of run s26 repeated them and passed gatesim and equiv on its netlist.

Its scan swap and stitch run on its own placement. In run s26 they stitched its 10,503 flip-flops
(72 more than release 1.1, from the patch) into 16 chains of 656 or 657 (0.15%), with 16 lockup
latches, and the shift simulation of the final netlist passed (``SCAN PASS: 16 chains, 10503
stages, lengths 656 to 657, 1873 cycles``).

Run s27 (``make signoff-950`` of commit 35773ef from an empty build folder) gave the same function
figures in its sign-off command (SIGNOFF PASS, gatesim and equiv passed), the same 16 chains of 656
or 657 with 16 lockup latches, and ``check_scan`` traced every chain whole. Its shift simulation of
the final netlist failed on chain 3, which it found one stage short (655 of 656, 3 errors in 1,873
cycles). The kit's flop and buffer models have no delay, so a flop whose clock passes more cells
than its predecessor's can take the predecessor's new value in the same edge. Chain 3 is the only
chain where that step reaches six cells (``u_shadow_select.boost_q[7]`` to ``[9]`` behind the
tree's gate and balance buffers, after flops 8 cells down the tree); the others step at most five,
as chain 3 did in run s26. With a 10 ps clock-to-output delay in copies of the 17 flip-flop models, the same netlist
and bench gave ``SCAN PASS: 16 chains, 10503 stages, lengths 656 to 657, 1873 cycles`` (a probe;
``runs/g950.rst``). The committed simulation is unchanged, and the miss stands as g950-scan-sim in
``signoff/pending``. Hold at the SI pins is timed by the sign-off command (+5.5 ps at FF in shift).
