Runs 18 to 20: release 1.2
==========================

Run 18 built the candidate, commit ba13415 with the spare cells, in the working
tree's copy, and ran sign-off on it up to LVS with every check passed so far
and the project's own checks. Its signoff was stopped there, since run 19
rebuilt the same commit from a clean checkout and wrote the same final DEF,
byte for byte, at the same thread count.

Run 19 was the first release run. Commit ba13415 was cloned into an empty
folder with a copy of the locked limits beside it, and ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` built the block from RTL to GDS and views and
ran the project's own checks, all of which passed. The machine then ran out of
memory while three bench builds ran at once (this run's and CI's beside it),
and the kernel ended the sign-off process. ``make signoff THREADS=4
SIGNOFF_ARGS=--record`` in the same checkout found every stage up to date and
passed every check up to ``ir``; the machine was then shut down before
``drc``, ``gatesim``, ``mutants``, ``goals`` and the record had ended, and the
run's folder was lost. Run 19 therefore gives no verdict and no record.

Run 20 is the release run. Commit abc2ac8, whose build inputs are those of
ba13415 (the later commits changed documents, the tool notes and the ECO
stage, which this build does not run), was cloned into an empty folder with a
copy of the locked limits beside it. ``make finish THREADS=8`` built the block
from RTL to the final database, GDS and DEF, and ``make signoff THREADS=4
SIGNOFF_ARGS=--record`` then wrote the views and the picture, ran the
project's own checks, all of which passed, and the whole sign-off. It ran
alone on the machine, in 72 minutes for the sign-off. Its verdict:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 34 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 82 s
   PASS  lvs          7 of 7 items passed, 271 s
   PASS  grid         7 of 7 items passed, 954 s
   PASS  crossings    7 of 7 items passed, 1008 s
   PASS  equiv        6 of 6 items passed, 1392 s
   PASS  rtl          6 of 6 items passed, 1542 s
   PASS  parasitics   3 of 3 items passed, 1587 s
   PASS  electrical   13 of 13 items passed, 1587 s
   PASS  slack        36 of 36 items passed, 1589 s
   PASS  corners      11 of 11 items passed, 1589 s
   PASS  macros       7 of 7 items passed, 1943 s
   PASS  placement    4 of 4 items passed, 2343 s
   PASS  bench        16 of 16 items passed, 2361 s
   PASS  clocks       16 of 16 items passed, 2810 s
   PASS  constrained  19 of 19 items passed, 2810 s
   PASS  sdc          23 of 23 items passed, 2810 s
   PASS  exceptions   3 of 3 items passed, 2810 s
   PASS  coverage     3 of 3 items passed, 2981 s
   PASS  routing      6 of 6 items passed, 3056 s
   PASS  power        4 of 4 items passed, 3402 s
   PASS  gatesim      24 of 24 items passed, 3408 s
   PASS  ir           2 of 2 items passed, 3574 s
   PASS  drc          3 of 3 items passed, 3604 s
   PASS  mutants      2 of 2 items passed, 3871 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mlse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of runs 18 and 19 to the last digit that they
printed: the same inputs at the same thread count give the same layout.

The record of runs 12 and earlier in ``runs/signoff.csv`` no longer held: the
recovery moved power, area, wire length and slack on purpose, as runs 15 and
18 showed. Run 20 therefore wrote the record anew (``--record``), and the
commit that holds it, 9dc5aa2, is release 1.2.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 10)
     - run 12
     - release 1.2 (run 20)
     - goal
   * - setup slack at SS
     - +52.6 ps
     - +56.5 ps
     - +41.7 ps
     - at least +25 ps
   * - hold slack at FF
     - +15.8 ps
     - +11.7 ps
     - +15.5 ps
     - at least +10 ps
   * - power on the workload at SS
     - 55.19 mW
     - 55.40 mW
     - 51.98 mW
     - at most 52.5 mW
   * - cell area, spare cells included in 1.2
     - 10,595.8 um2
     - 10,604.7 um2
     - 9,877.4 um2
     - at most 10,170 um2
   * - synthesized cells
     - 64,491
     - 64,491
     - 56,551
     -
   * - placed cells (sign-off)
     - 74,621
     - 74,818
     - 65,326
     -
   * - clock gates
     - 13
     - 13
     - 533
     -
   * - SLVT share
     - 11.98%
     - 12.94%
     - 13.29%
     - at most 25%
   * - wire length
     - 437,720 um
     - 438,720 um
     - 365,526 um
     -
   * - static IR drop at SS, worse rail
     - 2.71%
     - 2.69%
     - 2.66% (VSS)
     - at most 3%

Power and area by group
-----------------------

.. list-table:: Power at SS on the workload (mW) and area (um2)
   :header-rows: 1

   * - group
     - run 12 power
     - run 20 power
     - run 12 area
     - run 20 area
   * - decoder units' logic
     - 10.294
     - 9.701
     - 4,643.2
     - 4,111.2
   * - registers (internal power, clock pins included)
     - 9.837
     - 8.165
     - 4,202.5
     - 4,202.5
   * - clock tree buffers
     - 3.372
     - 2.858
     - 103.2
     - 160.1
   * - clock gates
     - 0.008
     - 0.092
     - 3.4
     - 139.9
   * - setup and slew repair
     - 2.371
     - 1.834
     - 392.9
     - 287.2
   * - hold buffers on scan hops
     - 0.399
     - 0.063
     - 366.7
     - 68.2
   * - hold buffers on functional paths
     - 0.133
     - 0.317
     - 76.2
     - 172.3
   * - hold buffers on SRAM inputs
     - 0.088
     - 0.063
     - 66.1
     - 43.2
   * - other logic (scatter, traceback, reorder, input, control, register block)
     - 0.419
     - 0.413
     - 736.9
     - 528.3
   * - port buffers
     - 0.038
     - 0.036
     - 13.5
     - 12.9
   * - spare cells and their ties
     - 0.000
     - 0.001
     - 0.0
     - 151.6
   * - seven SRAMs (estimate)
     - 28.442
     - 28.435
     - 2,528.1
     - 2,528.1
   * - all but taps and fill
     - 55.401
     - 51.978
     - 10,604.6 (cells)
     - 9,877.4 (cells)

Cells added after synthesis
---------------------------

.. list-table::
   :header-rows: 1

   * - kind
     - run 12 cells
     - run 12 area (um2)
     - run 20 cells
     - run 20 area (um2)
   * - setup and design repair
     - 5,078
     - 392.9
     - 3,806
     - 287.2
   * - hold buffers: scan hop
     - 4,543
     - 366.7
     - 820
     - 68.2
   * - hold buffers: functional
     - 911
     - 76.2
     - 2,115
     - 172.3
   * - hold buffers: SRAM input
     - 809
     - 66.1
     - 506
     - 43.2
   * - clock tree buffers
     - 455
     - 103.2
     - 1,114
     - 160.1
   * - clock gates
     - 0
     - 0.0
     - 520
     - 136.5
   * - port buffers
     - 176
     - 13.5
     - 176
     - 12.9
   * - spare cells and their ties
     - 0
     - 0.0
     - 1,450
     - 151.6

Project's own checks in run 20
------------------------------

.. code-block:: text

   check_views: LEF pin table: PASS (outline, 181 pins and 499 shapes as in release 1.1 (d64c420cc2cd), same order along the edges (west 63, south 103, east 13))
   views: 14 checks passed, 0 failed
   views_bad_inputs: 25 passed, 0 failed
   SCAN PASS (final netlist, 8 chains)
   XCHECK PASS (RTL) and XCHECK PASS (final netlist)
   registers: the bad record failed as it must
   check_floorplan: spare cells: PASS (1200 spares and 250 ties in 50 clusters, 1.84% of 65326 placed cells, at least 1.0%)
   check_floorplan: spare reach: PASS (178038 points of the rows every 0.5 um, the farthest 18.97 um from the centre of its nearest cluster (c7r5) at (185.49, 135.41), at most 20.0 um)
   check_floorplan: 13 passed, 0 failed
   slvt_share: 8680 SLVT of 65326 cells, 13.29% (limit 25%): PASS

The floorplan check's bad inputs (``make check-cases``) ran on run 18's DEFs:
5 passed, 0 failed, the wider die among them.

CI
--

CI (``.ci/run``) first ran in another clean checkout of ba13415 with an empty
``HOME``, on the machine at the same time as run 19 and a sign-off run of a
development copy. It passed its 14 steps in 41 minutes, twice the 20 minutes
that CI aims at; its function step alone took 28 minutes, since its bench and
mutant builds shared the machine with the sign-off runs.

After run 20, the same CI ran alone in a clean checkout of abc2ac8 with an
empty ``HOME``: 14 passed, 0 failed, in 26.5 minutes (1,587 s). The function
step (lock, design, bench, coverage and mutants in one sign-off run) took 18.5
minutes of it, the bench 8 and the mutants 10, one after the other; the other
13 steps took 8 minutes.

Commit ac76c6c splits the function step into two sign-off runs with their own
folders (``bench-checks``: lock, design, bench and coverage; ``mutants``) and
runs three lanes side by side, with 5, 6 and 4 threads: the bench run, the
mutant run, and the other steps in their order. In a clean checkout of
abc2ac8 with the Makefile and ``.ci/run`` of ac76c6c and an empty ``HOME``:

.. code-block:: text

   ci: lane 1: 2 passed, 0 failed (05:00:17)
   ci: lane 2: 1 passed, 0 failed (05:04:20)
   ci: lane 3: 12 passed, 0 failed (04:59:25)
   15 passed, 0 failed
   779 s, at most 34 GB of memory in use

The mutant lane sets the time (13 minutes, against 10 alone); the bench lane
ended after 9 and the third lane after 8. With a lane's steps made to fail
(``MAKEFLAGS="CI_LANE_2=nosuch-step"``), ``.ci/run`` counted the failed step
and ended with status 1.

CI then ran once more in a clean checkout of 8776c10, the head with these
notes, with an empty ``HOME``: 15 passed, 0 failed, in 727 s, with at most
34 GB of memory in use, and in a clean checkout of e64c809, after the
trial ECO's inputs and the picture-script fix below: 15 passed, 0 failed, in
674 s, with at most 34 GB in use.

After the release
-----------------

The Makefile of release 1.2 counted the picture scripts (``flow/image.tcl``,
``flow/spares_image.tcl``) among the shared inputs of every layout stage, so a
change to a picture only would have rebuilt the whole flow. Commit 3111213
takes them out of that list. A clean checkout with that Makefile, built with
``make finish THREADS=8`` and ``make views THREADS=8``, wrote the same final
DEF and LEF as run 20, byte for byte, and a GDS that differs only in the
dates of its library and structure records.

Not done
--------

No change for a release was made through the ECO stage or with the spare
cells on this base; run 21 (`012_eco_trial <012_eco_trial.rst>`__) tried the ECO stage once on
it with a change that is not released. The SRAM figures remain estimates.
