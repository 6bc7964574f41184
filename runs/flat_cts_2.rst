Flat timing, run 2
==================

We ran the flat timing again on the next clock tree database of the top
(785853a9541d), with placement estimates for the top's wires and the same
partition outputs as run 1. The top's tree now balances its registers to
the partitions' mean far better: the skew between level means fell from
55.2 to 32.4 ps at the slow corner, the port reference lies within 9 ps of
the top registers' mean, and the port hold misses of run 1 are gone.

Two faults remained::

  FAIL flat func slow on build/flat/top_cts_b.odb (785853a9541d) with placement estimates: setup WNS 30.0 TNS 0.0,
    hold WNS 25.4 TNS 0.0, boundary setup 87.5 hold 42.6, insertion 606.0, skew 32.4 ps; insertion 606.0 ps over 595
  FAIL flat func fast on ...: setup WNS 275.3 TNS 0.0, hold WNS -0.2 TNS -0.4, boundary setup 498.9 hold -0.2,
    insertion 410.4, skew 30.0 ps; hold -0.2 ps

Partition reset
---------------

::

  Startpoint: u_reset_pair6.stages[1]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_pair6/u_reset_sync.stages[0]$_DFF_PN0_ (removal check against rising-edge clock core_clk)
   10.1  326.4 ^ u_reset_pair6.stages[1]$_DFF_PP0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
   19.2  389.2 ^ u_pair6/input518/Y (BUFx2_ASAP7_75t_R)
    2.1  391.3 ^ u_pair6/u_reset_sync.stages[0]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)
   20.5  391.5   library removal time
         -0.2   slack (VIOLATED)

The top's last reset stage for a partition drives the partition's own reset
synchronizer, whose release is asynchronous by design. The partition's
constraints bound ``rst_n`` with a one-cycle maximum delay and check no hold
from it, so its timing view has a setup arc on the pin and no hold arc. The
top's constraints name the partition only as a cell and carry no such
exception, so only the flat session timed removal there. We set the
partition's exception in the flat session, through ``u_pairN/rst_n`` for
hold only, with its reason beside it. Recovery on the same path stays
checked.

Insertion
---------

The latest register is now inside ``u_pair4`` at 606.0 ps at the slow
corner, 11 ps over the limit, and ``u_pair1``, ``u_pair3`` and ``u_pair6`` are
within 1 ps of it. The partitions' own trees add about 150 ps behind their
clock pins, so the top's tree must bring those four pins in. The flat check
was not changed for this.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Hold, before (ps)
     - Hold, after (ps)
     - Result after
   * - func slow
     - +25.4 (boundary +42.6)
     - +25.4 (boundary +70.0)
     - FAIL (insertion 606.0 ps)
   * - func fast
     - -0.2
     - +10.0
     - PASS
   * - shift slow
     - +25.4
     - +25.4
     - PASS
   * - shift fast
     - +10.0
     - +10.0
     - PASS

Setup, insertion and skew did not change with the exception.

Not checked
-----------

The top's routed layout, its extracted SPEF and the PLL's supply drop, as in
run 1. Every figure here rests on placement estimates for the top's wires and
on the memories' typical views.
