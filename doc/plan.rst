carluke-cps specification
=========================

carluke-cps is the candidate preselection engine of one carrier in a base-station MAC accelerator.
Each slot, the slot controller sends it a command with the slot number and an eligibility mask.
The engine then reads the records of all 4,096 users from 16 single-port SRAMs, computes a
proportional-fair key for every eligible user, and returns the 32 users with the highest keys to
the frequency-domain scheduler. The block is flat, built in ASAP7, and runs at 850 MHz at the SS
corner (0.63 V, 100 C). It holds 16 ``fakeram_256x64`` macros and, at the 8 lanes that it is
built with, 102,595 cells after synthesis (closure run of ``06648ba``), against about 52,000 first
planned.

The ports, the ingest and output formats and the register map are in ``interface.rst``. This page
gives the function, the pipeline, the test structure, the clocking and resets, the physical plan and
the flow that builds it. The Python reference model in ``model/`` follows this page, and the
testbench checks the RTL against it.

Function
--------

User records
~~~~~~~~~~~~

User ``u`` (0 to 4,095) lives in bank ``u[3:0]`` at row ``u[11:4]``, whatever the number of lanes.
Each record is 64 bits.

.. list-table:: Record layout
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``log_rate``
     - log of the achievable rate from the latest CQI, unsigned
   * - 19:10
     - ``log_avg``
     - log of the average throughput, unsigned
   * - 31:20
     - ``drx_on_slot``
     - slot at which the next DRX on-duration starts
   * - 43:32
     - ``gap_slot``
     - slot at which the next measurement gap starts
   * - 47:44
     - ``qos_class``
     - QoS class, index into the weight table
   * - 55:48
     - ``eligible``
     - eight eligibility flags
   * - 56
     - ``retx``
     - the user has a pending retransmission
   * - 57
     - ``drx_enable``
     - DRX gating applies to the user
   * - 58
     - ``gap_enable``
     - measurement-gap gating applies to the user
   * - 63:59
     -
     - reserved, stored and ignored

The SRAMs have no write mask, so a record is always written whole.

Gating and key
~~~~~~~~~~~~~~

A command carries a 12-bit slot number ``s`` and an 8-bit mask ``m``. With the weight table ``w``,
the retransmission boost ``b``, the DRX on-duration length ``Ld`` and the gap length ``Lg`` of the
set that the command copied (see `Register copy`_), a user is eligible when all three hold:

- ``eligible & m`` is not zero,
- ``drx_enable`` is 0, or ``(s - drx_on_slot) mod 4096 < Ld``,
- ``gap_enable`` is 0, or ``(s - gap_slot) mod 4096 >= Lg``.

Slot numbers wrap at 4,096, so an on-duration or gap that starts near slot 4,095 continues at slot
0. An eligible user's key is

``key = log_rate - log_avg + 1024 + w[qos_class] + (retx ? b : 0)``

The weights and the boost are 10-bit unsigned values, so the key lies between 1 and 4,093 and
needs no clamp. Every difference of log rate and log average therefore keeps its order. A user that
is not eligible gets key 0, and key 0 means no candidate.

Ranking
~~~~~~~

Candidates are ranked by key, highest first. Equal keys are ranked by user ID, lowest first. Every
compare in the sorter and the lists compares the 24-bit value ``{key, ~user}``, so the result does
not depend on the order of the networks and equals the model's exactly. The list holds the 32
highest-ranked eligible users. With fewer than 32 eligible users the rest of the list is empty, and
an empty entry is sent as 24 zero bits.

Lanes
~~~~~

The engine reads one row of every bank per cycle and evaluates ``LANES`` users per cycle. ``LANES``
is a parameter of the top. The design supports 16 (planned) and 8, and the CONFIG register reports
the value that was built. With 8 lanes, each lane serves two banks and the scan takes 512 cycles,
step ``k`` reading row ``k/2`` of banks ``8*(k mod 2)`` to ``8*(k mod 2)+7``. In every case a scan
takes ``4096/LANES`` cycles, and scan step ``k`` holds users ``k*LANES`` to ``k*LANES+LANES-1``.

Pipeline
--------

Edges are counted from edge 0, at which a command is accepted on the ingest port. The figures are
those of ``LANES = 16``.

.. list-table:: Pipeline of one scan
   :header-rows: 1

   * - Unit
     - Registers
     - Work
   * - ingest
     - 1
     - takes the 80-bit word, in order
   * - scan control
     - 1
     - issues scan steps 0 to 255 at edges 1 to 256, tags each with its scan and first and last step
   * - state bank
     - 2
     - address, data and enable registers, one collar mux, the SRAM, the read-data register
   * - key lane
     - 2
     - mask, DRX and gap gating, weight look-up, key arithmetic
   * - transport
     - 2
     - carries 16 x 24 bits from the pockets to the sorter
   * - sorter
     - 5
     - 16-input bitonic network, 10 compare-exchange levels, a register after every second level
   * - kept lists
     - 2
     - two lists of 32, even steps to list 0 and odd steps to list 1, each updated over two cycles
   * - final merge
     - 2
     - top 32 of the two lists once the last step is in, written into a list place
   * - output
     - 8 beats
     - four candidates a beat from one of two finished-list places

Every access reaches the SRAMs three edges after its word was accepted. A record write passes
through scan control like a scan step, so it never meets a read of a running scan.

A kept list's update compares the new sorted batch against the lowest ``LANES`` entries of the
list in reverse order, which leaves a bitonic sequence of 32 that holds the new top 32, and then
merges it with five levels. Six levels do not fit one period at SS, so each list takes a batch
every second cycle and updates over two cycles, with a register between the halves. Even the plain
three-and-three split misses by about 150 ps with LVT cells, so the first half folds the compare
level into the span-16 level and then does the span-8 level, and the second half sorts each block
of eight at once by counting its 28 pairwise compares. The first step of a scan for each list
starts from an empty list, so the lists are never cleared. The final merge takes the two lists at
the one edge at which both hold the finished scan, and merges them in the same way.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency runs from the edge at which a command is accepted to the edge at which its last candidate
beat is taken, with ``out_ready`` held high. The limit is ``4096/LANES + 32`` cycles, 288 at 16 lanes.

.. list-table:: Latency budget at 16 lanes
   :header-rows: 1

   * - Step
     - Cycles
   * - ingest register, scan control, bank address register
     - 3
   * - 256 scan steps
     - 256
   * - read-data register, key lane, transport
     - 5
   * - sorter, last list update
     - 7
   * - final merge into the list place
     - 2
   * - eight output beats
     - 8
   * - total
     - 281

The sorter needs five registers because three compare levels do not fit one period at SS with
LVT cells. The block is built with ``LANES = 8``, set from the trial synthesis. There the scan takes
512 steps and the 8-input sorter three registers, so the same budget gives 535 cycles against the
limit of 544. Any stage added later is charged to the seven cycles of margin. A new command can be accepted at the
edge at which scan control issues the last step of the running scan, so back-to-back commands read
the banks with no gap and the engine sustains ``LANES`` users per cycle.

Admission
~~~~~~~~~

``in_ready`` is a register. It is high in a cycle only when all of these hold:

- neither ``rst_n`` nor the core reset pipeline is active,
- no BIST run or BIST start request is in progress,
- scan control is idle, or issues the last step of the running scan at the next edge,
- a list place is free.

A command takes list place 0 when it is free and place 1 otherwise, and frees it at the edge after
its last beat is taken. While both places are taken, the port accepts no word, record writes included, so a finished
list is never overwritten however long ``out_ready`` stays low. With ``out_ready`` high a place is
always free at the last step. Lists leave the output port in the order of their commands.

A record write is accepted whenever ``in_ready`` is high. A write accepted at the edge at which the
last step of a scan is issued follows that step through scan control. It is not seen by the running
scan and is seen by every later command.

Register copy
~~~~~~~~~~~~~

