Testbench runs of the three port faults, run 1
==============================================

Three faults were seen at the ports on release 1.2's sources: a small
window's pairs that never leave, the PLL's settings moving while it runs,
and idle cycles on ``m_axis_nz`` in dense windows. Each got checks at the
end of an existing testbench run, since the sign-off command allows twelve
runs and the bench had twelve. The checks were written from the interface
note, before and apart from the RTL mends.

.. list-table::
   :header-rows: 1

   * - Run
     - Added at its end
   * - ``windows`` (seed 6)
     - the window of nine records in rows 0 to 7 and 2041, four a beat,
       then 16 windows of 9 to 12 pairs whose last pairs close group 126 or
       127, each with no later window; every pair and offset must come out
       within 3,000 core cycles of ``tlast``
   * - ``shuffled`` (seed 2)
     - the 4,270-record window of the three 16-row patterns and four windows
       of one to four records in every row, sinks always ready; each must
       take one input beat a cycle and give ``m_axis_nz`` with no idle
       cycle from its first beat to its last
   * - ``reset_both`` (seed 10)
     - a write of 0x210 to ``PLL_CFG`` against the release of ``sys_rst_n``,
       and an 8-cycle ``axi_rst_n`` after a write of 0x20E, at every quarter
       ``axi_clk`` cycle from two cycles before the release to six after it
       (33 and 132 cases); the answer, ``PLL_CFG`` read back and every
       ``core_clk_out`` period must agree, and the PLL model must not stop

Before the mends
----------------

Commit 9e9a6e6 holds the new checks on release 1.2's RTL (the sources of
4ff0b7e). ``signoff run signoff/fathom_smb.toml --only lock,design,bench``
gave::

  PASS  design       14 of 14 items passed
  FAIL  bench        13 of 16 items passed
  fail run/test=windows,seed=6: BENCH FAIL window 19 (rows 0 to 7 and 2041): m_axis_nz gave 0 of 3 beats
    within 3000 core cycles of tlast, m_axis_offset 1025 of 1025 (the last at 1051 cycles)
  fail run/test=shuffled,seed=2: BENCH FAIL 3 errors
    window 2 (three patterns): m_axis_nz idle in 20 cycles between its first and last beat, 1068 beats over 1088 cycles
    window 5 (one to four a row, rows shuffled): m_axis_nz idle in 2 cycles ..., 1289 beats over 1291 cycles
    window 6 (one to four a row, rows shuffled): m_axis_nz idle in 4 cycles ..., 1279 beats over 1283 cycles
  fail run/test=reset_both,seed=10,verilator+rand+reset+2:
    PLL_CFG write presented at an edge, sys_rst_n released -0.25 axi_clk cycles from it: SLVERR, PLL_CFG 00000211
    %Error: smb_pll.v:56: ... smb_pll: mult or ref_div changed while the PLL runs

The other nine runs passed. Run alone on the same RTL, the write sweep
failed from 0 to +1.75 cycles (OKAY, ``PLL_CFG`` 0x210 and a 1.176 ns
period where 1.250 ns was expected, with the model's stop switched off in a
scratch copy), and the reset sweep in 32 of its 132 cases (``PLL_CFG``
0x211 and a 1.428 ns period where 1.176 ns was expected).

After the mends
---------------

With the RTL of commits 7787bfe, 93645dc and c680939 the twelve runs pass:
16 of 16 bench items, the dense windows with no idle cycle (the three-pattern
window in 1,068 cycles for 1,068 beats), all 17 small windows out, and all
165 PLL cases. The twelve runs take 25.7 s together. The whole sign-off of
that RTL is in run make_signoff_7.

What the checks leave out:

- The new checks run last, so an earlier abort hides them. On release 1.2's
  RTL ``windows`` stops at its first small window.
- A change of ``PLL_CFG`` in the first half period after the release cannot
  show at ``core_clk_out``, so only the PLL model's stop catches it (1 of
  the 8 failing write cases and 4 of the 32 failing reset cases).
- The period check relies on the model starting its clock at the release,
  before lock.
- The 3,000-cycle bound on a small window is the testbench's own. A
  healthy one gives its last pair about 165 cycles after ``tlast``.
- The random dense windows come from the run's seed.
