Partition sign-off, run 4
=========================

The first whole run of the sign-off command on the partition at
``STAGE_DEPTH`` 6 (Output staging depth, sizing run), with the testbench's
reset fix, gave SIGNOFF PASS. Run 3 had failed gate simulation from random
start states:

::

  fail synth/test=overflow,seed=4,period_ns=10: fails from seed1, seed3:
    ERROR at 200.588 ns: an output stream is valid while the core is in reset

Cause: the testbench held both resets low from time 0. From a random start
no reset synchronizer saw a falling edge, and the core clock is stopped
until the PLL locks, so the synchronizers kept their random state and the
top's stream valids could read 1 while the core was in reset. The resets now
fall at time 0, and the stream outputs are judged from the second core
clock edge after power-up, when the later stages of the reset tree have
been clocked. The design was not changed. The figures were written to the
record table with ``--record``.

::

  PASS  slack        42 of 42 items passed
        note: paths that touch fakeram_256x64, fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD over its 26 pin shapes on M6; VSS over its 26 pin shapes on M6
  PASS  gatesim      22 of 22 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 42 of the die's 210 windows; --seed draws others
        note: 18329 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS smb_lane_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3 (depth 8)
     - Run 4 (depth 6)
   * - verdict
     - FAIL (gate simulation, record)
     - PASS
   * - setup slack, worst mode and corner
     - +70.2 ps
     - +81.0 ps
   * - hold slack
     - +13.1 ps
     - +13.2 ps
   * - mean clock latency
     - 
     - 169 ps
   * - clock skew, port skew
     - 25.3, 12.8 ps
     - 27.1, 17.0 ps
   * - IR drop
     - 0.55%
     - 0.55% (limit 1%)
   * - utilization
     - 53.2%
     - 52.3%
   * - placed cells, with taps
     - 23,696
     - 22,457
   * - power at the workload
     - 72.7 mW
     - 72.7 mW

Left open: four mutants survived (the ``~rst_n`` terms of two clock-gate
enables in front of data registers without reset, an occupancy bit in the
staging buffer's head view, and one select in the chain stage's upstream
count). The bars were met (the mutants check passed), but each survivor
still wants a better test or a reason. DRC ran on a fifth of the die's
windows, as the command does for a die of this size. Figures that touch the
memories rest on their typical-only views and are estimates.