Software writes the weight table, the boost and the two gating lengths into staging registers and
makes them take effect with a write to COMMIT, so a command never sees half a table. When a command
is accepted at edge ``e``, its slot, its mask and the committed registers as they stand just before
``e`` are copied into one of two core-domain shadow sets, the two used in turn. A commit that
takes effect at ``e`` is therefore seen from the next command on. Each scan step carries a one-bit
scan tag through the banks and the key lanes, and each key-lane stage uses its own scan's set. Two
scans overlap in the pipeline at every command boundary without either seeing the other's table.

Output
~~~~~~

The finished list leaves in eight beats of four candidates, ranks ``4k`` to ``4k+3`` in beat ``k``,
and ``out_last`` marks beat 7. ``out_valid`` stays high and ``out_data`` stays stable until the beat
is taken. The format is in ``interface.rst``.

Memory BIST
-----------

One controller in the core domain tests all 16 banks in parallel with March C- and a solid
background (all zeros and all ones), at the core clock:

.. list-table:: March C- elements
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

That is 2,560 cycles of SRAM operations, one operation a cycle, against 3,000 allowed from the
start write to the status read that shows completion. The controller broadcasts address, enables
and the background bit to a collar at each bank. The collar registers them, drives the BIST side of
its one 2:1 mux in front of each SRAM input, compares the shared read-data register with the
expected word, and registers its own fail flag, which returns to the controller.

The controller keeps the first failing read: its address and the mask of banks that failed at
that read. The lowest bank in the mask is reported as the failing bank. A stuck-at-1 cell at
address ``a`` first fails the r0 of M1 at ``a``, and a stuck-at-0 cell first fails the r1 of M2 at
``a``, so both are reported at ``a``.

Start and refusal
~~~~~~~~~~~~~~~~~

Software starts a run by writing 1 to BIST_CONTROL.start. The start is refused, with
BIST_STATUS.refused set, when the core domain is in reset or is reset before the idle test, or when
any of ingest, scan control, the bank access stage or the output holds work or a list place is
taken. A start request and an ingest word can meet. With s the ``clk`` edge at which the start write
is performed, the last word can be accepted at s+2 and the engine is tested for idle at s+3, where
the run either starts or is refused. A word accepted at s, s+1 or s+2 refuses the start.
``in_ready`` stays low while the run lasts and returns high after it.

An accepted start clears the previous result. A core reset during a run aborts it and sets
BIST_STATUS.aborted. A run, whole or aborted, leaves every record undefined. Software must rewrite
all records before the next command.

Scan test
---------

Every flip-flop is a scan flip-flop. ASAP7's ``SDFH`` cells have only an inverted output, so each
chain inverts at every stage. There are 16 chains, balanced within 5%, stitched by location after
placement. A ``DLLx1`` lockup latch is inserted wherever a chain passes from the ``core_clk`` tree to
the ``axi_clk`` tree or back. Clock gates are ``ICGx*`` cells behind the ``cps_clock_gate`` wrapper,
and their test enable is ``scan_en``. Each ``scan_out`` is ``scan_en`` AND the chain's last stage, so
it is constant in ``func`` and ``mbist``. The RTL declares the scan ports, ties ``scan_out`` low and
reads ``scan_in`` nowhere. The flow stitches them.

A lockup latch that passes a chain from the ``axi_clk`` tree to the ``core_clk`` tree is
transparent while ``axi_clk`` is low, so in ``func`` and ``mbist`` it launches on the fall of
``axi_clk``, which is also a rise of ``core_clk``. The SI pin after it therefore has a zero-cycle
hold check across the two trees, and the Liberty's SI hold arc is not conditioned on ``scan_en``.
No exception covers these paths. The flow delays each SI pin that misses hold with a string of
``BUFx2`` in front of that pin alone, in every mode, so the functional paths and the trees stay
untouched.

Clocking
--------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Use
   * - ``core_clk``
     - ``clk``
     - 1,176 ps (850 MHz)
     - ingest, banks, lanes, sorter, lists, output, BIST, shadow sets
   * - ``axi_clk``
     - ``axi_aclk``
     - 2,352 ps (425 MHz)
     - AXI4-Lite slave, staging, committed and status registers

``axi_aclk`` is divided outside the block from the same source as ``clk``, and rises on every second
rising edge of ``clk``. Both clocks are created with aligned waveforms, so every path between them is
timed as synchronous, with one core period from launch to capture in both directions, and no path
between them has an exception. The ``axi_clk`` tree is balanced to the ``core_clk`` tree's insertion
delay, because the register copy and the status paths cross in both directions every cycle.

A core-domain signal that the AXI domain must see is held for at least two core cycles, or is a
level. A value that the core samples from the AXI domain is stable for two core cycles at a time.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
     - Timed
   * - ``func``
     - 1,176 and 2,352 ps
     - ``scan_en`` 0, collar selects functional
     - every functional path, SRAM pins included, with no exception
   * - ``mbist``
     - 1,176 and 2,352 ps
     - ``scan_en`` 0
     - BIST broadcast, collar selects and both sides of every collar mux to SRAM, compare and fail
       return
   * - ``shift``
     - both 10 ns
     - nothing
     - shift and capture, lockup latches, scan ports, ``scan_en`` itself with its 4 ns budget

Resets
------

Both resets are synchronous and active low, and each is driven in its own clock domain by the
accelerator's reset controller. No flip-flop has an asynchronous reset, because no ASAP7 scan
flip-flop has one. Each domain registers its reset once. The ready and valid outputs of a port
are cleared at the first edge at which the reset pin is sampled low, and every other reset
flip-flop of the domain at the next edge.

.. list-table:: Reset lengths and effects
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - aborts the scan, empties the sorter and the kept lists, frees both list places, drops the
       output, aborts a BIST run. The AXI registers keep their values.
   * - ``axi_aresetn``
     - 2 ``axi_aclk`` cycles
     - returns the AXI4-Lite slave and all AXI-domain registers to their reset values. The core
       finishes its current scan with the copy that it took at the command.

The minimum length lets the other domain see a core reset at two of its edges, so a BIST run ended
by the reset is always reported as aborted. Both resets must be asserted together at power-up.

The ready outputs are registered. A word or an AXI request presented in the cycle at which the
reset is first sampled low can complete its handshake, and it is then dropped. Take edge ``e`` as
the first at which ``rst_n`` is sampled low:

- ``in_ready`` and ``out_valid`` are low from ``e`` on, until the reset has ended.
- A record write accepted at ``e-2`` or earlier is written. One accepted at ``e-1`` or ``e`` is lost.
- A beat taken at ``e`` is delivered, and the list is then cut short without ``out_last``. The
  scheduler discards such a list.
- With ``f`` the first edge at which ``rst_n`` is sampled high, ``in_ready`` rises at ``f+1`` at the
  earliest, so the first word can be accepted at ``f+2``.

The AXI4-Lite port behaves alike with ``axi_aresetn``. A transaction whose response has not been
delivered when the reset is first sampled low gets no response. Its write may or may not take
effect, and the reset then returns the register to its reset value anyway. A BIST start written in
the last two ``axi_aclk`` cycles before an AXI reset may or may not start a run, and BIST_STATUS.running
shows which, because it follows the core's own state.

Floorplan
---------

The outline was sized at the RTL freeze from the synthesized netlist at 53% utilization and an
aspect of 1.4, with every flip-flop counted at the area of its ``SDFH`` twin, because the scan swap
follows the floorplan. ``flow/floorplan.tcl`` now places that frozen die (``DIE_WIDTH_UM`` and
``DIE_HEIGHT_UM`` in ``flow/config.mk``) with the core 2.16 um inside it on every side, whatever
the synthesis gives, so a change of the RTL cannot move the outline or the pins. The script still
measures the netlist and prints the utilization that it reaches in the frozen core (52.9% in the
closure run of ``06648ba``).

.. list-table:: Core size from the synthesis at 8 lanes (run place-2)
   :header-rows: 1

   * - Item
     - Value
   * - standard cells after synthesis
     - 12,649.7 um2
   * - growth from the scan swap (10,364 flip-flops)
     - 755.5 um2
   * - 16 ``fakeram_256x64`` at 16.72 by 42.0 um
     - 11,235.8 um2
   * - core area at 53%
     - 46,570 um2
   * - core (width by height)
     - 255.150 by 182.520 um
   * - die, with 2.16 um on every side
     - 259.470 by 186.840 um

