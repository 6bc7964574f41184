Flat timing and PLL supply IR
=============================

The top's sign-off times the partitions by their Liberty views, so it sees
no path inside a partition and none of the partitions' own clock trees. Two
checks of our own close that gap and one other. ``make flat-timing`` times
both levels as one design, and ``make pll-ir`` reads the static drop at the
PLL's supply pins from the top's sign-off IR run. Each prints one PASS or
FAIL line a case and fails make on any FAIL. A missing input is a FAIL.
Products go to ``build/flat``.

Flat timing
-----------

The session links the top's netlist with the partition's own routed netlist
in all eight places (``u_pair0`` to ``u_pair7``), reads the top's SPEF and
the partition's SPEF once for each instance (``read_spef -path``), and then
reads the top's SDC of the mode. Cells come from the kit's Liberty for the
corner, the memories from their typical views with a 10% derate in place of
the SDC's 5%, and the PLL from ``views/smb_pll_ss.lib`` or ``_ff.lib``.
Clocks are propagated and the analysis is on-chip variation, with recovery,
removal and gating checks on, as in sign-off.

We run one session for each mode and corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Libraries
     - Parasitics
   * - slow
     - SS, 0.63 V, 100 C
     - ``SS.spef`` of each level
   * - fast
     - FF
     - ``FF.spef`` of each level

ASAP7 has one RC set, so both SPEF files of a level hold the same values.

Each session fails on any of these:

- negative setup or hold slack anywhere, recovery and removal included,
- a net that has a load and can switch but carries no parasitics,
- a combinational loop,
- in function mode, an insertion delay from ``u_pll.u_pll/clk_out`` to any
  register or memory clock pin over ``FLAT_INSERTION_LIMIT_PS`` (595), or a
  skew over ``FLAT_SKEW_LIMIT_PS`` (100): the spread of the late-derated
  arrival over every register and memory clock pin of the nine levels (the
  top and each partition). The spread between the levels' mean arrivals is
  printed beside it.

Shift mode reports its clock figures from ``ref_clk`` but is not held to
these limits, which belong to the core clock. Clock gates are no sinks of
the clock figures, and memories count in the insertion and the skew but not
in the levels' means.

The summary of each case (``build/flat/MODE_CORNER/summary.rpt``) also gives
the worst paths through partition ports, sorted by the level that launches
and the level that captures, and the clock table by level. The worst
paths in full are in ``setup.rpt``, ``hold.rpt`` and the ``_boundary``
reports beside it.

Inputs
~~~~~~

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``FLAT_PAIR_RUN``
     - ``build/signoff/smb_lane_pair``, the partition's sign-off run
   * - ``FLAT_TOP_RUN``
     - ``build/signoff/fathom_smb``, the top's sign-off run
   * - ``FLAT_TOP_DB``
     - empty. A stage database of the top, whose netlist and estimated
       wires then replace the top's sign-off outputs
   * - ``FLAT_TOP_ESTIMATE``
     - ``placement``, or ``global_routing``
   * - ``FLAT_FUNC_SDC``, ``FLAT_SHIFT_SDC``
     - ``constraints/fathom_smb_func.sdc``, ``fathom_smb_shift.sdc``

From a sign-off run the check reads ``layout/final.v`` and
``parasitics/SS.spef`` and ``FF.spef``. Every result line names the top's
source, and for a database also the first 12 digits of its SHA-256.

Notes on the flat session
~~~~~~~~~~~~~~~~~~~~~~~~~

- The SDC sources the sign-off helper, whose ``at_mean_arrival`` ran
  without error in every flat session. It takes the register nearest the
  mean of every register it sees, which in a flat session means both
  levels. The top's own sign-off sees the top's registers alone. The two
  references agree only when the top tree is balanced to the partitions'
  mean, as the plan asks, so the summary prints the pin that was taken and
  the top registers' mean beside it.
- The first chain stage (``u_pair0``) has its upstream inputs tied, so the
  clock gates of its two input buffers never open in function mode. Its 250
  registers there have no clock and are listed in ``stopped_clock.txt``.
  They are counted, not failed.
- The sequential libraries are read from copies whose clock gates lose the
  condition on their clock arc, as sign-off's are. In shift mode the router's
  timer gave the same figures with the stock libraries.
