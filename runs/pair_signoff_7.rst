Partition sign-off, runs 6 and 7
================================

Run 6 rebuilt the partition at 51420a9 in an empty build folder on a new
machine, from synthesis to GDS, and ran the whole sign-off on it: SIGNOFF
PASS with the figures of run 5 (setup +69.4 ps, hold +10.1 ps). The flow
repeats exactly at a fixed thread count.

Run 7 signs off the partition with its clock tree on SLVT buffers (run
``pair_route_2``, 28e4397), which the top's insertion limit needed. The RTL
is the frozen one. Run with ``-j 4``, 20 minutes::

  PASS  slack        42 of 42 items passed
  PASS  clocks       10 of 10 items passed
  PASS  electrical   13 of 13 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS smb_lane_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6 (51420a9)
     - Run 7 (28e4397)
   * - Setup slack (ps)
     - 69.4
     - 66.5
   * - Hold slack (ps)
     - 10.1
     - 13.3
   * - Power (mW)
     - 72.72
     - 72.66
   * - IR drop VDD / VSS
     - not read
     - 0.547% / 0.524% (limit 1%)
   * - Cell area (um2)
     - 3,330.3
     - 3,263.3
   * - Mean register clock arrival, slow corner (views)
     - 157.1 ps
     - 136.2 ps
   * - Latest clock pin, slow corner (views)
     - 183.7 ps
     - 163.7 ps

The figures in ``runs/signoff.csv`` are those of run 7.
