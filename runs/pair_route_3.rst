Partition on the 54% outline, run 3
===================================

The partition was narrowed from 142 to 135 um (dd966c9), keeping its 140 um
height, so that it places at the specification's 54% utilization. The flow
is otherwise that of run ``pair_route_2``::

  PASS utilization 54.0% within 53.5 to 54.5%
  PASS 12 macros, none turned by 90 degrees
  PASS pin band of 19.2 um below the macros
  PASS 4 scan chains hold all 4038 scan flops

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2, 142 um
     - Run 3, 135 um
   * - Utilization at placement
     - 51.3%
     - 54.0%
   * - Setup WNS, slow corner, routed (layout's extraction)
     - +46.3 ps
     - +58.3 ps
   * - Hold WNS, fast corner, after the tree / routed
     - +1.4 / +13.6 ps
     - -15.3 / +13.3 ps
   * - Hold cells after the tree / routed
     - 536 / 1,725
     - 574 / 1,859
   * - Clock arrival at registers and memories, slow corner, late derate
     - about 120 to 170 ps
     - 130.7 to 175.3 ps
   * - Router markers
     - 0
     - 0

Clock spread
------------

The partition's own tree spans about 45 ps at the slow corner, late derate
on every pin, which is most of the block's skew. We read the routed tree
buffer by buffer: the registers near the clock pin arrive first (130 ps), and
the latest are lane 0's memories and the free list's registers (170 to
175 ps), on branches that the tree builder had balanced to 16.4 ps on
placement estimates (150.8 to 167.2 ps). A tree built with the skew bound at
20 ps in place of 40 (a trial on this outline) came out the same: 165
buffers, the same estimate, 129.8 to 174.3 ps routed, 535 hold cells after
the tree against 534, and the same hold slack at the fast corner. The
spread therefore comes from routing the tree's wires, not from the bound,
and the bound stays at 40 ps. The block's skew, 65.4 ps at the slow corner
on run ``top_route_11``, is within its 100 ps limit.
