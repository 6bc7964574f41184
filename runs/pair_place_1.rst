Partition placement, run 1
==========================

The first placement of the partition's RTL used the first-cut outline of
130 x 140 um. Timing was met, but utilization, counted as sign-off counts it
(standard cells, taps and macros over the core), was 56.7% against the 54%
limit::

  [INFO DPL-0006] Core area: 17600.54 um^2
  Design area 9986 um^2 57% utilization.
  worst slack max 69.7

The macros alone take 6,648 um2 and the cells with scan flops 3,338 um2, so
the core had to reach at least 18,500 um2, and more to leave room for the
clock tree and hold buffers. We widened the partition by 12 um to
142 x 140 um, which keeps the height, the macro columns and the pin band,
widens each lane's channel by 6 um, and keeps the die near 2:1 (4 x 12 um
wider).

.. list-table::
   :header-rows: 1

   * - Figure
     - 130 x 140 um
     - 142 x 140 um
   * - core area
     - 17,601 um2
     - 19,251 um2
   * - utilization after placement
     - 56.7%
     - 51.9%
   * - setup WNS, slow corner, ideal clocks
     - +69.7 ps
     - +80.6 ps
   * - global placement overflow
     - 0.098
     - 0.100

The RTL changed a little between the two runs (18,675 cells from synthesis
for the first, 18,437 for the second), so the slack is not a clean
comparison. Clock tree, routing and hold at the fast corner were not run.
