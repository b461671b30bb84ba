Runs 26 to 38: release 2.0, the 1 GHz grade
============================================

Release 2.0 builds the function of release 1.3 from RTL at a core clock of
1.000 ns, with the outline, pins and feed points of release 1.1. The plan is
the specification's Speed grade section; rows R46 to R55 of
``doc/design_review.rst`` are its review.

Every layout run below used 4 to 8 threads of laypnr, whose results repeat
exactly at a fixed thread count. Setup is at SS (0.63 V, 100 C, 5% OCV, 33 ps
uncertainty) and hold at FF (8 ps), both from the router's extraction of the
routed wires unless a row says otherwise. Insertion is the mean register
arrival of ``clk`` at SS, SRAMs apart. Hold buffers are counted by
``scripts/power_breakdown``'s rules: functional, SRAM inputs and scan hops.

Run 26: baseline
----------------

Commit 004f1e3 (the folded RTL, the locked benches and the 1 GHz constraints,
with the flow of release 1.3), ``make finish THREADS=8``, then ``make
grt-report`` on the clock tree stage's database and ``signoff run --only
power,ir`` on the final layout (a copy of the build with its own
configuration, ``--out`` of its own).

.. list-table::
   :header-rows: 1

   * - figure
     - run 26
   * - setup after the tree, on the global routes
     - -17.0 ps; the 100 worst endpoints all from the block-start flag
       (``s2_first``) into the add-compare-select registers of its unit,
       -17.0 to -3.9 ps
   * - loop, branch metric into the loop, into the branch metric
     - +5.5, +26.9, +21.1 ps (global routes)
   * - west inputs, west outputs, east outputs, SRAM inputs, SRAM outputs
     - +61.6, +30.6, +133.7, +90.6, +401.8 ps (global routes)
   * - setup and hold after routing
     - -6.4 ps, +17.5 ps
   * - insertion
     - 365.8 ps on the global routes, 349.0 ps after routing; gated leaves
       365.4 ps, free leaves 369.4 ps; every tree cell RVT (1,223)
   * - hold buffers (functional, SRAM inputs, scan hops)
     - 2,057, 1,081, 799
   * - SLVT share
     - 18.57% (12,504 of 67,330 cells)
   * - power on the workload at SS (sign-off)
     - 58.21 mW: SRAMs 30.33, internal 35.01, switching 11.05, leakage 1.65
   * - static IR drop at SS (sign-off)
     - VSS 2.87% (18.1 mV at SB1), VDD 2.81% (17.7 mV at IB0); the worst cell
       12.2 mV

Runs 27 to 37: closure
----------------------

