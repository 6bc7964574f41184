Protocol models
===============

Two Murphi models check the protocols of the builder before the lane RTL is
written. The message-level model covers the distributor, credits, window end,
collect and count chains and the two output sinks. The lane pipeline model
follows one lane cycle by cycle, with its row table, valid bits, chunk store
and free list. Both are checked with rumur and run from ``murphi/``::

    make -C murphi all

Each run generates a verifier into ``build/model/``, compiles it with
``gcc -O2 -mcx16`` and must finish within five minutes. A run of the design
must report no error, and a run of a broken variant must stop with its own
error, so ``make all`` fails if a model misses a fault it is known to have or
finds one in the design. Idle fields are undefined, so a read of a freed chunk,
a cleared row-table word or a word read in the cycle it is written stops the
check.

Message-level model
-------------------

The model (``murphi/smb_messages.m``) has two lanes of two local rows each, so
a window has four rows and two groups. Each lane is its own chain stage. Its
parts are:

- an input stage that takes one record or an empty window end a step and holds
  ``s_axis_tready`` low from ``tlast`` until every lane reports done
- a distributor with three slots, window end included, that issues records in
  arrival order within a lane against one credit counter a lane, with credits
  in flight back
- lanes with a two-record input buffer, admission against three chunks of two
  entries, a walker into a two-entry staging buffer and a separate count pass
- collect-chain stages with beats of two entries, ``eog`` marks and an empty
  group count, a count chain and a merger and row-offset sum
- two sinks that take any beat they are offered, in an order fixed at reset:
  free, ``m_axis_nz`` first to its ``tlast``, or ``m_axis_offset`` first

A checker admits each record in arrival order against its own chunk count and
compares every pair, offset, drop and ``tlast`` with that reference. It checks
that every admitted record comes out exactly once, in row order and within a
row in arrival order, that offsets match counts, that credits are conserved and
never exceed the limit, that a lane's chunks are conserved and all free after
compaction, that no two window ends are pending in a lane and that a chain
beat never holds entries after its empty groups. The state graph has no cycles,
so a state with no rule enabled before both streams have ended is a deadlock.

Lane pipeline model
-------------------

The model (``murphi/smb_lane_pipeline.m``) is one lane with two rows, two
entries a chunk (two chunk macros), four or six chunks, free-list words of two
chunk numbers, a two-record input buffer and a two-entry staging buffer. One
rule is one clock cycle. The environment may push a record or a window end,
take up to two staging entries and take the count register in any cycle. Up
to five records a window and two windows are sent.

The model has the tables and timing of the plan:

- stage 1 pops the input buffer and reads the row table, and the data arrives
  in stage 2, undefined if the word is written in the read cycle
- stage 2 reads the valid bit, takes the previous record's state when it is for
  the same row, admits by the free counter, pops chunks, writes the chunk word
  and issues the row-table write, which lands at the end of the cycle
- the walker reads a row's state, one chunk a cycle from all chunk macros at
  one address, follows ``next`` in entry 0, pushes each chunk and then the
  unused successor
- the count pass reads counts in cycles that the walker leaves the read port
  free, and gives zero for a row whose valid bit is clear
- the free list is a ring of words in the macro with a pop cache of two words
  and a push cache of one part word

The checker owns a ghost owner for every chunk. It checks that each chunk is in
exactly one place (the free list or one row) in every state, that a pop takes a
free chunk and a push frees a chunk of the row being walked, that the free
counter equals what the free list holds, that every admitted record comes out
once and in order with the right row ends and empty markers, that counts match,
that a record is dropped exactly when the reference has too few chunks, and
that every chunk is free when the valid bits are cleared. A state whose every
successor is itself, before both outputs have ended, is a deadlock.

Results
-------

Figures from ``make -C murphi all`` with two threads. The runs explore in
parallel, so a failing run may stop after a slightly different count.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - Expected
     - States
     - Time
   * - ``messages_one_window``
     - one window, up to two records
     - pass
     - 3,708,369
     - 41 s
   * - ``messages_two_windows``
     - two windows, one record then an empty window
     - pass
     - 6,877,773
     - 87 s
   * - ``messages_no_hold``
     - ``tready`` not held after ``tlast``
     - second window end pending in a lane
     - 245
     - 0 s
   * - ``messages_count_wait``
     - stage takes group ends from the count chain
     - deadlock
     - 1,072,577
     - 11 s
   * - ``messages_walker_clears``
     - walker clears the row count
     - offset wrong
     - 63,440
     - 0 s
   * - ``pipeline_four_chunks``
     - four chunks, five records a window
     - pass
     - 271,007
     - 5 s
   * - ``pipeline_six_chunks``
     - six chunks, five records a window
     - pass
     - 940,717
     - 21 s
   * - ``pipeline_same_cycle_pop``
     - next window pops in the cycle of the last push
     - pass
     - 262,505
     - 5 s
   * - ``pipeline_no_forward``
     - no same-row forwarding
     - read of undefined row state
     - 139
     - 0 s
   * - ``pipeline_early_walk``
     - walk starts in the cycle that takes the window end
     - read of undefined row state
     - 190
     - 0 s
   * - ``pipeline_early_pop``
     - next window pops once the walker ends
     - chunk lost in compaction
     - 1,164
     - 0 s

