Top detailed route, run 2
=========================

Run ``top_route_1`` ended with 48,369 router markers, most of them at the
chain pins of the south row. The partition's side pins are on M4 and M6,
and under R180 the two layers could not both land on the top's tracks,
because the platform's M4 and M6 tracks differ in phase by 4 nm of their
common 16 nm step and the mirror turns that into an 8 nm misfit.

Tracks
------

Both levels now move the M6 tracks up by 4 nm, to an offset of 20 nm, so
that M4 and M6 differ by half the common step. A mirror then keeps both
layers on track, and the top finds one shift of each row that puts every
side pin on its track; the floorplan stops if it finds none. The top's
second pattern of M4 tracks is gone. The partition was routed again and
signed off again (run ``pair_signoff_5``).

With that and the floorplan of run ``top_grt_3`` the first detailed route
had no marker. The reroute after the repair on extracted wires then left
two end-of-line faults::

  violation type: Lef58EolKeepOut
    srcs: net:_07109_ inst:u_pair6
    bbox = (319.6690, 179.4600) - (319.6800, 179.4600) on Layer M6

The wire had come down on M7 at x 319.696 um, inside the partition's edge,
and dropped a via onto the pin's outer end, whose M6 enclosure stood 11 nm
past the edge. The same happened from M5 onto an M4 pin in a later run.
M3, M5 and M7 are now kept out of a 0.2 um band inside each partition's
side edges, so the side pins are reached along their own layer from the
channels. The route stage also ends with the router's own mending and, if
markers remain, up to three rounds in which the marked nets and the nets on
partition pins near a marker are routed again with another seed.

Clock tree
----------

The tree builder's own tree put the partitions' latest registers 40 to 60
ps over the 595 ps insertion limit. Its trunk ran from the PLL corner
through the north margin and down the channels, with repeaters a few um
apart in places.

* Wider wires on the upper half of the tree (the builder's non-default
  rule) took the routed insertion from 654.5 to 634.4 ps.
* The partition clock pins now hang on a trunk of our own: BUFx24
  repeaters at most 200 um apart, down the east region, west along the
  spine to the centre of the pins and an H to the four columns, on M6 and
  M7 with double width and spacing. The builder makes the tree of the
  top's own registers alone.
* The top's own tree then came out 404 to 504 ps at its mean register
  from one placement to the next, against about 550 ps for the partitions'
  mean register. BUFx12 buffers ahead of its root bring it onto an aim
  against the partitions' mean.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion, slow (ps)
     - Skew between means, slow (ps)
   * - builder's tree, no non-default rule
     - 654.5
     - 51.6
   * - builder's tree, wide upper half
     - 634.4
     - 47.5
   * - own partition trunk, top's tree not balanced
     - 623.0 to 627.9
     - 59.1 to 154.3
   * - own partition trunk, top's tree balanced (b4fd946)
     - 611.3
     - 34.5
   * - the same, aim 30 ps, south row moved down (2d76abd)
     - 611.1
     - 27.9

The insertion limit is still missed by 16 ps. The partitions' latest
register is the pin's arrival (415.7 ps) plus the partition's own latest
register (about 196 ps with derate), and the pin is about 660 um of wire
from the PLL in the northeast corner. A partition tree with a tighter skew
bound (15 ps instead of 40) made its latest register no earlier (194.9 ps),
so it was not kept.

Two more changes came with the last run. The new M6 tracks had moved the
south row up by 160 nm, which made the south margin 12.040 um, over the
limit, so that row now moves down where that is shorter (11.936 um at most).
The aim of the balance was 60 ps at first; on the next placement the later
top registers made the insert bus miss by 53 ps at global route, so the aim
is 30 ps.

Result
------

Run at 2d76abd, 8 threads::

  place:  wns max -52.9
  route:  0 router markers, 0 wiring faults
          setup WNS slow: 21.4
          hold WNS fast: 11.1
  corner slow: insertion 611.1 ps (limit 595), skew between means 27.9 ps (limit 100)
  corner fast: insertion 433.1 ps (limit 595), skew between means 36.5 ps (limit 100)
  floorplan check: build/top/place.def passes

The routed top went to its whole sign-off as run ``top_signoff_2``.
