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

The sign-off ``ir`` check writes the voltage of every supply pin to
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` in its output folder.
``scripts/pll_ir.py`` finds the rows of ``u_pll.u_pll`` with the net's own
terminal, takes the lowest VDD and the highest VSS voltage, and gives each
as a drop in percent of the 0.7 V supply of the typical corner at which the
check runs. The limit is 2% on each pin.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``PLL_IR_RUN``
     - ``FLAT_TOP_RUN``
   * - ``PLL_IR_INSTANCE``
     - ``u_pll.u_pll``
   * - ``PLL_IR_LIMIT_PCT``
     - 2.0
   * - ``PLL_IR_SUPPLY_V``
     - 0.7

A missing file, a file without the expected columns, or no pin of the
instance in it is a FAIL. The top has no sign-off run yet, so the PLL's drop
has not been measured. On the partition's run the check fails as it must,
with no pin of ``u_pll.u_pll`` in either file.

How each check was seen to fail
-------------------------------

The flat timing faults were made on the top's clock tree database
d4f071a87da2 with placement estimates, before the reset exception was added,
except where a row names another netlist. The IR faults were made on the
partition's sign-off run.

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
     - FAIL, no pin of ``u_pll.u_pll``
   * - IR limit below the figure, with a chunk memory of the partition in
       place of the PLL
     - ``PLL_IR_INSTANCE``, ``PLL_IR_LIMIT_PCT=0.1``
     - FAIL, VDD 0.162% and VSS 0.167% over 0.1% (PASS at 2%)

A partition SPEF that is empty past its header does not parse, and the
session then stops with no result line, which make also reports as a FAIL.

Not run
-------

- Flat timing on a routed top without router markers, and on top outputs
  without the loop, and the PLL's IR drop, which waits for the ir check of
  the top's sign-off run.
- Pulse width and slew, capacitance and fanout limits in the flat session,
  which each level's own sign-off covers.
