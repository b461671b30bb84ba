Run 6: static IR drop at SS
===========================

The sign-off configuration left the power corner at its default, the typical
corner, so run 5 judged the drop at TT (VDD 2.55%, VSS 2.63%). The targets hold
at SS, 0.63 V, 100 C, so the drop was judged there as well, with the same bump
feed points:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.0454 % (at most 3), 19.2 mV at u_scatter.u_ib0.u_ram (31.58, 124.704)
         fail drop/VSS: 3.1273 % (at most 3), 19.7 mV at u_traceback0.u_sb.u_ram (194.95, 124.32)

The voltage map showed the cells around IB0 at 0.620 V, a drop of 1.6%, and the
SRAM itself at 0.611 V. Half the drop lay between the grid and the SRAM's pins:
only three M5 straps of each net crossed each M4 supply stripe of a macro. Each
SRAM now has a macro grid of its own, with M5 straps at 1.08 um joined to the
core's M6 straps, and ``[power] corner = "SS"`` holds the check at the slow
corner from now on.

Run 6 (commit 96d4744) rebuilt the layout from the power grid on with
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` and ended
``SIGNOFF PASS mlse: 28 passed`` in 18 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 6
   * - IR drop VDD, VSS
     - 2.55%, 2.63% at TT; 3.05%, 3.13% at SS
     - 2.66%, 2.68% at SS
   * - setup slack at SS
     - +38.8 ps
     - +29.0 ps
   * - hold slack at FF
     - +12.5 ps
     - +13.1 ps
   * - power on the workload
     - 60.96 mW at TT
     - 55.18 mW at SS
   * - placed cells, SLVT share
     - 74,078, 10.97%
     - 74,168, 10.43%

The setup loss of 10 ps is on the same add-compare-select path and comes from
placement moving with the new grid.

A fresh checkout of commit d8fbee5 was then built from nothing with
``make signoff THREADS=6`` in 25 minutes. It ended
``SIGNOFF PASS mlse: 29 passed``, with ``record`` holding its figures to
``runs/signoff.csv``. The CI script passed in another fresh checkout of the
same commit (11 steps, 7.6 minutes).
