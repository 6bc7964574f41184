Partition synthesis, run 1
==========================

The first synthesis of the partition's RTL, against the function-mode
constraints, missed the clock by 200 ps. Every one of the worst paths began
at ``pair_index``, which the lanes compare with each record's row to pick
their own, and ran some 28 gates deep into the output staging::

  Endpoint u_lane1.u_staging.slot_data[3][35]$_DFFE_PP_/D, slack -200.7805
  Startpoint pair_index[1], rising edge of core_clk
    330.0000   330.0000   input delay and latency

The index is tied to a constant at the top, so these paths never switch,
but they had been given the insert bus's 330 ps budget. We gave the index an
input delay of 0 and a bound of one cycle (``set_max_delay`` of 1,176 ps,
no hold check), which sign-off accepts for a port that never switches
(a full false path was refused by the early sign-off, see its run record).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - worst slack by synthesis timing (ideal clock)
     - -200.8 ps
     - -62.3 ps
   * - miss by synthesis's layout estimate
     - 35 ps
     - 14 ps
   * - cells
     - 18,224
     - 18,675

Synthesis's own estimate still misses by 13 to 14 ps, within the 3% by
which it says layouts part from it, and placement met the clock with
80 ps to spare. Synthesis also warns of reads that can pass the end of
their arrays (SV-276) in ``smb_lane_input_buffer.sv`` (line 78) and
``smb_chain_stage.sv`` (lines 210 to 213); simulation gives x there and the
netlist any value.
