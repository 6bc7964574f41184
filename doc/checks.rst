Project checks
==============

Three checks cover targets that the sign-off command does not measure: a
scan shift through every chain of a netlist, a four-state simulation of the
top after its resets, and the share of SLVT cells in a layout. The layout
figures further down cover the floorplan, the clock and the hand-off. Each is a make
target that prints one PASS or FAIL line with its figure and fails on FAIL.
A missing input is a FAIL, and so is a simulation that does not finish. No
target rebuilds the layout that it reads, so the layout stages must run
first. Products go to ``build/checks``.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Limit
   * - ``scan-shift-pair``
     - ``build/pair/route.v``, partition floorplan check log
     - every chain exact, lengths as counted by the floorplan check
   * - ``scan-shift-top``
     - ``build/top/route.v`` or ``place.v``, the partition netlist, both
       floorplan check logs
     - the same, for all 35 chains
   * - ``four-state``
     - RTL of ``fathom_smb`` with the models
     - no control output unknown after reset
   * - ``slvt-share-pair``
     - ``build/pair/route.def``
     - ``SLVT_LIMIT``, 32% of cells
   * - ``slvt-share-top``
     - ``build/top/route.def`` or ``place.def``
     - ``SLVT_LIMIT``, 32% of cells

``make checks`` runs all five.

Scan shift
----------

The netlist is copied without its taps, fill and decaps, and every cell of
the L and SL flavours is mapped to its R twin, because the kit ships Verilog
models of the R cells alone and the function is the same. Memories run on
their models. The harness holds ``test_mode`` and ``scan_en`` at 1 and every
other input at a known value, and shifts a random pattern into all chains at
once from an unknown start, one bit each 10 ns cycle.

Before the run, each chain is traced in the netlist from ``scan_in[n]`` to
``scan_out[n]`` through the scan input of each flop and any buffers or
inverters on the links. The trace gives the number of flops and the
polarity. Every flop holds QN only, so a chain with an odd number of flops
inverts. The check then requires:

- the traced count equal to the count in the floorplan check's log,
- the pattern at ``scan_out[n]`` equal to the pattern at ``scan_in[n]``
  exactly that many shifts later, with the traced polarity, for at least
  one more chain length after the first full flush,
- no known bit at ``scan_out[n]`` before that many shifts.

At the top, the partition's routed netlist is placed in all eight
partitions, so chains 0 to 31 are checked end to end through the top's pins.
The PLL is replaced by a silent model, because shift mode clocks the core
from ``ref_clk`` through the test clock mux, and shifting moves random bits
through ``PLL_CFG`` and ``PLL_CTRL.hold``, which made the behavioural model
stop the run with an error on a zero setting. ``ref_clk`` and ``axi_clk`` run in phase at 10 ns.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Chains
     - Flops a chain
     - Result
   * - partition
     - routed
     - 0 to 3
     - 1,009, 1,010, 1,009, 1,010
     - PASS, 2,084 shifts
   * - top
     - routed, with the routed partition
     - 0 to 31
     - 1,009 and 1,010 in turn
     - PASS, 5,198 shifts
   * - top
     - routed
     - 32, 33, 34
     - 2,566, 2,567, 158
     - PASS

The figures are from ``make checks`` on runs ``pair_route_2`` and
``top_route_10``.

Chains of 1,009 and 2,567 flops come out inverted. The partition run takes
about 4 s and the top run about 8 s on three threads.

We saw the check fail on copies of the netlists in ``build/checks/bad``,
which are not kept:

- two links swapped between chains 0 and 1 of the partition: both chains end
  on the other's output, and about half of the bits are wrong,
- the scan input of flop 500 of chain 2 tied low: the trace stops there, and
  500 known bits come out before the chain length,
- two links swapped between chains 32 and 33 of the top: the same faults as
  in the partition,
- a missing netlist or log, and missing cell models, each give FAIL.

Four-state reset
----------------

