Timed register crossing at an AXI reset, runs 1 to 3
====================================================

``make gls-l18`` steps the fall of ``axi_rst_n`` across the ``axi_clk``
edge that starts a core-register access, on the routed spare-cell base
(release 1.1's function) and the metal-only ECO (release 1.2), each with
its own SDF at SS, TT and FF (Project checks, Timed register crossing at an
AXI reset). Run 1 was made at c27560a in a build folder that took the
development build's layouts; run 2 repeated it at da2b16f in the
development build itself, on 2026-12-25::

  signoff run signoff/fathom_smb_eco2.toml --only parasitics -j 8 --out build/signoff/fathom_smb_eco2   (623 s)
  make gls-l18 THREADS=4                                                                                (2 min 41 s, exit 0)

The ECO's parasitics were extracted again first, because those in the
development build came from run eco2_signoff_1, before the fan-out step,
and the SDF stage stops on them (107 load pins of the hold registers'
enable nets without wires). In a clean build ``make signoff`` writes them.
The spare-cell base's parasitics are those of run spare_signoff_1, on the
same route DEF (e9dc2f4694a7feeb). The ECO's route DEF is 7499fce573e7bfee.

Both runs printed the same lines::

  sdf: 37658 cells kept, 8 left out (smb_lane_pair, smb_pll)
  base: gls l18 spare-slow read: 601 steps from -1000 to 200 ps, no repeated or mixed access
  base, as expected: gls l18 spare-slow write: 601 steps from -1000 to 200 ps, 56 failing (repeated 0, mixed 56, unknown 0) from -356 to -246 ps
  PASS gls l18 eco2-slow read: 601 steps from -1000 to 200 ps, no repeated or mixed access
  PASS gls l18 eco2-slow write: 601 steps from -1000 to 200 ps, no repeated or mixed access
  base: gls l18 spare-typical read: 601 steps from -1000 to 200 ps, no repeated or mixed access
  base, as expected: gls l18 spare-typical write: 601 steps from -1000 to 200 ps, 38 failing (repeated 0, mixed 38, unknown 0) from -232 to -158 ps
  PASS gls l18 eco2-typical read: 601 steps from -1000 to 200 ps, no repeated or mixed access
  PASS gls l18 eco2-typical write: 601 steps from -1000 to 200 ps, no repeated or mixed access
  base: gls l18 spare-fast read: 601 steps from -1000 to 200 ps, no repeated or mixed access
  base, as expected: gls l18 spare-fast write: 601 steps from -1000 to 200 ps, 28 failing (repeated 0, mixed 28, unknown 0) from -160 to -106 ps
  PASS gls l18 eco2-fast read: 601 steps from -1000 to 200 ps, no repeated or mixed access
  PASS gls l18 eco2-fast write: 601 steps from -1000 to 200 ps, no repeated or mixed access

On the base, a write that the reset meets between its arrival at the
``write`` hold register and at the request flop (112 ps apart at SS)
reaches the core as a read carrying the write's data. The repeat of the
previous clear, which L18 names, was not seen, since on a read the reset
reaches the request flop first. The ECO takes either nothing or the whole
access at every offset.

Run 3, at 91d034c, took the project's behavioural PLL
model (``models/smb_pll.v``) in place of the harness's own PLL stand-in, so
that the core clock comes from the netlist's ``PLL_CFG``. It printed the
same summary lines (``make gls-l18 THREADS=4``, 1 min 30 s with the SDF
files unchanged).

Two earlier trials decided the harness and the SDF stage. A first sweep
from -1,200 ps put the reset's fall before the previous edge, and the run
hung; the harness now refuses offsets outside one cycle. A trial on the
ECO's older parasitics gave the same verdicts with the ECO's last step
without an access 2 ps away at TT and FF, and led to the SDF stage's stop
on partly annotated nets.

Not covered: the partitions (stand-ins), the PLL's own delays, metastability
(timing checks are off), corner-specific wiring (the three SPEF files of a
layout come from one extraction) and the core clock's phase against
``axi_clk``.
