Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults that they could show with a failing case. A second reading of the
plan later added two cases on the PLL settings and the register crossing
(S1 and S2). The top's first global route moved the distributor out of the
spine, and that change was reviewed the same way by a reviewer who had no
part in it (L1 to L6, at the end). Each fault below was fixed in the plan, and the last column names
the testbench run (``+test=NAME``) or flow run that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A sink holds ``m_axis_offset_tready`` low until ``m_axis_nz_tlast``.
       The count chain stops after about two groups, the chain stages never
       learn the next group's upstream count, and the pair stream stops too.
       The reverse order stops the walkers and so the counts.
     - serious
     - Group ends travel in band on the collect chain. Counts come from a
       separate count pass, the walker no longer writes the row table, and
       the two streams are independent.
     - ``backpressure`` (each stream held to the other's ``tlast``, both
       orders); message-level model
   * - R2
     - Back-to-back windows. Window 2 took about 112 records during window
       1's compaction and then stalled 1,500 cycles, so its insert rate read
       about 2.0. Window ends, which take no credit, piled up without bound
       for empty windows sent during compaction.
     - serious
     - The phases alternate. ``s_axis_tready`` stays low from ``tlast`` until
       every lane has finished compaction, so at most one window end is
       pending.
     - ``workload`` (rates per window); ``windows`` (empty and one-record
       windows back to back)
   * - R3
     - Phase change in a lane. The walker read row state in the cycle that
       the last insert wrote it, losing a record in about 12% of windows. The
       next window's first insert read state that pointed at chunks already
       freed, so one chunk had two owners.
     - serious
     - The walk starts only after the insert pipeline has drained. The next
       pop waits one cycle after the last free-list push. The walker does not
       write the row table.
     - lane-pipeline model; ``windows`` (last record of a window on the row
       walked first)
   * - R4
     - Overflow with one chunk left. A record for an empty row needs two
       chunks. Taking it under the rule "drop when empty" either linked a
       stale ``next`` (a chunk later owned twice) or leaked the head chunk.
     - serious
     - A record is admitted only if the free list holds every chunk that it
       needs. Otherwise it is dropped without a pop, counted and flagged.
     - ``overflow`` (ends with one free chunk, then a full window that must
       come out exact)
   * - R5
     - ``sys_rst_n`` also stops the PLL, so synchronous resets never act.
       Port registers kept ``tready`` and ``tvalid`` through reset and
       completed a transfer on the first edge after lock.
     - serious
     - Handshake outputs are gated by the asynchronously asserted local
       reset. The reset tree stages are reset synchronizers, and the core
       reset is held 32 cycles after lock.
     - ``reset_core``, ``reset_both`` (mid-transfer, first-cycle access);
       four-state check after reset
   * - R6
     - ``axi_rst_n`` alone rewrote the running PLL's settings to their reset
       values and dropped lock in the middle of a window.
     - serious
     - ``PLL_CFG`` is reset by ``axi_rst_n`` only while the PLL is held in
       reset. A write is accepted only while the PLL is held in reset, and
       SLVERR otherwise. ``PLL_STATUS`` shows the PLL reset.
     - ``reset_axi`` (AXI reset during traffic: lock held, window exact)
   * - R7
     - An AXI reset during a register handshake cleared the hold register
       while the core sampled it, delivering a value that nobody wrote, and
       left the handshake out of phase.
     - serious
     - Crossing hold registers have no reset. After either reset the AXI side
       holds ``awready`` and ``arready`` low until the handshake is idle, so a
       write in flight is applied whole or not at all.
     - ``reset_axi`` (reset in each cycle of a register write)
   * - R8
     - Gated registers (lane buffers, distributor window, staging) never saw
       their synchronous reset, so stale records replayed after a mid-traffic
       reset and power-up left them unknown.
     - serious
     - The clock gate's enable includes the reset.
     - ``reset_core``; four-state check after reset
   * - R9
     - ``core_clk_out`` from the tree root leads the port registers by about
       430 ps, which the port budgets do not show. A partner clocked straight
       from it fails hold on ``s_axis`` by about 380 ps.
     - serious
     - ``core_clk_out`` is a generated clock on its port. The integration
       notes give its latency to the mean port-register arrival at each
       corner.
     - ``make forwarded-clock-top`` on the routed top at SS and FF; figures
       in the integration notes (Forwarded clock)
   * - R10
     - The 12 macros (459 um of pin edges) do not fit along a 130 x 140 um
       partition's west and east edges with their pins facing the logic.
     - serious
     - Two facing macro columns a lane, about 118 um tall, pins toward the
       lane's logic, south band free for pins.
     - first partition placement and its picture; floorplan check in CI
   * - R11
     - A routing blockage over the whole PLL halo left every PLL pin
       unreachable, ``clk_out`` included.
     - serious
     - PLL pins are on its west edge. The halo keeps out cells and other
       nets, with corridors for the PLL's own nets. The PLL body is blocked
       by its LEF.
     - top floorplan check in CI; routed top of run top_route_12, whose
       PLL pins route and pass LVS at sign-off (run make_signoff_3)
   * - R12
     - The plan called every partition-to-edge gap a channel of at most
       12 um, yet the east strip is 45 um.
     - moderate
     - The east strip is the top's logic region. The 12 um limit covers the
       gaps between partitions, the spine and the other three margins.
     - channel-width check in CI
   * - R13
     - A 16-record distributor window stalled about 11 cycles a window (3.97
       a cycle) when each row's records arrive together.
     - moderate
     - 32-record window.
     - ``workload``
   * - S1
     - PLL settings could never change. With ``sys_rst_n`` high the write
       returned SLVERR. With it low the write was accepted, but the same
       reset, synchronized, held the settings registers at their defaults,
       so the master got OKAY and the value was lost.
     - serious
     - ``PLL_CTRL.hold`` holds the PLL in reset apart from ``sys_rst_n``.
       ``PLL_CFG`` is never reset by ``sys_rst_n``, only by ``axi_rst_n``
       while the PLL is held in reset. Its pins are still while the PLL
       runs.
     - ``registers`` (settings changed through ``hold``, PLL relocks)
   * - S2
     - With ``sys_rst_n`` low and ``axi_rst_n`` high a read of a core
       register was accepted and its request crossed to a core with a stopped
       clock. No acknowledge came back, and a later read of the PLL status
       waited behind it, so a master that also drives ``sys_rst_n`` hung.
     - serious
     - While the core is in reset, core-register accesses are answered with
       SLVERR from the AXI4-Lite domain, and an access already waiting is
       ended with SLVERR and its request withdrawn. AXI-domain registers
       never wait for the core.
     - ``registers`` (core register during core reset, pending access at
       reset)