The harness instantiates the RTL top with the clock gate, memory and PLL
models and starts with every register and memory unknown. Every input is
held at a known value, with no traffic. Both resets are low from time 0 and
rise at their minimum lengths from the interface specification (Clocks and
resets): ``axi_rst_n`` after 8 ``axi_clk`` cycles (18.816 ns) and
``sys_rst_n`` after 100 ns, each on a falling clock edge.

The AXI4-Lite outputs are watched from the rise of ``axi_rst_n``. The core
outputs are watched from the 34th rising edge of ``core_clk_out`` after the
128th ``ref_clk`` edge that follows the rise of ``sys_rst_n``. That is where
the lock has passed its two-edge synchronizer and the 32-cycle count has
ended. A fault is counted at every change to an unknown value and at every
rising edge of the domain's clock with an unknown value, for 3,000 core
cycles.

We count these as control outputs, which must be known at all times after
reset:

- ``s_axis_tready``, ``m_axis_nz_tvalid``, ``m_axis_offset_tvalid``,
- ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
  ``s_axil_arready``, ``s_axil_rvalid``,
- ``core_clk_out`` and ``scan_out``.

``tlast``, ``tkeep``, ``bresp`` and ``rresp`` qualify a transfer, and AXI
lets them take any value while their valid is low. We still hold them to be
known at all times after reset, which is the default
(``FOUR_STATE_ARGS=+qualifiers_always``). The data buses ``tdata`` and
``rdata`` are checked only while their valid is high.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - RTL before ``tkeep`` and ``tlast`` followed ``tvalid``, qualifiers at
       all times
     - FAIL, 3,000 of 3,000 core cycles
   * - RTL as committed, qualifiers at all times
     - PASS, 3,000 core and 2,093 AXI4-Lite cycles
   * - merger with the reset of ``out_fill`` removed
     - FAIL, 2,997 of 3,000 core cycles
   * - register block with the reset of ``rvalid_reg`` removed
     - FAIL, 2,091 of 2,093 AXI4-Lite cycles

The first run failed because ``m_axis_nz_tlast``, ``m_axis_nz_tkeep``,
``m_axis_offset_tlast`` and ``m_axis_offset_tkeep[7:4]`` came from output
slots without a reset and stayed unknown until the first beat. Both output
units now hold ``tkeep`` and ``tlast`` at 0 while ``tvalid`` is low.
``bresp`` and ``rresp`` are known at all times. The two removed resets were
made in scratch copies of the units under ``build/checks/bad``, passed in
with ``FOUR_STATE_RTL``. The run issues no transfer, so outputs are seen
only in their idle state after reset.

SLVT share
----------

The script counts the components of a DEF whose master is an ASAP7 standard
cell, leaves out taps, fill and decaps, which carry no logic, and keeps tie
cells, which the netlist needs. Macros, the PLL and the partition instances
are not standard cells. A master ending in ``_SL`` is SLVT.

.. list-table::
   :header-rows: 1

   * - Layout
     - SLVT cells
     - Cells
     - Share
   * - partition, routed (run ``pair_route_2``)
     - 575
     - 22,002
     - 2.61%
   * - top, routed (run ``top_route_10``)
     - 11,040
     - 41,249
     - 26.76%

Over the whole design, with eight partitions and the top, the share is
15,640 of 217,265 cells (7.20%). The clock buffers of both levels, the
partitions' clock trunk and the insert bus's launch flops are SLVT for
timing. We saw the check
fail with ``SLVT_LIMIT=0.4`` on the partition and on a missing DEF.

Layout figures
--------------

