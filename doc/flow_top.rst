Top-level implementation
========================

The top (``fathom_smb``) places eight copies of the hardened partition
``smb_lane_pair`` in two rows of four, the black-box PLL ``smb_pll`` in the
northeast corner, and its own logic in the channels between the partitions and
in a region along the east edge. This note derives the outline, the budgets and
the power grid that the top's flow and constraints use. The flow scripts are in
``flow/top/`` and the constraints in ``constraints/fathom_smb_func.sdc`` and
``constraints/fathom_smb_shift.sdc``. The tools behind each step are listed in
``tools/``.

Outline
-------

The outline follows from the partition's size, the channel limit of 12 um and
the PLL with its halo. The partition is 135 x 140 um, the width at which it
places at the specification's 54% utilization (plan, Floorplan).

.. list-table::
   :header-rows: 1

   * - Direction
     - Parts
     - Size (um)
   * - width
     - west margin 12, four partitions 4 x 135, three channels 3 x 12, east region 45
     - 632.664
   * - height
     - south margin 12, two partitions 2 x 140, spine 12, north margin 12
     - 315.630

The east region is 45 um wide because it must hold the 28 um PLL with a 6 um
halo on both sides (40 um) and a few um of rows beside it. The flow starts every
channel 0.1 um short of the limit and snaps it to the cell grid, then moves each
partition so that its pins land on the top's tracks. M5 sets the x position,
and one shift of less than 192 nm puts both the M4 and the M6 side pins on
track. The south row moves down instead of up where that is shorter, because
the south margin has only 0.12 um to spare.
That works in R0 and R180 alike because both levels move the platform's M6
tracks up by 4 nm. The M4 and M6 tracks then differ in phase by half of their
common 16 nm step, which a mirror keeps; with the platform's 4 nm, the mirror
left the two layers 8 nm apart under R180. The built die is 632.664 x 315.630
um (2.00:1, 199,688 um2), and no channel or margin exceeds 12 um. The outline
is frozen, and the floorplan stops if the partitions no longer give exactly
this die.

Partitions ``u_pair4`` to ``u_pair7`` fill the north row west to east in R0,
and ``u_pair3`` to ``u_pair0`` the south row west to east in R180. The
partition's insert bus, credit, status, clock and scan pins are on its south
edge, so in both rows they face the spine. Its chain inputs are on its west
edge and its outputs on its east edge, near the south corners. The collect and
count chains therefore run east to west along the south row from ``u_pair0``,
cross the spine in the west channel, run west to east along the north row and
end at the merger in the east region.

The PLL sits in the northeast corner. Its 6 um halo holds no rows, so no cell
can be placed there, and it is blocked on M1 to M7 except for a corridor in
front of each PLL signal pin on its west edge, which only the PLL's own net can
use because the corridor ends at the PLL body. M8 and M9 cross it.

Wire delay
----------

A repeated ASAP7 wire costs about 45 ps per 100 um at the slow corner. The
longest top wires are the insert bus and the credit returns between the
distributor and the farthest partition pins. From the spine's centre these are
at most 560 um, or about 252 ps, which is 21% of the 1,176 ps core period.

The plan put the distributor in the spine. There its window and selects and
the whole insert bus overflowed the spine's horizontal layers at global route,
so the flow now keeps the distributor in the east region with the merger, the
row-offset sum, the register block and the clock and reset logic. The bus then
runs up to 570 um from its registers, which are clocked early to make up for
it, and it keeps to M4 to M7. At global route it still misses the budget of
``u_pair3`` and ``u_pair4`` by 50 to 150 ps. The credit loop leaves room for one
repeater register, which would close it.

Credit loop
-----------

Each lane buffers six records, so the credit loop to the farthest lane must
close within six cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
     - Where
   * - 0
     - issue register drives the record on the insert bus
     - distributor, spine
   * - 1
     - bus wire across at most 560 um (252 ps), written into the lane buffer
     - spine to partition
   * - 2
     - lane pops the buffer and registers ``crd_return``
     - partition
   * - 3
     - credit wire back across at most 560 um
     - partition to spine
   * - 4
     - credit counter update
     - distributor
   * - 5
     - credit usable for the next issue
     - distributor

