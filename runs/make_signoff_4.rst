Clean build of release 1.1, run make_signoff_4
==============================================

A clean clone of the release commit 955e878 beside the locked limits, with
an empty build folder and an empty HOME, ran::

    make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--release   (80 minutes)
    make handoff check-handoff THREADS=8                               (1 minute)
    make -k gds-top forwarded-clock-eco budget-slack-eco picture-eco THREADS=8

``make signoff`` built the partition and the released top from the frozen
sources, signed off the partition, applied the patches, made the ECO and
signed it off on ``fathom_smb_eco1``, both under the release bars, and ran
the project's checks on the ECO layout. Every step passed::

  SIGNOFF PASS smb_lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  PASS eco except: the committed list is this layout's
  PASS clock slow unchanged from the released top
  PASS clock fast unchanged from the released top
  PASS  frozen       7 of 7 items passed, 281 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS fathom_smb_eco1: 31 passed; not applicable: antenna, rebuilt, faults
  PASS scan shift top: 35 chains exact after 5198 shifts
  PASS four-state: control outputs known for 3000 core and 2093 AXI4-Lite cycles after reset, qualifiers at all times
  PASS SLVT share top: 21.36% (7710 of 36100 cells without taps, fill and decaps) against at most 32% in build/eco/route.def
  PASS flat func slow on top sign-off outputs in build/signoff/fathom_smb_eco1: setup WNS 47.6 TNS 0.0, hold WNS 31.6 TNS 0.0, insertion 581.6, skew 75.8 ps
  PASS flat func fast on top sign-off outputs in build/signoff/fathom_smb_eco1: setup WNS 270.3 TNS 0.0, hold WNS 9.8 TNS 0.0, insertion 431.8, skew 80.9 ps
  PASS pll ir u_pll.u_pll pins in build/signoff/fathom_smb_eco1: VDD 0.163% (1.14 mV, worst of 100 nodes), VSS 0.366% (2.56 mV, worst of 88 nodes), limit 2.0%
  PASS handoff views present: 28 views
  PASS handoff shift timing: 70 top scan port bits timed in the shift models against axi_clk (2) and ref_clk (68), 8 partition scan port bits against clk
  PASS handoff layout: outline 632.664 by 315.63 um in LEF and GDS, 8 partitions merged, each with 12 empty memories, PLL empty
  PASS handoff

The ECO's figures equal those of runs eco_route_2 and eco_signoff_1: 1,202
cells added, 1,155 removed, none sized or moved, 2,730 nets rerouted, top
setup +61.1 ps and hold +9.8 ps, clock insertion 557.8 ps and skew 61.8 ps
at SS (412.8 ps and 70.7 ps at FF). The forwarded clock and the status
outputs' port slack (63.2 ps setup at SS) are those of the integration
notes.

Hashes (first 16 digits of SHA-256):

.. list-table::
   :header-rows: 1

   * - File
     - This run
     - Earlier
   * - partition ``route.def``
     - 7995e6b46645eeb4
     - 7995e6b46645eeb4 (make_signoff_3)
   * - released top ``route.def``
     - 17aa70a05cd1f87e
     - 17aa70a05cd1f87e (make_signoff_3)
   * - ECO ``route.def``
     - edc3492794e7aac4
     - edc3492794e7aac4 (eco_route_2)
   * - partition Liberty slow, typical, fast
     - 2e1016c9bed56739, 6cdc210dc6202b41, bc0526746df3cbe8
     - the same (make_signoff_3)

The three GDS files differ from the earlier builds' in their bytes only by
the dates in their library and structure headers: with those fields zeroed
they hash alike (partition 00e38bdda500f7e9, released top 3210b0944540794a,
ECO 5fe8d721f1465337, the same in make_signoff_3 and eco_route_2). So the
release-1.0 databases were rebuilt unchanged, and the ECO came out as
before.
