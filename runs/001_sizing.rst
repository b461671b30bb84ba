Run 1: first synthesis and the number of units
==============================================

The whole RTL was synthesized at commit faa1351 with NUM_UNITS = 6, at SS with
RVT and LVT cells and every register kept.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 65,121 (7 SRAMs and 13 clock gates included)
   * - registers
     - 11,508
   * - cell area
     - 11,350 um2 (SRAMs 2,408 um2)
   * - one decoder unit alone
     - 8,113 cells, 1,478 flops

The synthesis estimate of -933 ps came from the constraint on the path from
``hresetn`` to ``ahb_hreadyout`` (see run 2). The core clock paths were within
about 110 ps of the period before any repair.

Choice of NUM_UNITS
-------------------

A unit is about 8,100 cells, and the rest of the block about 16,500. The unit
count that comes nearest to the planned 50,000 placed cells is 4 (about 49,000
synthesized cells). The lane's rate sets a floor, however. Each lane runs at
53.125 GBd over 14 instances, so one instance must decide 3.795 G symbols per
second, which is 4.22 symbols per 900 MHz cycle.

.. list-table::
   :header-rows: 1

   * - NUM_UNITS
     - symbols per cycle
     - against 4.22
     - synthesized cells (estimate)
   * - 4
     - 3.00
     - short
     - 49,000
   * - 5
     - 3.75
     - short
     - 57,000
   * - 6
     - 4.50
     - 6.7% margin
     - 65,100
   * - 7
     - 5.25
     - met
     - 73,200
   * - 8
     - 6.00
     - met, but scatter bus and ports at 100%
     - 81,300

NUM_UNITS stays at 6, the smallest count that carries the lane. The block is
then about 68,000 placed cells, 37% above the plan's estimate, within the
locked ceiling of 100,000 cells and within 1.5 times it for the synthesized
netlist.
