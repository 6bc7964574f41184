Top sign-off, runs 3 and 4
==========================

Both ran whole, ``-j 4 --record``, with the partition of run
``pair_signoff_5``.

Run 3, on the layout of run ``top_route_3`` (865a7f1), 102 minutes: routing
passed (the pin pieces in the abstract) and the V6 faults were gone (the
grid's cut pitch), but the deck found top vias beside the partition's own
cuts::

  FAIL  drc          3 of 5 items passed, 6118 s
        fail rule/V4.S.1-2-3: 69 of 'Min. spacing between V4 : 33nm' at (583.26, 151.81) ...
        fail rule/V5.S.1-2-3: 7 of 'Min. spacing between V5 : 33nm' at (12.61, 149.33) ...
  SIGNOFF FAIL fathom_smb (not signed off): 26 passed; failed: drc; open: power, ir

Run 4, on the layout of run ``top_route_4`` (9b6f497, the partition's cuts in
the top's abstract), 107 minutes::

  PASS  slack        45 of 45 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed, 6425 s
        note: the deck ran on 429 of the die's 2144 windows; --seed draws others
  OPEN  power        error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero [open: tool: ...]
  OPEN  ir           (same)
  SIGNOFF OPEN fathom_smb (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... setup_slack_ns=0.083448 hold_slack_ns=0.009615 timed_endpoints=29728 ...

Every check but power and ir passes. Those two are rows of the pending list
whose reason starts with ``tool:``: the command asks for the SRAMs as macros
of the top's layout, since the locked limits give their power at the top,
while they stand inside the hardened partition. The project's own check
(run ``top_ir_1``, ``make top-ir``) stands in: 0.82% (VDD) and 1.30% (VSS)
against the top's 2% share, and 0.19% and 0.56% at the PLL's supply pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 (2d76abd)
     - Run 4 (9b6f497)
   * - setup slack
     - +42.8 ps
     - +83.4 ps
   * - hold slack
     - +1.3 ps
     - +9.6 ps
   * - routing faults
     - 3,596
     - 0
   * - drc (judged rules)
     - 43,228 V6 spacing faults
     - 0
   * - power, ir
     - the command stops
     - the command stops; own check 0.82% / 1.30%

The figures went to the record table (``runs/signoff.csv``). The top is not
signed off while power and ir stay open.
