Partition placement, run 3
==========================

This run placed a later state of the lane and chain stage RTL (19,229
cells from synthesis, against 18,437) in the 142 x 140 um outline. Timing
and utilization held, but the floorplan check reported a broken scan
chain::

  FAIL chain 2 breaks after 922 flops
  FAIL 3 whole scan chains, expected 4

The chain was whole. Repair had put a ``CKINVDCx16`` into the link from
``u_stage.u_up_fifo.count[1]`` to ``u_stage.g_out_slot[1].entry_q[7]``, and
the check followed only cells named as buffers or inverters. It now follows
any cell with one input, and passes with chains of 1,065, 1,065, 1,065 and
1,066 flops. It still fails on the placed DEF with a row table turned to
R90.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 (142 um)
     - Run 3
   * - setup WNS, slow corner, ideal clocks
     - +80.6 ps
     - +84.1 ps
   * - hold WNS, ideal clocks
     - +0.8 ps
     - +2.1 ps
   * - utilization
     - 51.9%
     - 52.3%
   * - placed cells, without taps
     - 20,736
     - 21,394
   * - SLVT share
     - 6.8%
     - 4.4%
   * - shift mode, worst setup slack
     - 
     - +84.1 ps

The worst paths are now output registers of the chain stage to their ports
(``cnt_out_data[3]`` +84.1 ps, ``cnt_out_valid`` +88.5 ps,
``chain_out_data[142]`` +91.8 ps), then ``u_stage.up_skipped[0]`` to an
output slot (+97.2 ps) and the walker's row to the staging's room count
(+97.4 ps). The equivalence check of the placed netlist passed. Clock tree,
routing and hold at the fast corner were not run.
