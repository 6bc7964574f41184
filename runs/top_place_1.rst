Top placement, run 1
====================

The first placements of the top went through synthesis, the floorplan, the
scan swap and stitching, and timing-driven placement with setup repair, all at
the slow corner with 5% derates and ideal clocks. The first ones used the budget
abstract of the partition. When the partition flow had placed the partition, we
wrote its LEF and one timing view a corner from it and placed the top on those.

The real views moved the worst paths to the insert bus. One register of each
bus bit feeds eight partitions, and the partition's constraints give the top
330 ps for it. Some bus inputs take 690 ps inside the partition, so their
required time at the pin is 451 ps after the clock::

  Startpoint: u_distributor.ins_data[195]$_DFF_P_
  Endpoint: u_pair3 (rising edge-triggered flip-flop clocked by core_clk)
      2   59.0   57.0  258.8  355.7 v load_slew24314/Y (BUFx6f_ASAP7_75t_SL)
      2   21.1   64.1  348.4  704.0 v rebuffer18171/Y (BUFx6f_ASAP7_75t_SL)
                             752.5   data arrival time
                            -301.7   slack (VIOLATED)

The scan swap had made new flops after the units were put into their regions,
so the distributor's registers had been free to wander to the west edge. With
the swap ahead of the regions, and the distributor held in the middle half of
the spine and the centre channel, its registers sat at one end of that area.
Holding the distributor in the whole length of the spine, along which every
partition has its bus pins, cleared every insert bus path. The worst path is
now the merger's ready, which enables 290 output registers spread over the
270 um of the east region from an input that arrives 590 ps after the clock::

  Startpoint: m_axis_nz_tready (input port clocked by core_clk)
  Endpoint: u_merger.out_main[159]$_DFFE_PP_
      1   55.0   25.3   25.5  825.5 v rebuffer28543/Y (BUFx12f_ASAP7_75t_SL)
      1    1.2   41.0  294.3 1119.9 v rebuffer28689/Y (BUFx3_ASAP7_75t_SL)
                            1320.3   data arrival time
                            -216.2   slack (VIOLATED)

Bunching the output pins in 120 um around the spine made it worse
(-366.2 ps), so the pins stay along the east edge below the PLL.

.. list-table::
   :header-rows: 1

   * - Partition views, distributor
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - budget abstract 130 um, free
     - +19.9
     - 0
     - -6.7
   * - budget abstract 142 um with the partition's budgets, free
     - -126.5
     - -38,196.5
     - -6.7
   * - placed partition, free
     - -195.1
     - -4,993.8
     - -7.0
   * - placed partition, middle half of the spine and centre channel
     - -301.7
     - -24,695.6
     - -6.8
   * - placed partition, whole spine
     - -216.2
     - -41,848.4
     - -6.7

The goal of this stage, -59 ps, is not met. The ready fanout needs a register
stage or a copied enable in the merger, or a budget for ``m_axis_nz_tready``
that leaves more than 551 ps. The flow has no register copying outside the
router's own options, and we did not try them. Hold is judged with ideal clocks
only, and no clock tree, routing or fast corner was run.
