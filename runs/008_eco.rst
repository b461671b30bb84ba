Runs 9 to 11: the release 1.1 ECO
=================================

Release 1.1 adds a loaded flag to each of the 48 table entries and refuses an
enable until all of them are set (``STATUS`` bit 2, see the specification's
Table loading). It was made as a functional ECO on the routed database of
release 1.0, which ``make`` still builds from the locked sources.

Run 9 built the ECO in the working tree of commit 05ba8d1 from the 1.0 database
of run 7 and ran ``signoff run signoff/mlse_eco1.toml -j 8`` and the project's
own checks on it (``make eco-checks``). Run 10 is the release run: commit
54bea40 was cloned into an empty folder and ``make signoff THREADS=8
ECO_SIGNOFF_ARGS=--record`` rebuilt release 1.0, signed it off against the
record of run 8, built the ECO and signed it off.

Patch
-----

Synthesis of the patched RTL gives a netlist whose combinational gates have
other structure and names than 1.0's almost everywhere, because the mapper
restructures globally. ``scripts/eco_patch.py`` therefore compares the two
netlists endpoint by endpoint: 12,089 register, macro and port endpoints
common to both, first by structural hashing and then, where the structure
differs, by a SAT miter over both cones with shared register and port inputs.
It took 107 s and found:

.. code-block:: text

   eco_patch: 12137 endpoints, 3 changed, 48 added, 0 removed
   eco_patch: 3 changed endpoints, 48 new registers, 256 cone cells, 98 cone inputs
   eco_patch: changed PORT/ahb_hrdata[2]
   eco_patch: changed u_regs.ready_q$_DFFE_PP_/D
   eco_patch: changed u_regs.resp_q$_DFFE_PP_/D

The patch is therefore 304 cells: 256 gates in the cones of the three
changed endpoints and the 48 new flags, cut at registers and ports. That is
the bound from which the ECO's goals on cells and nets are set in
``signoff/mlse_eco1.toml``.

ECO stage
---------

``flow/eco.tcl`` read the final 1.0 database and the patch:

.. code-block:: text

   eco: 256 gates added
   eco: 48 registers added
   eco: 28 gates of the old cones removed
   eco: new cells gathered around (124.7, 6.1) um
   eco: 12 flops on the new leaf eco1_clock_0, driven by a copy of clkbuf_leaf_3_hclk
   ...
   eco: 48 flops spliced into the hclk chain ahead of u_regs.access_addr\[4\]$_DFFE_PP_
   eco: 92 start nets to route again

The new cells were legalized on free sites beside the AHB register logic at
the south edge, within 12.6 um of where their connections put them, with every
1.0 cell held. The hclk tree had only four leaves of 6 to 8 flops, so the 48
flags got four leaf buffers of their own, each a copy of the nearest 1.0 leaf
buffer on that buffer's input net. Repair of the new nets added 2 buffers for
slew and 10 hold buffers on the new scan links. Incremental global and detailed
routing then left 0 router markers.

.. image:: ../doc/img/eco_region.png
   :alt: The ECO's region at the south edge, with the wires of the nets that
         reach its cells

The picture (``make`` target ``build/eco1/final/region.png``, reduced to 900
pixels and 32 colours) frames the ECO's cells with 5 um around them and keeps
only the wires of the nets that reach them.

The first routed ECO failed sign-off's parasitics check: 114 nets that touch
the new flags had no or partial parasitics. The flags had been created under
their RTL names with plain brackets, while the database holds a flattened
name's brackets escaped, so the DEF and netlist read each flag as a bus bit
and the extracted pins did not match. The stage now escapes the brackets, and
every net extracts in full.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 7)
     - release 1.1 (run 9)
     - goal
   * - cells added
     -
     - 320 (256 gates, 48 flags, 4 leaf buffers, 12 repair buffers)
     - at most 338
   * - cells removed, resized, moved
     -
     - 28, 0, 0
     - no start cell moved; the removed ones listed under ``except``
   * - nets rerouted
     -
     - 563 (92 start nets whose pins changed, the new nets, and neighbours
       that the router moved)
     - at most 608
   * - setup slack at SS
     - +52.6 ps
     - +52.6 ps
     - at least +47.6 ps
   * - hold slack at FF
     - +15.8 ps
     - +15.8 ps
     - at least +10.8 ps
   * - placed cells
     - 74,329
     - 74,621
     -
   * - registers
     - 11,483
     - 11,531
     -
   * - hclk scan chain
     - 404 flops
     - 452 flops
     -
   * - port registers from the mean arrival
     - 5.6 ps
     - 22.3 ps
     - at most 30 ps (limit)
   * - IR drop, VSS at SS
     - 2.71%
     - 2.71%
     - at most 3%
   * - power on the workload at SS
     - 55.16 mW
     - 55.19 mW
     -
   * - coverage, lines and branches
     - 100%, 300 of 301
     - 100%, 302 of 303
     -
   * - mutants
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - at least 85% and 70% (the bars)

