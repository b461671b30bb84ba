Run 12: the base of release 1.2 before recovery
===============================================

Release 1.2 starts from a new base: the RTL of release 1.1, with the loaded
flags folded into ``rtl/mlse_regs.sv`` and the three benches, built from RTL by
the full flow. Run 12 built that base with the flow of release 1.1 and signed
it off, to give the figures against which every recovery step is judged.

A clean checkout of commit a500c6d ran ``make signoff THREADS=8``. It ended
with SIGNOFF PASS (29 passed; frozen, antenna, rebuilt, levels and faults not
applicable), with the record of release 1.0 compared and the project's own
checks passed.

The flow of release 1.1 first stopped at the clock tree of this netlist:

.. code-block:: text

   cts: west port registers at most 67.3 ps from the mean
   Error: cts.tcl, 163 cts: a west port register is clocked 67.33 ps from the mean register arrival

The placer had pulled the core reset synchronizer's second stage to the middle
of its fanout, 75 um from the first stage at the south edge, and the tree stage
clocks both stages from the first stage's leaf. Commit a500c6d places each
second stage beside its first stage after global placement, which also keeps
the pair together for settling time. Run 12 is that commit.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 10)
     - run 12
   * - setup slack at SS
     - +52.6 ps
     - +56.5 ps
   * - hold slack at FF
     - +15.8 ps
     - +11.7 ps
   * - power on the workload at SS
     - 55.19 mW
     - 55.40 mW
   * - cell area
     - 10,595.8 um2
     - 10,604.7 um2
   * - synthesized cells
     - 64,491
     - 64,491
   * - wire length
     - 437,720 um
     - 438,720 um

The netlist is the one that the ECO of release 1.1 synthesized, cell for cell.
The differences come from the layout: release 1.1 kept the placement, tree and
wires of release 1.0 and placed its 304 cells on free sites, while run 12
places, builds the tree and routes the whole block afresh. Its worst hold path
is an SRAM input (``u_traceback0.write_data[57]`` to ``wd_in[57]`` of SB0),
where hold repair aimed at 20 ps and the routed wires left 11.7 ps. The power
and area differ by 0.4% and 0.1%.

Where the power goes
--------------------

``scripts/power_breakdown`` groups the per-instance power of sign-off's power
check (``power/instances.tsv``) and the cell areas of the final DEF. Cells that
synthesis wrote are grouped by the unit of the nearest register that they
feed. Cells that the flow added are grouped by their kind, and each hold
buffer by the pins that its chain ends on. The SRAMs include the 1.5 mW each
that the limits add. The per-instance split cannot part a flop's clock-pin
energy from its data energy, so the register clock pins are inside the
register internal power; the clock network's own share is the tree buffers'
power, which includes the charge of every register clock pin on their nets,
and the clock gates'.

.. list-table:: Power at SS on the workload, run 12
   :header-rows: 1

   * - group
     - cells
     - area (um2)
     - power (mW)
   * - seven SRAMs (estimate)
     - 7
     - 2,528.1
     - 28.442
   * - decoder units' logic
     - 43,751
     - 4,643.2
     - 10.294
   * - registers (internal power, clock pins included)
     - 11,531
     - 4,202.5
     - 9.837
   * - clock tree buffers
     - 455
     - 103.2
     - 3.372
   * - setup and slew repair
     - 5,078
     - 392.9
     - 2.371
   * - hold buffers on scan hops
     - 4,543
     - 366.7
     - 0.399
   * - scatter logic
     - 3,178
     - 329.1
     - 0.197
   * - hold buffers on functional paths
     - 911
     - 76.2
     - 0.133
   * - traceback logic
     - 1,633
     - 147.8
     - 0.123
   * - hold buffers on SRAM inputs
     - 809
     - 66.1
     - 0.088
   * - reorder logic
     - 946
     - 91.0
     - 0.062
   * - port buffers
     - 176
     - 13.5
     - 0.038
   * - input, control, register block and port logic
     - 1,794
     - 169.0
     - 0.037
   * - clock gates
     - 13
     - 3.4
     - 0.008
   * - all
     - 74,825
     - 12,132.8
     - 55.401

Leakage is 1.52 mW, of which the SRAMs take 0.90 mW, SLVT cells 0.44 mW, RVT
cells 0.09 mW and LVT cells 0.07 mW. The standard cells without taps and fill
take 10,604.7 um2, which is sign-off's ``cell_area_um2``.

Cells added after synthesis
---------------------------

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
   * - setup and slew repair (``rebuffer``, ``remap`` and kin)
     - 5,078
     - 392.9
   * - hold buffers on scan hops (a chain that ends on a scan input alone)
     - 4,543
     - 366.7
   * - clock tree buffers, the SRAMs' own buffers among them
     - 455
     - 103.2
   * - hold buffers on functional paths
     - 911
     - 76.2
   * - hold buffers on SRAM inputs
     - 809
     - 66.1
   * - port buffers
     - 176
     - 13.5

No tie cell is left after repair: the flow merged them into the port logic's
constants.

Causes
------

The scan hops were counted by where their two ends are clocked:

.. list-table::
   :header-rows: 1

   * - scan hop
     - no buffer
     - one buffer
     - two or more
   * - both flops on one leaf
     - 5,344
     - 8
     - 0
   * - flops on different leaves
     - 1,971
     - 3,014
     - 845

The chains were stitched by location before the tree existed, so half of the
hops cross leaves, and a crossing hop sees the skew of two leaves with the
5% OCV on their separate paths. Hops within a leaf need no buffer. This is the
cause behind three quarters of the hold buffers.

Registers take 9.8 mW, most of it at the clock pin in every cycle, while 6,084
of the 11,531 flops load under an enable and hold their value through a
multiplexer in the other cycles. Synthesis can turn those enables into clock
gates: a trial synthesis gave 748 gates over 5,718 bits and 571 um2 less area.

The SRAM inputs need 50 ps of hold at every corner, while their worst setup
slack at SS on the routed block was 318 ps (OB), 571 to 638 ps (IB0 to IB3)
and 692 to 695 ps (SB0 and SB1), by the router's extraction. The SRAM clocks
arrive with the registers, so the hold comes from buffers.

Setup repair aims at 30 ps on the global routes. It read +41.0 ps after repair
there, +45.7 ps on the router's extraction of the routed block, and sign-off
read +56.5 ps: sign-off's extraction is 15.5 ps kinder than the repaired global
routes at the worst end. Hold repair aims at 20 ps, and the routed block read
12.8 ps on the router's extraction and 11.7 ps at sign-off.

Not measured
------------

The correlation of the router's estimates with sign-off was compared at the
worst ends of each stage, not endpoint by endpoint. Glitch power is not in the
figures, since sign-off's activity comes from a run without cell delays.
