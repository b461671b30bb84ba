Runs 22 to 25: the release 1.3 ECO on spare cells
=================================================

Release 1.3 adds ``STATUS.error`` to release 1.2 in the metal layers alone.
The base is the release 1.2 database that ``make`` rebuilds from the locked
sources; its final DEF was the same, byte for byte, as run 20's in every run
below. The change is ``eco/status_error_rtl.patch`` on the RTL and
``eco/status_error.v`` on the gates, and ``make eco2`` puts it on spare cells
(``flow/README.rst``, Metal-only ECO on spare cells).

The patch
---------

The flag needs a set at the first cycle of every ERROR response, a decode of
the clearing write, the synchronous AHB reset and the read of bit 3. Each of
these was found as a net of the base by its function, from the netlist's
simulation, so the patch taps existing logic at the two changed endpoints and
resynthesizes nothing:

.. list-table::
   :header-rows: 1

   * - function
     - base net
   * - next state of ``resp_q`` and of ``ready_q`` (set is resp 1 with ready 0)
     - ``_049914_``, ``_049917_``
   * - ``!write_done``, ``access_addr[7:2] != 1``, ``!lane_enable[0]``
     - ``_013469_``, ``_027438_``, ``_027458_``
   * - ``ahb_hwdata[3]``, behind a hold buffer
     - ``net6136``
   * - ``hrst``
     - ``_013820_``
   * - ``!ahb_hrdata[3]`` and ``ahb_hrdata[3]`` of release 1.2
     - ``_012896_``, ``net4583``

The patch is nine gates: an inverter, four NOR2, a NAND2, an AOI21 and an
OAI21, and one scan flop. The OAI21 takes over ``net4583``, the input of the
port buffer of ``ahb_hrdata[3]``, from the inverter that drove it; that
inverter stays in place with its input as it was and its output open. The
trial of run 21 had taken 46 new gates for one constant, because it brought
in a resynthesized cone.

The spare stage put all nine on cluster ``c5r0`` at (124.2, 12.7) um, 4.6 um
from the AHB register logic, and the flop on ``clknet_leaf_7_hclk`` (10 sinks
with it) ahead of ``u_regs.entry_loaded[30]`` in the ``hclk`` chain, with
that flop's scan enable ``net2855``:

.. code-block:: text

   set_ready INV spare_c5r0_4 c5r0 A=_049917_:15.05 Y=eco_ready_next_n:1.26
   clear_write NOR2 spare_c5r0_13 c5r0 A=_013469_:12.45 B=_027438_:0.38 Y=eco_status_write:0.28
   clear_data NAND2 spare_c5r0_12 c5r0 A=eco_status_write:0.28 B=net6136:10.16 Y=eco_clear_data_n:0.32
   clear_lane NOR2 spare_c5r0_16 c5r0 A=eco_clear_data_n:0.32 B=_027458_:9.41 Y=eco_clear:0.31
   keep NOR2 spare_c5r0_15 c5r0 A=status_error_n:0.73 B=eco_clear:0.31 Y=eco_keep:0.70
   next_n AOI21 spare_c5r0_18 c5r0 A1=_049914_:13.69 A2=eco_ready_next_n:1.26 B=eco_keep:0.70 Y=eco_next_n:0.70
   next NOR2 spare_c5r0_14 c5r0 A=_013820_:12.04 B=eco_next_n:0.70 Y=eco_next:1.55
   u_regs.status_error SDFH spare_c5r0_0 c5r0 CLK=clknet_leaf_7_hclk:6.50 QN=status_error_n:0.89 D=eco_next:1.55 SE=net2855:3.81 SI=_007606_:9.22
   read OAI21 spare_c5r0_19 c5r0 A1=_027438_:0.38 A2=status_error_n:0.73 B=_012896_:6.97 Y=net4583:11.18

Each connection gives the distance in um from the spare to the nearest other
pin of that net (``reports/eco_spares.rpt``).

