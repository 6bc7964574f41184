Input buffer proof, run 2
=========================

Part pool of ``make prove-input-buffer`` had timed out in run 1 with its
induction step open. We first looked for the step's counterexample, then
tried to close the part, and ran the target again on 2026-12-25 from
02:53 UTC, on the proof of 7c1ffb9 (two of its comments were reworded
while the run went on).

Why the step stays open
-----------------------

We ran the induction step alone (``yosys-smtbmc -i``, Yices) on part
pool's model from run 1, at depths 2 and 4. Neither had answered its first
step query when both were stopped after six minutes. With lane 0's credit return and done flag
made free, depth 2 gave no answer in 15 minutes. No depth gave a trace, so
there is no counterexample to read. The solver stops on the step query
itself and not on an unreachable start state.

To find which relation costs the time, we took a scratch model of the
distributor alone, with every input free, part bank's checks assumed and
part pool's distributor checks asserted. Each case below changes that set.
"No answer" means the run's limit ended it without a result.

.. list-table::
   :header-rows: 1

   * - Case
     - Solver
     - Result
   * - every check of part pool
     - Yices
     - no answer, 600 s
   * - same, property-directed reachability (PDR)
     - ABC
     - no answer, 900 s
   * - bus and issue checks only
     - Yices
     - pass, 3 s
   * - age bounds only, count relation removed
     - Yices
     - fails at once
   * - ages distinct and present, count relation removed
     - Yices
     - no answer, 600 s
   * - count relation alone, all else assumed, no arrivals
     - Yices
     - no answer, 120 s
   * - age map and count relation, no arrivals
     - ABC PDR
     - pass, 24 s
   * - age map and count relation, with arrivals
     - ABC PDR
     - no answer, 900 s
   * - same, write facts per record assumed
     - ABC PDR
     - no answer, 600 s
   * - same, and lane 0 never issues
     - ABC PDR
     - no answer, 600 s
   * - age map, count held to 28 (assumed), one record a beat
     - ABC PDR
     - stopped at 120 s

The case without the count relation fails on a start state in which the
distributor counts 31 waiting records for lane 0 (``lane_count`` 32 with
an issue in flight) but only three slots hold a record of lane 0. A beat
of four lane 0 records in the next cycle takes the count to 35, past the
pool's 32 slots, so the 5-bit ages would wrap. That state breaks
``lane_count - lane_issued_q == mine_count``, which part pool already
asserts. The set of invariants is therefore not short of this relation.
The solver cannot carry it across one cycle in reasonable time.

Two things cost the time. The count is a sum over 32 slots that changes
in up to five places a cycle, and SAT solvers are slow to relate two such
sums. The presence of every age below the count asks the solver to find,
for each age, a slot that holds it. The age map takes the search away.
It is a proof register that names the slot of every age, checked both
ways (the named slot holds that age, and a slot of lane 0 is named by its
age). With it, the count and the ages close in seconds while no records
arrive. Records that reach the pool still leave the step open, even one
record a beat, and even with lane 0 not issuing. The mapping from a
beat's records to their slots passes through the bank ranking, and part
pool sees it only through part bank's counts over the 32 slots.

The RTL gives no smaller exact model. The pool's 32 slots and 5-bit ages
are local parameters of the distributor, and the lane count of the top is
fixed, so the part was kept at full size.

Run 2
-----

The committed change adds the age map as assertions of part pool only,
runs part pool with ABC's PDR instead of k-induction and makes lane 0's
credit return and done flag free in that part (part pool reads no state
of the lane, so this only widens the inputs). Parts bank and lane are
unchanged. The commands were:

* ``make prove-input-buffer PROOF_FAULT=no_credit_rule PROOF_PARTS=lane``
* ``make prove-input-buffer``

The lines as printed::

  [input_buffer_bank] summary: successful proof by k-induction.
  PASS prove-input-buffer part bank
  [input_buffer_pool] summary: engine_0 (abc pdr) did not return a status
  FAIL prove-input-buffer part pool: TIMEOUT (exit 8), see build/proof/input_buffer/pool/sby.log
  [input_buffer_lane] summary: successful proof by k-induction.
  PASS prove-input-buffer part lane

Part pool's 2,646 assertions and 72 assumptions went to PDR as one model.
At the limit PDR had reached frame 11 and proved 2 of the assertions::

  11 : 0 1 2 7 83 691 2403 2167 2214 2190 2567 3767 ~2214    2   600   1654.97 sec  T/O =1845  PRV =  2

The target exits with an error after 62 minutes, as in run 1.

.. list-table::
   :header-rows: 1

   * - Part
     - Run 1 (dd26a2b)
     - Run 2 (7c1ffb9)
   * - bank, k-induction depth 2
     - pass, 10 s
     - pass, 10 s
   * - pool
     - k-induction depth 2: time-out, 3,600 s
     - PDR: time-out, 3,600 s
   * - lane, k-induction depth 60
     - pass, 68 s
     - pass, 78 s
   * - lane with the credit rule removed
     - fail at step 40, 41 s
     - fail at step 40, 42 s

The fault still makes the proof fail. In the faulty copy, part lane fails
its base case at step 40, the step at which run 1 traced the lane's first
credit, returned while its free list was still loading::

  [input_buffer_lane] summary: engine_0 (smtbmc yices) returned FAIL for basecase
  [input_buffer_lane] summary:   failed assertion smb_input_buffer_proof._witness_.check_45250 at  step 40
  FAIL prove-input-buffer part lane: FAIL (exit 2), see build/proof/input_buffer_no_credit_rule_lane/lane/sby.log

Open
----

Part pool is still open, so the target fails and the mutant stays listed
as surviving. The scratch runs above are not kept in the repository. Each
had its own limit, shorter than the target's hour. No Yices run of part
pool was made with the age map at the full hour. Two routes were not
tried: a count per bank with running sums held in proof registers, so
that each cycle's change is checked bank by bank, and a reduced copy of
the distributor with fewer slots, which would need a written argument
that the pool's size does not change the bookkeeping.
