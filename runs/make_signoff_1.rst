Whole sign-off from a clean clone, run 1
========================================

``make signoff THREADS=8`` in a fresh clone of cf2921a, with an empty build
folder and an empty HOME, 124.5 minutes. It rebuilt both levels from
synthesis to GDS, ran the sign-off command on each and then the project's own
checks. The partition's routed SPEF and the top's routed DEF came out byte
for byte the same as those of runs ``pair_route_2`` and ``top_route_10``::

  SIGNOFF PASS smb_lane_pair: 27 passed
  corner slow: insertion 535.9 ps (limit 595), skew between means 12.8 ps (limit 100)
  corner fast: insertion 403.9 ps (limit 595), skew between means 23.2 ps (limit 100)
  SIGNOFF OPEN fathom_smb (not signed off): 27 passed; open: power, ir
  PASS flat func slow: setup WNS 14.8, hold WNS 26.3, insertion 560.0, skew 18.6 ps
  PASS flat func fast: setup WNS 275.1, hold WNS 9.6, insertion 422.8, skew 26.8 ps
  PASS flat shift slow / PASS flat shift fast
  PASS top ir VDD 0.711%, VSS 1.260%, limit 2.0%
  PASS pll ir: VDD 0.187%, VSS 0.555%, limit 2.0%
  PASS scan shift pair (4 chains) and top (35 chains), four-state, SLVT share

The target ends with a failure, as it should, because the top's power and
ir checks stay open (the command's fault in the pending list). The lock
comparison was not run in the clone, since the clone has no locked limits
beside it; runs ``pair_signoff_7`` and ``top_signoff_5`` compared them.
