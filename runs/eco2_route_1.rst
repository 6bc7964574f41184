Metal-only ECO of the spare-cell base, run 1
============================================

``make eco2-patch route-eco2 gds-eco2 THREADS=4`` on the routed bases of run
spare_base_1 (the trials on the base with 240 spare flops, the final layout on
the final base), then the checks that ``make signoff-eco2`` runs before the
sign-off. The derivation takes about 100 seconds, most of it in the proof;
the layout stage takes 90.

Patch
-----

The changed points are exactly the 43 hold registers (``write``, ten bits
of ``address``, 32 of ``write_data``). The request does not change, since
its start keeps the reset. The first derivation gave 49 gates, with the
same NOR2 of two base nets built four times; equal gates are now merged,
which left 40. On the ECO's routed netlist the reset enable check then
still found two hold registers (``address[7]`` and ``address[9]``) in the
AXI reset synchronizer's fan-out: the patch kept the AO32 in front of each
and moved three of its pins, but its B2 stayed on a net of the old start,
which the new function never needs. The derivation now ties such pins
(``--keep-out``), checked by simulation and then by the proof::

  9 gates equal to another gate of the patch merged into it
  keep-out: _28984_ B2 tied to 1, which the function no longer needs
  keep-out: _28987_ B2 tied to 1, which the function no longer needs
  PASS eco diff of build/eco2/patch.txt (86 s)
  # new gates: 40
  #   8 AOI21x1_ASAP7_75t_R
  #   13 INVx1_ASAP7_75t_R
  #   3 NAND2x1_ASAP7_75t_R
  #   4 NOR2x1_ASAP7_75t_R
  #   12 OAI21x1_ASAP7_75t_R
  # rewired pins: 101
  # dead cells: 2
  # nets whose pins change: 88 (40 new)

The goal on rerouted nets (356) was set from the first base's patch (91
nets whose pins change, 40 spares with two tie nets each at most, 7 dead
cells) before the first layout trial. The base was laid out again for its
pins, and the same rule on the final patch gives 340.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Trial
     - Result
   * - First
     - stopped: the spares are dont_touch in the base (ODB-0370). The stage
       now lifts the hold for the change and sets it again.
   * - Second
     - routed clean, but the clock report at the slow corner read 577.4 ps
       of insertion against the base's 577.3. The router had moved 38 nets
       that the change did not touch, in the spine between x = 460 and
       550 um, the partitions' clock trunk ``clknet_clkbuf_pair_right``
       among them (one M7 jog 0.5 um west). None of the change's nets
       comes within 30 um of them.
   * - Clock nets routed first (``-first_nets``), the router's exact
       solver left out, the base's parasitics in place of an extraction
       at the start
     - the same 38 nets moved. The route DEF was the same with and
       without the first two, so they were taken out again.
   * - Untouched nets given back the base's wiring
     - 35 of the 38 took it back. Three nets beside the change had moved
       to make way, and their old wiring clashed with it (an end-of-line
       keep-out on M2 and two shorts), so they kept the new wiring.
   * - The same on the final base
     - the router moved 50 untouched nets. Giving them all back did not
       settle: each round's clashes grew the nets kept, and 20 markers were
       left after four rounds. Only clock nets now take the base's wiring
       back: one moved, a leaf of ``ref_clk``, whose old wiring clashed, so
       it kept the new wiring with two signal nets. The core clock's
       insertion and skew are unchanged. Final.

From the final stage::

  eco2: 40 spares used, 101 pins rewired, 2 cells left dead, 101 nets with changed pins
  splice: 39749 nets, 101 routed by the change, 0 moved to make way for it, 1 moved by the router and given back the base's wiring, 0 changed nets removed
  splice: 39749 nets, 101 routed by the change, 3 moved to make way for it, 0 moved by the router and given back the base's wiring, 0 changed nets removed
  eco2: spliced layout, 0 router markers and 0 wiring faults
  eco2: setup slow 41.8 ps, hold fast 10.3 ps
  PASS clock slow unchanged from the spare-cell base
  PASS clock fast unchanged from the spare-cell base
  PASS spares: every planned spare is in place, tied and open, and every placed top cell is near a group
  PASS reset enables: none of 43 hold registers loads from the fan-out of u_reset_axi.stages[1]$_DFF_PN0_
  base, as expected: reset enables: 43 of 43 hold registers load from the fan-out of u_reset_axi.stages[1]$_DFF_PN0_

The spares chosen lie 0.6 to 46.6 um from the mean of the pins they join;
the farthest are OAI21, of which each group has one.
``signoff run signoff/fathom_smb_eco2.toml --only frozen,goals`` passed all
six frozen items (ports, pins, pin order, outline, clock tree, base layers)
and measured 0 cells added, removed, resized and moved and 153 nets
rerouted, within the bound of 356. On the first base, ``make handoff
check-handoff`` passed on the ECO layout, and its abstract LEF equalled
release 1.1's byte for byte.

Route DEF fde7206022feb9aa, GDS 2016751c5b804b98, made at ``THREADS=4``.
Its sign-off (run eco2_signoff_1) failed on slew and capacitance: the
hold registers' enable and its complement each hung on one spare gate. The
stage now buffers new nets of more than 8 loads with the nearest free
spare BUFx4 and checks slew and capacitance itself. Rebuilt at
``THREADS=8``::

  eco2: eco2_n8 with 42 loads driven through spare_g112_bufx41
  eco2: eco2_n10 with 45 loads driven through spare_g111_bufx41
  eco2: eco2_n12 with 17 loads driven through spare_g113_bufx41
  splice: 39752 nets, 104 routed by the change, 2 moved to make way for it, 0 moved by the router and given back the base's wiring, 0 changed nets removed
  eco2: spliced layout, 0 router markers and 0 wiring faults
  eco2: 0 slew and capacitance violations
  eco2: setup slow 41.8 ps, hold fast 10.3 ps
  PASS clock slow unchanged from the spare-cell base
  PASS clock fast unchanged from the spare-cell base
  PASS reset enables: none of 43 hold registers loads from the fan-out of u_reset_axi.stages[1]$_DFF_PN0_

The release's layout is the one that run make_signoff_5 rebuilds from a
clean clone. Not done: a gate-level timing simulation of the change.
