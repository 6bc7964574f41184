Release notes
=============

Fathom-SMB's releases, newest first. Each is named by its commit.

Release 1.5
-----------

Release 1.5 mends the idle cycle that ``m_axis_nz`` still gave at the start
of some windows with a pair in every row. The merger is in the top, so the
top is synthesized and laid out anew, and the partition's layout is reused
unchanged. The top keeps release 1.0's pin shapes, and chip integration's
abstract LEF is unchanged, byte for byte.

Release 1.5 is commit ``32f623b``, with the logic of ``117f66f``. Every
figure below comes from one clean clone of that commit (run make_signoff_9,
with the same figures as run make_signoff_8 on ``0ea29da``): an empty build
folder, an empty HOME, the clone beside the locked limits, ``THREADS=8``
and the release bars. The commits after it add records, notes, two
testbench runs beyond the sign-off's twelve, the target ``make rate-runs``
and four backlog windows at the end of run ``shuffled`` (commit 18945aa).
A clean clone of 18945aa, signed off the same way on another machine (run
make_signoff_10), gave every figure below again, with the same route DEFs
and the same abstract LEF.

Stream
~~~~~~

While no group of the window has ended, the merger's first beat now waits
until the input buffers of the chain's last two stages are full (plan,
Release 1.5), in place of release 1.4's wait of four cycles. The chain's
first beats come late while its stages gather group 0. Held at the start,
the last stage stalls, but the stages before it go on gathering, so the
wait ends once the chain holds beats ahead of the stream, however long that
takes. In the trials the first beat left 2 to 11 cycles after the
merger's buffers were nearly full.

A small window whose pairs crowd its first rows can end up to 7 cycles
later than in release 1.4, and others up to 3 cycles sooner (trials in run
bench_merger_backlog_1). Windows whose pairs spread over the window end as
before or sooner.

Tests
~~~~~

Run ``shuffled`` ends with 66 dense windows, 30 of them new: the window of
fixed counts in rows 0 to 31 and one record in every later row (2,071
records), 24 windows with four rows of four records followed by 44 rows of
one or two at random, and five with 2 to 8 rows of four. The fixed window
fails on release 1.4's RTL in every run, and the random ones in about one
window in ten (run bench_merger_backlog_1).

Four backlog windows end the run, with one row of four records in each
group and one record in every other row, rows shuffled. Their counts and
order come from fixed seeds. Two of them idle soon after the first beat
when the start waits for the input buffer of ``u_pair6`` alone, and two when
it waits for that of ``u_pair7`` alone (run bench_backlog_windows_1). They
catch those rules through the chain's exact timing, so a change to the
chain or the lanes needs the trials again.

Sign-off results
~~~~~~~~~~~~~~~~

Run ``make_signoff_9``, 2026-12-26:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Partition sign-off, ``--release``
     - SIGNOFF PASS, 28 passed, lock and record compared
   * - Top sign-off, ``--release``
     - SIGNOFF PASS, 30 passed, lock and record compared
   * - Setup and hold slack
     - partition +87.8 ps, +12.9 ps; top +52.3 ps, +7.1 ps
   * - Flat timing, function and shift mode, slow and fast
     - all pass; worst setup +47.4 ps, worst hold +9.1 ps, insertion
       560.3 ps SS
   * - Clock insertion and skew
     - 537.7 ps and 66.9 ps slow, 402.8 ps and 80.6 ps fast
   * - IR drop; PLL pins
     - partition 0.630%, top 1.735% at worst; 0.163% / 0.366% on the
       PLL's M7 pin nodes
   * - Scan shift, four-state, SLVT share
     - 4 and 35 chains; control outputs known; 1.67% and 23.33%
   * - Spares, reset enables
     - 116 groups, 1,866 spares, every one as planned; no hold register in
       the AXI reset's fan-out
   * - Mutants at the top
     - 26 of 30 and 19 of 20
   * - Hand-off check
     - passes; abstract LEF equal to releases 1.0 to 1.4

The record of the top was renewed on the new layout before that run (run
top_record_16), since its cell area moved 9.7% from release 1.4's. The
spare groups follow the new placement: 116 groups, five on ``axi_clk``,
and every placed top cell lies within 20.4 um of a group.

How to build it
~~~~~~~~~~~~~~~

From a clean clone beside the locked limits::

    make signoff SIGNOFF_FLAGS=--release
    make handoff
    make check-handoff

Known limits
~~~~~~~~~~~~