Further targets read the routed layouts or the sign-off command's own
results, and fail on a missing input.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Fails when
   * - ``check-floorplan-pair``
     - the placed partition
     - utilization outside 53.5 to 54.5%, a macro turned by 90 degrees, a
       pin off its side, a chain short of the scan flops (seen on the
       142 um placement, 51.3%)
   * - ``clock-report-top``
     - routed top, the partition's clock report, one corner a session
     - insertion over 595 ps or skew over 100 ps at either corner (seen
       with a 50 ps limit, and on a partition report without its sink
       range)
   * - ``pll-ir``
     - the voltage and current files of the top's sign-off ir check, its
       DEF and the PLL's LEF, after ``pll-terminal`` on a single strap
     - a drop over 2% on a node of the PLL's M7 supply shapes, a missing
       file, a row that does not parse, a shape without M7 nodes, currents
       that do not balance (seen on each), or a terminal tie over 10 mOhm
       (seen on a wrong sheet resistance)
   * - ``check-handoff``
     - ``build/handoff``
     - a missing view, ports that differ between LEF, Liberty, netlist and
       SDC, an outline that differs between LEF and GDS (seen on a LEF with
       one pin renamed), a scan port without its arcs to the clock of its
       shift budget (seen on a shift model with ``scan_in[3]`` renamed, on
       the function model in place of the shift model and on a partition
       view without the arcs of ``scan_out[1]``), a library name used
       twice, a corner's nominal conditions unlike the PLL view's, or a
       clock port that is no clock pin (seen on each)
   * - ``check-spares-top``
     - the routed top's connectivity, its placed DEF and the spare plan
       that placement writes
     - a spare missing, of another master or not in the plan, an input off
       its group's tie nets, an output connected, a flop's clock pin off a
       clock net, no group on ``axi_clk``, or a placed top cell over 45 um
       from a group
   * - ``check-eco-except`` (flow of commit 5b45147)
     - the ECO stage's record of changes
     - the removed cells that ``signoff/fathom_smb_eco1.except.toml``
       excepts from the frozen placement differ from the ones that this
       build removed (seen with one name taken out)
   * - ``clock-report-eco`` (flow of commit 5b45147)
     - routed ECO top and the released top's clock report
     - the limits of ``clock-report-top``, or an insertion or skew figure
       at either corner that differs from the released top's (seen with
       the released fast skew changed by 0.1 ps)
   * - ``budget-slack-top``
     - routed top, both modes and corners
     - a partition port group that matches no pin or no path
   * - ``cell-kinds``
     - the stage DEFs of both levels
     - a missing DEF or one without components

The flow of commit 5b45147 runs the same checks on the layouts of releases
1.1 and 1.2: ``make checks-eco`` points scan shift, the SLVT share and the
floorplan check at ``build/eco`` and the four-state check at the patched RTL,
``flat-timing-eco`` and ``pll-ir-eco`` read the ECO configuration's sign-off
results, and the targets ending in ``-spare`` and ``-eco2`` do the same for
release 1.2's two tops.

Skew in the clock report is the spread of the rising edge's arrival over
every register and memory clock pin of the top and the eight partitions,
each taken with the late derate, as insertion is. The partition's side comes
from its views' clock report, which gives its earliest and latest such
arrival behind its clock pin. The report also prints the spread between the
levels' mean arrivals and the spread from the early-derated earliest pin to
the late-derated latest one, which counts the derates' difference on the
shared trunk and is not held to the limit.

Drop count clear run
--------------------

The run ``drops_clear`` checks the clear of ``DROPS[l]``. It runs with the
others in the bench check.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``drops_clear`` (seed 12)
     - Each lane's count is cleared alone, in random order, by writes of
       any value and strobe, and reads 0 in the first access after. The
       other counts, ``OVERFLOW``, ``WINDOWS`` and ``SCRATCH`` are read
       unchanged after each clear, and writes to 0x03C, 0x080, ``SCRATCH``
       and ``WINDOWS`` leave the counts alone. In four lanes a drop comes
       one core cycle before, in and after the cycle of the clearing write,
       and the count reads 0, 1 and 1. A count saturated at 0xFFFF is
       cleared to 0, counted to 0xFFFF again and held there while the lane
       still drops, and cleared there in mid-stream. Writes to ``DROPS`` in
       core reset, under ``PLL_CTRL.hold``, under ``sys_rst_n`` and pending
       when ``sys_rst_n`` falls, answer SLVERR and leave ``PLL_CTRL``,
       ``PLL_CFG`` and the counting after the reset as they were.

