Top detailed route, run 1
=========================

None of the global routes of ``top_grt_2`` met the flow's condition for
detailed routing, so ``make route-top`` stops there. To see what detailed
routing and sign-off would find, we routed copies of the global-routed
database outside the flow (``route.tcl`` without its final stop on router
markers). These are the layouts that the first sign-off run read.

Pin access
----------

The first try stopped before routing::

  [ERROR DRT-0073] No access point for u_pair1/chain_in_data[4] (smb_lane_pair).
  1380 pins have none

Every one of the 1,380 was an M4 pin on a partition's west or east edge. The
partition's abstract grows its shapes until they merge (``write_abstract_lef``
with its default bloat), and on M4 that covered the side pins. For example
``chain_in_data[100]`` at y 17.520 to 17.544 um lies inside the obstruction
from (0, 9.360) to (0.037, 17.976). Two further causes came out on the way:

* The flow moved each partition to put its M5 and M6 pins on the top's tracks,
  and left the M4 side pins 16 nm (north row) and 8 nm (south row) off the M4
  tracks. Under R0 both layers land on track with the north row 128 nm higher.
  Under R180 they cannot both land, whatever the shift or the track offsets,
  because the partition's M4 and M6 pins stand on its own tracks (offsets 12
  and 16 nm, pitches 48 and 64 nm) and the mirror turns that into an 8 nm
  misfit between the two layers. The south row keeps M6 on track, and its
  M4 offset gets a second pattern of M4 tracks.
* The top's copy of the partition LEF is now written from the routed partition
  with ``-bloat_factor 0 -edge_detail 2.0``, which keeps the real shapes within
  2 um of the boundary and closes each busy layer further in. Clipping the
  merged obstructions instead (tried on M4, then on M3 to M5) left 700 pins
  without access, then routed top wires into the partition's own M5 wires.

Results
-------

.. list-table::
   :header-rows: 1

   * - Partition LEF in the top
     - Pins without access
     - Router markers
     - Wiring faults
   * - the partition's abstract
     - 1,380
     - not routed
     -
   * - M4 obstructions clipped 0.2 um from the side edges
     - 700
     - not routed
     -
   * - M3 to M5 obstructions clipped
     - 0
     - 137,808
     - not counted
   * - top's own abstract, side pins on track (6cf6bc3)
     - 0
     - 48,369
     - 37

In the last layout the router's own count fell from 91,534 to 19,128 in three
rounds and rose again, and it gave up after four::

  Violations left: 10326 Lef58EolKeepOut on M5, 10132 Short on M5, 5434 Lef58EolKeepOut on M4,
    5140 Lef58EolKeepOut on M6, 2389 Short on M6, 2280 Cut Spacing on V4, 2057 Cut Short on V5
    2135 at ( 461.45 138.04 ) - ( 461.99 139.61 ): more nets than tracks
    2128 at ( 153.67 133.61 ) - ( 154.21 134.06 ): more nets than tracks
    1972 at ( 307.55 133.49 ) - ( 308.00 134.01 ): more nets than tracks

The worst places are the chain inputs of the south row, on the east edge of
each R180 partition, where the M4 pins use the second track pattern, 8 nm
from the first. The north row's side pins, on track in both layers, are not
among them. Extraction refused the layout (``RCX-0577``, 2,438 faults), so
the layout has no SPEF and no timing after routing. Antenna repair, fill
checks and the clock report on the routed database were not run.

The partition must put its side pins where both orientations meet the top's
tracks, for example all of them on one layer, or on pin shapes that span two
tracks. That is a change of the partition flow.
