Top global route, run 2
=======================

After ``top_grt_1`` the distributor's region moved from the spine into the east
region, beside the merger and the register block, and the spine was left to
the insert bus, its repeaters and the chain crossings. The global route has had
no overflow since, on every clock tree tried::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Total         21558494       1116558            5.18%             0 /  0 /  0

The bus now starts up to 570 um from the pins of ``u_pair3`` and ``u_pair4``,
and it missed their budget::

  Startpoint: u_distributor.g_bus[1].bus_data_n[3]$_DFF_P_
  Endpoint: u_pair3 (rising edge-triggered flip-flop clocked by core_clk)
     ^ clkbuf_leaf_24_core_clk_out/Y (BUFx12_ASAP7_75t_L)   664.4
     v u_distributor.g_bus[1].bus_data_n[3]$_DFF_P_/QN     753.7
     v u_pair3/ins_data[67] (smb_lane_pair)               1159.3
                            -105.3   slack (VIOLATED)

Fixes
-----

* The bus registers (``g_bus`` and ``ins_``) are clocked early. After the
  tree is built, a ``BUFx24`` of their own on the tree net five levels above
  their leaves feeds one ``BUFx12`` for each 24 of them. Hanging the eleven
  cluster buffers straight on that net loaded it with ten more pins and made
  the whole tree 80 ps later, so the shared buffer stands in front of them.
* With a region for the input stage at the west edge, the path from its
  registers to the distributor's window missed by 426 ps, so the input stage
  has no region.
* Where the router put the bus on M2 or M3, setup fell to -464.8 ps. The bus
  nets and their repeaters (2,538 nets) now keep to M4 to M7.

.. list-table::
   :header-rows: 1

   * - Flow, slow corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS fast (ps)
     - Overflow
   * - distributor east, no early bus registers
     - -105.3
     - -18,140.8
     - +4.0
     - 0
   * - early bus registers (4438753)
     - -26.5 and, on a rerun, -55.5
     - -26.5 and -249.2
     - +10.0 and +8.0
     - 0
   * - bus on M4 to M7 (476728d)
     - -52.1
     - -910.0
     - +10.1
     - 0
   * - top's own partition abstract, side pins on track (6cf6bc3)
     - -145.0
     - -649.7
     - +10.2
     - 0

The same flow gave -26.5 and -55.5 ps on two runs, so these figures move by
tens of ps with each placement. The worst paths are still the bus to
``u_pair3`` and ``u_pair4`` and the inputs ``s_axis_tvalid`` and
``s_axis_tdata`` into the input stage, which now stands with the distributor,
620 um from its ports. None of these runs met the flow's condition for
detailed routing (setup within 30 ps, hold met).

Clock figures
-------------

With the east region holding about 20,000 of the top's cells, the tree is
later than in ``top_cts_1``. On the clock tree of 6cf6bc3,
``scripts/clock_report.tcl`` gives on placement estimates:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew between means (ps)
     - Earliest to latest register (ps)
   * - slow
     - 612.5 (limit 595)
     - 32.5
     - 236.9
   * - fast
     - 417.1
     - 29.6
     - 159.3

Setup after the tree is +39.2 ps and hold at the fast corner +10.0 ps, with
1,483 hold buffers. The insertion at the slow corner is 17.5 ps over the
limit. Without the shared buffer in front of the bus clusters it was 714.3 ps,
with 119.5 ps of skew.

Open
----

The bus needs the repeater register that the credit loop leaves room for
(one stage, once), at the spine's centre, or the distributor's window must go
back to the spine with fewer wires beside it. Either is a change of the RTL or
of the plan.
