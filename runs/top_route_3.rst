Top detailed route, run 3
=========================

The routed top of run ``top_route_2`` (2d76abd) failed sign-off on routing
(3,596 end-of-line faults at partition pins) and drc (43,228 V6 spacing
faults), and the top's power and IR checks did not run. This run rebuilt
the top from its floorplan with four changes, at 865a7f1, ``THREADS=8``.

Partition pins in the top's abstract
------------------------------------

The abstract that the top reads for ``smb_lane_pair`` listed, as an
obstruction, the partition's own wire piece that overlaps each pin and ends
a few nm past it. Sign-off's routing check took that piece for a foreign
shape at the pin's line end::

  violation type: Lef58EolKeepOut
    srcs: net:_06430_ inst:u_pair3
    bbox = (11.9960, 134.7360) - (12.0110, 134.7360) on Layer M4

  OBS M4 11912 134736 12011 134760          (top coordinates, nm)
  PIN chain_out_data[197] M4 11912 134736 11996 134760

Metal that overlaps a pin on its layer belongs to the pin's net, so
``flow/top/pin_shapes.py`` moves each such piece into the pin's port when it
touches no other obstruction (638 pieces into 638 pins). The same check, run
with the old and the new abstract on the routed layout of run 2 in three
windows (west, south and east partition edges), found 40, 124 and 66 faults
with the old one and none with the new. The router, which ended with no
marker either way, reads the same abstract.

Grid
----

* The M2-to-M7 via stacks under each M7 strap had V6 cuts 34 nm apart; the
  connection now has a cut pitch of 80 nm (the deck wants 45 nm of space
  between 32 nm cuts).
* The top's own IR check (run ``top_ir_1``) put the drop at 2.65% (VDD) and
  2.85% (VSS) on the layout of run 2, against the top's 2% share, worst at
  the spine's east end. Grid variants were solved on that layout, the
  signal wiring left as it was:

  .. list-table::
     :header-rows: 1

     * - Grid
       - VDD
       - VSS
     * - run 2 (M7 every 10.8 um, M8 1.6 um every 20 um, M9 1.6 um)
       - 18.5 mV
       - 20.0 mV
     * - M9 3.2 um wide
       - 16.6 mV
       - 18.6 mV
     * - M8 every 10 um
       - 14.8 mV
       - 15.4 mV
     * - M8 2 um every 10 um, M9 3.2 um
       - 12.8 mV
       - 12.8 mV
     * - M7 every 5.4 um
       - 9.4 mV
       - 13.8 mV
     * - M7 every 5.4 um, M8 2 um every 10 um, M9 3.2 um
       - 5.5 mV
       - 8.7 mV

  The last went in. M8 and M9 carry no signals, and signals used 1.5% of
  M7 at global route.
* With M7 straps every 5.4 um, one stood at the east end of the 4 um strip
  of rows between the last partition column and the PLL's west halo. Its
  via stack put an M4 pad beside the corridors of the PLL's pins, and the
  route stopped with 7 end-of-line markers between VSS and two PLL input
  nets at x = 620.56 um. Rows in that strip now end at the partition
  (106 rows), so the strip holds no cells, rails or stacks.

Clock trunk
-----------

On the new grid the partition clock pins came 443 ps after the PLL output
(413 ps in run 2), with 18% more extracted resistance on the same length of
trunk wire. Two changes to the trunk's wire rule were tried:

* four times the width (run ``top_trunk_wide_1``): the extracted resistance did not fall (2,990 against
  2,967 ohm on one 150 um stage), the capacitance rose by half, and the pins
  came at 508 ps. The layout flow's extraction takes resistance from a
  wire's length and layer alone.
* single width, triple spacing: pins at 431 ps. This went in.

A repeater every 100 um in place of 200 um was tried as well (run
``top_trunk_step_1``): the placement
estimate put the partitions' mean register at 632 ps, the balance then
delayed the top's tree by seven buffers, and global route stopped at -41.1
ps setup. It was taken back.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 (2d76abd)
     - Run 3 (865a7f1)
   * - placement WNS (ideal clocks)
     - -52.9 ps
     - -31.9 ps
   * - global route setup / hold
     - +9.3 ps / -
     - +23.6 ps / +10.0 ps
   * - global route overflow
     - 0
     - 1 gcell edge (the PLL output net beside the PLL)
   * - router markers
     - 0
     - 0
   * - setup SS / hold FF, extracted
     - +21.4 ps / +11.1 ps
     - +68.2 ps / +10.4 ps
   * - insertion SS / FF
     - 611.1 ps / 433.1 ps
     - 626.8 ps / 448.7 ps
   * - skew between the means SS / FF
     - 27.9 ps / 36.5 ps
     - 26.2 ps / 36.1 ps
   * - top IR drop VDD / VSS (make top-ir)
     - 2.65% / 2.85%
     - 0.82% / 1.30%
   * - PLL supply pins VDD / VSS (make pll-ir)
     - not measured
     - 0.19% / 0.56%
   * - SLVT share of the top's cells
     - -
     - 25.72% (9,747 of 37,900)

The insertion stays open, 31.8 ps over its limit.
