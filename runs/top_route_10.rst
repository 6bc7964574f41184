Top clock insertion, runs 5 to 10
=================================

Run ``top_route_4`` put the partitions' latest register 625.0 ps after the
PLL output at the slow corner, against the limit of 595 ps. These runs took
that to 535.9 ps. Each was made at ``THREADS=8`` from the floorplan on, in a
build folder of its own; run 10 was made again from its commit (064664f)
in the project's build folder and came out byte for byte the same.

Where the time went
-------------------

On run 4's layout, traced at the slow corner to ``u_pair6/clk`` (429.6 ps):
the PLL output reached the clock mux through a buffer that the tree builder
had given the PLL's net, the tree's root buffer after the mux switched at
77.7 ps, and the five ``BUFx24`` LVT repeaters of the trunk took 37 to
52 ps each, most of the rest being their wires. The trunk is already as
short as the farthest pin allows (about 650 um from the root buffer, against
650 um of Manhattan distance), so the trunk's length was left alone.

The partition's own report gave 157.1 ps to its mean register and 183.7 ps
to its latest clock pin, an SRAM's. The top's clock report, however, read
195.4 ps from it: its pattern matched the fall section's last line, not the
rise section's (fixed in 77d1ecc, and seen to fail on a copy of the report
without the rise line). Run 4's insertion read with the rise figure is
613.3 ps.

Steps
-----

* Run 5 (two lines changed on 51420a9, not committed alone): the trunk's
  repeaters and the tree's root buffer on ``BUFx24`` SLVT. Insertion
  578.1 ps (rise figure). The sign-off command's parasitics, slack and
  clocks checks alone on this layout (run ``top_slack_1``) gave setup
  +30.2 ps and hold +5.0 ps, against +11.0 and +10.2 from the layout's own
  extraction. Flat timing on the layout's own extraction missed hold at the
  fast corner by 16.3 ps, at 76 endpoints, every one an output port.
* Run ``pair_route_2`` (28e4397): the partition's tree on SLVT buffers. Mean
  register arrival 136.2 ps, latest clock pin 163.7 ps; the partition's
  setup fell from +59.2 to +46.3 ps and its fast hold rose from 12.0 to
  13.6 ps at detailed route.
* Run 6: on that partition, the PLL's output buffer taken out, and a 35 ps
  hold margin on the stream outputs (below). Insertion 548.5 ps, but the
  top's tree, still on LVT buffers, came 24.3 ps before the partitions at
  the slow corner and 63.4 ps at the fast one: SLVT and LVT trees do not
  move alike from corner to corner.
* Run 7: the top's tree on SLVT buffers too. Skew between the means 6.7 ps
  (slow) and 17.8 ps (fast), insertion 539.2 ps. In flat timing an output's
  setup fell to -0.2 ps: the 35 ps hold margin had put 270 ps of hold cells
  at the slow corner behind the mux that feeds it.
* Run 8: a 20 ps hold margin. Flat timing met everywhere; the insert bus
  into the partitions was the worst path at 5.4 ps.
* Run 9: the insert bus's 261 launch registers on SLVT flops. The bus had
  10.6 ps in flat timing; repair had stopped at its 10 ps setup margin.
* Run 10 (064664f): a 25 ps setup margin. Setup +21.7 ps and hold
  +10.3 ps at detailed route, insertion 535.9 ps.

The stream outputs' hold margin
-------------------------------

Flat timing counts the port budgets from the register nearest the mean of
every register it sees, and the partitions hold six in seven of them; the
top's own sign-off counts from the top's registers alone. In run
``flat_signoff_3`` the flat reference stood 33.8 ps after the top's mean at
the fast corner, and the stream outputs missed hold there. Once the tree is
built, the layout flow now holds those outputs (365 ports) 20 ps past the
SDC's hold budget. The SDC itself, which sign-off reads, is unchanged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Run 4
     - Run 5
     - Run 10
   * - insertion, rise figure (make clock-report-top)
     - 613.3 ps
     - 578.1 ps
     - 535.9 ps
   * - insertion, fast corner
     - not read again
     - not read again
     - 403.9 ps
   * - latest partition clock pin
     - 429.6 ps
     - 394.4 ps
     - 372.2 ps
   * - skew between the means, slow / fast
     - 18.2 / 29.0 ps
     - 8.3 / 30.4 ps
     - 12.8 / 23.2 ps
   * - setup / hold at detailed route
     - +70.0 / +10.3 ps
     - +11.0 / +10.2 ps
     - +21.7 / +10.3 ps
   * - flat timing on the layout's extraction, setup / hold
     - not run
     - +11.0 / -16.3 ps
     - +24.0 / +10.3 ps
   * - cells without taps, fill and macros
     - not counted
     - not counted
     - 41,249

Run 4's rise figure is its fall figure less the 11.7 ps that the report's
pattern added at the slow corner; the fast corner's were not read again,
since that partition's views were not kept. Run 10's
flat run used the partition's routed netlist and extraction from run
``pair_route_2``; the sign-off outputs of both levels are read in run
``flat_signoff_4``.
