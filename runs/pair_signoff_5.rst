Partition sign-off, run 5
=========================

The partition's M6 tracks moved up by 4 nm at the floorplan (run
``top_route_2``), so the partition was routed again and signed off again.
The RTL is the frozen one.

The first whole run failed one check::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 4 pins over; worst u_stage.g_out_slot[1].u_gate.u_icg/SE 0.3284 ns (at most 0.32)

The net is the test mode input to the clock gates' test enables. Case
analysis holds it at 0 in the flow, so no slew reaches its loads and no
repair saw it, while sign-off measures it (328 ps behind a BUFx2 on a 38 fF
net). The route stage now lifts the case on ``test_mode`` while it repairs
the routed design. The net then reads 171 ps, and the partition's timing did
not move.

Run at b37f8f8, ``-j 4``::

  PASS  slack        42 of 42 items passed
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS smb_lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4 (613a7f0)
     - Run 5 (b37f8f8)
   * - Setup slack (ps)
     - 81.0
     - 69.4
   * - Hold slack (ps)
     - 13.2
     - 10.1
   * - Synthesized cells
     - 17,620
     - 17,608
