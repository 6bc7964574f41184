Partition flow
==============

The partition ``smb_lane_pair`` holds two lanes, their chain stage and their
12 macros, and the top places it eight times. It is built by
``make synth-pair`` through ``make route-pair``, and ``make gds-pair`` and
``make views-pair`` write its GDS and the views that the top reads. Each
stage keeps a database and a DEF in ``build/pair/`` and is rebuilt only
when the content of its inputs changes. The tool behind each step is named
in the Tools note.

Outline
-------

The partition is 135 x 140 um. The height holds a column of two chunk
memories and a register file with the pin band below, and the width gives
the specification's 54% utilization (standard cells, taps and macros over
the core) at placement. The first cut of 130 um placed at 56.7% and a
142 um partition at 51.3%. The core keeps four rows (1.08 um) clear of each
die edge for the pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - core, 132.84 x 137.70 um in rows
     - 18,292
   * - macros (8 ``fakeram_256x64``, 2 ``fakeregfile_128x64``, 2 ``fakeregfile_64x64``)
     - 6,648
   * - standard cells, taps and end caps after placement
     - 3,279
   * - utilization after placement (the floorplan check holds 53.5 to 54.5%)
     - 54.3%
   * - utilization after the clock tree and after routing
     - 54.6%, 55.1%

The figures are release 1.3's (run pair_route_4). Its chain stage's second
upstream visit added 380 cells against release 1.0's layout (54.0% at
placement, run pair_route_3). The clock tree and hold repair add about a
point after placement. Hold cells on the scan links were the largest part of the
repair until the chains were stitched by clock branch (see Scan).

Macros
------

Each lane has two columns of macros that face each other across the lane's
logic. The west column is turned MY (pins east) and holds chunk memories 0
and 1 and the row table; the east column is R0 (pins west) and holds chunk
memories 2 and 3 and the free list. The register file stands at the south
end of its column, nearest the insert logic, and the columns hang from the
north core edge. The two lanes' inner columns stand back to back in the
middle, so the layout from west to east is: column, lane 0 logic, column,
column, lane 1 logic, column.

No two macros abut. With abutting macros the router left spacing faults and
shorts on M4 at every shared edge, so neighbours in a column and the two
inner columns keep 0.96 um (20 M4 tracks) apart.

- Lane channel width: 32.4 um between the facing columns, of which 28.4 um
  are rows after the 2 um macro halos.
- Column heights: 2 x 42.0 + 33.6 + 2 x 0.96 = 119.5 um (row table) and
  2 x 42.0 + 28.0 + 2 x 0.96 = 113.9 um (free list).
- South band: 19.2 um between the core's south edge and the lowest macro.
- Macro origins lie on the 48 nm grid, so that every M4 pin sits on an M4
  track. Narrow register files keep their pin edge in line with the wide
  chunk memories.

The script finds the macros by master name and gives each to the lane whose
row table shares the longest start of its instance name. Lanes sort by
name, lane ``2p`` going west.

Keep-outs:

- a 2 um halo around each macro, without rows;
- a soft placement blockage 2 um wide in front of each macro's pin edge,
  beyond the halo, kept free in global placement for the hold buffers;
- the south band holds no macro.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
   * - ``ins_*``, ``crd_*``, ``sts_*``, ``clk``, ``rst_n``, ``pair_index``,
       ``test_mode``, ``scan_*``
     - south
     - M5
   * - ``chain_in_*``, ``cnt_in_*``
     - west, in the south band
     - M4, M6
   * - ``chain_out_*``, ``cnt_out_*``
     - east, in the south band
     - M4, M6
   * - ``VDD``, ``VSS``
     - M6 straps
     - M6

The chain pins (297 on each side) take every track of M4 and M6 in the
band, because every second track gives only 146 places there. The router
places the pins by their connections after a first global placement.

Power grid
----------

The partition routes M1 to M6. Rails on M1 and M2 follow the rows. M5
straps (0.12 um, 5.4 um pitch) run north to south over everything, and M6
straps (0.288 um, 5.4 um pitch) are the supply pins. Over the macros a
denser set of M5 straps (2.16 um pitch) picks up the memories' M4 supply
bars, so that the narrow register files get at least two straps a rail.
The flow stops if any supply pin is unconnected or a grid is broken.

