Top on the 54% outline, with the grid that the top's sign-off IR check needs, run 11
=====================================================================================

The partition was narrowed to 135 x 140 um (run ``pair_route_3``), so the
die shrank to 632.664 x 315.63 um. The first route on the new outline, with
the grid of run ``top_route_10``, came out better on every clock figure:
530.1 ps of insertion at the slow corner (535.9 before), skew 53.0 ps and
setup +40.2 ps on the layout's extraction. Its sign-off power and IR checks
could now run, since the locked limits no longer give memory power at the
top, and the IR check failed::

  VDD  Percentage drop  : 2.71 %   (limit 2%)
  VSS  Percentage drop  : 2.73 %

Cause
-----

The command draws each placed partition's power (72.7 mW, from the
partition's own sign-off) from the nodes of the partition's M6 supply
straps at the partition's middle. Its current file shows the path: at
``u_pair7`` 2.2 mA left each middle node along 2.6 um of 0.288 um M6 to the
nearest M7 strap of its net (about 7 mV of the 19 mV), and the rest crossed
M8 sideways to the M9 strap of its net, up to 20 um away. The worst
partitions were those whose middle lay farthest from both.

Trials
------

The trials are rows ``top_grid_1`` to ``top_grid_5`` and ``pair_grid_1`` of the run table.

Each grid was judged first on the floorplan database with the command's own
solver script (the partitions draw nearly all the current, so the figure
came within 0.01% of the routed one), then routed.

.. list-table::
   :header-rows: 1

   * - Grid
     - IR VDD / VSS
     - Clock, slow corner
     - Outcome
   * - M7 every 5.4 um, M8 2 um every 10 um (run 10's)
     - 2.71% / 2.73%
     - 530.1 ps, skew 53.0 ps
     - over the 2% share
   * - M8 every 5 um
     - 1.33% / 1.50% (with M7 every 2.7 um)
     - not routed
     - 125 router markers: 2 um M8 straps need 1 um between them
   * - M8 every 6 um, the widest strap at that spacing
     - 2.22% / 2.18% (routed, sign-off)
     - 562.8 ps, skew 62.8 ps
     - over the share
   * - M7 every 2.7 um over the whole die
     - 1.40% / 1.68%
     - 618.0 ps, skew 129.3 ps
     - the trunk along the spine sat under twice the M7, its pins came
       88 ps later
   * - M7 and VSS strap beside it at each partition's middle
     - 2.30% / 2.46%
     - not routed
     - one strap took all the current
   * - second M7 strap of the other net between the top's, over the
       partitions
     - 1.99% / 2.14%
     - not routed
     - the top's own straps over the partitions lost their M8 vias to the
       partition grids
   * - partition M6 straps 0.544 um wide, in place of 0.288
     - not measured
     - not routed
     - the partition's router stopped on 3 markers on M5 and hold read
       -0.7 ps at global route, so the partition was left as it was
   * - M7 every 2.7 um over the partitions, in a grid for each partition
     - 1.43% / 1.74%
     - 562.6 ps, skew 65.4 ps
     - kept

The kept grid (1c96773) keeps M7 at 5.4 um over the spine, the channels,
the margins and the east region, and gives each partition its own grid with
a strap of either net every 2.7 um on the top's pattern. The insertion grew
from 530.1 to 562.6 ps with the grid's change, through a different
placement and tree; it stays under 595 ps.

Result
------

Routed with no router marker or wiring fault::

  setup WNS slow: 32.2    hold WNS slow: 31.4
  setup WNS fast: 282.2   hold WNS fast: 10.3
  corner slow: insertion 562.6 ps (limit 595), skew 65.4 ps (limit 100)
  corner fast: insertion 417.1 ps (limit 595), skew 73.7 ps (limit 100)
  PASS channels, spine and margins at most 11.928 um

The command's checks on this layout (run ``top_preview``: placement, grid,
power, macros, electrical, slack, clocks, ir and routing alone) passed,
with IR 1.43% (VDD) and 1.74% (VSS), and ``make pll-ir`` read 0.163% and
0.366% at the PLL's supply pins.

Cells by kind (``make cell-kinds``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Logic
     - Port buffers
     - Repeaters
     - Clock buffers
     - Hold cells
     - Placed
   * - place
     - 22,788
     - 454
     - 5,518
     - 0
     - 5
     - 28,765
   * - cts
     - 22,788
     - 454
     - 5,262
     - 283
     - 858
     - 29,645
   * - grt
     - 22,809
     - 449
     - 10,521
     - 283
     - 5,175
     - 39,237
   * - route
     - 22,809
     - 449
     - 10,525
     - 283
     - 5,183
     - 39,249

Most of what the top adds comes at global route, where repair on the
routed estimates adds about 5,300 slew and length repeaters and 4,300
hold cells. Run ``top_route_10`` had
41,249 cells routed with 5,606 hold cells. The partition (run
``pair_route_3``) adds 177 clock buffers, 574 hold cells at the tree and
1,859 in all by routing.