.. list-table:: Spares by kind, all from cluster ``c5r0``
   :header-rows: 1

   * - kind
     - taken
     - left in the block
   * - ``SDFHx1``
     - 1
     - 99
   * - ``INVx2``
     - 1
     - 299
   * - ``NAND2x1``
     - 1
     - 149
   * - ``NOR2x1``
     - 4
     - 196
   * - ``AOI21x1``
     - 1
     - 99
   * - ``OAI21x1``
     - 1
     - 49
   * - ``BUFx2``, ``BUFx4``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``AO22x1``
     - 0
     - 50 each

Routing
-------

The spare stage took the wires off the 12 signal nets of the base whose pins
changed and the four tie nets of ``c5r0`` that lost pins, and created 8 new
nets. The
route session held every other net as special wiring and routed the 23 nets
that have two pins or more on M2 to M5: 288 um of wire and 529 vias, no
router marker, in under half a minute. The low tie of the cluster's first row
lost its last load and keeps its tie without a wire. Sign-off counts 24 nets
rerouted (goal at most 80).

.. list-table:: Shapes that differ from the base (``scripts/layer_changes``)
   :header-rows: 1

   * - layer
     - shapes
     - added
     - removed
   * - M1
     - 660
     - 0
     - 0
   * - V1
     - 205,326
     - 57
     - 52
   * - M2
     - 250,317
     - 111
     - 121
   * - V2
     - 271,487
     - 100
     - 106
   * - M3
     - 217,986
     - 146
     - 99
   * - V3
     - 97,232
     - 115
     - 28
   * - M4
     - 67,804
     - 183
     - 21
   * - V4
     - 50,001
     - 152
     - 0
   * - M5
     - 32,021
     - 94
     - 0
   * - V5, M6, V6, M7, V7, M8, V8, M9
     - 11,832 to 49
     - 0
     - 0

So the change needs new masks for V1 to V4 and M2 to M5; M1, V5 and
everything from M6 up keep the masks of release 1.2. Sign-off's ``frozen``
check agrees: base layers, ports, pins, pin order, outline, the clock tree
but for the one listed sink, and M6 to M9 with their vias are unchanged.

The new flop
------------

.. code-block:: text

   u_regs.status_error (u_regs.status_error$_DFFE_PP_ on spare_c5r0_0) at ss: clock hclk arrival 227.6 ps; the 9 other sinks of clknet_leaf_7_hclk: min 226.9 mean 227.0 max 227.2 ps
     spare_c5r0_0/D                           setup   1271.2 ps  hold     47.3 ps
     spare_c5r0_0/SI                          setup   3810.7 ps  hold     90.6 ps
     u_regs.entry_loaded\[30\]$_DFF_P_/SI     setup   3809.0 ps  hold     91.4 ps
   u_regs.status_error (u_regs.status_error$_DFFE_PP_ on spare_c5r0_0) at ff: clock hclk arrival 119.4 ps; the 9 other sinks of clknet_leaf_7_hclk: min 118.7 mean 118.8 max 119.0 ps
     spare_c5r0_0/D                           setup   1638.6 ps  hold     18.3 ps
     spare_c5r0_0/SI                          setup   3896.6 ps  hold     35.1 ps
     u_regs.entry_loaded\[30\]$_DFF_P_/SI     setup   3894.5 ps  hold     36.6 ps

The flop's clock arrives 0.6 ps after its leaf's mean at both corners, and
its worst hold is +18.3 ps at FF, at its D pin, without a hold buffer. The
``hclk`` chain (``scan_in[7]`` to ``scan_out[7]``) grew from 452 to 453 flops,
so ``scan_out[7]`` now gives the inverse of the bit that entered; the scan
shift simulation through all eight chains of the ECO's netlist passed.

Runs
----

Run 22 (commit ca02e20) was the first layout. Sign-off's ``frozen`` check
failed on one item, the expected one, which the configuration then listed
under ``except``::

   FAIL  frozen       12 of 13 items passed, 120 s
           fail clock_tree: 1 changes: spare_c5r0_0 (was on spare_c5r0_tielow0.L, is on clkbuf_leaf_7_hclk.Y)

