Fathom-SMB plan
===============

Fathom-SMB turns a 256-bit stream of nonzeros into compressed rows for a
window of 2,048 rows. It is built in ASAP7 for an 850 MHz core clock as one
top level (``fathom_smb``) and one hardened partition (``smb_lane_pair``)
placed eight times. The ports and registers are given in the interface note
(Fathom-SMB interface). This note is the specification of the units inside,
with the floorplan, clocking and budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Level
     - Job
   * - input stage
     - ``smb_input_stage``
     - top
     - skid-buffered ``s_axis`` register, window-end hold of ``tready``
   * - distributor
     - ``smb_distributor``
     - top
     - 32-record window, 4-slot issue, one 6-credit counter a lane
   * - lane
     - ``smb_lane``
     - partition
     - input buffer, insert pipeline, row table, chunk store, free list,
       walker, count pass, output staging
   * - chain stage
     - ``smb_chain_stage``
     - partition
     - one stage of the collect chain and of the count chain
   * - merger
     - ``smb_merger``
     - top
     - end of the collect chain, repacking, two-beat ``m_axis_nz`` output buffer
   * - row-offset sum
     - ``smb_offset_sum``
     - top
     - end of the count chain, running sum, ``m_axis_offset``
   * - register block
     - ``smb_regs``
     - top
     - AXI4-Lite slave, PLL settings, core register crossing
   * - core registers
     - ``smb_core_regs``
     - top
     - scratch, window count, overflow flags, drop counts
   * - clock and reset
     - ``smb_pll_wrap``, ``smb_clock_mux``, ``smb_reset_sync``
     - top
     - PLL, test clock mux, reset synchronizers and tree

Wrappers: ``smb_sram_256x64`` (``fakeram_256x64``), ``smb_sram_128x64``
(``fakeregfile_128x64``), ``smb_sram_64x64`` (``fakeregfile_64x64``),
``smb_clock_gate`` (``ICGx1_ASAP7_75t_R``), ``smb_sync2`` (two-flop
synchronizer), ``smb_reset_sync`` (asynchronous assertion, synchronous
release). Shared constants are in ``smb_pkg``, among them ``STAGE_DEPTH``.

Memories
--------

Each lane has four ``fakeram_256x64`` (chunk slots, entry ``i`` of every chunk
in macro ``i``), one ``fakeregfile_128x64`` (row table) and one
``fakeregfile_64x64`` (free list): 96 macros in all.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
     - Behaviour
   * - ``smb_sram_256x64``
     - ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data[63:0]``,
       ``read_data[63:0]``
     - single port; a read (``enable`` and not ``write``) gives its word after
       the next edge; in a write cycle ``read_data`` is undefined
   * - ``smb_sram_128x64``
     - ``clk``, ``read_enable``, ``read_address[6:0]``, ``read_data[63:0]``,
       ``write_enable``, ``write_address[6:0]``, ``write_data[63:0]``
     - one read and one write a cycle; read data after the next edge; a read
       of the word written in the same cycle is undefined
   * - ``smb_sram_64x64``
     - as above with 6-bit addresses
     - as above

Macro outputs are not held: ``read_data`` is valid in the one cycle after the
read. Models of the three macros, with exactly the pins of their LEF views,
are in ``models/``. The kit gives typical timing only for them, so every
figure that rests on them is an estimate.

Inside the partition
--------------------

Insert bus
~~~~~~~~~~

The distributor drives ``ins_valid[3:0]``, ``ins_data[255:0]`` (slot ``s`` in
bits ``64*s+63 : 64*s``, a whole record) and ``ins_last`` from registers. A
slot holds a record for lane ``row[3:0]``; no two valid slots of a cycle go to
one lane. ``ins_last`` is a one-cycle pulse after the window's last record has
been issued, and it closes the window in every lane. Each lane writes its
record straight into its input buffer at the next edge.

Each lane pulses ``crd_return`` (a register) once for every record that it
pops from its input buffer. After reset a lane loads its free list and then
pulses ``crd_return`` six times to hand out its six credits; the distributor's
counters start at zero.

Status
~~~~~~

``sts_drop[l]`` pulses once for each dropped record and ``sts_done[l]`` once
when the lane has finished compacting a window. Both are registers.

Lane output
~~~~~~~~~~~

