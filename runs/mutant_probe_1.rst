Mutants of the chain stage's upstream runs, run 1
=================================================

The top draw on release 1.3's sources left two survivors in the chain
stage: the first upstream run's first element forced present, and position
5 of the second upstream run forced present for a first run of three from
offset 0. We added windows at the end of run ``windows`` that give every
stage a lone upstream entry in a short beat before its second upstream
visit (37cbc69), and ran the draw again (``signoff run
signoff/fathom_smb.toml --only mutants``, 677 s).

- A scratch probe counted the aimed condition 13 to 22 times a stage in the
  run, against none before.
- A scratch copy with the second run's first element forced present at
  position 5 fails ``windows`` there (window 36, pair 494 out of place),
  and four other runs already failed it.
- Both drawn mutants still survive: 26 of 30 and 19 of 20, the same five
  survivors. The drawn second-run gate matters only for an upstream beat
  of one entry without an end-of-group mark, which no stage sends, and the
  first-run gate differs only where the run is ignored (Project checks,
  Surviving mutants). The equivalence prover did not settle either within
  its time.

The added windows cost about 0.4 s of the bench's 28 s.
