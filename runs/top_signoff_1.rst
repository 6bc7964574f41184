Top sign-off, run 1
===================

The first whole sign-off of the top ran on the layout of ``top_route_1``
(6cf6bc3, routed outside the flow with 48,369 router markers), with its GDS
merged with the partition's and the PLL as a black box. It read a copy of the
top's configuration with the routed layout's files, the partition's routed
views and GDS, the top's own abstract of the partition, and the bumps as
power sources::

  signoff run COPY.toml -D top_layout=ROUTED_FOLDER -j 4 --out OUT

The copy keeps the include of the locked limits and changes no limit. Each bump
is four source points on its M9 strap, 2 um apart under an 8 um pad. VDD bumps
stand on the straps at x = 5 + 40i um and VSS bumps on those at x = 25 + 40i um,
both at y = 18 + 40j um, so each rail's bumps are 40 um apart and the rails 20 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, size, design, coverage, bench, placement, grid, macros, parasitics, corners, constrained, clocks, sdc, exceptions
     - pass
     -
   * - structure
     - fail
     - a loop through the clock tree and two drivers on ``core_clk_out``; 80 constant outputs and 14 unread inputs not listed
   * - equiv, rtl, gatesim
     - fail
     - the same loop: 5,153 registers' clocks differ, and the gate simulation never leaves reset
   * - crossings
     - fail
     - 1,047 crossings without a ``[[crossing]]`` entry
   * - lvs
     - fail
     - 353 shorts, from the router's markers
   * - routing
     - fail
     - 4 of 47 items, for example 233 corner spacing faults on M5, most in the east region and at the chain inputs of the south row
   * - electrical
     - fail
     - slew 428.5 ps at ``rebuffer5517/A`` (limit 320), 156 ports without a buffer
   * - slack
     - fail
     - setup -89.8 ps (func, SS), ``g_bus[1].bus_data_n[61]`` to ``u_pair3/ins_data[125]``, 7 endpoints; output setup -52.9 ps to ``scan_out[32]``

Hold passes at every corner and mode, and so do the clock checks, which hold the
top's port registers to their mean arrival.

Cause and fix
-------------

The flow gave ``core_clk_out`` a buffer of its own by moving the port to a new
net. The old net, which kept the name ``core_clk_out``, still drove the tree,
so the written netlist tied the port buffer's output back to the mux. The flow
now leaves the port on its net behind the buffer and moves the mux and every
sink to a new root net (27285bf). On a layout routed from that flow, a second
run of the checks that the loop had failed gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 1
     - After the fix
   * - structure
     - 2 of 6
     - 4 of 6 (only the unlisted constant outputs and unread inputs)
   * - equiv
     - 3 of 7
     - 6 of 6
   * - rtl
     - 2 of 7
     - 6 of 6
   * - gatesim
     - 11 of 22
     - 22 of 22

What failed or was not checked
------------------------------

* The layout does not route: the router's markers are behind the lvs shorts
  and the routing faults. The drc, power, ir, levels and record checks had
  not finished after 46 minutes and were stopped, so they have no result.
* Setup misses on the insert bus to ``u_pair3`` and ``u_pair4``
  (``top_grt_2``).
* The constant outputs, unread inputs and crossings need entries in the top's
  configuration. The port buffers and the slew on two repair buffers are open.
* The clock report on a routed database was not run, since no layout routed
  cleanly. On placement estimates the insertion is 612.5 ps at the slow corner.
