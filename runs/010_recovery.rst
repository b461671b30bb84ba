Runs 13 to 17: power and area recovery
======================================

Each run started from the folded RTL of run 12 and built the block from
synthesis to GDS in an empty build folder, with the working tree that the
commit named in its row later holds. Runs 13 and 17 were judged by sign-off's
power check alone (``signoff run --only power``), run 15 by the whole
sign-off, and runs 14 and 16 by the flow's own reports. The figures by group
come from ``scripts/power_breakdown`` on sign-off's per-instance power, with
the SRAMs at their Liberty power plus 1.5 mW each.

.. list-table::
   :header-rows: 1

   * - run
     - change against the run before
     - commit that holds it
   * - 13
     - synthesis gates enables of 8 bits or more (748 gates); chains stitched
       again leaf by leaf after the tree; the core of release 1.1 kept
     - 5e7eae4, c9bfede
   * - 14
     - every port drawn from the pin table of release 1.1
     - 888dc68
   * - 15
     - each SRAM clocked about 40 ps ahead of the registers; setup repair to
       15 ps with the slack above it given back
     - 5e7eae4
   * - 16
     - a power recovery pass after repair on the global routes
     - not kept
   * - 17
     - synthesis with a price on power (520 gates)
     - 32777e4

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
     - run 15
     - run 17
   * - power on the workload at SS (sign-off)
     - 55.40 mW
     - 54.00 mW
     - 52.40 mW
     - 52.00 mW
   * - cell area
     - 10,604.7 um2
     - 10,022 um2 (DEF)
     - 9,801.7 um2
     - 9,789 um2 (DEF)
   * - setup slack at SS
     - +56.5 ps
     - +50.7 ps (flow)
     - +33.9 ps
     - +33.5 ps (flow)
   * - hold slack at FF
     - +11.7 ps
     - +15.9 ps (flow)
     - +15.9 ps
     - +17.7 ps (flow)
   * - hold buffers: scan hops, functional, SRAM inputs
     - 4,543, 911, 809
     - 940, 2,281, 1,378
     - 916, 1,819, 709
     - 800, 2,902, 667
   * - clock tree buffers, clock gates
     - 455, 13
     - 1,478, 761
     - 1,272, 761
     - 1,217, 533

Slacks marked (flow) are the flow's own extraction of the routed block, and
areas marked (DEF) are the breakdown's sum over the final DEF, which equals
sign-off's figure on runs 12 and 15; the others are sign-off's. Run 15's whole sign-off passed every check but the
record, whose figures had moved on purpose (power, area, wire length and
slack), and met the four goals of release 1.2.

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - group
     - run 12
     - run 13
     - run 15
     - run 17
   * - decoder units' logic
     - 10.294
     - 9.992
     - 9.794
     - 9.347
   * - registers (internal power)
     - 9.837
     - 8.041
     - 8.005
     - 8.168
   * - clock tree buffers
     - 3.372
     - 3.519
     - 3.046
     - 3.004
   * - setup and slew repair
     - 2.371
     - 2.835
     - 2.041
     - 2.008
   * - hold buffers
     - 0.620
     - 0.555
     - 0.443
     - 0.530
   * - clock gates
     - 0.008
     - 0.188
     - 0.189
     - 0.092
   * - other logic and port buffers
     - 0.457
     - 0.431
     - 0.436
     - 0.414
   * - SRAMs (estimate)
     - 28.442
     - 28.437
     - 28.440
     - 28.435
   * - all
     - 55.401
     - 53.999
     - 52.395
     - 51.998

Run 13
------

Synthesis put 748 gates over 5,718 of the 6,084 bits that load under an
enable. The registers' power fell by 1.8 mW, most of it in the sample buffer
words of each unit, which load once in 8 cycles. The gates made 748 small
leaves, and the tree grew from 455 to 1,478 buffers. The gated leaves
arrived up to 42 ps from the free ones, so functional hold buffers rose from
911 to 2,281 and SRAM input hold buffers to 1,378 (the input banks were
clocked 39 to 43 ps after the mean). The second stitch left 1,322 hops across
leaves, the gated leaves among them, and the scan hops took 940 hold buffers
in place of 4,543.

Run 14
------

The pin placer of release 1.1 had put the ports where this netlist's cells
pulled them: 172 of the 179 signal ports differed from release 1.1, which the
new pin comparison of the views check showed. With the ports drawn from the
table, the port flops' strips follow the table too. The SRAM clock buffers
came out 18 to 47 ps after the mean arrival.

Run 15
------

The first try moved each SRAM's buffer up the tree with the buffer left at
the SRAM, so its long input wire loaded the shared upper net and slowed the
leaves beside it: the tree stage stopped with a west port register 34.1 ps
from the mean. With the buffer beside the tree buffer that it taps, the
west port registers stood within 16.5 ps, and the SRAMs 30 to 107 ps ahead of
the mean at SS (the levels are 20 to 50 ps apart). SRAM input hold buffers
fell to 709. Setup repair to 15 ps with its slack spent sized 1,526 cells,
918 of them to another threshold voltage, and the repair cells fell from
6,273 to 4,418. SLVT leakage fell from 0.54 to 0.34 mW.

Sign-off read +33.9 ps of setup at SS, against +29.1 ps on the flow's own
extraction, and +15.9 ps of hold at FF, against +16.2 ps.

Run 16
------

``repair_timing -recover_power`` after repair on the global routes, with the
same margin, changed no cell: the repair before it had already given the
slack above the margin away. It is not in the flow.

Run 17
------

With a price on power, synthesis put 520 gates over 5,512 bits and kept the
multiplexers of small sets whose gate would cost more than it saves. The
units' logic fell by 0.45 mW and the gates' own power by half, for 0.15 mW
more in the registers. Functional hold buffers rose to 2,902, since more
gated and free leaves now meet on short paths, and the total came to
52.00 mW.

Checks on these runs
--------------------

The equivalence proof of run 15's placed netlist against the RTL, with the
synthesis gates, passed (``make equiv``: EQUIVALENT). The four-state reset
bench passed on run 15's final netlist with the kit's cell models
(``make xcheck-netlist``, 0 errors), and failed as it must on a copy whose
west decision valid flop had an unknown input (1,200 errors, XCHECK FAIL).

Not done
--------

The margins were compared with sign-off at the worst ends of each stage, not
endpoint by endpoint. No trial change was made through the ECO stage on these
layouts.
