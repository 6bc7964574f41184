Partition sign-off, run 3
=========================

The second run had passed slews only because the last repair on extracted
wires mended them. In the clock tree and global route stages the slew
repair had landed between the release of the delay cells and hold repair,
so it ran before the hold cells it was meant to check and could itself
pick delay cells. It now follows hold repair, with the delay cells barred
again. The partition was rebuilt from placement and signed off whole again
with the same local configuration, in 24 minutes::

  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  FAIL  gatesim      2 of 22 items passed
          fail synth/test=workload,seed=1,period_ns=10: fails from seed1, seed3: BENCH FAIL
          1 errors, after: ERROR at 200.588 ns: an output stream is valid while the core is in reset
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL smb_lane_pair (not signed off): 26 passed; failed: gatesim, record

Gate simulation fails as in the first two runs, on the synthesized netlist
as on the routed one. The new bench run that the bench gained since then
fails the same way, and only the run that starts both resets from a random
state passes. The record check still needs a run with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - setup WNS, slow, function and shift mode
     - +72.6 ps
     - +70.2 ps
   * - hold WNS, fast, slow and typical
     - +13.1, +37.1 and +21.9 ps
     - +13.1, +36.7 and +21.8 ps
   * - hold cells added by the flow
     - 1,824
     - 1,835
   * - mean register clock arrival, slow, typical and fast
     - 181.2, 137.2 and 114.2 ps
     - 181.2, 137.2 and 114.2 ps
   * - clock skew, port skew and clock slew
     - 25.5, 12.9 and 37.9 ps
     - 25.3, 12.8 and 37.9 ps
   * - utilization
     - 53.2%
     - 53.2%
   * - placed cells (no taps or fill)
     - 23,683
     - 23,696
   * - router markers and DRC markers outside the stock classes
     - 0 and 0
     - 0 and 0
   * - IR drop, VDD and VSS (limit 1%)
     - 0.55% and 0.52%
     - 0.55% and 0.52%
   * - power at the workload, memories included
     - 72.7 mW
     - 72.7 mW

The worst setup path is still ``u_stage.g_out_slot[3].entry_q[43]`` to
``chain_out_data[246]``, and the worst hold path the scan link from
``u_stage.u_up_fifo.g_slot[2].slot_q[196]`` to ``slot_q[191]`` at the fast
corner. The DRC deck ran on 42 of 210 windows, and 18,209 markers of the
stock classes were not judged. Figures that touch the memories rest on
their typical view and are estimates.
