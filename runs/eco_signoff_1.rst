ECO sign-off, run 1
===================

``signoff run signoff/fathom_smb_eco1.toml -j 8 --record`` on the ECO
layout of run eco_route_2 (route DEF edc3492794e7aac4), with the patched
sources of ``make eco-sources`` at 6e8789e and the partition's sign-off of
run make_signoff_3 for the level check. It took 60 minutes and wrote the
configuration's 15 record figures to ``runs/signoff.csv``; the record check
was therefore not compared in this run. The project's checks were then run
on the same layout (``make checks-eco clock-report-eco flat-timing-eco
pll-ir-eco``).

::

  PASS  frozen       7 of 7 items passed, 256 s
          note: placement: frozen.except allows 1155 changes
  PASS  equiv        6 of 6 items passed, 105 s
  PASS  rtl          6 of 6 items passed, 189 s
  PASS  bench        16 of 16 items passed, 121 s
  PASS  gatesim      24 of 24 items passed, 586 s
  PASS  mutants      2 of 2 items passed, 1521 s
  PASS  slack        45 of 45 items passed, 990 s
  PASS  ir           2 of 2 items passed, 2424 s
  PASS  drc          3 of 3 items passed, 3568 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS fathom_smb_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Released top (make_signoff_3)
     - ECO
   * - Setup, hold slack
     - +61.1 ps, +9.8 ps
     - +61.1 ps, +9.8 ps
   * - Cells added, removed, resized, moved
     -
     - 1,202, 1,155, 0, 0 (goal: at most 1,308 added)
   * - Nets rerouted
     -
     - 2,730 (goal: at most 2,952)
   * - Placed cells, top
     - 36,053
     - 36,100
   * - Cell area, wire length
     - 4,983.8 um2, 640,015 um
     - 4,992.5 um2, 644,711 um
   * - Power, IR drop (worst rail)
     - 598.6 mW, 1.74%
     - 598.6 mW, 1.74%
   * - Excepted endpoints
     - 1,559
     - 2,583
   * - Mutants, coverage
     - 28 of 30, 19 of 20; 100%, 100%
     - 28 of 30, 19 of 20; 100%, 100%

The command counts 2,730 nets rerouted, 1,229 more than the 1,501 whose pins changed; the others are nets beside the change whose wires the router moved. The 1,024
more excepted endpoints are the counters' bits, which the AXI4-Lite hold
registers now reach under the crossing's 1,176 ps bound. The worst setup
and hold paths lie outside the change, as in the released top.

Project checks on the ECO layout::

  PASS scan shift top: 35 chains exact after 5198 shifts
  PASS four-state: control outputs known for 3000 core and 2093 AXI4-Lite cycles after reset, qualifiers at all times
  PASS SLVT share top: 21.36% (7710 of 36100 cells without taps, fill and decaps) against at most 32% in build/eco/route.def
  PASS clock slow unchanged from the released top
  PASS clock fast unchanged from the released top
  PASS flat func slow on top sign-off outputs in build/signoff/fathom_smb_eco1: setup WNS 47.6 TNS 0.0, hold WNS 31.6 TNS 0.0, insertion 581.6, skew 75.8 ps
  PASS flat func fast on top sign-off outputs in build/signoff/fathom_smb_eco1: setup WNS 270.3 TNS 0.0, hold WNS 9.8 TNS 0.0, insertion 431.8, skew 80.9 ps
  PASS flat shift slow: setup WNS 136.4, hold WNS 31.6; flat shift fast: setup WNS 509.7, hold WNS 9.8
  PASS pll ir u_pll.u_pll pins in build/signoff/fathom_smb_eco1: VDD 0.163% (1.14 mV, worst of 100 nodes), VSS 0.366% (2.56 mV, worst of 88 nodes), limit 2.0%

The goals were set from the synthesized cone's counts (1,189 cells, 1,189
new nets, 287 start nets read) with the margins that the configuration
gives. They were written after the trial runs of run eco_route_1, which had
shown 1,202 to 1,298 cells added, but not from the ECO's own figures.
