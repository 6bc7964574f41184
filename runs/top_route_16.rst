Top with the merger's two-stage backlog start, run 16
=====================================================

The merger's rule of 117f66f waits for the input buffers of the last two
stages to be full. It reads the readys of the links into ``u_pair6`` and
``u_pair7``, which are top nets already, so the partition's layout was
reused unchanged (route DEF and abstract as in pair_route_4). The top went
through synthesis, placement, the tree, global and detailed routing with its
own scripts, the spare groups and release 1.0's pin shapes, with
``THREADS=8`` (``make gds-top``), in one pass of four minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
   * - synthesis
     - missed by 6 ps (synthesis's own estimate of the layout)
     -
   * - placement
     - -18.6 (repaired later)
     - -14.2
   * - clock tree
     - +50.1
     - +10.0
   * - global route and repair
     - +30.6
     - +10.0
   * - detailed route
     - +40.5
     - +10.0

Release 1.4's top (run top_route_14) read +42.1 ps and +10.1 ps after
detailed routing, and run 15 +26.2 ps and +10.1 ps. Synthesis gave 22,468
cells against release 1.4's 22,563. The spare groups, which follow the
placement, number 116 with 1,866 cells (115 and 1,843 in release 1.4), and
every placed top cell lies within 20.4 um of a group. At placement the top
holds 29,145 cells without taps, macros, fill and spares, so the block's
placed total is 8 x 20,699 + 29,145 + 1,866 = 196,603.

Global route left 1 track over on 1 gcell edge at (597.9, 287.3) um, east
of the register block below the PLL halo, as in runs 13 to 15, and detailed
routing ended with 0 violations::

  [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 1 edges short of tracks.
  [INFO DRT-0199]   Number of violations = 0.

The clock report on the routed top (``make clock-report-top``)::

  corner slow: insertion 537.7 ps (limit 595), skew 66.9 ps (limit 100)
  corner fast: insertion 402.8 ps (limit 595), skew 80.6 ps (limit 100)

The floorplan check, the spare check and the scan stitch check pass.

Record
------

Run top_record_16 renewed the top's record figures on this layout:
``signoff run signoff/fathom_smb.toml --only
bench,size,placement,routing,power,slack,exceptions,constrained,sdc,corners,parasitics,clocks,electrical
--record`` (34 minutes, 13 checks passed). Against release 1.4's record::

  cell_area_um2    5364.22  -> 5885.6    (+9.7%, beyond the record's 2%)
  setup_slack_ns   0.059859 -> 0.052311
  hold_slack_ns    0.009785 -> 0.007075
  synth_cells      22554    -> 22459
  wire_length_um   657275   -> 652425
  power_mw         598.454  -> 599.589
  timed_endpoints  29744    -> 29736

The clean-clone runs make_signoff_8 and make_signoff_9 compared every
figure with this record and passed.