Run 23 ran sign-off's logic, layout, decks and timing checks on the same
layout under ``--only``: 22 passed, antenna not applicable (``equiv`` proved
the ECO's netlist against the resynthesized patched RTL). Its figures showed
``cells_removed`` at 1 against the goal of 0. The spare stage had removed the
first row's low tie net once its last load was taken, and a cell with no
connection at all counts as removed. The stage now keeps such a net with its
tie and no wire.

Run 24 (commit 96bb303) is that layout: ``frozen`` passed 14 of 14 with
cells added, removed, moved and resized all 0 and 24 nets rerouted, and
``structure``, ``routing`` and ``lvs`` passed again. The project's own checks
on it passed: the shape count above, the views check with the pin table
(14 checks) and its bad copies, the scan shift simulation, the floorplan check
(9 spares used, 1,191 free) and the SLVT share (13.29%). The spare stage
stopped on the bad patch of twenty flops as it must::

   eco_spares: no free SDFH within 40 um of (103.54, 33.75) for flop_18; 18 gates were placed

.. list-table:: Before and after (run 20, release 1.2; run 23, the ECO)
   :header-rows: 1

   * - figure
     - release 1.2
     - ECO
   * - setup at SS
     - +41.7 ps
     - +41.7 ps
   * - hold at FF
     - +15.5 ps
     - +15.5 ps
   * - power on the workload at SS
     - 51.979 mW
     - 51.980 mW
   * - cell area
     - 9,877.4 um2
     - 9,877.4 um2
   * - wire length
     - 365,526 um
     - 365,699 um
   * - IR drop, worse rail
     - 2.66%
     - 2.66%

Run 25: the release run
-----------------------

Commit f868c6e was cloned into an empty folder with a copy of the locked
limits beside it, and ``make signoff THREADS=8 ECO2_SIGNOFF_ARGS=--record``
ran alone on the machine in 124 minutes. It rebuilt the 1.2 base, whose final
DEF equals run 20's byte for byte, and signed it off with its record compared:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mlse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It then made the ECO, whose final DEF equals run 24's byte for byte, and ran
the project's own checks on it, all of which passed (shape count, views check
with the pin table and its 25 bad copies, scan shift, four-state reset of the
ECO's netlist and of the patched RTL, 19 unit bench runs, floorplan check,
SLVT share, the spare stage's bad patch). The ECO's sign-off:

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 1483 s
   PASS  bench        16 of 16 items passed, 4006 s
   PASS  coverage     3 of 3 items passed, 4090 s
   PASS  gatesim      24 of 24 items passed, 4292 s
   PASS  drc          3 of 3 items passed, 4317 s
   PASS  mutants      2 of 2 items passed, 4508 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mlse_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Goals of release 1.3 (run 25)
   :header-rows: 1

   * - goal
     - bar
     - measured
   * - cells added, removed, moved, resized
     - at most 0 each
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 80
     - 24
   * - setup slack at SS
     - at least +25 ps
     - +41.7 ps
   * - hold slack at FF
     - at least +10 ps
     - +15.5 ps
   * - power on the workload at SS
     - at most 52.5 mW
     - 51.98 mW
   * - cell area
     - at most 10,170 um2
     - 9,877.4 um2

Coverage on the patched RTL is 100% of lines and 308 of 309 branches, and the
mutants 26 of 30 and 16 of 20, with the same survivors as release 1.2 and none
drawn in the new logic. The worst port register is now the new flop, 8.2 ps
after the ``hclk`` mean at SS (limit 30 ps); the IR drop is 2.66% on VSS and
2.57% on VDD. While the ECO's sign-off ran, two simulator builds of its gate
simulation took 19 and 17 GB at once and the machine had 2 GB free; run 19 of
release 1.2 was lost to the same peak, so a release run should have the
machine to itself. The record of run 25 is ``runs/signoff.csv``
(``mlse_eco2`` rows), which commit 22b89a0 adds.

CI
--

``.ci/run`` on a clean checkout of 22b89a0 with an empty ``HOME``, after run
25 had ended: 17 steps passed, 0 failed, in 1,968 s (33 minutes). The lanes
ended at 23, 12 and 10 minutes after the start of their steps: the first ran
``bench-checks`` in 9 minutes and ``eco2-bench`` in 24, of which about 22
were the simulator build of the patched bench in one compiler process at up
to 17 GB. CI misses its 20-minute aim for that reason; the README lists it.
