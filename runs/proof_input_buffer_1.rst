Input buffer proof, run 1
=========================

The first runs of ``make prove-input-buffer`` at dd26a2b, on 2026-12-24
from 22:26 UTC, each part on one solver thread with its base case and
induction side by side:

* ``make prove-input-buffer``, on ``rtl/`` as it stands
* ``make prove-input-buffer PROOF_PARTS=lane``, part lane alone on ``rtl/``,
  run beside the first while its part pool was still open
* ``make prove-input-buffer PROOF_FAULT=no_credit_rule PROOF_PARTS=lane``,
  on a copy of the RTL in which the lane hands out its six credits from
  reset instead of once it inserts
* the same with ``PROOF_TARGET_ONLY=1``, which keeps only the buffer
  properties in part lane

Parts bank and lane pass on the project's RTL. Part pool did not close: its
induction step was still open when the one-hour limit ended it, so the
target exits with an error after 62 minutes. The lines as printed::

  [input_buffer_bank] summary: successful proof by k-induction.
  PASS prove-input-buffer part bank
  FAIL prove-input-buffer part pool: TIMEOUT (exit 8), see build/proof/input_buffer/pool/sby.log
  [input_buffer_lane] summary: successful proof by k-induction.
  PASS prove-input-buffer part lane

On the faulty copy part lane fails in its base case, on real traces from
reset::

  [input_buffer_lane] summary: engine_0 (smtbmc yices) returned FAIL for basecase
  [input_buffer_lane] summary:   failed assertion smb_input_buffer_proof._witness_.check_45251 at  step 40
  FAIL prove-input-buffer part lane: FAIL (exit 2), see build/proof/input_buffer_no_credit_rule_lane/lane/sby.log

  [input_buffer_lane] summary:   failed assertion smb_input_buffer_proof._witness_.check_45134 at  step 45
  FAIL prove-input-buffer part lane: FAIL (exit 2), see build/proof/input_buffer_no_credit_rule_target_lane/lane/sby.log

In both traces the lane leaves reset at step 39 and returns its first
credit at step 40, while its free list is still loading. The run with
every invariant stops there, on those that tie credits and loading to the
first fill. In the run with the buffer properties alone the distributor
spends the early credit: a record for lane 0 is in the pool at step 42, on
the bus at step 43 and written to the buffer at step 44, and at step 45
the buffer holds it without a pop, because the lane is still filling. Both
runs exit with an error.

.. list-table::
   :header-rows: 1

   * - Run
     - Part
     - Result
     - Time
   * - RTL
     - bank (depth 2)
     - pass
     - 10 s
   * - RTL
     - pool (depth 2)
     - time-out, induction open
     - 3,600 s
   * - RTL
     - lane (depth 60)
     - pass
     - 68 s
   * - no credit rule
     - lane (depth 60)
     - fail at step 40
     - 41 s
   * - no credit rule, buffer properties alone
     - lane (depth 60)
     - fail at step 45
     - 49 s

Earlier tries with a base case of 60 cycles in every part were stopped,
since part pool's base case slowed down past cycle 41, after the reset
count. Only part lane needs the depth, to reach a fault's trace. Part pool
was also tried outside the target: at induction depth 1 it gave no answer
in 40 minutes, and the PDR engine none in 15 minutes. Without its count
invariant the induction fails at once, on a state with more records for
lane 0 in the pool than the distributor counts, so we take the count over
32 slots to be what the solver cannot settle. A lemma that gives the
count's change in one cycle did not close in 6 minutes, and the count
summed bank by bank gave no answer in 30 minutes.

Part lane takes part pool's assertions as proved, so the buffer property
rests on them until part pool closes. No cover run was made to show that
the assumptions leave normal traffic reachable. The two faulty runs show at
least that records still reach lane 0 under them.
