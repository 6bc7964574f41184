Top with the merger's backlog start, run 15
===========================================

The merger's mend (3e48f74) is in the top only, and the one new input of
the merger is the link from pair 6 to pair 7, which is a top net already.
The partition's stages were reused unchanged (route DEF and abstract as in
pair_route_4), and the top went through synthesis, placement, the tree,
global and detailed routing with its own scripts, the spare groups and
release 1.0's pin shapes, with ``THREADS=8`` (``make gds-top``). It went
through in one pass, in four minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
   * - synthesis
     - met by 1 ps (synthesis's own estimate of the layout)
     -
   * - placement
     - -13.6 (repaired later)
     - -15.1
   * - clock tree
     - -39.6 (repaired at global route)
     - +10.0
   * - global route and repair
     - +1.4
     - +10.1
   * - detailed route
     - +26.2
     - +10.1

Release 1.4's top (run top_route_14) read +42.1 ps and +10.1 ps after
detailed routing. The worst setup path is the reset recovery from
``u_reset_core`` to a partition's reset synchronizer, not a merger path.
Synthesis gave 22,442 cells against 22,563. The spare groups, which follow
the placement, number 113 with 1,809 cells (115 and 1,843 before), and every
placed top cell lies within 26.4 um of a group. At placement the top holds
29,088 cells without taps, macros, fill and spares, so the block's placed
total is 8 x 20,699 + 29,088 + 1,809 = 196,489.

Global route left 1 track over on 1 gcell edge at (597.9, 287.3) um, east
of the register block below the PLL halo, as in runs 13 and 14, and
detailed routing ended with 0 violations::

  [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 1 edges short of tracks.
  [INFO DRT-0199]   Number of violations = 0.

The clock report on the routed top (``make clock-report-top``)::

  corner slow: insertion 528.8 ps (limit 595), skew 56.2 ps (limit 100)
  corner fast: insertion 396.6 ps (limit 595), skew 66.8 ps (limit 100)

The floorplan check, the spare check and the scan stitch check pass.

Outcome
-------

A clean clone of 3e48f74 was first started with ``make signoff
SIGNOFF_FLAGS="--release --record"``, to renew the record in the same run
(run make_signoff_flags_1). The partition's sign-off stopped at once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the record was renewed by a run of its own in the development build, as
below, and the clean clone ran later under ``--release`` alone.

This layout was not signed off. The sign-off command's record figures were
renewed on it (``--only`` with the checks that give them, ``--record``):
every check that ran passed, and ``cell_area_um2`` read 5,716 um2 against
release 1.4's 5,364 (6.6% more, beyond the record's 2%), with setup slack
+40.6 ps and hold +5.5 ps. Before its sign-off, simulation trials showed
that a one-stage backlog still let the start idle in some shuffled windows
(bench_merger_backlog_1), so the merger's rule became the two-stage backlog
of 117f66f and the top was laid out again (run top_route_16).
