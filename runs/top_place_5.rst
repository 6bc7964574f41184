Top placement, run 5
====================

With the issue registers at the spine's east end and the input stage in the
south margin (run ``top_grt_3``), and the south row moved down onto its
tracks to keep the south margin under 12 um, placement ended at -60.3 ps
after legalization, 1.3 ps outside the target of -59 ps. The worst paths
were the insert bus to ``u_pair3`` and ``u_pair4``::

  -60.3 u_distributor.g_bus[0].bus_data_n[3]$_DFF_P_ u_pair3
  -58.9 u_distributor.g_bus[0].bus_data_n[3]$_DFF_P_ u_pair4

The repair had stopped at -37.5 ps because each further step cost more area
than its price allowed, while the top has eight times its cells' area free.
The placement's setup repair may now spend area at ten times the default
price (``set_opt_config -area_per_period 10``).

.. list-table::
   :header-rows: 1

   * - Placement, slow corner, ideal clocks
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - default area price (b468a4d)
     - -60.3
     - -265.2
     - -8.8
   * - area at ten times the price (2d76abd)
     - -52.9
     - -276.2
     - -9.1

Hold is repaired after the tree. The same placement routed clean in run
``top_route_2``.
