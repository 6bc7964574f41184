PLL supply IR on the M7 pin shapes, run 1
=========================================

``make pll-ir`` on the top's sign-off results of run make_signoff_3 (the
clean-clone run of release 1.0 at 6beec2a), read from that run's build
folder with ``PLL_IR_RUN``, with the check at 28e1d5d. No layout or sign-off
was rerun.

The check used to read one row of each voltage file, the PLL's terminal,
written on M1 at 610.244, 295.616 um (VDD) and 613.444, 295.616 um (VSS).
The PLL has no M1 supply shape: its pins are four 0.544 um M7 strips a net.
Every one of the 1,309,957 rows of each voltage file is a terminal written
on M1, so the files hold no node of the grid on M7. The VDD row lies in the
middle of the bounding box of the four VDD strips, which is over a VSS
strip, and no resistor of ``VDD.current.csv`` ends there. The PLL's current
enters the grid at one node on each strip, the one nearest the strip's
middle (y 295.45 um on VDD, 295.616 um on VSS): the currents at those four
nodes add up to 6.003 mA on VDD and 6.002 mA on VSS, against the 4.2017 mW
at 0.7 V (6.002 mA) that the ir check's script gives the PLL. On a single
M7 strap the solver's terminal sat 1.000 mOhm beyond the strap's own drop.
The row is therefore the solver's tie node, within 6 uV of those four
middle nodes, and says nothing of the rest of each strip.

The check now takes every M7 node inside the PLL's pin shapes from the
current files, rebuilds the drop along each strip from its currents
outward from the node where the current enters, anchored at the terminal
row, and holds the worst node of each rail to 2%. ``make pll-terminal``
runs the single-strap case first::

  PASS pll terminal: 1.000 mOhm between the terminal node and its pin node (-17.7441 V at the terminal, 18.443051 ohm over 25.02 um of strap), limit 10 mOhm
  PASS pll ir u_pll.u_pll pins in /var/cache/fathom/clean_build/signoff/fathom_smb: VDD 0.163% (1.14 mV, worst of 100 nodes on 4 M7 shapes at 600.644,295.450; terminal node 0.163%, 6.00 mA), VSS 0.366% (2.56 mV, worst of 88 nodes on 4 M7 shapes at 603.844,295.616; terminal node 0.366%, 6.00 mA), limit 2.0%

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (terminal row)
     - After (M7 pin nodes)
   * - Nodes read, VDD / VSS
     - 1 / 1, on M1
     - 100 / 88, on M7
   * - VDD worst drop
     - 0.163% (1.14 mV)
     - 0.163% (1.14 mV)
   * - VSS worst drop
     - 0.366% (2.56 mV)
     - 0.366% (2.56 mV)
   * - Where
     - middle of the pins' bounding box
     - middle node of each strip

The worst node of each rail is a middle node, where all the PLL's current
is drawn, so the figures do not change. The ends of the strips lie 0.8 to
1.1 mV (VDD) and 2.0 to 2.4 mV (VSS) lower.

The check was seen to fail with a limit of 0.01%, on a copy of
``VDD.current.csv`` without its M7 rows, with one current written as
``1.688e-0x``, without one M7 to M8 via, and with the file missing, and on
the partition's run. The single-strap case failed with the solver's M7 at
0.45 ohm per square (2254.640 mOhm).

Not checked: the solver writes no voltage for a node on M7, so the drops
rebuilt for the nodes other than the middle ones rest on the M7 sheet
resistance, length and width, which only the single strap confirms. The ir
check draws 6.0 mA at the PLL, because the limits add 2.1 mW to the 2.1 mW
of its Liberty view. That is twice the PLL's own 3 mA, so both figures are
pessimistic.
