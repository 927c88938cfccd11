R66 to R68: the table run's ties read from each way
===================================================

The bench's table run gained the check of design review row VR-18 at commits
57545d2 and 3929329. No RTL, constraint or flow file changed, so the layout is
release 3.1's.

Before the check, the edit of ``fss_update.sv`` that takes ``b_record[22:10]``
into ``compare_right[1]`` of each way passed all twelve runs of the bench in
the RTL simulation. With the check, ``make bench-ci-cases`` gives:

.. code-block:: text

   bench_tie_backend_msb: +test=table failed as expected
   BENCH MUTANT CASES PASS: every case failed its runs and formal jobs

and the table run's log on the edit holds, among others:

.. code-block:: text

   ERROR bench cycle 13991: tie of equal versions read from way 0: record backend 3b83 on stored backend 3b82, version 456, left state 1 backend 3b82, expected state 1 backend 3b83 (the record)
   ERROR SUMMARY 50 x bench: tie of equal versions read from way 

The sign-off's simulator, built by hand from its own command on a copy of the
RTL with the edit, fails the run on 44 such cases. Without the edit the table
run takes 98,588 cycles, against 36,056 before; the stash run takes 567,247.
``make bench-mutant-cases`` catches 18 of its 19 edits and fails on the listed
miss of row VR-10, as before.

Runs
----

* R66, ``make bench`` in the working tree with the content of commit 3929329
  (the sign-off's lock, design, bench, coverage and mutants checks): all
  passed; lines 99.7%, branches 98.9%, mutants 27 of 30, control mutants 17 of
  20, as in run R62.
* R67, ``make signoff`` from a clean clone of commit 3929329, with an empty HOME
  and the specification's lock beside it, in 2,898 s:

  .. code-block:: text

     PASS  bench        16 of 16 items passed, 864 s
     PASS  gatesim      24 of 24 items passed, 941 s
     PASS  mutants      2 of 2 items passed, 1380 s
     PASS  goals        6 of 6 items passed, 0 s
     PASS  record       19 of 19 items passed, 0 s
     SIGNOFF PASS redbud_fss: 30 passed; not applicable: frozen, antenna, levels, faults
     HANDOFF SDC PASS: 6 mode and corner sessions within 0.1 ps of the modes' own SDC and the sign-off

  Its figures are run R62's: setup slack +20.3 ps, hold +5.2 ps at FF, power
  82.93 mW, 38,508 synthesized cells. The table run passes on the final netlist
  in the gate-level simulation at 98,588 cycles.
* R68, CI (``.ci/run``) from a clean clone of commit 3929329 with an empty
  HOME: passed in 1,565 s, ``make bench-ci-cases`` included.
