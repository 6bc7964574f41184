Top clock tree, run 1
=====================

This is the first clock tree of the top, built on the routed partition's views
(STAGE_DEPTH 7) with the unit regions of the top flow note, the distributor in
the spine. The tree builder reads each partition's clock tree path from its
view (134 to 187 ps at the slow corner) and balances the partitions' registers
against the top's registers, so no partition pin needs a tree of its own. The
partitions' means came within 25 ps of the top's mean at once.

The insertion did not. With ``BUFx4`` to ``BUFx16f`` in the tree, the latest
register was clocked 680.0 ps after the PLL output at the slow corner, against
the limit of 595 ps. Nearly 170 ps of that went before the tree's first level::

  ^ u_pll.u_pll/clk_out (smb_pll)                        0.0
  ^ clkbuf_0__07740_/Y (BUFx24_ASAP7_75t_L)    22.1     22.1
  ^ u_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)  71.3     93.4   slew 173.4
  ^ clkbuf_0_core_clk_out/Y (BUFx8_ASAP7_75t_L) 78.0   171.3

Cause and fix
-------------

* The forwarded clock port ``core_clk_out`` hung on the mux output, with its
  wire to the east edge and the port load. The mux, an ``AO22x2``, then drove
  30 fF at a 173 ps slew, and the root buffer behind it was slow too. The port
  now has a ``BUFx4`` of its own beside it, and the mux drives the root buffer
  alone (27 ps for the mux instead of 71).
* Small buffers made the tree deeper across the 660 um die. The tree now uses
  ``BUFx12``, ``BUFx16f`` and ``BUFx24`` only.
* Cloning the clock gates made the tree later (620 ps), and so did a
  sink cluster diameter of 100 um (592 ps at the tree builder's own count,
  against 571 ps without it). Neither was kept.

.. list-table::
   :header-rows: 1

   * - Slow corner, placement estimates
     - First tree
     - Port buffer
     - Port buffer, large buffers only
   * - insertion, latest register (ps)
     - 680.0
     - 609.5
     - 592.1
   * - skew between the nine mean arrivals (ps)
     - 25.0
     - 34.8
     - 32.4
   * - earliest to latest register (ps)
     - 137.0
     - 134.5
     - 132.1
   * - setup WNS after repair (ps)
     - +4.8
     - -18.4
     - +70.3
   * - hold WNS at the fast corner (ps)
     - +10.0
     - +10.0
     - +10.0
   * - hold buffers
     - 2,689
     - 2,756
     - 2,509

At the fast corner the last tree has 401.5 ps of insertion and 22.3 ps of skew
between the means. The insertion and skew are those of
``scripts/clock_report.tcl``, which adds each partition's own register arrivals
from its views' clock report (mean 159.4, earliest 127.4 and latest 196.7 ps at
the slow corner) to the arrival at its clock pin. The skew is the spread of the
mean register arrivals of the eight partitions and the top. The script failed,
as it must, on the first tree (680.0 ps over 595). Most hold buffers are on
scan chain hops between flops on different leaves.

The figures rest on placement estimates. This tree never reached routing,
because the spine overflowed at global route (``top_grt_1``).
