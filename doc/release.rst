Release 1.0
===========

Release 1.0 of Fathom-SMB is commit ``6beec2a``, tagged ``v1.0``. Every
figure below comes from one clean clone of that commit (run
``make_signoff_3``): an empty build folder, an empty HOME, the clone beside
the locked limits, and ``THREADS=8``. Later commits add records and notes
only; no stage of the flow reads them.

What is delivered
-----------------

One hard block, ``fathom_smb`` (632.664 x 315.63 um), with eight placed
copies of the partition ``smb_lane_pair`` (135 x 140 um) and the PLL inside.
``make handoff`` builds every view into ``build/handoff/`` from the routed
layouts of both levels, and writes ``SHA256SUMS`` beside them; nothing built
is committed. The integration notes (Integration notes, Hand-off views)
describe each view, its limits, the partition budgets, the forwarded clock
and the PLL.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is built
   * - stream
     - ``fathom_smb.gds``
     - the top's routed layout written to GDS with the partition's GDS
       merged into its eight places (``make gds-top``); memories and PLL are
       empty cells of their LEF
   * - abstract
     - ``fathom_smb.lef``
     - written from the routed top, then M1 to M7 closed over the outline,
       supply pins on the M9 straps and the PLL keep-out on M8 and M9
       (``scripts/handoff_lef.tcl``)
   * - timing models
     - ``fathom_smb_{slow,typical,fast}.lib``
     - one timing session a corner on the routed top with its extracted
       wires, from the function-mode SDC without its driving cell, the
       partition and the PLL timed by their views of that corner
       (``scripts/handoff_timing.tcl``)
   * - parasitics
     - ``fathom_smb_{slow,typical,fast}.spef``
     - extracted in the same sessions
   * - netlist and constraints
     - ``fathom_smb.v``, ``fathom_smb_func.sdc``, ``fathom_smb_shift.sdc``
     - the routed netlist and the constraints of both modes as committed
   * - partition
     - ``smb_lane_pair.lef``, ``smb_lane_pair.v``,
       ``smb_lane_pair_{slow,typical,fast}.lib`` and ``.spef``,
       ``smb_lane_pair_func.sdc``, ``smb_lane_pair_shift.sdc``
     - the routed partition's abstract, netlist and views, written one
       corner a session, which the top was laid out and signed off with;
       the two SDC files carry the partition budgets
   * - PLL
     - ``smb_pll.lef``, ``smb_pll_{ss,tt,ff}.lib``
     - the committed black-box views

How to build it
---------------

From a clean clone beside the locked limits::

    make signoff SIGNOFF_FLAGS=--release
    make handoff
    make check-handoff

``make signoff`` lays out both levels, runs the sign-off command on each
(the partition first, since the top's level check reads its verdict), and
then the project's own checks: flat timing in both modes at both corners,
scan shift, the four-state check, the SLVT share, the floorplan and channel
checks, the clock report and the drop at the PLL's pins. With
``SIGNOFF_FLAGS=--release`` both sign-off runs apply the release bars, under
which nothing may be open. ``make check-handoff`` holds the views to each
other and fails on a missing one.

Sign-off results
----------------

Run ``make_signoff_3``, 2026-12-24, 77 minutes for ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Partition sign-off, ``--release``
     - SIGNOFF PASS, 28 passed, lock compared
   * - Top sign-off, ``--release``
     - SIGNOFF PASS, 30 passed, lock compared
   * - Setup and hold slack, partition
     - +77.7 ps, +13.2 ps
   * - Setup and hold slack, top
     - +61.1 ps, +9.8 ps
   * - Flat timing, function and shift mode, slow and fast
     - all four pass; worst setup +47.5 ps, worst hold +9.9 ps
   * - Clock insertion and skew over both levels
     - 557.8 ps and 61.8 ps slow, 412.8 ps and 70.7 ps fast (limits 595
       and 100 ps)
   * - IR drop, partition and top
     - 0.547% / 0.536% and 1.43% / 1.74%; PLL pins 0.163% / 0.366%
   * - Power, typical corner
     - 598.6 mW
   * - Die area
     - 199,688 um2 (at most 201,500)
   * - Scan shift
     - 4 chains in the partition, 35 at the top
   * - Four-state, SLVT share
     - control outputs known; 1.49% partition, 21.47% top
   * - Hand-off check
     - 25 views, ports alike, outline 632.664 x 315.63 um in LEF and GDS

The record of run ``make_signoff_3`` gives the report lines as
printed. ``signoff/pending`` is empty.

Known limits
------------

- The SRAMs have typical-only timing views and no layout. Every figure that
  touches them (partition timing into and out of the memories, power) is an
  estimate, and DRC and LVS take them as their LEF pins.
- The DRC deck runs on the windows of 10 um that the sign-off command
  samples on a die of this size, not on the whole die.
- The PLL is a black box. Its output is timed as an ideal driver (its view
  gives ``clk_out`` no drive and no arc from ``ref_clk``), and its views
  were written from the requirements' figures.
- The timing models cover function mode only, and one set of RC rules is
  used, so the three SPEF files carry the same wires.
- The top's figures of skew and IR rest on how the sign-off command models
  a hardened partition (Fathom-SMB plan, Budgets).
- A top floorplan built from the partition's budget abstract, before the
  partition is placed, still stops on the side pins' track shift under
  R180 (Design review, L8). The flow builds the top from the placed or
  routed partition's views, so the release is not affected.
- Mutants survive in the sign-off command's draws at both levels, within
  their bars; each is explained in the project checks note (Project checks, Surviving
  mutants). One of them, "input buffer entry 4 always enabled" in the
  partition's draw, is argued untestable from the ports by an induction
  proof that was run on a scratch copy of the RTL. That proof is not a
  committed check and does not rerun with the project.