Sign-off feeds each rail over its 26 M6 pin shapes, with the memories at
3, 2.5 and 1.5 mW as the specification gives them. The partition's share of
the drop is 1% of the supply.

Scan
----

After the floorplan every ``DFFHQNx1-3`` takes its scan twin ``SDFHx1-3``
(QN only, so the chains invert), with the same name and nets, and its scan
enable on ``scan_en``. The two reset synchronizer flops keep their
asynchronous reset and stay off the chains. After a first global placement
the flops are stitched into four chains by location: each chain takes an
equal share of the flops in its own vertical strip, climbs the west half of
the strip and comes back down the east half, so both ends lie near the scan
pins. Within a half strip the chain takes the flops of one clock net at a
time (the free clock or one clock gate's output), snaking across bands of
2.16 um. A link between two branches of the tree sees their skew, so the
first stitching by location alone needed about 2,000 hold cells on scan
links. The chains hold 1,064, 1,065, 1,064 and 1,065 flops, all clocked by
``core_clk``.

Port budgets
------------

Budgets count from the mean clock arrival at the registers
(``at_mean_arrival``), with 35 ps setup and 8 ps hold uncertainty, 5%
derates on cells and nets, and 10% on the memories, which have a typical
view only. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
drives 8 fF. The minimum delays are 0 at every port.

We derived the budgets from three figures:

- clock to output of a ``DFFHQNx1`` LVT flop at the slow corner with a
  moderate load: about 70 ps, or 75 ps with the late derate;
- a repeated wire: about 45 ps per 100 um at the slow corner;
- the insert bus crosses up to 560 um from the distributor's register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay (ps)
     - Derivation
   * - ``ins_*``, ``scan_in`` (function)
     - input 330
     - 75 + 560 um x 0.45 ps/um = 327
   * - ``chain_in_*``, ``cnt_in_*``, ``chain_out_ready``, ``cnt_out_ready``
     - input 260
     - the sender's 250 ps from clock to its pin, plus the 12 um channel
   * - every output
     - output 891
     - 1,176 - 35 - 250, which leaves each output register 250 ps to its pin
   * - ``scan_in``, ``scan_out`` (shift)
     - input and output 2,800
     - the top's 2.5 ns at its scan ports plus about 300 um of top wire
   * - ``rst_n``
     - input 330, and at most 1,176 to any endpoint
     - asserted at once and released through the partition's own
       synchronizer, so no hold check
   * - ``pair_index``
     - input 0, and at most 1,176 to any endpoint
     - tied at the top, so it never switches

Across a chain link between two partitions the sender has at most
1,176 - 891 - 35 = 250 ps and the receiver 1,176 - 260 - 35 = 881 ps, so the
two budgets meet the period as long as the link's own wire stays under
about 35 ps (891 + 260 >= 1,141 + wire). Every output leaves from a
register. The top's distributor has 1,176 - 35 - 250 = 891 ps for the
560 um of credit wire back (252 ps) and its counter.

In shift mode the core clock is the 10 ns reference, ``test_mode`` and
``scan_en`` are held at 1, and the functional ports keep the same absolute
input budgets, with outputs at 10,000 - 35 - 250 = 9,715 ps. The
function-mode file holds ``test_mode`` and ``scan_en`` at 0.

Synthesis
---------

Synthesis maps to the slow-corner libraries of all three Vts. Flops are
LVT ``DFFHQNx1-3`` (each has a scan twin) and ``DFFASRHQNx1`` for the reset
synchronizer. Registers keep their names and stay even when constant or
equal, so that the register check and the equivalence check pair them.

Cells by unit come from a run that keeps every module apart, where no logic
is shared across a module's edge, so they add up to a little more than the
flat netlist of the flow (19,214 cells, 4,260 registers). Clock gates count
with their unit, macros do not.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - lane output staging (each lane)
     - 3,915 and 3,702
   * - lane input buffer (each lane)
     - 1,051 and 1,045
   * - lane free list (each lane)
     - 844 and 850
   * - lane, its own logic (each lane)
     - 782 and 774
   * - lane insert pipeline (each lane)
     - 619 and 626
   * - lane walker (each lane)
     - 174 and 176
   * - lane count pass (each lane)
     - 133 and 132
   * - chain stage, its own logic
     - 2,514
   * - chain stage FIFOs
     - 1,837 and 132
   * - partition top and reset synchronizer
     - 68
   * - flat netlist, with 12 macros and 27 clock gates
     - 19,214

Placement
---------

Global placement runs twice before the chains are stitched (cells alone,
then with the pins placed). Every port that switches then gets a buffer of
its own (522 inputs and 256 outputs), so that the top sees one known load
or driver at each pin. A third global placement, timing-driven and
routability-driven, runs at a target density of 0.6. Repair of slew,
capacitance and fanout, detailed placement and a swap pass follow. The flow
stops on a constraint that matches nothing, an unconstrained endpoint or
port, an illegal macro (overlap, off the manufacturing grid, turned by 90
degrees, outside the core) or an unconnected supply pin.

Results at the slow corner, with ideal clocks and placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, function mode
     - +52.4 ps
   * - setup TNS
     - 0
   * - hold WNS (ideal clocks)
     - +33.3 ps
   * - setup WNS, shift mode
     - +52.4 ps
   * - utilization
     - 52.6%
   * - placed cells, without taps
     - 22,033
   * - SLVT share
     - 1.9%
   * - global placement overflow
     - 0.10

The worst paths run from the chain stage's output registers to their ports
(``chain_out_count[0]`` from ``u_stage.out_fill[3]`` +52.4 ps,
``cnt_out_data[1]`` +73.8 ps, ``chain_out_data[246]`` +77.8 ps). The port
buffers cost these paths about 25 ps against the placement before them.

Clock tree
----------

The tree is built on the registers and clock gates alone, with SLVT buffers
(``BUFx4`` to ``BUFx16f``, ``BUFx24`` at the root), clock wires estimated
on M5 and a skew bound of 40 ps. Gated branches are balanced against the
free ones. The 16 clock pins of the memories are taken off the clock net
before the tree is built, since the tree builder would give them a tree of
their own. Afterwards each memory gets a ``BUFx12`` beside its clock pins.
On LVT buffers the mean register arrival was 157.1 ps and the latest clock
pin 183.7 ps at the slow corner, which left the top over its insertion
limit; on SLVT they are 136.2 ps and 163.7 ps (run ``pair_route_2``), and
the top's tree and trunk take SLVT buffers too, so that the levels' arrivals
move alike from corner to corner.

- The buffer is fed only from a branch with no clock gate behind it, because
  the memories are clocked freely in the RTL.
- The registers around the chunk memories are all gated, and the nearest
  free leaf stood up to 110 um away. The buffer is fed one level above that
  leaf's driver, so its long wire takes the place of the level it skips.

Then the constraints are read again with the tree built, so the port
budgets count from the tree's mean register arrival. Repair runs at the slow
corner for setup and the fast corner for hold, both loaded in one session
for this alone, with 10 ps of setup and 10 ps of hold kept in hand. Hold
inside the partition reads a few ps worse in flat timing across both
levels, which is what the hold margin is for. ``scan_en`` is left free in
the flow, unlike in the function-mode constraints, so that the scan links
get hold repair too. Hold repair may use the delay cells ``HB1xp67`` to
``HB4xp67``, which the bar on small cells keeps out elsewhere, and repair
of slews with a 10% margin follows it, since a weak hold cell can break a
slew limit.

Routing
-------

The router uses M2 to M6, clocks M4 to M6. Global routing stops the flow on
any overflow, and after repair on the global routes it also stops the flow
unless setup at the slow corner is within 20 ps of met and hold at the fast
corner is met. The technology has no antenna rules, and the check after
global routing finds nothing. After detailed routing, timing is repaired
once more on extracted wires with the router in the loop, to regain the hold
margin. The rows are then filled with ``FILLER`` and ``FILLERxp5`` cells of
all three Vts, without decap cells, which could break spacing to wires
placed before them. The flow stops on any router marker or wiring fault.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
     - Detailed route
   * - setup WNS, slow (ps)
     - +51.0
     - +29.3
     - +52.6
   * - hold WNS, fast (ps)
     - -2.6
     - +8.3
     - +13.2
   * - TNS (ps)
     - 0
     - 0
     - 0
   * - hold cells added
     - 416
     - 777
     - 642
   * - utilization
     - 53.1%
     - 53.3%
     - 53.5%
   * - overflow
     -
     - 0
     -
   * - router markers
     -
     -
     - 0

These are the flow's own figures (placement estimates, global routes, then
the flow's extraction) with both corners in one session. Sign-off's figures
follow below. The slew repair that follows hold repair costs a little hold,
which the next stage takes back. The worst setup paths after routing run
from the chain stage's output slots to ``chain_out_data`` (+52.6 ps). The
worst hold paths are scan links inside the FIFOs and the staging
(+13.2 ps).

GDS and views
-------------

KLayout streams the routed DEF with the platform's layer map and the cells'
GDS of all three Vts. Its technology file names the LEFs by their full
paths, since a DEF streamed from another folder loses its vias. The
memories have no layout and stay empty in the GDS.

The views for the top are written from the routed database with extracted
wires, one corner a session, because with several corners loaded every
view takes the slow clock to output. Their constraints are the
function-mode file without ``set_driving_cell``, which would be counted into
every arc of the view, and ``scan_en`` stays free, so that the views hold
the shift arcs too.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/pair/views/``
   * - abstract
     - ``smb_lane_pair.lef``
   * - slow, typical and fast timing
     - ``smb_lane_pair_slow.lib``, ``smb_lane_pair_typical.lib``,
       ``smb_lane_pair_fast.lib``

The views give the tree inside the partition as a clock tree path that
depends on the slew at the clock pin. At the slow corner its late end runs
from 176 ps for a sharp edge to 219 ps for a slow one. With a ``BUFx4``
driving the clock pin, as sign-off assumes, the mean register arrival is
181 ps (slow), 137 ps (typical) and 114 ps (fast). The top's clock budget
took 150 ps at the slow corner, so the top has about 30 ps less in hand
than it planned, about 70 ps of the 595 ps limit.

Checks
------

``make check-floorplan-pair`` holds the placed DEF to utilization, macro
orientation, the pin band, macro halos, hold strips, pin sides, layers up to
M6 with supply pins on M6, and four whole scan chains. It was seen to fail
on a copy of the placed DEF with one row table turned to R90, and it passes
on the routed DEF as well (``CHECK_DEF``), with 53.4% by its own count.
``make equivalence-pair`` proves the placed netlist equal to the RTL with
``scan_en`` held at 0.
``make early-pair`` runs the early sign-off on the placed DEF.
``make check-views-pair`` (part of ``make signoff-pair``) holds the timing
views to their corners: every clock-to-output and clock latency arc must
rise from the fast view through the typical view to the slow view at each
point of the slow view's table, each table read on its own axes. It passes
on the views of the partition's route DEF 7995e6b46645eeb4 (1,028 arc
tables), and fails on all 1,028 when the slow view is given as the fast
one, which is what the views would carry if written with several corners
loaded. Its script cases are in ``make test-scripts``.