The core is 4,725 sites of 0.054 um by 676 rows of 0.27 um. The margin of 2.16 um is a multiple of
the row height and the M4 pitch, so a bank flush with the south core edge has its M4 pins on M4
tracks, and 676 rows put a flipped bank under the north edge on the tracks as well. The script stops
if the die in ``flow/config.mk`` leaves the core off whole sites and rows or the north banks off
the tracks.

Bank rows
~~~~~~~~~

The banks stand in two rows of eight, flush with the south and north core edges, as four mirrored
pairs per row. Each pair faces its pin edges across a pocket of 24 um, which holds both banks'
registers, collars and hold buffers. A row of four pairs is 229.76 um wide. The outer pairs stand
flush with the west and east core edges, and the 25.39 um that the row leaves is shared by the three
channels between pairs, about 8.46 um each with the pairs on the site grid, which keep their rows.
An earlier layout left a strip of about 3 um at each core edge, and pdngen could not reach the rail
stubs there (PDN-0179).

.. list-table:: Bank orientation
   :header-rows: 1

   * - Row
     - Left bank of a pair
     - Right bank of a pair
     - Control pins
   * - south (banks 8 to 15)
     - ``MY``
     - ``R0``
     - at the top, facing the band
   * - north (banks 0 to 7)
     - ``R180``
     - ``MX``
     - at the bottom, facing the band

The band between the rows is 96.5 um tall. Every bank has a keep-out of 1 um, and rows narrower than
5 um are removed, so no short row is left without taps. The pockets carry no partial blockage,
because the detailed placer could not legalize the cells that global placement had put under one
(1,776 cells failed at 16 lanes). Check each pocket's density after placement instead: the key lanes
belong in a pocket only while it stays under about 60%. Taps (``TAPCELL_ASAP7_75t_L``) stand at
both ends of every row and at most 25 um apart.

Pins
~~~~

.. list-table:: Pin placement
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span
   * - west, north to south
     - ``clk``, ``rst_n``, ``in_*``
     - M4
     - the band
   * - east, north to south
     - ``out_*``
     - M4
     - the band
   * - north, west to east
     - ``axi_*``
     - M5
     - 1 um a pin, centred
   * - south, west to east
     - ``scan_en``, ``scan_in*``, ``scan_out*``
     - M5
     - the whole edge less 8 um at each end

The 324 signal pins are frozen in the order that ``interface.rst`` gives under Pin order.
AXI4-Lite pins route over the north row on M5 to M7, which the banks leave free.

Power
-----

Signals route on M2 to M7, clock nets on M4 to M7, and the supply mesh lies on M8 and M9. The cell
rails are M1 and M2 followpins of 0.018 um, tied to each other along their length. They reach M9 by
via stacks at every crossing with a strap. The M9 straps are 1.6 um wide, alternate ``VDD`` and
``VSS``, and are the block's supply pins. Their pitch for each net is fitted to the core width near
12 um (12.150 um, 21 columns), so a strap lies on both core edges. M8 straps of 1.6 um run only over
the banks, because an M8 strap over the rows would block the stacks of every rail of the other net
beneath it. Each bank's M4 supply pins join the M9 straps above it by via stacks.

Each stack is at most three cuts wide at a 97 nm pitch, not the full strap width. In the release
database the V5 level of every stack holds one cut only (``runs/ir_drop.rst``). The full-width
arrays of the first full pass broke the kit's V6 cut spacing and M7 width rules, and their M3, M5
and M7 pieces closed every vertical track under the straps (``runs/route.rst``).

The static drop is budgeted at the typical corner (0.70 V), where 2% is 14 mV on each rail. The
block was planned to take at most a quarter of it and leave the rest to the levels above, and it
takes more. The derivation uses the sheet and via resistances that the sign-off sets and a logic
current of 3 uA/um2 over the rows (about 80 mW, well above the 14.3 mW that the workload gave). A
bank draws 4.93 mW, or 7.04 mA at 0.70 V, because the sign-off adds the specification's 2.5 mW to
the 2.43 mW that the typical Liberty gives at the workload's activity.

.. list-table:: Drop within the block
   :header-rows: 1

   * - Path
     - Derivation
     - Drop
   * - rail between straps
     - 1.62 uA/um on a rail (0.54 um of rows), 27.9 ohm/um (M1 and M2 in parallel), fed at both
       ends 12 um apart: i r P^2 / 8
     - 0.81 mV
   * - rail to M9 stack
     - 19.4 uA through a stack of three cuts on V2 to V8 but one on V5 (34.8 ohm)
     - 0.67 mV
   * - bank stacks to M9
     - 7.04 mA through the 20 stacks from the M4 pins of bank 15 under its one strap of the net,
       each with three cuts on V4, V6, V7 and V8 and one on V5 (23.3 ohm)
     - 8.2 mV
   * - bank M4 pins
     - 0.352 mA a pin over 2.30 um of M4 (11.7 ohm), from the stack to the middle of the pin,
       where the sign-off draws the bank's current
     - 4.1 mV
   * - worst rail in total
     -
     - 1.5 mV (0.21%)
   * - worst bank in total
     -
     - 12.3 mV (1.76%), an estimate

Every bank has at least one whole M9 strap over it, because a bank is 16.72 um wide and the pitch
plus a strap's width is 13.75 um. A wider pitch would save routing under the stacks but takes the
rail drop up with its square: at 24 um the rows alone would take 4.6 mV. A bank gets M8 straps only
of the net whose M9 straps cross it twice. A stack from an M4 pin is placed only between the places
of the M8 straps of both nets, whether a strap is there or not, which leaves 20 to 22 of the 55
pins under a strap with a stack. The sign-off tool holds every M9 strap at the supply over its
whole length, so the straps' own drop belongs to the level that feeds them.

Sign-off measures 1.76% on ``VDD`` (12.3 mV, at the SRAM of bank 15) and 1.52% on ``VSS``
(10.6 mV, at the SRAM of bank 5) in the release run of ``9447e03``, within the 2% but three and a
half times the quarter. These figures are estimates, because the SRAM has only a typical view. The
table gives the same figure, and ``runs/ir_drop.rst`` traces it segment by segment. The first
derivation took half of this bank current and 55 stacks of single cuts under a strap, and it left
out the M4 pins. The stacks are half as resistive as it assumed, but their one V5 cut takes a third
of the drop. The banks' M8 straps take no measurable drop, while they leave most pins without a
stack. With the specification's 2.5 mW for each bank in all, the same analysis in OpenROAD gives
6.2 mV at bank 15 (not a sign-off run). The rows take more than the table at the ends of the
pockets' rows, which run about 8.5 um past the last strap and are fed from one side. The worst cell
there measures 5.54 mV, still below every bank. ``integration.rst`` gives what this leaves to the
level above.

Grid of release 1.2
~~~~~~~~~~~~~~~~~~~

Release 1.2 (ECO 2) takes the block's own drop to at most 1.0% of the supply on each rail (7.0 mV),
so that the levels above keep at least 1.0%. It changes only metal and vias over the banks, on the
final database of release 1.1. Cells, rails, the row stacks and the M9 straps stay as they are.

* The banks' M8 straps and their M8 to M9 arrays are removed. They take no measurable part of a
  bank's current, and at each crossing with an M9 strap of the other net they block the stack of
  every pin beneath them.
* Every M4 supply pin gets a via stack to every M9 strap of its net that crosses it, 55 stacks a
  strap in place of 20 or 22. A new stack is a copy of the release's stack under the same strap,
  moved along the strap to its pin. It lands where the old ones do, on the strap's centre line,
  so the M5 and M7 tracks that it takes under the strap (6 and 5) are those that the old stacks
  already break. On M6, the only horizontal signal layer over the banks, each stack's 248 nm pad
  takes 2 tracks where it stands, so a column of 55 stacks blocks 110 of the 656 M6 tracks across a
  bank, against 40 or 44 before. The busiest column still leaves 546 free tracks for its 321
  crossings. The signal nets that now short or crowd a stack are routed again (``doc/eco2.rst``).
