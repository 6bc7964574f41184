Top detailed route, run 4
=========================

The whole sign-off of run ``top_route_3`` (run ``top_signoff_3``) passed
routing and found no V6 fault any more, but its deck found 69 V4 and 7 V5
spacing faults::

  fail rule/V4.S.1-2-3: 69 of 'Min. spacing between V4 : 33nm' at (583.26, 151.81) ...
  fail rule/V5.S.1-2-3: 7 of 'Min. spacing between V5 : 33nm' at (12.61, 149.33) ...

Every V4 marker stood 36 nm inside a partition's spine-side edge, where the
top had dropped a via onto a bus pin beside the partition's own via at the
pin's inner end. The V5 markers stood 0.3 to 0.9 um from a side edge, inside
the partition's 2 um of edge detail. The top's abstract of the partition has
its metal there but no cuts, so the router could not see the partition's
vias.

Two fixes were tried, from the floorplan on, at ``THREADS=8``:

* Obstructions on V1 to V6 over each partition (run ``top_route_obstructed_1``), and on M1 to M6 over it but
  for a 0.2 um band along its edges. The first detailed route began with
  tens of thousands of markers and was still between 45 and 280 after eight
  minutes of repair rounds; it was stopped and taken back.
* The partition's cuts in the abstract: ``flow/top/pair_cuts.py`` lists the
  partition GDS's V2 to V6 cuts within 2 um of its boundary (5,233; no V1
  cut lies within 0.3 um), and the pin step adds them to the abstract's
  obstructions. This went in (9b6f497).

Placement, clock tree and global route came out as in run 3, since only the
detailed router reads cuts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3 (865a7f1)
     - Run 4 (9b6f497)
   * - router markers
     - 0
     - 0
   * - setup SS / hold FF, extracted
     - +68.2 ps / +10.4 ps
     - +70.0 ps / +10.3 ps
   * - insertion SS / FF
     - 626.8 ps / 448.7 ps
     - 625.0 ps / 447.2 ps
   * - skew between the means SS / FF
     - 26.2 ps / 36.1 ps
     - 18.2 ps / 29.0 ps
   * - top IR drop VDD / VSS (make top-ir)
     - 0.82% / 1.30%
     - 0.82% / 1.30%
   * - PLL supply pins VDD / VSS (make pll-ir)
     - 0.19% / 0.56%
     - 0.19% / 0.56%
