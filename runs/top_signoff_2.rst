Top sign-off, run 2
===================

The whole sign-off ran on the routed top of run ``top_route_2`` (2d76abd),
with the partition of run ``pair_signoff_5``, ``-j 4 --record``, in 89
minutes. The verdict was SIGNOFF FAIL. Every item that failed outside the
pending list was a pending row of run 1 under which nothing failed any more:
structure, crossings, lvs, slack, electrical, levels and record now pass and
their rows are gone. The figures went to the record table.

::

  PASS  slack, corners, clocks, sdc, constrained, exceptions, parasitics
  PASS  equiv, rtl, bench, coverage, mutants, gatesim, design, size, macros, grid, placement
  OPEN  routing      5 of 8 items passed
        fail rules/Lef58EolKeepOut/M4: 1100 ... _05336_ and inst:u_pair1 at 461.604 134.016 um
        fail rules/Lef58EolKeepOut/M5: 2384 ... _00548_ and inst:u_pair0 at 522.960 151.764 um
        fail rules/Lef58EolKeepOut/M6: 112
  OPEN  drc          3 of 4 items passed
        fail rule/V6.S.1-2-3: 43228 of 'Min. spacing between V6 : 45nm' at (623.20, 152.82)
  OPEN  power, ir    error run: power.macro_mw: fakeram_256x64 must be a macro of the layout

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (6cf6bc3)
     - Run 2 (2d76abd)
   * - setup slack
     - -89.8 ps
     - +42.8 ps
   * - hold slack
     - +9.2 ps
     - +1.3 ps
   * - lvs
     - 353 shorts
     - pass
   * - routing faults
     - 4 of 47 items pass
     - 3,596 end-of-line faults at partition pins
   * - drc
     - not finished
     - 43,228 V6 spacing faults

Open
----

* The router saw the top's own abstract of the partition and ended with no
  marker, but sign-off checks the top's wires against the partition's real
  shapes and finds end-of-line faults where they meet the side and south
  pins. The top's abstract must keep the shapes near the pins.
* The top grid's M6 to M7 vias stand 34 nm apart; the connection needs a
  wider cut pitch. Not yet run.
* The power and IR checks stop because the locked limits give SRAM power at
  the top, where the SRAMs are inside the hardened partition. This is listed
  as a fault of the command; the PLL supply drop could not be measured.