The lane offers the head of its output staging buffer to the chain stage.
Each element is an entry ``{value, 11'b0, column}``, or a marker that stands
for a row with no entries (``col_empty``). Rows come in order 0 to 127, each
ending exactly once. The lane does not offer the elements one by one but the
head row's run, worked out a cycle ahead from its own registers, so the
stage's gather logic starts from flops.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Use
   * - ``col_run[3:0]``
     - out
     - bit ``k`` is set when element ``k`` is present and belongs to the head
       row (no earlier element ends a row)
   * - ``col_ends``
     - out
     - the head row ends within the elements marked in ``col_run``
   * - ``col_data[255:0]``
     - out
     - element ``i`` in bits ``64*i+63 : 64*i``
   * - ``col_empty[3:0]``
     - out
     - element ``i`` stands for an empty row
   * - ``col_take[2:0]``
     - in
     - elements removed at this edge, never more than ``col_run`` marks
   * - ``cnt_valid``, ``cnt_value[10:0]``, ``cnt_ready``
     - out, out, in
     - row counts in row order, 128 a window

Collect chain
~~~~~~~~~~~~~

A beat of the collect chain (``chain_*``) has ``valid`` and ``ready``,
``data[255:0]`` (four entries), ``count[2:0]`` (entries present, packed from
slot 0), ``eog[3:0]`` (entry ``i`` is the last entry so far of its group) and
``empty[7:0]`` (the number of groups with no entries so far that end after
this beat's entries). Group ``g`` holds rows ``16g`` to ``16g+15``. Every one
of the 128 groups ends exactly once a window, in order.

Stage ``p`` passes on, for each group, the upstream entries of the group,
then lane ``2p``'s row, then lane ``2p+1``'s row, and ends the group. Stage 0
(``pair_index`` = 0) takes nothing from ``chain_in`` and treats every group as
empty upstream. A stage sends a beat with fewer than four entries only when
empty groups follow its entries or the window's last group ends in it.

Count chain
~~~~~~~~~~~

A beat of the count chain (``cnt_*``) has ``valid``, ``ready`` and
``data[21:0]``: the counts of two consecutive rows, the lower row in bits
10:0. Stage ``p`` passes on ``p`` upstream beats of each group and then its
own (lanes ``2p`` and ``2p+1``), so the last stage gives 1,024 beats a window
in row order.

Partition ports
~~~~~~~~~~~~~~~

``smb_lane_pair``: ``clk``, ``rst_n``, ``pair_index[2:0]``, ``ins_valid[3:0]``,
``ins_data[255:0]``, ``ins_last``, ``crd_return[1:0]``, ``sts_done[1:0]``,
``sts_drop[1:0]``, ``chain_in_valid``, ``chain_in_ready``,
``chain_in_data[255:0]``, ``chain_in_count[2:0]``, ``chain_in_eog[3:0]``,
``chain_in_empty[7:0]``, the same with ``chain_out_``, ``cnt_in_valid``,
``cnt_in_ready``, ``cnt_in_data[21:0]``, the same with ``cnt_out_``,
``test_mode``, ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]``. The window
end travels on the insert bus as ``ins_last``, so the partition needs no other
phase control input.

Module ports
~~~~~~~~~~~~

Every module has ``clk`` and ``rst_n`` (active low, synchronous release)
unless noted; ``rst_n`` also gates the handshake outputs of the top units at
once, without a clock edge.

.. list-table::
   :header-rows: 1

   * - Module
     - Ports besides ``clk`` and ``rst_n``
   * - ``smb_lane``
     - ``lane_index[3:0]``, ``ins_valid[3:0]``, ``ins_data[255:0]``,
       ``ins_last``, ``crd_return``, ``sts_drop``, ``sts_done``,
       ``col_run[3:0]``, ``col_ends``, ``col_data[255:0]``,
       ``col_empty[3:0]``, ``col_take[2:0]``, ``cnt_valid``,
       ``cnt_value[10:0]``, ``cnt_ready``, ``test_mode``
   * - ``smb_chain_stage``
     - ``pair_index[2:0]``, ``chain_in_*`` and ``chain_out_*`` (as the
       partition), ``cnt_in_*`` and ``cnt_out_*`` (as the partition),
       ``lane0_col_*`` and ``lane1_col_*`` (the lane output of lanes ``2p``
       and ``2p+1``), ``lane0_cnt_*`` and ``lane1_cnt_*``, ``test_mode``
   * - ``smb_input_stage``
     - ``s_axis_tdata[255:0]``, ``s_axis_tkeep[31:0]``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``s_axis_tready``, ``out_valid``, ``out_ready``,
       ``out_data[255:0]``, ``out_present[3:0]`` (record ``i`` present),
       ``out_last``, ``lane_done[15:0]`` (the lanes' ``sts_done``),
       ``window_taken`` (pulse when a ``tlast`` beat is accepted),
       ``test_mode``
   * - ``smb_distributor``
     - ``in_valid``, ``in_ready``, ``in_data[255:0]``, ``in_present[3:0]``,
       ``in_last``, ``ins_valid[3:0]``, ``ins_data[255:0]``, ``ins_last``,
       ``crd_return[15:0]``, ``test_mode``
   * - ``smb_merger``
     - ``chain_in_*`` (from the last stage), ``m_axis_nz_tdata[255:0]``,
       ``m_axis_nz_tkeep[31:0]``, ``m_axis_nz_tlast``, ``m_axis_nz_tvalid``,
       ``m_axis_nz_tready``
   * - ``smb_offset_sum``
     - ``cnt_in_*`` (from the last stage), ``m_axis_offset_tdata[63:0]``,
       ``m_axis_offset_tkeep[7:0]``, ``m_axis_offset_tlast``,
       ``m_axis_offset_tvalid``, ``m_axis_offset_tready``
   * - ``smb_core_regs``
     - core side of the register crossing (``request``, ``write``,
       ``address[11:0]``, ``write_data[31:0]`` from hold registers,
       ``acknowledge``, ``read_data[31:0]``, ``error``), ``lane_drop[15:0]``,
       ``window_taken``
   * - ``smb_regs``
     - ``axi_clk`` and ``axi_rst_n`` in place of ``clk`` and ``rst_n``,
       ``s_axil_*``, the AXI side of the register crossing, ``pll_run``
       (releases the PLL, one edge after ``PLL_CFG`` closes),
       ``pll_mult[7:0]``, ``pll_ref_div[3:0]``, ``pll_lock`` (raw),
       ``pll_reset`` (raw), ``core_reset`` (raw, 1 while the core is in
       reset), ``sys_rst_n`` (raw)
   * - ``smb_pll_wrap``
     - ``ref_clk``, ``reset``, ``mult[7:0]``, ``ref_div[3:0]``, ``clk_out``,
       ``lock``; holds ``smb_pll`` as ``u_pll``
   * - ``smb_clock_mux``
     - ``clk_function``, ``clk_test``, ``select``, ``clk_out``; no reset
   * - ``smb_reset_sync``
     - ``async_rst_n``, ``test_mode``, ``rst_n_out``; asynchronous assertion,
       release after two edges, held inactive while ``test_mode`` is 1
   * - ``smb_sync2``
     - ``data_in``, ``data_out``; two flops, no reset
   * - ``smb_clock_gate``
     - ``enable``, ``test_enable``, ``gated_clk``; no reset

The black-box PLL ``smb_pll`` has the pins ``ref_clk``, ``reset`` (active
high), ``mult[7:0]``, ``ref_div[3:0]``, ``clk_out`` and ``lock``, and the
supply pins ``VDD`` and ``VSS`` on M7. Its behavioural model is in
``models/``.

Operation
---------

A window is handled in two phases, and the phases alternate.

- Insert. The input stage takes one beat a cycle and the distributor issues
  up to four records a cycle on the insert bus, at most one a lane, in
  arrival order within each lane, each against the lane's six credits. The
  lane appends the record to its row's last chunk and allocates the next
  chunk when it writes a chunk's first entry.
- Compaction. After ``tlast`` the input stage holds ``s_axis_tready`` low.
  Each lane drains its insert pipeline, walks its rows in order, frees each
  chunk as it reads it and reports done. The chains carry the pairs and the
  counts to the merger and the row-offset sum. When all 16 lanes are done
  the input stage takes the next window.

Lane pipeline
~~~~~~~~~~~~~

The insert pipeline has three stages: pop and row-table read, update, and
write. A record's row state comes from the row table, or from the pipeline
when one of the two records ahead of it is on the same row and its write has
not landed yet. The same-row update is one stage beside the row-table macro,
so records of one row are taken at one a cycle.

- A new row needs two chunks (head and successor), and a record that writes
  entry 0 of a chunk needs one (its successor). The successor's number is
  written into the same word as entry 0, so every chunk write is a whole
  word.
- A record whose chunks are not all free is dropped before anything is
  popped.
- The free list is a stack of 32 words of eight chunk numbers in the
  64x64 register file, with a 16-entry register cache that serves two pops
  or one push a cycle.
- The walker starts once ``ins_last`` has been seen and the input buffer,
  the pipeline and the free-list cache refill are idle. It frees each chunk
  as it reads it and the unused successor a cycle later. The count pass uses
  the read-port cycles that the walker leaves free. Neither waits for the
  other.

Floorplan
---------

The partition and die outlines follow from the measured partition and the
specification's 54% utilization (standard cells, taps and macros over the
core, counted at placement). The partition keeps its 140 um height, which
holds a column of two chunk memories and a register file, and takes its
width from the placed area: 9,871 um2 of cells and macros at 54% need a core
of 18,280 um2, which a 135 um partition gives (132.84 x 137.70 um core,
54.0% at placement). The floorplan check holds placement between 53.5 and
54.5%. Earlier outlines placed at 56.7% (130 um) and 51.3% (142 um). The 12
macros take 6,648 um2 of the core.

.. list-table::
   :header-rows: 1

   * - Direction
     - Parts (um)
     - Size (um)
   * - width
     - west margin 12, four partitions 4 x 135, three channels 3 x 12, east
       region 45
     - 632.664
   * - height
     - south margin 12, two partitions 2 x 140, spine 12, north margin 12
     - 315.63

The die is 199,688 um2, within the 201,500 um2 that the specification's
utilization gives, and 2.00:1. Partitions ``u_pair4`` to ``u_pair7`` stand in the north
row (R0) and ``u_pair3`` to ``u_pair0`` in the south row (R180), west to
east, so the pins of every partition face the spine. The east region is
45 um wide because it holds the 28 um PLL with a 6 um halo on both sides.
It also holds the distributor, the merger, the row-offset sum, the register
block and the clock and reset logic. The distributor's 261 issue registers
stand at the spine's east end, east of the last bus pin, and the input stage
in the south margin. Over a partition the top has only M7, which runs north to
south, so the spine and the two margins carry every wire between the east
region and the rest of the die, and the insert bus has the spine to itself.
Inside the partition each lane has two facing macro columns about 118 um
tall, pins toward the lane's logic, with a 19.2 um band along the south
edge for pins and the chain stage. Between the facing columns each lane has
32.4 um for its logic.

Budgets
-------

- Wire. A repeated ASAP7 wire costs about 45 ps per 100 um at the slow
  corner, so the 560 um from the distributor in the spine to the farthest
  lane costs about 252 ps, 21% of the 1,176 ps period. The routed insert
  bus cost about 71 ps per 100 um while the spine was crowded. The spine
  could not hold the distributor's window beside the bus, so the distributor
  stands in the east region, with its issue registers at the spine's east
  end. The bus then runs up to 540 um and meets the partitions' budget on
  extracted wires (design review, L1).
- Credit loop. Each lane buffers six records, so the loop may take six
  cycles. The distributor picks in one cycle and registers the bus in the
  next, so the loop is pick (0), issue register (1), lane buffer (2), pop
  and credit register (3), credit register at the top (4), counter (5) and
  the next pick (6): six cycles, the limit, with no spare for a repeater
  stage on the bus or the credits (design review, L2). The six entries
  back the six credits that keep a record a cycle flowing around that loop.
  A lane pops in every cycle in which it inserts and receives records only
  then, so its buffer never holds more than one record (a scratch proof, in
  the checks note under Surviving mutants).
- Partition ports. The insert bus arrives by 330 ps (75 ps clock to output
  plus 252 ps of wire), chain inputs by 260 ps, and every output leaves
  within 250 ps, which gives the receiver 891 ps. Across a chain link
  891 + 260 ps covers the 1,141 ps that remain after uncertainty.
- Clock. Insertion counts from the PLL output to the latest register or
  memory clock pin, with the late derate. The PLL drives the clock mux
  directly, and the tree's root buffer feeds the top's own tree and a trunk
  of SLVT repeaters, at most 200 um apart, down the east region, west along
  the spine and on to the four columns' pins. The partition's own SLVT tree
  adds about 135 ps at its mean register. On the final layout the latest
  pin is reached at 557.8 ps at the slow corner and 412.8 ps at the fast one,
  against 595 ps (run top_route_12; design review, L3).
- Skew. The 100 ps limit holds for the spread of the rising edge's arrival
  over every register and memory clock pin of the eight partitions and the
  top, earliest to latest, at the slow and at the fast corner, with every
  pin taken with the late derate. The top's tree is balanced against the
  partitions' mean register arrival. On the final layout the skew is
  61.8 ps (slow) and 70.7 ps (fast), from the top's earliest register to a
  partition's latest pin (run top_route_12). The partition's own tree spans
  about 45 ps (its memories and registers, 511.0 to 557.8 ps over the eight
  copies at the slow corner), the top's registers 37 ps (496.1 to
  533.1 ps), and the eight partition clock pins lie within 2.2 ps of each
  other. From the early-derated earliest pin to the late-derated latest one
  the spread is 123.5 and 113.9 ps, but that figure also counts the 5% derates' difference on the
  shared trunk, about 60 ps at the slow corner on a single pin, and is no
  skew between two registers.
