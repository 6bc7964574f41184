Partition early sign-off, run 1
===============================

The early sign-off on the placed DEF first stopped before timing anything,
because the partition's sign-off configuration has no modes yet::

  ERROR sdc          0 of 1 items passed, 0 s
          error run: each [[mode]] needs a name of its own and its sdc files

With a local copy of the configuration that adds the two modes, the
constraints were judged and failed on two counts::

  fail inputs: 3 inputs are cut in every mode (give an asynchronous one a
  set_max_delay): pair_index[0], pair_index[1], pair_index[2]
  fail input_delay/func: chain_in_count[0], ... no [[timing.port]] gives
  input_ns (the SDC has [0, 0.26] ns as written at SS)

The index had a full false path, so we replaced it by an input delay of 0
and a bound of one cycle (see the synthesis run record). The port budgets
belong in the partition's configuration, which the locked limits leave
open: the copy got a ``[[timing.port]]`` entry for every group of ports,
with the budgets of the flow note.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - lock
     - pass
     - pass
   * - placement (taps)
     - pass
     - pass
   * - sdc
     - error, then 14 of 22
     - 22 of 22
   * - constrained
     - error, then 18 of 19
     - 19 of 19
   * - exceptions
     - error, then 3 of 3
     - 3 of 3

The verdict is SIGNOFF PARTIAL, the best that an early run gives. The run
with the committed configuration will pass only once its modes and port
entries are added there. Scan ports were judged stitched, since the DEF is
taken after placement.
