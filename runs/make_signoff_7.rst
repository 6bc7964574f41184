Clean-clone sign-off of release 1.3, run 7
==========================================

A clean clone of f096b4f beside the locked limits, with an empty build
folder and an empty HOME (script: clone, link ``build`` to an empty folder,
then the commands below), 2026-12-25::

  make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release   (60 minutes, exit 0)
  make handoff check-handoff THREADS=8                                   (exit 0)
  make -k picture-overview-top THREADS=8                                 (exit 0)

::

  SIGNOFF PASS smb_lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  spares: 108 groups (2 axi_clk, 106 core_clk), 1724 cells
  spares: 28563 placed top cells, the farthest 23.9 um from a group (bound 45 um)
  PASS spares: every planned spare is in place, tied and open, and every placed top cell is near a group
  corner slow: insertion 539.5 ps (limit 595), skew 58.5 ps (limit 100)
  corner fast: insertion 402.4 ps (limit 595), skew 67.7 ps (limit 100)
  PASS reset enables: none of 43 hold registers loads from the fan-out of u_reset_axi.stages[1]$_DFF_PN0_
  SIGNOFF PASS fathom_smb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS scan shift pair: 4 chains exact after 2084 shifts
  PASS scan shift top: 35 chains exact after 5198 shifts
  PASS four-state: control outputs known for 3000 core and 2093 AXI4-Lite cycles after reset, qualifiers at all times
  PASS SLVT share pair: 1.67%;  PASS SLVT share top: 25.09% (10615 of 42307 cells)
  PASS flat func slow ...: setup WNS 40.4 TNS 0.0, hold WNS 30.1 TNS 0.0, insertion 561.4, skew 64.0 ps
  PASS flat func fast ...: setup WNS 257.6 TNS 0.0, hold WNS 9.2 TNS 0.0, insertion 423.5, skew 76.4 ps
  PASS flat shift slow ...: setup WNS 94.8, hold WNS 30.1;  PASS flat shift fast ...: setup WNS 480.3, hold WNS 9.2
  PASS pll ir u_pll.u_pll pins in build/signoff/fathom_smb: VDD 0.163%, VSS 0.366%
  PASS handoff

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Sign-off setup, hold slack
     - +87.8 ps, +12.9 ps
     - +44.5 ps, +6.3 ps
   * - IR drop, VDD and VSS
     - 0.615%, 0.630%
     - 1.429%, 1.735%
   * - Mutants caught, all and control
     - 90% and 80% (partition draw)
     - 26 of 30, 19 of 20
   * - Record figures against ``runs/signoff.csv``
     - 17 of 17
     - 17 of 17

The record was written by run top_signoff_7 on the same layouts, and both
levels compared every figure under ``--release``. Route DEFs (first 16 hex
digits of SHA-256): partition 53547bca5a9290ca, top c17ef69a63835cb9, the
same as the development build of runs pair_route_4 and top_route_13. The
hand-off's abstract LEF (e029b7ea78799fb9) equals that of releases 1.0 to
1.2.

The surviving top mutants (free-list read enable, walker's empty flag, the
core registers' error term, and one in each of the chain stage's upstream
runs) are argued in Project checks, Surviving mutants. Not run here: the
flows of releases 1.0 to 1.2, which run at commit 5b45147.