- IR drop. The 3% limit a rail is shared as 2% for the top, which covers
  the PLL's supply pins, and 1% inside a partition. Supply comes from bumps
  on M9, 40 um apart for each rail, the rails offset by 20 um, each bump
  modelled as several source points under an 8 um pad. For IR each
  ``fakeram_256x64`` draws 3 mW, each ``fakeregfile_128x64`` 2.5 mW and each
  ``fakeregfile_64x64`` 1.5 mW (32 mW of macros a partition), and the PLL
  2.1 mW. The command adds the PLL's 2.1 mW to the 2.1 mW of its Liberty
  view, so the PLL draws 6.0 mA in the analysis, twice its own current.
  The sign-off command's ir check measures each level, at the
  typical corner and the power of the testbench's sustained run. At the top
  each partition draws the power of its own sign-off run (72.7 mW).

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition (limit 1%)
     - Top (limit 2%)
     - Sum (limit 3%)
     - PLL supply pins (limit 2%)
   * - VDD
     - 0.547%
     - 1.43%
     - 1.98%
     - 0.16%
   * - VSS
     - 0.536%
     - 1.74%
     - 2.28%
     - 0.37%

The partition's figures come from run pair_signoff_8, the top's from the
top's sign-off (run top_signoff_6) on the layout of run top_route_12. The
PLL's 2% is held on every node of the grid on the PLL's M7 supply pin
shapes, 100 on VDD and 88 on VSS, as ``make pll-ir`` rebuilds them from the
ir check's current files. The worst is the node in the middle of each shape,
where the solver draws the PLL's current, at 0.163% (1.14 mV) on VDD and
0.366% (2.56 mV) on VSS in run make_signoff_3, the clean-clone run of
release 1.0. The top's figure holds the drop from the bumps to the middle of
each partition, where the command draws the partition's current, so the sum
counts the partition's own grid twice in part and is an upper bound.