The loop takes five cycles against the limit of six, so one repeater register
may be added once, in either direction, if a later floorplan makes a wire too
long for one cycle.

Partition port budgets
----------------------

The top's paths to and from the partitions share one core period, 1,176 ps less
35 ps of setup uncertainty, or 1,141 ps. Budgets count from the clock at the
partition's registers, which the top's tree balances with its own.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arrive or leave (ps after the clock)
     - Partition's share (ps)
     - Top's share (ps)
   * - ``ins_*``, ``rst_n``, ``scan_in`` (from the top)
     - arrive by 330
     - 811
     - 330
   * - ``chain_in_*``, ``cnt_in_*``, ``chain_out_ready``, ``cnt_out_ready`` (from a neighbour)
     - arrive by 260
     - 881
     - 260, of which the neighbour takes 250
   * - every output
     - leave by 250
     - 250
     - 891

* The insert bus needs about 55 ps from its register and 252 ps for 560 um of
  wire, 307 ps against its 330 ps. It is the tightest budget of the top, and
  it holds only if each bus register sits in the spine between the
  partitions that it feeds.
* A credit leaves its partition by 250 ps and reaches the distributor's counter
  by about 500 ps, which leaves the counter logic about 640 ps.
* Between neighbours the chain costs 250 ps in the upstream partition and less
  than 10 ps of channel wire. The turn in the west channel crosses the spine
  and adds about 70 um, or 30 ps, which the partition's inputs must allow for.

Once the partition flow has placed the partition, the top reads its LEF and a
timing view for each corner, each written in a session of its own from the
partition's constraints without their driving cell. Until then the top is placed
on a budget abstract (``flow/top/budget_abstract.py``) with the figures above, a
clock tree of 150 ps inside the partition and the pin sides of the plan. While
the top's clocks are ideal, the flow gives each partition clock pin a latency of
minus the insertion that its view leaves out (150 ps for the abstract, none for
a partition placed with ideal clocks), as the tree will, so that the paths
across the partition edge are timed as after the tree.

Clock
-----

``core_clk`` starts at the PLL output pin and passes the test clock mux in the
east region. In shift mode the mux passes ``ref_clk`` instead, which then clocks
every core-domain register at 10 ns. ``core_clk_out`` is a generated clock on
its own port, so that the integration notes can give its latency against the
mean arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Segment
     - Length
     - Delay (ps)
   * - PLL to mux and root buffers
     -
     - 40
   * - root to the spine centre
     - about 420 um
     - 190
   * - H-tree to the partition clock pins
     - about 255 um
     - 115
   * - tree inside a partition
     -
     - 150
   * - total
     -
     - about 495

The plan's 215 um for the H-tree was for 130 um partitions; at 135 um the
farthest clock pin is about 220 um along the spine from the trunk's centre. The limit is 595 ps
from the PLL output, so the tree has about 100 ps in hand.
Skew, the spread of clock arrival over every register and memory clock pin of
both levels with the late derate, is limited to 100 ps. The partitions are
identical, so their clock pins need the same arrival, and the top tree balances
its own registers to the partitions' mean register arrival.

IR drop
-------

The limit is 3% of the supply for each rail in all. Drops of the two levels add,
so we share it as 2% for the top, which also covers the PLL's supply pins, and
1% inside a partition.

* Supply comes from bumps on M9, 40 um apart for each rail, with the VSS bumps
  20 um from the VDD bumps. Each bump is modelled as several source points on
  the M9 strap under an 8 um pad.
* M9 straps (3.2 um) run north to south, one for each net every 40 um, so every
  bump column stands on a strap of its own net. M8 straps (2 um, the widest
  the layer allows) run east to west, one of each net every 6 um, which keeps
  the 1 um that the wide-metal rule asks between them, and cross the PLL. M7
  straps (0.544 um) run north to south, one of each net every 5.4 um over the
  channels, the spine, the margins and the east region, and every 2.7 um over
  the partitions, where each partition has a grid of its own on the same
  pattern. They drop vias onto the partitions' M6 supply straps and, through
  stacked vias with V6 cuts 80 nm apart, onto the M2 rails of the rows in
  the channels and the east region.
