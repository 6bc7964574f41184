ECO of the released top, trial runs
===================================

The first runs of the ECO stage (``flow/eco/eco.tcl``) on the released
routed top of run make_signoff_3, before the script was committed at
b7b1c76, in a scratch folder beside ``build/eco``. The patch was the
patched netlist's cone into the 256 counter flip-flops (1,189 cells, 287
start nets read). They decided how the patch takes its inputs and that repair
must leave every start cell alone.

Synthesis of the patched top kept all 5,349 registers and their names, so
no flip-flop was added or renamed. The synthesized cone grew from 1,148
cells (release 1.0's netlist) to 1,189. In the routed top, 1,281 cells stood
in front of the counters; 1,155 of them drove nothing once the counters took
the new cone and were removed, and 126 still served other logic.

In the first trial each patch input was wired to the start net at its
driver. The sixteen drop inputs from the partitions then hung on the
partition pins, ahead of the repeater chains that the released top had
built to the core registers, and repair strung five BUFx3 a drop across the
die (590 ps). Legalization moved 551 new cells more than 12 rows, since the
new cells' first places lay in a full area::

  [WARNING DPL-9537] On the routed layout 551 cell(s) moved over 12 rows, eco1_28491 by 68.4 um, since no place was free nearer.
  u_regs.address[9] -> u_core_regs.drops[9][12]   -220.1 ps (global route estimate)
  u_pair4/sts_drop[0] -> u_core_regs.drops[8][13]  -134.9 ps (placement estimate)
  eco: routed, extracted setup slow -107.2 ps, hold fast 6.1 ps

Repair on the extracted wires then met the flow's margins (+45.5 ps setup,
+10.1 ps hold) by sizing ten counter flip-flops up and moving four of them,
which the frozen placement forbids.

Fixes, in the committed script:

- Each patch input is taken from the net where the old cone's logic took
  it, the end of the start's repeater chain. The worst counter path at the
  placement estimate went from -107.2 ps to +45.1 ps, and only 39 cells
  moved more than 12 rows (22.2 um at most).
- Every start cell is marked do-not-touch for repair and locked during
  legalization, so that repair sizes and buffers only the patch.

The placer's incremental mode was tried for the new cells' first places.
It gave +48.5 ps against +45.1 ps at a target density of 0.9 and -523.8 ps
at a uniform density, so the plain start from the neighbours' mean was
kept.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells moved over 12 rows
     - Worst counter setup, placement estimate
     - Start cells sized or moved by repair
   * - Inputs at their drivers
     - 551 (68.4 um)
     - -107.2 ps
     - 10 sized, 4 moved
   * - Inputs where the old cone took them
     - 39 (22.2 um)
     - +45.1 ps
     - none