The implementation notes of each level (Partition flow through placement,
and Top-level implementation) give the derivations in full.

Protocol rules
--------------

Two Murphi models (Protocol models) checked the protocols before the lane
RTL. These rules came out of them and hold in the RTL:

- A chain stage passes on the upstream last entry of a group only once it
  knows whether its own rows of the group are empty, because ``eog`` cannot
  be set after the beat has left. A beat that ends the window's last group is
  sent without waiting to fill it and never holds the next window's entries.
- Chain beats may be short where empty groups follow, so the merger repacks
  the entries into full output beats. It holds a full beat until it sees the
  next pair or the window's last group end, so ``tlast`` rides on the beat
  with the last pair.
- A lane reports done when its walker and its count pass have finished, not
  when its staging buffer is empty.
- A dropped record neither writes the row table nor forwards a state.
- The walk starts at least one cycle after the last record's row-table write
  has landed. The walker has priority on the read port, and it pushes the
  unused successor in a cycle of its own after the row's last chunk.
- Admission compares the need with a free count that covers the free-list
  caches, the word being read and the macro, so an admitted record never
  waits for a chunk and the insert pipeline has no stall.
- The valid bits are cleared one cycle after both the walker and the count
  pass have finished. The model shows that a first pop in the cycle of the
  last push would also be safe, so the one-cycle gap is margin.