The sign-off command does not let a testbench reach inside the design, so
the clearing cycle is found from the ports. In simulation ``core_clk`` runs
at exactly twice ``axi_clk`` with a fixed phase, which each probe checks, so
a write taken in a given ``axi_clk`` cycle is served in a fixed core cycle. A lone record of
a new row in a full lane is dropped a fixed number of cycles after it is
taken. A binary search over the cycle in which the record is taken finds
the first at which the ``OVERFLOW`` flag survives its own clear, which puts
the drop in the clearing cycle (interface note, Requests that meet). A
write to ``DROPS`` is served in the same core cycle of the same crossing,
so a record taken at that point meets it. The run counts one such meeting
in each probed lane and fails if a lane has none. In a scratch copy of the
testbench that also watched the core's access strobe and the lanes' drop
bits, each of these probes had its drop in the cycle of the write, on
release 1.0's RTL and on release 1.1's.

What the run leaves out:

- A refused write cannot be told from an applied one by the counts, because
  the core reset clears them. Only the answer and the AXI4-Lite side are
  checked.
- The meeting is probed in four lanes, and the saturated count is taken
  in one lane. The two saturated windows take 163 of the run's 202 us of
  simulated time.

We saw the run fail on release 1.0's RTL, which has no clear, and on
scratch copies of the counter with one fault each: a clear that wins over a
drop in its cycle (the count read 0 where 1 was expected, in each probed lane), a drop that
wins over the clear (2), a clear that loads 1, a clear of the neighbouring
lane, a clear by a write to any core register, and a clear by a read.

Clear at saturation
~~~~~~~~~~~~~~~~~~~

The ``drops_clear`` run also clears a saturated count against a drop. Once
the four probed lanes have had their meeting found and their three probes, they take 65,535 more dropped records
together, one a lane in every beat, and each must read 0xFFFF. Each lane is
then cleared by a write that meets one more dropped record, and the first
read after the write must give exactly the count below. A last ``OVERFLOW``
probe in each lane shows that the drop still meets the clear.

.. list-table::
   :header-rows: 1

   * - Probed lane
     - Drop against the clear at 0xFFFF
     - ``DROPS`` after
   * - first, second
     - in the clearing core cycle
     - 1
   * - third
     - one core cycle before
     - 0
   * - fourth
     - one core cycle after
     - 1

The run passed on the release 1.2 sources (seed 12, lanes 0, 15,
6 and 4, a probe record taken 33 core cycles in meets the clear, 282 us
simulated in 13 s), and so do the other eleven runs, in the bench check of
the metal-only ECO's sign-off configuration (``--only bench``). The earlier
form of the release 1.2 patch, which dropped the reset from the start terms
(design review L23), gave the same figures. The patched testbench also
passes on the release 1.1 RTL. The saturation adds 80 us of simulated time.
We saw it fail on a scratch copy of the counter whose clear keeps the drop
only below 0xFFFF (``DROPS`` 0 where 1 was expected, in both meeting lanes).
The run without the clear at saturation passes that copy.

Reset enables
-------------

``make check-reset-enables RESET_CHECK_NETLIST=FILE`` reads a synthesized or
routed top netlist and fails if any input of the register crossing's hold
registers (``write``, ``address``, ``write_data``) lies in the combinational
fan-out of the AXI reset synchronizer. The request flop is reached by
design, because its start keeps the reset (design review L23), and is only
printed as a note. The synchronizer is found as the registers of
``u_reset_axi``, which must be reached from ``axi_rst_n`` and form a chain
of stages. The fan-out of the last stage's output is traced forward through
every combinational cell, and through a clock gate from its enable and test
pins to its gated clock. It stops at register and black-box inputs and at
ports.

