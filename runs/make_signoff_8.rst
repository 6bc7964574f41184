Clean-clone sign-off of release 1.5, run 8
==========================================

A clean clone of 0ea29da (the merger's rule of 117f66f and the record
renewed in run top_record_16) beside the locked limits, with an empty build
folder and an empty HOME (script: clone, link ``build`` to an empty folder,
then the commands below), 2026-12-26::

  make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release   (63 minutes, exit 0)
  make handoff check-handoff THREADS=8                                   (exit 0)
  make -k picture-overview-top THREADS=8                                 (exit 0)

::

  SIGNOFF PASS smb_lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  spares: 116 groups (5 axi_clk, 111 core_clk), 1866 cells, 0 used by the ECO
  spares: 29145 placed top cells, the farthest 20.4 um from a group (bound 45 um)
  PASS spares: every planned spare is in place, tied and open, and every placed top cell is near a group
  corner slow: insertion 537.7 ps (limit 595), skew 66.9 ps (limit 100)
  corner fast: insertion 402.8 ps (limit 595), skew 80.6 ps (limit 100)
  PASS reset enables: none of 43 hold registers loads from the fan-out of u_reset_axi.stages[1]$_DFF_PN0_
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS fathom_smb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS scan shift pair: 4 chains exact after 2084 shifts
  PASS scan shift top: 35 chains exact after 5198 shifts
  PASS four-state: control outputs known for 3000 core and 2093 AXI4-Lite cycles after reset, qualifiers at all times
  PASS SLVT share pair: 1.67%;  PASS SLVT share top: 23.33% (9719 of 41650 cells)
  PASS flat func slow ...: setup WNS 47.4 TNS 0.0, hold WNS 27.4 TNS 0.0, insertion 560.3, skew 77.6 ps
  PASS flat func fast ...: setup WNS 267.0 TNS 0.0, hold WNS 9.1 TNS 0.0, insertion 421.4, skew 90.5 ps
  PASS flat shift slow ...: setup WNS 124.4, hold WNS 27.4;  PASS flat shift fast ...: setup WNS 499.1, hold WNS 9.1
  PASS pll ir u_pll.u_pll pins in build/signoff/fathom_smb: VDD 0.163%, VSS 0.366%
  PASS handoff

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Sign-off setup, hold slack
     - +87.8 ps, +12.9 ps
     - +52.3 ps, +7.1 ps
   * - IR drop, VDD and VSS
     - 0.615%, 0.630%
     - 1.430%, 1.735%
   * - Mutants caught, all and control
     - 27 of 30, 16 of 20 (partition draw)
     - 26 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Record figures against ``runs/signoff.csv``
     - 17 of 17
     - 17 of 17

Both levels compared every figure of the record under ``--release``. The
top's figures were written by run top_record_16 on the same layout, and the
partition's are those of release 1.4. Route DEFs (first 16 hex digits of
SHA-256): partition 53547bca5a9290ca, top 454401e3d87243d6, the same as
the development build of runs pair_route_4 and top_route_16. The hand-off's
abstract LEF (e029b7ea78799fb9) equals that of releases 1.0 to 1.4.

The top's draw left the same five mutants as in releases 1.3 and 1.4 (the
core registers' error term, the free-list read enable, two in the chain
stage's upstream runs and the walker's empty flag), argued in Project
checks, Surviving mutants. None of the draw fell on the merger's new
logic. Not run here: the flows of releases 1.0 to 1.2, which run at commit
5b45147.
