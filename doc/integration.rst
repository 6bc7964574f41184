Integration notes
=================

Fathom-SMB is delivered as one hard block (``fathom_smb``) with eight placed
copies of the partition ``smb_lane_pair`` and the subsystem PLL inside. The
accelerator carries four such blocks, one a memory stack. These notes give
what chip integration needs beyond the ports and registers of the interface
note (Fathom-SMB interface).

Hand-off views
--------------

``make handoff`` puts what chip integration needs into ``build/handoff/``,
taken from the routed layouts of both levels. A layout file that is missing
is built through its flow target, but a stale one is not refreshed, so the
flow (or ``make signoff``) is run first. The top's views come from
``build/top``. The hand-off of releases 1.0 to 1.2 is made by the flow of
commit 5b45147, which builds their layouts.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - stream
     - ``fathom_smb.gds``
     - the top with the partition merged into all eight places. The
       memories and the PLL are empty cells of their LEF, since the kit gives
       them no layout.
   * - abstract
     - ``fathom_smb.lef``
     - the 632.664 x 315.63 um outline, signal pins on M4 at the west and
       east edges and on M5 at the north and south edges, VDD and VSS as the
       M9 straps, M1 to M7 blocked over the outline, the M8 straps as
       obstructions, and the PLL with its 6 um halo blocked on M8 and M9
   * - timing models
     - ``fathom_smb_slow.lib``, ``fathom_smb_typical.lib``,
       ``fathom_smb_fast.lib``
     - the block's timing, written in one session a corner from the
       function-mode SDC without its driving cell. The stream ports are timed
       against ``core_clk_out`` from the mean edge at the port, and AXI4-Lite
       against ``axi_clk``.
   * - shift timing models
     - ``fathom_smb_shift_slow.lib``, ``fathom_smb_shift_typical.lib``,
       ``fathom_smb_shift_fast.lib``
     - the block's timing in shift mode, written in the same way from the
       shift-mode SDC, as the libraries ``fathom_smb_shift_slow`` and so on,
       so that they can be loaded beside the function-mode models
   * - parasitics
     - ``fathom_smb_slow.spef``, ``fathom_smb_typical.spef``,
       ``fathom_smb_fast.spef``
     - the top's extracted wires
   * - netlist and constraints
     - ``fathom_smb.v``, ``fathom_smb_func.sdc``, ``fathom_smb_shift.sdc``
     - the routed netlist and the constraints of both modes
   * - partition
     - ``smb_lane_pair.lef``, ``smb_lane_pair.v``,
       ``smb_lane_pair_{slow,typical,fast}.lib`` and ``.spef``,
       ``smb_lane_pair_func.sdc``, ``smb_lane_pair_shift.sdc``
     - the partition's views as the top used them
   * - PLL
     - ``smb_pll.lef``, ``smb_pll_ss.lib``, ``smb_pll_tt.lib``,
       ``smb_pll_ff.lib``
     - the black-box views (see PLL)

The views have these limits:

- Figures that rest on the SRAMs come from typical-only views and are
  estimates.
- The PLL is a black box with no arc from ``ref_clk`` to ``clk_out``.
- Each model covers its own mode. A scenario of chip-level scan timing
  loads the shift models with ``fathom_smb_shift.sdc``.
- One set of RC rules is used, so the three SPEF files carry the same wires.
- An OpenSTA-based timer warns once for each arc counted from the output pin
  ``core_clk_out`` (1,297 in the slow model) but times them.

The shift models time the scan ports against the clock of their budget in
``fathom_smb_shift.sdc``, which is ``ref_clk`` for chains 0 to 33 and
``axi_clk`` for chain 34, with setup and hold at ``scan_in`` and clock to
output at ``scan_out``. In this mode the test clock mux passes ``ref_clk`` to
the core, so the models also carry the function ports against ``ref_clk``
(and AXI4-Lite against ``axi_clk``), and ``core_clk_out`` as a combinational
arc from ``ref_clk``. ``test_mode`` and ``scan_en`` are held at 1 and have no
arc, so the switching of ``scan_en`` between shift and capture is timed by
neither model. The partition is timed by its own views of the table, which
its flow writes with ``scan_en`` free, so that they hold its shift arcs
too. We compared them once with views written from the partition's shift
SDC, and the block's shift models built on either set differed by at most
0.01 ps in any table.

``make check-handoff`` reads the folder as it stands and fails on a missing
view. It holds the ports of the LEF, Liberty, netlist and SDC files to each
other, checks that every stream port has arcs to ``core_clk_out``, that the
LEF outline equals the GDS, that the partition is merged at every place and
that the memories and the PLL are empty. In the clean build of release 1.0
(run make_signoff_3, layout of run top_route_12) it passes with 846 port
bits at the top and 876 at the partition, and an outline of 632.664 by
315.63 um in both the LEF and the GDS.

