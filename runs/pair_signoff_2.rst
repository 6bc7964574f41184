Partition sign-off, run 2
=========================

The second whole sign-off ran on the routed partition with port buffers,
chains stitched by clock branch, slew repair after hold repair and a last
repair on extracted wires. The local copy of the configuration read the
routed DEF and the GDS, named the PLL's views, and held proposed
``[[allow]]`` and ``[[crossing]]`` entries for the partition's tied data
bits, its reset and ``pair_index``. It took 22 minutes at ``-j 4`` and
ended in SIGNOFF FAIL, with 26 checks passing::

  PASS  structure    7 of 7 items passed
  PASS  crossings    4 of 4 items passed
          note: listed with a reason, and not verified: static/pair_index
  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       10 of 10 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
          note: 18249 markers lie in 12 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed
  FAIL  gatesim      2 of 20 items passed
          fail synth/test=workload,seed=1,period_ns=10: fails from seed1, seed3: BENCH FAIL
          1 errors, after: ERROR at 200.588 ns: an output stream is valid while the core is in reset
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for smb_lane_pair: run once with --record, and commit it
  SIGNOFF FAIL smb_lane_pair (not signed off): 26 passed; failed: gatesim, record

The port buffers and the slew repair cleared the two electrical faults of
the first run, and the configuration entries cleared structure and
crossings. Gate simulation fails exactly as in the first run, on the
synthesized netlist as on the routed one, in every bench run but the one
that starts both resets from a random state on purpose. That run says the
core's reset synchronizers see no edge of ``sys_rst_n`` when it is low from
the start, and judges the stream outputs only after two core clock edges.
The other runs judge them from 200 ns on. The merger drives
``m_axis_nz_tvalid`` as its fill count gated by its local reset, so a top
reset synchronizer that starts at 1 and never sees a falling edge would let
a random fill count through, which fits both failing seeds. The cause lies
in the bench's start-up or the top's reset path, not in the partition. The record check needs a run with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - setup WNS, slow, function mode
     - +62.6 ps
     - +72.6 ps
   * - hold WNS, fast
     - +3.8 ps
     - +13.1 ps
   * - hold WNS, slow and typical
     - +8.9 and +8.8 ps
     - +37.1 and +21.9 ps
   * - setup WNS, slow, shift mode
     - +84.1 ps
     - +72.6 ps
   * - mean register clock arrival, slow, typical and fast
     - 159.1, 119.4 and 97.8 ps
     - 181.2, 137.2 and 114.2 ps
   * - clock skew, port skew and clock slew
     - 25.2 ps, 12.6 ps and 40.4 ps
     - 25.5 ps, 12.9 ps and 37.9 ps
   * - utilization
     - 53.4%
     - 53.2%
   * - placed cells (no taps or fill)
     - 24,228
     - 23,683
   * - router markers and DRC markers outside the stock classes
     - 0 and 0
     - 0 and 0
   * - IR drop, VDD and VSS (limit 1%)
     - 0.55% and 0.52%
     - 0.55% and 0.52%
   * - power at the workload, memories included
     - 72.8 mW
     - 72.7 mW
   * - failing checks
     - structure, crossings, electrical, gatesim, record
     - gatesim, record

The worst setup path is ``u_stage.g_out_slot[3].entry_q[43]`` to
``chain_out_data[246]`` at the slow corner, and the worst hold path a scan
link inside the chain stage's upstream FIFO at the fast corner. The tree was
built anew on the new placement, and its mean arrival is 22 ps later than
in run 1. The flow's own figure rose the same way (160 to 183 ps). The DRC deck ran on
42 of the die's 210 windows. Power and IR drop rest on the specification's
figures for the memories, and every path that touches a memory on its
typical view, so these are estimates.
