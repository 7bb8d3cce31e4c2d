carluke-cps interface
=====================

This page gives what is seen at the ports and in the registers of carluke-cps, fully enough to
verify the block from. The function behind it is in ``plan.rst``.

Ports
-----

Every input is sampled by a register and every output comes from a register, except ``scan_out``,
which the flow gates with ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Function
   * - ``clk``
     - 1
     - in
     -
     - west
     - core clock, 850 MHz
   * - ``rst_n``
     - 1
     - in
     - ``core_clk``
     - west
     - core reset, synchronous, active low
   * - ``in_valid``
     - 1
     - in
     - ``core_clk``
     - west
     - ingest word valid
   * - ``in_ready``
     - 1
     - out
     - ``core_clk``
     - west
     - ingest word taken at this edge if ``in_valid`` is high
   * - ``in_data``
     - 80
     - in
     - ``core_clk``
     - west
     - ingest word
   * - ``out_valid``
     - 1
     - out
     - ``core_clk``
     - east
     - candidate beat valid
   * - ``out_ready``
     - 1
     - in
     - ``core_clk``
     - east
     - scheduler takes the beat
   * - ``out_last``
     - 1
     - out
     - ``core_clk``
     - east
     - last beat of a list
   * - ``out_data``
     - 96
     - out
     - ``core_clk``
     - east
     - four candidates
   * - ``axi_aclk``
     - 1
     - in
     -
     - north
     - AXI4-Lite clock, 425 MHz, rising with every second rising edge of ``clk``
   * - ``axi_aresetn``
     - 1
     - in
     - ``axi_clk``
     - north
     - AXI reset, synchronous, active low
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - 1, 1, 12
     - in, out, in
     - ``axi_clk``
     - north
     - write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - 1, 1, 32, 4
     - in, out, in, in
     - ``axi_clk``
     - north
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - 1, 1, 2
     - out, in, out
     - ``axi_clk``
     - north
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - 1, 1, 12
     - in, out, in
     - ``axi_clk``
     - north
     - read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - 1, 1, 32, 2
     - out, in, out, out
     - ``axi_clk``
     - north
     - read data channel
   * - ``scan_en``
     - 1
     - in
     - shift
     - south
     - scan enable, also the clock gates' test enable
   * - ``scan_in``
     - 16
     - in
     - shift
     - south
     - chain inputs
   * - ``scan_out``
     - 16
     - out
     - shift
     - south
     - chain outputs, low while ``scan_en`` is low

All handshakes follow the valid/ready rule: a transfer happens at a rising edge at which both are
high, and a valid signal, once high, stays high with stable data until the transfer.

Pin order
~~~~~~~~~

The block has 324 signal pins, on M4 on the west and east edges and on M5 on the north and south
edges. The table gives their order on each edge, which is the order of the frozen LEF abstract of
release 1.0 (release run of ``9447e03``). Within a bus the bits run from bit 0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
   * - west, north to south
     - ``clk``, ``rst_n``, ``in_valid``, ``in_ready``, ``in_data[0]`` to ``in_data[79]``
   * - east, north to south
     - ``out_valid``, ``out_ready``, ``out_last``, ``out_data[0]`` to ``out_data[95]``
   * - north, west to east
     - ``axi_aclk``, an empty place, ``axi_awaddr[0]`` to ``axi_awaddr[11]``, ``axi_awready``,
       ``axi_awvalid``, ``axi_wdata[0]`` to ``axi_wdata[31]``, ``axi_wready``, ``axi_wstrb[0]`` to
       ``axi_wstrb[3]``, ``axi_wvalid``, ``axi_bready``, ``axi_bresp[0]`` to ``axi_bresp[1]``,
       ``axi_bvalid``, ``axi_araddr[0]`` to ``axi_araddr[11]``, ``axi_aresetn``, ``axi_arready``,
       ``axi_arvalid``, ``axi_rdata[0]`` to ``axi_rdata[31]``, ``axi_rready``, ``axi_rresp[0]`` to
       ``axi_rresp[1]``, ``axi_rvalid``
   * - south, west to east
     - ``scan_en``, ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to ``scan_out[15]``

