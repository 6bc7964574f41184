Top with the merger's start wait, run 14
========================================

The merger's mend (5a45e7c) is in the top only, so the partition's stages
were reused unchanged (route DEF and abstract as in pair_route_4), and the
top went through synthesis, placement, the tree, global and detailed routing
with its own scripts, the spare groups and release 1.0's pin shapes, with
``THREADS=8`` (``make gds-top``). It went through in one pass, in about six
minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
   * - synthesis
     - missed by 7 ps (synthesis's own estimate of the layout)
     -
   * - placement
     - -36.5 (repaired later)
     - -15.1
   * - clock tree
     - +28.7
     - +10.0
   * - global route and repair
     - +7.5
     - +10.0
   * - detailed route
     - +42.1
     - +10.1

Release 1.3's top (run top_route_13) read +26.3 ps and +10.1 ps after
detailed routing. Synthesis gave 22,563 cells against 22,449. At placement the top holds 28,640
cells without taps, macros, fill and spares (28,563 before), and the spare
groups, which follow the placement, number 115 with 1,843 cells (108 and
1,724 before); every placed top cell lies within 27.8 um of a group. The
block's placed total is 8 x 20,699 + 30,483 = 196,075.

Global route left 1 track over on 1 gcell edge at (597.9, 287.3) um, east
of the register block below the PLL halo (net ``_07744_``), as in run 13,
and detailed routing ended with 0 violations::

  [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 1 edges short of tracks.
  [INFO DRT-0199]   Number of violations = 0.

The clock report on the routed top (``make clock-report-top``)::

  corner slow: insertion 532.9 ps (limit 595), skew 47.3 ps (limit 100)
  corner fast: insertion 399.1 ps (limit 595), skew 69.9 ps (limit 100)

The floorplan check, the spare check and the scan stitch check pass.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on this layout and the partition's
(runs pair_signoff_10 and top_signoff_8) gave SIGNOFF PASS at both levels
and wrote the new record figures::

  SIGNOFF PASS smb_lane_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS fathom_smb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS flat func slow ...: setup WNS 59.7 TNS 0.0, hold WNS 26.5 TNS 0.0, ... insertion 556.7, skew 60.2 ps
  PASS flat shift fast ...: setup WNS 511.7 TNS 0.0, hold WNS 6.7 TNS 0.0, ... insertion 456.2, skew 81.2 ps

The top's sign-off slack is +59.9 ps setup and +9.8 ps hold (release 1.3:
+44.5 and +6.3 ps). The partition's figures are those of pair_signoff_9,
but for its power, which moves by 0.0003 mW with the bench's activity. Of
the top's record figures, ``synth_cells`` rose 0.5% (22,554 against
22,440), ``wire_length_um`` 1.1% and ``cell_area_um2`` fell 4.6%, besides
the slack. The whole run took about 2 hours 50 minutes, 33 minutes of them
for the partition and 2 hours 11 minutes for the top's sign-off command,
whose DRC windows ended last. No clean clone under ``--release`` was run
for this release.