- No proof bounds the chain's gaps once the stream has started. The merger
  holds at most three beats beyond the one it sends and takes one beat a
  cycle, so a later gap of the chain is never made up. In simulation trials
  of 6,263 dense windows, one shuffled window with a row of four records in
  each group idled once, 597 cycles after its first beat, on release 1.4's
  RTL as on this one.
- Shuffled windows whose rows in lanes 12 to 15 hold four records each took
  the input at less than one beat a cycle in 105 of 800 trial windows, on
  release 1.4's RTL too, against the interface note (Rates).
- ``make rate-runs`` holds both misses above in the testbench runs
  ``input_rate`` and ``late_gaps``, and fails (run rate_runs_1,
  ``signoff/pending`` row ``rate-runs``).
- The partition has no spare cells, so a change inside it needs new base
  layers.
- L18 is held on this layout by the reset enable check alone. The timed
  run of the AXI reset ran on release 1.2's layouts (run gls_l18_1).
- The input buffer proof's part on the distributor's count of lane 0's
  records stays undecided (run proof_input_buffer_2).

Release 1.4
-----------

Release 1.4 mends the idle cycles that ``m_axis_nz`` still gave early in
some windows with a pair in every row. The merger is in the top, so the top
is synthesized and laid out anew, and the partition's layout is reused
unchanged. The top keeps release 1.0's pin shapes, and chip integration's
abstract LEF is unchanged, byte for byte.

Release 1.4 is commit ``5a45e7c``. The figures below come from the
sign-off of that commit's layouts in the development build, with
``THREADS=8`` (runs top_route_14, pair_signoff_10 and top_signoff_8).

Stream
~~~~~~

The chain's first beats come with gaps while its stages gather group 0,
and the merger's first beat left as soon as its buffers were nearly full,
with too few beats to cover the gap. While no group of the window has
ended, the first beat now waits until the buffers have been nearly full for
four cycles. That count came from simulation trials, and some windows with
a pair in every row still idled a cycle early in their output, which
release 1.5 mends. A window with no pair in some rows can end up
to four cycles later than in release 1.3 when its first group holds enough
pairs to fill the merger's buffers (9 or more in the trials of run
bench_merger_start_1).

Tests
~~~~~

Run ``shuffled`` ends with 36 dense windows, 31 of them new: the window of
fixed counts in rows 0 to 31 and four records in every later row, the same
count in every row, windows with two to four records in their first 8 or
16 rows and one after, such windows whose last records go to one lane, for
each lane, and windows of one to four records at random. Each must take
one input beat a cycle and give ``m_axis_nz`` with no idle cycle. Five of
them fail on release 1.3's RTL (run bench_merger_start_1).

Sign-off results
~~~~~~~~~~~~~~~~

Runs pair_signoff_10 and top_signoff_8, 2026-12-26:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Partition sign-off, ``--record``
     - SIGNOFF PASS, 27 passed; record written
   * - Top sign-off, ``--record``
     - SIGNOFF PASS, 29 passed; record written
   * - Setup and hold slack
     - partition +87.8 ps, +12.9 ps; top +59.9 ps, +9.8 ps
   * - Flat timing, function and shift mode, slow and fast
     - all pass; worst setup +59.7 ps, worst hold +6.7 ps,
       insertion 556.7 ps SS
   * - Clock insertion and skew
     - 532.9 ps and 47.3 ps slow, 399.1 ps and 69.9 ps fast
   * - IR drop; PLL pins
     - partition 0.630%, top 1.735% at worst; 0.163% / 0.366% on the PLL's M7
       pin nodes
   * - Scan shift, four-state, SLVT share
     - 4 and 35 chains; control outputs known; 1.67% and 19.09%
   * - Spares, reset enables
     - 115 groups, 1,843 spares, every one as planned; no hold register in
       the AXI reset's fan-out
   * - Mutants at the top
     - 26 of 30 and 19 of 20
   * - Hand-off check
     - passes; abstract LEF equal to releases 1.0 to 1.3

Known limits
~~~~~~~~~~~~

- The wait of four cycles rests on simulation trials and leaves an idle
  cycle early in some windows with a pair in every row.
- The partition has no spare cells, so a change inside it needs new base
  layers.
- L18 is held on this layout by the reset enable check alone. The timed
  run of the AXI reset ran on release 1.2's layouts (run gls_l18_1).
- The input buffer proof's part on the distributor's count of lane 0's
  records stays undecided (run proof_input_buffer_2).
