Top with a 50 ps hold margin on the stream outputs, run 12
==========================================================

Flat timing of the clean build (run ``make_signoff_2``) missed hold at the
fast corner on 242 stream output ports, by up to 22.0 ps on the sign-off
extraction. The flow held those outputs 20 ps past their hold budget after
the tree, for the gap between the top's mean clock arrival and that of both
levels together, which flat timing takes as the ports' reference. On the
54% outline that gap is 35.4 ps at the fast corner. Run 12 (685a866) raises
the margin to 50 ps and is otherwise run 11's flow::

  setup WNS slow: 47.6    hold WNS slow: 32.0
  setup WNS fast: 307.3   hold WNS fast: 10.1
  corner slow: insertion 557.8 ps (limit 595), skew 61.8 ps (limit 100)
  corner fast: insertion 412.8 ps (limit 595), skew 70.7 ps (limit 100)

A flat trial on the layout's own extraction, set beside the same trial on
run 11's layout:

.. list-table::
   :header-rows: 1

   * - Flat, layout's extraction
     - Run 11 (margin 20 ps)
     - Run 12 (margin 50 ps)
   * - Setup WNS, function mode, SS
     - +36.5 ps
     - +47.6 ps
   * - Hold WNS, function mode, FF
     - -14.7 ps, 749.5 ps TNS, stream outputs
     - +10.1 ps (a merger register), no output among the worst ten
   * - Insertion, SS
     - 567.5 ps
     - 563.0 ps

On run 11 the sign-off extraction read 7.3 ps worse hold than the layout's
own, so run 12's outputs should hold with a few ps to spare. The routed top
has 36,053 cells, 2,594 of them hold cells (run 11: 39,249 and 5,183): the
tree and placement came out differently, and repair at global route needed
fewer cells. Its whole sign-off with ``--record`` (run ``top_signoff_6``)
was started on this layout.
