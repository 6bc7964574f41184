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

The figures below come from the routed top of run top_route_10 (commit
``064664f``).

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
     - 507.4
     - 471.7
     - 543.1
     -
   * - SS
     - ``s_axis`` input registers
     - 527
     - 469.0
     - 433.6
     - 504.1
     - -38.4
   * - SS
     - ``m_axis_nz`` output registers
     - 438
     - 474.4
     - 431.8
     - 528.1
     - -32.9
   * - SS
     - ``m_axis_offset`` output registers
     - 66
     - 476.4
     - 440.3
     - 528.1
     - -31.0
   * - SS
     - ``s_axis_tready`` register
     - 2
     - 484.3
     - 442.7
     - 528.1
     - -23.1
   * - SS
     - ``m_axis_nz_tready`` registers
     - 3
     - 474.4
     - 439.5
     - 509.8
     - -33.0
   * - SS
     - ``m_axis_offset_tready`` registers
     - 3
     - 477.8
     - 443.9
     - 511.9
     - -29.6
   * - FF
     - ``core_clk_out`` port
     -
     - 361.3
     - 336.4
     - 386.2
     -
   * - FF
     - ``s_axis`` input registers
     - 527
     - 329.0
     - 303.5
     - 365.5
     - -32.3
   * - FF
     - ``m_axis_nz`` output registers
     - 438
     - 344.5
     - 315.5
     - 388.5
     - -16.8
   * - FF
     - ``m_axis_offset`` output registers
     - 66
     - 344.3
     - 317.9
     - 388.5
     - -17.0
   * - FF
     - ``s_axis_tready`` register
     - 2
     - 354.0
     - 321.5
     - 388.5
     - -7.3
   * - FF
     - ``m_axis_nz_tready`` registers
     - 3
     - 341.8
     - 316.4
     - 367.1
     - -19.5
   * - FF
     - ``m_axis_offset_tready`` registers
     - 3
     - 345.2
     - 321.1
     - 369.3
     - -16.1

A partner times each stream against ``core_clk_out`` shifted by the last
column at its corner. In its constraints this can be a clock generated from
``core_clk_out`` with the difference as its source latency, against which the
block's budgets apply. Equally, the difference can be taken into the
partner's own budget. At this commit the block's port registers clock before
``core_clk_out``, by up to 38 ps at SS and 32 ps at FF, so:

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
sinks, so the port follows the top's registers.