* The V5 level of each bank stack gets three cuts in place of one.

.. list-table:: Cuts of one bank stack
   :header-rows: 1

   * - Level
     - Release 1.1
     - Release 1.2
     - Rule that sets the count
   * - V4, M4 pin to M5
     - 3
     - 3
     - 34 nm between cuts, at most 4 along the 218 nm M5 pad
   * - V5, M5 to M6
     - 1
     - 3
     - 33 nm between cuts (V5.S.1-2-3) and 11 nm of M5 on two opposite sides (V5.M5.EN.1), at
       most 4 along the pad
   * - V6, V7
     - 3
     - 3
     - 45 nm between cuts (V6.S.1-2-3), M7 at most 640 nm wide across its direction (M7.W.2)
   * - V8, M8 to M9
     - 3
     - 3
     - cut pitch 97 nm along the 234 nm M8 pad

The single V5 cut is not a rule of the kit. pdngen builds V5 from the technology LEF's generate
rule ``M6_M5``, which applies only to a 24 nm M5 and a 32 nm M6, so its array covers one 24 by
32 nm crossing and holds one cut. The release 1.2 array places three 24 by 32 nm cuts at the 97 nm
pitch of the other levels, right above the three V4 cuts, inside the M5 pad (218 by 54 nm) and the
M6 pad (248 by 54 nm) that each stack already has. Each cut then has 11 nm of M5 above and below it
and stands 73 nm from the next. The count of three is a choice, not a limit: four cuts at 58 nm fit
the same pads on V4 and V5 and would give 13.5 ohm a stack and 3.2 mV at bank 15, which the target
does not need. A stack then measures 15.4 ohm (3.93 ohm on V4 and V5, 2.73 on V6 and V7, 2.10 on
V8) against 23.3.

Each bank draws 7.04 mA at sign-off, at the middle of its pins. The current divides over the 55
pins of the net, and within a pin over the stacks under each strap, each path being one stack
and the M4 run from the stack to the middle of the pin (0.487 ohm a square on a 96 nm pin, 5.07
ohm/um). The same arithmetic with the release's stack counts and resistance gives each bank's
figure of ``runs/ir_drop.rst`` within 0.05 mV.

.. list-table:: Drop at the banks, sign-off current
   :header-rows: 1

   * - Banks (``VDD``)
     - Straps, stack to pin middle
     - Stacks 1.1 / 1.2
     - Drop 1.1, sign-off
     - Drop 1.2, derived
   * - 8, 15 and 0, 7 (outer)
     - 1, 2.30 um
     - 20 or 22 / 55
     - 11.2 to 12.3 mV
     - 3.5 mV
   * - 11, 12 and 3, 4
     - 1, 0.45 to 0.47 um
     - 20 or 22 / 55
     - 8.2 to 9.0 mV
     - 2.3 mV
   * - 9, 10, 13, 14 and 1, 2, 5, 6
     - 2, 4.7 to 7.4 um
     - 40 or 44 / 110
     - 8.5 to 9.5 mV
     - 2.9 to 3.0 mV

On ``VSS`` the worst banks become 3, 4, 11 and 12 with 2.95 mV, and banks 2 and 5, the worst of
release 1.1 (10.6 mV), come to 2.9 mV. In every bank the stacks now take 0.128 mA each at most
(2.0 mV), and the M4 run 1.5 mV in the outer banks.

The worst cell of release 1.1 then sets the block's figure. It draws its supply through the rails
of the pockets' rows, which run about 8.5 um past the last strap and which ECO 2 leaves alone, so it
stays at 5.54 mV on ``VDD`` (0.79%) and 4.42 mV on ``VSS`` (0.63%). That is 79% of the 7.0 mV of
release 1.2 and leaves 1.46 mV. These two figures come from the build of ``9447e03``. In the build
of run clean-1, which release 1.2 starts from, the same cells measure 5.40 and 4.23 mV, and the
sign-off run of release 1.2 (eco2-so-1) measured 5.39 mV (0.77%) and 4.23 mV (0.60%), with every
bank as derived here. The rows need no change for the target. A further cut in the
block's drop would have to come from the pockets' rails, which a metal-only change over the banks
does not reach. All bank figures rest on the typical-only SRAM view and are estimates.

Flow
----

You build the block with ``make`` from its own checkout. Synthesis runs in OpenROAD-flow-scripts,
and every later stage is a script of ``flow/`` run in OpenROAD, with its settings in
``flow/config.mk`` and ``flow/route.mk``. A stage runs again when the content of one of its inputs
changes.

.. list-table:: Folders of the repository
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - the RTL, one module per file
   * - ``tb/``
     - the testbench, the scan shift testbench and the SRAM simulation model
   * - ``model/``
     - the Python reference model and the generator of ``tests/cases``
   * - ``tests/cases/``
     - directed cases written by the model
   * - ``eco/eco1/``
     - the patches of ECO 1 (RTL, testbench, model) and the list of its new and changed registers
   * - ``constraints/``
     - the SDC of each mode
   * - ``flow/``
     - flow settings and the Tcl stages after synthesis
   * - ``scripts/``
     - the project's own checks and the layout picture
   * - ``signoff/``
     - the sign-off configuration of each release, the specification's limits and the pending list
   * - ``doc/``
     - this specification, the interface, design review, model guide, BIST and scan, integration
       notes and the note of each ECO
   * - ``runs/``
     - the run table (``runs.csv``), the sign-off record (``signoff.csv``) and a record of each run
       that decided something

.. list-table:: Stages
   :header-rows: 1

   * - Target
     - Scripts
     - Work
   * - ``synth``
     - ``flow/synth_keep.tcl``
     - netlist in LVT and SLVT cells
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - frozen die, bank rows, pins, taps
   * - ``scan``
     - ``flow/scan_swap.tcl``
     - every flip-flop swapped for its ``SDFH`` or ``SDFL`` twin
   * - ``pdn``
     - ``flow/pdn.tcl``
     - rails, M8 and M9 straps, via stacks
   * - ``place``
     - ``flow/place.tcl``
     - routability-driven global placement at a density of 0.58, port buffers, repair, legalization
   * - ``scan_stitch``
     - ``flow/scan_stitch.tcl``
     - 16 chains by location, lockup latches
   * - ``cts``
     - ``flow/cts.tcl``, ``flow/cts_repair.tcl``
     - both trees, balanced to each other, then slew, capacitance, setup and hold repair in every
       mode, and the timing reports of every mode
   * - ``route``
     - ``flow/global_route.tcl``, ``flow/route.tcl``, ``flow/fill.tcl``
     - resistance-aware global routing, slew and capacitance repair on the global routes, detailed
       routing to the end, fill of both Vt flavours
   * - ``eco``
     - ``flow/extract.tcl``, ``flow/eco.tcl``, ``flow/eco_route.tcl``, ``flow/eco_swap.tcl``
     - extraction of the route, setup and hold repair on it, a detailed route of its own, and Vt
       swaps on the extraction of that route
   * - ``drc_repair``
     - ``flow/drc_repair.tcl``
     - the router's own check of the whole die, and a detailed reroute of each signal net that it
       finds too close to the supply grid
   * - ``final``
     - ``flow/final.tcl``, ``flow/extract.tcl``
     - final database, netlist, LEF abstract, extraction and the timing reports of every mode
   * - ``gds``, ``views``
     - ``flow/views.tcl``, ``flow/timing_model.tcl``
     - GDS, the SDC of each mode, timing models at SS and FF
   * - ``handoff``
     -
     - the hand-off views in ``build/handoff/`` with their SHA-256 sums
   * - ``signoff``
     -
     - the hand-off, ``make own-checks`` and the sign-off run, recorded in ``runs/signoff.csv``

