Release 1.1 testbench on the frozen and the patched RTL, run 1
==============================================================

The model and testbench patches of release 1.1 add the run ``drops_clear``
and change the ``registers`` run to expect a write to ``DROPS[3]`` to clear
it with OKAY. We ran them at 6814d35 twice, with ``-j 4``: on the frozen RTL,
where the new run must fail, and on the sources of ``make eco-sources`` with
the RTL patch, where every check of the function group must pass.

Frozen RTL
----------

``make eco-bench-frozen THREADS=4``, about a minute::

  FAIL  bench        15 of 16 items passed, 69 s
          fail run/test=drops_clear,seed=12: BENCH FAIL 245 errors, after: ERROR at 5955.264 ns: read 0x044: 00000027, expected 00000000
  SIGNOFF FAIL fathom_smb_eco1 (not signed off): 0 passed; failed: bench

Only ``drops_clear`` fails. In release 1.0 a write to ``DROPS[l]`` is
ignored, so every count stays where it was. The testbench prints the first
40 errors, so the split below comes from a copy of the run with that limit
lifted:

- 168 come from the clears of single lanes. The read right after each
  clear and the check of all counts after it found the cleared lanes at
  their old counts (0x044 read 39 drops where 0 was expected).
- 12 come from the probes in four lanes, where the count read after the
  clear had grown by the two drops of each probe (``lane 0: DROPS 33 after
  a clear with a drop in the clear's core cycle, expected 1``).
- 63 come from the later checks of all counts, which still held the old
  counts, and 2 from the saturated lane, which read 65,535 right after its
  clear in mid-stream and again at the window's end.

The other eleven runs pass. ``registers`` passes as well, because release
1.0 answers the write to ``DROPS[3]`` with OKAY and that count is 0 there.
The binary search against ``OVERFLOW`` found the meeting in all four lanes
(lanes 0, 15, 6 and 4, a probe record taken 33 core cycles into the probe),
since ``OVERFLOW`` is the same in both releases.

Patched RTL
-----------

``make eco-sources``, then ``signoff run signoff/fathom_smb_eco1.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/eco/function``, 14
minutes::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  bench        16 of 16 items passed, 154 s
  PASS  coverage     3 of 3 items passed, 154 s
  PASS  mutants      2 of 2 items passed, 830 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - Patched RTL
   * - ``drops_clear``
     - FAIL, 245 errors
     - PASS
   * - Other runs
     - 11 of 11 pass
     - 11 of 11 pass
   * - Lines covered
     - not run
     - 100%, 911 of 911
   * - Branches covered
     - not run
     - 100%, 372 of 372
   * - Mutants, all modules (bar 26 of 30)
     - not run
     - 28 of 30 caught, 1 proved equivalent, 2 set aside
   * - Mutants, control logic (bar 14 of 20)
     - not run
     - 19 of 20 caught, 2 proved equivalent
   * - RTL simulation, all runs
     - 22.0 s
     - 17.3 s

The three survivors are the free list's read enable stuck at 1, the chain
stage's upstream run and the walker's ``row_valid`` into the staging's empty
issue, which the checks note (Surviving mutants) explains for release 1.0.
No mutant of the draw fell in the new clear logic. The one in
``smb_core_regs`` (the error decode) was proved equivalent. We therefore
ran six scratch copies of the patched ``smb_core_regs`` with one fault each
in the clear, on ``drops_clear`` alone, and every one failed:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - clear loads 0 over a drop in its cycle
     - 4 errors, ``DROPS 0 ... expected 1`` in each probed lane
   * - drop counted over the clear in its cycle
     - 4 errors, ``DROPS 2 ... expected 1``
   * - clear loads 1
     - 239 errors
   * - clear of lane ``l ^ 1``
     - 124 errors
   * - clear by a write to any core register
     - 28 errors
   * - clear by a read of ``DROPS[l]``
     - stopped, the count never reached 0xFFFF

A scratch copy of the testbench that also watched the core's access strobe
and ``lane_drop`` showed the probe at the found offset with its lane's drop
bit high in the cycle of the ``DROPS`` write, in all four lanes, and the
probes one cycle either side without it, on both RTLs. It was not kept,
because the sign-off command does not let the testbench reach inside the
design.

Not run: gatesim and the rest of the ECO configuration. The new run takes
202 us of simulated time, 163 of them in the two saturated windows, and
8 to 10 s in the simulator, which the netlist runs of gatesim will repeat.
