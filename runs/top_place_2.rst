Top placement, run 2
====================

The same flow as run 1 (distributor in the whole spine, placed-partition views)
on the RTL after the merger and chain stage were reworked. Synthesis gave 24,734
cells with 5,304 registers. After placement and setup repair the worst path is
inside the merger, from its fill count to its input slots across the east
region::

  Startpoint: u_merger.pack_fill[0]$_DFF_P_
  Endpoint: u_merger.in_slot[264]$_DFFE_PP_
     252.6 1195.2 rebuffer28594/Y (BUFx3_ASAP7_75t_SL)
                            -267.2   slack (VIOLATED)

As in run 1 the repair leaves one wire of about 250 ps unbuffered inside the
45 um wide east region, where the merger's 290 output and input registers are
spread along the whole height.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - setup WNS, slow corner, ideal clocks (ps)
     - -216.2
     - -267.2
   * - setup TNS (ps)
     - -41,848.4
     - -85,686.1
   * - hold WNS (ps)
     - -6.7
     - -5.8
   * - design area with partitions (um2)
     - 166,057
     - 165,723
   * - standard cells without taps
     -
     - 38,708 (13,307 repair buffers)

The goal of -59 ps is missed. Clock tree, routing and the fast corner were not
run.