Each stage that estimates wires sources ``flow/rc.tcl`` after the platform's ``setRC.tcl``. It sets
the layer RC of M2 to M7 to a fit of the extraction of run route-3 over the 2,719 signal nets of
its failing setup paths, because with the platform's values the global-route estimate of those
paths read 103 ps optimistic. With the fit, the same global routes read setup 20 ps optimistic
(-102.0 against -122.0 ps at SS, ``runs/estimates.rst``).

Slew and capacitance are repaired after the trees in every mode, ``func`` and ``mbist`` before the
setup repair and ``shift`` after it, and again on the global routes in every mode. Each mode gets
its own pass, because ``repair_design`` passes over a net that case analysis holds constant. Both
passes aim 20% below the Liberty limits (``REPAIR_SLEW_MARGIN`` and ``REPAIR_CAP_MARGIN``, 256 ps
where the limit is 320 ps), because on the nets that missed the limit in run route-3 the extracted
slew was a median 21% above the tree stage's estimate (``runs/electrical.rst``). Hold is repaired at
FF in every mode with a margin of 15 ps, after the SI pins that miss it get their ``BUFx2`` strings
(see `Scan test`_).

The ECO stage works on the routed, filled and extracted database. ``flow/eco.tcl`` times every mode
on the SPEF of the route. In each mode that misses, it repairs setup at SS on every failing endpoint
with a margin of 5 ps by sizing and Vt swaps alone, gives the SI pins that miss hold at FF their
``BUFx2`` strings, and repairs the remaining hold with buffers to a margin of 10 ps. Setup gets no
new buffers, because an incremental global route of long rebuffered nets stopped with ``GRT-0183``
(heap underflow in the maze router). Only the new and resized cells are legalized, and the
changed nets are routed globally with wire resistance in view, as in the route stage, which keeps
the long select nets of the sorter on M6 and M7 (``runs/eco.rst``). ``flow/eco_route.tcl`` then
routes in a session of its own. It clears the wires of every signal and
clock net and routes the whole design again on the kept guides, because routing only the changed
nets did not converge in run eco-3 (602 violations after 64 iterations). When the router stops with
``DRT-1231`` on a pin without access point, the stage clears the nets of that pin's cell and routes
again, up to four attempts. ``flow/eco_swap.tcl`` times the extraction of that route and repairs
the setup that is left by Vt swaps alone. The L, R and SL flavours of a cell differ only in their
implant layers, so no wire changes and the extraction stays exact. The stage stops if anything but
a swap was done, and takes the swaps back if hold at FF got worse in any mode. The final stage
extracts the result again, and sign-off judges that extraction. Note that the ECO does not repair
slew or capacitance by itself.

``flow/drc_repair.tcl`` runs the detailed router's own check (``drt::check_drc``) over the whole
routed die. The router closes each routing stage with its count of violations, and that count was 0
in the release run of ``a0131a0``, yet the same router's check of the finished database found a
signal wire ending 12 nm from the M4 landing of a ``VSS`` via stack, which sign-off's drc and routing
checks failed on. The stage takes every marker between a supply net and a signal net, blocks the
marker's layer 0.1 um around it, clears the wires of those signal nets and routes them again on
their kept guides, lifts the blockages and checks the whole die once more. It stops if a marker
between a supply and a signal net is left or a net has no wires. The check also lists 1,398
markers on the release run's database that involve signal nets only, most of them on one net's own
metal and all of them on the lines of the check's own tiles. The stage leaves those alone, because
the DRC deck marks no judged rule at them (``runs/drc_repair.rst``, Markers of signal nets).

``make handoff`` collects the hand-off views from the final database in ``build/handoff/``, with
their SHA-256 sums in ``SHA256SUMS``: the GDS, the LEF abstract, the timing models at SS and FF,
the netlist, the SPEF and the SDC of each mode. ``integration.rst`` names and describes each file.

RTL freeze
----------

The RTL is frozen at its state of commit ``5200306`` (run place-2), which the first full pass
(runs cts-2 and route-2) took to a GDS without calling for an RTL change, as has every full pass
since. The outline and the pins
below are fixed from then on, so the levels above can plan the block into their floorplan.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 259.470 by 186.840 um, 48,479.4 um2
   * - core
     - 255.150 by 182.520 um, lower left corner at (2.160, 2.160) um
   * - aspect of the core
     - 1.398
   * - supply pins
     - ``VDD`` and ``VSS`` straps on M9, 1.6 um wide, 12.150 um pitch for each net
   * - signal pins
     - 324, on M4 (west and east) and M5 (north and south), in the order of the LEF given in
       ``interface.rst``
   * - top signal layer
     - M7

A later change to the RTL needs a reason from a report, a review finding or a failing test, and
the run record that follows it names that reason. The die area counts the 2.16 um margin, which
carries the power straps' ends and the pin shapes. ``make own-checks`` compares the final database
with this outline, and the locked limits hold the die area as a goal on ``die_area_um2``.



Release 1.3
-----------

Release 1.3 mends the BIST status after an early core reset and times the collar selects in
``mbist`` (``eco3.rst``). It is built from the RTL with the patches of ``eco/eco1`` and
``eco/eco3`` by the release stages and the grid stage of release 1.2, not made as a change of 1.2's
final database, for three reasons:

- Release 1.2's database exists only at the end of a chain of release 1.0's build, ECO 1's patch
  and ECO 2's metal change. From an empty build folder that chain with its three sign-off runs took
  22,295 s (run s21), and an ECO on it would add its own stages and sign-off run.
- The constraint change lets every repair stage see the select paths in ``mbist``. A patch on 1.2
  would time and repair them only in its own repair stage, on a layout that was repaired without
  them.
- The grid stage of release 1.2 already builds that grid on a new placement (``flow/g950_pdn.tcl``,
  signed off in run s27 at 950 MHz), so one build gives 1.2's pins, outline and grid.

The cost is a new placement and new trees, so the timing models change while the abstract's pins
stay. The scripts of ECO 1's patch and ECO 2's grid stay in ``flow/`` and ``scripts/`` outside the
build, and ``make signoff`` at commit ``ead02a4`` builds and signs off releases 1.0 to 1.2 with them.

Speed grade of 950 MHz
----------------------

Release 2.0 is the function of release 1.1 (``LANES = 8``, with the ``ELIGIBLE`` register of
ECO 1) built from the RTL at 950 MHz, so that it drops into the place of release 1.2 in a faster bin
of the engine row. It keeps the outline, the 324 signal pins and their order, and the supply grid
of release 1.2 over the banks. Its sources are those of release 1.0 with the patches of
``eco/eco1`` and then ``eco/g950`` applied to a copy, so ``rtl/`` and the three 1.x releases stay
as they are. The targets are in ``signoff/carluke_cps_950.limits.toml``.

.. list-table:: What changes at 950 MHz
   :header-rows: 1

   * - Item
     - Releases 1.x (850 MHz)
     - Release 2.0 (950 MHz)
   * - ``core_clk`` in ``func`` and ``mbist``
     - 1,176 ps
     - 1,052 ps
   * - ``axi_clk`` in ``func`` and ``mbist``
     - 2,352 ps
     - 2,104 ps, still every second rising edge of ``clk``
   * - ingest port and ``rst_n``, 45% of the core period
     - 530 ps
     - 474 ps
   * - candidate port, 40% of the core period
     - 470 ps
     - 420 ps
   * - AXI4-Lite port, 50% of the AXI period
     - 1,180 ps
     - 1,055 ps
   * - ``scan_in`` in ``func`` and ``mbist`` (the ingest budget)
     - 530 ps
     - 474 ps
   * - shift mode
     - 10 ns, 4 ns at the ports
     - unchanged
   * - SRAM power at full read rate
     - 2.5 mW
     - 2.8 mW
   * - static drop of the block
     - 2% limit, 1.0% goal of release 1.2
     - 1.0% on each rail, locked
   * - mean ``core_clk`` insertion at the registers at SS
     - 456 to 462 ps
     - at most 350 ps planned

