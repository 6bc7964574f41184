Fathom-SMB interface
====================

Fathom-SMB (``fathom_smb``) builds compressed rows for a window of 2,048 rows
from a stream of nonzeros. This note gives what is seen at its ports and
registers. A testbench can be written from it alone.

Ports
-----

All stream ports are synchronous to ``core_clk``, which is made inside the
block by its PLL from ``ref_clk`` and leaves on ``core_clk_out``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``ref_clk``
     - in
     - 1
     -
     - PLL reference, 100 MHz
   * - ``sys_rst_n``
     - in
     - 1
     - async
     - PLL and core reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, 425 MHz, asynchronous to the rest
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI4-Lite domain reset, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - core
     - four records a beat
   * - ``s_axis_tkeep``
     - in
     - 32
     - core
     - byte enables, whole records only
   * - ``s_axis_tlast``, ``s_axis_tvalid``
     - in
     - 1
     - core
     - window end, valid
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - ready
   * - ``m_axis_nz_tdata``
     - out
     - 256
     - core
     - four column/value pairs a beat
   * - ``m_axis_nz_tkeep``
     - out
     - 32
     - core
     - byte enables, whole pairs only
   * - ``m_axis_nz_tlast``, ``m_axis_nz_tvalid``
     - out
     - 1
     - core
     - last beat of a window, valid
   * - ``m_axis_nz_tready``
     - in
     - 1
     - core
     - ready
   * - ``m_axis_offset_tdata``
     - out
     - 64
     - core
     - two 32-bit row offsets a beat
   * - ``m_axis_offset_tkeep``
     - out
     - 8
     - core
     - byte enables, whole offsets only
   * - ``m_axis_offset_tlast``, ``m_axis_offset_tvalid``
     - out
     - 1
     - core
     - last beat of a window, valid
   * - ``m_axis_offset_tready``
     - in
     - 1
     - core
     - ready
   * - ``core_clk_out``
     - out
     - 1
     - core
     - forwarded core clock
   * - ``s_axil_*``
     - both
     -
     - axi
     - AXI4-Lite slave, 12-bit address, 32-bit data (AW, W, B, AR, R)
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan modes; selects ``ref_clk`` as the core clock
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 35
     - ``ref_clk`` in shift, ``axi_clk`` for chain 34
     - scan chains (32 in the partitions, 2 core and 1 AXI at the top)

The AXI4-Lite ports are ``s_axil_awaddr[11:0]``, ``s_axil_awprot[2:0]``,
``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_wdata[31:0]``,
``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``,
``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``,
``s_axil_araddr[11:0]``, ``s_axil_arprot[2:0]``, ``s_axil_arvalid``,
``s_axil_arready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``,
``s_axil_rvalid`` and ``s_axil_rready``. ``awprot`` and ``arprot`` are not
used.

Input stream
------------

Each beat carries four 64-bit records. Record ``i`` sits in bits
``64*i+63 : 64*i``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - row within the window
   * - 31:11
     - column
   * - 63:32
     - value, FP32 (carried, never computed on)

A record is present when its eight ``tkeep`` bits are all one and absent when
they are all zero. Other ``tkeep`` patterns are not allowed. Records may be
absent anywhere in a beat, so a beat can carry zero to four records. The beat
with ``tlast`` closes the window. An empty window is one beat with ``tlast``
and ``tkeep`` all zero.

After the beat with ``tlast`` has been taken, ``s_axis_tready`` stays low
until every lane has finished compacting that window. The next window's first
beat is then accepted. Within a window, beats are accepted at one a cycle
unless a lane's input buffer is full.

Records of one row keep their order, so the pairs of a row come out in
arrival order. Records of different rows have no order with each other.

Row ``r`` is kept by lane ``r[3:0]`` as its local row ``r[10:4]``.

Output streams
--------------

