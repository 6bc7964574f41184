Partition clock tree, run 1
===========================

The first clock tree of the partition was built on the register tree alone.
The 16 clock pins of the 12 memories were taken off the clock net before
the tree was built and joined to it afterwards, so that the tree builder
could not give them a tree of their own. The first way of joining them
was wrong in function. Each memory pin went to the leaf net whose buffer
stood nearest, and one of those leaves was behind a clock gate::

  ^ u_lane1.u_insert.u_word_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
  ^ clkbuf_leaf_3__05044_/Y (BUFx4_ASAP7_75t_L)
  ^ u_lane1.g_chunk[0].u_chunk.u_macro/clk (fakeram_256x64)

The memory would then have been clocked only while the write word was
enabled, and its clock came 130 ps after the registers (311 ps against a
mean of 182 ps at the slow corner), which cost 2,879 hold buffers and put
utilization at 54.0%.

Each memory now gets a ``BUFx12`` of its own beside its clock pins, fed
from a net with no clock gate behind it. The registers next to the chunk
memories are all gated, and the nearest ungated leaf buffer stood 10 to
110 um away. Fed beside that leaf, the memories came 60 ps after the
registers, because the long wire came on top of the same number of
levels. The buffer is now fed one level higher, so that the wire takes the
place of the level it skips.

.. list-table::
   :header-rows: 1

   * - Slow corner, placement parasitics
     - Memories on the tree builder's own tree
     - Nearest leaf (gated)
     - Own buffer beside an ungated leaf
     - Own buffer, one level higher
   * - memory clock arrival (ps)
     - from 148
     - up to 311
     - 159 to 244
     - 159 to 223
   * - mean register arrival (ps)
     - 185
     - 182
     - 183
     - 189
   * - hold buffers
     - 1,412
     - 2,879
     - 1,623
     - 1,459
   * - utilization
     - 53.3%
     - 54.0%
     - 53.4%
     - 53.4%
   * - setup WNS (ps)
     - +47.4
     - +61.2
     - +47.8
     - +36.5

Unlike the case in the tool notes, the tree builder's own tree did not clock
the memories far ahead of the registers here (37 ps), and it needed slightly
fewer hold buffers. We keep the memories on the register tree all the same.
That tree is one structure that the flow controls, and the memories then
follow the registers when the floorplan moves.

Most hold buffers sit on scan links. ``scan_en`` is free in the flow, and a
chain link between two gated branches sees up to 16 ps of skew at the fast
corner against a 6 ps hold time and the 10 ps margin. The delay cells
``HB1xp67`` to ``HB4xp67`` are allowed for hold repair alone, because one
of them takes less area than a chain of ``BUFx2``. They came in together
with the memory buffers, so the table does not separate the two gains.

All four columns come from the placement before the 0.96 um macro gap (see
the first routing record). The tree of the routed partition is in the
flow note. Every figure here rests on the memories' typical view and is an
estimate.