Each run changed one thing against the run it names, from the clock tree
stage on unless it says otherwise. Runs 27 to 34 ran in scratch folders with
copies of the flow scripts, runs 35 to 37 in worktrees of the commits that
they name.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup / hold (ps)
     - insertion (ps)
     - hold buffers (functional, SRAM, scan)
     - SLVT
     - finding
   * - 27
     - SLVT tree buffers, skew bound 20 ps (26 had RVT, 40 ps)
     - +8.6 / +18.0
     - 237.9
     - 1,733, 692, 553
     - 22.80%
     - the tree is 111 ps shorter; the flag paths still the 99 worst at
       global route (+2.5 ps)
   * - 28
     - 27 with ``-clone_clock_gates``
     - as 27
     - as 27
     - as 27
     - as 27
     - the builder copied no gate: the layout is that of 27
   * - 29
     - 27 with hold margins of 5 ps at the tree and 14 ps on the global
       routes (20 and 20 before)
     - +9.1 / +13.5
     - 237.8
     - 1,345, 567, 399
     - 23.00%
     - the tree stage's hold repair added 1,108 buffers on placement's
       estimate, the route stage 1,202
   * - 30
     - 29 with ``-useful_skew 15``
     - as 29
     - as 29
     - as 29
     - as 29
     - no room under the 20 ps bound (CTS-0911): the layout is that of 29
   * - 31
     - 29 with LVT tree buffers
     - +0.6 / +12.9
     - 300.5
     - 1,212, 1,232, 593
     - 20.00%
     - over the 300 ps aim; the SRAM leads fell, and their inputs took 1,232
   * - 32
     - 29 with RVT tree buffers
     - -2.1 / +11.2
     - 341.9
     - 1,771, 686, 572
     - 19.42%
     - a tree of one Vt with its gates does not take the hold buffers away
   * - 33
     - 29 without hold repair at the tree
     - +7.0 / +12.7
     - 237.9
     - 1,185, 304, 385
     - 23.16%
     - fewer buffers in all: placement's estimate padded paths that the
       global routes did not need
   * - 34
     - 33 with a hold margin of 12 ps; a worktree build of the flow of
       b9d8e66 before its flag pattern was mended, when it matched no
       instance, gave the same layout
     - +7.8 / +12.3
     - 237.9
     - 1,089, 282, 373
     - 23.21%
     - 765 of the functional buffers end at the branch metric registers
       (``partial`` 427, ``difference`` 338), which read the units' tables;
       the tables, behind two RVT gates, arrive 5 to 10 ps before the branch
       metric registers at FF, while the tree balanced them at SS
   * - 35
     - 34 with the units' tables left out of synthesis's clock gating (from
       synthesis on)
     - +18.4 / +11.5
     - 241.2
     - 518, 30, 370
     - 21.28%
     - the hold buffers into the branch metric registers are gone; the flag
       paths are still the 97 worst at global route (+11.4 ps)
   * - 36
     - 35 with the flag lead working (commits b9d8e66 and eb762f9)
     - +27.8 / +12.4
     - 241.4
     - 517, 39, 371
     - 21.41%
     - flags 12 to 26 ps ahead at SS; the loop is the worst kind (+16.1 ps at
       global route)
   * - 37
     - 36 with M6 and M7 straps at 5.4 um (f65cfb5, from the grid on)
     - +28.3 / +12.5
     - 242.7
     - 595, 39, 375
     - 21.41%
     - no overflow, no router marker; on the same activity the drop fell by a
       quarter (VDD 95.8 to 71.3 mV, VSS 80.9 to 62.1 mV, the flow's own
       analysis with default activity and the 12 feed points a rail)

Margins, endpoint by endpoint (run 27)
--------------------------------------

``flow/endpoint_slack.tcl`` wrote the slack of every endpoint within 60 ps of
failing on the repaired global routes and on the extracted routed wires of run
27; ``scripts/margin_compare`` paired them:

.. code-block:: text

   setup: 343 endpoints in both files, 311 within 30 ps on the earlier
     within 30 ps   later minus earlier: mean  +4.62 ps, 1%  -1.48, 5%  -0.68, 50%  +4.68, worst  -2.56 ps
   hold: 17188 endpoints in both files, 9160 within 30 ps on the earlier
     within 30 ps   later minus earlier: mean  +0.29 ps, 1%  -2.14, 5%  -1.05, 50%  +0.10, worst  -6.49 ps

The hold margin of 12 ps is the goal of 10 ps plus the 1% loss of 2.1 ps.

Block-start flags (run 37)
--------------------------

.. code-block:: text

   cts: g_unit\[0\].u_unit.s2_first$_DFF_P_ on its own buffer 1 levels above its leaf, -15.4 ps ...
   cts: g_unit\[1\].u_unit.s2_first$_DFF_P_ on its own buffer 1 levels above its leaf, -18.7 ps ...
   cts: g_unit\[2\].u_unit.s2_first$_DFF_P_ on its own buffer 1 levels above its leaf, -16.7 ps ...
   cts: g_unit\[3\].u_unit.s2_first$_DFF_P_ on its own buffer 0 levels above its leaf, -12.0 ps ...
   cts: g_unit\[4\].u_unit.s2_first$_DFF_P_ on its own buffer 2 levels above its leaf, -26.2 ps ...
   cts: g_unit\[5\].u_unit.s2_first$_DFF_P_ on its own buffer 1 levels above its leaf, -21.7 ps ...

Worst 100 setup endpoints at SS of run 37's final layout, wires extracted
(``make final-report``):

