Testbench windows for the two-stage backlog, run 1
==================================================

Release 1.5 starts a window, while no group has ended, once the input
buffers of both of the chain's last two stages are full. Until commit
18945aa no testbench run told that rule from a one-stage backlog: with
either ready alone every run passed (run bench_merger_backlog_1). The
testbench was extended apart from the RTL, from trials on scratch copies of
the RTL with three weaker rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - Backlog
   * - A
     - the input buffer of ``u_pair6`` full (``tail_in_ready[1]`` low)
   * - B
     - the input buffer of ``u_pair7`` full (``tail_in_ready[0]`` low)
   * - C
     - the merger of commit 3e48f74: the last stage offers a beat and its own
       input buffer refuses one

The trials
----------

The shape that showed it is the one of run ``late_gaps``: one row of four
records at a random lane in each group of 16 rows, one record in every
other row, each row's records together, rows shuffled, four records a beat,
both sinks ready. An idle cycle within the first 20 output beats counts as
a start idle:

.. list-table::
   :header-rows: 1

   * - Windows
     - Start idles
   * - 3,200 on each rule and on the committed RTL
     - A 36, B 2, C 2, committed 0
   * - 4,000 on A, 12,000 on B, 4,000 on the committed RTL (other seeds)
     - A 46, B 10, committed 0
   * - 1,000 on A and on B, rows in order
     - A 9, B 0
   * - 500 with group 0's row of four in lanes 12 or 13, group 2's in
       lanes 0 to 3
     - A 133

So A idles at the start in about one window in 90 of the plain shape and B
in about one in 1,270. C gave the same result as B in every window on
which both ran. Under a weaker rule the first beat leaves 2 to 5 cycles
sooner than on the committed RTL, while one stage is slow on groups 0 and
1 and its own input buffer is full only briefly. No start idle came under
any rule from windows of one to four records a row, one or two a row, one
a row, light windows, rows of four in lanes 12 to 15, or heavy lanes in the
first groups.

The committed RTL idled late (143 to 599 beats after the first) in 15 of
the 7,200 plain windows that it ran, once each: the late gaps that run
``late_gaps`` holds (signoff/pending row ``rate-runs``).

The windows
-----------

Run ``shuffled`` now ends with four backlog windows of that shape after its
66 dense windows. Their counts and row order come from the testbench's own
generator with fixed seeds, so they are the same whatever the run's seed,
and they are judged as the dense windows are (no idle ``m_axis_nz`` cycle
between first and last beat). Run ``dense_rate`` is unchanged.

.. list-table::
   :header-rows: 1

   * - Window
     - Seed
     - A
     - B
     - C
     - Committed
   * - 68
     - 5b89f596
     - 3 idle, first after beat 14
     - pass
     - pass
     - pass
   * - 69
     - 364287d6
     - 3 idle, first after beat 10
     - pass
     - pass
     - pass
   * - 70
     - b0d69c31
     - pass
     - 2 idle, first after beat 10
     - as B
     - pass
   * - 71
     - 65b69749
     - pass
     - 1 idle, first after beat 10
     - as B
     - pass

``signoff run signoff/fathom_smb.toml --only lock,design,bench`` on clean
clones of 18945aa::

  committed RTL:  lock 2/2, design 14/14, bench 16/16, insert and compaction rate 4
  rules A, B, C:  bench 15/16, run shuffled (seed 2) BENCH FAIL 2 errors, the windows above

In the simulator, ``shuffled`` with seeds 1 to 16 passes on the committed
RTL and fails on each rule with the same windows. Every other run, and
every earlier window line of ``shuffled``, prints as before. The run takes
3.4 s in place of 3.1 s.

What is left out
----------------

- No single window catches both A and B, and C is caught only by the two
  windows that catch B.
- The windows catch the weaker rules through the chain's exact timing. A
  change to the chain or the lanes can leave them passing under a weaker
  rule, while they still fail on any real idle cycle, so the trials must be
  repeated after such a change.
- The idle positions in the table came from a probe on a scratch copy of
  the testbench. The committed check reports the idle count.
