Top IR drop, run 1
==================

``make top-ir`` solves the static drop of the routed top's grid, since the
sign-off command stops on the top's power and IR checks (see the pending
list). Each partition draws the total power of the partition's own
sign-off (72.7 mW, run pair_signoff_5), the top's cells and the PLL their
Liberty power at the typical corner with inputs toggling at a tenth of the
clock, and VDD and VSS are fed at the bump points of the sign-off
configuration (3.2 um squares on the M9 straps). M8 and M9 get the kit's
extraction resistance, since the platform gives them none. The limit is the
top's 2% share; the partition's own drop (0.55%, run pair_signoff_5) comes
on top of it.

On the layout of run top_route_2 (2d76abd), total power 608 mW::

  FAIL top ir VDD 2.649% (18.54 mV at PHY_EDGE_ROW_584_Right_57, 1340276 pins), limit 2.0%
  FAIL top ir VSS 2.855% (19.98 mV at _32842_, 1340276 pins), limit 2.0%

The worst drop lay at the spine's east end, where the drop rose steadily
over the last 40 um of the die, pointing at the upper grid. On the layout
of run top_route_3 (865a7f1), with the grid of that run::

  PASS top ir VDD 0.819% (5.73 mV at rebuffer5430, 1328092 pins), limit 2.0%
  PASS top ir VSS 1.300% (9.10 mV at _35060_, 1328092 pins), limit 2.0%
  PASS pll ir u_pll.u_pll in build/top: VDD 0.187% (1.31 mV, 1 nodes on M1), VSS 0.555% (3.88 mV, 1 nodes on M1), limit 2.0%

Not covered: switching activity comes from a default rate, not from the
workload's simulation, and the partitions' current is spread over their
supply pins as the solver does for a black box, not as their cells draw it.
The check stops with FAIL when the partition's power, a source or a voltage
file is missing.

On the layout of run top_route_4 (9b6f497) the figures are the same:
0.819% (VDD) and 1.300% (VSS), and 0.187% and 0.555% at the PLL.