.. code-block:: text

   kind                                         paths  worst ps  best ps
   add-compare-select loop                         96      28.3     35.6
   block-start flag into add-compare-select         4      32.4     34.9
   worst 28.3 ps: g_unit[4].u_unit.u_acs.decision[0]$_DFF_P_/QN -> g_unit[4].u_unit.u_acs.metric[30]$_DFF_P_/D

Run 37: sign-off of the candidate
---------------------------------

Run 37's final layout (commit f65cfb5; the later commits up to 982481e added
own checks, reports and documents, and leave the layout as it is) was signed
off from a copy of its files with a configuration that points at the copy,
``signoff run -j 6`` with ``--out`` of its own, in 97 minutes. Every check
passed but the record, which had no row for ``mlse_1g`` yet:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  lvs          7 of 7 items passed, 360 s
   PASS  grid         7 of 7 items passed, 1773 s
   PASS  slack        36 of 36 items passed, 3388 s
   PASS  bench        16 of 16 items passed, 4952 s
   PASS  coverage     3 of 3 items passed, 5172 s
   PASS  power        4 of 4 items passed, 5268 s
   PASS  clocks       16 of 16 items passed, 5345 s
   PASS  gatesim      24 of 24 items passed, 5498 s
   PASS  ir           2 of 2 items passed, 5621 s
   PASS  drc          3 of 3 items passed, 5637 s
   PASS  mutants      2 of 2 items passed, 5819 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mlse_1g: run once with --record, and commit it
   SIGNOFF FAIL mlse_1g (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

(the 14 other passing checks left out). Its figures: setup +36.1 ps at SS,
hold +12.2 ps at FF (+34.6 at SS, +22.0 at TT), 59.017 mW, 10,081.6 um2 of
cells, IR 2.12% on VSS and 1.92% on VDD, mean clock arrival of ``clk`` 242.5
ps at SS and 148.3 ps at FF, port skew 17.8 ps, 0.75 symbols per cycle per
unit, coverage 100% of lines and 99.68% of branches, mutants 90% and 80%.

Power by group
--------------

From ``scripts/power_breakdown`` on sign-off's per-instance power (SRAMs with
their added 1.5 mW each), baseline and release:

.. list-table::
   :header-rows: 1

   * - group
     - run 26 cells
     - run 26 mW
     - run 37 cells
     - run 37 mW
   * - seven SRAMs (estimate)
     - 7
     - 30.325
     - 7
     - 30.323
   * - decoder units' logic
     - 37,950
     - 11.571
     - 41,117
     - 11.765
   * - registers (internal power, clock pins included)
     - 11,532
     - 9.062
     - 11,532
     - 8.972
   * - clock tree buffers
     - 1,223
     - 3.384
     - 1,186
     - 4.193
   * - setup and design repair
     - 5,262
     - 2.686
     - 5,938
     - 2.890
   * - hold buffers: functional
     - 2,057
     - 0.407
     - 595
     - 0.112
   * - hold buffers: SRAM inputs
     - 1,081
     - 0.119
     - 39
     - 0.004
   * - hold buffers: scan hops
     - 799
     - 0.066
     - 375
     - 0.028
   * - clock gates
     - 565
     - 0.117
     - 473
     - 0.206
   * - other logic (scatter, traceback, reorder, input, control, registers, ports)
     - 5,235
     - 0.431
     - 4,971
     - 0.480
   * - port buffers and spare cells
     - 1,626
     - 0.040
     - 1,626
     - 0.043
   * - all but taps and fill
     -
     - 58.207
     -
     - 59.017

Leakage at SS by threshold voltage in run 37: RVT 0.079 mW, LVT 0.082 mW,
SLVT 0.785 mW, SRAMs 0.902 mW.

Run 38: release run
-------------------

Commit 982481e was cloned into an empty folder with a copy of the locked
limits beside it, and ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran
alone on the machine from 17:34 to 19:09 UTC (94 minutes): every stage from
synthesis to GDS, the views and the picture, the project's own checks and
the whole sign-off. The final DEF is byte for byte that of run 37 (sha256
d03eab36...). Release 2.0 is commit 9948df3, which adds the run's record to
``runs/signoff.csv`` and nothing else.

