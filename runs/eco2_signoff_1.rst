Metal-only ECO sign-off, run 1
==============================

``signoff run signoff/fathom_smb_eco2.toml -j 12 --record`` on the ECO
layout of run eco2_route_1 before its fan-out step (route DEF
fde7206022feb9aa, made at ``THREADS=4``), with release 1.2's patched
sources and the partition's sign-off of run make_signoff_4 for the level
check. It took 47 minutes and wrote the configuration's 15 record figures to
``runs/signoff.csv``.

::

  PASS  equiv        6 of 6 items passed, 110 s
  PASS  bench        16 of 16 items passed, 127 s
  PASS  crossings    15 of 15 items passed, 144 s
  PASS  rtl          6 of 6 items passed, 292 s
  PASS  frozen       6 of 6 items passed, 350 s
  FAIL  electrical   3 of 13 items passed, 1477 s
          fail slew/func/SS: 105 pins over; worst spare_g106_oai211/A2 0.7096 ns (at most 0.32), spare_g109_oai211/B 0.7096 ns (at most 0.32)
          fail capacitance/func/FF: 1 pins over; worst spare_g115_inv1/Y 50.07 fF (at most 46.08)
  PASS  slack        45 of 45 items passed, 1479 s
  PASS  drc          3 of 3 items passed, 2669 s
  PASS  routing      6 of 6 items passed, 2814 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF FAIL fathom_smb_eco2 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record

Everything but the electrical check passed: the function checks on release
1.2's sources (bench, 100% of lines and branches, 27 of 30 and 19 of 20
mutants caught), the proof of the routed netlist against release 1.2's RTL,
the crossings, frozen (ports, pins, pin order, outline, clock tree, base
layers) and goals (0 cells added, removed, resized or moved, 153 nets
rerouted). Setup and hold slack were +63.9 ps and +8.4 ps, as on the base.

The failure was the patch's own: the hold registers' load enable and its
complement, 42 and 45 loads, each hung on one spare gate (``spare_g115_inv1``
and a NAND2), which the stage had not checked. The stage now drives every
new net of more than 8 loads through the nearest free spare BUFx4 (three
nets) and fails on any slew or capacitance violation after its own
extraction. Run on the rebuilt ECO, with a 20 ps slew limit set by hand to
see it fail, that check counted 140,159 violations; with the design's
limits it counts none. The cell figures stay at 0 (the buffers are spares).
The record figures of this run stand for the rebuilt layout, within the
record check's 2%.