- Each partition's constraints leave hold from ``rst_n`` unchecked,
  because the partition releases it through its own reset synchronizer.
  The top's constraints see the partition as a cell, so the flat session
  sets the same exception through ``u_pairN/rst_n``. Without it the
  synchronizers' removal check failed by 0.2 ps at the fast corner (Flat
  timing, run 2).
- The top's stage databases are read once in the router to write a
  netlist without taps and a SPEF of estimated wires. A net that shares a
  port's name without being on that port (``core_clk_out`` behind the clock
  mux) is renamed first, or the SPEF puts its wires on the port's net.

Results
~~~~~~~

The results below are on the outputs of the top's fifth whole sign-off (run
``top_signoff_5``, layout of run ``top_route_10`` at 064664f) and of the
partition's seventh (run ``pair_signoff_7``): both netlists and each level's
extracted SPEF from the sign-off command (run ``flat_signoff_4``). Paths
through the memories rest on their typical views.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, TNS (ps)
     - Hold WNS, TNS (ps)
     - Boundary setup, hold (ps)
     - Insertion, skew (ps)
     - Result
   * - func slow
     - +14.8, 0
     - +26.3, 0
     - +14.8, +76.6
     - 560.0, 18.6
     - PASS
   * - func fast
     - +275.1, 0
     - +9.6, 0
     - +492.9, +33.0
     - 422.8, 26.8
     - PASS
   * - shift slow
     - +128.1, 0
     - +26.3, 0
     - +6544.0, +76.6
     - 626.8, 18.6
     - PASS
   * - shift fast
     - +472.8, 0
     - +9.6, 0
     - +7010.6, +33.0
     - 461.5, 26.8
     - PASS

No endpoint fails in any session. The worst setup path is the insert bus from
the distributor into ``u_pair4``. The insertion limit is the core clock's
from the PLL output, so the shift rows, which count from ``ref_clk``, only
report theirs.

Clock arrivals at the slow corner in function mode, in ps from the PLL
output:

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Mean
     - Earliest
     - Latest
   * - top
     - 5,153
     - 489.9
     - 442.1
     - 550.7
   * - ``u_pair0``
     - 3,790
     - 505.7
     - 456.2
     - 556.9
   * - ``u_pair1`` to ``u_pair7``
     - 4,040 each
     - 505.8 to 508.5
     - 456.3 to 458.9
     - 557.1 to 560.0

The port reference that the SDC picks in the flat session is a partition
register 14.9 ps after the top registers' mean at the slow corner and 22.0 ps
after it at the fast corner. The top's flow holds the stream outputs 20 ps
past their hold budget for this (Top-level implementation, Clock tree), and
hold at the outputs is met in every session. The insertion, 560.0 ps, is
24.1 ps more than the top's clock report on the layout's own extraction
(535.9 ps): the sign-off extraction gave the trunk's wires 10 to 17% more
capacitance than the layout's own, on the layout of run ``top_route_5``.

Earlier runs: the first, on a layout routed outside the flow, missed setup on
the insert bus by 87.8 ps (``flat_signoff_1``); the third missed hold at the
fast corner by 23.5 ps at output ports (only the ten worst paths were listed
then), from the flat port reference, and insertion at 646.3 ps
(``flat_signoff_3``).

PLL supply IR
-------------

The sign-off ``ir`` check writes one row for each supply terminal to
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, and the current in every
resistor of the grid to ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``.
The PLL's row is no node of the grid. The solver puts the terminal in the
middle of the bounding box of the pin's shapes and labels it M1 (for VDD at
610.244, 295.616 um, which is over a VSS shape), and ties it through 1 mOhm
to one node on each of the four M7 shapes, the one nearest the shape's
middle, where it draws the whole of the PLL's current.

``scripts/pll_ir.py`` therefore reads the grid's nodes on the M7 shapes
themselves. It places the shapes of ``views/smb_pll.lef`` by the PLL's
placement in ``layout/final.def`` of the same run, takes every M7 node
inside them from the current file, and finds on each shape the one node
whose currents do not balance. The currents at those four nodes must add up
to the PLL's current in the check's own script (``ir/VDD.tcl``). The files
give no current its direction, so the script works outward from that node
along the shape, takes each segment's direction from the balance at the
node before it, and adds the segment's drop from the M7 sheet resistance of
the same script and the shape's width. A direction that the balance leaves
open is a FAIL, unless the current is within rounding, in which case the
worse direction is taken. The worst node of each rail is held to 2% of the
0.7 V supply of the typical corner at which the check runs.

