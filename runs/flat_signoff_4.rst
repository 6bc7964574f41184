Flat timing, run 4
==================

``make flat-timing`` on the outputs of the top's sign-off run
``top_signoff_5`` (layout of run ``top_route_10``, 064664f) and the
partition's run ``pair_signoff_7``: both netlists, each level's extracted
SPEF, one session for each mode and corner::

  PASS flat func slow: setup WNS 14.8 TNS 0.0, hold WNS 26.3 TNS 0.0, boundary setup 14.8 hold 76.6, insertion 560.0, skew 18.6 ps
  PASS flat func fast: setup WNS 275.1 TNS 0.0, hold WNS 9.6 TNS 0.0, boundary setup 492.9 hold 33.0, insertion 422.8, skew 26.8 ps
  PASS flat shift slow: setup WNS 128.1 TNS 0.0, hold WNS 26.3 TNS 0.0, boundary setup 6544.0 hold 76.6, insertion 626.8, skew 18.6 ps
  PASS flat shift fast: setup WNS 472.8 TNS 0.0, hold WNS 9.6 TNS 0.0, boundary setup 7010.6 hold 33.0, insertion 461.5, skew 26.8 ps

The script now counts every failing endpoint by kind; none fails in any
session::

  setup: 0 failing endpoints (0 output ports, 0 top registers, 0 partition registers)
  hold: 0 failing endpoints (0 output ports, 0 top registers, 0 partition registers)

The same count on the layout of run ``top_route_5`` (the layout's own
extraction for the top) had given 76 failing hold endpoints at the fast
corner, every one an output port, which is what the stream outputs' hold
margin in the top's flow answers.

The worst setup path is the insert bus from ``u_distributor.g_bus`` into
``u_pair4``'s input buffer. The flat port reference is a partition register
14.9 ps (slow) and 22.0 ps (fast) after the top registers' mean. Insertion is
560.0 ps at a register of ``u_pair4`` against the 595 ps limit; the top's
clock report on the layout's own extraction gives 535.9 ps.

Run 3 (9b6f497) had hold -23.5 ps at the fast corner and 646.3 ps of
insertion.
