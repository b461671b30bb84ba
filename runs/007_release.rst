Run 8: release 1.0
==================

Run 8 is the release run. Commit df05afd was cloned into an
empty folder with an empty build folder, and ``make signoff THREADS=8`` rebuilt
every stage from synthesis, the hand-off views, the picture, the project's own
checks and the whole sign-off in 1,427 s (24 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS mlse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check held every figure to ``runs/signoff.csv`` of run 7, and the
figures are the same to the last digit: setup +52.6 ps at SS, hold +15.8 ps at
FF, IR drop 2.65% and 2.71% at SS, 55.16 mW on the workload, 74,329 placed
cells, 11,483 registers. The final DEF equals run 7's byte for byte, because
every stage ran at the same thread count. Between run 7 and this commit only
documents, unit testbenches and make prerequisites changed.

The first clone of the release candidate (commit 0b580cd) showed in CI that
``make registers`` did not depend on the unpacked Liberty files, which a clean
checkout builds only with synthesis, so the audit failed to read them. The
target now depends on them, and CI (``.ci/run``, 13 steps, empty ``HOME``)
passed on commit df05afd in 629 s.
