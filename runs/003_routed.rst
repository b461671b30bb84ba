Run 4: first routed block and full sign-off
===========================================

Run 4 took commit ead4589 from synthesis to GDS with ``make finish`` (8
threads, 72 s for all stages) and then ran ``make signoff``: the views, the
picture, the scan shift simulation of the final netlist, the four-state reset
simulation, the model cases, the floorplan and SLVT checks, and the whole
sign-off in both modes (20 minutes at 8 threads).

Two RTL changes came before it. The first is recorded in run 2. The second came
from the four-state reset simulation, which read

.. code-block:: text

   [4000] reset_x: ahb_hreadyout is x while hresetn is low
   305 unknown or wrong control outputs

The AHB slave kept a transfer held across reset edges, and its own HREADYOUT
is the bus's HREADY, so a power-up state with HREADYOUT low and a valid held
address survived the reset and would have replayed a write to a random
register. The address-phase flops now sample every cycle in reset, and a
transfer sampled in the last reset cycles is decoded at once against the reset
state (commit 7c5153b).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - other
   * - placement
     - +41.6 ps
     - not judged
     - 68,415 cells, 47% utilization
   * - clock tree
     - +24.8 ps
     - +14.9 ps
     - 549 tree cells, 3,966 hold buffers, clk spread 17.8 ps
   * - global route
     - +19.8 ps after repair
     - +15.0 ps
     - no overflow after repair, 14.2% use
   * - detailed route
     - +31.0 ps
     - +12.5 ps
     - 0 router markers, 431,000 um of wire
   * - sign-off
     - +38.8 ps
     - +12.5 ps
     - 74,078 cells, 49.4% utilization

The sign-off verdict was SIGNOFF FAIL with 28 checks passed and one failed:
``record``, because ``runs/signoff.csv`` had no row yet. Lines from the
report:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
   figures: ... setup_slack_ns=0.038822 hold_slack_ns=0.012466 ... power_mw=60.962 ...

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock skew, latency, slew
     - 23.2 ps, 278 ps, 26.8 ps
   * - port register skew
     - 11.1 ps
   * - static IR drop
     - VDD 2.55% at IB0, VSS 2.63% at SB0
   * - power on the workload
     - 60.96 mW, of which the SRAMs 28.4 mW
   * - coverage
     - lines 100%, branches 99.7%
   * - mutants
     - 26 of 30 caught, control 17 of 20
   * - SLVT share
     - 10.97% of 74,078 cells

The SRAM has only an empty layout in the kit and one timing view for every
corner, so DRC and LVS treat it as a black box and its timing, power and IR
figures are estimates. The M8 and M9 mesh was halved to a 5.4 um pitch before
this run: at 10.8 um, fed from the bump array, sign-off read 3.25% on VDD and
4.63% on VSS.

Eight mutants survived across the two draws: in the scatter's word and phase
counters, the traceback's queue and group closing, the reorder's emit
condition and the start-state compare of a unit. They pass the bars but each
needs a better test.