The place after ``axi_aclk`` is empty, and ``axi_aresetn`` stands between ``axi_araddr[11]`` and
``axi_arready``. The pins are frozen with the layout, so this order holds for every later build of
the block. The floorplan check (``make check``) compares the placed pins of every edge with this
table place for place, so every entry must stay a port name, a bit range or an empty place.

Ingest word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Record write (bit 79 = 0)
     - Command (bit 79 = 1)
   * - 79
     - 0
     - 1
   * - 78:76
     - ignored
     - ignored
   * - 75:64
     - user ID
     - ignored
   * - 63:0
     - record, layout in ``plan.rst``
     - bits 11:0 slot number, bits 19:12 eligibility mask, the rest ignored

Words are taken in order. ``in_ready`` is registered, and the conditions for it are in ``plan.rst``
under Admission. A command is accepted while no scan is running, and at the edge at which scan
control issues the last step of the running scan, so the next command follows with no gap.

Candidate output
----------------

.. list-table::
   :header-rows: 1

   * - Bits of ``out_data``
     - Candidate
   * - 23:0
     - rank ``4k``
   * - 47:24
     - rank ``4k+1``
   * - 71:48
     - rank ``4k+2``
   * - 95:72
     - rank ``4k+3``

Beat ``k`` (0 to 7) carries ranks ``4k`` to ``4k+3``, and ``out_last`` is high with beat 7. A
candidate is ``{user[11:0], key[11:0]}``, user ID in the upper 12 bits. An empty entry (fewer than
32 eligible users) is all zeros. Lists leave in the order of their commands. From command to last
beat takes at most ``4096/LANES + 32`` cycles with ``out_ready`` held high.

AXI4-Lite slave
---------------