The models write the row table one stage after the pop, so that only the
previous record is forwarded. The RTL's write lands a cycle later, and it
forwards from both records ahead, which the lane's own test and the
testbench's same-row runs cover but no model does.

Size
----

``STAGE_DEPTH`` moves the size. We counted cells at each level's first
synthesis and at placement (placed cells without taps, macros or fill), and
set the depth to 6, which brings eight partitions and the top nearest
192,000 placed cells (Output staging depth, sizing run). The table gives
each level's planned size beside its measured counts on the final outline
in release 1.5 (runs pair_route_4 and top_route_16, whose synthesis and
placement stages these are). The top's placed count leaves out its 1,866
spare cells, which the block's total includes.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized
     - Placed
     - Copies
     - Placed in all
   * - partition ``smb_lane_pair``, ``STAGE_DEPTH`` 6
     - 22,000
     - 18,110
     - 20,699
     - 8
     - 165,592
   * - top ``fathom_smb``
     - about 28,800 (first 16,000)
     - 22,468
     - 29,145
     - 1
     - 31,011
   * - block
     - 192,000
     -
     -
     -
     - 196,603

The first plan gave about 22,000 cells a partition and 16,000 at the top.
The top measures larger, and its planned size is now what it measures,
because two units grew with the design review rather than with padding:
the distributor (about 12,200 cells) holds a 32-record window with its
selects, since a 16-record window stalled when a row's records arrive
together (design review, R13), and the merger (about 4,200) holds the
buffer that repacks short chain beats into full output beats (Protocol
rules). The partition came out smaller than its estimate. By unit at depth
8 its largest parts were the two lanes' staging buffers (about 4,000 cells
each, 400 an entry), the chain stage (2,900) and its input buffer (1,900),
and each lane's input buffer (1,000).

