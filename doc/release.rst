Releases
========

Each release is a commit. A checkout of it rebuilds the release from the
repository and the installed tools, and its own documents name the runs that
signed it off.

.. list-table::
   :header-rows: 1

   * - release
     - grade
     - outline (um)
     - commit
     - sign-off configuration
     - rebuild from a checkout of the commit
   * - 4.1
     - 1 GHz, SRAM clocks gated
     - 206.55 x 137.70 and 137.70 x 206.55
     - ``b4c2459``
     - ``signoff/mlse_1g.toml``, ``signoff/mlse_1g_tall.toml``
     - ``make signoff`` (both parts signed off; views in
       ``build/mlse/views`` and ``build/mlse_tall/views``)
   * - 4.0
     - 1 GHz, SRAM clocks gated
     - 206.55 x 137.70 and 137.70 x 206.55
     - ``c45195d``
     - ``signoff/mlse_1g.toml``, ``signoff/mlse_1g_tall.toml``
     - ``make signoff`` in a checkout of ``c45195d`` (the netlists and
       layouts of release 4.1)
   * - 3.0
     - 1 GHz
     - 137.70 x 206.55
     - ``a810ccd``
     - ``signoff/mlse_1g_tall.toml``
     - ``make signoff`` in a checkout of ``a810ccd`` (both parts; the tall
       part's views in ``build/mlse_tall/views``)
   * - 2.0
     - 1 GHz
     - 206.55 x 137.70
     - ``9948df3``
     - ``signoff/mlse_1g.toml``
     - ``make signoff`` in a checkout of ``9948df3`` (views in
       ``build/mlse/views``)
   * - 1.3
     - 900 MHz
     - 206.55 x 137.70
     - ``22b89a0``
     - ``signoff/mlse_eco2.toml`` (the base with ``signoff/mlse.toml``)
     - ``make signoff`` builds and signs off the 1.2 base, then the ECO;
       ``make build/eco2/views/stamp`` builds the 1.3 views
       (``build/eco2/views``)
   * - 1.2
     - 900 MHz
     - 206.55 x 137.70
     - ``9dc5aa2``
     - ``signoff/mlse.toml``
     - ``make signoff`` (views in ``build/mlse/views``)
   * - 1.1
     - 900 MHz
     - 206.55 x 137.70
     - ``d64c420``
     - ``signoff/mlse_eco1.toml``
     - ``make signoff`` builds 1.0 and then the ECO; ``make
       build/eco1/views/stamp`` builds the 1.1 views alone
       (``build/eco1/views``)
   * - 1.0
     - 900 MHz
     - 206.55 x 137.70
     - ``df05afd``
     - ``signoff/mlse.toml``
     - ``make signoff`` (views in ``build/mlse/views``)

``make signoff`` also runs ``signoff lock``, which compares the checkout with
the locked limits and testbench beside it. Those of a later release differ
from an older commit's, so with the current lock an older release rebuilds in
full and passes every check but the lock. The 1.1 views were rebuilt this way
from a clean checkout of ``d64c420`` on the day of release 1.2, and their LEF
is the source of ``doc/pins_1.1.tsv``.

Release 4.1
-----------

Release 4.1 of IRURTZUN-MLSE is commit ``b4c2459``: release 4.0 with
the simulation check of each SRAM clock gate mended for a scan exit with the
clocks stopped high, a testbench of that exit, and corrected documents.
Synthesis gives release 4.0's netlist, and run 56 built both parts from a
clean checkout of ``b4c2459``, whose build inputs it shares, to release 4.0's
final DEFs byte for byte, with ``make signoff THREADS=8
SIGNOFF_ARGS=--record``: every own check passed on both parts, and sign-off
ended ``SIGNOFF PASS mlse_1g: 29 passed`` and ``SIGNOFF PASS mlse_1g_tall: 29
passed``. The run wrote the record ``runs/signoff.csv`` again with the
content that the commit holds. The views, limits, goals and figures are
those of release 4.0 below, and the lane needs no change.

Release 4.0
-----------

Release 4.0 of IRURTZUN-MLSE is commit ``c45195d``: both parts of the
1 GHz grade with the clock of each SRAM gated by its access. The tall part has
the outline, floorplan, pins, grid and spare grid of release 3.0, and the wide
part those of release 2.0. The limits are ``signoff/mlse_1g.limits.toml`` and
``signoff/mlse_1g_tall.limits.toml`` (locked), unchanged, and each part's
configuration adds the goals of the release: setup at least +10 ps at SS, hold
at least +10 ps at FF, at most 50.0 mW on the workload and at most 10,680 um2
of cells. Run 54 built both from a clean checkout of ``a30811d``, whose build
inputs it shares, with ``make signoff THREADS=8 SIGNOFF_ARGS=--record``: every
own check passed on both parts, and sign-off ended ``SIGNOFF PASS mlse_1g: 29 passed`` and
``SIGNOFF PASS mlse_1g_tall: 29 passed``. The hand-off views are in ``build/mlse/views`` (wide) and
``build/mlse_tall/views`` (tall), and the pin tables are ``doc/pins_1.1.tsv``
and ``doc/pins_tall.tsv``. `integration <integration.rst>`__ gives what the
lane needs.

Releases 2.0 and 3.0 rebuild from their own commits. At the head, ``make
signoff`` no longer compares the wide part's DEF with run 38's: the gates
change both layouts.

Release 3.0
-----------

Release 3.0 of IRURTZUN-MLSE is commit ``a810ccd``, the 1 GHz grade in a
tall outline, 137.70 um wide and 206.55 um tall, for a column of abutted slots.
It has the function, clocks, port budgets and RTL of release 2.0, with a
floorplan, pin plan, power grid and spare grid drawn for the new aspect. Its
limits are ``signoff/mlse_1g_tall.limits.toml`` (locked) and its goals are in
``signoff/mlse_1g_tall.toml``. Run 49 built it from a clean checkout of
``1fa6ac2``, whose build inputs it shares, with ``make signoff THREADS=8
SIGNOFF_ARGS=--record``: the wide part of release 2.0 gave run 38's DEF again,
every own check of the tall part passed, and sign-off ended ``SIGNOFF PASS mlse_1g_tall: 28 passed``.
The hand-off views of the tall part are in ``build/mlse_tall/views``, and its
pin table is ``doc/pins_tall.tsv``. `integration <integration.rst>`__ gives what the lane
needs for it.

At release 3.0 the wide part of release 2.0 stayed a product: ``make
PART=mlse_1g`` built it in ``build/mlse`` from ``flow/parts/mlse_1g.toml``,
and ``make signoff`` checked its DEF against run 38's. From release 4.0 on
both parts carry the SRAM clock gates, so releases 2.0 and 3.0 rebuild from
their own commits.

Release 2.0
-----------

Release 2.0 of IRURTZUN-MLSE is commit ``9948df3``, the 1 GHz grade. It
has the function of release 1.3, built from RTL by the full flow at a core
clock of 1.000 ns, with the outline, pins and supply feed points of release
1.1 and the spare clusters of release 1.2. The release 1.3 RTL patch is part
of ``rtl/``, and the benches are those that its bench patch left. Its limits
are ``signoff/mlse_1g.limits.toml``, and ``signoff/mlse_1g.toml`` adds the
goals of the release: setup at least +10 ps at SS, hold at least +10 ps at
FF, at most 59.5 mW on the workload and at most 10,680 um2 of cells. The 900
MHz grade stays as released in release 1.3.

.. list-table::
   :header-rows: 1

   * - view of release 2.0
     - file
   * - GDS (standard cells merged, SRAM cells empty)
     - ``build/mlse/final/mlse.gds``
   * - LEF abstract
     - ``build/mlse/views/mlse.lef``
   * - Liberty at SS and FF, at 1.000 ns, one corner a session
     - ``build/mlse/views/mlse_ss.lib``, ``build/mlse/views/mlse_ff.lib``
   * - netlist
     - ``build/mlse/views/mlse.v``
   * - SPEF
     - ``build/mlse/views/mlse.spef``
   * - SDC of both modes
     - ``build/mlse/views/func.sdc``, ``build/mlse/views/shift.sdc``

Run 38 is its release run. Commit ``982481e``, whose build inputs are those of
``9948df3`` (which adds the run's record), was cloned into an empty
folder with a copy of the locked limits beside it, and ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` built every stage, the views and the
picture, ran the project's own checks and the whole sign-off, alone on the
machine, in 94 minutes. Its verdict:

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

Figures of the release (``runs/014_speed_grade.rst``): setup +36.1 ps at SS
and hold +12.2 ps at FF, 59.02 mW on the workload at SS, 10,081.6 um2 of
cells, mean insertion of ``clk`` 242.7 ps at SS by the router's extraction,
595 hold buffers on functional paths (39 on SRAM inputs and 375 on scan hops
apart), IR drop 2.12% on VSS and 1.92% on VDD, SLVT share 21.74%.

Release 1.3
-----------

Release 1.3 of IRURTZUN-MLSE is commit ``22b89a0``. It is release 1.2 with one
register bit more, ``STATUS.error``, which every ERROR response sets and a
write of 1 to bit 3 of STATUS clears (see `interface <interface.rst>`__). The change is
made in the metal layers alone on the routed release 1.2 database: nine spare
cells of the cluster ``c5r0`` take its gates and its flop, no cell is added,
removed, moved or resized, and only the 24 nets that it touches are routed
again, on M2 to M5. M1, V5 and M6 to M9 with their vias keep the masks of
release 1.2, so the change needs new masks for M2 to M5 and V1 to V4 only.

The sources of release 1.2 are locked and unchanged, and ``make`` rebuilds
the 1.2 base from them. The change is ``eco/status_error_rtl.patch`` and
``eco/status_error_bench.patch``, which ``make`` applies to a copy under
``build/eco2/src``, and ``eco/status_error.v``, the gate-level patch that the
spare stage puts on spare cells (``flow/README.rst``).

.. list-table::
   :header-rows: 1

   * - view of release 1.3
     - file
   * - GDS (standard cells merged, SRAM cells empty)
     - ``build/eco2/final/mlse.gds``
   * - LEF abstract
     - ``build/eco2/views/mlse.lef``
   * - Liberty at SS and FF, one corner a session
     - ``build/eco2/views/mlse_ss.lib``, ``build/eco2/views/mlse_ff.lib``
   * - netlist
     - ``build/eco2/views/mlse.v``
   * - SPEF
     - ``build/eco2/views/mlse.spef``
   * - SDC of both modes
     - ``build/eco2/views/func.sdc``, ``build/eco2/views/shift.sdc``

Run 25 is its release run. Commit ``f868c6e``, whose build inputs are those of
``22b89a0`` (which adds the run's record), was cloned into an empty folder
with a copy of the locked limits beside it, and ``make signoff THREADS=8
ECO2_SIGNOFF_ARGS=--record`` ran in 124 minutes. It rebuilt the 1.2 base, whose
final DEF equals run 20's byte for byte, and signed it off against the
record of release 1.2; it then made the ECO, ran the project's own checks on
its layout, all of which passed, and signed it off:

.. code-block:: text

   SIGNOFF PASS mlse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   layer_changes: PASS, M6, V6, M7, V7, M8, V8, M9 unchanged
   PASS  frozen       14 of 14 items passed
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed
   PASS  goals        11 of 11 items passed
   SIGNOFF PASS mlse_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

No cell was added, removed, moved or resized, and 24 nets were routed again
(goal at most 80). Setup slack stays +41.7 ps at SS and hold slack +15.5 ps at
FF, power is 51.98 mW and cell area 9,877.4 um2, the figures of release 1.2.
``runs/013_spare_eco.rst`` records runs 22 to 25.

Release 1.2
-----------

Release 1.2 of IRURTZUN-MLSE is commit ``9dc5aa2``. It is a new base with
the function of release 1.1, built from RTL by the full flow, with less power
and area and with spare cells, so that the next small change can be made in
the metal layers. The loaded flags of release 1.1 are folded into
``rtl/mlse_regs.sv`` and the benches, and the 1.1 patch and its targets are
retired. The RTL is otherwise that of release 1.1: the recovery lies in
synthesis, scan stitching, the clock tree and repair (see the specification's
Power and area recovery).

The block replaces release 1.1 in the lane without a floorplan change: the
outline, every pin with its layer, place and order, the power straps and the
supply pins, the clocks, modes and port budgets are those of release 1.1, and
the views check compares the LEF with the pin table of release 1.1. The clock
insertion delay is not kept: `integration <integration.rst>`__ gives the new mean arrival to
which the lane's clock must be balanced, and the new scan chain order.

Run 20 is its release run: a clean checkout of abc2ac8, whose build inputs are
those of 9dc5aa2, built with ``make finish THREADS=8`` and signed off with
``make signoff THREADS=4 SIGNOFF_ARGS=--record``. Every own check passed (the
views check with the pin table, its bad copies, scan shift, the four-state
reset of the RTL and of the final netlist, the floorplan check with the
spare cells, SLVT share), and sign-off ended ``SIGNOFF PASS mlse: 28 passed``
with all six goals met: 51.98 mW on the workload at SS (goal 52.5), cell
area 9,877.4 um2 (goal 10,170), setup +41.7 ps at SS (goal +25) and hold
+15.5 ps at FF (goal +10). 9dc5aa2 adds the run's record
(``runs/signoff.csv``) and nothing else; ``runs/011_release.rst`` holds the
run's verdict and tables. The views are in ``build/mlse/views`` after ``make
signoff`` (or ``make views``). CI (``.ci/run``) runs in three lanes side by side since
commit ac76c6c, which changed only how CI runs its steps; it passed in a clean
checkout of e64c809 with an empty ``HOME`` in 11 minutes.

Release 1.1
-----------

Release 1.1 of IRURTZUN-MLSE is commit ``d64c420``, whose build inputs are those of ``54bea40``. It is release 1.0 with
one functional change, made as an ECO on the routed 1.0 database: a loaded
flag for each of the 48 table entries, read as ``STATUS`` bit 2, and an enable
that ends with ERROR until every entry has been written since the last AHB
reset. `integration <integration.rst>`__ gives the software sequence.

The locked sources of release 1.0 are unchanged, and ``make`` still builds the
1.0 database from them. The change is the patch ``eco/loaded_flags.patch``
(``rtl/mlse_regs.sv``, the top-level bench, the four-state reset bench and the
register unit bench), which ``make`` applies to a copy under ``build/eco1/src``.
The ECO stage (``flow/eco.tcl``) brings the changed logic into the 1.0
database, and release 1.0's finishing and view stages write the 1.1 files from
the result. The 1.0 database has no spare cells, so a change in the metal
layers alone was not possible.

.. list-table::
   :header-rows: 1

   * - view of release 1.1
     - file
   * - GDS (standard cells merged, SRAM cells empty)
     - ``build/eco1/final/mlse.gds``
   * - LEF abstract
     - ``build/eco1/views/mlse.lef``
   * - Liberty at SS and FF, one corner a session
     - ``build/eco1/views/mlse_ss.lib``, ``build/eco1/views/mlse_ff.lib``
   * - netlist
     - ``build/eco1/views/mlse.v``
   * - SPEF
     - ``build/eco1/views/mlse.spef``
   * - SDC of both modes
     - ``build/eco1/views/func.sdc``, ``build/eco1/views/shift.sdc``

Ports, pins, pin order and outline are those of release 1.0 (sign-off's
frozen check), and the pin sections of the two LEF abstracts are identical.

Run 10 cloned commit ``54bea40`` into an empty folder and ran ``make signoff
THREADS=8 ECO_SIGNOFF_ARGS=--record``. It rebuilt release 1.0 and signed it
off against the record of run 8, then built the ECO, ran the project's own
checks on it and signed it off, in 71 minutes in all:

.. code-block:: text

   SIGNOFF PASS mlse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 28 changes
           note: clock_tree: frozen.except allows 52 changes
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS mlse_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO added 320 cells and removed 28, moved none and rerouted 563 nets.
Setup slack stays +52.6 ps at SS and hold slack +15.8 ps at FF, the figures of
release 1.0. That run wrote the ECO's figures into ``runs/signoff.csv``, which
commit ``d64c420`` holds. Run 11 signed the ECO off again on commit ``d64c420``, in the working
tree with the same ECO database, and ended ``PASS record 21 of 21 items
passed`` and ``SIGNOFF PASS mlse_eco1: 30 passed``. CI (``.ci/run``, 14 steps with the
patched bench) passed on ``54bea40`` in another empty folder with an empty
``HOME`` in 18.5 minutes, beside the release run. ``runs/008_eco.rst``
records runs 9 to 11.

Release 1.0
-----------

Release 1.0 of IRURTZUN-MLSE is commit ``df05afd``. It is
the block at six decoder units, signed off at its targets and handed to lane
integration. Check it out and run ``make signoff`` to rebuild every result
below from the repository and the installed tools.

Contents
~~~~~~~~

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
~~~~~~~~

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

The README lists what is open at release 1.3.
