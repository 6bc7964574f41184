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