For each window, ``m_axis_nz`` carries every admitted record as a pair, in row
order, and within a row in arrival order. Pair ``i`` of a beat sits in bits
``64*i+63 : 64*i`` as ``{value[31:0], 11'b0, column[20:0]}``. Pairs fill a beat
from slot 0 with no gaps, and every beat but a window's last holds four pairs.
``tkeep`` has eight ones for each pair present. ``tlast`` marks the window's
last beat. A window with no pairs gives one beat with ``tkeep`` all zero and
``tlast`` set. While ``tvalid`` is low, ``tkeep`` and ``tlast`` of both
output streams are 0.

``m_axis_offset`` carries the 2,049 row offsets of the window: offset 0 is
zero and offset ``k+1`` is offset ``k`` plus the number of pairs of row
``k``. Beat ``j`` carries offset ``2j`` in bits 31:0 and offset ``2j+1`` in
bits 63:32. The last beat (``j`` = 1,024) carries offset 2,048 alone, with
``tkeep`` = ``8'h0f`` and ``tlast`` set. Offsets count from the start of the
window.

The two streams are independent. A sink may take either one to its
``tlast`` before taking any beat of the other, and may hold ``tready`` low on
either for any time. A held stream never loses data. Each lane reports its
compaction finished once its rows have been read into its output buffers, so
the next window can be accepted while the last pairs and offsets of the
window before still wait in those buffers. Once they are full, a held stream
delays the next window's acceptance.

Rates
-----

With each row's records together, rows of one to four records and no
backpressure, the input takes one beat a cycle (four records) for the whole
window. Back-to-back records of one row are taken at one a cycle, so a longer
row can slow the input. When every row has at least one pair,
``m_axis_nz`` then gives one full beat a cycle from its first beat to its
last (testbench runs ``workload`` and ``shuffled``). In a window without a pair
in every row, the pace of ``m_axis_nz`` depends on how the pairs spread over
lanes and rows, and is not specified. The figures ``insert_rate`` and
``compact_rate`` are nonzeros per cycle from a phase's first transfer to its
last.

Capacity and overflow
---------------------

Each lane holds 256 chunks of four entries. A row takes one chunk for every
four entries plus one spare successor chunk, so a new row needs two free
chunks and every fourth record of a row needs one.

A record is admitted only if its lane has every chunk that it needs free.
Otherwise it is dropped: nothing is allocated, the lane's drop count
increases and its overflow flag is set. The window still completes, and its
output holds exactly the admitted records, with offsets that count them. A
lane's chunks are all free again after the window has been compacted.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Records of one row on consecutive cycles
     - Each sees the state written by the one before; taken at one a cycle
   * - Last record of a window against the walk of its lane
     - The walk starts only after the last record has been written; the
       record is in the output
   * - Window end against compaction
     - ``s_axis_tready`` is low from the ``tlast`` beat until every lane has
       finished; at most one window is being compacted
   * - Both output streams held, in either order
     - No deadlock; each stream completes when its sink takes it
   * - Record needing two chunks when one is free
     - Dropped, counted, flagged; no chunk is taken
   * - AXI4-Lite write and read arriving in the same cycle
     - The write is served first, and the read sees its effect: the written
       value, or for ``DROPS[l]`` the count since the clear
   * - AXI4-Lite write and read to one register in flight together
     - Served in the order of acceptance; only one access is served at a
       time. A write is accepted once both its AW and W have been taken
   * - Write to ``PLL_CFG`` while the PLL runs
     - Refused with SLVERR; the setting is kept
   * - Access to a core register while the core is in reset
     - Answered with SLVERR from the AXI4-Lite domain; an access already
       waiting for the core is ended with SLVERR
   * - Overflow flag set by a lane in the cycle that a write clears it
     - The flag stays set
   * - Drop by lane ``l`` in the core cycle that a write clears ``DROPS[l]``
     - The count is 1 after the write, so the drop is not lost
   * - Write to ``DROPS[l]`` while the core is in reset
     - Answered with SLVERR from the AXI4-Lite domain; no count changes
   * - AXI4-Lite reset against a core-register access that the port has
       taken
     - The access is made whole in the core, or not at all, and is not
       answered

Registers
---------

Addresses are byte addresses. Accesses are 32 bits wide, ``wstrb`` is
ignored and address bits 1:0 are ignored. An address not listed reads as zero
and ignores writes, with OKAY. Bits without a field read zero and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - axi
     - 0x534D_4201
     - block identifier
   * - 0x004
     - ``PLL_CTRL``
     - RW
     - axi
     - 0
     - bit 0 ``hold``: 1 holds the PLL in reset
   * - 0x008
     - ``PLL_CFG``
     - RW
     - axi
     - 0x0000_0211
     - bits 7:0 ``mult`` (17), bits 11:8 ``ref_div`` (2); output is
       100 MHz x ``mult`` / ``ref_div``
   * - 0x00C
     - ``PLL_STATUS``
     - RO
     - axi
     - 
     - bit 0 ``lock``, bit 1 ``pll_reset`` (the PLL is held in reset),
       bit 2 ``core_reset`` (the core domain is in reset)
   * - 0x010
     - ``SCRATCH``
     - RW
     - core
     - 0
     - any value
   * - 0x014
     - ``WINDOWS``
     - RO
     - core
     - 0
     - windows completed on the input, wraps at 2^32
   * - 0x018
     - ``OVERFLOW``
     - RW1C
     - core
     - 0
     - bit ``l``: lane ``l`` dropped a record since last cleared
   * - 0x040 + 4l
     - ``DROPS[l]``
     - WC
     - core
     - 0
     - records dropped by lane ``l``, ``l`` = 0 to 15, saturates at 2^16-1;
       bits 31:16 read zero; a write of any value clears the count

A write to ``PLL_CFG`` is accepted (OKAY) only while the PLL is held in reset,
that is while ``sys_rst_n`` is low or ``PLL_CTRL.hold`` is 1. Otherwise it
returns SLVERR and changes nothing. The PLL's settings pins are driven from
``PLL_CFG`` at all times, so they are still while the PLL runs. ``mult`` and
``ref_div`` must be nonzero and give at most 850 MHz. The lowest output is
6.67 MHz (``mult`` 1, ``ref_div`` 15).

The register block sees ``sys_rst_n`` through a two-flop synchronizer and
releases the PLL from a register one ``axi_clk`` edge after ``PLL_CFG``
closes. With ``PLL_CTRL.hold`` at 0, and counting ``axi_clk`` edges from an
edge of ``sys_rst_n``, a ``PLL_CFG`` write accepted at the third edge after
the fall, or at the second edge after the rise, may be answered either way.
One accepted earlier after a fall answers SLVERR although the PLL is held,
and one accepted earlier after a rise lands before the PLL leaves reset.

A write to ``DROPS[l]`` (access WC, write clears) clears lane ``l``'s count whatever the
value written, and answers OKAY. The other lanes' counts and ``OVERFLOW`` are
not changed. The clear takes effect in the core cycle that serves the write,
so the first read after it returns zero, or the drops counted since. Drops
that come between a read of ``DROPS[l]`` and the write that clears it are
lost to software, so a read followed by a clear is exact only while no records
reach the lane, for example between a window's compaction and the next
window's first record.

Core registers (``SCRATCH``, ``WINDOWS``, ``OVERFLOW`` and ``DROPS``) cross
to the core domain by a request and acknowledge handshake and take several
``axi_clk`` cycles. While the core is in reset they answer SLVERR two
``axi_clk`` cycles after the access is accepted, and reads then return zero.
A window and its drops are counted in ``WINDOWS``, ``OVERFLOW`` and ``DROPS``
by the time ``s_axis_tready`` rises after its ``tlast`` beat.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Function mode
     - Shift mode
   * - ``core_clk``
     - PLL output through the test clock mux
     - 1.176 ns
     - ``ref_clk``, 10 ns
   * - ``axi_clk``
     - port
     - 2.352 ns
     - 10 ns
   * - ``ref_clk``
     - port
     - 10 ns
     - 10 ns

The PLL is held in reset while ``sys_rst_n`` is low or ``PLL_CTRL.hold`` is 1.
It reports lock 128 ``ref_clk`` cycles after it leaves reset. The core domain
is in reset while ``sys_rst_n`` is low or the PLL has no lock, and for 32
``core_clk`` cycles after the lock has passed its synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it resets
   * - ``sys_rst_n``
     - 100 ns (10 ``ref_clk`` cycles)
     - PLL, core domain, ``PLL_CFG`` if the AXI4-Lite reset is also low
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - AXI4-Lite domain; ``PLL_CTRL``; ``PLL_CFG`` only while the PLL is
       held in reset

A reset of one domain alone leaves the other running:

- ``sys_rst_n`` alone: ``s_axis_tready``, ``m_axis_nz_tvalid`` and
  ``m_axis_offset_tvalid`` fall at once, without a clock edge. Every record,
  pair and offset that the block holds is discarded, and after the reset the
  lanes start empty. The AXI4-Lite port keeps working. ``PLL_STATUS`` shows
  the resets, ``PLL_CFG`` can be written, and core registers answer SLVERR.
- ``axi_rst_n`` alone: ``s_axil_awready``, ``wready``, ``bvalid``,
  ``arready`` and ``rvalid`` fall at once. Traffic on the streams continues,
  the PLL keeps its settings and its lock. A core register write that was in
  flight is applied whole or not at all. Such an access is not answered,
  because the reset clears the response. After the reset ``awready``,
  ``wready`` and ``arready`` stay low until the crossing to the core is
  idle.
- Both together: both of the above.

No port accepts a transfer while the logic behind it is in reset. In the
first cycle after a reset ends, a port may accept a transfer: ``s_axis``
once the core domain has left reset, and the AXI4-Lite port once its domain
has.

After the core domain leaves reset, each lane loads its free list before it
takes records. ``s_axis_tready`` can be high meanwhile, since the input stage
and distributor hold up to 40 records.

Scan
----

In shift mode (``test_mode`` = 1, ``scan_en`` = 1) every core-domain flip-flop
is on one of 34 core chains clocked by ``ref_clk`` through the test clock mux,
and every AXI4-Lite flip-flop is on the one AXI chain clocked by ``axi_clk``.
Chains shift from ``scan_in[n]`` to ``scan_out[n]``. Reset synchronizers are
not on the chains, and their outputs are held inactive while ``test_mode`` is
1.
