Flat timing, run 3
==================

``make flat-timing`` on the outputs of the top's sign-off run
``top_signoff_4`` (layout of run ``top_route_4``, 9b6f497) and the
partition's run ``pair_signoff_5``: both netlists, each level's extracted
SPEF, one session for each mode and corner::

  FAIL flat func slow: setup WNS 68.5 TNS 0.0, hold WNS 27.9 TNS 0.0, boundary setup 94.6 hold 76.0, insertion 646.3, skew 33.9 ps; insertion 646.3 ps over 595
  FAIL flat func fast: setup WNS 251.6 TNS 0.0, hold WNS -23.5 TNS -2938.0, boundary setup 499.1 hold 32.1, insertion 456.3, skew 39.8 ps; hold -23.5 ps
  PASS flat shift slow: setup WNS 89.9 TNS 0.0, hold WNS 28.7 TNS 0.0, boundary setup 6743.6 hold 76.0, insertion 696.3, skew 33.9 ps
  FAIL flat shift fast: setup WNS 469.2 TNS 0.0, hold WNS -23.6 TNS -2950.2, boundary setup 7095.4 hold 32.1, insertion 481.2, skew 39.8 ps; hold -23.6 ps

Setup is met everywhere, and so is hold across the partition boundaries
(+32.1 ps at worst, the insert bus into ``u_pair7``). The ten worst hold
paths at the fast corner, in both modes, end at ``m_axis_nz`` and
``m_axis_offset`` output ports::

  Startpoint: u_merger.out_slot[249]$_DFFE_PP_
  Endpoint: m_axis_nz_tdata[38] (output port clocked by core_clk)
    348.6 ^ u_merger.out_slot[249]$_DFFE_PP_/CLK
    416.8   data arrival time
    439.0 ^ u_pair7/u_lane1.u_walker.pointer[1]$_DFFE_PP_/CLK
    440.3   data required time
    -23.5   slack (VIOLATED)

The SDC's port budgets count from the register nearest the mean arrival of
every register that a run sees. The top's own sign-off sees the top's
registers (mean 376.1 ps at the fast corner); the flat run sees the
partitions' too, and its reference is a partition register at 409.9 ps. The
output budget's hold side then falls 33.8 ps later than in the top's
sign-off, where hold is met. Only the ten worst paths were listed, so that
every failing endpoint is a port is not shown. What a partner sees at the
ports is given against ``core_clk_out`` in the integration notes.

The insertion, 646.3 ps at the slow corner, is 21.3 ps more than the top's
clock report (625.0 ps), since the flat run traces every partition register.
Both stay open under ``flat_timing`` and ``clock_insertion``.

Run 2 (2d76abd) had +10.6 ps of hold at the fast corner and 621.8 ps of
insertion.