- Release 1.4 was signed off in the development build under ``--record``,
  not from a clean clone under ``--release`` as release 1.3 was.

Release 1.3
-----------

Release 1.3 mends three faults seen at the ports. The merger and the
register block are in the top, the chain stage in the partition, so both
levels are synthesized and laid out anew. The sources hold release 1.2's
function with the mends, and the patches of releases 1.1 and 1.2 are
folded into them. The top keeps release 1.2's spare groups and release
1.0's pin shapes, and chip integration's abstract LEF is unchanged, byte for
byte.

Release 1.3 is commit ``f096b4f``. Every figure below comes from one
clean clone of that commit (run ``make_signoff_7``): an empty build folder,
an empty HOME, the clone beside the locked limits, and ``THREADS=8``. The
commits after it add records and notes, which no stage reads.

Stream
~~~~~~

- A window of 9 to 12 pairs whose last pairs close group 126 or 127 gives
  its ``m_axis_nz`` beats without a later window. Such a window's last chain
  beat did not fit beside the eight pairs already packed, and the merger's
  first beat waited for a second input beat that only the next window
  brought. The merger now sends a full beat at once when a window's last
  chain beat does not fit.
- ``m_axis_nz`` no longer loses cycles in the middle of windows where every
  row has at least one pair (interface note, Rates). One or two idle cycles
  early in some such windows remained, which release 1.4 mends. The last
  chain stage must fill a beat every cycle, and a beat made of the upstream's last entry of a group and one
  entry from each lane used the stage's three visits a cycle. A cycle that
  starts at the upstream source may now visit it again for the next group's
  first entries.

PLL
~~~

The PLL leaves reset from an ``axi_clk`` register that takes the
synchronized ``sys_rst_n`` and ``PLL_CTRL.hold`` one edge after ``PLL_CFG``
writes and loads close, and ``sys_rst_n`` low still resets it at once.
Before, the PLL left reset on the pin while the register block, which sees
``sys_rst_n`` through a synchronizer, still took it as held for up to two
edges, so a ``PLL_CFG`` write or an AXI reset's load of the reset values
could land on the running PLL. The PLL now leaves reset three ``axi_clk``
edges after ``sys_rst_n`` rises (integration notes, PLL), and the interface
note gives the one-cycle window at each edge of ``sys_rst_n`` in which a
``PLL_CFG`` write may be answered either way.

Tests
~~~~~

The testbench runs ``windows``, ``shuffled`` and ``reset_both`` end with
the faults' checks: the small windows with nothing sent after them, dense
windows of one to four records a row held to no idle cycle on
``m_axis_nz``, and ``PLL_CFG`` writes and AXI resets stepped by quarter
``axi_clk`` cycles across the PLL's release, each checked by its answer,
``PLL_CFG`` and the core clock's period. All three runs fail on release
1.2's sources (run bench_faults_1). ``windows`` also gives every chain stage
a lone upstream entry before its second upstream visit.

Sign-off results
~~~~~~~~~~~~~~~~

Run ``make_signoff_7``, 2026-12-25:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Partition sign-off, ``--release``
     - SIGNOFF PASS, 28 passed, lock and record compared
   * - Top sign-off, ``--release``
     - SIGNOFF PASS, 30 passed, lock and record compared
   * - Setup and hold slack
     - partition +87.8 ps, +12.9 ps; top +44.5 ps, +6.3 ps
   * - Flat timing, function and shift mode, slow and fast
     - all pass; worst setup +40.4 ps, worst hold +9.2 ps, insertion
       561.4 ps SS
   * - Clock insertion and skew
     - 539.5 ps and 58.5 ps slow, 402.4 ps and 67.7 ps fast
   * - IR drop; PLL pins
     - partition 0.630%, top 1.735% at worst; 0.163% / 0.366% on the
       PLL's M7 pin nodes
   * - Scan shift, four-state, SLVT share
     - 4 and 35 chains; control outputs known; 1.67% and 25.09%
   * - Spares, reset enables
     - 108 groups, 1,724 spares, every one as planned; no hold register in
       the AXI reset's fan-out
   * - Mutants at the top
     - 26 of 30 and 19 of 20
   * - Hand-off check
     - passes; abstract LEF equal to releases 1.0 to 1.2

The spare groups follow the new placement: 108 groups, two on ``axi_clk``,
against release 1.2's 120, and every placed top cell lies within 23.9 um
of a group.

How to build it
~~~~~~~~~~~~~~~

From a clean clone beside the locked limits::

    make signoff SIGNOFF_FLAGS=--release
    make handoff
    make check-handoff

