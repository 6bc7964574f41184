Spare-cell base of the top, run 1
=================================

``make route-spare THREADS=8`` with the spare switch of the top's own
scripts, on release 1.1's sources synthesized afresh. Each trial rebuilt the
layout from placement (about 3 minutes, 7 with the floorplan). The last
layout, built with the scripts of dea89f3, is the one that run
spare_signoff_1 signs off.

The groups' mix and pitch are derived in the plan (Release 1.2, Spare-cell
base). The trials changed where the groups stand and how their reach is
judged:

.. list-table::
   :header-rows: 1
   :widths: 28 12 15 15 30

   * - Sites
     - Groups
     - Setup, hold (ps)
     - Clock SS ins., skew (ps)
     - Result
   * - Grid points with 8 cells near, 10 um over the register blocks
     - 83
     - not read
     - not read
     - 25 groups on ``axi_clk``: the register block's box was taken for the
       AXI4-Lite domain, though the core registers share it
   * - Grid points, 12 um, domain of the nearest flop
     - 67
     - +29.9, +10.2
     - not read
     - 4,211 top cells over 30 um from a group: grid points inside the
       partitions were dropped, so the channels and the spine's ends had none
   * - Cell nearest each tile's centroid
     - 116
     - +28.6, +10.3
     - 543.5, 65.7
     - 184 routed cells over 30 um from a group, 171 of them repeaters at the
       spine's west end that the tree and repair add after placement
   * - Also a free point in each tile without cells
     - 152
     - -5.6 after four repair rounds, +10.1
     - not read
     - detailed routing took over 10 minutes in the spine, and the insert bus
       lost 34 ps: reverted
   * - Cell nearest each tile's centroid, reach judged on the placed cells
     - 116
     - +28.6, +10.3
     - 543.5, 65.7
     - frozen pins and pin order failed in a first whole sign-off (stopped
       after 25 minutes): the base's ports were placed anew
   * - As above, ports with release 1.0's pin shapes
     - 120
     - +27.1, +10.0
     - 577.3, 90.6
     - SIGNOFF PASS, but flat timing read 607.0 ps of insertion at the slow
       corner with the sign-off's extraction, over the 595 ps limit, and
       95.7 ps of skew. The top's tree was 20 ps slower than release
       1.0's (mean 505.3 against 485.0 ps) and the partitions' pins 15 to
       20 ps later: the 240 spare flops spread over the spine and margins
       stretched the core clock's tree.
   * - As above, no flops in the groups at the coarse pitch
     - 120
     - +41.8, +10.3
     - 538.2, 63.3
     - final, with 128 spare flops

Slack figures are the route stage's own, after repair on extracted wires;
clock figures come from ``make clock-report-spare``.

The final base, from ``make route-spare gds-spare check-spares
check-floorplan-spare clock-report-spare``::

  released pins: 846 ports take the released top's shapes
  spares: 120 groups, 1928 cells, flops on net6852 and axi_clk
  spares: 128 flops clocked by the tree and held
  tree balance: 6 buffers ahead of clkbuf_0_net6852, top mean 498.4 ps, partition mean 473.7 ps
  route: 0 router markers, 0 wiring faults
  [INFO RCX-0911] Round 1 kept: setup slack 41.776, total 0.000, hold slack 10.289, pins at or over limits 0.
  spares: 120 groups (6 axi_clk, 114 core_clk), 1928 cells, 0 used by the ECO
  spares: 29272 placed top cells, the farthest 23.3 um from a group (bound 45 um); of 36388 routed top cells the farthest is 75.7 um from a group
  PASS spares: every planned spare is in place, tied and open, and every placed top cell is near a group
  PASS 3 top scan chains hold all 5291 scan flops, each on its own clock
  corner slow: insertion 538.2 ps (limit 595), skew 63.3 ps (limit 100), between means 12.8 ps, early-derated earliest to latest 120.8 ps
  corner fast: insertion 402.3 ps (limit 595), skew 68.4 ps (limit 100), between means 31.8 ps, early-derated earliest to latest 111.9 ps

Route DEF e9dc2f4694a7feeb, GDS 8be162016ecedd16 (first 16 hex digits of
SHA-256).

With the switch code in the top's scripts, release 1.0's top was laid out
again from its floorplan and gave the same route DEF, 17aa70a05cd1f87e.

The first whole sign-off of the layout with 240 spare flops passed (30
checks), but the flat timing that follows it failed on insertion. Its
figures were recorded and are replaced by those of run spare_signoff_1.