The design passed every check at these sizes. Every broken variant was caught
with a short trace.

Counterexamples as bench cases
------------------------------

Each trace below is a case for the top-level bench. All of them check the
output of both windows against the reference model.

.. list-table::
   :header-rows: 1

   * - Trace
     - Bench run
     - What the bench must do
   * - Two empty windows back to back reach a lane while the first is still
       pending (``messages_no_hold``)
     - empty and single-row windows back to back
     - send empty windows with ``tvalid`` held high, check that
       ``s_axis_tready`` stays low after each ``tlast`` until that window's
       outputs are possible, and that every window gives one empty beat and
       2,049 zero offsets
   * - One record in row 0, offset sink waiting for ``m_axis_nz_tlast``,
       deadlock (``messages_count_wait``)
     - each output stream held to the other's ``tlast``
     - hold ``m_axis_offset_tready`` low until ``m_axis_nz_tlast`` is taken,
       then the reverse, on a full window and on a one-record window, with a
       time-out that fails the run
   * - One record in row 0, the count read after the walker gives offset 1 as
       zero (``messages_walker_clears``)
     - each output stream held to the other's ``tlast``
     - hold ``m_axis_nz_tready`` low until every offset is out, and check
       that the offsets count every pair
   * - A record opens row 0, and two more of row 0 follow on consecutive
       cycles, so the last reads the row-table word in its write cycle
       (``pipeline_no_forward``)
     - same-row bursts
     - send runs of one row on consecutive cycles long enough to cross chunk
       ends (five or more records), and check the order within the row
   * - Last record of the window on row 0 followed at once by ``tlast``,
       walker reads the row in the write cycle (``pipeline_early_walk``)
     - empty and single-row windows back to back
     - end windows with a record on the lane's first row in the ``tlast`` beat
       and check that it is in the output
   * - Empty window, the next window's record waiting in the lane while the
       count pass is held, record popped before the valid bits clear
       (``pipeline_early_pop``)
     - backpressure, with the offset stream held
     - send a window and the next one at once while ``m_axis_offset_tready``
       is low, then release it and check the second window exactly

Decisions for the specification
-------------------------------

We had to fix these rules to write the models. The plan leaves them open, and
the models pass with them as stated.

- A chain stage sets ``eog`` on an entry when the entry leaves in a beat, so it
  passes on the upstream last entry of a group only once it knows whether its
  own rows of the group are empty. It sends a beat that ends a window's last
  group without waiting to fill it and never puts the next window's entries
  into that beat.
- Chain beats may be short where empty groups follow, so the merger repacks
  entries into full output beats. It holds a full beat until it sees another
  pair or the window's last group end, so that ``tlast`` rides on the beat with
  the last pair and a beat with no pairs occurs only for a window with no
  pairs.
- A lane reports done when its walker and its count pass have finished, not
  when its staging buffer is empty.
- The row-table write is issued in stage 2, the cycle after the pop, so only
  the previous record needs forwarding. If a register is added before the
  write port, forwarding must cover the two previous records.
- A dropped record neither writes the row table nor forwards a state.
- The walk starts in the cycle after the window end is taken, which is at
  least one cycle after the last record's write. The walker has priority on
  the read port, and it pushes the unused successor in a cycle of its own
  after the row's last chunk.
- Admission compares the need with a free counter that covers the pop cache,
  the word being read, the macro and the push cache. The pop cache refills
  whenever a word fits after this cycle's pops, and with no word in the macro a
  part word in the push cache crosses to the pop cache, so an admitted record
  never waits for a chunk and the insert pipeline has no stall.
- The valid bits are cleared one cycle after both the walker and the count
  pass have finished, and the next window's first pop may be in that cycle.
  Records of the next window wait in the input buffer until then.

The run ``pipeline_same_cycle_pop`` shows that with this free list a first
pop in the same cycle as the last push also passes at these sizes, so the
one-cycle gap of the plan is margin, not a need of this structure.

What the models leave out
-------------------------

The message-level model runs each lane as its own chain stage instead of two,
carries beats of two entries and one record an input beat, and folds the
fixed delay of the insert bus into the lane's pop. Two windows with up to two
records in the first and one in the second passed 24 million states unfinished
after 290 seconds, so two windows run with one record in the first and an
empty second window, and drops and order within a row are checked in the
one-window run only. The sink order is the same for both windows. Chunks are
counted at message level, without addresses.

The lane pipeline model has one lane and its input from the environment, with
no credit loop. A chunk holds two entries instead of four and a free-list word
two chunk numbers instead of eight. The reset load of the free list, the drop
counter and overflow flag, the four-entry offer to the chain stage and all
rates are left out. Six chunks with seven records a window passed 8 million
states unfinished in 200 seconds, so six chunks run with five records, which
cannot reach a drop. The drop with one chunk left (a new row when three of four
chunks are in use) is reached in the four-chunk run.

Neither model covers resets, the register block or the clock crossings.