* For IR, each ``fakeram_256x64`` draws 3 mW, each ``fakeregfile_128x64``
  2.5 mW and each ``fakeregfile_64x64`` 1.5 mW, which is 32 mW of macros a
  partition. The PLL draws 3 mA (2.1 mW at 0.7 V) through its M7 supply pins,
  which the M8 straps above it reach with V7 vias.
* The sign-off command's ir check draws each partition's power (72.7 mW, from
  the partition's own sign-off) from the partition's M6 straps at the
  partition's middle. That current reaches the top's M7 straps through up to
  2.5 um of 0.288 um M6 strap, and the M9 straps of its net up to 20 um away
  through M8. With M7 every 5.4 um and M8 every 10 um the drop was 2.7% on
  both nets, against the 2% share. M8 every 6 um gave 2.2%. M7 every 2.7 um
  over the whole die gave 1.4% (VDD) and 1.7% (VSS), but its extra straps and
  stacked vias over the spine slowed the clock trunk by 88 ps (618 ps of
  insertion). Over the partitions alone it gives 1.43% and 1.74%, with the
  PLL's pins at 0.16% and 0.37% (``make pll-ir``), and leaves the trunk as it
  was (run top_route_11).

Scan
----

The top has two core-domain chains (``scan_in[32]`` and ``scan_in[33]``) and one
AXI4-Lite chain (``scan_in[34]``). After the floorplan every plain flop becomes
its scan twin, and after a first global placement the flops of each domain are
stitched in bands 10 um tall, west to east and back, with the core flops split
in two halves. The reset synchronizers stay off the chains, and no chain ends
on a synchronizer's first stage.

Placement
---------

The ports take the pin shapes of release 1.0's routed top from
``flow/top/released_pins.txt`` at the floorplan, so the abstract stays as
released, and once the top's cells are placed the spare groups of the plan
(Release 1.2, Spare-cell base) are placed among them. ``TOP_SPARES=`` and
``TOP_PINS=`` on make's command line leave out either.

The units are given regions after the scan swap. The distributor, the merger,
the row-offset sum, the register block and the clock and reset logic go to the
east region. The distributor's 261 issue registers (``g_bus`` and ``ins_``) go
to the spine's east end, east of the last partition's bus pin, and the bus runs
west from them. The input stage goes to the south margin, and the ``s_axis``
pins sit on the lowest 52 um of the west edge.

This keeps the spine's mouth clear. Over a partition the top has only M7, which
runs north to south, so every wire between the east region and the rest of the
die enters through the spine or one of the two margins, each about 12 um tall
and about 460 router tracks wide. With the issue registers in the spine's
centre, the selects into them and the bus out to the east partitions crossed
the spine's east half together (522 wires), beside the input stage's 262, and
global route overflowed there. The bus now crosses alone, and the input
stage's wires enter the east region from below.

Synthesis keeps a unit's name on its registers only, so each gate joins the
group of the registers that its fanout reaches when they all belong to one
group, or the group of its drivers when it only drives ports. The selects ahead
of the issue registers stay with the distributor. The placer keeps every cell
outside a group out of that group's region. We therefore destroy the regions
once the timing-driven placement has placed the units, so that repair and
legalization can use every row, also for the reset tree and the other nets
shared between units. Every switching port gets a buffer of its own; test mode
gets one by hand, since case analysis holds it and the port buffering leaves
such ports alone.

The ready inputs of the output streams arrive 590 ps after the clock. The
merger and the row-offset sum take two output beats in turn, so that ready
only moves a read pointer and a fill count, and the beats load on the emit,
which comes from registers.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Placed, ideal clocks
     - Global route
     - Routed, extracted
   * - setup WNS
     - -52.9 ps
     - +9.3 ps
     - +21.4 ps
   * - hold WNS, fast corner
     -
     - +10.1 ps
     - +11.1 ps

.. image:: images/top_placed.png

The picture (``make picture-top``) shows the placement of the final layout
(run ``top_route_12``, 685a866), most of it the supply grid; the README's
overview picture shows the cells. The figures are from runs ``top_place_5`` and ``top_route_2`` (2d76abd); run
``top_route_3`` placed at -31.9 ps on the same floorplan with the later grid and
abstract. The placed figure is
before the clock tree, with the partitions' pins clocked early by their own
insertion. The placement's setup repair may spend area freely (the top has
eight times its cells' area free); without that it ended at -60.3 ps after
legalization.

Clock tree
----------

The tree builder makes the tree of the top's own registers, with the branches
behind the top's 34 clock gates, from the test clock mux. It uses SLVT
``BUFx12``, ``BUFx16f`` and ``BUFx24``, wider wires on its upper half and
repeaters at most 150 um apart. The forwarded clock port has a buffer of its
own from placement, which the tree takes as a sink, so ``core_clk_out``
follows the top's registers. The builder gives the PLL output's net, whose one
load is the clock mux 24 um of wire away, a root buffer of its own; the flow
takes it out again, which saved 21 ps of insertion (run ``top_route_5``). The
PLL's view gives its output no drive, so that wire is timed as driven
ideally.

The eight partition clock pins are taken off the clock before the builder
runs, and hang afterwards on a trunk of our own from the tree's root buffer:
SLVT ``BUFx24`` repeaters at most 200 um apart down the east region, west
along the spine to the centre of the pins, and an H to the four columns and
the two pins of each, on M6 and M7 at triple spacing. The builder's own trunk
ran through the north margin and the channels, with repeaters a few um apart
in places, and put the partitions' latest registers 40 to 60 ps further out.
The trunk is about as long as the farthest pin allows, some 650 um from the
root buffer; on LVT repeaters each stage took 37 to 52 ps at the slow corner,
and SLVT ones took the latest pin from 429.6 to 394.4 ps (runs
``top_route_4`` and ``top_route_5``).

The top's tree, the trunk and the partitions' own trees all take SLVT
buffers. With an LVT tree at the top and SLVT ones elsewhere, the top came
24 ps before the partitions at the slow corner and 63 ps at the fast one (run
``top_route_6``): the two kinds do not move alike between corners.

The flow puts ``BUFx12`` buffers ahead of the top's tree root until its mean
lies within 20 ps of an aim 30 ps over the partitions' mean (the pin's
arrival plus the partition's own 136 ps) on placement estimates. The
estimates take every clock wire as M5, and the top ends 13 to 23 ps before
the partitions once routed. The layout flow's extraction takes a wire's
resistance from its length and layer alone: at four times the width the
trunk's resistance did not fall and its capacitance rose by half, so the rule
keeps the width and only widens the spacing (run ``top_route_3``). A later
top costs the insert bus, which runs from top registers into the partitions;
its 261 launch registers take SLVT flops for their shorter clock-to-output
(run ``top_route_9``).

Repair then runs at the slow and fast corners with 25 ps of setup margin and
10 ps of hold margin. Repair stops at its setup margin, and at 10 ps the
insert bus ended between 3.9 and 10.9 ps from one run to the next. The stream
outputs (365 ports) are held 20 ps past the SDC's hold budget in the flow
alone: flat timing counts the port budgets from the register nearest the
mean of all registers, the partitions' included, which lay 33.8 ps after the
top's mean at the fast corner in run ``flat_signoff_3``, where those outputs
missed hold. At 35 ps the hold cells cost an output's setup in flat timing
(run ``top_route_7``).

``make clock-report-top`` runs ``scripts/clock_report.tcl`` on the routed
database at the slow and fast corners. It adds each partition's rising-edge
register arrivals from its views' clock report to the arrival at its pin, and
fails when the latest register is more than 595 ps after the PLL output or the
mean arrivals of the eight partitions and the top lie more than 100 ps apart.
Up to 77d1ecc it read the partition's falling-edge figures by mistake, 11.7 ps
later than the rising edge's at the slow corner.

.. list-table::
   :header-rows: 1

   * - Routed clock figures (run ``top_route_10``)
     - Slow corner
     - Fast corner
   * - insertion to the latest register
     - 535.9 ps (limit 595)
     - 403.9 ps
   * - partition clock pin, latest
     - 372.2 ps
     - 289.3 ps
   * - top's mean register
     - 472.8 ps
     - 339.8 ps
   * - skew between the means
     - 12.8 ps
     - 23.2 ps
   * - earliest to latest register
     - 112.8 ps
     - 100.4 ps

The latest register is in ``u_pair4``, about 164 ps behind its pin. Run
``top_route_4`` had 613.3 ps on the rising edge (625.0 ps as the report then
read it).

Routing
-------

The top routes on M2 to M7 and only on M7 over the partitions, but for their
edges. The top reads its own abstract of the routed partition, written with the
real shapes within 2 um of the boundary and each busy layer closed further in,
because the partition's abstract merges its shapes over the M4 side pins.
The abstract writer lists the partition's own wire piece that overlaps each
pin as an obstruction, which sign-off's routing check took for a foreign
shape at the pin's line end (3,596 faults in run ``top_signoff_2``);
``flow/top/pin_shapes.py`` moves such pieces into their pin's port.
Between the last partition column and the PLL's west halo the rows end at
the partition, since a 4 um strip of rows there put a grid via stack beside
the PLL pins' corridors, where the router left end-of-line markers.
The abstract writer gives no cuts either, and sign-off's deck found top vias
beside the partition's own (69 V4 and 7 V5 faults in run ``top_signoff_3``):
``flow/top/pair_cuts.py`` lists the partition GDS's cuts within 2 um of its
edge, and they join the abstract's obstructions.
M3, M5 and M7 are kept out of a 0.2 um band inside each partition's side edges.
A via from above had landed on a side pin's outer end there, with its
enclosure standing past the partition's edge. The insert bus keeps to M4 to
M7. Global routing takes up to 150 rounds, and detailed routing only follows if
hold is met and setup is within 30 ps.

After the repair on extracted wires the route stage runs the router's own
mending, and then up to three rounds in which each net with a marker, and each
net on a partition pin within 0.5 um of one, is routed again with another seed.
The stage fails on any marker or wiring fault left.

.. image:: images/top_routed.png

The picture (``make picture-routed-top``, run ``top_route_12`` at 685a866) shows the routed
top: the partitions in two rows, the spine between them with the insert bus,
the south margin with the input stage and the east region with the PLL in its
corner. The M7 to M9 supply grid covers most of it.

Sign-off
--------

The first whole sign-off ran on that layout. Hold passed in both modes at every
corner (+9.2 ps at worst, shift mode at the fast corner), and so did the clock,
constraint, grid, macro and placement checks. Setup missed by 89.8 ps on the
insert bus to ``u_pair3``, and lvs found 353 shorts from the router's markers.
A loop through the clock tree at the forwarded clock port failed the
equivalence, RTL and gate simulation checks. With the port left on its own net
behind its buffer, those checks pass on a layout routed from the same flow.

The fourth whole sign-off (run ``top_signoff_4``, layout of run
``top_route_4`` at 9b6f497) passed every check but power and ir: setup
+83.4 ps, hold +9.6 ps, routing and drc clean. The fifth (run
``top_signoff_5``, layout of run ``top_route_10`` at 064664f, with the clock
insertion met) does the same: setup +13.6 ps on the insert bus into
``u_pair3``, hold +9.6 ps. The command stopped on power and ir because the
locked limits then gave SRAM power at the top. With the limits corrected
and the grid above, power and ir pass on the 54% outline (run
top_route_11, whose clean build is run ``make_signoff_2``). The final layout
(run ``top_route_12``) gives SIGNOFF PASS (run ``top_signoff_6``), and again
under the release bars in the clean build of release 1.0 (run
``make_signoff_3``).

``make check-floorplan-top`` holds the placed DEF to the floorplan targets
with ``scripts/check_top_floorplan.tcl``:

* the channels between partitions, the spine and the west, north and south
  margins are at most 12 um wide
* ``u_pair4`` to ``u_pair7`` fill the north row in R0 and ``u_pair3`` to
  ``u_pair0`` the south row in R180
* the PLL stands in the northeast corner with a 6 um halo that holds no cell
  and is blocked on M1 to M7 but for the pin corridors
* ``s_axis`` pins are on the west edge, ``m_axis`` and ``core_clk_out`` on
  the east edge below the PLL halo, AXI4-Lite, clocks and resets on the north
  edge, and test and scan pins on the south edge
* the flow's signal and clock layers and every signal pin end at M7
* the three top scan chains hold every top scan flop, the core flops on
  ``scan_in[32]`` and ``scan_in[33]`` and the AXI4-Lite flops on
  ``scan_in[34]``, and chains 0 to 31 run through the partitions, four a
  partition

Metal-only ECOs
---------------

Release 1.2's change (run eco2_route_1, made by the flow of commit 5b45147)
shows the way for the next one. The base is the routed top,
``build/top/route.odb``, which carries the spare groups, and it is never
edited: each ECO writes its own folder.

#. Put the RTL change into a patch in ``eco/`` on the released sources,
   with the testbench's new runs in a patch of its own, and let one reader
   who did not write it read it before it lands.
#. Copy the targets of ``flow/eco2.mk`` with the base pointed at
   ``build/top`` and the new patch as the stack, and run the copy's
   ``eco2-patch``. The derivation
   prints the changed registers, the new gates by master, the rewired pins
   and the dead cells, and it fails unless the patched base is proved equal
   to the new netlist. ``--keep-out CELL`` keeps a cell's fan-out away from
   the changed registers where their function does not need it.
#. Set the configuration's ``nets_rerouted`` bound from the patch before
   the first layout trial, as ``fathom_smb_eco2`` does, with every other
   cell figure at 0.
#. ``make route-eco2 gds-eco2`` and then the checks that ``make
   signoff-eco2`` runs: the spare check with the ECO's record, the
   floorplan check, the clock report (which must equal the base's), the
   change's own check (for L18, ``reset-enables-eco2``), the sign-off and
   the project checks.

The stage stops if a gate has no free spare of its master. The nearest free
spare is taken even when it is far: look at the distances in
``eco_changes.txt`` and at the slack of the change's paths before signing
off. A hold or slew fix may use the spare buffers only.

Release 1.2 used 40 spares in 12 groups, 11 of them beside the register
block and one in the north margin, each within 47 um of the mean of the pins
it joins. Every other group keeps all its spares (15 in the groups at 12 and
15 um, 13 at 30 um) and its 2 ties.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 30 32

   * - Group
     - Place (um)
     - Clock
     - Used
     - Left
   * - g104, g105, g106
     - 598.7, 227.9; 591.7, 236.5; 607.8, 236.8
     - core
     - OAI21 each
     - 14 each: all but the OAI21
   * - g107
     - 591.8, 243.0
     - core
     - OAI21, AOI21, INV
     - 12: INV, 2 NAND2, 2 NOR2, AOI22, OAI22, XOR2, 2 buffers, 2 flops
   * - g109
     - 608.7, 244.6
     - core
     - OAI21, AOI21
     - 13: 2 INV, 2 NAND2, 2 NOR2, AOI22, OAI22, XOR2, 2 buffers, 2 flops
   * - g110, g111, g113
     - 600.3, 245.7; 599.8, 258.1; 605.8, 263.8
     - core
     - OAI21, AOI21, 2 INV each
     - 11 each: 2 NAND2, 2 NOR2, AOI22, OAI22, XOR2, 2 buffers, 2 flops
   * - g112
     - 591.1, 262.4
     - axi
     - OAI21, AOI21, 2 INV
     - 11: 2 NAND2, 2 NOR2, AOI22, OAI22, XOR2, 2 buffers, 2 flops
   * - g114
     - 599.1, 269.2
     - axi
     - OAI21, AOI21, 2 INV, 2 NAND2, 2 NOR2
     - 7: AOI22, OAI22, XOR2, 2 buffers, 2 flops
   * - g115
     - 590.9, 269.7
     - axi
     - OAI21, AOI21, 2 INV, NAND2, 2 NOR2
     - 8: NAND2, AOI22, OAI22, XOR2, 2 buffers, 2 flops
   * - g118
     - 591.1, 308.1
     - axi (no flops)
     - OAI21
     - 12: all but the OAI21

Near the register block the OAI21 and AOI21 are now scarce: of the 23
groups at 12 um pitch, 12 OAI21 and 15 AOI21 are left, against 43 NAND2,
42 NOR2 and 33 inverters. The next change there that needs many of them will
reach farther groups, or build them from NAND2, NOR2 and inverters.