- Pin directions, registers and clock gates come from the SS Liberty of the
  three flavours. The partition and the PLL take their directions from their
  LEF. Any other master without Liberty is a black box, with its pins'
  directions read from the netlist: a pin on a net that has another driver
  is an input.
- Every input of a hold register counts, except its scan data input ``SI``,
  which the flop ignores in functional mode. A reached ``SI`` is printed as
  a note. ``SE`` counts because it selects between the inputs.
- The check fails if it finds no synchronizer, not exactly one request
  flop, fewer than 40 hold registers, or a fan-out that reaches no register
  at all.

``make signoff`` runs the check on the routed top, which must pass. The
netlists of releases 1.1 and 1.2 were checked by the flow of commit
5b45147, which builds them: ``make reset-enables-eco2`` there runs it on the
metal-only ECO's routed netlist, which must pass, and on the routed
spare-cell base, which has release 1.1's function and must fail. The other
netlists were checked with ``make check-reset-enables`` and
``RESET_CHECK_NETLIST`` set to the netlist.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers in the fan-out
     - Hold registers reached
     - Cells to the request flop
     - Cells to the hold registers
     - Result
   * - release 1.1, synthesized
     - 150
     - 43 of 43
     - 8
     - 5 to 9
     - FAIL
   * - release 1.1, routed ECO
     - 150
     - 43 of 43
     - 10
     - 6 to 12
     - FAIL
   * - spare-cell base, routed (run spare_base_1)
     - 150
     - 43 of 43
     - 8
     - 5 to 10
     - FAIL
   * - release 1.2, synthesized
     - 107
     - none of 43
     - 8
     -
     - PASS
   * - metal-only ECO, routed (run eco2_route_1)
     - 107
     - none of 43
     - 8
     -
     - PASS
   * - release 1.3, routed (run make_signoff_7)
     - 107
     - none of 43
     - 8
     -
     - PASS
   * - release 1.4, routed (run top_signoff_8)
     - 107
     - none of 43
     - 8
     -
     - PASS
   * - release 1.5, routed (run make_signoff_9)
     - 107
     - none of 43
     - 8
     -
     - PASS

In release 1.2 the fan-out reaches the request flop, the registers of
``smb_regs`` that the RTL resets from ``axi_rst_n``, and five handshake
outputs. A routed netlist takes about 15 s and a synthesized one about 6 s.

``make test`` runs ``test-reset-enables``, which holds the check to nine
cases on six small hand-written netlists in ``tests/cases/reset_enables``,
and each must give exactly its expected lines. Release 1.1 in synthesized
and routed form (scan flops, clock and reset buffers, tie, fill and tap
cells, the PLL and an unknown partition) must fail, and so must hold
registers behind a clock gate whose enable takes the reset. The cases
``release_1_2_synth`` and ``release_1_2_route`` model the first form of the
release 1.2 fix, in which the reset reaches neither the request nor the
hold registers, and ``release_1_2_final_synth`` models the landed structure,
in which the request is noted and no hold register is reached. All three
pass. Three more inputs, on which the check cannot run, must fail.

The check reads structure only. The timed run below shows the race itself.

Timed register crossing at an AXI reset
---------------------------------------

``make gls-l18`` runs the routed top with its layout delays and steps the
fall of ``axi_rst_n`` across the ``axi_clk`` edge that starts a core
access (design review L18). It belongs to the flow of commit 5b45147, which
builds the two release 1.2 layouts that differ in metal alone, and is not
part of the current flow. The layouts are the spare-cell base, which has
release 1.1's function, and the metal-only ECO, which has release 1.2's. For each corner an SDF is written
from the routed DEF with the sign-off command's extracted parasitics of that
layout (``flow/gls/sdf.tcl``), with the corner's own cell delays and without
the 5% OCV derate. The simulator takes the late values.

- The kit's simulation models are of the regular flavour only, so the
  netlist and the SDF both name each L and SL cell by its R twin, which
  keeps the L or SL cell's own delays.
- Timing checks are off, so a flop takes whatever its data pin holds at its
  clock pin's edge instead of going unknown. Times are kept to 1 ps.
