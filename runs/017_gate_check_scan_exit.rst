Runs 55 and 56: release 4.1, the gate checks at a scan exit
===========================================================

Release 4.1 mends the simulation check that each gated module (scatter,
traceback, reorder) makes of its SRAM clock, and signs both parts off again.
Its netlists and layouts are those of release 4.0.

Cause and fix
-------------

The integration notes let you change ``scan_en`` only while both clocks are
stopped, at either level. With both clocks stopped high after the last shift
edge and ``scan_en`` dropped while they stood, every gated module of release
4.0 reported an error at the first falling edge of ``clk`` after the restart,
although each SRAM had seen only the shift edge through the open test enable:

.. code-block:: text

   [1265.867 ns] scan_exit: session high: scan_en 0, resets asserted, functional clocks restart, first falling clk edge at 1266.367 ns
   ERROR: .../rtl/mlse_scatter.sv:295: mlse_scatter: bank 0 clock edge without an access
   BENCH FAIL

The check compared at the falling edge, and read the reset and ``scan_en``
there, while the edge count and the access belong to the cycle that the
preceding rising edge opened. A ``scan_en`` that fell while the clocks stood
high made the last shift cycle count as a functional one. Each module now
registers its judgement (armed, reset inactive, ``scan_en`` low) at the rising
edge, next to the access, and compares at the falling edge, so every
functional cycle is judged as before. Without the stop at the first error the
release 4.0 checks gave seven reports at 1266.367 ns: scatter banks 0 to 3,
both traceback engines and the reorder. With the clocks stopped low they gave
none.

``tb/mlse_scan_exit_tb.sv`` runs that case and the same session ending low,
each followed by both resets, reloaded tables and three blocks a unit checked
against the model. ``make scan-exit`` passes on the head (4.6 us simulated,
under a second). ``make scan-exit-cases`` plants the release 4.0 checks
(``tests/cases/fault_gate_check_at_fall.patch``, which turns the head's RTL
into release 4.0's byte for byte) and passes only if the bench fails with a
gate check's report, which it does at 1266.367 ns. The gated unit benches and
their planted faults (``make unit-gated unit-gated-cases``) pass with the
mended checks.

Run 55: synthesis of both parts
-------------------------------

The checks are simulation code (`` `ifndef SYNTHESIS ``), so the netlist must
not change. Synthesis of both parts at 7d2eef7 (release 4.0's build inputs)
and at 61d3f00 (the mend) gave the same netlist, byte for byte, with the same
cell list and register record:

.. code-block:: text

   9fa806b9f4b7e8047e227e108fe285088f1a8ca24dee0f9685c94c9916be417c  7d2eef7  build/mlse/synth/mlse.v
   9fa806b9f4b7e8047e227e108fe285088f1a8ca24dee0f9685c94c9916be417c  61d3f00  build/mlse/synth/mlse.v
   9fa806b9f4b7e8047e227e108fe285088f1a8ca24dee0f9685c94c9916be417c  7d2eef7  build/mlse_tall/synth/mlse.v
   9fa806b9f4b7e8047e227e108fe285088f1a8ca24dee0f9685c94c9916be417c  61d3f00  build/mlse_tall/synth/mlse.v

Two flow comments changed with it (the M8 and M9 pitch in ``flow/pdn.tcl``
and the west outputs' 317 ps in ``flow/port_flops.tcl``), so every layout
stage ran again in the release run.

Run 56: release run
-------------------

A clean checkout of b4c2459 with the locked limits beside it, ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` (260 minutes for the whole call, the
machine otherwise idle). A first release run on a clean checkout of 5fe17ad,
which lacked the scan exit bench, was stopped during the wide part's own
checks, after its final DEF had matched release 4.0's. Both final DEFs of run
56 equal those of run 54, byte for byte (wide sha 3e2e261d, tall sha
a41b5922). Every own check passed on both parts, and sign-off ended:

.. code-block:: text

   SIGNOFF PASS mlse_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS mlse_1g_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Each configuration's planted gate fault failed the bench (``faults``). Every
figure of the table below equals run 54's, and the run wrote
``runs/signoff.csv`` again with the content that b4c2459 holds, so release
4.1 is that commit. The faults check took 20 minutes on the wide part and 44
on the tall part.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - wide part
     - tall part
   * - setup at SS
     - +33.4 ps (``g_unit[2]`` decision 3 to history 7)
     - +31.9 ps (``g_unit[5]`` block-start flag into its add-compare-select registers, metric 18)
   * - hold at FF
     - +12.1 ps (``u_scatter`` queue into IB2 ``wd_in[50]``)
     - +11.0 ps (``g_unit[0]`` ``block_tag[3]`` into ``next_tag[1]``, scan input)
   * - power on the workload at SS, SRAMs in it
     - 47.32 mW, 18.51 mW
     - 47.33 mW, 18.51 mW
   * - cell area
     - 10,100.1 um2
     - 10,117.5 um2
   * - mean arrival of ``clk`` at SS
     - 240.2 ps
     - 252.6 ps
   * - port registers from the mean, worst over the corners
     - 8.7 ps
     - 8.6 ps
   * - IR drop at SS (worst rail, slot-aligned bumps)
     - 1.65%
     - 1.46%
   * - SLVT share (own check)
     - 19.77% (13,447 of 68,008 cells)
     - 19.77% (13,489 of 68,229 cells)
   * - coverage, mutants
     - 100% of lines, 99.69% of branches; 90% and 80% in control logic
     - 100% of lines, 99.69% of branches; 90% and 80% in control logic

Not run in this round: the column-aligned IR analysis (the layouts are those
that run 53 analysed), and CI before the release run (it ran after, see
the README).
