Top global route, run 1
=======================

The first global route of the top, on the clock tree of ``top_cts_1``, ended
with overflow on the horizontal layers of the spine::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2             2361066        243993           10.33%             1 /  0 / 100
  M4             2894039        297608           10.28%             3 /  0 / 117
  M6             2758850        239051            8.66%             1 /  0 / 50
  Total         21556792       1409998            6.54%             5 /  1 / 276
  [ERROR GRT-0116] Global routing finished with congestion.

That first run went 50 rounds. With no non-default rule on the clock nets,
later runs ended after 14 to 16 rounds with 1,735 to 1,905 gcell edges over,
also with 150 rounds allowed, and the router's own forecast said the die was
unlikely to close. The last runs kept timing too: with congestion allowed the
detours took setup to -610.5 ps at global route.

Cause
-----

The overflow sat in the spine, at 60 to 120 um, 200 to 240 um and 340 to
380 um from the west edge, which are the insert bus pins of the partitions in
the first three columns. Of the nets in the overflowing gcells, 776 drove
partition pins through repeaters, nearly all of them ``ins_data``. The spine is
12 um tall, with 333 M2, 250 M4 and 187 M6 tracks. It held the distributor's
whole window and selects (about 12,200 cells, 45% of the spine's rows), and
the 261 wires of the insert bus ran along it to all eight partitions. The
partition's 256 ``ins_data`` pins lie within 34 um of its south edge
(74.26 to 108.14 um), so under R180 a south partition's pins come 40 to 74 um
west of its north neighbour's, and each bit needs a horizontal run between
the two as well.

Two tries
---------

.. list-table::
   :header-rows: 1

   * - Change, on a scratch copy
     - Overflowing gcell edges
     - Setup WNS at global route (ps)
   * - none
     - 1,735
     - not repaired
   * - partition bus pins moved 20.1 um west in a copy of the LEF, so that both rows' pins share a span
     - 1,465
     - not repaired
   * - distributor in the east region, the spine left to the bus
     - 0
     - -105.3
   * - as above, bus registers in a region at the spine's centre
     - 1,158
     - not repaired

Moving the distributor into the east region removes the overflow, and the
flow now does so (``top_grt_2``). The bus pin move is a change of the
partition and was only tried on a copy of its LEF.