- The crossing lies wholly in the top (``smb_regs``, ``smb_core_regs`` and
  the AXI reset synchronizer). The eight partitions are stand-ins that drive
  only their drop status. The PLL runs on the project's behavioural model,
  at the rate that the netlist's ``PLL_CFG`` sets after reset. The SDF
  entries of both are left out.

Each step of the sweep is a restart of the AXI side:

- three drops are counted on lane 1, a write to 0x044 clears ``DROPS[1]``,
  and two more drops are counted,
- a second access to ``SCRATCH`` (0x010) is taken, a read in one run and a
  write of 0x12345678 in the other, and ``axi_rst_n`` falls at the step's
  offset from the ``axi_clk`` edge at which it starts,
- the reset is held for 20 cycles and released, and ``DROPS[1]`` is read
  back.

Offsets run from -1,000 ps to +200 ps in 2 ps steps, 601 steps a run, and
are taken at the ports. The core domain is not reset between steps. At
every core clock edge at which the core takes an access (its synchronized
request high and ``acknowledge_reg`` low) the harness records ``write``,
``address`` and ``write_data`` as the core sees them. A step passes when the
core took no access, or the second access whole, and ``DROPS[1]`` reads 2.
An access that clears ``DROPS[1]`` again counts as repeated, any other as
mixed. The target passes only if the ECO shows neither at any offset and
the base shows at least one.

Run ``gls_l18_1`` (commit c27560a, all three corners, with a PLL stand-in
of its own) took 2 min 34 s, with about 7 s for each SDF and 40 s for each
run on one thread, four runs at a time. Run ``gls_l18_3`` repeated it on the
project's PLL model and printed the same summary lines.

.. list-table::
   :header-rows: 1

   * - Layout
     - Corner
     - Read: failing steps
     - Write: failing steps
     - Offsets of the whole access
   * - spare-cell base (1.1)
     - SS
     - 0
     - 56 mixed, -356 to -246 ps
     - read from -356 ps, write from -244 ps
   * - spare-cell base (1.1)
     - TT
     - 0
     - 38 mixed, -232 to -158 ps
     - read from -230 ps, write from -156 ps
   * - spare-cell base (1.1)
     - FF
     - 0
     - 28 mixed, -160 to -106 ps
     - read from -158 ps, write from -104 ps
   * - metal-only ECO (1.2)
     - SS
     - 0
     - 0
     - both from -348 ps
   * - metal-only ECO (1.2)
     - TT
     - 0
     - 0
     - both from -224 ps
   * - metal-only ECO (1.2)
     - FF
     - 0
     - 0
     - both from -154 ps

At earlier offsets the core takes no access, apart from the mixed ones of
the base's write runs. The split comes from the delays after the reset
port, measured in the SS runs:

.. list-table::
   :header-rows: 1

   * - Layout and second access
     - Request flop D
     - ``write`` hold register D
     - Clock at both flops
   * - base, read
     - 452 ps
     - 586 ps
     - 94 ps
   * - base, write
     - 452 ps
     - 340 ps
     - 94 ps
   * - ECO, read or write
     - 443 to 444 ps
     - does not move
     - 94 ps

In release 1.1 a write's ``start_write`` falls at the data input of
``write`` 112 ps before ``start_core`` reaches the request flop. For offsets
between those two arrivals the request rises while ``write`` and
``address`` have already taken the values of no start, so the core makes a
read of 0x000 or 0x010 that carries the write's data, and ``SCRATCH`` is
never written. On a read the order is the other way round: the request flop
sees the reset 134 ps before the hold registers, so the request is dropped
first and the previous clear is never repeated. Static timing puts the
longest reset paths of the base at 663.5 ps to the request flop and
797.4 ps to ``write`` at SS, the latter through a BUFx5 that drives the 43
hold registers' enable. The run's delays are shorter, since only the paths
that switch count. In release 1.2 the hold registers' inputs do not depend
on the reset, and at every offset the core takes either nothing or the
whole second access.