The uncertainties, the 5% derates, the cell ceiling, the layers, the SLVT limit of 32%, the
latency limit of 544 cycles and the BIST limit of 3,000 cycles are those of release 1.x. The
constraints of ``func`` and ``mbist`` are in ``constraints/g950/``. They differ from those of 1.x
only in the periods and the port budgets above, and shift mode uses ``constraints/shift.sdc``.

Timing budget
~~~~~~~~~~~~~

A core-clock path has 1,052 ps less the 35 ps of setup uncertainty and the capture register's
setup time (20 to 60 ps at SS, which grows with the slew at its input). What is left is shared by
the data path and the clock skew, where the skew is the launch clock's late latency less the
capture clock's early latency less the pessimism removed on their common branch. At 850 MHz the
tree left 30 to 74 ps of skew against each of the tight families, which is why they sat within
6 ps of zero after routing although their data paths took 1,022 to 1,079 ps.

.. list-table:: Families with less than 124 ps of slack at 850 MHz (release 1.2, run s21, final
   database, func at SS)
   :header-rows: 1

   * - Family
     - Slack
     - Data path
     - Skew against the path
     - Gain needed at 1,052 ps
   * - key lane (bank read data to ``partial_q``)
     - +29.3 ps
     - 1,046.2 ps
     - 43.0 ps
     - 94.7 ps
   * - list, first half (sorter's last stage or list to ``mid_entries_q``)
     - +6.0 ps
     - 1,056.8 ps
     - 33.7 ps
     - 118.0 ps
   * - list, second half (``mid_entries_q`` to ``list_q``)
     - +6.0 ps
     - 1,078.5 ps
     - 30.1 ps
     - 118.0 ps
   * - final merge (lists to ``u_final_merge.mid_entries_q``)
     - +5.6 ps
     - 1,021.8 ps
     - 74.2 ps
     - 118.4 ps
   * - output places (final merge to ``u_output.place*_q``)
     - +70.9 ps
     - 1,004.4 ps
     - 16.9 ps
     - 53.1 ps

The transport (+527 ps), the sorter (+295 ps), the SRAM read (+937 ps) and write (+730 ps), the
AXI4-Lite crossings (+321 ps and +826 ps) and every port path (+136 ps and more) keep more than
124 ps at 850 MHz. At 950 MHz a register-to-register path loses 124 ps, an ingest input 68 ps
(124 less the 56 ps cut from its budget), a candidate output 74 ps and an AXI4-Lite port path
123 ps, so each of those keeps at least 68 ps. The SRAM read path, 240 ps with the doubled derate
of the typical-only view, keeps about 810 ps, and the write path through the collar mux about
600 ps. These figures are estimates, because they rest on that view.

The time comes from three places, in this order:

#. Skew. The tree of release 2.0 feeds the clock gates of the sorter's last stage, both kept
   lists, the final merge and the output places from one branch, so that the registers of each
   tight family share the trunk and that branch. These registers are spread over the band, from
   the sorter's last stage near the west edge (its centre at x = 29 um) to the output places at
   the east edge (199 to 255 um), so the shared part ends well above the gates and each side keeps
   250 to 300 ps of clock path of its own. With 5% derates that leaves 30 to 50 ps of skew against
   each tight family, about what release 1.2 had, and the budget below counts it.
#. Sizing. At 850 MHz the repair stopped once each path met its target, so the tight families
   were never sized for speed. At 1,052 ps the placement repairs every violating endpoint with a
   margin of 10 ps (``REPAIR_TNS_PERCENT`` and ``SETUP_SLACK_MARGIN`` in ``flow/g950.mk``).
#. Register stages, only where the placed trial shows that the first two are not enough. A
   register fits after a key lane, the transport, the sorter's output or the final merge's first
   level, for one cycle each, within the nine cycles of margin (535 of 544 used). A kept list's
   update is a loop of two cycles, ``list_q`` to ``mid_entries_q`` and back, and takes a batch
   every second cycle, so no register can go into either half. If a half misses, the update is
   spread over three cycles by three interleaved lists and a three-way final merge, about 1,500
   more flip-flops and one or two cycles, and that change is reviewed before it is made.

With 30 to 50 ps of skew, the data path of a tight family must fit in 920 to 940 ps at SS after
routing, against 1,022 to 1,079 ps at 850 MHz.

.. list-table:: Placed trial at 1,052 ps, ideal clocks, func at SS
   :header-rows: 1

   * - Family
     - Trial 1, repair of 20% of endpoints
     - Trial 2, trial 1 repaired again for all endpoints
     - Run place-1, ``make g950-place``
   * - key lane
     - -58.1 ps
     - +5.8 ps
     - -12.8 ps
   * - list, first half
     - -97.8 ps
     - +5.8 ps
     - -11.3 ps
   * - list, second half
     - -85.2 ps
     - +6.9 ps
     - -10.8 ps
   * - final merge
     - -74.6 ps
     - +7.7 ps
     - -15.3 ps
   * - output places
     - -60.5 ps
     - +7.3 ps
     - -11.5 ps
   * - whole design (WNS, TNS)
     - -97.8 ps, -19,918.7 ps
     - +5.8 ps, 0 ps
     - -15.3 ps, -888.7 ps

Trial 2 was a second repair outside make. The flow itself (run place-1, one repair of every
endpoint with a 10 ps margin) ends at -15.3 ps, within the placed target of 5% of the period
(52.6 ps), for 0.2% more cell area and 26.4% SLVT. The scan stitch that follows makes some chain
ends drive a ``scan_out`` gate across the die, which takes the key lane to about -90 ps with ideal
clocks until the repair after the tree buffers those nets. The synthesized netlist is exactly that
of release 1.1, because the map does not depend on the period.

Whether a register stage is needed is therefore decided at the tree stage, with propagated clocks,
after the repair that follows the tree. With the tree script of 1.x on the 2.0 placement
(run cts-1x), that repair ended at -19.9 ps on 43 endpoints, and hold at FF at +14.1 ps, which the
routed ECO of the 1.x flow has so far always improved. The first candidate, if the tree of 2.0
misses by more than the ECO recovers, is a register after the key lane (one cycle, 536 of 544).

Clock trees
~~~~~~~~~~~

``clk`` enters on the west edge in the band between the bank rows, and about three quarters of the
core's 9,903 register clock pins are behind 33 clock gates. The sorter's last stage lies near the
west edge of the band, the kept lists and the final merge across its middle (x = 49 to 220 um), the
output places at the east edge, the key lanes and the bank registers in the pockets of both rows,
and the 544 ``axi_clk`` registers under the north row.

In release 1.x the tree builder started from the port, so the root net crossed half the die and the
H-tree above the clusters was sized for the whole core. Release 1.0's tree (the build of run s21,
before its repair) gives 464.4 ps of mean insertion at SS over 13 to 15 levels. The same script on
the 2.0 placement (run cts-1x) gives 467.6 ps.

.. list-table:: Mean insertion of release 1.0's tree at SS, by part
   :header-rows: 1

   * - Part
     - Mean over all registers
   * - port to the root of the builder
     - 62.5 ps
   * - buffers the builder put on the root net
     - 73.6 ps
   * - H-tree levels
     - 114.8 ps
   * - leaf buffers
     - 71.5 ps
   * - delay buffers ahead of the clock gates
     - 75.8 ps
   * - clock gates and the buffers after them
     - 64.6 ps

The tree of release 2.0 (``flow/g950_cts.tcl``) is built from the floorplan instead. The SRAM clock
pins come off first, as in 1.x. A trunk of ``BUFx16f`` buffers carries ``clk`` from the port into
the band, and taps placed at the centres of the register groups (the pockets of each row, the
west and east halves of the band) feed the builder, which then builds only below the taps. The
sorter's last stage, both lists, the final merge and the output places hang from one tap, so the
launch and capture registers of every tight family share the trunk and that tap. The gated branches
are balanced to the free registers of their tap, the ``axi_aclk`` tree to the ``core_clk`` tree,
and the SRAMs get their own buffers as in 1.x.

