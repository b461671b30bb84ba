Integration notes
=================

These notes are for the lane integrator who places 14 copies of the block per
lane. The ports and registers are in :doc:`interface`, the function in
:doc:`spec`.

Clocks
------

The port budgets count from the mean arrival of ``clk`` at the block's
registers, not from the ``clk`` pin. You must balance the lane's clock to that
mean arrival, which the block's Liberty views give as the clock latency of
``clk``. Clock insertion delay inside the block is not charged to the ports.
The west and east port registers are clocked within 30 ps of the mean arrival,
so no port path borrows time from an early branch.

``hclk`` is asynchronous to ``clk``. The only paths between the two domains are
the enable request and acknowledge synchronizers and the table bus, which is
static while it is read. In the block's constraints each of them is bounded by
``set_max_delay`` of one ``clk`` period without clock latency.

In scan shift both clock ports carry the 10 ns shift clock.

Resets
------

Both resets are synchronized inside the block, for assertion and release.
Hold ``rst_n`` low for at least 4 ``clk`` cycles and ``hresetn`` low for at
least 4 ``hclk`` cycles. Release ``hresetn`` synchronously to ``hclk``, as the
AHB master does. The block reaches its reset state two clock edges after its
reset port is sampled low, and ``west_in_ready`` and both decision valids are 0
from then on.

Bus
---

The block decodes ``ahb_haddr[7:0]`` only. Decode the upper address bits into
``ahb_hsel`` in the interconnect. ``ahb_hready`` must be the bus's HREADY, which
is this block's ``ahb_hreadyout`` while it owns the data phase.

Scan
----

The block has eight chains. Chains 0 to 6 hold the ``clk`` flops and chain 7
the ``hclk`` flops; ``scan_in[i]`` feeds chain *i* and ``scan_out[i]`` ends it.
Every scan flop inverts (SDFHx1 has only QN), and timing repair may add
inverters on the chains, so each chain has its own overall polarity. The scan
chain check of the final netlist reports each chain's length and polarity. Drive ``scan_en`` to
0 in functional operation; it opens every clock gate and holds both internal
resets inactive while it is 1.

Power
-----

The block uses VDD and VSS only, with M8 and M9 straps for the lane's bump
array. The grid is fed from that array on the M9 straps. M8 and M9 carry no
signal.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west, middle
     - ``west_in_*``, ``west_dec_*``
   * - east, middle
     - ``east_dec_*``
   * - south
     - ``ahb_*``, ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``scan_*``
