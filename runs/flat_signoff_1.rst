Flat timing on the top's sign-off outputs, run 1
================================================

The top's first sign-off run wrote its netlist and extracted SPEF for a
layout that was detailed-routed outside the flow (Top detailed route, run 1),
so we ran the flat timing on those outputs with the partition's passing
sign-off run::

  make flat-timing FLAT_TOP_RUN=<top sign-off folder> FLAT_PAIR_RUN=<partition sign-off folder>

Every parasitic was read: 1,103 drivers have none, and none of them has a
load that can switch. All four sessions stopped at the loop check::

  loops: Warning: There is 1 combinational loop in the design.
    clkbuf_0_core_clk_out/A
    clkbuf_0_core_clk_out/Y
    clkbuf_2_0_0_core_clk_out/A
    ...
  FAIL flat func slow: combinational loops, see flat.log

Cause
-----

The clock mux output and the root of the core clock tree share a net that
the layout calls ``core_clk_out``, the name of the forwarded clock port,
while the port itself hangs on ``core_clk_out_port``. Written as Verilog, the
net becomes the port, and the file then drives the port twice::

   AO22x2_ASAP7_75t_SL \u_clock_mux.u_mux  (... .Y(core_clk_out));
   BUFx24_ASAP7_75t_L clkbuf_0_core_clk_out (.A(core_clk_out), ...
   assign core_clk_out = core_clk_out_port;

The loop closes from the port buffer at the end of the tree back into its
root. The top's own sign-off reports the same fault in its structure check
(a loop and two drivers on ``core_clk_out``). The top flow must rename the
inner net before it writes the layout. The flat check's estimate step does
that for stage databases, which is why runs 1 and 2 did not see it.

Figures with the net renamed
----------------------------

To see the timing behind the loop, we renamed the inner net by hand to
``core_clk_out_internal`` in copies of the netlist and both SPEF files, and
ran the check on them with ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF_*``. These
figures are a diagnosis only, on a layout that still has the router's
48,369 markers.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, TNS (ps)
     - Hold WNS (ps)
     - Boundary setup, hold (ps)
     - Insertion, skew (ps)
     - Result
   * - func slow
     - -87.8, -1192.6
     - +25.5
     - -87.8, +82.1
     - 601.2, 25.0
     - FAIL (setup, insertion)
   * - func fast
     - +274.0, 0
     - +3.9
     - +463.2, +21.0
     - 405.9, 27.0
     - PASS
   * - shift slow
     - +94.9, 0
     - +25.5
     - +6800.4, +82.1
     - 646.4, 25.0
     - PASS
   * - shift fast
     - +488.5, 0
     - +3.9
     - +7133.8, +21.0
     - 429.2, 27.0
     - PASS

The worst setup path is the insert bus from
``u_distributor.g_bus[1].bus_data_n[61]`` to ``u_pair3``. The flat session
gives it -87.8 ps. The top's own sign-off, which times the partition by its
view, gives the same path -89.8 ps at the partition pin
(``u_pair3/ins_data[125]``, library setup time 242.9 ps). The two levels'
budgets therefore agree on this path within 2 ps. The launching flop drives
30 fF with a 398 ps slew into the first of eight repeaters, and the
partition spends 331 ps from its input buffer to the record register.

Insertion is 601.2 ps at ``u_distributor.g_slot[17].record_q[39]``, 6 ps over
the limit, and the port reference lies within 10 ps of the top registers'
mean at every corner.

Not checked
-----------

The layout itself fails routing, so these figures will move. The PLL's
supply drop waits for the ir check of this sign-off run.
