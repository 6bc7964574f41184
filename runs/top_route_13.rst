Release 1.3 layout of both levels, runs pair_route_4 and top_route_13
=====================================================================

The partition was laid out from 7787bfe, whose chain stage takes a second
upstream visit, and the top from ab47012, with the spare groups and the
released pin shapes, both with ``THREADS=8`` (``make route-pair gds-pair
views-pair check-views-pair`` and then ``make route-top gds-top``). Each
level went through in one pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition setup, hold (ps)
     - Top setup, hold (ps)
   * - placement
     - +86.8 worst max, utilization 54.3% by the check
     - -40.3 (repaired later)
   * - clock tree
     - +63.9, -10.8 at FF (repaired at global route)
     - -44.7, +9.9
   * - global route and repair
     - +54.0, +10.2
     - +42.7, +10.1
   * - detailed route
     - +70.1, +13.2
     - +26.3, +10.1

The partition's placement check read 54.3% against the 53.5 to 54.5% band
(release 1.0's layout 54.0%); the chain stage added 380 placed cells. The
top's global route left 1 track over on 1 gcell edge at (592.8, 287.3) um,
east of the register block below the PLL halo (net ``_07741_`` on M4), and
detailed routing ended with 0 violations, so the run went on. Clock at SS:
539.5 ps insertion and 58.5 ps skew. The abstract LEF that the hand-off
writes from this top is e029b7ea78799fb9, release 1.0's.

Sign-off
--------

A first ``make signoff SIGNOFF_FLAGS=--release`` (run release13_signoff_1)
failed the partition's record check, 14 of 17: the new layout moved
``synth_cells`` (18,098 against 17,608), ``wire_length_um`` (214,180
against 208,740) and ``excepted_endpoints`` (7,112 against 7,108) past 2%
of the recorded figures. Every other check passed, and the target stopped
before the top. ``make signoff SIGNOFF_FLAGS=--record`` then wrote the new
figures (runs pair_signoff_9 and top_signoff_7): SIGNOFF PASS at both
levels, partition +87.8 ps setup and +12.9 ps hold, top +44.5 ps and
+6.3 ps, and every project check passing. Its bench still held the runs
before the faults' checks were merged. The clean-clone run make_signoff_7
repeated it under ``--release`` with the final testbench and the same route
DEFs.

Once, a picture target called with ``THREADS=4`` rebuilt every stage of
both levels, since the thread count is part of each stage's command. The
stages built again with ``THREADS=8`` gave the same GDS inputs, and the
README now says to keep ``THREADS`` the same between calls.
