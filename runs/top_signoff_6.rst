Top sign-off on run top_route_12, run 6
=======================================

The whole sign-off of the top on the layout of run ``top_route_12``
(685a866), with ``--record``, with ``-j 4``, 100 minutes. It is the first
top sign-off with power and ir run by the command, and it gives SIGNOFF
PASS::

  PASS  lvs          7 of 7 items passed, 1396 s
  PASS  power        4 of 4 items passed, 1500 s
  PASS  slack        45 of 45 items passed, 1691 s
  PASS  clocks       16 of 16 items passed, 2258 s
  PASS  ir           2 of 2 items passed, 2441 s
  PASS  routing      6 of 6 items passed, 3167 s
  PASS  drc          3 of 3 items passed, 5841 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS fathom_smb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run make_signoff_2 (top_route_11)
     - Run 6 (top_route_12)
   * - Setup slack
     - +24.7 ps
     - +61.1 ps
   * - Hold slack
     - +9.8 ps
     - +9.8 ps
   * - IR drop VDD / VSS (limit 2%)
     - 1.43% / 1.74%
     - 1.43% / 1.74%
   * - PLL supply pins (``make pll-ir``)
     - 0.163% / 0.366%
     - 0.163% / 0.366%
   * - Power
     - 599.0 mW
     - 598.6 mW
   * - Placed cells, routed
     - 39,249
     - 36,053
   * - Wire length
     - 644,443 um
     - 640,015 um
   * - Verdict
     - FAIL (record)
     - PASS

The figures were written to ``runs/signoff.csv``. Flat timing on these
outputs passes (run ``flat_signoff_5``). The layout is not yet the product
of a clean build at one commit: run ``make_signoff_2`` built the previous
one, and a second clean ``make signoff`` at the final commit has not run.
Run ``make_signoff_3`` later rebuilt a layout with the same figures from a
clean clone of 6beec2a and signed it off again under the release bars.
The DRC deck ran on the windows that the command samples.