It also holds the shift models to the other views. Each must have the
netlist's ports and directions and time every scan port against the clock
of its budget in the shift SDC, and the partition's views must time the
partition's scan ports against ``clk``. Every Liberty view must hold its one
cell under a library name of its own and the nominal process, voltage and
temperature of the PLL's view of its corner, and every port that a mode's
SDC makes a clock on must be a clock pin of that mode's models. On the
layout of run top_route_12 the check passes with the shift models added, 70
scan port bits timed against ``ref_clk`` (68) and ``axi_clk`` (2) at each
corner.

PLL
---

The PLL (``smb_pll``, instance ``u_pll``) is a black box. We wrote its views
from the figures of the requirements. It is 28 x 28 um and is placed in the
northeast corner of the block. A 6 um halo on every side holds no cells and
no M1 to M7 routing of other nets, and its LEF blocks the body on M1 to M7.
M8 and M9 power may cross it.

The PLL draws 3 mA (2.1 mW at 0.7 V) through ``VDD`` and ``VSS`` on M7, which
the grid feeds from the M8 and M9 straps that cross it. The static drop at
these pins is held to 2% of the supply on every node of the grid that lies
on the PLL's four M7 shapes of each net. ``make pll-ir`` rebuilds their
voltages from the sign-off command's ir results of the top
(``build/signoff/fathom_smb/ir``), in which the PLL draws 6.0 mA, twice its
own current. In run make_signoff_3, the clean-clone run of release 1.0, the
worst of the 100 VDD nodes is at 0.163% (1.14 mV) and the worst of the 88
VSS nodes at 0.366% (2.56 mV), both in the middle of a shape, where the
solver draws the PLL's current. The IR table of the plan (Fathom-SMB plan,
Budgets) holds these figures.

.. list-table::
   :header-rows: 1

   * - Pin (west edge)
     - Use
   * - ``ref_clk``
     - 100 MHz reference
   * - ``reset``
     - active high, holds the PLL in reset
   * - ``mult[7:0]``, ``ref_div[3:0]``
     - settings, output at 100 MHz x ``mult`` / ``ref_div`` (850 MHz at the
       reset values 17 and 2)
   * - ``clk_out``
     - core clock
   * - ``lock``
     - rises 128 reference cycles after ``reset`` falls (model figure) and
       falls at once when ``reset`` rises

The settings pins are driven from ``PLL_CFG`` and are still while the PLL
runs. They can change only while the PLL is held in reset, by ``sys_rst_n``
or by ``PLL_CTRL.hold``. The reset pin rises at once when ``sys_rst_n``
falls, and otherwise follows an ``axi_clk`` register that rises one edge
after ``PLL_CFG`` closes: the PLL leaves reset three ``axi_clk`` edges after
``sys_rst_n`` rises (four when the synchronizer's first flop misses the
edge), or one edge after a write clears ``PLL_CTRL.hold``, and enters it one
edge after a write sets ``hold``.

To use the PLL of another vendor, the integrator replaces the views named in
the sign-off configuration and the behavioural model, keeping the pin names.

Forwarded clock
---------------

The block forwards its core clock on ``core_clk_out``, which the constraints
define as a clock generated from the PLL output (``u_pll.u_pll/clk_out``).
The port is driven by the port buffer that placement inserts, which the clock
tree takes as one of its sinks, so the port follows the top's registers. The
budgets of the stream ports (470 ps input delay on ``s_axis``, 590 ps output
delay on ``m_axis_nz`` and ``m_axis_offset``) count from the mean clock
arrival at the block's registers, not from the edge at ``core_clk_out``. A
partner that clocks its stream registers from ``core_clk_out`` must therefore
allow for the difference between the two arrivals.

``make forwarded-clock-top`` measures both on the routed top with extracted
wires, one corner a session. Times are in ps from the PLL output with the 5%
derates of the constraints. A register's arrival is taken midway between its
early and late arrival, and the mean is over the registers of the group. The
difference is that mean minus the mean arrival at ``core_clk_out``. The
figures come from the routed top of run top_route_12 (commit ``685a866``).
On the ECO layout of release 1.1 (``make forwarded-clock-eco``) every figure
is within 0.1 ps of these.

.. list-table::
   :header-rows: 1

   * - Arrival at
     - Registers
     - Mean, SS
     - Difference, SS
     - Mean, FF
     - Difference, FF
   * - ``core_clk_out`` port
     -
     - 516.5
     -
     - 351.6
     -
   * - ``s_axis`` input registers
     - 527
     - 484.5
     - -32.0
     - 330.9
     - -20.7
   * - ``m_axis_nz`` output registers
     - 438
     - 483.6
     - -32.8
     - 333.6
     - -18.0
   * - ``m_axis_offset`` output registers
     - 66
     - 479.1
     - -37.3
     - 330.8
     - -20.8
   * - ``s_axis_tready`` register
     - 2
     - 483.7
     - -32.7
     - 337.1
     - -14.6
   * - ``m_axis_nz_tready`` registers
     - 3
     - 487.5
     - -28.9
     - 337.8
     - -13.9
   * - ``m_axis_offset_tready`` registers
     - 3
     - 480.2
     - -36.3
     - 331.5
     - -20.2

