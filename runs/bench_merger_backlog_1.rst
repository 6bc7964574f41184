Testbench run of the idle cycle after the merger's start wait, run 1
====================================================================

Release 1.4 made a window's first ``m_axis_nz`` beat wait until the
merger's buffers had been nearly full for four cycles. That count came from
simulation trials, and a plain dense window with rows in order still idled:
rows 0 to 3 of four records, rows 4 to 31 of one or two, then one record a
row (2,071 records). The chain's last stage gave the four beats of rows 0 to
3, then none for two cycles, then one beat, then none for two more cycles,
while the stages gathered group 0's other rows. During the wait the last
stage held a single beat, so the wait built no reserve, and the fifth
output cycle went idle.

Checks added to ``dense_windows`` (end of run ``shuffled``), written apart
from the RTL mend:

.. list-table::
   :header-rows: 1

   * - Windows
     - Count
   * - rows 0 to 31 with fixed counts (4 4 4 4 1 2 1 2 2 2 1 1 1 1 1 2, then
       1 2 1 1 2 1 1 2 2 1 1 2 1 1 2 1) and one record in every later row
     - 1
   * - rows 0 to 3 of four records, rows 4 to 47 of one or two at random, one
       record in every later row
     - 24
   * - as the row above with 2, 3, 5, 6 and 8 rows of four
     - 5

Each is judged as the earlier dense windows are: the input takes one beat a
cycle, and ``m_axis_nz`` has no idle cycle between the window's first and
last beat, with both sinks always ready.

Before the mend
---------------

Commit 53404eb holds the new checks on release 1.4's RTL. The simulator
gave, for the two runs that hold the dense windows::

  +test=shuffled +seed=2:   BENCH FAIL 2 errors
    window 38 (32 fixed rows, then one a row): 518 m_axis_nz beats over 519 cycles, 1 idle
    window 53 (rows 0 to 3 four, 4 to 47 one or two, one after, rows in order): 521 beats over 522 cycles
  +test=dense_rate +seed=1: BENCH FAIL 2 errors
    window 36 (32 fixed rows, then one a row): 518 beats over 519 cycles, 1 idle
    window 40 (rows 0 to 3 four, 4 to 47 one or two, one after, rows in order): 521 beats over 522 cycles

The fixed window fails in every run. Over 30 further seeds of
``dense_rate``, 59 of the 720 random windows with four rows of four failed
(8.2%), and none of the 150 variants did.

The cause
---------

Simulation trials outside the testbench (not committed) took the merger's
input buffer out of the way (32 beats, never full) and logged when each
chain beat reached it. In 200 dense windows, to send one beat a cycle
without a gap, the merger would have had to hold up to about seven beats
before its first beat, and it holds four. In none of those windows had group 0 ended by then, so a start
on group 0's end alone does not serve. A held-back merger stalls the last
stage, but the stages before it go on gathering until their own input
buffers are full, and this is what a start wait can use. The rules tried,
on the same windows:

.. list-table::
   :header-rows: 1

   * - Start rule, while no group has ended
     - Dense windows with an idle cycle
     - Cycles from nearly full to the first beat
   * - nearly full for 4 cycles (release 1.4)
     - 5 of 140
     - 4
   * - nearly full for 6, 8 or 12 cycles
     - none of 140
     - 6, 8 or 12
   * - every chain link refusing a beat
     - none of 255
     - 31 to 43 in windows of short rows
   * - the last stage offering a beat and its input buffer refusing one
     - none of 255
     - 2 to 10
   * - the input buffers of the last two stages full
     - none of 140
     - about one more than the row above

A longer count clears these windows but rests on a figure from the trials
again. A start on every link would hold a window back by 40 cycles. The
last two rules follow what the chain has gathered, and wait longer where the
stages' first beats come late.

After the mend
--------------

Commit 3e48f74 held the one-stage rule (the last stage offering a beat and
its input buffer refusing one, run top_route_15). Broader trials of shuffled
windows with a row of four records in each group then showed starts that
idled under a one-stage backlog: one window in 100 under that rule, and two
in 2,760 with the last stage's input buffer full as the only condition. In
both the last stage had drained its input buffer while ``u_pair6`` gave no
beat. With the input buffers of both the last two stages full (commit
117f66f, the merger registers the two readys), those windows and the rest
pass. All seventeen bench runs pass in the
simulator, among them ``shuffled`` with its 66 dense windows at 0 idle
cycles and ``workload`` at rates of 4.000.

Simulation trials outside the testbench, on the RTL of 117f66f (not
committed):

- 2,403 dense windows of nine shapes (the fixed window, four to 32 rows of
  three or four records followed by rows of one or two, one to four or one
  to two records in every row, in order and shuffled), 1,200 windows of six
  patterns of rows of four records among rows of one or two, in order and
  shuffled, and 2,660 shuffled windows of four such patterns: one idle
  cycle in all, near the end of one window (below).
- The first beat left 2 to 11 cycles after the merger's buffers were
  nearly full, in 141 windows of five shapes.
- The merger's fill after its first beat shows the margin. In 581 windows
  of six of those shapes it never fell below 12 entries in the first 300
  cycles (two beats to spare), so the chain gave a beat in every cycle
  after the start. With release 1.4's rule, in the same windows, 8 fell to
  4 entries and idled, and 6 fell to 8.
- 318 small windows of 1 to 80 pairs, in the first 16, 64, 512 or 2,048
  rows, against release 1.4's RTL: the 158 spread over 512 or 2,048 rows
  end at the same cycle or sooner. Of the 160 in the first 16 or 64 rows,
  28 end 1 to 3 cycles sooner and 67 end 1 to 7 cycles later, all with many
  pairs in those rows, because the merger then holds the chain until two
  stages' buffers are full. Of the small windows of run ``windows``, two
  end one cycle sooner and the rest as before.

Faults that the trials found and that this change does not touch, on
release 1.4's RTL as on the mended one:

- One shuffled window with a row of four records in each group (seed 125,
  window 48) idles once, 597 cycles after its first beat. The merger holds
  at most three beats beyond the one it sends, and takes one beat a cycle,
  so a gap of the chain is never made up while the stream runs. Here the
  last stage's lane 15 had no row ready for a cycle after an earlier gap,
  and no start rule can cover that.
- In shuffled windows whose rows in lanes 12 to 15 hold four records each,
  the input took one or more cycles beyond one beat a cycle in 105 of 800
  windows. Of one set of 100 such windows, 17 showed it with the mend and
  18 with release 1.4's RTL. Such windows also
  showed it in 1 of 100 with rows of four in every other group, and 1 of
  180 with one to four records a row at random.

What the checks leave out:

- No proof bounds the chain's gaps after the start. The rule rests on the
  chain's state, and the trials above show one late gap in 6,263 windows.
- The bench cannot tell the two-stage backlog from a one-stage one: with
  either ready alone, every run passes. It does tell it from a start at once
  (run ``dense_rate`` fails 42 windows) and from no backlog at all (the run
  fails when its wait for the first dense window's outputs runs out).
- The random windows come from the run's seed, and a start that fails one
  window in ten escapes the 24 random windows in about one run in ten. The
  fixed window fails on every seed.
