Run 5: sign-off pass
====================

Run 5 rebuilt every stage from synthesis with ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on commit e4f10e0, after the bench list in
``design.json`` grew to the testbench's twelve runs and coverage joined the
function checks. It took 20 minutes and ended

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS mlse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv``, against which later runs are held. The
project's own checks in the same make call passed: the scan shift simulation
through all eight chains of the final netlist, the four-state reset
simulation, the three model cases, the floorplan check (11 of 11) and the SLVT
share (10.97%).

Worst setup paths of each stage at SS, from the router's extraction of the
final layout (``setup_slack_ns`` of sign-off is 38.8 ps on the S2 path):

.. list-table::
   :header-rows: 1

   * - stage
     - slack
     - path
   * - S0
     - +132.7 ps
     - ``u_unit.step`` to ``u_branch.difference``
   * - SH
     - +60.2 ps
     - ``u_unit.step`` to ``u_branch.partial``
   * - S1
     - +31.9 ps
     - ``u_acs.decision`` to ``u_branch.candidate``
   * - S2
     - +31.0 ps
     - ``s2_first`` to ``u_acs.metric``
   * - traceback
     - +41.2 ps
     - ``u_traceback0.trace_state`` to itself
   * - west input
     - +99.9 ps
     - ``west_in_data`` to ``u_input.beat_q``
   * - west output
     - +88.6 ps
     - reset synchronizer to ``west_in_ready``
   * - east output
     - +172.1 ps
     - reset synchronizer to ``east_dec_valid``
   * - AHB output
     - +1,328 ps
     - ``u_regs.access_addr`` to ``ahb_hrdata``

Mutants: 26 of 30 over all modules (bar 26) and 17 of 20 in control logic
(bar 14). The survivors are listed in the README as open items.
