Run 2 and 3: first placements
=============================

Run 2 placed the netlist of run 1 (commit 2f87684) on the first floorplan:
a die of 206.55 x 137.70 um (1.5:1), a core of 200.07 x 133.38 um and 46.1%
utilization with every flop counted at scan-flop size.

Only one endpoint failed, and by far:

.. code-block:: text

   Startpoint: hresetn (input port clocked by hclk)
   Endpoint: ahb_hreadyout (output port clocked by hclk)
   Path Group: path delay
                         1111.000 1111.000   max_delay
                         -2000.000 -889.000   output external delay
                                   -944.723   slack (VIOLATED)

The specification then drove ``ahb_hreadyout`` high through a multiplexer on
the raw ``hresetn``. A bound on that asynchronous path also counts the port's
2 ns output delay, so no layout can meet it. The fix was in the RTL
(commit a58409d): ``ahb_hreadyout`` now comes straight from its flop, which
the internal reset holds high, and a transfer sampled in the two cycles after
``hresetn`` rises is stalled by that flop until the internal reset ends. The
``clk`` domain already met with +101.4 ps on the add-compare-select loop of a
decoder unit (``u_acs.metric`` to ``history``, about 40 cells).

Run 3 (commit a58409d) met every endpoint before the clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - WNS at SS
     - -944.7 ps (clk +101.4 ps)
     - +26.7 ps
   * - cells (taps and SRAMs aside)
     - 68,739
     - 68,415
   * - SLVT share
     - 14.1%
     - 9.7%
   * - design area
     - 12,657 um2
     - 12,630 um2
   * - scan chains
     - 7 of 1,585 or 1,586 on clk, 1 of 403 on hclk
     - 7 of 1,585 or 1,586 on clk, 1 of 403 on hclk

The placed and stitched netlist of run 3 was proved equal to the RTL by the
equivalence checker, with ``scan_en`` held at 0. The global route of run 2 had
no overflow (13.6% average congestion, busiest cell 75%). Hold, the clock tree
and routing are not judged in these runs.
