Partition sign-off on the 54% outline, run 8
============================================

The partition was narrowed from 142 to 135 um so that it places at the
specification's 54% utilization (run ``pair_route_3``, dd966c9, 54.0% at
placement). Run 8 signs it off at bbeafcd, which adds only the late-derate
sink range to the partition's clock report. The RTL is the frozen one. Run
with ``-j 4``, 23 minutes::

  PASS  slack        42 of 42 items passed
  PASS  clocks       10 of 10 items passed
  PASS  electrical   13 of 13 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS smb_lane_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7, 142 um (28e4397)
     - Run 8, 135 um (bbeafcd)
   * - Setup slack (ps)
     - 66.5
     - 77.7
   * - Hold slack (ps)
     - 13.3
     - 13.2
   * - Power (mW)
     - 72.66
     - 72.70
   * - IR drop VDD / VSS (limit 1%)
     - 0.547% / 0.524%
     - 0.547% / 0.536%
   * - Core area (um2)
     - 19,251
     - 18,292
   * - Cell area (um2)
     - 3,263.3
     - 3,292.2
   * - Wire length (um)
     - 213,860
     - 208,739
   * - Latest clock pin, slow corner (views)
     - 163.7 ps
     - 175.3 ps

The narrower lanes cost the clock tree about 12 ps at its latest pin (a
memory of lane 0), and hold repair after the tree has more to do: the fast
corner read -15.3 ps after the tree against +1.4 ps, and the routed
partition has 1,859 hold cells against 1,725. Setup gained, since the
lanes' wires are shorter. The DRC deck ran on 40 of the die's 196 windows,
as the command samples them.

The figures in ``runs/signoff.csv`` are those of run 8.
