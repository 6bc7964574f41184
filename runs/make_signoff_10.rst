Clean-clone sign-off at the backlog windows, run 10
===================================================

Commit 18945aa adds four backlog windows at the end of run ``shuffled``
(run bench_backlog_windows_1), so the sign-off's bench ran differently from
run make_signoff_9. Its RTL, constraints and flow are those of release 1.5
(commit 32f623b). The same script was run on a clean clone of 18945aa,
beside the locked limits, with an empty build folder and an empty HOME, on
a fresh machine of 15 cores, 2026-12-26::

  make signoff THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release   (54 minutes, exit 0)
  make handoff THREADS=8                                                 (exit 0)
  make check-handoff THREADS=8                                           (exit 0)
  make -k picture-overview-top THREADS=8                                 (exit 0)

::

  SIGNOFF PASS smb_lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  PASS  bench        16 of 16 items passed, 134 s      (fathom_smb)
  PASS  mutants      2 of 2 items passed, 1207 s       (fathom_smb)
  PASS  record       17 of 17 items passed, 0 s        (each level)
  SIGNOFF PASS fathom_smb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS flat func slow ...: setup WNS 47.4 TNS 0.0, hold WNS 27.4 TNS 0.0, insertion 560.3, skew 77.6 ps
  PASS flat func fast ...: setup WNS 267.0 TNS 0.0, hold WNS 9.1 TNS 0.0, insertion 421.4, skew 90.5 ps
  PASS flat shift slow ...: setup WNS 124.4 TNS 0.0, hold WNS 27.4 TNS 0.0
  PASS flat shift fast ...: setup WNS 499.1 TNS 0.0, hold WNS 9.1 TNS 0.0
  PASS handoff

Every figure of run make_signoff_9 came out the same: slack (top +52.3 and
+7.1 ps, partition +87.8 and +12.9 ps), the record, IR drop (0.630% and
1.735%), the PLL pins (0.163% and 0.366%), spares (116 groups, 1,866
cells), SLVT shares (1.67% and 23.33%), the reset enable check, the
mutant draws (26 of 30 and 19 of 20 at the top, survivors 13, 22, 26, 29
and 107) and the workload rates (4 and 4). Route DEFs (first 16 hex digits
of SHA-256): partition 53547bca5a9290ca, top 454401e3d87243d6, and the
hand-off's abstract LEF e029b7ea78799fb9, all as in runs 8 and 9. The
overview picture came out byte for byte as committed. So the layouts
rebuild exactly from the committed files on another machine.
