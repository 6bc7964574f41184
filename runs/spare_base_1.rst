Spare-cell base of the top, run 1
=================================

``make route-spare THREADS=8`` with the spare switch of the top's own
scripts, on release 1.1's sources synthesized afresh. Each trial rebuilt the
layout from placement (about 3 minutes, 7 with the floorplan). The last
layout, built with the scripts of 64210a2, is the one that run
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
     - final

Slack figures are the route stage's own, after repair on extracted wires;
clock figures come from ``make clock-report-spare``.

The final base, from ``make route-spare gds-spare check-spares
check-floorplan-spare clock-report-spare``::

  released pins: 846 ports take the released top's shapes
  spares: 120 groups, 2040 cells, flops on net6852 and axi_clk
  route: 0 router markers, 0 wiring faults
  [INFO RCX-0911] Round 1 kept: setup slack 27.131, total 0.000, hold slack 10.021, pins at or over limits 0.
  spares: 120 groups (6 axi_clk, 114 core_clk), 2040 cells, 0 used by the ECO
  spares: 29272 placed top cells, the farthest 23.3 um from a group (bound 45 um); of 37270 routed top cells the farthest is 76.2 um from a group
  PASS spares: every planned spare is in place, tied and open, and every placed top cell is near a group
  PASS 3 top scan chains hold all 5291 scan flops, each on its own clock
  corner slow: insertion 577.3 ps (limit 595), skew 90.6 ps (limit 100), between means 8.4 ps, early-derated earliest to latest 146.2 ps
  corner fast: insertion 428.9 ps (limit 595), skew 92.1 ps (limit 100), between means 32.2 ps, early-derated earliest to latest 130.6 ps

Route DEF 977f1182a3b68a37, GDS fcad9cdda425e66d (first 16 hex digits of
SHA-256).

With the switch code in the top's scripts, release 1.0's top was laid out
again from its floorplan and gave the same route DEF, 17aa70a05cd1f87e.

Against release 1.0's top (557.8 and 61.8 ps at the slow corner), the base's
insertion is 19.5 ps longer and its skew 28.8 ps wider. Both stay inside
their limits (595 and 100 ps), but the skew has 7.9 ps of margin at the fast
corner. Not examined: which sinks set the wider skew, the 240 spare flops or
the partitions' clock pins with the changed placement.