.. list-table:: Trees at SS before their repair (wires estimated on M5)
   :header-rows: 1

   * - Tree
     - Mean ``core_clk`` insertion
     - ``axi_clk`` mean
     - Levels
     - Source
   * - release 1.0's tree at 1,176 ps
     - 464.4 ps (5% to 95% of registers within 20.6 ps)
     - 482.5 ps
     - 13 to 15
     - build of run s21
   * - ``flow/cts.tcl`` on the 2.0 placement
     - 467.6 ps
     - 471.0 ps
     - not measured
     - run cts-1x, stage log
   * - trunk and taps, gates not balanced
     - 325.6 ps (within 35.3 ps)
     - 338.5 ps
     - 6 to 9
     - trial of the tree script
   * - trunk and taps, gates balanced up to the latest gate
     - 391.1 ps (within 36.2 ps)
     - 403.1 ps
     - 8 to 15
     - trial of the tree script
   * - ``flow/g950_cts.tcl`` of run cts-1, gates balanced to the latest large group
     - 322.3 ps (293.4 to 347.5), 212.3 ps at FF
     - 329.7 ps, 198.5 ps at FF
     - 7 to 12
     - run cts-1 and its trial on the same placement
   * - ``flow/g950_cts.tcl`` of run cts-2, clock cells kept where both rails are fed (key-lane
       patch placed)
     - 321.1 ps (293.0 to 349.6), 212.0 ps at FF
     - 329.8 ps, 197.6 ps at FF
     - not measured
     - run cts-2, stage log

The trunk and taps reach the planned 350 ps. Balancing then depends on the target. When the
latest gate set it through a long repeater of the shared branch, every branch was delayed to that
gate and the mean rose by 66 ps. The committed script feeds the shared branch straight from the
end of the trunk, with the lists, the latest registers, on the fewest stages, drops the root
buffer that the builder adds behind each tap (about 25 ps), and uses SLVT buffers above the taps
and gates (about 20 ps). It then balances every gate and tap at SS to the latest large group
(321.2 ps in run cts-1) with 101 delay buffers, and the ``axi_aclk`` tree to the ``core_clk``
tree (means 7.4 ps apart at SS and 13.8 ps at FF). The worst clock-pin slew at TT is 38.5 ps at a
register and 43.0 ps at a gate, against 60 ps. The registers of the tight families share their
clock down to the shared branch, with 18.0 ps of pessimism removed on each.

.. list-table:: Skew of the trees, register clock pins, wires estimated on M5
   :header-rows: 1

   * - Tree
     - SS, all registers
     - SS, 5% to 95%
     - FF, all registers
   * - release 1.0's tree
     - 69.1 ps
     - 20.6 ps
     - 41.0 ps
   * - ``flow/g950_cts.tcl``
     - 54.1 ps
     - 30.2 ps
     - 61.5 ps

The balance is made at SS only, and the branches padded with cells and those long in wire scale
differently to FF, so the skew at FF grew. Before routing the project's clock check, which
estimates clock wires at the platform's 51 ohm/um, reads the ``core_clk`` tree 51 ps later than
the ``axi_clk`` tree at SS and 76 ps at FF and fails its 30 ps, because the core tree has far more
wire than the ``axi_clk`` tree, which is balanced with cells. On a global route the means are
within 16 ps. The check that decides is the one on the routed SPEF.

The builder clusters each gate's registers into leaves of 20. On the placement of the key-lane
patch its last leaf of ``u_even_list.mid_clk`` gathered registers from across the band, 158 um
apart, and after the repair of run s26 its wire gave 120.4 ps of clock-pin slew at SS, against
55.2 ps for release 1.0's tree and 76.0 ps in run cts-1x. Since run cts-3 the script splits a leaf
whose registers span more than 80 um (x plus y) into regions of at most 40 um, each with a buffer
of its own fed from the leaf buffer's input, ahead of the balance. In run cts-3 that split two
leaves of ``u_even_list.mid_clk`` (173.5 and 82.1 um) into five and three.

In run cts-1 the balance loop stopped at its round limit while one group still went from +11.7 to
-15.1 ps and back, a buffer step either way (``design_review.rst``, SG-R5). Since run cts-2 a group
that would turn back after a change of the other sign settles where it is, within one step of its
target, and a balance that still changes groups at its round limit stops the stage with an error.
In run cts-2 the first balance ended after 9 rounds with two groups settled, and the balance after
legalization after 2 rounds with one group settled at -15.1 ps. The SRAMs are clocked 40 to 81 ps ahead of their
nearest flop at SS, against about 100 ps in 1.x, and banks 8, 9 and 11 only about 25 ps at FF, so
hold at their inputs is repaired after the tree (``design_review.rst``, SG-R6).

Run s26 measured the tree on its extraction. The means of the two clocks were 20.4 ps apart at SS
and 3.3 ps at FF (at most 30 ps), but nine core clock registers on port paths came 30.8 to
36.3 ps ahead of the mean at SS, where the tree-stage estimate had every port register within
-6.5 to +16.1 ps. Register by register, the extraction put the list and sorter registers 11 to
15 ps later relative to the mean than the estimate did, and the control registers on the free
taps 20 to 35 ps earlier. Estimating the clock wires with the routed layers' values made that
error larger, so it is not the leaves' layer. Of the two ways open, a correction of the balance
target by register group from the extraction, or a clock delay on the early port registers in the
scripted ECO on the routed database, the second is taken, because it reads the extraction of the
same run and not of an earlier tree. Since commit 35773ef the release 2.0 ECO
(``flow/g950_eco.tcl``) first finds the registers on port paths as the clock check does, measures
their late arrival at SS on the route's extraction against their clock's mean, and puts BUFx2 ahead
of the clock pin of each register more than 20 ps early (``flow/g950_port_clocks.tcl``,
``PORT_CLOCK_EARLY`` and ``PORT_CLOCK_STEP`` in ``flow/g950.mk``). The 10 ps left of the check's
30 ps cover the change to the final extraction. The timing repair of the same ECO then sees the new
arrivals, so hold at the delayed inputs is repaired there. On run s26's routed database it put 80
buffers ahead of 67 registers, and the port registers of core_clk moved from -40.4..+7.9 ps to
-13.4..+10.2 ps of the late mean, with the new nets not yet extracted (a probe, not routed). The
first routed figure came from run s27 (``make signoff-950`` of commit 35773ef from an empty build
folder): the step put 134 buffers ahead of 67 port registers, and on the final extraction the own
clock check found the core clock's port registers within -15.4 to +24.2 ps of the mean at SS and
-14.4 to +18.6 ps at FF.

Against the plan's clock targets, run s27's final database gives a mean core clock insertion of
309.2 ps at SS (target at most 350 ps; 1.x 469.1 ps) and 201.1 ps at FF, ``axi_clk`` 320.0 and
192.4 ps, the two means 10.8 ps apart at SS and 8.8 ps at FF, and 53.1 ps of clock-pin slew at SS,
an upper bound of the typical figure, against 60 ps; the sign-off command's clocks check passed at
TT. The workload's clock power was not split out of the sign-off run's power report.

The clock power that ``report_power`` gives at 950 MHz at TT with its default activity is 5.17 mW
for release 1.0's tree and 5.04 mW for the committed script, whose 945 tree buffers take
124.6 um2 against 112.9 um2. The workload's figure comes from the sign-off run.

Supply drop at 950 MHz
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 keeps the grid of release 1.2, built by its own grid stage (``flow/g950_pdn.tcl``)
from the start: the core grid of ``flow/pdn.tcl``, no M8 straps over the banks, a stack from every
M4 supply pin of a bank to each M9 strap of its net that crosses it, and three V5 cuts in every bank
stack. On the 1.0 scan database it gives 2,640 bank stacks, each with three cuts on V4 to V8, and
every supply shape equal to that of release 1.2's final database.

