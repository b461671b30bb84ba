Run 21: a trial ECO on the release 1.2 base
===========================================

Release 1.2 keeps ``flow/eco.tcl`` and ``scripts/eco_patch.py`` as the ECO
stage for the next change on this base. Run 21 tried that stage once on the
routed base of run 20, with a small functional change that is not part of any
release, to see that it starts from this base and that its result passes the
layout, timing and logic checks of sign-off.

The change (``tests/cases/eco_trial/status_revision.patch``) makes a STATUS
read return 2 in bits 15 to 12, where release 1.2 returns 0: a constant in the
AHB read multiplexer, of the kind that a register map fix brings. Only
``ahb_hrdata[13]`` changes.

Commands
--------

The trial's inputs were taken out of the head at release 1.3, whose ECO
replaces the trial; commit 59659ff holds them under ``tests/cases/eco_trial``.

In a clean checkout of 577eb64, with the build folder of run 20 copied in
(every stage up to date), from the project's root::

    make eco-base THREADS=8
    git apply tests/cases/eco_trial/status_revision.patch
    make eco THREADS=8
    make eco-checks THREADS=8
    scripts/check_floorplan --floorplan build/mlse/floorplan.def --placed build/eco/final/mlse.def
    scripts/slvt_share build/eco/final/mlse.def
    signoff run tests/cases/eco_trial/mlse_eco.toml -j 8 --out build/signoff/eco_trial \
      --only frozen,equiv,rtl,structure,crossings,placement,macros,grid,routing,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

The change is then taken back with ``git checkout rtl/mlse_regs.sv``.

The ECO
-------

``scripts/eco_patch.py`` compared the base's synthesized netlist with the new
one at 12,137 endpoints and found one changed, ``ahb_hrdata[13]``. The patch
brings 46 gates of that output's new cone; ``flow/eco.tcl`` removed the six
gates of the old cone that then drove nothing (four OA332, one AND4, one
inverter), placed the new gates on free sites around (127.0, 8.6) um beside
the AHB register logic at the south edge, and routed 30 start nets again. Its
repair of the new nets rebuilt 7 of their cones, which left 32 of the 46 gates
and 7 new ones. No register, clock buffer or spare cell was added, moved or
taken. The placed cells went from 65,326 to 65,359.

Checks
------

The project's checks on the ECO (``make eco-checks`` and the two scripts):

.. code-block:: text

   check_views: LEF pin table: PASS (outline, 181 pins and 499 shapes as in release 1.1 (d64c420cc2cd), same order along the edges (west 63, south 103, east 13))
   views: 14 checks passed, 0 failed
   views_bad_inputs: 25 passed, 0 failed
   SCAN PASS (ECO netlist)
   XCHECK PASS (RTL)
   unit benches: 16 passed, 3 failed (regs seed1, regs seed2, regs control)
   check_floorplan: spare cells: PASS (1200 spares and 250 ties in 50 clusters, 1.84% of 65359 placed cells, at least 1.0%)
   check_floorplan: 13 passed, 0 failed
   slvt_share: 8680 SLVT of 65359 cells, 13.28% (limit 25%): PASS

The three register unit bench runs fail, as they must: they expect 0 in
STATUS[15:12] (``transfer 0 read 0x04: 0x00002601, expected 0x00000601``), so
the bench catches the change. That failure stopped ``make eco-checks`` before
its last two steps, which were run by hand as above. The top-level bench, the
gate simulations and the mutants were not run on the trial, for the same
reason.

Sign-off under ``--only``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 74 s
   PASS  crossings    7 of 7 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  placement    4 of 4 items passed, 260 s
   PASS  grid         7 of 7 items passed, 277 s
   PASS  parasitics   3 of 3 items passed, 279 s
   PASS  electrical   13 of 13 items passed, 280 s
   PASS  slack        36 of 36 items passed, 285 s
   PASS  macros       7 of 7 items passed, 290 s
   PASS  corners      11 of 11 items passed, 294 s
   FAIL  frozen       6 of 7 items passed, 296 s
           fail listed: 1 frozen.except names that match no change: eco_*
   PASS  rtl          6 of 6 items passed, 316 s
   PASS  lvs          7 of 7 items passed, 416 s
   PASS  constrained  19 of 19 items passed, 640 s
   PASS  clocks       16 of 16 items passed, 640 s
   PASS  sdc          23 of 23 items passed, 640 s
   PASS  exceptions   3 of 3 items passed, 640 s
   PASS  routing      6 of 6 items passed, 675 s
   PASS  drc          3 of 3 items passed, 907 s

The first configuration listed ``eco_*`` in ``[frozen] except``, but added
cells are no change to a frozen placement, only removed or moved ones are;
the check failed on that unmatched name. With ``eco_*`` taken out of the list
(the file as committed), ``--only frozen`` in its own folder passed: 7 of 7
items, "frozen.except allows 6 changes".

Setup stayed +41.7 ps at SS and hold +15.5 ps at FF, the figures of run 20,
since the changed path is an AHB read at 250 MHz. Cell area rose by 2.5 um2 to
9,879.9 um2, wire length by 195 um to 365,721 um; routing and DRC found no
violation.

What the trial does not show
----------------------------

The stage put the new gates on free sites, so the change took new base
layers. A change in the metal layers alone takes spare cells, by hand, as the
specification's Spare cells describes; this change needed more gates, and
kinds (OA332, AND4, OR3), than the clusters hold. Power, IR drop, the goals
and the record were not judged, and the bench was not run on the trial.