The locked ``cells`` figure of each level (44,000 for the partition,
32,000 for the top) is not the planned size. It is the ceiling of the
sign-off command's size check, which allows 1.5 times it, set at twice each
level's estimate because synthesis settings alone move a count by half.

RTL freeze
----------

The RTL is frozen at commit 83b457e. At that commit the testbench covers
every line and branch of the RTL, the partition gives SIGNOFF PASS, and the
die outline was fixed from the measured partition at 660.69 x 315.63 um,
with partitions of 142 x 140 um. The outline was then brought to the
specification's 54% utilization (135 x 140 um partitions, a 632.664 x
315.63 um die; design review, L7), with the RTL unchanged. Releases 1.1 and
1.2 changed the RTL as ECOs, patches and scripts on the frozen design's
databases with their own sign-off configurations. Release 1.3 changes the
RTL itself and lays both levels out again, within the same outlines and
under the same abstract, and releases 1.4 and 1.5 lay out the top again.

Release 1.5
-----------

Release 1.5 changes the merger's start rule again, in the top alone.

- Merger. While no group of the window has ended among the packed entries,
  the first beat waits until the packing buffer holds at least five entries
  and the chain behind it is backed up: the input buffers of the last two
  stages (``u_pair6`` and ``u_pair7``) are full. The chain's first beats
  come late while its stages gather group 0, and a merger that starts with
  only its own beats runs out. Held at the start, the last stage stalls, but
  the stages before it go on gathering until their input buffers fill. The
  merger reads the readys of the links into those two partitions, which are
  top nets and low while a buffer is full, and registers them, since the
  buffers sit across the die.
- A window with a pair in every row has at least 16 entries in group 0, so
  the rule always applies to it. A window whose first group ends among its
  first eight entries starts on the group's end as before.
- Every window starts. While the merger waits, its input buffer fills and it
  takes no more beats, so the last stage forms at most one beat and stalls,
  and then so does the stage before it. Every one of a window's 128 groups
  crosses each link as entries or as an empty-group beat, at most four
  groups a beat. The merger and the last two stages hold at most 48 group
  ends, so ``u_pair5`` still has beats to offer once those buffers are full.
- The merger holds at most three beats beyond the one it sends and takes one
  beat a cycle, so a gap of the chain after the start is never made up while
  the stream runs. The backlog serves only the gaps of the start.

The partition's layout is reused. The top is laid out anew by its own
scripts, with spare groups that follow its placement and release 1.0's pin
shapes, so chip integration's abstract does not change.

Release 1.4
-----------

Release 1.4 made the merger's first beat wait, while no group of the window
had ended, until its buffers had been nearly full for four cycles. The
count came from simulation trials and did not cover every dense window, so
release 1.5 replaces it. The top was laid out anew, and the partition's
layout was reused.

Release 1.3
-----------

Release 1.3 mends three faults seen at the ports and is laid out anew at both
levels. Its sources hold release 1.2's function, with the patches of
releases 1.1 and 1.2 folded into the RTL, the reference model and the
testbench, so both levels are synthesized from ``rtl/`` again. The patch
flows of releases 1.1 and 1.2 stay in ``eco/`` and ``flow/`` and run at
commit 5b45147.

- Chain stage. A cycle that starts at the upstream source may visit it a
  second time for the next group's first entries, after a first run that
  ended its group. The last stage must send a full beat every cycle, and a
  beat of single-entry rows (the upstream's last entry, then one from each
  lane) used all three visits and held three entries. A lane is still
  visited once a cycle, since it shows one row at a time.
- Merger. A window's last chain beat that does not fit beside the packed
  entries lets a full beat go at once. The first beat of a window otherwise
  waits for a second input beat, which after a small window may never come.