The slave has a 12-bit byte address and 32-bit data, and no PROT signals. Only word addresses are
decoded (``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` are ignored). A write is performed at the
``axi_aclk`` edge after the later of its address and data handshakes. ``axi_bvalid`` is high from
that edge on, so the response can be taken at the next edge. Read data is offered from the edge after
the read address handshake. A read is performed at that edge, at which its data is loaded. Write address and write data can arrive in either order or together. One write response and
one read response are outstanding at most, and the slave takes no new write or read until its
response has been taken. ``axi_wstrb`` enables each byte lane. A write with no strobe set performs
no change and is answered normally.

.. list-table::
   :header-rows: 1

   * - Case
     - Response
   * - mapped register
     - OKAY (0)
   * - write to a read-only register
     - OKAY, no change
   * - unmapped address
     - SLVERR (2), reads return 0, writes change nothing

Register map
------------

Staging registers read back what was written to them. Bits outside a register's fields read 0, and
writes to them are ignored. Write-only registers read as 0. Reset values are 0 unless the table says
otherwise.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - CONFIG
     - RO
     - 7:0 ``LANES`` (16 or 8), 15:8 banks (16), 23:16 list length (32)
   * - 0x004
     - STATUS
     - RO
     - 0 scan active (scan control is issuing steps), 1 list place 0 taken, 2 list place 1 taken, 3 core in reset, 4 BIST running
   * - 0x008
     - ELIGIBLE (from release 1.1)
     - RO
     - 12:0 users that passed the gating in the last scan that ran to its end (0 to 4,096),
       31:13 read 0
   * - 0x010
     - COMMIT
     - WO
     - 0: write 1 to copy every staging register into its committed register
   * - 0x014
     - BOOST
     - RW staging
     - 9:0 retransmission boost
   * - 0x018
     - DRX_LENGTH
     - RW staging
     - 11:0 DRX on-duration length in slots
   * - 0x01C
     - GAP_LENGTH
     - RW staging
     - 11:0 measurement-gap length in slots
   * - 0x020 + 4i, i = 0 to 7
     - WEIGHT_i
     - RW staging
     - 9:0 weight of class ``2i``, 25:16 weight of class ``2i+1``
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

STATUS bits 0 to 3 and BIST_STATUS.running follow the core domain with a delay of at most two
``axi_aclk`` cycles. BIST_STATUS.running is high from the start write until the run ends or is
refused. It is also high while the core runs BIST after an AXI reset.

.. list-table:: BIST status events
   :header-rows: 1

   * - Event
     - BIST_STATUS and BIST_FAIL_BANKS
   * - start written
     - running 1
   * - start accepted by the core (its idle test passed)
     - every other field and BIST_FAIL_BANKS cleared
   * - start refused (engine busy, or core in reset before the core accepted it)
     - running 0, refused 1, the previous result kept
   * - start written while running is 1
     - ignored, answered OKAY
   * - run complete
     - running 0, done 1, fail, failing bank, failing address and BIST_FAIL_BANKS set
   * - core reset after the core accepted the start
     - running 0, aborted 1, the other result fields cleared

Eligible count (from release 1.1)
---------------------------------

ELIGIBLE tells software how many users passed the mask, DRX and gap gating in the last scan that
ran to its end, so that an empty list place can be told from a short list. A user passes the gating
when its key is not 0 (see Candidate output), so the count of a command's scan is the number of its
4,096 users that would have been candidates had the list no limit. In release 1.0 the address reads
0 with SLVERR, like any unmapped address.

The core keeps the count. It adds up the users of a scan as they leave the gating, and the whole
count of a scan replaces the old one once the scan's last step has been gated. The AXI side keeps a
copy that samples the core's count at every ``axi_aclk`` edge, as STATUS does. Take ``C_k`` as the
edge at which command ``k`` is accepted and ``S`` as 4096/``LANES``. The core's count takes the
value of scan ``k`` at edge ``C_k + S + 6``, and the AXI copy takes it at the next ``axi_aclk``
edge. A read whose read address handshake is at edge ``R`` returns the copy from before ``R``, so it
returns scan ``k``'s count if ``R`` is at or after ``C_k + S + 9`` and the previous value if ``R`` is
at or before ``C_k + S + 8``, until a later scan's count or a core reset replaces it in the same
way. Before any scan has run to its end, ELIGIBLE reads 0.

A core reset clears the count and the running sum at the edge after ``rst_n`` is first sampled low.
With ``e`` as that first edge, a read at or before ``e + 3`` returns the old count and a read at or
after ``e + 4`` returns 0. A scan whose count is due at ``e + 1`` or later is cut by the reset and
leaves 0. The count stays 0 until a command accepted after the reset has its count replace it.

An AXI reset alone clears only the AXI side's copy. With ``f`` as the first ``axi_aclk`` edge at
which ``axi_aresetn`` is sampled high, the copy takes the core's count again at the next
``axi_aclk`` edge, so the first read, whose handshake can come at the ``axi_aclk`` edge after that,
returns the core's count.

.. list-table:: Eligible count on other events
   :header-rows: 1

   * - Event
     - ELIGIBLE
   * - both resets together
     - 0, as for the core reset
   * - BIST run completed, or BIST start refused
     - no change. No scan runs during BIST
   * - BIST run aborted by a core reset
     - 0, as for every core reset
   * - write to ELIGIBLE
     - OKAY, no change (read-only register)

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI write and read of one register performed at the same edge
     - the read returns the value from before the write
   * - COMMIT and a command accepted at the same core edge
     - the command copies the set from before the commit. The next command sees the new one
   * - a staging write and a command
     - the command never sees a staging value that is not committed
   * - a record write and a running scan
     - the write is accepted only when scan control is idle or at the scan's last step, so it
       reaches the bank after the scan's reads and is seen from the next command on
   * - a record write to the user that the next command's first step reads
     - the write, accepted first, is seen by that command
   * - BIST start and an ingest word in the same cycle
     - the word is accepted and the start is refused
   * - BIST start while a scan, a write or an output is in progress
     - refused
   * - a command or record write during BIST
     - held off, ``in_ready`` is low
   * - BIST start while the core is in reset
     - refused
   * - both list places taken
     - no word is accepted until a list's last beat is taken
   * - a read of ELIGIBLE at the edge at which its AXI copy takes a new count (from release 1.1)
     - the read returns the count from before that edge. A later read returns that count or a
       newer one, or 0 after a core reset
   * - the last step of one scan and the first step of the next in consecutive cycles (from
       release 1.1)
     - each scan is counted apart. The first scan's count is complete before the second one's
       first user is added
