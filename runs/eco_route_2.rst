ECO of the released top, run 2
==============================

``make gds-eco check-eco-except THREADS=8`` with the ECO stage of commit
b7b1c76, on the released routed top of run make_signoff_3 (top
``route.def`` 17aa70a05cd1f87e). The stage took 4 minutes, most of it in
reading and writing the database; detailed routing took 6 seconds. This is
the layout that run eco_signoff_1 signed off. The route DEF
(edc3492794e7aac4) and GDS (59e3608cebd739fa) were byte for byte those of
the last trial, whose script differed only by a hook that was not used.

The patch is the patched netlist's cone into the 256 counter flip-flops,
1,189 cells. Its inputs were taken where the old cone took them, and every
start cell was locked and marked do-not-touch for repair.

The stage's own slack lines at b7b1c76 were labelled as extracted, but the
timer kept its placement estimates, since an extraction reaches timing only
through a SPEF or with ``-for_timing`` (setup 143.7 ps and hold -8.2 ps at
the start, 27.3 ps and 6.1 ps after detailed routing). The script now
extracts for timing at both points. Run again in a scratch folder with that
change, it gave the same route DEF, byte for byte, and these lines::

  eco: start 48565 cells and 38817 nets, extracted setup slow 47.6 ps, hold fast 10.1 ps
  eco: 1281 cells in front of the registers at the start
  eco: 1189 cells of the patch
  eco: 1155 cells of the old cone removed, 126 still serve
  [WARNING DPL-9537] On the routed layout 39 cell(s) moved over 12 rows, eco1_24750 by 22.2 um, since no place was free nearer.
  eco: 1488 nets with changed pins
  eco: detailed route left 0 router markers and 0 wiring faults
  eco: routed, extracted setup slow 12.9 ps, hold fast 10.1 ps
  [INFO RSZ-0039] Resized 19 instances.
  [INFO RSZ-0038] Inserted 13 buffers in 13 nets.
  eco: 0 router markers, 0 wiring faults
  eco: 1202 cells added, 1155 removed, 0 resized, 0 moved, 1501 nets with changed pins
  eco: setup slow 47.6 -> 47.6 ps, hold fast 10.1 -> 10.1 ps
  PASS eco except: the committed list is this layout's

The slack figures are the flow's, under its own constraints (the stream
outputs' hold budget tightened by 50 ps), over the whole top; the worst
paths lie outside the change at the start and at the end. After detailed
routing a counter path stood at 12.9 ps, under the flow's 25 ps setup
margin, so repair ran on the extracted wires. It sized 19 of the patch's
cells and added 12 hold buffers and one buffer; no start cell was sized or
moved. The added cells are the 1,189 of the patch and these 13.

Worst counter paths, extracted, before and after:

.. list-table::
   :header-rows: 1

   * - Counter inputs
     - Released top
     - ECO
   * - setup, SS, from ``core_clk`` registers and partition outputs
     - +191.2 ps
     - +63.2 ps
   * - setup, SS, from the AXI4-Lite hold registers (1,176 ps bound)
     - none
     - +268.6 ps
   * - hold, FF
     - +30.1 ps
     - +35.4 ps

The released top had no path from the hold registers to the counters,
since its counters took no write. The clock figures (``make
clock-report-eco``) equal the released top's at both corners: insertion
557.8 ps and skew 61.8 ps at SS, 412.8 ps and 70.7 ps at FF.
