Top sign-off, run 5
===================

Whole, ``-j 4 --record``, on the layout of run ``top_route_10`` (064664f)
with the partition of run ``pair_signoff_7``, 95 minutes::

  PASS  lvs          7 of 7 items passed, 767 s
  PASS  electrical   13 of 13 items passed, 1415 s
  PASS  slack        45 of 45 items passed, 1417 s
  OPEN  power        0 of 1 items passed, 1481 s
        error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero [open: tool: ...]
  OPEN  ir           0 of 1 items passed, 1481 s
  PASS  clocks       16 of 16 items passed, 2088 s
  PASS  routing      6 of 6 items passed, 2749 s
  PASS  mutants      2 of 2 items passed, 3788 s
  PASS  drc          3 of 3 items passed, 5678 s
        note: the deck ran on 429 of the die's 2144 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  figures: ... setup_slack_ns=0.01363 hold_slack_ns=0.00964 timed_endpoints=29728 ...
  SIGNOFF OPEN fathom_smb (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record

As in run 4, every check but power and ir passes, and those two stay open as
rows of the pending list whose reason starts with ``tool:``; the command was
tried again and stops with the same message. The project's own check stands
in (run ``top_ir_2``): 0.71% (VDD) and 1.26% (VSS) against the top's 2%
share, and 0.19% and 0.56% at the PLL's supply pins.

The three surviving mutants of the top's draw (free-list read enable, the
chain stage's upstream run, the walker's empty flag) are those explained in
the checks note.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4 (9b6f497)
     - Run 5 (064664f)
   * - setup slack
     - +83.4 ps
     - +13.6 ps
   * - hold slack
     - +9.6 ps
     - +9.6 ps
   * - cell area
     - 5,387.0 um2
     - 5,468.1 um2
   * - wire length
     - 653,465 um
     - 701,254 um
   * - insertion on the layout's extraction (make clock-report-top)
     - 613.3 ps
     - 535.9 ps

Setup fell by 69.8 ps: the partitions' own trees now clock their registers
about 21 ps sooner after their pins, and the insert bus from the top's
registers into them, already the top's longest path, gives up that time.
Repair held it at its 25 ps margin on the layout's extraction (+21.7 ps at
detailed route); sign-off's extraction reads +13.6 ps. Cell area rose by
81 um2 and wire length by 48 mm; how much of each the stream outputs' hold
cells and the harder repair took was not measured.