``make pll-terminal`` runs first. It places the PLL alone on one M7 strap
fed from its north end (``tests/cases/pll_terminal.tcl``), solves it, and
passes if the terminal's voltage differs from the strap's own drop by
10 mOhm at most, so that the check's anchor still holds with the installed
solver.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``PLL_IR_RUN``
     - ``build/signoff/fathom_smb``
   * - ``PLL_IR_INSTANCE``
     - ``u_pll.u_pll``
   * - ``PLL_IR_LEF``
     - ``views/smb_pll.lef``
   * - ``PLL_IR_LIMIT_PCT``
     - 2.0
   * - ``PLL_IR_SUPPLY_V``
     - 0.7

A missing file or column, a row that does not parse, a shape without M7
nodes or with other than one node that draws current, currents that do not
balance, or a total that differs from the PLL's current is a FAIL. On run
make_signoff_3 the worst VDD node is at 0.163% (1.14 mV) of 100 and the
worst VSS node at 0.366% (2.56 mV) of 88, each in the middle of a shape and
equal to the terminal row. The nodes at the ends of the shapes lie 0.8 to
1.1 mV (VDD) and 2.0 to 2.4 mV (VSS) lower, because the solver draws the
whole 6.0 mA at those four middle nodes rather than along the shapes. On
VSS these nodes lie between two vias, 1.6 and 2.4 um of 0.544 um M7 away,
and on VDD under one.

How each check was seen to fail
-------------------------------

The flat timing faults were made on the top's clock tree database
d4f071a87da2 with placement estimates, before the reset exception was added,
except where a row names another netlist. The IR faults were made on the
top's sign-off run of make_signoff_3, or on a copy of its ``ir`` folder with
one file changed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Variable
     - Result
   * - core clock period cut from 1,176 to 1,126 ps in a copy of the SDC
     - ``FLAT_FUNC_SDC``
     - FAIL func slow, setup -8.2 ps (+41.8 ps before)
   * - partition SPEF with its nets cut after the first
     - ``FLAT_PAIR_SPEF_SLOW``, ``_FAST``
     - FAIL in all four cases, 177,446 loaded nets without parasitics
   * - no top sign-off run
     - ``FLAT_TOP_RUN``
     - FAIL in all four cases, missing ``layout/final.v``
   * - the netlist of the top's first sign-off run, whose clock mux output
       and port buffer both drive ``core_clk_out``
     - ``FLAT_TOP_NETLIST``
     - FAIL, one combinational loop through the clock tree root
   * - PLL IR on the partition's run
     - ``PLL_IR_RUN``
     - FAIL, no component ``u_pll.u_pll`` in its DEF
   * - IR limit below the figure
     - ``PLL_IR_LIMIT_PCT=0.01``
     - FAIL, VDD 0.163% and VSS 0.366% over 0.01% (PASS at 2%)
   * - VDD current file without its M7 rows
     - ``PLL_IR_RUN``
     - FAIL, no M7 node on the first VDD shape (VSS passes)
   * - VDD current file with one current written as ``1.688e-0x``
     - ``PLL_IR_RUN``
     - FAIL, the line cannot be read
   * - no VDD current file
     - ``PLL_IR_RUN``
     - FAIL, missing ``ir/VDD.current.csv``
   * - VDD current file without one M7 to M8 via at 613.444, 290.25 um
     - ``PLL_IR_RUN``
     - FAIL, 2 nodes draw current on the third VDD shape
   * - single-strap case with the solver's M7 at 0.45 in place of
       0.401 ohm per square
     - a copy of ``tests/cases/pll_terminal.tcl``
     - FAIL pll terminal, 2254.640 mOhm over 10 mOhm

A partition SPEF that is empty past its header does not parse, and the
session then stops with no result line, which make also reports as a FAIL.

Not run
-------

- Flat timing on a routed top without router markers, and on top outputs
  without the loop.
- The PLL IR check on a PLL placed other than N, S, FN or FS, which it
  refuses, and a check of the drops it rebuilds against the solver's own
  voltages on the M7 shapes, which the solver does not write.
- Pulse width and slew, capacitance and fanout limits in the flat session,
  which each level's own sign-off covers.