The project's own checks, all passed (excerpts of the run's log):

.. code-block:: text

   scan: chain 0: scan_in[0] -> scan_out[0], 1581 flops, inverted
   scan: chain 7: scan_in[7] -> scan_out[7], 453 flops, inverted
   check_floorplan: spare cells: PASS (1200 spares and 250 ties in 50 clusters, 1.77% of 67852 placed cells, at least 1.0%)
   check_floorplan: spare reach: PASS (178038 points of the rows every 0.5 um, the farthest 18.97 um from the centre of its nearest cluster (c7r5) at (185.49, 135.41), at most 20.0 um)
   slvt_share: 14749 SLVT of 67852 cells, 21.74% (limit 25%): PASS
   grade_targets: clk insertion at SS: PASS (mean 242.7 ps over 11075 registers, latest 269.0 ps, at most 300 ps)
   grade_targets: hold buffers on functional paths: PASS (595, at most 1000; apart: 39 on SRAM inputs, 375 on scan hops)
   grade_targets_bad_inputs: clock report with a mean insertion of 344.2 ps: PASS (rejected ...)
   grade_targets_bad_inputs: DEF with 1,001 more hold buffers: PASS (rejected ...)
   eco2-spares-cases: the stage stopped on too many flops as it must

with the views check and its bad copies, the four-state reset of the RTL and
of the final netlist, the model cases and the register audit. Sign-off's
verdict:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 45 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  crossings    7 of 7 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  placement    4 of 4 items passed, 227 s
   PASS  lvs          7 of 7 items passed, 313 s
   PASS  grid         7 of 7 items passed, 1642 s
   PASS  bench        16 of 16 items passed, 3096 s
   PASS  coverage     3 of 3 items passed, 3135 s
   PASS  parasitics   3 of 3 items passed, 3150 s
   PASS  electrical   13 of 13 items passed, 3150 s
   PASS  slack        36 of 36 items passed, 3152 s
   PASS  corners      11 of 11 items passed, 3152 s
   PASS  macros       7 of 7 items passed, 3211 s
   PASS  constrained  19 of 19 items passed, 3402 s
   PASS  exceptions   3 of 3 items passed, 3403 s
   PASS  clocks       16 of 16 items passed, 3403 s
   PASS  sdc          23 of 23 items passed, 3403 s
   PASS  rtl          6 of 6 items passed, 3467 s
   PASS  drc          3 of 3 items passed, 4447 s
   PASS  routing      6 of 6 items passed, 4454 s
   PASS  gatesim      24 of 24 items passed, 4516 s
   PASS  mutants      2 of 2 items passed, 4760 s
   PASS  power        4 of 4 items passed, 4827 s
   PASS  ir           2 of 2 items passed, 4999 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mlse_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of run 37 to the last digit: setup +36.1 ps at SS, hold
+12.2 ps at FF, 59.017 mW, 10,081.6 um2, IR 2.12% on VSS and 1.92% on VDD,
mean clock arrival of ``clk`` 242.5 ps at SS and 148.3 ps at FF, port skew
17.8 ps, coverage 100% of lines and 99.68% of branches, mutants 90% and 80%.

CI
--

A first CI run on a clean checkout of 9948df3 with an empty ``HOME`` failed
one step of 15: in the first lane, sign-off's bench check ran the bench's
simulator build beside the coverage build and, in the second lane, the
mutants' build; the locked bench of release 1.3 takes about 17 GB in one
compiler process, and the bench's build was killed for memory (``c++: fatal
error: Killed signal terminated program cc1plus``). The mutants and the 12
steps of the third lane passed. Commit 9e8b556 runs the bench and the
coverage check one after the other in the first lane (``make bench-run
coverage-run``). CI on a clean checkout of 9e8b556 with an empty ``HOME``:
16 steps passed, 0 failed, in 36 minutes, against the aim of 20 minutes;
the first lane, with its two builds of about 9 minutes each one after the
other, sets the time.