What the run leaves out:

- The repeat of the clear that L18 names was not seen on this base at any
  corner, since the reset reaches the request flop first on a read. The
  harness would count it, but no step took that branch.
- The three SPEF files of each layout come from one extraction, so only the
  cell delays change with the corner.
- The SDF stage fails when the parasitics leave a net partly annotated. The
  build's sign-off parasitics of the ECO had been extracted before the
  fan-out step moved the hold registers' enable and its complement onto
  spare buffers, and 107 of their pins had no wires. For this run they were
  extracted again from the ECO's route DEF by the sign-off command's
  parasitics check alone. A trial with the old ones gave the same
  verdicts, with the ECO's last step without an access 2 ps away at TT and
  FF.
- The partitions' logic, the PLL's own delays and the SDF's 4,566 wire
  entries to their pins are not simulated. The core clock's phase against ``axi_clk`` is not swept.
- With timing checks off, a flop that samples inside its setup or hold
  window takes a clean value, so the run shows the outcome of each order of
  arrival, not metastability.

Open points
-----------

- The netlist runs have no timing, so they show the chain order and
  polarity, not hold on the links.
- The floorplan check's log must come from the same layout as the netlist.
  The check holds the two to each other but does not compare their dates.

Surviving mutants
-----------------

The sign-off command's mutant draws passed their bars at both levels, and
we looked at each mutant that survived. None of them changes what is seen at
the ports. The draw at the top on release 1.5's sources (run
make_signoff_9) catches 26 of 30 and 19 of 20 in control logic, as on
releases 1.3 and 1.4, and leaves the free-list read enable, the walker's
empty flag and the core registers' error term below, and two in the chain
stage's upstream runs:

- First upstream run, its first element forced present: ``up_ends`` still
  reads the true run, and the first element always equals ``!head_spent``
  whatever the offset. The run is read only in the first three steps, and
  there it is ignored whenever upstream is a marker, which is exactly when
  ``head_spent`` holds.
- Second upstream run, position 5 forced present for a first run of three
  from offset 0: the gate matters only when the next upstream beat holds
  exactly one entry without an end-of-group mark. A stage sends a short beat
  only when a group turns out empty or the window ends, and both close the
  beat's last group with its mark, so no stage sends such a beat. A scratch
  probe over every testbench run saw none. The end of run ``windows`` gives
  every stage a lone upstream entry before its second upstream visit, and a
  scratch copy with the second run's first element forced present at
  position 5 fails there (a pair out of place in window 36).

The earlier draws left these, each argued below:

- Free-list read enable stuck at 1: the read and write addresses never meet,
  and read data is used only in the cycle after a real refill.
- Chain stage upstream run, and the upstream empty-group count (``up_left``,
  two mutants): they show only with two or more empty groups in one upstream
  beat, and no stage ever sends more than one, since pair 0's upstream is
  tied to zero.
- Walker's empty flag in the row step: nothing is issued in that cycle, and
  the flag is read only with its valid.
- Core registers' error term with ``SCRATCH``, ``WINDOWS`` and
  ``OVERFLOW`` stuck at a hit: the register block sends the core only
  accesses to those registers and to ``DROPS``, so the error is 0 for every
  access that reaches the core, mutant or not.
- Staging output gate always enabled: only the data register of an
  empty-row marker changes, and the chain stage never takes a marker's data.
- Staging occupancy bit 4 inverted: it matters only with seven or more
  entries in the slots and in flight, which a scratch induction proof shows
  the room counter rules out at ``STAGE_DEPTH`` 6.
