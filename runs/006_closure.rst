Run 7: closure after review rows R15 to R19
===========================================

Four changes reached the layout after run 6. The table entries lost their
reset and an AHB transfer sampled in reset is now held with wait states (R15),
and the scatter lost 26 constant registers (R19). Each was laid out at once
and judged with ``signoff run --only slack,electrical``, which showed that
setup and hold had lost margin against run 6:

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup at SS
     - hold at FF
   * - run 6
     - (commit 96d4744)
     - +29.0 ps
     - +13.1 ps
   * - a
     - tables without reset, scatter without constant registers
     - +29.2 ps
     - +12.9 ps
   * - b
     - size bit that nothing read removed
     - +27.9 ps
     - +10.2 ps
   * - c
     - repair with 30 ps of setup and 20 ps of hold in hand
     - +56.4 ps
     - +13.4 ps
   * - d
     - held AHB transfer in reset (two more registers)
     - +48.5 ps
     - +11.9 ps
   * - e
     - synchronizer stages on one clock leaf
     - +52.6 ps
     - +15.8 ps

Layout b showed the cause of the setup loss. The worst path was the
add-compare-select loop of unit 5, launched from ``s2_first`` on a free clock
branch and captured by ``u_acs.metric`` behind the unit's data gate, whose
leaf ran 47 ps earlier. The repair after the tree and on global routes had
stopped at zero slack in the router's estimate:

.. code-block:: text

   Startpoint: g_unit[5].u_unit.s2_first$_DFF_P_
   Endpoint: g_unit[5].u_unit.u_acs.metric[7]$_DFF_P_
                      314.3  314.3   clock network delay (propagated)
                      266.3 1377.3   clock network delay (propagated)
                              16.2   slack (MET)

Both repairs now keep 30 ps of setup and 20 ps of hold in hand, which cost
0.7% of cell area. Layout d then showed the worst hold on the core reset
synchronizer, whose second stage sat on a leaf 23 ps later than its first.
Nothing lies between the stages for hold repair to pad:

.. code-block:: text

   Startpoint: u_rst_core.u_sync.sync_meta$_DFF_P_
   Endpoint: u_rst_core.u_sync.sync_q$_DFF_P_
                    0.0157    0.0015    0.1479 ^ u_rst_core.u_sync.sync_meta$_DFF_P_/CLK
                    0.0177    0.0013    0.1714 ^ u_rst_core.u_sync.sync_q$_DFF_P_/CLK
                                        0.0119   slack (MET)

The clock tree stage now hangs each synchronizer's second stage on its first
stage's leaf. The worst hold is then +15.8 ps, on a branch metric path of unit
4.

Run 7 built every stage from synthesis on commit df88ace with
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in 21 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 2.6543 % (at most 3), 16.7 mV at u_scatter.u_ib0.u_ram
         drop/VSS 2.7097 % (at most 3), 17.1 mV at u_traceback1.u_sb.u_ram
   PASS  coverage     3 of 3 items passed
         branches 99.668 %, 300 of 301 covered; not rtl/mlse_reorder.sv:105 (cond_then)
   PASS  mutants      2 of 2 items passed
         all 86.667 % (at least 85), 26 of 30 caught
         control 80 % (at least 70), 16 of 20 caught
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS mlse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the outline fixed at RTL freeze (die area 28,441.9 um2
against at most 28,442). The project's own checks in the same call passed: the
views check (13 of 13) and its 19 bad cases, the scan shift simulation of the
final netlist, the four-state reset simulation, the model cases, the register
audit, the floorplan check and the SLVT share (12.02%).

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 7
   * - setup slack at SS
     - +29.0 ps
     - +52.6 ps
   * - hold slack at FF
     - +13.1 ps
     - +15.8 ps
   * - IR drop VDD, VSS at SS
     - 2.66%, 2.68%
     - 2.65%, 2.71%
   * - power on the workload at SS
     - 55.18 mW
     - 55.16 mW
   * - registers in synthesis
     - 11,508
     - 11,483
   * - placed cells, SLVT share
     - 74,168, 10.43%
     - 74,329, 12.02%
   * - port registers from the mean arrival
     - 11.8 ps
     - 5.6 ps
   * - decision latency, workload (last, first beat)
     - not measured
     - 996, 981 cycles

The mutant draw left eight survivors, the same places as before: the scatter's
word-first and phase-mirror logic and a mask update, the second traceback
engine's queue, the traceback's group close, the reorder's emit condition and
the start-state compare of a unit. The rows of the review table and
``tb/unit/README.rst`` give their tests. The branch of the output buffer's
arbitration in which both engines write in the same cycle is still not reached
by the top-level bench.
