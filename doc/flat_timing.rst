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
  register over ``FLAT_INSERTION_LIMIT_PS`` (595), or a spread of more than
  ``FLAT_SKEW_LIMIT_PS`` (100) between the mean register arrivals of the
  nine levels (the top and each partition).

Shift mode reports its clock figures from ``ref_clk`` but is not held to
these limits, which belong to the core clock. Memories and clock gates are
no sinks of the clock figures, as in sign-off.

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

The top's first sign-off run read a layout that was routed outside the flow
and still has router markers. On its outputs all four sessions fail on a
combinational loop through the root of the core clock tree, because the clock
mux output and the port buffer both drive ``core_clk_out`` in its netlist.
With that net renamed by hand, function mode at the slow corner misses setup
by 87.8 ps on the insert bus into ``u_pair3`` and insertion by 6 ps, and the
other three cases pass. The top's own sign-off gives the same insert bus
path -89.8 ps from the partition's view (Flat timing on the top's sign-off
outputs, run 1).

The results below are on the top's latest clock tree database (``build/top/cts.odb``, 785853a9541d) with placement
estimates for the top's wires, and on the outputs of the partition's passing
sign-off run (Partition sign-off, run 4). They are estimates until the top's
own sign-off outputs exist, and paths through the memories rest on their
typical views.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, TNS (ps)
     - Hold WNS, TNS (ps)
     - Boundary setup, hold (ps)
     - Insertion, skew (ps)
     - Result
   * - func slow
     - +30.0, 0
     - +25.4, 0
     - +87.5, +70.0
     - 606.0, 32.4
     - FAIL (insertion)
   * - func fast
     - +275.3, 0
     - +10.0, 0
     - +498.9, +12.7
     - 410.4, 30.0
     - PASS
   * - shift slow
     - +114.7, 0
     - +25.4, 0
     - +6790.6, +70.0
     - 648.6, 32.4
     - PASS
   * - shift fast
     - +455.0, 0
     - +10.0, 0
     - +7102.1, +12.7
     - 432.6, 30.0
     - PASS

The worst setup across a partition boundary is the insert bus from the
distributor to ``u_pair3``. The worst hold across one is the collect chain
from ``u_pair7`` into the merger.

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
     - 523.9
     - 375.5
     - 582.2
   * - ``u_pair0``, ``u_pair7``
     - 3,790, 4,040
     - 517.0, 516.4
     - 469.8
     - 571.8
   * - ``u_pair1``, ``u_pair6``
     - 4,040
     - 547.8, 548.0
     - 499.3
     - 605.2
   * - ``u_pair2``, ``u_pair5``
     - 4,040
     - 525.8, 525.6
     - 478.6
     - 581.4
   * - ``u_pair3``, ``u_pair4``
     - 4,040
     - 548.4, 548.8
     - 499.8
     - 606.0

The findings are:

- Insertion is 606 ps at the slow corner against the 595 ps limit, at a
  register of ``u_pair4``. The partitions add about 150 ps to their clock
  pins, so the top's tree must bring the pins of ``u_pair1``, ``u_pair3``,
  ``u_pair4`` and ``u_pair6`` in by at least 11 ps.
- Skew between the level means is 32 ps, and the port reference that the
  SDC picks lies 5 to 9 ps after the top registers' mean, which the top's
  own sign-off takes.

Flat timing, run 1 records the clock tree database before this one
(d4f071a87da2). There the top's registers arrived 27 to 55 ps after the
partitions', which moved the flat port reference 28 to 37 ps earlier and
made both ready inputs miss hold at the fast corner by up to 2.4 ps.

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
