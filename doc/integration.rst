Integration notes
=================

Fathom-SMB is delivered as one hard block (``fathom_smb``) with eight placed
copies of the partition ``smb_lane_pair`` and the subsystem PLL inside. The
accelerator carries four such blocks, one a memory stack. These notes give
what chip integration needs beyond the ports and registers of the interface
note (Fathom-SMB interface).

PLL
---

The PLL (``smb_pll``, instance ``u_pll``) is delivered as a black box. We
wrote its views from the figures of the requirements:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Size
     - 28 x 28 um, placed in the northeast corner of the block
   * - Halo
     - 6 um on every side: no cells and no M1 to M7 routing of other nets
   * - Body
     - blocked on M1 to M7 by its LEF; M8 and M9 power may cross it
   * - Signal pins
     - west edge: ``ref_clk``, ``reset``, ``mult[7:0]``, ``ref_div[3:0]``,
       ``clk_out``, ``lock``
   * - Supply pins
     - ``VDD`` and ``VSS`` on M7
   * - Supply current
     - 3 mA (2.1 mW at 0.7 V)
   * - Reference
     - 100 MHz on ``ref_clk``
   * - Output
     - 100 MHz x ``mult`` / ``ref_div``; 850 MHz at the reset values 17 and 2
   * - Lock
     - ``lock`` rises 128 reference cycles after ``reset`` falls (model
       figure) and falls at once when ``reset`` rises

The settings pins are driven from ``PLL_CFG`` and are still while the PLL
runs. They can change only while the PLL is held in reset, by ``sys_rst_n``
or by ``PLL_CTRL.hold``. The static drop at the PLL supply pins is held to 2%
of the supply, and the block's grid is designed so that the PLL's 3 mA comes
from the M8 and M9 straps that cross it.

To use the PLL of another vendor, the integrator replaces the views named in
the sign-off configuration and the behavioural model, keeping the pin names.

Forwarded clock
---------------

The block forwards its core clock on ``core_clk_out``, which the constraints
define as a clock generated from the PLL output (``u_pll.u_pll/clk_out``).
The budgets of the stream ports (470 ps input delay on ``s_axis``, 590 ps
output delay on ``m_axis_nz`` and ``m_axis_offset``) count from the mean clock
arrival at the block's registers, not from the edge at ``core_clk_out``. A
partner that clocks its stream registers from ``core_clk_out`` must therefore
allow for the difference between the two arrivals.

We measure both on the routed top with extracted wires, one corner a session,
with ``make forwarded-clock-top``. The port registers are found by tracing
each stream port through buffers and logic to the first ``core_clk``
registers, forward from the inputs and back from the outputs. Outputs tied to
a constant (44 bits of ``m_axis_nz_tdata`` and 34 of ``m_axis_offset_tdata``)
have no register, and the two clock gates that take ``s_axis_tvalid`` are not
counted. All times are in ps from the PLL output with the 5% derates of the
constraints. A register's arrival is taken midway between its early and late
arrival, as in the port budgets, and the mean is over the registers of the
group. The last column is that mean minus the mean arrival at
``core_clk_out``.

The figures below come from the routed top of run top_route_3 (commit
``865a7f1``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Arrival at
     - Registers
     - Mean
     - Earliest
     - Latest
     - Minus ``core_clk_out``
   * - SS
     - ``core_clk_out`` port
     -
     - 567.1
     - 526.8
     - 607.4
     -
   * - SS
     - ``s_axis`` input registers
     - 527
     - 532.6
     - 483.9
     - 581.3
     - -34.5
   * - SS
     - ``m_axis_nz`` output registers
     - 438
     - 534.2
     - 487.6
     - 599.7
     - -32.9
   * - SS
     - ``m_axis_offset`` output registers
     - 66
     - 535.2
     - 495.1
     - 599.7
     - -31.8
   * - SS
     - ``s_axis_tready`` register
     - 2
     - 552.8
     - 507.8
     - 599.7
     - -14.3
   * - SS
     - ``m_axis_nz_tready`` registers
     - 3
     - 540.7
     - 496.4
     - 581.6
     - -26.4
   * - SS
     - ``m_axis_offset_tready`` registers
     - 3
     - 535.2
     - 496.3
     - 574.7
     - -31.9
   * - FF
     - ``core_clk_out`` port
     -
     - 374.9
     - 348.5
     - 401.3
     -
   * - FF
     - ``s_axis`` input registers
     - 527
     - 351.0
     - 315.1
     - 386.9
     - -23.9
   * - FF
     - ``m_axis_nz`` output registers
     - 438
     - 357.3
     - 329.2
     - 393.8
     - -17.6
   * - FF
     - ``m_axis_offset`` output registers
     - 66
     - 357.3
     - 330.1
     - 393.8
     - -17.6
   * - FF
     - ``s_axis_tready`` register
     - 2
     - 365.8
     - 338.5
     - 393.8
     - -9.0
   * - FF
     - ``m_axis_nz_tready`` registers
     - 3
     - 356.0
     - 330.9
     - 382.3
     - -18.9
   * - FF
     - ``m_axis_offset_tready`` registers
     - 3
     - 357.4
     - 331.5
     - 383.7
     - -17.5

A partner times each stream against ``core_clk_out`` shifted by the last
column at its corner. In its constraints this can be a clock generated from
``core_clk_out`` with the difference as its source latency, against which the
block's budgets apply. Equally, the difference can be taken into the
partner's own budget. At this commit the block's port registers clock before
``core_clk_out``, by up to 35 ps at SS and 24 ps at FF, so:

- on ``m_axis_nz`` and ``m_axis_offset`` the data changes that much earlier
  at the partner's capture registers, and its hold margin shrinks by the
  same amount
- on ``s_axis`` the block captures that much earlier, and the partner's
  setup margin shrinks by the same amount

The spread from the earliest to the latest register is covered by the
block's own timing, which checks each port path with its register's own
arrival against a budget counted from the mean. The partner needs only the
difference.

Note that these figures rest on the routed top at the commit above and change
with each layout, so ``make forwarded-clock-top`` is run again after every
route of the top and the table updated. ``core_clk_out`` is driven by the
port buffer that placement inserts, which the clock tree takes as one of its
sinks, so the port follows the top's registers. The same layout misses the
insertion limit (626.8 ps at SS), so the block is not yet signed off.