- Input buffer entry 4 always enabled: the mutant reloads entry 4 with the
  incoming record in every cycle, so it shows only if a record stays in the
  buffer past the cycle after it was written, and no input at the ports
  allows that. A lane pops in every cycle in which it inserts, and records
  reach it only then: it hands out its six credits only once it inserts,
  and after a window's last record the input stage holds ``s_axis_tready``
  low until every lane has reported done, so nothing arrives during
  compaction. After compaction a lane refills its free-list cache and
  inserts again at most five cycles after its ``sts_done``, and the next
  window's first record reaches it six cycles after the last ``sts_done`` at
  the earliest. Output backpressure only lengthens compaction, and a core
  reset clears the buffers and the credit counters together.

  ``make prove-input-buffer``, which runs outside CI and ``make test``,
  checks this with SymbiYosys on the RTL of the top as it stands in
  ``rtl/``, by k-induction (Yices) and, for part pool, by property-directed
  reachability (ABC). It proves for lane 0
  of pair 0 that the buffer never holds more than one record, that the lane
  pops in every cycle in which it holds one, and that every pop, those at
  entry 4 included, reads an entry written in the cycle before, when the
  mutant loads the same record. The lane, the input stage, the distributor
  and the reset tree are kept. The nonzero stream and ``sys_rst_n`` are free
  in every cycle, AXI-Stream rules included, and so are the PLL's lock, the
  memories' read data, the other fifteen lanes' credit returns and done
  flags (lane 0's too in part pool, which reads no state of the lane), and
  the chain stage's take and ready signals to lane 0. Clock gates
  are taken as load enables. Two assumptions are made: test mode is off,
  since in test mode every gate is open, mutant or not, and the design
  starts in reset. The proof has three parts, and each later part takes the
  earlier parts' assertions as proved:

  - bank: the distributor's pick of lane 0 and its pool writes, cycle by
    cycle;
  - pool: the reset tree, and lane 0's records in the pool, whose count
    matches the distributor's and whose ages are 0 to n-1 once each;
  - lane: the credit count between the distributor and the lane, the window
    end, the refill after compaction and the buffer properties.

  Parts bank and lane pass. Part pool has not closed. In run 1 its
  induction step was still open when the one-hour limit ended it, and the
  step gives no counterexample at any depth tried. In run 2, with a proof
  register that names the slot of each of lane 0's ages and with
  property-directed reachability, it was again open at the limit. The
  records that reach the pool in a cycle are what neither solver settles
  (Input buffer proof, run 2). The target fails. Lane 0's
  pool bookkeeping therefore rests on the distributor's design, in which
  each issue takes the lane's oldest record by its age, and on the
  testbench. Two further steps rest on argument alone. The insert pipeline
  uses the head record only in a pop cycle, since its registers that load
  in other cycles are read only with ``update_valid``. Lane 0 of pair 0
  stands for every lane, which differ only in their index and their place
  in the distributor's rotation.

  With ``PROOF_FAULT=no_credit_rule`` the proof runs on a patched copy of the
  RTL in which the lane hands out its credits from reset. Part lane then
  fails on a trace from reset, in which the lane returns a credit while its
  free list is still loading, and with ``PROOF_TARGET_ONLY=1`` the buffer
  property itself fails 45 cycles after reset, with a record held in the
  buffer of a lane that is still filling (Input buffer proof, run 1). In
  every testbench run no buffer held more than one record. The mutant
  survives in the partition's own draw, which sees the partition alone, and
  the bar is met there (27 of 30). No test can catch it, so none was added.

The merger's start backlog (release 1.5) is in neither draw, and we tried
its mutants on scratch copies of the RTL with run ``dense_rate``. With the
backlog held at 1 the first beat leaves as soon as five entries are packed,
and 42 windows fail. With it held at 0 a dense window never starts, and the
run fails when its wait for the window's outputs runs out. With either of
the two readys alone (a backlog of one stage) every window of
``dense_rate`` passes. Run ``shuffled`` tells them apart with its four
backlog windows, found in trials on scratch copies with each ready alone:
two fail with only ``u_pair6``'s buffer waited for, and two with only
``u_pair7``'s or with the rule of commit 3e48f74, on seeds 1 to 16 (run
bench_backlog_windows_1). They catch those rules through the chain's exact
timing, and a change to the chain or the lanes needs the trials again.
