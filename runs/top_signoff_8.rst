Sign-off of release 1.4's layouts, runs pair_signoff_10 and top_signoff_8
=========================================================================

The development build at 5a45e7c (partition of run pair_route_4, top of run
top_route_14), 2026-12-26::

  make signoff SIGNOFF_FLAGS=--record THREADS=8     (2 hours 48 minutes, exit 0)
  make handoff THREADS=8 && make check-handoff THREADS=8   (exit 0)

::

  SIGNOFF PASS smb_lane_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  spares: 115 groups (4 axi_clk, 111 core_clk), 1843 cells, 0 used by the ECO
  spares: 28640 placed top cells, the farthest 27.8 um from a group (bound 45 um)
  PASS spares: every planned spare is in place, tied and open, and every placed top cell is near a group
  corner slow: insertion 532.9 ps (limit 595), skew 47.3 ps (limit 100)
  corner fast: insertion 399.1 ps (limit 595), skew 69.9 ps (limit 100)
  PASS reset enables: none of 43 hold registers loads from the fan-out of u_reset_axi.stages[1]$_DFF_PN0_
  PASS  bench        16 of 16 items passed, 757 s
  PASS  mutants      2 of 2 items passed, 5846 s
  PASS  drc          3 of 3 items passed, 7889 s
  SIGNOFF PASS fathom_smb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS scan shift pair: 4 chains exact after 2084 shifts
  PASS scan shift top: 35 chains exact after 5200 shifts
  PASS four-state: control outputs known for 3000 core and 2093 AXI4-Lite cycles after reset, qualifiers at all times
  PASS SLVT share pair: 1.67%;  PASS SLVT share top: 19.09% (7511 of 39337 cells)
  PASS flat func slow ...: setup WNS 59.7 TNS 0.0, hold WNS 26.5 TNS 0.0, insertion 556.7, skew 60.2 ps
  PASS flat func fast ...: setup WNS 277.1 TNS 0.0, hold WNS 7.8 TNS 0.0, insertion 418.1, skew 81.2 ps
  PASS flat shift slow ...: setup WNS 150.6, hold WNS 26.5;  PASS flat shift fast ...: setup WNS 511.7, hold WNS 6.7
  PASS pll ir u_pll.u_pll pins in build/signoff/fathom_smb: VDD 0.163%, VSS 0.366%
  PASS handoff

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Sign-off setup, hold slack
     - +87.8 ps, +12.9 ps
     - +59.9 ps, +9.8 ps
   * - IR drop, VDD and VSS
     - 0.615%, 0.630%
     - 1.429%, 1.735%
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 27 of 30, 16 of 20 (partition draw)
     - 26 of 30, 19 of 20
   * - Record figures
     - written to ``runs/signoff.csv``
     - written to ``runs/signoff.csv``

Route DEFs (first 16 hex digits of SHA-256): partition 53547bca5a9290ca,
the same as release 1.3's, and top 371cf0055ab1c0ff. The hand-off's
abstract LEF (e029b7ea78799fb9) equals that of releases 1.0 to 1.3.

Under ``--record`` the record check writes the figures and compares
nothing, so this run does not show that the layouts repeat the record, and
no clean clone under ``--release`` was run. The partition's power moved by
0.0003 mW with the bench's activity, and the top's figures moved as run
top_route_14 gives.
