Release 1.0
===========

Release 1.0 of IRURTZUN-MLSE is commit ``df05afd``, tagged ``v1.0``. It is
the block at six decoder units, signed off at its targets and handed to lane
integration. Check it out and run ``make signoff`` to rebuild every result
below from the repository and the installed tools.

Contents
--------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL, one module per file, with the package
     - ``rtl/``, file list in ``design.json``
   * - bit-exact reference model and its cases
     - ``model/``, ``tests/cases/model_*.txt``
   * - top-level testbench (12 sign-off runs) and unit testbenches
     - ``tb/``, ``tb/unit/``
   * - constraints of the functional and scan shift modes
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - synthesis, floorplan, scan, power grid, placement, clock tree, routing,
       finishing and view stages
     - ``tools/synth.tcl``, ``flow/*.tcl``, ``Makefile``
   * - specification, interface, integration notes, design review
     - ``doc/``
   * - sign-off configuration and limits
     - ``signoff/``
   * - run records and recorded sign-off figures
     - ``runs/``

The hand-off views are built, not committed. ``make signoff`` writes them:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - GDS (standard cells merged, SRAM cells empty)
     - ``build/mlse/final/mlse.gds``
   * - LEF abstract
     - ``build/mlse/views/mlse.lef``
   * - Liberty at SS and FF, one corner a session
     - ``build/mlse/views/mlse_ss.lib``, ``build/mlse/views/mlse_ff.lib``
   * - netlist
     - ``build/mlse/views/mlse.v``
   * - SPEF
     - ``build/mlse/views/mlse.spef``
   * - SDC of both modes
     - ``build/mlse/views/func.sdc``, ``build/mlse/views/shift.sdc``

``make views-check`` reads the views back and compares them with each other,
and ``make signoff`` runs it.

Sign-off
--------

Run 8 checked out commit ``df05afd`` into an empty folder and ran
``make signoff THREADS=8``. It rebuilt every stage from synthesis in 24
minutes and ended

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS mlse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of run 7 (``runs/signoff.csv``), and its final DEF is
the same file byte for byte. Setup slack is +52.6 ps at SS, hold slack +15.8
ps at FF, the IR drop 2.65% (VDD) and 2.71% (VSS) at SS, and the power on the
workload 55.16 mW at SS. The project's own checks in the same call passed. CI
(``.ci/run``, 13 steps) passed on the same commit in another empty folder,
with an empty ``HOME``, in 10.5 minutes. ``runs/007_release.rst`` records the
run.

Open items
----------

The README lists what is open at this release.
