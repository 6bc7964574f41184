Top placement, run 3
====================

We placed the top again on the RTL after the merger rework of f16f512, with
the flow of run 2. The worst path had moved to the chain input of the merger,
but it showed the same long unbuffered wires as runs 1 and 2::

  Startpoint: u_pair7 (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_merger.in_slot[214]$_DFFE_PP_
     1   39.9  352.2  203.3  203.3 v u_pair7/chain_out_valid (smb_lane_pair)
     3    5.0   37.9  188.2  391.5 v remap20460/Y (AND2x4_ASAP7_75t_SL)
     1    6.2   32.3  188.5  684.6 v rebuffer8547/Y (BUFx6f_ASAP7_75t_SL)
    32   29.0   69.3  260.9  977.5 v load_slew18671/Y (BUFx6f_ASAP7_75t_SL)
     1    1.4  128.5  171.4 1193.3 ^ _38258_/Y (NOR2x2_ASAP7_75t_SL)
                            -206.9   slack (VIOLATED)

The cells of this path were nowhere near the merger. The AND behind the
partition pin stood at (589, 10) in the south margin, one buffer at (472, 146)
in the channel between ``u_pair0`` and ``u_pair1``, the next at (607, 307) in
the north margin, and the NOR at (472, 194) between ``u_pair6`` and
``u_pair7``. The endpoint register was at (618, 190) in the east region.

Cause
-----

Synthesis keeps the unit's name on registers only, and its gates are named
``_NNNNN_``. The name patterns of the unit regions therefore put the
registers into the groups and left every gate out. The placer reserves a
region's rows for the members of its group, so the gates of the merger and
the distributor, and the buffers that repair put on their nets, were pushed
to the nearest free rows outside the region. For the east region these are
the margins and the channels between partitions, 100 to 300 um from the
registers. That is the unbuffered wire of 250 to 290 ps that runs 1 and 2
could not explain. The east group held 2,007 cells, and the logic of its units
is 8,427.

Fix
---

* Each gate now joins the group of the registers that its fanout reaches,
  when they all belong to one group, or the group of its drivers when it only
  drives ports. In this run 16,260 gates joined a group.
* Gates shared between units, such as the reset tree behind ``u_reset_top``,
  still could not enter the east region. With the first fix alone the reset
  to ``m_axis_offset_tvalid`` failed by 180.7 ps, through an OR gate placed
  at (471, 174). The regions are now destroyed after the timing-driven
  placement, so repair and legalization may use every row.
* The merger and the row-offset sum take two output beats in turn. The ready
  inputs only move a read pointer and a fill count, where they enabled about
  290 and 60 registers, and the beats load on the emit, which comes from
  registers. The merger's packing buffer became a ring of two halves, and its
  input slots are written and read by pointers, so its pop enables no wide
  shift. All bench runs pass, with ``compact_rate`` 4.0000 on workload seeds
  1 to 6.
* The make rule of the top expanded its partition-view prerequisite before
  ``BUILD`` was set, so it always named the budget abstract and the views of
  the placed partition were never remade. The last row of the table uses
  views remade from the current placed partition.

A repeater limit of 80 um in the first repair (``repair_design
-max_wire_length``) made it worse, -278.0 ps, and the repair warned that
lengths under 174 um add delay, so it was taken out again.

Results
-------

All figures are at the slow corner with 5% derates, 35 ps of setup
uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Flow and RTL
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - run 2 as recorded
     - -267.2
     - -85,686.1
     - -5.8
   * - flow of run 2, RTL before the output buffer change
     - -206.9
     - -18,658.2
     - -6.2
   * - gates join their unit's group
     - -180.7
     - -7,926.0
     - -6.8
   * - regions destroyed before repair, gates not joined, new merger
     - -7.0
     - -13.0
     - -6.5
   * - both flow fixes, RTL before the output buffer change
     - +94.4
     - 0
     - -6.6
   * - both flow fixes, new merger and row-offset sum
     - +109.0
     - 0
     - -6.4
   * - the same on remade partition views
     - +108.1
     - 0
     - -6.9

Synthesis gives 22,344 cells with 5,315 registers. After placement there are
29,162 standard cells without taps, of which 6,386 are repair buffers, where
run 2 had 38,708 and 13,307. The worst paths now run inside the distributor,
from its credit counts to its slot flags (+108.1 ps), and from the insert bus
registers to ``u_pair4`` (+109.2 ps). The ready inputs keep 326.4 ps
(``m_axis_nz_tready``) and 301.1 ps (``m_axis_offset_tready``), the stream
outputs 317.9 and 245.3 ps, and the chain input of the merger 721.0 ps.

The floorplan check passes on this layout and failed, as it must, on a copy
with ``u_pair5`` moved to leave a 13.988 um channel, and on a copy with a
buffer in the PLL halo and ``m_axis_nz_tvalid`` on the west edge.

The hold figure is from ideal clocks and the input ports' minimum delay of 0
(``s_axis_tdata`` into the input stage). Clock tree, hold repair, routing,
the fast corner and shift-mode timing of the placed top were not run.
