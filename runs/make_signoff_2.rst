Whole sign-off from a clean clone, run 2
========================================

``make signoff THREADS=8`` in a fresh clone of 745d78f beside the locked
limits, with an empty build folder and an empty HOME, 117 minutes, then
``make handoff check-handoff`` and the clock, budget and cell reports (2
minutes). Both layouts came out byte for byte the same as those of runs
``pair_route_3`` and ``top_route_11``::

  SIGNOFF PASS smb_lane_pair: 28 passed
  corner slow: insertion 562.6 ps (limit 595), skew 65.4 ps (limit 100)
  corner fast: insertion 417.1 ps (limit 595), skew 73.7 ps (limit 100)
  FAIL  record       11 of 16 items passed
  SIGNOFF FAIL fathom_smb (not signed off): 29 passed; failed: record
  PASS flat func slow: setup WNS 31.3, hold WNS 31.8, insertion 583.6, skew 75.6 ps
  FAIL flat func fast: setup WNS 253.8, hold WNS -22.0 TNS -2384.0, insertion 434.0, skew 81.4 ps
  PASS flat shift slow
  FAIL flat shift fast: hold WNS -22.7 TNS -2564.2
  PASS pll ir: VDD 0.163%, VSS 0.366%, limit 2.0%
  PASS scan shift pair (4 chains) and top (35 chains), four-state
  PASS SLVT share pair 1.49%, top 23.17%
  PASS handoff (25 views, outline 632.664 by 315.63 um in LEF and GDS)

The lock was compared this time, since the clone stood beside the locked
limits.

Top sign-off
------------

Every check of the top passes but ``record``: setup +24.7 ps, hold +9.8 ps,
power 599.0 mW (the eight partitions at 72.7 mW each from their own run),
IR 1.74% at worst, DRC and LVS clean, and the goals hold (die area
199,688 um2). ``record`` compares the run's main figures with
``runs/signoff.csv``, which still held the top's figures of the 142 um
outline (die 208,534 um2, wire length 701,250 um) and no power figure,
since power had never run at the top. The figures were not recorded for
this layout because no whole top sign-off ran with ``--record`` before the
clean build. This is a miss of the records, not of the design; it closes
with a top sign-off run with ``--record`` on this layout.

Flat timing
-----------

Flat timing fails hold at the fast corner in both modes, by up to 22.0 ps,
on 242 stream output ports (``m_axis_nz_tdata``, ``m_axis_offset_tdata``).
The SDC counts the port budgets from the register nearest the mean arrival
of every register that the session sees. In the top's own sign-off those
are the top's registers; in flat timing the partitions' registers are most
of them, and at the fast corner their mean stands 35.4 ps after the top's
(run ``top_route_11``), against 23.2 ps before the outline and grid changed.
The flow holds the stream outputs 20 ps past their hold budget for this
reason (run ``flat_signoff_4``), and that no longer covers the gap. The
next step is a larger hold margin on the stream outputs, 50 ps, whose
setup cost on the outputs is checked in flat timing at the slow corner
before a new sign-off.

Reports
-------

Forwarded clock, ``make forwarded-clock-top``: ``core_clk_out`` at 515.8 ps
(SS) and 351.3 ps (FF) after the PLL output; the stream port registers
clock 27.5 to 37.1 ps before it at SS and 13.0 to 20.9 ps at FF (the
integration notes give the table). Budget slack, ``make budget-slack-top``:
the tightest group is the insert bus, +32.2 ps of setup at SS into
``u_pair7``. Cells by kind, ``make cell-kinds``: the figures of runs
``pair_route_3`` and ``top_route_11``.
