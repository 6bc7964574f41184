Whole sign-off from a clean clone, run 3 (release 1.0)
======================================================

A fresh clone of 6beec2a beside the locked limits, with an empty build
folder and an empty HOME, on 2026-12-24 from 15:56 to 17:15 UTC:

* ``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--release``,
  77 minutes: both layouts from the RTL, the sign-off command on each under
  the release bars, then the project's checks
* ``make handoff check-handoff``, 36 s
* ``make cell-kinds budget-slack-top forwarded-clock-top
  picture-overview-top``, 37 s

Every step passed. The lines as printed::

  PASS  lock         2 of 2 items passed, 0 s
  SIGNOFF PASS smb_lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  corner slow: insertion 557.8 ps (limit 595), skew 61.8 ps (limit 100), between means 9.9 ps, early-derated earliest to latest 123.5 ps
  corner fast: insertion 412.8 ps (limit 595), skew 70.7 ps (limit 100), between means 31.3 ps, early-derated earliest to latest 113.9 ps
  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS fathom_smb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS scan shift pair: 4 chains exact after 2084 shifts
  PASS scan shift top: 35 chains exact after 5198 shifts
  PASS four-state: control outputs known for 3000 core and 2093 AXI4-Lite cycles after reset, qualifiers at all times
  PASS SLVT share pair: 1.49% (329 of 22057 cells without taps, fill and decaps) against at most 32% in build/pair/route.def
  PASS SLVT share top: 21.47% (7739 of 36053 cells without taps, fill and decaps) against at most 32% in build/top/route.def
  PASS flat func slow: setup WNS 47.5 TNS 0.0, hold WNS 31.6 TNS 0.0, insertion 581.6, skew 75.7 ps
  PASS flat func fast: setup WNS 269.6 TNS 0.0, hold WNS 9.9 TNS 0.0, insertion 431.8, skew 80.9 ps
  PASS flat shift slow: setup WNS 136.4 TNS 0.0, hold WNS 31.6 TNS 0.0
  PASS flat shift fast: setup WNS 509.7 TNS 0.0, hold WNS 9.9 TNS 0.0
  PASS pll ir u_pll.u_pll: VDD 0.163% (1.14 mV), VSS 0.366% (2.56 mV), limit 2.0%
  PASS handoff views present: 25 views
  PASS handoff top ports: 846 port bits alike in netlist, LEF and 3 Liberty views
  PASS handoff partition ports: 876 port bits alike in netlist, LEF and 3 Liberty views
  PASS handoff layout: outline 632.664 by 315.63 um in LEF and GDS, 8 partitions merged, each with 12 empty memories, PLL empty

The flat timing lines are shortened here (their boundary figures left out);
the floorplan checks of both levels passed in the same target. Both
sign-off runs compared the lock, since the clone stood beside the locked
limits, and both ran with ``--release``, under which nothing may be open.
``signoff/pending`` is empty.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup slack, sign-off extraction
     - +77.7 ps
     - +61.1 ps
   * - Hold slack
     - +13.2 ps
     - +9.8 ps
   * - IR drop VDD / VSS
     - 0.547% / 0.536% (limit 1%)
     - 1.43% / 1.74% (limit 2%)
   * - Power, typical corner, sustained workload
     - 72.7 mW
     - 598.6 mW (the eight partitions from their own run)
   * - Die area
     - 18,900 um2
     - 199,688 um2 (goal at most 201,500)
   * - Wire length
     - 208,739 um
     - 640,015 um
   * - Placed cells, routed
     - 22,057
     - 36,053
   * - DRC windows sampled
     - 40 of 196
     - 410 of 2,048

The layouts repeat those of runs ``pair_route_3`` and ``top_route_12``: the
routed timing summaries (partition setup +58.3 ps, hold +13.3 ps; top setup
+47.6 ps, hold +10.1 ps), the cells that each stage adds
(``make cell-kinds``) and the sign-off figures above are the same, and the
top's ``record`` check found its figures within 2% of those of run
``top_signoff_6``. The earlier runs kept no hash of their files, so byte
identity was not checked. For later comparisons, the SHA-256 of this run's
files begin: partition ``route.def`` 7995e6b46645eeb4, top ``route.def``
17aa70a05cd1f87e, partition GDS fbb6c11486a2e8e3, top GDS
a65c9d87ef8ad8d5.

Reports
-------

The forwarded clock (``core_clk_out`` at 516.5 ps SS and 351.6 ps FF after
the PLL output; stream registers 28.9 to 37.3 ps before it at SS, 13.9 to
20.8 ps at FF) and the budget slack (tightest setup +75.2 ps on the insert
bus into ``u_pair3`` at SS; tightest hold +21.4 ps on ``scan_in`` of
``u_pair2`` at FF in shift mode, +34.9 ps on the insert bus into
``u_pair7`` in function mode) are the figures that the integration notes
give from run ``top_route_12``.
