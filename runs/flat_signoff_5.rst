Flat timing on the sign-off extraction of run top_route_12, run 5
=================================================================

``make flat-timing`` on the outputs of the partition's sign-off (run
``pair_signoff_8``) and of the top's (run ``top_signoff_6``, layout of run
``top_route_12`` at 685a866), read once its parasitics were written. All
four sessions pass::

  PASS flat func slow: setup WNS 47.5, hold WNS 31.6, boundary setup 72.3 hold 86.1, insertion 581.6, skew 75.7 ps
  PASS flat func fast: setup WNS 269.6, hold WNS 9.9, boundary setup 511.9 hold 26.8, insertion 431.8, skew 80.9 ps
  PASS flat shift slow: setup WNS 136.4, hold WNS 31.6
  PASS flat shift fast: setup WNS 509.7, hold WNS 9.9

.. list-table::
   :header-rows: 1

   * - Figure
     - Run make_signoff_2 (margin 20 ps)
     - Run 5 (margin 50 ps)
   * - Hold WNS, function mode, FF
     - -22.0 ps on 242 stream outputs
     - +9.9 ps, no failing endpoint
   * - Setup WNS, function mode, SS
     - +31.3 ps
     - +47.5 ps
   * - Insertion, SS (sign-off extraction)
     - 583.6 ps
     - 581.6 ps
   * - Skew, SS / FF
     - 75.6 / 81.4 ps
     - 75.7 / 80.9 ps

The worst hold endpoints are now the top's own registers (the merger and
the distributor's bus registers), at the slack that the top's sign-off
reads. The flat skew is larger than the clock report's (61.8 ps), which
reads the layout's own extraction; the sign-off extraction gave 10 to 17%
more capacitance than the layout's on earlier runs.
