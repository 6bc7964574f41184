Spare-cell base sign-off, run 1
===============================

``signoff run signoff/fathom_smb_spare.toml -j 12 --record`` on the final
base of run spare_base_1 (route DEF e9dc2f4694a7feeb, scripts of dea89f3),
with release 1.1's patched sources and the partition's sign-off of run
make_signoff_4 for the level check. It took 48 minutes and wrote the
configuration's 15 record figures to ``runs/signoff.csv`` (so the record
check was not compared in this run). The project's checks were then run on
the same layout (``make checks-spare flat-timing-spare pll-ir-spare``, and
before it ``check-spares check-floorplan-spare clock-report-spare``).

::

  PASS  equiv        6 of 6 items passed, 77 s
  PASS  bench        16 of 16 items passed, 125 s
  PASS  frozen       4 of 4 items passed, 297 s
  PASS  rtl          6 of 6 items passed, 352 s
  PASS  gatesim      24 of 24 items passed, 438 s
  PASS  mutants      2 of 2 items passed, 822 s
  PASS  slack        45 of 45 items passed, 1395 s
  PASS  ir           2 of 2 items passed, 2293 s
  PASS  drc          3 of 3 items passed, 2494 s
  PASS  routing      6 of 6 items passed, 2860 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS fathom_smb_spare: 30 passed; not applicable: antenna, rebuilt, faults, record
  PASS scan shift top: 35 chains exact after 5198 shifts
  PASS four-state: control outputs known for 3000 core and 2093 AXI4-Lite cycles after reset, qualifiers at all times
  PASS SLVT share top: 21.83% (8364 of 38316 cells without taps, fill and decaps) against at most 32% in build/spare/route.def
  PASS flat func slow on top sign-off outputs in build/signoff/fathom_smb_spare: setup WNS 60.4 TNS 0.0, hold WNS 32.3 TNS 0.0, boundary setup 97.2 hold 85.6, insertion 558.2, skew 60.9 ps
  PASS flat func fast on top sign-off outputs in build/signoff/fathom_smb_spare: setup WNS 265.9 TNS 0.0, hold WNS 9.1 TNS 0.0, boundary setup 517.1 hold 24.5, insertion 418.9, skew 75.3 ps
  PASS flat shift slow ...: setup WNS 126.7, hold WNS 32.3
  PASS flat shift fast ...: setup WNS 513.5, hold WNS 9.1
  PASS pll ir u_pll.u_pll pins: VDD 0.163%, VSS 0.366%

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run eco_signoff_1)
     - Spare-cell base
   * - Setup, hold slack (sign-off)
     - +61.1 ps, +9.8 ps
     - +63.9 ps, +8.4 ps
   * - Flat timing setup, hold
     - +47.6 ps, +9.8 ps
     - +60.4 ps, +9.1 ps
   * - Clock insertion, skew, slow (layout's extraction)
     - 557.8 ps, 61.8 ps
     - 538.2 ps, 63.3 ps
   * - Clock insertion, slow, flat timing
     - 581.6 ps
     - 558.2 ps
   * - IR drop, top
     - 1.74%
     - 1.74%
   * - Placed cells
     - 36,100
     - 38,316
   * - Power (workload)
     - 598.6 mW
     - 599.3 mW

A first whole sign-off, on the base with 240 spare flops (run spare_base_1),
also passed all 30 checks, but its flat timing read 607.0 ps of insertion
at the slow corner with the sign-off's extraction (limit 595 ps), so that
base was replaced. Its record figures were overwritten by these. The
antenna check is not applicable: the kit has no antenna rules.