Later change: distributor in the east region
--------------------------------------------

The top's first global route overflowed 1,735 gcell edges in the spine,
which held the distributor's window and selects (about 12,200 cells, 45% of
the spine's rows) and the 261 wires of the insert bus. The flow moved the
distributor and the input stage into the east region and clocked the insert
bus registers early. The review of that change found these faults, each
handled as its row says.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The insert bus starts at x 615.7 um or more and runs 536 to 570 um to
       ``u_pair3``. The routed wire costs about 71 ps per 100 um, so clock to
       output and wire take about 495 ps against the 330 ps budget. The early
       clock gives about 79 ps, and the runs end at -26.5 to -145 ps.
     - serious
     - The proposed fix (the issue registers in the spine's centre) placed at
       +75.7 ps but overflowed at the spine's mouth, where the selects into
       the registers and the bus out to the east partitions crossed together.
       The 261 issue registers now stand at the spine's east end, east of
       the last bus pin, with no new stage, and the input stage moved to the
       south margin so that its 262 wires no longer use the spine. The early
       clock is gone.
     - runs ``top_grt_3`` and ``top_route_2`` (no overflow, setup met on
       extracted wires)
   * - L2
     - A repeater register on the bus breaks the credit loop. The distributor
       already has two issue stages, so the loop is at its limit of 6
       cycles; a seventh cuts a same-row burst to 6/7 of a record a cycle.
     - serious
     - No repeater stage was added.
     - testbench run ``same_row``
   * - L3
     - Clock insertion is 612.5 ps at the slow corner on placement
       estimates, over the 595 ps limit. The trunk from the PLL to the spine
       centre is about 445 um, not 420, and the limit is to the latest
       register with derate.
     - serious
     - The early tap is gone, the partition pins hang on a trunk of large
       buffers on M6 and M7, and the top's tree is balanced to the
       partitions. The routed insertion was 611.1 ps (run ``top_route_2``)
       and 613.3 ps with the grid that the IR drop and the V6 spacing need
       (run ``top_route_4``; the clock report then read 625.0 ps, from the
       partition's falling edge). Wider trunk wires did not help, since the
       layout flow's extraction gives them no less resistance. With every
       clock buffer of both levels on SLVT, and no buffer between the PLL and
       the clock mux, it is 535.9 ps on the layout's extraction (run
       ``top_route_10``) and 560.0 ps in flat timing on the sign-off
       extraction (run ``flat_signoff_4``).
     - fixed; runs ``top_route_2`` to ``top_route_10``, clock report of the
       routed top, flat timing
   * - L4
     - The ``s_axis`` inputs now run combinationally across about 620 um to
       the input stage in the east region: 470 ps of input delay plus about
       460 ps of wire leave about 210 ps for the skid select and its fanout.
     - serious
     - No RTL change after the freeze. The input stage stands in the south
       margin, where the placer puts it between the west edge and the
       window, and the ``s_axis`` paths meet timing on extracted wires.
     - run ``top_route_2``; sign-off ``slack``
   * - L5
     - The flow reads the partition's size from its LEF and moves the die
       with it, so the outline is not fixed once the RTL is frozen.
     - moderate
     - The top's floorplan stops unless the partitions give exactly the
       frozen die, 660.69 x 315.63 um at first and 632.664 x 315.63 um
       since L7.
     - floorplan stage, seen to fail with a changed width
   * - L6
     - The skew check compares mean arrivals, so it cannot see the 79 ps by
       which the bus registers are clocked early; the earliest-to-latest
       spread is 236.9 ps at the slow corner.
     - moderate
     - The early tap is gone, so no register is clocked early on purpose.
       The earliest-to-latest spread is 143.2 ps at the slow corner.
     - clock report of run ``top_route_2``

Later change: outline at 54% utilization
----------------------------------------

At 142 x 140 um the partition placed at 51.3%, so the partitions and the
die (208,534 um2) were about 5% larger than the specification's 54% gives.
The partition was narrowed to 135 um and the die follows at 632.664 x
315.63 um (199,688 um2), with the RTL unchanged. The change had one
independent read before layout, on trial layouts of both levels. These are
its findings and what was done about each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L7
     - The floorplan check bounded utilization from above only, so an
       outline larger than 54% gives passed it.
     - moderate
     - The check holds placement between 53.5 and 54.5%. The partition
       places at 54.0%, 54.3% after the clock tree and 54.9% routed.
     - ``check-floorplan-pair``, seen to fail on the 142 um placement
       (51.3%)
   * - L8
     - The top's budget abstract, used before the partition is placed, kept
       its own copy of the 142 um width, so the frozen-die check stops an
       abstract-based top.
     - moderate
     - The abstract reads the outline from the partition's floorplan
       script. An abstract-based top floorplan still stops, on the side
       pins' track shift under R180, and stays open; the flow uses the
       placed or routed partition's views.
     - floorplan stage of a top built before its partition
   * - L9
     - The lanes' logic between facing macro columns is 32.4 um wide, 9.8%
       less than before, and global routing peaks at 118% in one spot
       (114% before), with 0.9% of the area over capacity.
     - minor
     - None needed. The partition routes with no DRC fault, and setup at
       the slow corner is +58.3 ps on the layout's extraction.
     - run ``pair_route_3``
   * - L10
     - The partition's latest clock pin is 175.3 ps at the slow corner,
       11.6 ps later than before, and hold at the fast corner reads -15.3 ps
       after the clock tree (+1.4 ps before), so repair adds more hold cells
       (1,859 routed, 134 more).
     - minor
     - None needed. Insertion at the top is 562.6 ps against 595 ps, skew
       65.4 ps (run ``top_route_11``), and 557.8 ps and 61.8 ps on the final
       layout (run ``top_route_12``). The routed partition holds +13.3 ps at
       the fast corner.
     - runs ``pair_route_3``, ``top_route_11`` and ``top_route_12``, clock
       report
   * - L11
     - The insert bus from the issue registers to the farthest bus pins and
       the clock trunk to the farthest partition pin shorten, from 547 to
       528 um and from 659 to 635 um.
     - none
     - None needed. The top's slow-corner setup is +32.2 ps on the layout's
       extraction (+21.7 ps before), and +47.6 ps on the final layout.
     - runs ``top_route_11`` and ``top_route_12``
   * - L12
     - The plan, the implementation notes, the README and this review's L5
       still gave the 142 um outline.
     - moderate
     - Updated with the change.
     - this document and the notes

Later change: clearing DROPS (release 1.1)
------------------------------------------

From release 1.1 a write of any value to ``DROPS[l]`` clears that lane's
count with OKAY. A drop of lane ``l`` in the core cycle of the clear leaves
the count at 1, and reads, saturation and reset are unchanged. No register
is added, so the clear is decoded from the hold registers of the core
access. The change was read before its RTL was written, by a reader who had
no part in the design, against the core registers, the register block, the
top, the interface note, the crossing entries of the sign-off configuration
and the top's scan flow. The rows below are therefore rules for the patch,
not fixes already made. The planned run ``+test=drops_clear`` holds the
directed tests: a clear of every lane, a drop in the clearing cycle, a
clear at saturation, a write during core reset and a read in the first
access after a clear. Apart from the AXI reset case of L18, which is older
than the change, we found no fault in the crossing, the answer registers or
the reset handling once the clear follows L13 to L15. L16, L17 and L19 say
what was checked.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L13
     - ``DROPS[5]`` holds 7 and ``lane_drop[5]`` is high in the core cycle
       in which the write is first seen (``access``). With the clear as a
       branch ahead of the count (``drops <= '0``) the count ends at 0, and
       that drop is never reported.
     - serious
     - The clear takes the count's own branch, below the reset, and loads
       ``{15'd0, lane_drop[l]}``. It acts in the ``access`` cycle itself.
     - ``drops_clear`` (drop in the clearing cycle), placed from the
       ports by the search described below the table. At the time of the
       reading we expected it to need an assertion inside the design.
   * - L14
     - ``DROPS[l]`` reads 0xFFFF and the clear meets a drop. A single sum,
       ``drops <= (clear ? '0 : drops) + (drop & (drops != 16'hFFFF))``,
       tests saturation on the count from before the clear and ends at 0
       instead of 1. Without the drop the count must end at 0.
     - moderate
     - Saturation holds back only the increment. The clear branch never
       reads the old count.
     - ``drops_clear`` (clear at saturation, without a drop and, from the
       release 1.2 testbench, with a drop in, one cycle before and one
       cycle after the clearing cycle)
   * - L15
     - Every lane ``l`` holds ``l`` + 1 and ``DROPS[2]`` (0x048) is
       written. A clear decoded from the block alone
       (``access & write & hit_drops``) zeroes all 16 counts. One taken from
       ``write_data`` bits, as ``OVERFLOW`` does, clears nothing on a write
       of 0. A drop of lane 9 in the cycle that clears lane 2 must still
       raise ``DROPS[9]`` by one.
     - moderate
     - ``drops_clear[l] = access & write & hit_drops & (word[3:0] == l)``.
       ``write_data`` is not read.
     - ``drops_clear`` (clear of every lane), if every lane holds a
       distinct nonzero count first, all 16 are read after each clear and
       one write carries 0. The other lane's drop only by the assertion of
       L13.
   * - L16
     - A clear at 0 leaves 0, or 1 with a drop. A read of ``DROPS[l]``
       after its clear, back to back or arriving in the same cycle (the
       write goes first): the clear acts on the edge that raises
       ``acknowledge_reg``, the write response waits for that acknowledge,
       and the read's request rises only once the handshake is idle again,
       several ``axi_clk`` cycles later. The read sees the cleared count
       plus later drops, and no cycle can return the count from before the
       clear. Two clears in a row act once each.
     - none
     - None needed while the clear acts in the ``access`` cycle.
     - ``drops_clear`` (read in the first access after a clear, issued
       together with the write and back to back)
   * - L17
     - We checked that the clear keeps the qualified argument of the hold
       registers. Outside reset ``access`` is high for one core cycle a
       request, at least one core cycle after ``write``, ``address`` and
       ``write_data`` have settled, and ``write`` is 0 on a read, so a read
       never clears. The 256 new endpoints fall under the existing
       1,176 ps bound from ``axi_clk`` to ``core_clk``. Both qualified
       crossing entries name only their sources, so their wording needs no
       change.
     - none
     - The clear is decoded with ``access``, never from the hold registers
       alone, which the crossing check would also refuse. The ECO meets the
       1,176 ps bound on the new paths.
     - crossing and timing checks of the ECO's sign-off; ``overflow`` reads
       nonzero counts repeatedly, so a clear on a read fails it
   * - L18
     - The last core access was a write to ``DROPS[5]``, so the hold
       registers hold ``write`` 1 and 0x054. A read of ``WINDOWS`` starts
       at an ``axi_clk`` edge and ``axi_rst_n`` falls just before it. The
       synchronized AXI reset falls at once and takes ``start_read`` and
       ``start_core`` with it. Where the request flop still sees the enable
       and the hold registers, on longer paths, do not, the core repeats the
       write and clears ``DROPS[5]`` a second time, losing the drops counted
       since the first clear. A mix of old and new address bits can clear a
       lane that nobody wrote. R7's "whole or not at all" fails the same way
       in release 1.0, for ``SCRATCH``.
     - moderate
     - Fixed in release 1.2 as L23 says. The start terms keep the AXI reset
       and set only the request, and the 43 hold registers follow the port
       while it is idle, so at a reset edge the request may or may not rise
       but the access it carries is whole. The first form of the fix, which
       dropped ``axi_rst_n`` from ``start_write`` and ``start_read``, was
       found faulty by the independent read (L23).
     - ``check-reset-enables``: it fails on release 1.1's synthesized and
       routed netlists and on the spare-cell base (run ``spare_base_1``),
       with 43 of 43 hold registers reached, and passes on release 1.2's
       synthesized netlist and on the metal-only ECO (run
       ``eco2_route_1``). RTL simulation has no path delays, so
       ``reset_axi`` cannot show the fault. ``gls-l18`` steps the reset
       across the start on both routed layouts with their SDF (run
       ``gls_l18_1``): the base makes mixed accesses on a write, and the ECO
       none. The repeat of the clear was not seen on the base.
   * - L19
     - We checked the answer registers and the core reset. A write to
       ``DROPS`` already loads ``read_data`` 0 and ``error`` 0 (OKAY), and
       the clear does not touch them. In core reset the AXI side answers
       SLVERR from ``core_running`` and sends no request. A request in
       flight as the reset asserts can keep ``access`` high for several
       cycles inside it, because ``acknowledge_reg`` is held at 0. A write
       applied just before the reset is answered SLVERR, and the reset then
       zeroes the count anyway. After the release the first ``access`` comes
       at least three core cycles after ``top_rst_n`` rises. If ``axi_clk``
       stops during the reset with a request pending, the core applies it in
       its first cycle out of reset, when every count is 0.
     - none
     - The clear stays below the reset (``if (!rst_n)`` first), as for
       every core register.
     - ``drops_clear`` (write during core reset: SLVERR, count 0 after the
       release); ``registers`` (pending access at reset)
   * - L20
     - The 256 count flops are scan flops (``SDFHx1``) on chain 33, places
       2,196 to 2,489 of 2,567 in the frozen top. The clear changes only the
       logic in front of their D pins, and with ``scan_en`` at 1 they take
       their scan input. The clear decode, which toggles in shift as the hold
       registers (chain 34), the request synchronizer and
       ``acknowledge_reg`` (chain 33) shift, is never captured, and the
       chains keep 2,566, 2,567 and 158 flops. A clear held in a register
       would add 16 flops that the ECO leaves as plain ``DFFHQN``, since the
       swap to scan flops runs only at placement. The floorplan check and
       ``scan-shift-top`` count and trace only scan flops, so both would
       still pass with 16 flops off every chain.
     - moderate
     - No new flop. The ECO only adds gates in front of the 256 D pins, so
       no start cell moves or goes, and its clear term includes the reset so
       that the next state matches the RTL for the equivalence checker.
       ``scan-shift-top`` runs on the ECO's netlist against the frozen chain
       counts, and that netlist holds no ``DFFHQN`` (the frozen top holds
       none, and its reset synchronizers use ``DFFASRHQN``).
     - ``scan-shift-top`` and the floorplan check on the ECO's netlist.
       Nothing yet counts flops that are not scan flops.
   * - L21
     - Lane 3 drops a record a cycle on a long row, as in ``overflow``.
       Software reads ``DROPS[3]`` and then writes it. The two accesses are
       at least one whole handshake apart, several ``axi_clk`` cycles, and
       the drops between them are counted and then cleared without being
       read, so software's total is short by them. Only the clearing
       cycle's own drop is kept.
     - moderate
     - The interface note says that a read followed by a clear gives an
       exact total only while no records reach the lane, for example with
       the source held between windows.
     - Nothing. It is a limit of the requested behaviour, which the note
       must state.
   * - L22
     - The interface note lists ``DROPS`` as RO. Its table of requests that
       meet says that a read arriving with a write returns the written
       value, which is false for ``DROPS`` (after a write of 0xFFFF_FFFF an
       idle lane reads 0), and has no row for a drop meeting the clear. A
       clear leaves ``OVERFLOW`` set, and since ``wstrb`` is ignored a write
       with no strobe set also clears. The ``registers`` test writes
       0xFFFF_FFFF to ``DROPS[3]`` while it is 0 and expects it kept, which
       passes with or without the clear, and the reference model gives
       drop counts per window only.
     - minor
     - The note gives ``DROPS`` a write-clears access, defined once, the
       same-cycle row says that the read sees the write's effect, a new row
       gives the count of 1, and the register text says that ``OVERFLOW``
       and the strobes play no part. The bench expects OKAY and a zero
       count after that write, and checks a clear made in a dropping window
       against a bound (at most that window's drops of the lane), since the
       model cannot place the clear within the window.
     - ``drops_clear`` (with one write of ``wstrb`` 0); ``registers``

After the patch, the RTL follows L13 to L15. The run ``drops_clear`` was
written from the interface note, independently of the patch. It passes on the patched sources and fails on the frozen RTL (run
eco_bench_1). It covers L13 from the ports: in simulation the core clock
runs at exactly twice ``axi_clk`` with a fixed phase, and a search over the
moment a record is sent finds the point where an ``OVERFLOW`` flag survives
its own clear, which puts the drop in the clearing cycle. A ``DROPS`` write
at that point meets the drop, and the count must read 1; a drop one cycle
before or after must give 0 or 1. This is done in four lanes, and it rests
on writes to ``OVERFLOW`` and ``DROPS`` acting in the same core cycle,
which the interface note states. Six hand-made faults of the patched clear
(the clear wins over the drop, the drop wins, the clear loads 1, the clear
hits the next lane, any core write clears, a read clears) each failed the
run. For L14 the release 1.1 run clears a saturated count without a drop in
its cycle. The release 1.2 testbench adds a clear at 0xFFFF that meets a
drop, in the clearing cycle and one cycle before or after it, and a copy of
the counter that keeps the drop only below 0xFFFF fails it. For L15 every
lane holds its own count and all 16 are read after each clear. L21 stands
as a limit in the release notes, and L18 did until release 1.2. For L20,
synthesis of the patched top keeps all 5,349 registers, and
``scan-shift-top`` passes on the ECO's netlist (run eco_signoff_1).

Later change: the register crossing at an AXI reset (release 1.2)
-----------------------------------------------------------------

Release 1.2 fixes L18 in the register block alone. The patch had two
independent reads before it landed, each against release 1.1's sources.

- The first read took an earlier form of the patch, which dropped
  ``axi_rst_n`` from ``start_write`` and ``start_read`` as L18's fix said.
  It read the patched register block, the core registers, the reset
  synchronizers and the top's reset and register wiring, and traced the
  cones of the request and hold registers in the synthesized netlists of
  both releases. It ran ``reset_axi``, ``registers``, ``drops_clear`` and
  ``reset_both`` and the four-state check on the patch, and an injection
  bench that sets chosen flops to their reset value at an edge, on release
  1.1, on the patch and on the alternative that later landed. It found L23
  and L24.
- The second read took the patch as it landed and also read the crossing
  entries of the sign-off configuration. It ran the same four runs and
  ``reset_core`` with a watch on the hold registers, the four-state check,
  the injection bench with two more modes, and cone and fan-out traces on
  the netlists. It found no new fault. Outside a core reset the hold
  registers move only while the request and the synchronized acknowledge
  are low, after the core's ``acknowledge_reg`` has fallen, and their
  fan-out is the same as in release 1.1. In a core reset the request is
  cleared without an acknowledge, so they can follow the port while the
  core's synchronized request is still high. Only ``read_data`` and
  ``error`` can load then, and the AXI4-Lite side ignores them until a
  later access reloads them. The reason of the hold registers' crossing
  entry now says so.

Neither read ran the sign-off crossing check, equivalence,
``scan-shift-top``, the ECO flow, a hazard analysis of the core's cones or
any gate-level or timed simulation. The injection bench sets flop values by
hand and measures no real delay.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L23
     - The first form of the L18 fix drops ``axi_rst_n`` from
       ``start_write`` and ``start_read``. AW (0x054) and W are taken at an
       ``axi_clk`` edge and ``axi_rst_n`` asserts just before it.
       ``aw_address[4]`` takes its reset there while ``have_aw`` and
       ``have_w`` keep 1. At the next edge the reset is held but the start
       does not see it, and a write to 0x044 clears ``DROPS[1]``, which
       nobody wrote. ``busy`` or ``w_data`` can split the same way.
     - moderate
     - The start terms keep ``axi_rst_n``, and a start sets only the
       request. ``write``, ``address`` and ``write_data`` load on every
       ``axi_clk`` edge with ``~busy & crossing_idle``, ``write`` from
       ``have_aw & have_w`` and ``address`` to match, so they already hold
       whatever a start in that cycle announces. Their D cones contain
       neither the AXI reset, ``test_mode`` nor ``core_running``. This also
       closes L18. An access started at the edge where the reset asserts
       is made whole in the core and is not answered.
     - Injection runs of both reads. On the first form a split of
       ``aw_address`` at the take cleared ``DROPS[1]``, and on the landed
       fix it starts nothing. A request forced high at a start edge that
       the reset reached first makes the one write whole, where release 1.1
       raises the request without loading the hold registers.
       ``check-reset-enables`` keeps the hold registers out of the reset's
       fan-out and notes the request, which it reaches.
   * - L24
     - With the first form of the L18 fix, a ``DROPS[5]`` write whose AW
       and W were taken before ``axi_rst_n`` asserts, on a running core
       with the crossing idle, is made in the core during the reset and is
       never answered. Release 1.1 discarded it, and the interface note
       does not say so.
     - minor
     - None needed. With the fix of L23 no access starts while the reset
       is held, so the case no longer occurs. An access that is ready at
       the edge where the reset asserts is made whole or not at all and is
       not answered, as the interface note says.
     - The first read and its injection run, on the first form only.
       ``reset_axi`` accepts either outcome.

The landed patch with the release 1.2 testbench passes every testbench run,
the saturated clear of L14 included, in the bench check of the metal-only
ECO's sign-off configuration (``--only bench``).