- Register block. The PLL leaves reset from an ``axi_clk`` register,
  ``pll_run``, which takes the synchronized ``sys_rst_n`` and ``hold`` one
  edge after ``PLL_CFG`` writes and loads close, and ``sys_rst_n`` low still
  resets the PLL at once. The register block's view of a held PLL and the
  PLL's own reset then agree, and the settings never move while it runs.

The partition has no spares, so its change needs a new layout. The top is
laid out anew by its own scripts with the spare groups of release 1.2 and
the pin shapes of release 1.0's routed top (``flow/top/released_pins.txt``,
written by ``flow/spare/pins_released.tcl``), so chip integration's abstract
does not change.

Release 1.1
-----------

Release 1.1 makes ``DROPS[l]`` write-clear (interface note, Registers). The
change is kept in ``eco/`` as patches on the frozen sources: the RTL of
``smb_core_regs``, the reference model and the testbench. ``make
eco-sources`` applies them to a copy under ``build/eco/src``, so the RTL of
83b457e stays frozen beside the change, and ``make signoff-1.0`` still
rebuilds and signs off release 1.0 as it was.

- The clear of lane ``l`` is ``access & write & hit_drops`` with address
  bits 5:2 equal to ``l``. It is decoded from the hold registers that every
  core access already uses, in the one core cycle that ``access`` is high,
  so no register is added, and the crossing's qualified registers keep
  their argument (design review, L15 to L17).
- A drop in the clearing cycle loads 1 in place of 0. The write answers
  OKAY, as every core write does, and a write in core reset answers SLVERR
  from the AXI4-Lite side without reaching the core.
- Synthesis of the patched top keeps all 5,349 registers and their names.
  The cone into the 256 counter flip-flops grows from 1,148 to 1,189
  cells.

The partition does not change. The top takes the change as an ECO on the
released routed database (``make route-eco``). The patched netlist's
fan-in cone of the sixteen counters is copied in, each signal that it reads
is taken where the old cone took it, and the old cone's cells that no longer
drive anything are removed. Only the new cells are placed, with every start
cell locked, and only the nets whose pins changed are routed again. Repair
may size and buffer only the new cells. No flip-flop is added, so the clock
tree stays as built. The sign-off configuration ``fathom_smb_eco1`` holds
the ports, pins, pin order, outline, clock tree and the place of every
start cell to the released layout, excepts the removed cells by name, and
bounds the cells added and the nets rerouted.

Release 1.2
-----------

Release 1.2 gives the top a base that carries spare cells and fixes design
review L18 on that base by a change of metal and vias only. The partition is
the released one, byte for byte. Its outline is fixed at 54% utilization and
the die-area goal leaves 0.9% headroom (199,688 of 201,500 um2), so spare
cells inside the partition would need another outline. The partition has
none, and a change inside it still needs new base layers.

Spare-cell base
~~~~~~~~~~~~~~~

The base has release 1.1's function: the frozen RTL with the 1.1 patches,
synthesized afresh. It is laid out by the top's own scripts with one switch,
``TOP_SPARES=1`` (``make route-spare``), which places spare groups once the
top's cells are placed and holds the spare flops once the tree is built.
Its ports take the pin shapes of release 1.0's routed top, so chip
integration's abstract does not change. The sign-off configuration
``fathom_smb_spare`` keeps ports, pins, pin order and outline against
release 1.0's routed top.

Where spares go follows the top's placement. The top's standard cells lie
in the east region (500 to 1,600 cells in a 20 um tile over the register
block, the distributor and the merger), in the spine (20 to 400) and along
the south margin (50 to 250). The column channels hold only a few buffers.
The two ECOs so far set the reach:

- Release 1.1's change was in the drop counters, in the core registers. Its
  copied cone placed 39 cells up to 22 um from where they belonged (run
  eco_route_2).
- L18's change is in the register crossing's hold registers, next to the
  core registers. Its derived patch has 40 gates, and 20 of them are
  AOI21 or OAI21, because the hold registers' enables are mux logic on each
  bit.

Each group holds 17 cells, 15 at the coarse pitch:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Reason
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - polarity of any signal, the most used gate of both patches
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - any small function, with the inverters
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1`` (``_R``)
     - 1 each
     - enables and two-way selects in one cell, as L18's patch needs on each
       register bit; ASAP7 has no mux cell
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - counters and compares, as in release 1.1's change
   * - ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
     - 1 each
     - hold and slew fixes, which a metal-only change may make with spare
       buffers only
   * - ``SDFHx1_ASAP7_75t_L``
     - 2, in groups at 12 and 15 um only
     - a new register bit, such as a sticky flag. It is the design's flop:
       synchronous reset through logic, and the scan twin of the flops on
       the chains. In the spine and the margins the flops stretched the
       core clock's tree: 577.3 ps of insertion and 90.6 ps of skew at the
       slow corner, and 607 ps in flat timing, against 538.2 and 63.3 ps
       without them (run spare_base_1).
   * - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - the group's ties, and constants for pins that a change frees