The worst paths of the block are those of release 1.0 and unchanged: setup at
SS from ``g_unit[2].u_unit.s2_first`` to ``g_unit[2].u_unit.u_acs.metric[3]``
(+52.6 ps), hold at FF from ``g_unit[3].u_unit.u_branch.candidate[56]`` to
``candidate[9]`` (+15.8 ps). The ECO's own paths have margin:

.. code-block:: text

   slack  max  setup  1.294891  u_regs.resp_q$_DFFE_PP_/D            ahb_hready      (1.0: 1.450611)
   slack  max  setup  1.303950  u_regs.ready_q$_DFFE_PP_/D           ahb_hready      (1.0: 1.433816)
   slack  max  setup  1.538193  u_regs.entry_loaded[1]$_DFF_P_/D     ahb_hready
   slack  min  hold   0.024623  u_regs.entry_loaded[13]$_DFF_P_/SI   u_regs.entry_loaded[5]$_DFF_P_/QN
   slack  min  hold   0.026221  u_regs.entry_loaded[10]$_DFF_P_/SI   u_regs.entry_loaded[8]$_DFF_P_/QN

Port registers now stand up to 22.3 ps from the mean register arrival, against
5.6 ps in release 1.0. The new leaves reach the 48 flags later than the other
hclk leaves, which moves the hclk mean by 4.4 ps at SS (146.2 to 150.6 ps),
and their buffers load the 1.0 leaves' input nets. The figure is within the
30 ps limit, but a lane that balanced its hclk to the 1.0 mean should allow for
it. Matching the new leaves' delay to the old ones was not tried.

Run 9 ended with every check passed but ``record``, which had no row for the
new configuration yet:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 28 changes
           note: clock_tree: frozen.except allows 52 changes
   PASS  equiv        6 of 6 items passed
   PASS  goals        6 of 6 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for mlse_eco1: run once with --record, and commit it
   SIGNOFF FAIL mlse_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The project's own checks on the ECO passed in the same tree: the views check
(13 checks) and its 19 bad copies, the scan shift simulation through all eight
chains, the four-state reset simulation of the patched RTL, the 19 unit runs
of the patched sources, the floorplan check and the SLVT share (11.98%).

Release run
-----------

Run 10 cloned commit 54bea40 into an empty folder, beside a copy of the
locked limits, and ran ``make signoff THREADS=8 ECO_SIGNOFF_ARGS=--record``.
It took 4,234 s (71 minutes), part of it beside a CI run of the same commit.

.. code-block:: text

   PASS  record       21 of 21 items passed
   SIGNOFF PASS mlse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   eco_patch: 12137 endpoints, 3 changed, 48 added, 0 removed
   SCAN PASS
   XCHECK PASS
   slvt_share: 8937 SLVT of 74621 cells, 11.98% (limit 25%): PASS
   PASS  frozen       7 of 7 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mlse_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.0 kept the figures of run 8, and the ECO's final DEF and region
picture were the same files as in run 9. The figures that run 10 wrote were
committed as d64c420. Run 11 ran ``signoff run
signoff/mlse_eco1.toml -j 8`` on d64c420 in the working tree, on the same ECO
database, in 2,054 s:

.. code-block:: text

   PASS  record       21 of 21 items passed
   SIGNOFF PASS mlse_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run``, 14 steps, ``eco-bench`` among them) passed on 54bea40 in an
empty folder with an empty ``HOME``: 14 passed, 0 failed, in 1,108 s.

Not run: the ECO's hand-off views were checked against the ECO's own DEF and
GDS and, for their pins, against release 1.0's LEF, but not in a lane-level
flat timing run.