The block's limit is now 1.0% on each rail (7.0 mV at 0.70 V), and the level above keeps the other
1.0%. The drop scales with the power. A bank draws its Liberty power at the workload's activity,
which rises with the clock, plus 2.8 mW in place of 2.5 mW. ``scripts/ir_estimate.tcl`` is an
OpenROAD analysis of both rails with the sign-off's supply, sheet resistances and bank power. On
release 1.2's final database with the activity of its sign-off run it gives 5.39 mV on ``VDD`` and
4.23 mV on ``VSS`` at the cells that sign-off names, the sign-off figures exactly. At 950 MHz the
same activity is scaled by 1,176/1,052.

.. list-table:: Static drop at 950 MHz, estimates (typical-only SRAM view)
   :header-rows: 1

   * - Database
     - ``VDD``, worst bank and worst cell
     - ``VSS``, worst bank and worst cell
   * - release 1.2 at 850 MHz, final (check of the script)
     - 3.47 mV, 5.39 mV (0.77%)
     - 2.95 mV, 4.23 mV (0.60%)
   * - release 2.0, placed (run place-1, no clock tree)
     - 3.87 mV, 7.39 mV (1.06%)
     - 3.29 mV, 4.56 mV (0.65%)
   * - release 2.0 with the 1.x tree, repaired (run cts-1x)
     - 3.87 mV, 7.20 mV (1.03%)
     - 3.29 mV, 5.25 mV (0.75%)
   * - release 2.0, run s26 (tree of run cts-1's script on the key-lane placement), repaired,
       clock wires estimated
     - 3.87 mV, 10.02 mV (1.43%)
     - 3.29 mV, 7.33 mV (1.05%)
   * - release 2.0, run cts-4 (pocket rule, split leaves), repaired, clock wires estimated
     - 3.87 mV, 8.57 mV (1.22%)
     - 3.29 mV, 6.50 mV (0.93%)
   * - release 2.0, run s26, final database with its extraction (equal to its sign-off ir check)
     - 3.87 mV, 9.69 mV (1.38%)
     - 3.29 mV, 6.37 mV (0.91%)

Before the tree each clock gate drives all its registers' clock pins itself, so the worst cell of
the placed database is the odd list's ``list_gate`` with 769 loads, a current that the tree later
spreads over its buffers. The banks take 11% more than at 850 MHz and stay under 4 mV, so the grid
over them needs no change. After the 1.x tree and its repair the worst ``VDD`` cell is a string of
hold buffers ahead of scan inputs in a north pocket, at 7.20 mV, over the limit. Those buffers
follow the functional output of the flip-flop ahead of them in the chain, so they switch in every
mode. The rows of the pockets, not the banks, therefore decide the 1.0%.

Both hot spots lie at a rail end in a bank pocket. There the M1 and M2 rails reach the grid only
at the M2 to M3 stacks under the pocket's straps, and in the four wide pockets the outermost
``VDD`` stack stands 6.5 to 8.4 um from one end of the rows (west of 226.94 um in the pocket east
of bank 14, for example), so the cells beyond it draw their current along the rail from one side.
In run cts-1x a 1.x SRAM clock buffer and a string of scan hold buffers sat at the west end of the
pocket east of bank 2 (7.20 mV), and on the tree of run cts-1's script a tree buffer sat 8.4 um
west of that first stack east of bank 14 (7.45 mV). A clock cell switches twice a cycle into its
loads, so since run cts-2 the tree script moves every cell that drives a clock net to within 2 um
of the outermost stacks of both rails in its pocket before its last legalization. In run cts-2 it
moved 389 clock cells, and legalization left 201 clock cells outside those spans in the crowded
pockets.

The estimates of the first rows (through run cts-1x) read the constraints with ideal clocks, and the
parasitic estimate passes over ideal clock nets, so a clock driver drew only the charge of its
pins. Since commit 7f71e77 the script propagates the clocks; on release 1.2's final database it
still gives the sign-off figures. With clock wires, run s26's repaired tree reads 10.02 mV at the
pocket buffer, and run cts-4, with the pocket rule, 8.57 mV at the centre, where the root of the
core clock and the shared branch's driver, the two largest clock drivers, stood 2 um apart. Run
s26's sign-off found 9.69 mV there. The tree script of commit 7f71e77 sets the shared branch's
driver one strap pitch (12.15 um) east of the root, so that they draw from different straps. On
its tree (run cts-5, before repair) the estimate reads 5.85 mV on ``VDD`` and 5.65 mV on ``VSS``
at the root; with the 13% by which run s26's routed centre read above its tree-stage estimate,
about 6.6 mV against 7.0 mV. In
the estimate without clock wires, the repair of the tree stage, hold buffers included, left the
worst cells as they were (run cts-3).

RTL
~~~

The patch set ``eco/g950`` holds the clock periods of the design description (``clocks.patch``)
and one RTL change, ``key_lane.patch``. No register stage was added: the bench measures release
1.1's latency of 535 cycles of 544, and the nine cycles of margin stay free.

The repair after the tree left the key lane alone over budget, at -20.5 ps on 8 endpoints with the
2.0 tree (run cts-1) and -19.1 ps on 43 with the 1.x tree (run cts-1x), both at
``gen_lane[4].u_key_lane.partial_q[11]``. On run cts-1x's database that path starts at the lane's
bank select ``source_q``, crosses the 64-bit record multiplexer and then adds three operands
(``log_rate``, ``~log_avg`` and the weight that ``qos_class`` looks up) into ``partial_q``: 978 ps
of data at SS. The stage after it, ``partial_q`` plus the boost into ``key_q``, had 816.8 ps of
slack. ``key_lane.patch`` therefore registers the weight beside the two-operand difference
(``difference_q``, 11 bits, and ``weight_q``, 10 bits, in place of the 12-bit ``partial_q``) and adds
the weight in the next stage with the boost. The key is the same sum in the same cycle, at most
4,093, so the 12-bit key does not wrap; each lane gains nine flip-flops. Release 1.0 lost about
60 ps from the tree stage's estimate to the routed extraction (run s21: +0.1 ps after the repair of
the tree, -36.8 ps at global route, -60.4 ps extracted), so the key lane could not be left to the
routed ECO.

With the patch, ``make function-g950`` passed lock, design, bench, coverage and mutants with the
figures of release 1.1 (latency 535, BIST 2,584 cycles, the same single surviving mutant in
``u_output.beat_q``), and ``make xcheck-g950`` passed (run s26-function). Synthesis gives 99,483
cells and 11,288 um2 of standard cells, against 98,481 and 11,150 um2 without it (run s26-synth).

Flow of release 2.0
~~~~~~~~~~~~~~~~~~~

``make g950`` runs the release stages of ``Flow`` in ``build/g950`` with the settings of
``flow/g950.mk`` and two stage scripts of its own, ``flow/g950_pdn.tcl`` for the grid and
``flow/g950_cts.tcl`` for the clock trees. ``flow/g950.mk`` includes ``flow/config.mk`` and sets
the project folder to the source copy, whose ``constraints/`` holds the 950 MHz files under the
names that the stage scripts read. Release 2.0 takes the mends of release 1.3 (``eco3.rst``), and
its figures were taken before them. Note that the detailed route's guard of ``flow/route.tcl`` still stops at a setup
miss of a tenth of 1,176 ps, not of 1,052 ps.

.. list-table:: Targets of release 2.0
   :header-rows: 1

   * - Target
     - What it builds or runs
   * - ``make g950-sources``
     - the source copy in ``build/g950/src`` and its design description
   * - ``make g950-synth``, ``g950-place``, ``g950-cts``, ``g950-route``, ``g950``
     - the stages up to the final database
   * - ``make g950-handoff``
     - the GDS, LEF, Liberty at SS and FF, netlist, SPEF and the SDC of each mode, with SHA-256 sums
   * - ``make g950-own-checks``
     - scan, collar, Vt, outline and clock checks, shift simulation and four-state simulation
   * - ``make g950-pins``, ``g950-obstructions``
     - the signal pins of the abstract against release 1.0's floorplan and its supply pins against
       release 1.0's grid, both equal to 1.2's, and the obstructions against release 1.2's abstract
   * - ``make signoff-950``
     - release 2.0 from the RTL to its hand-off, its own checks, the pin comparison and its run
       of the sign-off command
