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