``make signoff`` lays out both levels, signs off the partition and then the
top, and runs the project's checks on the top's layout. The flows of
releases 1.0 to 1.2 run at commit 5b45147.

Known limits
~~~~~~~~~~~~

- The partition has no spare cells, so a change inside it needs new base
  layers.
- L18 is held on this layout by the reset enable check alone. The timed
  run of the AXI reset ran on release 1.2's layouts (run gls_l18_1).
- The input buffer proof's part on the distributor's count of lane 0's
  records stays undecided (run proof_input_buffer_2).
- The top's setup slack is +44.5 ps against release 1.2's +63.9 ps, and
  its hold slack +6.3 ps against +8.5 ps.

Release 1.2
-----------

Release 1.2 gives the top a base that carries spare cells, and fixes design
review L18 on that base by a change of metal and vias only. The RTL stays
frozen at 83b457e, and the change is a second patch in ``eco/``, stacked on
release 1.1's. The partition is not touched, and chip integration's abstract
of the block is release 1.1's, byte for byte.

Release 1.2 is commit ``123bf75``. Every figure below comes from one clean
clone of that commit (run ``make_signoff_5``): an empty build folder, an
empty HOME, the clone beside the locked limits, and ``THREADS=8``. It gave
the same route DEFs as runs spare_base_1 and eco2_route_1. Of the commits after it, 3a62f8f lets the ECO's layout stage
record its input hash, so that it is not laid out again on every call, with
the same layout; the others add records and notes, which no stage reads.

Registers
~~~~~~~~~

An AXI4-Lite reset that asserts in the cycle that starts a core-register
access no longer makes the core repeat the previous access (L18). The start
of an access keeps the reset, so nothing starts while the reset is held, and
the hold registers that announce the access to the core follow the port
while it is idle, so the reset can no longer part them from the request.
An access that the port had taken when the reset asserts is made whole in
the core or not at all, and is not answered (interface note, Requests that
meet). The fix row's first form, which dropped the reset from the start
terms, was read before it landed: it let an access start while the reset
was held, from address and data registers that the reset had split (design
review, L23).

RTL simulation has no path delays, so the fix is held by a netlist check:
``make check-reset-enables`` fails if any of the 43 hold registers loads
from the AXI reset synchronizer's fan-out. It fails on release 1.1's
synthesized and routed netlists and on the spare-cell base (43 of 43
reached) and passes on release 1.2's synthesized netlist and on the ECO's
routed netlist (``make reset-enables-eco2``, run eco2_route_1). The
testbench run ``drops_clear`` now also clears four lanes at 0xFFFF against
a drop in, one cycle before and one cycle after the clearing cycle.

Spare-cell base
~~~~~~~~~~~~~~~

The base is release 1.1's function synthesized afresh and laid out by the
top's own scripts with ``TOP_SPARES=1``: 120 spare groups, 1,928 cells of
215 um2, each group with two inverters, two NAND2, two NOR2, an AOI21,
OAI21, AOI22 and OAI22, an XOR2, two buffers, its own tie cells and, near
the register block, the distributor and the merger, two spare flops on the
clock tree (plan, Release 1.2). Every placed top cell lies within 23.3 um
of a group. The ports keep release 1.0's pin shapes.

.. image:: images/spare_die.png
   :width: 640

.. image:: images/spare_cells.png
   :width: 320

The spare groups (yellow): over the whole die, and in the east region among
the top's cells (grey), drawn by ``make picture-spare`` from the base of run
spare_base_1.

Metal-only ECO
~~~~~~~~~~~~~~

``make eco2-patch`` derives the change from release 1.2's synthesized
netlist against the routed base, and proves the patched base equal to it:
40 new gates on 40 spares in 12 groups, 101 pins rewired, 2 cells left dead
with their inputs tied, 101 nets with changed pins. ``make route-eco2``
rewires the spares and routes the changed nets. Nothing is placed, moved,
resized or removed. Clock nets that the router moved take the base's wiring
back, so insertion and skew equal the base's (run eco2_route_1).

Sign-off results
~~~~~~~~~~~~~~~~

