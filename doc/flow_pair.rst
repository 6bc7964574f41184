Partition flow through placement
================================

The partition ``smb_lane_pair`` holds two lanes, their chain stage and their
12 macros, and the top places it eight times. It is built by
``make synth-pair`` through ``make place-pair``, and the tool behind each
step is named in the Tools note.

Outline
-------

We started from the first cut of 130 x 140 um. Its first placement reached
56.7% utilization (standard cells, taps and macros over the core), over the
54% limit, so the partition is now 142 x 140 um, which keeps the height and
widens each lane's channel by 6 um. The core keeps four rows
(1.08 um) clear of each die edge for the pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - core, 139.84 x 137.84 um
     - 19,251
   * - macros (8 ``fakeram_256x64``, 2 ``fakeregfile_128x64``, 2 ``fakeregfile_64x64``)
     - 6,648
   * - standard cells after placement, with scan flops
     - 3,329
   * - taps and end caps
     - 94
   * - utilization after placement
     - 52.3%

The 1.7 points left below 54% are for the clock tree and hold repair. Hold
buffers at the memories' inputs are the largest part of that (about five an
input at the pin edge), so the growth must be checked again after the
clock tree.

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

- Lane channel width: (139.84 - 4 x 16.72) / 2 = 36.5 um, of which 32.5 um
  are rows after the 2 um macro halos.
- Column heights: 2 x 42.0 + 33.6 = 117.6 um (row table) and
  2 x 42.0 + 28.0 = 112.0 um (free list).
- South band: 21.2 um between the core's south edge and the lowest macro.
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

Scan
----

After the floorplan every ``DFFHQNx1-3`` takes its scan twin ``SDFHx1-3``
(QN only, so the chains invert), with the same name and nets, and its scan
enable on ``scan_en``. The two reset synchronizer flops keep their
asynchronous reset and stay off the chains. After a first global placement
the flops are stitched into four chains by location: each chain takes an
equal share of the flops in its own vertical strip, climbs the west half of
the strip and comes back down the east half, so both ends lie near the scan
pins. The chains hold 1,064, 1,065, 1,065 and 1,065 flops, all clocked by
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
flat netlist of the flow (19,229 cells, 4,263 flops):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - lane output staging (each lane)
     - 4,044 and 3,979
   * - lane input buffer (each lane)
     - 1,043 and 1,048
   * - lane free list (each lane)
     - 846 and 850
   * - lane, its own logic (each lane)
     - 846 and 847
   * - lane insert pipeline (each lane)
     - 634 and 630
   * - lane walker (each lane)
     - 183 and 185
   * - lane count pass (each lane)
     - 132 and 134
   * - chain stage, its own logic
     - 2,871
   * - chain stage FIFOs
     - 1,864 and 130
   * - partition top and reset synchronizer
     - 69
   * - flat netlist, with 12 macros and 27 clock gates
     - 19,229

Placement
---------

Global placement runs twice before the chains are stitched (cells alone,
then with the pins placed), and once more, timing-driven and
routability-driven, at a target density of 0.6. Repair of slew,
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
     - +84.1 ps (target -59 ps or better)
   * - setup TNS
     - 0
   * - hold WNS (ideal clocks)
     - +2.1 ps
   * - setup WNS, shift mode
     - +84.1 ps
   * - utilization
     - 52.3%
   * - placed cells, without taps
     - 21,394
   * - SLVT share
     - 4.4%
   * - global placement overflow
     - 0.10

The worst paths run from the chain stage's output registers to their ports
(``cnt_out_data[3]`` +84.1 ps, ``cnt_out_valid`` +88.5 ps,
``chain_out_data[142]`` +91.8 ps), then from ``u_stage.up_skipped[0]``
through the packing logic to an output slot (+97.2 ps) and from the
walker's row to the staging's room count (+97.4 ps). In an earlier state of
the RTL the worst path ran from the lane staging's ``col_avail`` through the
chain stage's packing logic, about 30 gates deep, back to the staging slots
(+80.6 ps).

Checks
------

``make check-floorplan-pair`` holds the placed DEF to utilization, macro
orientation, the pin band, macro halos, hold strips, pin sides, layers up to
M6 with supply pins on M6, and four whole scan chains. It was seen to fail
on a copy of the placed DEF with one row table turned to R90.
``make eqcheck-pair`` proves the placed netlist equal to the RTL with
``scan_en`` held at 0. ``make early-pair`` runs the early sign-off on the
placed DEF.

Not done yet: clock tree, hold at the fast corner, routing and extraction.
Every figure that rests on the memories' typical view is an estimate.
