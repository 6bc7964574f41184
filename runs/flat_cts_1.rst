Flat timing, run 1
==================

We ran the first flat timing of both levels on the top's clock tree
database (d4f071a87da2), with the top's wires estimated from placement, and
on the netlist and SPEF of the partition's passing sign-off run (Partition
sign-off, run 4). The top had no routed layout yet, so every figure here is
an estimate::

  make flat-timing FLAT_TOP_DB=build/flat/top_cts.odb FLAT_PAIR_RUN=<partition sign-off folder>

The database is a copy of ``build/top/cts.odb`` taken at once, because the
top was being rebuilt during the run. Each session took about 12 s on four
threads.

::

  FAIL flat func slow on build/flat/top_cts.odb (d4f071a87da2) with placement estimates: setup WNS 41.8 TNS 0.0,
    hold WNS 25.0 TNS 0.0, boundary setup 73.8 hold 54.5, insertion 627.1, skew 55.2 ps; insertion 627.1 ps over 595
  FAIL flat func fast on ...: setup WNS 239.9 TNS 0.0, hold WNS -2.4 TNS -4.8, boundary setup 515.7 hold 10.5,
    insertion 433.2, skew 46.0 ps; hold -2.4 ps
  PASS flat shift slow on ...: setup WNS 38.8 TNS 0.0, hold WNS 25.0 TNS 0.0, ...
  FAIL flat shift fast on ...: setup WNS 387.7 TNS 0.0, hold WNS -2.0 TNS -3.0, ...; hold -2.0 ps

Insertion
---------

The latest register is ``u_input_stage.skid_data[253]`` at 627.1 ps at the
slow corner, 32 ps over the limit, with the 5% late derate. The input stage
sits on the west edge, the farthest point of the die from the PLL. The
partitions' latest registers are at 594 ps, so the excess is the top's own.
The top's tree must reach the west edge earlier, and the flat check is
unchanged.

Port hold at the fast corner
----------------------------

::

  Startpoint: m_axis_nz_tready (input port clocked by core_clk)
  Endpoint: u_merger.out_read$_DFF_P_
     0.0  355.1 ^ u_pair2/u_lane0.u_staging.out_data[2][49]$_DFF_P_/CLK   (reference pin)
     ...
                -2.4   slack (VIOLATED)

The SDC's ``at_mean_arrival`` takes the register nearest the mean of every
register that it sees. In the flat session that is the mean of both levels,
and the pin it took lies 28 ps before the top registers' mean (355.1 against
383.4 ps), because the top's registers arrive 27 to 55 ps after the
partitions'. The two ready inputs into the east region's merger and
row-offset sum then miss hold by 2.4 ps at most. Against the top registers'
mean they would hold about 25 ps. Shift mode shows the same two paths. The
plan asks the top tree to balance its registers to the partitions' mean, and
once it does, the two references meet.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Insertion (ps)
     - Skew (ps)
     - Port reference, top mean (ps)
   * - func slow
     - +41.8
     - +25.0
     - 627.1
     - 55.2
     - 527.3, 564.3
   * - func fast
     - +239.9
     - -2.4
     - 433.2
     - 46.0
     - 355.1, 383.4
   * - shift slow
     - +38.8
     - +25.0
     - 669.6
     - 55.2
     - 567.1, 604.2
   * - shift fast
     - +387.7
     - -2.0
     - 455.3
     - 46.0
     - 376.1, 404.3

An earlier clock tree database of the same hour had 672 ps of insertion and
116 ps of skew between level means at the slow corner. On the global route
database that followed (f8925ab04037), which its flow stopped at -52.1 ps,
the flat run with global route estimates gave -112.7 ps of setup (the
``s_axis_tready`` output from ``u_reset_top``) and -87.1 ps on the insert bus
into ``u_pair3``.

Faults
------

Cutting the core clock to 1,126 ps in a copy of the SDC took func slow from
+41.8 to -8.2 ps of setup (TNS -41.1 ps). A partition SPEF cut after its
first net left 177,446 loaded nets without parasitics in each function mode
session, and every session failed on them. With no top sign-off run, every
session failed on the missing ``layout/final.v``.

Not checked
-----------

The top's routed layout, its extracted SPEF and its sign-off IR run, so
flat timing after routing and the PLL's supply drop are still open. The PLL
check has only been run on the partition's IR files, where it fails for want
of a PLL pin, and on one of its memories in place of the PLL.
