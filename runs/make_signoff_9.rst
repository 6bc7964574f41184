Clean-clone sign-off of release 1.5, run 9
==========================================

Commit 32f623b rewords the merger's comment on the window start after run
make_signoff_8 (commit 0ea29da), with the logic unchanged. The same script
was run on a clean clone of 32f623b, beside the locked limits, with an
empty build folder and an empty HOME, 2026-12-26::

  make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release   (72 minutes, exit 0)
  make handoff check-handoff THREADS=8                                   (exit 0)
  make -k picture-overview-top THREADS=8                                 (exit 0)

::

  SIGNOFF PASS smb_lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS fathom_smb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS flat func slow ...: setup WNS 47.4 TNS 0.0, hold WNS 27.4 TNS 0.0, insertion 560.3, skew 77.6 ps
  PASS flat func fast ...: setup WNS 267.0 TNS 0.0, hold WNS 9.1 TNS 0.0, insertion 421.4, skew 90.5 ps
  PASS handoff

Every figure of run make_signoff_8 came out the same: slack, the record
(17 of 17 at each level), IR drop, clock insertion and skew, spares, SLVT
shares, the scan, four-state and reset enable checks, the mutant draws and
their survivors. Route DEFs (first 16 hex digits of SHA-256): partition
53547bca5a9290ca, top 454401e3d87243d6, and the hand-off's abstract LEF
e029b7ea78799fb9, all as in run 8.
