Partition routing, run 1
========================

Global routing of the partition ended without overflow, and timing on the
global routes met with margin, so detailed routing went ahead. It stopped
after ten rounds with 14 markers, all on M4 at the memories' edges::

  Violations left: 8 Metal Spacing on M4, 4 Short on M4, 2 Corner Spacing on M4.
  violation type: Short
      srcs: net:_04901_ inst:u_lane0.g_chunk\[2\].u_chunk.u_macro
      bbox = (54.2400, 96.8160) - (54.3130, 96.8400) on Layer M4

The memories of a column were stacked with no gap, and the two inner
columns stood back to back 32 nm apart. Their M4 shapes broke spacing
against one another at each shared edge, and a pin next to a memory's
lower corner could only be reached across the obstruction of the memory
below. Every macro now keeps 0.96 um (20 M4 tracks) from its neighbours,
which makes the columns 1.9 um taller and each lane channel 0.5 um
narrower. The pin band below the macros is still 19.2 um.

The fill step then stopped, because the filler list held only RVT cells
(``No fillers found for SLVTN``). It now takes the fillers of all three
Vts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Abutting macros
     - 0.96 um gap
   * - global route overflow
     - 0
     - 0
   * - setup WNS on global routes, slow
     - +48.3 ps
     - +37.8 ps
   * - hold WNS on global routes, fast
     - +10.0 ps
     - +10.0 ps
   * - utilization after global route repair
     - 53.8%
     - 53.7%
   * - router markers
     - 14
     - 0
   * - wiring faults (opens, dead ends)
     - not run
     - 0

After detailed routing, with extracted parasitics, setup has +43.1 ps at
the slow corner and hold +1.4 ps at the fast one, so most of the 10 ps hold
margin of the earlier stages was used up by the extracted wires. The
memories' timing rests on their typical view, so these are estimates.