Run ``make_signoff_5``, 2026-12-25, 110 minutes for ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Partition sign-off, ``--release``
     - SIGNOFF PASS, 28 passed, lock compared
   * - Spare-cell base sign-off (``fathom_smb_spare``), ``--release``
     - SIGNOFF PASS, 31 passed, lock and record compared; frozen ports,
       pins, pin order and outline pass
   * - Metal-only ECO sign-off (``fathom_smb_eco2``), ``--release``
     - SIGNOFF PASS, 31 passed, lock and record compared; frozen ports,
       pins, pin order, outline, clock tree and base layers pass; 0 cells
       added, removed, resized or moved, 152 nets rerouted
   * - Setup and hold slack, top
     - +63.9 ps, +8.5 ps (ECO); +63.9 ps, +8.4 ps (base)
   * - Flat timing, function and shift mode, slow and fast, both tops
     - all pass; worst setup +60.4 ps, worst hold +9.1 ps, insertion
       558.2 ps SS
   * - Clock insertion and skew
     - 538.2 ps and 63.3 ps slow, 402.3 ps and 68.4 ps fast; the ECO's
       equal the base's
   * - IR drop, top; PLL pins
     - 1.74% at worst; 0.163% / 0.366% on the PLL's M7 pin nodes
   * - Scan shift, four-state, SLVT share
     - 35 chains at the top; control outputs known; 21.83% at the top
   * - Spares, reset enables
     - every spare as planned, 43 spares used by the ECO; no hold
       register in the AXI reset's fan-out on the ECO, all 43 on the base
   * - Hand-off check
     - passes on the ECO layout; abstract LEF equal to release 1.1's

How to build it
~~~~~~~~~~~~~~~

From a clean clone of commit 5b45147 beside the locked limits::

    make signoff SIGNOFF_FLAGS=--release
    make handoff
    make check-handoff

``make signoff`` builds and signs off the partition, lays out the spare-cell
base and signs it off on ``fathom_smb_spare``, makes the metal-only ECO and
signs it off on ``fathom_smb_eco2``, and runs the project's checks on both
layouts. ``make handoff`` takes the top's views from the ECO layout.
``make signoff-1.1`` and ``make signoff-1.0`` sign off the older releases'
tops, and ``make handoff HANDOFF_TOP=build/eco`` or ``build/top`` gives
their hand-off. Both were run whole from clean clones of 436111e and
0d5dcea, under the release bars (run ``make_signoff_6``, 61 minutes each):
SIGNOFF PASS on the partition and on ``fathom_smb_eco1`` and
``fathom_smb``, flat timing in both modes at SS and FF and every project
check passing on each top, release 1.0's hand-off passing its check, and
the route DEFs of runs make_signoff_3 and make_signoff_4. 0d5dcea adds only
``make check-views-pair`` to the partition's sign-off target: every
clock-to-output and latency arc of the partition's views rises from the
fast view to the slow one, so that a fast view written with the slow corner
loaded, which would hide hold misses at the top, fails.

Known limits
~~~~~~~~~~~~

Those of release 1.1 below stand, but for L18, which is fixed, and the
saturation probe of ``drops_clear``, which is added. Besides:

- The partition has no spare cells. Its outline is fixed at 54%
  utilization and the die-area goal leaves 0.9% of headroom, so spares
  there need another outline, and a change inside it new base layers.
