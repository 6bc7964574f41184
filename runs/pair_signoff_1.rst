Partition sign-off, run 1
=========================

The first whole sign-off of the routed partition ran on the layout of the
first routing record, with a local copy of the configuration that reads
the routed DEF and the GDS. It first stopped every layout and timing check
at once, because the PLL, which the partition's bench builds around it,
had a model and no views::

  ERROR placement    0 of 1 items passed, 0 s
          error run: macro smb_pll: there is no file (no lef given)

With the PLL's LEF and Liberty views named as in the top's configuration,
the run took 19 minutes and ended in SIGNOFF FAIL, with timing, routing,
DRC, LVS, the grid and IR drop passing::

  FAIL  structure    4 of 6 items passed
          fail constant_output: 51 constant outputs not listed under [[allow]] ...
          fail unread_input: 44 unread inputs not listed under [[allow]] ...
  FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 5987 crossings with no [[crossing]] entry: pair_index[2]
          (asynchronous) to u_stage.up_left[7] (core_clk), rst_n (asynchronous) to
          u_reset_sync.stages[1] (core_clk).
  FAIL  electrical   10 of 13 items passed
          fail slew/func/SS: 6 pins over; worst hold4183/Y 0.3309 ns (at most 0.32)
          fail port_buffers: 423 ports meet logic with no buffer or pad between
  FAIL  gatesim
          fail synth/test=workload,seed=1,period_ns=10: fails from seed1, seed3:
          ERROR at 200.588 ns: an output stream is valid while the core is in reset
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for smb_lane_pair

Causes and what followed:

- Structure and crossings need entries in the partition's configuration.
  The 44 unread inputs and 44 of the constant outputs are the 11 zero bits
  between column and value in each pair of the chain data, and
  ``chain_out_empty[7:1]`` is tied to 0, since a stage sends at most one
  empty group a beat. ``rst_n`` enters only the reset synchronizer, and
  ``pair_index`` is tied at the top. The second run used proposed entries
  for both in its local configuration.
- The slew faults were weak hold cells. The flow now repairs slews with a
  10% margin after each hold repair, and repairs once more on extracted
  wires after detailed routing.
- The flow had put no buffer on the ports. Every switching port now gets
  one after the first placement.
- Gate simulation failed at the same time from the same two random start
  states on the synthesized netlist as on the routed one, 200 ns into the
  run, while ``sys_rst_n`` is low. The layout does not cause it. It lies in
  the reset path of the top's output streams or in the bench, and is
  reported to their owners.
- The record check needs a run with ``--record`` and a committed
  ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
   * - setup WNS, slow, function mode
     - +62.6 ps
   * - hold WNS, fast
     - +3.8 ps
   * - mean register clock arrival, slow and fast
     - 159.1 ps and 97.8 ps
   * - clock skew and port skew
     - 25.2 ps and 12.6 ps
   * - utilization
     - 53.4%
   * - DRC markers outside the stock classes
     - 0 (17,365 of stock classes)
   * - IR drop
     - 0.55% (limit 1%)
   * - power at the workload, memories included
     - 72.8 mW

The DRC deck ran on 42 of the die's 210 windows, as sign-off does for a die
of this size. Every figure that touches the memories rests on their typical
view and is an estimate.
