Clean-clone sign-off of release 1.2, run 5
==========================================

A clean clone of 123bf75 beside the locked limits, with an empty build
folder and an empty HOME (script: clone, link ``build`` to an empty folder,
then the commands below), 2026-12-25::

  make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release   (110 minutes, exit 0)
  make handoff check-handoff THREADS=8                                   (exit 0)
  make -k picture-spare THREADS=8                                        (exit 0)

::

  SIGNOFF PASS smb_lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  PASS spares: every planned spare is in place, tied and open, and every placed top cell is near a group
  corner slow: insertion 538.2 ps (limit 595), skew 63.3 ps (limit 100), between means 12.8 ps, early-derated earliest to latest 120.8 ps
  corner fast: insertion 402.3 ps (limit 595), skew 68.4 ps (limit 100), between means 31.8 ps, early-derated earliest to latest 111.9 ps
  SIGNOFF PASS fathom_smb_spare: 31 passed; not applicable: antenna, rebuilt, faults
  PASS flat func slow on top sign-off outputs in build/signoff/fathom_smb_spare: setup WNS 60.4 TNS 0.0, hold WNS 32.3 TNS 0.0, boundary setup 97.2 hold 85.6, insertion 558.2, skew 60.9 ps
  PASS flat func fast on top sign-off outputs in build/signoff/fathom_smb_spare: setup WNS 265.9 TNS 0.0, hold WNS 9.1 TNS 0.0, boundary setup 517.1 hold 24.5, insertion 418.9, skew 75.3 ps
  splice: 39752 nets, 104 routed by the change, 2 moved to make way for it, 0 moved by the router and given back the base's wiring, 0 changed nets removed
  PASS clock slow unchanged from the spare-cell base
  PASS clock fast unchanged from the spare-cell base
  PASS reset enables: none of 43 hold registers loads from the fan-out of u_reset_axi.stages[1]$_DFF_PN0_
  SIGNOFF PASS fathom_smb_eco2: 31 passed; not applicable: antenna, rebuilt, faults
  PASS scan shift top: 35 chains exact after 5198 shifts
  PASS four-state: control outputs known for 3000 core and 2093 AXI4-Lite cycles after reset, qualifiers at all times
  PASS SLVT share top: 21.83% (8364 of 38316 cells without taps, fill and decaps) against at most 32% in build/eco2/route.def
  PASS flat func slow on top sign-off outputs in build/signoff/fathom_smb_eco2: setup WNS 60.4 TNS 0.0, hold WNS 32.3 TNS 0.0, boundary setup 97.2 hold 85.6, insertion 558.2, skew 60.9 ps
  PASS flat func fast on top sign-off outputs in build/signoff/fathom_smb_eco2: setup WNS 265.9 TNS 0.0, hold WNS 9.1 TNS 0.0, boundary setup 517.0 hold 24.5, insertion 418.9, skew 75.3 ps
  PASS flat shift slow ...: setup WNS 126.7, hold WNS 32.3;  PASS flat shift fast ...: setup WNS 513.5, hold WNS 9.1
  PASS pll ir u_pll.u_pll pins in build/signoff/fathom_smb_eco2: VDD 0.163%, VSS 0.366%
  PASS handoff

.. list-table::
   :header-rows: 1

   * - Figure
     - Spare-cell base
     - Metal-only ECO
   * - Sign-off setup, hold slack
     - +63.9 ps, +8.4 ps
     - +63.9 ps, +8.5 ps
   * - IR drop, top
     - 1.74%
     - 1.74%
   * - Cells added, removed, resized, moved against the start
     - (a new layout)
     - 0, 0, 0, 0
   * - Nets rerouted (goal at most 356)
     -
     - 152
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20

Every record figure was compared under ``--release`` on both tops (runs
spare_signoff_1 and eco2_signoff_1).

Route DEFs (first 16 hex digits of SHA-256): partition 7995e6b46645eeb4 and
release 1.0's top 17aa70a05cd1f87e, both as in run make_signoff_4; the base
e9dc2f4694a7feeb and the ECO 7499fce573e7bfee, as in runs spare_base_1 and
eco2_route_1. GDS: base d737acaecac748b7, ECO 208e7279150f1826. The
hand-off's abstract LEF (e029b7ea78799fb9) equals release 1.1's.

Not run here: ``make signoff-1.1`` and ``make signoff-1.0`` whole from a
clean clone.