- Cells that the tree and repair add after the spares are placed can lie up
  to 76 um from a group (the insert bus repeaters at the spine's west end).
  The groups at the coarse pitch have no flops.
- Near the register block 12 OAI21 and 15 AOI21 are left in the groups at
  12 um pitch (flow notes, Metal-only ECOs).
- The reset enable check notes the request, whose start keeps the reset by
  design. Its hand-written 1.2 cases model both the first form of the fix
  and the landed one.
- The patch derivation proves the change in functional mode
  (``scan_en`` and ``test_mode`` at 0). A reused base net is shown equal
  only there; the scan shift check runs on the ECO's netlist.
- The timed run of the AXI reset (``make gls-l18``, run gls_l18_1, added
  after the release commit) shows release 1.1's layout making mixed core
  accesses on a write and release 1.2's none, at SS, TT and FF. It did not
  show the repeat of a clear on release 1.1. Its partitions are
  stand-ins, its timing checks are off, and its three SPEF files of each
  layout come from one extraction.
- The input buffer proof's part on the distributor's count of lane 0's
  records stays undecided after a second attempt with an age map and
  property-directed reachability (run proof_input_buffer_2).

Release 1.1
-----------

Release 1.1 makes each lane's drop count clearable by software. It is a
functional ECO of the top of release 1.0: the RTL stays frozen at 83b457e
and the change is kept in ``eco/`` as patches, the partition is not
touched, and the released routed top takes the change in place.

Release 1.1 is commit ``955e878``. Every figure below comes from one clean
clone of that commit (run ``make_signoff_4``): an empty build folder, an
empty HOME, the clone beside the locked limits, and ``THREADS=8``. It gave
the same figures and route DEFs as runs eco_route_2 and eco_signoff_1. The
commits after it add the induction proof's make target (outside the flow),
records and notes; no stage of the flow reads them.

Registers
~~~~~~~~~

- A write of any value to ``DROPS[l]`` (0x040 + 4l) clears lane ``l``'s
  count and answers OKAY. The access type is now WC (interface note,
  Registers). Reads, saturation at 2^16-1 and reset are unchanged.
- A drop of lane ``l`` in the core cycle that the write clears the count
  leaves the count at 1, so no drop is lost.
- A write to ``DROPS[l]`` while the core is in reset answers SLVERR and
  changes nothing, as for every core register.
- No register is added. The clear is decoded from the hold registers that
  every core access uses, in the one core cycle of the access.

The testbench run ``drops_clear`` clears every lane alone, meets a drop with
the clearing cycle in four lanes, clears at saturation and counts to it
again, and writes ``DROPS`` in core reset. On the frozen RTL it fails with
245 errors and every other run passes (``make eco-bench-frozen``, run
eco_bench_1). On the patched sources every run passes, with 100% of lines
and branches and 28 of 30 and 19 of 20 mutants caught at the top.

Layout
~~~~~~

``make route-eco`` copies the patched netlist's fan-in cone of the sixteen
counters into the routed top of release 1.0, removes the old cone's cells
that no longer drive anything, places only the new cells with every start
cell locked, routes again only the nets whose pins changed, and repairs
only the new cells (run eco_route_2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells added, removed, resized, moved
     -
     - 1,202 (1,189 of the patch, 13 of repair), 1,155, 0, 0
   * - Nets rerouted (sign-off count)
     -
     - 2,730, of which 1,501 changed pins
   * - Worst counter setup, SS, extracted
     - +191.2 ps
     - +63.2 ps
   * - Worst counter hold, FF, extracted
     - +30.1 ps
     - +35.4 ps
   * - Top setup and hold slack (sign-off)
     - +61.1 ps, +9.8 ps
     - +61.1 ps, +9.8 ps
   * - Flat timing, worst setup and hold
     - +47.5 ps, +9.9 ps
     - +47.6 ps, +9.8 ps
   * - Cell area, wire length
     - 4,983.8 um2, 640,015 um
     - 4,992.5 um2, 644,711 um

The worst setup and hold paths of the top lie outside the change in both
releases. The picture shows the new cells (yellow) among the released
top's cells near the core registers, drawn by ``make picture-eco``.

.. image:: images/eco_cells.png
   :width: 480

What stayed
~~~~~~~~~~~

- Ports, pins and their order, the die and core outline, and every start
  cell's place, held by the sign-off command's frozen check against the
  released top's route DEF.
- The clock tree: its cells, places and sinks (frozen check), and the
  insertion and skew (557.8 ps and 61.8 ps SS, 412.8 ps and 70.7 ps FF),
  equal to release 1.0's in ``make clock-report-eco``.
- The partition: its layout and views are release 1.0's. Its Liberty views
  hash to 2e1016c9bed56739 (slow), 6cdc210dc6202b41 (typical) and
  bc0526746df3cbe8 (fast), as in run make_signoff_3.

Sign-off results
~~~~~~~~~~~~~~~~

Run ``make_signoff_4``, 2026-12-24, 80 minutes for ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Partition sign-off, ``--release``
     - SIGNOFF PASS, 28 passed, lock compared
   * - ECO sign-off (``fathom_smb_eco1``), ``--release``
     - SIGNOFF PASS, 31 passed, lock and record compared; frozen and goals
       pass
   * - Setup and hold slack, top
     - +61.1 ps, +9.8 ps
   * - Flat timing, function and shift mode, slow and fast
     - all four pass; worst setup +47.6 ps, worst hold +9.8 ps
   * - Clock insertion and skew
     - 557.8 ps and 61.8 ps slow, 412.8 ps and 70.7 ps fast, equal to
       release 1.0
   * - IR drop, top; PLL pins
     - 1.74% at worst; 0.163% / 0.366% on the PLL's M7 pin nodes
   * - Scan shift, four-state, SLVT share
     - 35 chains at the top; control outputs known; 21.36% at the top
   * - Hand-off check
     - 28 views from the ECO layout, outline 632.664 x 315.63 um in LEF
       and GDS, shift models timed on 70 scan port bits

How to build it
~~~~~~~~~~~~~~~

From a clean clone of commit 955e878 beside the locked limits (or of 5b45147
with ``make signoff-1.1`` in place of ``make signoff``)::

    make signoff SIGNOFF_FLAGS=--release
    make handoff
    make check-handoff

``make signoff`` builds the partition and the released top from the frozen
sources, signs off the partition, applies the patches and makes the ECO,
signs off the ECO layout on ``fathom_smb_eco1``, and runs the project's
checks on it. ``make handoff`` takes the top's views from the ECO layout.
The hand-off now also holds the block's shift-mode timing models
(``fathom_smb_shift_{slow,typical,fast}.lib``).

Known limits
~~~~~~~~~~~~

Those of release 1.0 below stand, but for the timing models, which now
cover shift mode too. Besides:

- An AXI4-Lite reset that asserts in the cycle that starts a core access
  can make the core repeat the previous core access (design review, L18).
  This is as in release 1.0. With release 1.1 a repeated write to
  ``DROPS[l]`` clears the count again, and drops counted in between are
  lost. No test covers it, since the RTL simulation has no path delays.
- Drops between a read of ``DROPS[l]`` and the write that clears it are
  never reported, so a read followed by a clear is exact only while no
  records reach the lane (interface note, Registers).
- ``drops_clear`` meets a drop with the clearing cycle in four lanes and
  saturates one lane. A refused write in core reset is seen only by its
  SLVERR answer, since the reset clears the counts anyway.
- The shift-mode models give ``scan_en`` and ``test_mode`` no arc, since
  the shift constraints hold them at 1.
- The induction proof behind the surviving mutant "input buffer entry 4
  always enabled" is committed as ``make prove-input-buffer`` (outside CI,
  on the project's RTL, failing on a failed or undecided part, and seen to
  fail with the credit rule removed). Two of its three parts pass. The part
  on the distributor's count of lane 0's records did not close within its
  hour, so the target fails and that part rests on argument (Project
  checks, Surviving mutants; run proof_input_buffer_1).
- The release-1.0 top configuration now takes its settings from an include
  shared with the ECO's (``signoff/fathom_smb.common.toml``). Under it, CI
  runs the release-1.0 top's function and early checks, and its lock,
  design and structure checks pass on the clean build of run
  make_signoff_4, but ``make signoff-1.0`` was not run whole after the
  split. The release-1.0 layouts themselves rebuilt byte for byte. (It was
  run whole later, with release 1.2's scripts: run make_signoff_6.)
- The ECO's goals (at most 1,308 cells added and 2,952 nets rerouted) were
  set from the synthesized cone's counts, after the trial runs of run
  eco_route_1 but not from the ECO's own figures.

Release 1.0
-----------

Release 1.0 of Fathom-SMB is commit ``6beec2a``. Every
figure below comes from one clean clone of that commit (run
``make_signoff_3``): an empty build folder, an empty HOME, the clone beside
the locked limits, and ``THREADS=8``. The commits after it up to ``5ddec3e``
add records and notes only; no stage of the flow reads them.

What is delivered
~~~~~~~~~~~~~~~~~

One hard block, ``fathom_smb`` (632.664 x 315.63 um), with eight placed
copies of the partition ``smb_lane_pair`` (135 x 140 um) and the PLL inside.
``make handoff`` builds every view into ``build/handoff/`` from the routed
layouts of both levels, and writes ``SHA256SUMS`` beside them; nothing built
is committed. The integration notes (Integration notes, Hand-off views)
describe each view, its limits, the partition budgets, the forwarded clock
and the PLL.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is built
   * - stream
     - ``fathom_smb.gds``
     - the top's routed layout written to GDS with the partition's GDS
       merged into its eight places (``make gds-top``); memories and PLL are
       empty cells of their LEF
   * - abstract
     - ``fathom_smb.lef``
     - written from the routed top, then M1 to M7 closed over the outline,
       supply pins on the M9 straps and the PLL keep-out on M8 and M9
       (``scripts/handoff_lef.tcl``)
   * - timing models
     - ``fathom_smb_{slow,typical,fast}.lib``
     - one timing session a corner on the routed top with its extracted
       wires, from the function-mode SDC without its driving cell, the
       partition and the PLL timed by their views of that corner
       (``scripts/handoff_timing.tcl``)
   * - parasitics
     - ``fathom_smb_{slow,typical,fast}.spef``
     - extracted in the same sessions
   * - netlist and constraints
     - ``fathom_smb.v``, ``fathom_smb_func.sdc``, ``fathom_smb_shift.sdc``
     - the routed netlist and the constraints of both modes as committed
   * - partition
     - ``smb_lane_pair.lef``, ``smb_lane_pair.v``,
       ``smb_lane_pair_{slow,typical,fast}.lib`` and ``.spef``,
       ``smb_lane_pair_func.sdc``, ``smb_lane_pair_shift.sdc``
     - the routed partition's abstract, netlist and views, written one
       corner a session, which the top was laid out and signed off with;
       the two SDC files carry the partition budgets
   * - PLL
     - ``smb_pll.lef``, ``smb_pll_{ss,tt,ff}.lib``
     - the committed black-box views

How to build it
~~~~~~~~~~~~~~~

From a clean clone of commit 5b45147 beside the locked limits::

    make signoff-1.0 SIGNOFF_FLAGS=--release
    make handoff HANDOFF_TOP=build/top
    make check-handoff

At commit ``6beec2a`` the target was ``make signoff`` and the hand-off
took the released top by default; from release 1.1 on, ``signoff-1.0``
and ``HANDOFF_TOP=build/top`` give the same build. ``make signoff-1.0`` lays out both levels, runs the sign-off command on each
(the partition first, since the top's level check reads its verdict), and
then the project's own checks: flat timing in both modes at both corners,
scan shift, the four-state check, the SLVT share, the floorplan and channel
checks, the clock report and the drop at the PLL's pins. With
``SIGNOFF_FLAGS=--release`` both sign-off runs apply the release bars, under
which nothing may be open. ``make check-handoff`` holds the views to each
other and fails on a missing one.

Sign-off results
~~~~~~~~~~~~~~~~

Run ``make_signoff_3``, 2026-12-24, 77 minutes for ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Partition sign-off, ``--release``
     - SIGNOFF PASS, 28 passed, lock compared
   * - Top sign-off, ``--release``
     - SIGNOFF PASS, 30 passed, lock compared
   * - Setup and hold slack, partition
     - +77.7 ps, +13.2 ps
   * - Setup and hold slack, top
     - +61.1 ps, +9.8 ps
   * - Flat timing, function and shift mode, slow and fast
     - all four pass; worst setup +47.5 ps, worst hold +9.9 ps
   * - Clock insertion and skew over both levels
     - 557.8 ps and 61.8 ps slow, 412.8 ps and 70.7 ps fast (limits 595
       and 100 ps)
   * - IR drop, partition and top
     - 0.547% / 0.536% and 1.43% / 1.74%; PLL pins 0.163% / 0.366%
   * - Power, typical corner
     - 598.6 mW
   * - Die area
     - 199,688 um2 (at most 201,500)
   * - Scan shift
     - 4 chains in the partition, 35 at the top
   * - Four-state, SLVT share
     - control outputs known; 1.49% partition, 21.47% top
   * - Hand-off check
     - 25 views, ports alike, outline 632.664 x 315.63 um in LEF and GDS

The record of run ``make_signoff_3`` gives the report lines as
printed. ``signoff/pending`` is empty.

Known limits
~~~~~~~~~~~~

- The SRAMs have typical-only timing views and no layout. Every figure that
  touches them (partition timing into and out of the memories, power) is an
  estimate, and DRC and LVS take them as their LEF pins.
- The DRC deck runs on the windows of 10 um that the sign-off command
  samples on a die of this size, not on the whole die.
- The PLL is a black box. Its output is timed as an ideal driver (its view
  gives ``clk_out`` no drive and no arc from ``ref_clk``), and its views
  were written from the requirements' figures.
- The timing models cover function mode only, and one set of RC rules is
  used, so the three SPEF files carry the same wires.
- The top's figures of skew and IR rest on how the sign-off command models
  a hardened partition (Fathom-SMB plan, Budgets).
- A top floorplan built from the partition's budget abstract, before the
  partition is placed, still stops on the side pins' track shift under
  R180 (Design review, L8). The flow builds the top from the placed or
  routed partition's views, so the release is not affected.
- Mutants survive in the sign-off command's draws at both levels, within
  their bars; each is explained in the project checks note (Project checks, Surviving
  mutants). One of them, "input buffer entry 4 always enabled" in the
  partition's draw, is argued untestable from the ports by an induction
  proof that was run on a scratch copy of the RTL. That proof is not a
  committed check and does not rerun with the project.