Sign-off
--------

Sign-off reads ``build/pair/synth/synth.v``, the routed
``build/pair/route.def`` and ``build/pair/smb_lane_pair.gds``. On the final
layout (run ``pair_route_3``) the whole sign-off passes every check (run
``pair_signoff_8``); the figures below are from its report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - setup WNS, slow, function and shift mode
     - +77.7 ps
     - 0
   * - hold WNS, fast
     - +13.2 ps
     - 0
   * - port skew, slow corner
     - 23.9 ps
     - 58.8 ps
   * - clock slew, typical
     - 38.2 ps
     - 60 ps
   * - utilization
     - 54.0% at placement (``make check-floorplan-pair``), 54.9% routed as
       sign-off counts it
     - 54%
   * - IR drop, VDD and VSS
     - 0.547%, 0.536%
     - 1% (the partition's share)
   * - router and DRC markers
     - 0 and 0
     - 0
   * - power at the workload, memories included
     - 72.7 mW
     -

.. image:: images/pair_routed.png
   :alt: Routed partition, supply grid hidden

The DRC deck ran on 40 of the die's 196 windows of 10 um, as sign-off
samples a die of this size, and 19,167 markers in 14 rules that stock
blocks break too were not judged. The memories have no layout, so DRC and
LVS take them as their LEF pins. Every figure that rests on the memories'
typical view is an estimate.