The drive strengths are the smallest that the design's bar on ``*xp*`` and
``*x1p*`` cells leaves. Logic takes RVT, as most of the top's gates do,
and the flops LVT, as every flop does.

Groups stand on a grid whose pitch is finest where changes are likeliest:
12 um over the register block and the core registers, 15 um over the
distributor, the merger and the row-offset sum, and 30 um elsewhere. A tile
that holds top cells gets a group at the cell nearest to the centroid of
its cells. A 30 um tile's group then stands at most 42 um, its diagonal,
from any cell of the tile, and a 12 um tile's group at most 17 um, inside
release 1.1's 22 um. Tiles without cells at placement get no group: a
trial with groups in every channel and margin (152 groups) cost the insert
bus its routes and 34 ps of setup at the slow corner (run spare_base_1).
The base has 120 groups: 23 at 12 um, 41 at 15 um and 56 at 30 um, 1,928
cells of 215 um2, 6.6% of the top's 29,272 placed cells, with 128 spare
flops. Every placed top cell is within 23.3 um of a group. Cells that the
tree and repair add later, such as the insert bus repeaters at the spine's
west end, can be up to 76 um from one.

- Every input is tied through the group's own tie cells (NAND inputs high,
  all others low) and every output is open, so that using a spare cuts and
  adds metal only.
- The spare flops' clock pins are on the clock nets of the design's flops
  before the tree is built, so the tree drives them and a metal-only change
  never touches it. A group takes the domain of the flop nearest to it: six
  groups are on ``axi_clk``, three of them with flops among the register
  block's flops, and the others on the core clock.
- The spare flops stay off the scan chains: their D, SE and SI are tied low.
  The floorplan check counts them apart from the scan flops, every one of
  which must be on a chain. A change that uses a spare flop can stitch it
  into a chain in metal.
- Spares are named ``spare_<group>_<kind><n>`` and ``spare_<group>_tie<level>``,
  and their tie nets ``spare_<group>_high`` and ``spare_<group>_low``.
  Repair and resizing leave them alone (dont_touch, on the flops once the
  tree is built). ``make check-spares-top`` holds every spare to the plan that
  the placement writes (``spares.txt``): in place, of its master, tied and
  open, and every placed top cell within 45 um of a group.

Fix of L18
~~~~~~~~~~

The patch ``eco/rtl_1.2.patch`` stacks on release 1.1's. The start terms
keep the AXI reset, so nothing starts while the reset is held, and the
request is set only by a start. The hold registers (``write``, ``address``,
``write_data``) load whenever the port is idle (``~busy & crossing_idle``),
so they always hold the access that a start in that cycle would announce,
and the reset can no longer part them from the request. The fix row's first
form, which dropped the reset from the start terms, was read before it
landed and let an access start while the reset was held (design review L23).
``eco/testbench_1.2.patch`` adds a clear at saturation that meets a drop to
the ``drops_clear`` run.

Metal-only ECO
~~~~~~~~~~~~~~

``make eco2-patch`` derives the change by comparing release 1.2's
synthesized netlist with the routed base (``scripts/eco_diff.py``). It
matches registers by name, simulates both, and keeps every base gate that
still computes what it did, rewiring the fewest pins. The gates it adds are
in the spares' masters, equal gates are merged, and pins of kept gates that
still carry the AXI reset synchronizer into the hold registers are tied
where the function no longer needs them. The patched base is proved equal
to the new netlist at every register input, port and black-box input.
``make route-eco2`` maps each new gate onto the nearest free spare of its
master, leaves cells that no longer serve in place with their inputs tied,
and routes the changed nets incrementally. Nothing is placed, moved,
resized or removed, and the fill stays as it is (the flow has no metal
fill). The router also moves wires of nets that the change does not touch,
the partitions' clock trunk among them, so the clock nets take the base's
wiring back, but for any whose old wiring clashes with the change.
The configuration ``fathom_smb_eco2`` keeps ports, pins, pin order,
outline, clock tree and base layers against the base, and bounds the cells
added, removed, resized and moved at 0 and the nets rerouted at 356.
