Testbench run of the idle cycles at a dense window's start, run 1
=================================================================

Release 1.3 still let ``m_axis_nz`` go idle for a cycle or two early in some
windows with a pair in every row, although the interface note (Rates)
promises one full beat a cycle from the first beat to the last. The chain's
last stage gave four beats and then none for up to five cycles while the
stages below it gathered group 0, and the merger had only three beats to
send across that gap. The checks were written from the interface note,
apart from the RTL mend, and end the testbench run ``shuffled``, since the
sign-off command allows twelve runs and the bench has twelve.

.. list-table::
   :header-rows: 1

   * - Windows added to ``dense_windows`` (run ``shuffled``, seed 2)
     - Count
   * - rows 0 to 31 with fixed counts (3 1 1 3 2 4 1 2 4 1 3 3 3 2 4 2, then
       3 3 2 3 1 3 2 3 4 4 3 1 4 2 2 1) and four records in every later row,
       8,144 records
     - 1
   * - the same count in every row, one to four
     - 4
   * - two to four records in each of the first 8 or 16 rows, one record in
       every later row, rows in order and shuffled
     - 8
   * - as the row above, with the last 8 records in two rows of one lane,
       one window for each lane
     - 16
   * - one to four records in every row at random, in order and shuffled
     - 2

Each window is judged as the earlier dense windows are: the input takes one
beat a cycle, and ``m_axis_nz`` has no idle cycle between the window's first
and last beat, with both sinks always ready.

Before the mend
---------------

Commit 553ab0d holds the new checks on release 1.3's RTL. ``signoff run
signoff/fathom_smb.toml --only lock,design,bench`` gave::

  PASS  design       14 of 14 items passed, 8 s
  FAIL  bench        15 of 16 items passed, 121 s
  fail run/test=shuffled,seed=2: BENCH FAIL 5 errors
    window 7 (32 fixed rows, then four a row): 2036 beats over 2037 cycles, 1 idle
    window 12 (rows 0 to 7 two to four, one after, rows in order): 517 beats over 518 cycles, 1 idle
    window 16 (rows 0 to 7 two to four, one after, rows in order): 517 beats over 518 cycles, 1 idle
    window 20 (..., rows shuffled, the last 8 records to lane 0): 518 beats over 519 cycles, 1 idle
    window 32 (..., rows shuffled, the last 8 records to lane 12): 517 beats over 518 cycles, 1 idle

The other eleven runs passed, and 31 of the run's 36 dense windows had no
idle cycle. The two windows of one to four records at random passed. In
simulation trials outside the testbench, such windows idled in about 2 of
480, and windows with two to four records in only their first 8 rows in
about 1 of 6, so the light windows carry most of the check.

After the mend
--------------

Commit 5a45e7c holds the merger's mend: while no group of the window has
ended, the first beat waits until both buffers have been nearly full for
four cycles. The twelve runs pass in the sign-off of the new layout (runs
pair_signoff_10 and top_signoff_8), with every dense window at 0 idle
cycles. Run ``shuffled`` took 4.0 s in the top's bench check.

Simulation trials outside the testbench, on the mended RTL (not committed):

- 677 dense windows chosen to stress the start (late lanes, heavy first
  rows, rows of four in the last beats, and the window above) had no idle
  cycle. On release 1.3's RTL with waits of 0 to 4 cycles added, the worst of
  them needed three, and showed a chain gap of five cycles.
- Windows of 1 to 96 pairs, 288 in all, against release 1.3's RTL: the 96
  with pairs spread over the whole window end at the same cycle. Of the 192
  with pairs packed into the first groups, 125 end 1 to 4 cycles later,
  from 9 pairs up, since their first group holds enough pairs to fill the
  merger's buffers before a group has ended. The 17 small windows of run
  ``windows`` end as before but for two, one cycle later.

What the checks leave out:

- The dense windows come from the run's seed, and only two of them have one
  to four records in every row at random.
- The wait of four cycles covers the longest chain gap seen in the trials
  (five cycles) with one cycle to spare. No proof bounds the gap.
- The testbench does not bound a window's latency beyond the small windows'
  3,000 cycles, so a longer wait at the start would not fail it.
