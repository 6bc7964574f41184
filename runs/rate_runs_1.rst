Testbench runs of the rate misses, run 1
========================================

The simulation trials of run bench_merger_backlog_1 found two window shapes
in which release 1.5 misses the interface note's rates (Rates). Two
testbench runs, written apart from the RTL, hold them, and ``make
rate-runs`` (outside CI) runs them beside the sign-off's twelve:

- ``input_rate``: 20 windows, rows shuffled, four records in every row of
  lanes 12 to 15 and one or two in the others. Each window must take one
  input beat a cycle.
- ``late_gaps``: 200 windows, rows shuffled, one row of four records at a
  random lane in each group and one record in every other row. Each window
  must give ``m_axis_nz`` with no idle cycle.

At commit 8ba515e::

  FAIL rate run input_rate, seed 1: 1 errors, see build/rates/input_rate.log
  ERROR at 17678.808 ns: window 5 (lanes 12 to 15 four a row, other lanes one or two, rows shuffled): 1090 input beats took 1091 cycles, not one a cycle
  FAIL rate run late_gaps, seed 12: 1 errors, see build/rates/late_gaps.log
  ERROR at 111478.920 ns: window 55 (one row of four at a random lane in each group, other rows one, rows shuffled): m_axis_nz idle in 1 cycles between its first and last beat, 608 beats over 609 cycles

The target takes 13 s. With ``RATE_RUNS=dense_rate:1`` it passes, and with
an unknown run it fails.

Over seeds 1 to 8, ``input_rate`` failed on every seed, with 1 to 7 of its
20 windows slow by one to three cycles. ``late_gaps`` failed on 7 of seeds
1 to 24, one window each, so seed 12 was chosen. The trials showed both
shapes on release 1.4's RTL as well. The first miss is on the input side.
The second comes from a chain gap after the stream has started, which the
merger cannot make up at one beat a cycle, so no start rule mends it. Both
stand in ``signoff/pending`` under the project's own key ``rate-runs``.
