Flat timing on the top's second sign-off outputs
================================================

``make flat-timing`` read the top's netlist with the partition's own netlist
in all eight places, each level's extracted SPEF from its sign-off run (top
at 2d76abd, partition at b37f8f8), one session for each mode and corner::

  FAIL flat func slow: setup WNS 32.2 TNS 0.0, hold WNS 30.8 TNS 0.0, boundary setup 100.4 hold 106.7,
       insertion 621.8, skew 38.5 ps; insertion 621.8 ps over 595
  PASS flat func fast: setup WNS 275.7 TNS 0.0, hold WNS 10.6 TNS 0.0, boundary setup 504.0 hold 15.0,
       insertion 434.2, skew 43.8 ps
  PASS flat shift slow: setup WNS 61.3 TNS 0.0, hold WNS 30.8 TNS 0.0
  PASS flat shift fast: setup WNS 473.2 TNS 0.0, hold WNS 10.6 TNS 0.0

Setup and hold are met across both levels in every mode at both corners.
The insert bus into ``u_pair3``, -87.8 ps in run ``flat_signoff_1``, now has
100.4 ps in hand at the partition boundary. The clock port needed no hand
fix this time, since the forwarded clock port hangs on its own buffer.

The only miss is the insertion delay at the slow corner, 621.8 ps against
595 ps, 10.7 ps more than the top's clock report (611.1 ps) because the flat
run traces every partition register instead of the partition's own report.
It stays open under ``flat_timing`` and ``clock_insertion``.

.. list-table::
   :header-rows: 1

   * - Func, slow corner
     - flat_signoff_1
     - flat_signoff_2
   * - setup WNS
     - -87.8 ps
     - +32.2 ps
   * - hold WNS (fast corner)
     - 
     - +10.6 ps
   * - insertion
     - 601.2 ps
     - 621.8 ps