A partner times each stream against ``core_clk_out`` shifted by the difference
at its corner, for example as a clock generated from ``core_clk_out`` with the
difference as its source latency. At this commit the block's port registers
clock before ``core_clk_out``, by up to 37 ps at SS and 21 ps at FF, so the
partner's hold margin on ``m_axis_nz`` and ``m_axis_offset`` and its setup
margin on ``s_axis`` shrink by that much. The figures change with each layout,
so ``make forwarded-clock-top`` is run again after every route of the top and
the table updated.

Partition budgets
-----------------

The top meets the eight copies of ``smb_lane_pair`` at their pins, on
budgets that share the 1,176 ps core period between the two levels. The plan
derives them (Fathom-SMB plan, Budgets), and the partition's constraints
carry the figures below.

Every budget counts from the partition's mean register clock arrival, which
the partition's constraints take once its clock tree is built (the ideal clock
edge before that), with 35 ps of setup and 8 ps of hold uncertainty. An input
budget is the time outside the partition, by which the input must arrive after
that clock. An output budget of 891 ps leaves the partition's register 250 ps
to its pin. Every minimum delay is 0. The scan pins are budgeted in shift
mode, on the 10 ns reference clock.

``make budget-slack-top`` (``scripts/budget_slack.tcl``) reports the top's
worst setup and hold slack over every path through each group's pins of all
eight partitions. It reads the routed top with its extracted wires, one
corner a session, with the partition timed by its own views of that corner,
and writes its logs to ``build/top/budget_slack/``. The slack is that of the
whole path across both levels as the views time it, not a margin against the
budget. The script fails when a group matches no pin on one of the
partitions or when no constrained path passes through it. The figures below
are in ps, from the layout of run top_route_12 (commit ``685a866``). On
the ECO layout of release 1.1 (``make budget-slack-eco``) every group is
within 0.1 ps of these but the status outputs, whose drops now pass the
clear's logic on their way to the counters: their setup slack is 63.2 ps
at SS (``u_pair1/sts_drop[1]``) and 541.7 ps at FF, and their hold slack
235.8 and 120.0 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Budget
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - insert bus
     - ``ins_*``
     - input 330
     - 75.2
     - 151.4
     - 529.9
     - 34.9
   * - credits
     - ``crd_return``
     - output 891
     - 238.7
     - 104.8
     - 609.9
     - 56.0
   * - collect chain in
     - ``chain_in_*`` inputs
     - input 260
     - 464.5
     - 148.2
     - 790.1
     - 61.7
   * -
     - ``chain_in_ready``
     - output 891
     - 229.7
     - 229.1
     - 678.9
     - 105.7
   * - collect chain out
     - ``chain_out_*`` outputs
     - output 891
     - 360.2
     - 78.7
     - 707.4
     - 44.9
   * -
     - ``chain_out_ready``
     - input 260
     - 128.7
     - 229.1
     - 633.4
     - 105.7
   * - count chain in
     - ``cnt_in_valid``, ``cnt_in_data``
     - input 260
     - 630.1
     - 157.0
     - 880.3
     - 68.0
   * -
     - ``cnt_in_ready``
     - output 891
     - 398.4
     - 241.1
     - 760.1
     - 102.9
   * - count chain out
     - ``cnt_out_valid``, ``cnt_out_data``
     - output 891
     - 502.1
     - 92.8
     - 787.6
     - 51.9
   * -
     - ``cnt_out_ready``
     - input 260
     - 237.6
     - 241.1
     - 698.1
     - 102.9
   * - status
     - ``sts_done``, ``sts_drop``
     - output 891
     - 191.2
     - 238.1
     - 619.1
     - 120.5
   * - scan (shift mode)
     - ``scan_in``
     - input 2,800
     - 6,718.6
     - 140.4
     - 7,132.7
     - 21.4
   * -
     - ``scan_out``
     - output 2,800
     - 6,987.8
     - 203.0
     - 7,173.4
     - 123.2
   * - reset
     - ``rst_n``
     - input 330, at most 1,176 to any endpoint
     - 783.7
     - not checked
     - 984.0
     - not checked

Every group meets both checks at both corners. The tightest setup is the
insert bus into ``u_pair3`` (75.2 ps at SS), then ``chain_out_ready`` from the
merger into ``u_pair7`` (128.7 ps). The tightest hold is ``scan_in`` into
``u_pair2`` in shift mode (21.4 ps at FF), then the insert bus into
``u_pair7`` (34.9 ps at FF) and the chain beat from ``u_pair7`` into the
merger (44.9 ps at FF). The reset has no hold check because it is
asserted at once and released through the partition's own synchronizer. The
clock pin carries no data path, and its insertion and skew are given by
``make clock-report-top``. ``pair_index`` is tied at the top and
``test_mode`` and ``scan_en`` are held in each mode, so they carry no path.
