Clean-clone sign-offs of releases 1.1 and 1.0, run 6
====================================================

Two clean clones beside the locked limits, one after the other, each with
an empty build folder and an empty HOME (script: clone, link ``build`` to
an empty folder, then the command below), on 2026-12-25:

* clone of 436111e (release 1.2's scripts, after the release commit
  123bf75 only the metal-only ECO stage of release 1.2 changed), 09:11 to
  10:12 UTC::

    make signoff-1.1 THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release   (61 minutes, exit 0)

* clone of 0d5dcea (the same, plus the partition views check in
  ``signoff-pair``), 10:12 to 11:13 UTC::

    make signoff-1.0 THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release   (61 minutes, exit 0)
    make handoff check-handoff HANDOFF_TOP=build/top THREADS=8              (45 s, exit 0)

Each built the partition and release 1.0's top from the frozen sources and
signed off the partition first. ``signoff-1.1`` then applied release 1.1's
patches, made its functional ECO and signed it off on ``fathom_smb_eco1``;
``signoff-1.0`` signed off the released top on ``fathom_smb``. Both ran the
project's checks on their top. This is the first whole run of
``signoff-1.0`` since the top's configuration was split into a shared
include and the two releases' files. Every step passed.

Release 1.1, as printed::

  SIGNOFF PASS smb_lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  PASS eco except: the committed list is this layout's
  floorplan check: build/eco/route.def passes
  corner slow: insertion 557.8 ps (limit 595), skew 61.8 ps (limit 100), between means 9.8 ps, early-derated earliest to latest 123.5 ps
  corner fast: insertion 412.8 ps (limit 595), skew 70.7 ps (limit 100), between means 31.3 ps, early-derated earliest to latest 113.9 ps
  PASS clock slow unchanged from the released top
  PASS clock fast unchanged from the released top
  PASS  frozen       7 of 7 items passed, 348 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS fathom_smb_eco1: 31 passed; not applicable: antenna, rebuilt, faults
  PASS scan shift top: 35 chains exact after 5198 shifts
  PASS four-state: control outputs known for 3000 core and 2093 AXI4-Lite cycles after reset, qualifiers at all times
  PASS SLVT share top: 21.36% (7710 of 36100 cells without taps, fill and decaps) against at most 32% in build/eco/route.def
  PASS flat func slow on top sign-off outputs in build/signoff/fathom_smb_eco1: setup WNS 47.6 TNS 0.0, hold WNS 31.6 TNS 0.0, boundary setup 72.0 hold 86.1, insertion 581.6, skew 75.8 ps
  PASS flat func fast on top sign-off outputs in build/signoff/fathom_smb_eco1: setup WNS 270.3 TNS 0.0, hold WNS 9.8 TNS 0.0, boundary setup 511.9 hold 26.8, insertion 431.8, skew 80.9 ps
  PASS flat shift slow ...: setup WNS 136.4, hold WNS 31.6;  PASS flat shift fast ...: setup WNS 509.7, hold WNS 9.8
  PASS pll ir u_pll.u_pll pins in build/signoff/fathom_smb_eco1: VDD 0.163%, VSS 0.366%, limit 2.0%

Release 1.0, as printed::

  check_views: 1028 arc tables compared, 0 failures
  SIGNOFF PASS smb_lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  floorplan check: build/top/place.def passes
  corner slow: insertion 557.8 ps (limit 595), skew 61.8 ps (limit 100), between means 9.9 ps, early-derated earliest to latest 123.5 ps
  corner fast: insertion 412.8 ps (limit 595), skew 70.7 ps (limit 100), between means 31.3 ps, early-derated earliest to latest 113.9 ps
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS fathom_smb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS scan shift top: 35 chains exact after 5198 shifts
  PASS four-state: control outputs known for 3000 core and 2093 AXI4-Lite cycles after reset, qualifiers at all times
  PASS SLVT share top: 21.47% (7739 of 36053 cells without taps, fill and decaps) against at most 32% in build/top/route.def
  PASS flat func slow on top sign-off outputs in build/signoff/fathom_smb: setup WNS 47.5 TNS 0.0, hold WNS 31.6 TNS 0.0, boundary setup 72.3 hold 86.1, insertion 581.6, skew 75.7 ps
  PASS flat func fast on top sign-off outputs in build/signoff/fathom_smb: setup WNS 269.6 TNS 0.0, hold WNS 9.9 TNS 0.0, boundary setup 511.9 hold 26.8, insertion 431.8, skew 80.9 ps
  PASS flat shift slow ...: setup WNS 136.4, hold WNS 31.6;  PASS flat shift fast ...: setup WNS 509.7, hold WNS 9.9
  PASS pll ir u_pll.u_pll pins in build/signoff/fathom_smb: VDD 0.163%, VSS 0.366%, limit 2.0%
  PASS handoff

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``fathom_smb_eco1``)
     - Release 1.0 (``fathom_smb``)
   * - Sign-off setup, hold slack
     - +61.1 ps, +9.8 ps
     - +61.1 ps, +9.8 ps
   * - Synthesized top cells
     - 22,505
     - 22,411
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Longest check (routing)
     - 2,697 s
     - 2,700 s

Both sign-offs compared every record figure under ``--release`` (record,
17 of 17). The partition's sign-off gave the same figures in both clones
(setup +77.7 ps, hold +13.2 ps, 72.7 mW).

Route DEFs (first 16 hex digits of SHA-256): partition 7995e6b46645eeb4,
release 1.0's top 17aa70a05cd1f87e and release 1.1's ECO edc3492794e7aac4,
each as in run make_signoff_4. Partition timing views: slow
2e1016c9bed56739, typical 6cdc210dc6202b41, fast bc0526746df3cbe8, as in
run make_signoff_4. The GDS files differ from earlier builds' only in the
dates of their library and structure headers: with those zeroed they hash
as in run make_signoff_4 (partition 00e38bdda500f7e9, release 1.0's top
3210b0944540794a, release 1.1's ECO 5fe8d721f1465337). Release 1.0's
hand-off passes its check, and its abstract LEF (e029b7ea78799fb9) is the
one that releases 1.1 and 1.2 hand off.
